# the register files stand in one row along the north edge, away from the
# pins, each with its pin edge towards the middle of the slice where its
# logic lies; fakeregfile pins are all on one M4 edge, so the files stay
# upright (R0 or MY) and their pins keep M4 access from the side
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_top [ord::dbu_to_microns [$core yMax]]
set center [expr {$core_left + $core_width / 2}]

set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set column_width [expr {$core_width / [llength $macros]}]

set column 0
foreach inst $macros {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set left [expr {$core_left + $column * $column_width}]
  if {$left + $column_width / 2 < $center} {
    set orient MY
    set x $left
  } else {
    set orient R0
    set x [expr {$left + $column_width - $width}]
  }
  set x [expr {$core_left + 0.054 * round(($x - $core_left) / 0.054)}]
  set y [expr {$core_top - 0.27 * ceil($height / 0.27)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  incr column
}
