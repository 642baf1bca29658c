# M8 straps, M7 stubs and V8
# M8 lands over every second M6 strap of each rail, the top's own straps in
# the head and the channel and the slices' supply pins alike, so that VDD and
# VSS straps on M8 mostly stand 5.4 um apart and never touch. They are 1.8 um wide,
# the widest that a single cut may meet from below. M8 reaches M6 through
# single-cut stacked vias whose M7 part is 0.032 um wide and sits on the
# first free track of a group of three (track 3g + 1), every second group; no
# other M7 shape is drawn, so the chip's tracks (3g) keep 0.048 um clear.
# M9 straps run north to south under the bumps, VDD every 25 um from
# 6.25 um east of the core's edge and VSS 12.5 um east of each. Each strap
# is four 1.8 um fingers 1 um apart, since M9 may be at most 2 um wide and a
# single finger dropped 5.6% at the slices. They reach M8 through V8 arrays
# at 0.114 um, wider than pdngen's default, which the kit's deck refuses.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the straps are drawn, so the band along the slices' edges is free again
foreach keepout $::strap_keepouts {
  odb::dbObstruction_destroy $keepout
}
set lower_via [$tech findVia VIA67]
set upper_via [$tech findVia VIA78]
set dbu [$tech getDbUnitsPerMicron]
set track_offset [expr {round(0.016 * $dbu)}]
set track_pitch [expr {round(0.064 * $dbu)}]
set stride 2
set reach [expr {round(0.027 * $dbu)}]
set landing_width [expr {round(1.8 * $dbu)}]
set wide_spacing [expr {round(1.0 * $dbu)}]
set cut_via [$tech findVia VIA89]
set cut_pitch [expr {round(0.114 * $dbu)}]
set cut_rows 4

proc boxes_on {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

source [file join [file dirname $::env(POST_PDN_TCL)] slice_pins.tcl]

set slices [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "inr_slice" ? $inst : [continue]}
}]

# M6 straps of a rail, taken every second one in each column of straps
proc every_second {boxes} {
  set kept {}
  set last {}
  foreach box [lsort -integer -index 1 $boxes] {
    set column [list [lindex $box 0] [lindex $box 2]]
    if {![dict exists $last $column] || [lindex $box 1] - [dict get $last $column] > 6000 * [[ord::get_db_tech] getDbUnitsPerMicron] / 1000} {
      lappend kept $box
      dict set last $column [lindex $box 1]
    }
  }
  return $kept
}

set core [$block getCoreArea]
set finger_width [expr {round(1.8 * $dbu)}]
set finger_pitch [expr {round(2.8 * $dbu)}]
set strap_half [expr {round(5.1 * $dbu)}]
set strap_pitch [expr {round(25.0 * $dbu)}]
foreach name {VDD VSS} first {6.25 18.75} {
  set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
  for {set x [expr {[$core xMin] + round($first * $dbu)}]} {$x + $strap_half <= [$core xMax]} {incr x $strap_pitch} {
    foreach finger {-1.5 -0.5 0.5 1.5} {
      set centre [expr {$x + round($finger * $finger_pitch)}]
      odb::dbSBox_create $swire [$tech findLayer M9] [expr {$centre - $finger_width / 2}] [$core yMin] \
        [expr {$centre + $finger_width / 2}] [$core yMax] STRIPE
    }
  }
}

# the vias' own M7 is under M7's minimum area, so each stub gets 0.08 um of
# M7 along its track, no wider than the via
set stub_layer [$tech findLayer M7]
set stub_half_width [expr {round(0.016 * $dbu)}]
set stub_reach [expr {round(0.04 * $dbu)}]

set stubs {}
set kept {}
set landing_sets {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set m6 [boxes_on $net M6]
  foreach inst $slices {
    foreach box [slice_pin_boxes $inst $name M6] {
      lappend m6 [concat $box [list [$inst getName]]]
    }
  }
  # VSS lands on the straps whose VDD neighbour got no M8
  # A VSS strap goes without M8 only where its landing would break the
  # wide-metal spacing to a VDD landing. The channel's north VSS strap lies
  # 3.08 um from the north slices' first VDD landing (1.28 um of metal
  # apart), and without its own landing the channel's top rows had no VSS
  # on M8 within 10 um.
  if {$name eq "VDD"} {
    set landings [every_second $m6]
    set kept $landings
  } else {
    set landings {}
    foreach box $m6 {
      lassign $box x1 y1 x2 y2
      set clash 0
      foreach other $kept {
        lassign $other ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $ox1 < $x2 && abs(($y1 + $y2) - ($oy1 + $oy2)) < 2 * ($landing_width + $wide_spacing)} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        lappend landings $box
      }
    }
  }
  dict set landing_sets $name $landings
}

