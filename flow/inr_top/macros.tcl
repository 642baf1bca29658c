set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set head $::env(HEAD_WIDTH)
set gap $::env(SLICE_GAP)

# slice number of an instance, from the tie cells on its slice_id pins
proc slice_number {inst} {
  set number 0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^slice_id\[(\d+)\]$} $name -> bit]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return -1
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
        incr number [expr {1 << $bit}]
      }
    }
  }
  return $number
}

set slices {}
set regfiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "inr_slice"} {
    lappend slices $inst
  } elseif {[string match fakeregfile_* $master]} {
    lappend regfiles $inst
  }
}
if {[llength $slices] != 8} {
  error "macros.tcl: [llength $slices] slices found, 8 expected"
}

# VDD straps of the slice, on M6, as offsets from its lower edge
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set strap_offsets {}
foreach mpin [[$slice_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend strap_offsets [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
set first_strap [tcl::mathfunc::min {*}$strap_offsets]
set strap_pitch 5.4

# slices: pair p holds slices p (north, R0) and p + 4 (south, MX), so that
# every slice faces the spine channel. x is kept on the 0.144 um grid of M3
# and M5, so that the slices' pins land on the top's tracks. The south row
# moves up by less than a strap pitch, so that its VDD straps lie on the same
# 5.4 um grid as the north row's, where the M8 straps land.
set north_y [expr {0.004 * floor(($core_top - $slice_height) / 0.004)}]
set phase [expr {$north_y + $first_strap}]
set south_first [expr {$core_bottom + $slice_height - $first_strap}]
set shift [expr {fmod($phase - $south_first + 100 * $strap_pitch, $strap_pitch)}]
set south_y [expr {0.004 * round(($core_bottom + $shift) / 0.004)}]

# The south row then moves by up to 24 nm more, so that its pin edge meets
# the 0.048 um M4 tracks as the north row's does, mirrored. 32 nm off, the
# vias onto the ends of its pins broke spacing and end-of-line rules along
# every south slice; the M8 landings follow the slices' pins wherever they lie.
set phase_error [expr {fmod($north_y - ($south_y + $slice_height) + 1000 * 0.048, 0.048)}]
if {$phase_error > 0.024} {
  set phase_error [expr {$phase_error - 0.048}]
}
set south_y [expr {0.004 * round(($south_y + $phase_error) / 0.004)}]

foreach inst [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $slices] {
  set number [slice_number $inst]
  if {$number < 0} {
    error "macros.tcl: [$inst getName] has an open slice_id"
  }
  set pair [expr {$number % 4}]
  set x [expr {0.144 * round(($head + $pair * ($slice_width + $gap)) / 0.144)}]
  if {$number < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
}

# tree tables: against the head's east edge, port 0's pair above the
# channel's band and port 1's pair below it, with the M4 pins facing west
# into the head, where the head check reads them. Across the band, the
# files left the channel's mouth only M6 for the wires between head and
# channel, and global routing overflowed there. The read data pins are the
# lowest 9.2 um of a file, so the upper pair stays R0 and the lower pair is
# mirrored to MX to bring them towards the band.
set channel_bottom [expr {$south_y + $slice_height}]
set channel_top $north_y
set file_gap 2.0
set row 0
set table_files [lmap inst $regfiles {
  expr {[string match u_table* [$inst getName]] ? [$inst getName] : [continue]}
}]
foreach name [lsort -dictionary $table_files] {
  set master [[$block findInst $name] getMaster]
  set file_width [ord::dbu_to_microns [$master getWidth]]
  set file_height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {$head - $file_gap - $file_width}]
  set step [expr {($row % 2) * ($file_height + $file_gap)}]
  if {$row < 2} {
    set y [expr {$channel_top + $file_gap + $step}]
    set orientation R0
  } else {
    set y [expr {$channel_bottom - $file_gap - $file_height - $step}]
    set orientation MX
  }
  place_macro -macro_name $name -location [list [expr {0.054 * floor($x / 0.054)}] [expr {0.27 * round($y / 0.27)}]] -orientation $orientation
  incr row
}

# the result merge's copy of the marks below the band as well, west of port
# 1's tables, with its pins facing the head's logic. It stands a whole
# number of 10.8 um from them, which keeps their offset to the 5.4 um M5
# straps and to the 0.048 um M5 tracks. Half a track off, the vias onto its
# M4 pins came 24 nm from the file's own M4 supply stripes, which broke
# spacing and end-of-line rules along the pin edge.
set table_x [expr {0.054 * floor(($head - $file_gap - $file_width) / 0.054)}]
foreach inst $regfiles {
  set name [$inst getName]
  if {$name in $table_files} {
    continue
  }
  set master [$inst getMaster]
  set file_width [ord::dbu_to_microns [$master getWidth]]
  set file_height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {$table_x - 2 * $strap_pitch * round(($file_width + 40.0) / (2 * $strap_pitch))}]
  set y [expr {$channel_bottom - $file_gap - $file_height}]
  place_macro -macro_name $name -location [list $x [expr {0.27 * round($y / 0.27)}]] -orientation MX
}
