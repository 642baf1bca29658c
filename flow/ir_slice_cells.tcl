# place of every cell of a routed slice, in database units, for the top's
# spread drop analysis
read_db $::env(IR_SLICE_DB)

set out [open $::env(IR_SLICE_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  puts $out [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
close $out