# The head's straps end short of the slices, while the bump of each rail
# nearest the register files lies east of them, over slices 0 and 4. Each
# such strap runs on over the slices to the east edge of the first finger
# of its rail. Beside wide M8 a run of 1.8 um or more needs 1 um of
# spacing: the run is centred between the slices' straps where that leaves
# 1 um on both sides within a jog of 0.19 um (the joint stays under M8's
# 2 um width), and else ends within 1.7 um of the first strap beside it.
set slice_west [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]]
set wide_run [expr {round(1.7 * $dbu)}]
set join [expr {round(0.5 * $dbu)}]
set jog_limit [expr {round(0.19 * $dbu)}]
foreach name {VDD VSS} other {VSS VDD} {
  set net [$block findNet $name]
  set m9 [boxes_on $net M9]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach lower [dict get $landing_sets $name] {
    lassign $lower lx1 ly1 lx2 ly2 owner
    set y [expr {($ly1 + $ly2) / 2}]
    set uy1 [expr {$y - $landing_width / 2}]
    set uy2 [expr {$y + $landing_width / 2}]

    set ux2 $lx2
    set ext_y $y
    if {$owner eq "" && $lx2 < $slice_west} {
      set first ""
      foreach upper $m9 {
        if {[lindex $upper 0] > $lx2 && ($first eq "" || [lindex $upper 0] < [lindex $first 0])} {
          set first $upper
        }
      }
      if {$first ne ""} {
        set ux2 [lindex $first 2]
      }

      # the nearest M8 below and above along the run, of either rail
      set below ""
      set above ""
      foreach near [concat [dict get $landing_sets VDD] [dict get $landing_sets VSS]] {
        lassign $near nx1 ny1 nx2 ny2
        if {$nx1 >= $ux2 || $nx2 <= $lx2} {
          continue
        }
        set centre [expr {($ny1 + $ny2) / 2}]
        if {$centre < $y && ($below eq "" || $centre > $below)} {
          set below $centre
        }
        if {$centre > $y && ($above eq "" || $centre < $above)} {
          set above $centre
        }
      }

      # centred between them where both keep 1 um, else short beside them
      if {$below ne "" && $above ne "" && $above - $below >= 2 * ($landing_width + $wide_spacing)
          && abs(($above + $below) / 2 - $y) <= $jog_limit} {
        set ext_y [expr {($above + $below) / 2}]
      } else {
        foreach near [concat [dict get $landing_sets VDD] [dict get $landing_sets VSS]] {
          lassign $near nx1 ny1 nx2 ny2
          set gap [expr {abs(($ny1 + $ny2) / 2 - $y) - $landing_width}]
          if {$gap < $wide_spacing && $nx1 < $ux2 && $nx2 > $lx2} {
            set ux2 [expr {min($ux2, max($lx2, $nx1) + $wide_run)}]
          }
        }
      }
    }
    odb::dbSBox_create $swire [$tech findLayer M8] $lx1 $uy1 $lx2 $uy2 STRIPE
    if {$ux2 > $lx2} {
      odb::dbSBox_create $swire [$tech findLayer M8] [expr {$lx2 - $join}] [expr {$ext_y - $landing_width / 2}] \
        $ux2 [expr {$ext_y + $landing_width / 2}] STRIPE
    }

    # stubs
    set left [expr {$lx1 + $reach}]
    set right [expr {$lx2 - $reach}]
    set group [expr {int(ceil(double($left - $track_offset - $track_pitch) / (3 * $track_pitch)))}]
    set group [expr {$stride * int(ceil(double($group) / $stride))}]
    for {set x [expr {$track_offset + (3 * $group + 1) * $track_pitch}]} {$x <= $right} {incr x [expr {3 * $stride * $track_pitch}]} {
      odb::dbSBox_create $swire $lower_via $x $y STRIPE
      odb::dbSBox_create $swire $upper_via $x $y STRIPE
      odb::dbSBox_create $swire $stub_layer [expr {$x - $stub_half_width}] [expr {$y - $stub_reach}] \
        [expr {$x + $stub_half_width}] [expr {$y + $stub_reach}] STRIPE
      if {$owner ne ""} {
        dict incr stubs "$owner $name"
      }
    }

    # V8 where an M9 finger of the rail crosses, centred on the overlap; a
    # finger that only grazes the landing's end gets none, since an array
    # there left M8 slivers under the minimum area
    foreach upper $m9 {
      lassign $upper mx1 my1 mx2 my2
      set ox1 [expr {max($mx1, $lx1)}]
      set ox2 [expr {min($mx2, $ux2)}]
      if {$ox2 - $ox1 < $cut_rows * $cut_pitch || $my2 <= $uy1 || $my1 >= $uy2} {
        continue
      }
      set cx [expr {($ox1 + $ox2) / 2}]
      set cy [expr {$cx > $lx2 ? $ext_y : $y}]
      for {set i 0} {$i < $cut_rows} {incr i} {
        for {set j 0} {$j < $cut_rows} {incr j} {
          set vx [expr {$cx + ($i - ($cut_rows - 1) / 2.0) * $cut_pitch}]
          set vy [expr {$cy + ($j - ($cut_rows - 1) / 2.0) * $cut_pitch}]
          odb::dbSBox_create $swire $cut_via [expr {round($vx)}] [expr {round($vy)}] STRIPE
        }
      }
    }
  }
}

