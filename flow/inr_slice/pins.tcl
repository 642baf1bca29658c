# every pin on the south edge, which faces the spine channel once the slice is
# placed R0 in the north row or MX in the south row; inputs take the west part
# of the edge in proportion to their count, outputs the east part, and the
# clock enters at the middle
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {$name eq "clk"} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs $name
  } else {
    lappend inputs $name
  }
}
set split [expr {round($width * [llength $inputs] / ([llength $inputs] + [llength $outputs]))}]

set_io_pin_constraint -pin_names clk -region bottom:[expr {$width / 2 - 1}]-[expr {$width / 2 + 1}]
set_io_pin_constraint -pin_names $inputs -region bottom:0-$split
set_io_pin_constraint -pin_names $outputs -region bottom:$split-$width

# keep each bus in bit order so that the top can run it straight
foreach bus {in0_bus in1_bus ctl_timeout rsp_record res_bus} {
  set bits [lsort -dictionary [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    expr {[string match "$bus\\\[*" $name] ? $name : [continue]}
  }]]
  set_io_pin_constraint -group -order -pin_names $bits
}
