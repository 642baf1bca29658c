set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set head $::env(HEAD_WIDTH)
set gap $::env(SLICE_GAP)

# channel between the slice rows, and the slices' west edges in x order
set channel_bottom 0.0
set channel_top 1e9
set slice_left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "inr_slice"} {
    continue
  }
  set box [$inst getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  if {$low > $core_bottom + 1.0} {
    set channel_top [expr {min($channel_top, $low)}]
  } else {
    set channel_bottom [expr {max($channel_bottom, $high)}]
  }
  lappend slice_left [ord::dbu_to_microns [$box xMin]]
}
set slice_left [lsort -real -unique $slice_left]

# The flops are held in place through global placement only, and the logic
# between them is free. Fences for the same groups legalized cells far
# outside them.
proc anchor_flops {block pattern left bottom right top} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "anchor.tcl: no flops match $pattern"
  }

  # the group's own spread from the first placement, scaled into the box,
  # keeps neighbouring bits together. The whole spread is scaled, so that
  # no outliers are clipped onto the box's edges.
  set xs [lsort -integer [lmap inst $flops {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $flops {lindex [$inst getLocation] 1}]]
  set count [llength $flops]
  set x_low [lindex $xs 0]
  set x_high [lindex $xs end]
  set y_low [lindex $ys 0]
  set y_high [lindex $ys end]
  set x_span [expr {max(1, $x_high - $x_low)}]
  set y_span [expr {max(1, $y_high - $y_low)}]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set u [expr {min(1.0, max(0.0, double($x - $x_low) / $x_span))}]
    set v [expr {min(1.0, max(0.0, double($y - $y_low) / $y_span))}]
    set new_x [ord::microns_to_dbu [expr {$left + $u * ($right - $left)}]]
    set new_y [ord::microns_to_dbu [expr {$bottom + $v * ($top - $bottom)}]]
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus FIRM
  }
  puts "anchor.tcl: $count flops of $pattern held in ($left $bottom) ($right $top)"
}

# The response merge is left free: held under the head next to its pins,
# its 8 x 33 return wires and its FIFOs overflowed the head's vertical
# tracks, where only its 66 output wires need to reach the south edge.

# stations E1 and W1 in the channel between pairs 0 and 1, E2 and W2 between
# pairs 1 and 2; eastbound on the east side of the channel, westbound on the
# west side. Each station spreads over 36 um of the channel's length; at 12
# and 24 um its bus registers crowded the channel's horizontal tracks, and
# under the bus pins of the pair it feeds it overflowed more than beside
# the gap.
set half_width 36.0
foreach station {1 2} {
  set middle [expr {[lindex $slice_left $station] - $gap / 2}]
  set bottom [expr {$channel_bottom + 2.0}]
  set top [expr {$channel_top - 2.0}]
  anchor_flops $block u_west$station.* [expr {$middle - $half_width}] $bottom [expr {$middle - 1.0}] $top
  anchor_flops $block u_east$station.* [expr {$middle + 1.0}] $bottom [expr {$middle + $half_width}] $top
}