# Each slice's M8 landings end at its own edge, so an M9 strap over the
# 7 um gap between two slices fed only one of them. Landings of the same
# strap row in neighbouring slices are joined across the gap, with V8 where
# a finger of the rail in the gap got none from either side.
set bridges {}
set bridge_cuts {}
set bridge_gap [expr {round(10.0 * $dbu)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set m9 [boxes_on $net M9]
  set swire [odb::dbSWire_create $net ROUTED]
  set rows {}
  foreach lower [dict get $landing_sets $name] {
    lassign $lower lx1 ly1 lx2 ly2 owner
    if {$owner ne ""} {
      dict lappend rows [expr {($ly1 + $ly2) / 2}] [list $lx1 $lx2]
    }
  }
  dict for {y spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
      lassign $west wx1 wx2
      lassign $east ex1 ex2
      if {$ex1 <= $wx2 || $ex1 - $wx2 >= $bridge_gap} {
        continue
      }
      odb::dbSBox_create $swire [$tech findLayer M8] [expr {$wx2 - $join}] [expr {$y - $landing_width / 2}] \
        [expr {$ex1 + $join}] [expr {$y + $landing_width / 2}] STRIPE
      dict incr bridges $name

      foreach upper $m9 {
        lassign $upper mx1 my1 mx2 my2
        if {$mx2 <= $wx2 || $mx1 >= $ex1 || $my2 <= $y - $landing_width / 2 || $my1 >= $y + $landing_width / 2} {
          continue
        }
        set west_overlap [expr {min($mx2, $wx2) - max($mx1, $wx1)}]
        set east_overlap [expr {min($mx2, $ex2) - max($mx1, $ex1)}]
        if {$west_overlap >= $cut_rows * $cut_pitch || $east_overlap >= $cut_rows * $cut_pitch} {
          continue
        }
        set cx [expr {(max($mx1, $wx1) + min($mx2, $ex2)) / 2}]
        for {set i 0} {$i < $cut_rows} {incr i} {
          for {set j 0} {$j < $cut_rows} {incr j} {
            set vx [expr {$cx + ($i - ($cut_rows - 1) / 2.0) * $cut_pitch}]
            set vy [expr {$y + ($j - ($cut_rows - 1) / 2.0) * $cut_pitch}]
            odb::dbSBox_create $swire $cut_via [expr {round($vx)}] [expr {round($vy)}] STRIPE
          }
        }
        dict incr bridge_cuts $name
      }
    }
  }
}
foreach name {VDD VSS} {
  if {![dict exists $bridges $name]} {
    error "stubs.tcl: no M8 bridge between slices on $name"
  }
  puts "M8 bridges: $name [dict get $bridges $name], V8 arrays in the gaps [expr {[dict exists $bridge_cuts $name] ? [dict get $bridge_cuts $name] : 0}]"
}

# at least 140 stubs a rail over each slice
dict for {key count} $stubs {
  puts "M7 stubs: $key $count"
  if {$count < 140} {
    error "stubs.tcl: only $count M7 stubs for $key"
  }
}
foreach inst $slices {
  foreach name {VDD VSS} {
    if {![dict exists $stubs "[$inst getName] $name"]} {
      error "stubs.tcl: no M7 stub reaches $name of [$inst getName]"
    }
  }
}
