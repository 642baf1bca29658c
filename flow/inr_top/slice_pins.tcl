# M6 boxes of a slice's supply pin, in the top's coordinates; slices stand
# R0 or MX only
proc slice_pin_boxes {inst net layer} {
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set top [$box yMax]
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$inst getOrient] eq "MX"} {
        lappend boxes [list [expr {$left + [$shape xMin]}] [expr {$top - [$shape yMax]}] \
          [expr {$left + [$shape xMax]}] [expr {$top - [$shape yMin]}]]
      } else {
        lappend boxes [list [expr {$left + [$shape xMin]}] [expr {$bottom + [$shape yMin]}] \
          [expr {$left + [$shape xMax]}] [expr {$bottom + [$shape yMax]}]]
      }
    }
  }
  return $boxes
}
