# static drop of the routed top on one supply net, with each slice's current
# drawn at the stubs that feed its pins, near the cells that draw it
#
# The solver gives a hardened block's whole current at one node, tied to the
# middle of each of its supply pins. The slice's pins are 119 um M6 straps
# fed by a stub every 0.384 um, so that model puts the drop along the pins
# themselves. Here every slice cell's power goes to the stubs over its own
# columns in the nearest fed strap, through a small load on M6 at each stub.
# IR_MODE = lumped gives the slices their power as whole blocks instead.
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]
set volts $::env(IR_VOLTS)
set out_dir $::env(IR_OUT)
file mkdir $out_dir

# kit resistances per square and per cut
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

proc read_power {path} {
  set table [open $path]
  set header [split [gets $table] \t]
  set column [lsearch -exact $header total_w]
  if {$column < 0} {
    error "ir_spread: no total_w column in $path"
  }
  set power {}
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields 0] [lindex $fields $column]
  }
  close $table
  return $power
}

set top_power [read_power $::env(IR_TOP_POWER)]
set slice_power [read_power $::env(IR_SLICE_POWER)]

# the specification's power of each SRAM comes on top of its Liberty power
set macro_watts {}
set limits [open $::env(IR_LIMITS)]
foreach {all master milliwatts} [regexp -all -inline -line {^macro_mw\.(\S+) = ([\d.]+)} [read $limits]] {
  dict set macro_watts $master [expr {$milliwatts * 1e-3}]
}
close $limits
proc cell_watts {power macro_watts name master} {
  if {![dict exists $power $name]} {
    error "ir_spread: no power for $name"
  }
  set watts [dict get $power $name]
  if {[dict exists $macro_watts $master]} {
    set watts [expr {$watts + [dict get $macro_watts $master]}]
  }
  return $watts
}

# cells of the slice with their power
set slice_cells {}
set slice_total 0.0
set table [open $::env(IR_SLICE_CELLS)]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name master x1 y1 x2 y2
  set watts [cell_watts $slice_power $macro_watts $name $master]
  if {$watts > 0} {
    lappend slice_cells [list $x1 $y1 $x2 $y2 $watts]
    set slice_total [expr {$slice_total + $watts}]
  }
}
close $table
if {[llength $slice_cells] == 0} {
  error "ir_spread: no slice cell draws power"
}
puts [format "slice power: %.2f mW in %d cells" [expr {$slice_total * 1e3}] [llength $slice_cells]]

set slices [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "inr_slice" ? $inst : [continue]}
}]
if {[llength $slices] != 8} {
  error "ir_spread: [llength $slices] slices in the top"
}

