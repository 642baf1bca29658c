# release the flops held through global placement
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr count
  }
}
puts "release.tcl: $count flops released"