# the stubs' lower vias over each slice, by strap
proc stub_rows {net box} {
  set rows {}
  foreach swire [$net getSWires] {
    foreach via [$swire getWires] {
      if {![$via isVia] || [$via getTechVia] eq "NULL" || [[$via getTechVia] getName] ne "VIA67"} {
        continue
      }
      set x [expr {([$via xMin] + [$via xMax]) / 2}]
      set y [expr {([$via yMin] + [$via yMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        dict lappend rows $y $x
      }
    }
  }
  dict for {y xs} $rows {
    dict set rows $y [lsort -integer -unique $xs]
  }
  return $rows
}

# the load's own pin covers the stub's landing on the slice's M6 strap
set load_lef [file join $out_dir spread_load.lef]
set lef [open $load_lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach rail {VDD VSS} use {POWER GROUND} {
  puts $lef "MACRO spread_load_$rail\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.032 BY 0.288 ;"
  puts $lef "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.032 0.288 ;\n    END\n  END $rail"
  puts $lef "END spread_load_$rail"
}
puts $lef "END LIBRARY"
close $lef
read_lef $load_lef
set load_master [[ord::get_db] findMaster spread_load_$net_name]
set load_half_width [expr {round(0.016 * $dbu)}]
set load_half_height [expr {round(0.144 * $dbu)}]

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# the top's own cells
set powered 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "inr_slice"} {
    continue
  }
  set watts [cell_watts $top_power $macro_watts [string map {\\ {}} [$inst getName]] $master]
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr powered
  }
}
puts "top cells powered: $powered"

set loads 0
foreach slice $slices {
  set index [regsub {.*g_slice\\?\[(\d+)\\?\].*} [$slice getName] {\1}]
  if {$::env(IR_MODE) eq "lumped"} {
    set_pdnsim_inst_power -inst [$slice getName] -power $slice_total
    continue
  }

  set box [$slice getBBox]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set height [expr {[$box yMax] - [$box yMin]}]
  set orient [$slice getOrient]
  if {$orient ni {R0 MX}} {
    error "ir_spread: [$slice getName] placed $orient"
  }
  set rows [stub_rows $net $box]
  if {[dict size $rows] == 0} {
    error "ir_spread: no stub feeds $net_name of [$slice getName]"
  }
  set row_ys [lsort -integer [dict keys $rows]]

  # each cell's power to the stubs over its columns in the fed straps that
  # it spans, or else in the nearest one
  set share {}
  foreach cell $slice_cells {
    lassign $cell x1 y1 x2 y2 watts
    set left [expr {$origin_x + $x1}]
    set right [expr {$origin_x + $x2}]
    if {$orient eq "R0"} {
      set bottom [expr {$origin_y + $y1}]
      set top [expr {$origin_y + $y2}]
    } else {
      set bottom [expr {$origin_y + $height - $y2}]
      set top [expr {$origin_y + $height - $y1}]
    }
    set targets [lmap y $row_ys { expr {$y >= $bottom && $y <= $top ? $y : [continue]} }]
    if {[llength $targets] == 0} {
      set centre [expr {($bottom + $top) / 2.0}]
      set nearest [lindex $row_ys 0]
      foreach y $row_ys {
        if {abs($y - $centre) < abs($nearest - $centre)} {
          set nearest $y
        }
      }
      set targets [list $nearest]
    }
    set stubs {}
    foreach y $targets {
      set xs [dict get $rows $y]
      set first [expr {[lsearch -sorted -integer -bisect $xs [expr {$left - 1}]] + 1}]
      set last [lsearch -sorted -integer -bisect $xs $right]
      if {$first <= $last} {
        foreach x [lrange $xs $first $last] {
          lappend stubs "$x $y"
        }
      } else {
        set centre [expr {($left + $right) / 2.0}]
        set candidates [lrange $xs [expr {max(0, $first - 1)}] $first]
        set nearest [lindex $candidates 0]
        foreach x $candidates {
          if {abs($x - $centre) < abs($nearest - $centre)} {
            set nearest $x
          }
        }
        lappend stubs "$nearest $y"
      }
    }
    set part [expr {$watts / [llength $stubs]}]
    foreach stub $stubs {
      if {[dict exists $share $stub]} {
        dict set share $stub [expr {[dict get $share $stub] + $part}]
      } else {
        dict set share $stub $part
      }
    }
  }

  set count 0
  dict for {stub watts} $share {
    lassign $stub x y
    set load [odb::dbInst_create $block $load_master "spread_${index}_$count"]
    $load setLocation [expr {$x - $load_half_width}] [expr {$y - $load_half_height}]
    $load setPlacementStatus FIRM
    [$load findITerm $net_name] connect $net
    set_pdnsim_inst_power -inst [$load getName] -power $watts
    incr count
  }
  incr loads $count
}
puts "slice loads: $loads"

# bumps: a supply pin at each point where an M9 strap passes under a pad
set bump_half [expr {round(0.9 * $dbu)}]
set bump [odb::dbBTerm_create $net ${net_name}_bump]
$bump setSigType [$net getSigType]
$bump setIoType INOUT
set count 0
set config [open $::env(IR_CONFIG)]
set in_list 0
while {[gets $config line] >= 0} {
  if {[regexp "^sources\\.$net_name = \\\[" $line]} {
    set in_list 1
    continue
  }
  if {$in_list && [string trim $line] eq "\]"} {
    break
  }
  if {$in_list} {
    foreach {all layer x y} [regexp -all -inline {\["(M\d)", ([\d.]+), ([\d.]+)\]} $line] {
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set pin [odb::dbBPin_create $bump]
      odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $bump_half}] [expr {$y - $bump_half}] \
        [expr {$x + $bump_half}] [expr {$y + $bump_half}]
      $pin setPlacementStatus FIRM
      incr count
    }
  }
}
close $config
if {$count == 0} {
  error "ir_spread: no $net_name sources in $::env(IR_CONFIG)"
}
puts "bumps: $count"

analyze_power_grid -net $net_name -voltage_file [file join $out_dir $net_name.voltage.csv]

# worst drop at the top's own cells and at each slice's pins
set table [open [file join $out_dir $net_name.voltage.csv]]
gets $table
set worst {}
while {[gets $table line] >= 0} {
  lassign [split $line ,] name pin layer x y voltage
  set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
  if {[regexp {^spread_(\d+)_} $name all index] || [regexp {g_slice\\?\[(\d+)\\?\]\.u_slice$} $name all index]} {
    set place "g_slice\[$index\] pins"
  } else {
    set place "top cells"
  }
  if {![dict exists $worst $place] || $drop > [lindex [dict get $worst $place] 0]} {
    dict set worst $place [list $drop $name $x $y]
  }
}
close $table

# the slice's own drop on this net, from its sign-off report
set slice_report [open $::env(IR_SLICE_REPORT)]
set text [read $slice_report]
close $slice_report
if {![regexp "\"name\": \"drop/$net_name\",\\s*\"status\": \"pass\",\\s*\"text\": \"(\[\\d.\]+) %" $text all slice_drop]} {
  error "ir_spread: no passing drop/$net_name in $::env(IR_SLICE_REPORT)"
}

set report [open $::env(IR_REPORT) w]
set failed 0
foreach place [lsort [dict keys $worst]] {
  lassign [dict get $worst $place] drop name x y
  set percent [expr {100.0 * $drop / $volts}]
  set line [format "%-6s %-17s %6.2f mV %5.2f%%" $net_name $place [expr {$drop * 1e3}] $percent]
  set verdict pass
  if {$percent > $::env(IR_TOP_PCT)} {
    set verdict "FAIL over $::env(IR_TOP_PCT)%"
  }
  if {$place ne "top cells"} {
    set total [expr {$percent + $slice_drop}]
    append line [format "  with the slice's own %.2f%%: %.2f%%" $slice_drop $total]
    if {$total > $::env(IR_TOTAL_PCT) && $verdict eq "pass"} {
      set verdict "FAIL over $::env(IR_TOTAL_PCT)% together"
    }
  }
  append line "  $verdict  at $name ($x, $y)"
  if {$verdict ne "pass"} {
    set failed 1
  }
  puts $report $line
  puts $line
}
if {[dict size $worst] != 9} {
  puts $report "FAIL  [dict size $worst] places read of 9"
  set failed 1
}
puts $report "$net_name spread drop: [expr {$failed ? "FAIL" : "PASS"}] ($::env(IR_MODE))"
close $report
if {$failed} {
  error "ir_spread: $net_name drop over its share"
}
