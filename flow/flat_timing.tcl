set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set report $::env(FLAT_REPORT)
if {$mode ni {func shift}} {
  error "flat_timing: SIGNOFF_MODE is '$mode', func or shift expected"
}
if {$corner eq "slow"} {
  set check setup
  set delay max
} elseif {$corner eq "fast"} {
  set check hold
  set delay min
} else {
  error "flat_timing: FLAT_CORNER is '$corner', slow or fast expected"
}

# inputs
# extracted is the sign-off reading; estimated (placement estimates of each
# level) and none (no wire at all, ideal clocks) serve only development
if {$parasitics ni {extracted estimated none}} {
  error "flat_timing: FLAT_PARASITICS is '$parasitics', extracted, estimated or none expected"
}
set inputs [list $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) {*}$::env(FLAT_LIBS)]
if {$parasitics ne "none"} {
  lappend inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)
}
foreach path $inputs {
  if {![file isfile $path] || ![file readable $path]} {
    error "flat_timing: missing file $path"
  }
}
if {[llength $::env(FLAT_LIBS)] == 0} {
  error "flat_timing: FLAT_LIBS names no library"
}

set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 3}]

# libraries and both netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design inr_top

# slice instances, numbered by their generate index
set slices {}
foreach cell [get_cells -filter "ref_name == inr_slice" *] {
  set name [get_full_name $cell]
  if {![regexp {\[(\d+)\]} $name -> number]} {
    error "flat_timing: slice instance $name has no index"
  }
  dict set slices $number $name
}
if {[dict size $slices] != 8} {
  error "flat_timing: [dict size $slices] inr_slice instances found, 8 expected"
}

# parasitics, one SPEF for the top and the slice's own on every copy
if {$parasitics ne "none"} {
  read_spef $::env(FLAT_TOP_SPEF)
  dict for {number name} $slices {
    read_spef -path $name $::env(FLAT_SLICE_SPEF)
  }
}

# constraints
# the SDC counts its port budgets from the mean clock arrival only once a
# tree exists, which the extracted reading alone has
if {$parasitics eq "extracted"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$parasitics eq "extracted"} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}

set out [open $report w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "check $check"
puts $out "parasitics $parasitics"
puts $out "clocks $clocks"
puts $out "top_netlist [file normalize $::env(FLAT_TOP_NETLIST)]"
puts $out "slice_netlist [file normalize $::env(FLAT_SLICE_NETLIST)]"
if {$parasitics ne "none"} {
  puts $out "top_spef [file normalize $::env(FLAT_TOP_SPEF)]"
  puts $out "slice_spef [file normalize $::env(FLAT_SLICE_SPEF)]"
}
puts $out "sdc [file normalize $::env(FLAT_SDC)]"
puts $out "slices [llength [dict keys $slices]] [join [dict values $slices] ,]"

# whole design
puts $out "wns_ps [sta::format_time [sta::worst_slack_cmd $delay] 1]"
puts $out "tns_ps [sta::format_time [sta::total_negative_slack_cmd $delay] 1]"
puts $out "violating_endpoints [sta::endpoint_violation_count $delay]"

# annotation
# Drivers without a load (unused outputs and input bits) carry no wire, and
# tie cells drive constants that no path times, so both are counted apart.
# Any other driver that the SPEF leaves wholly or partly unannotated fails
# the check.
proc driver_kind {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    return constant
  }
  if {$pin eq ""} {
    return wire
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    return floating
  }
  return wire
}

if {$parasitics ne "none"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set counts [dict create unannotated 0 partial 0 floating 0 constant 0]
  set listed [dict create unannotated {} partial {}]
  set found [dict create unannotated 0 partial 0]
  set seen [dict create unannotated 0 partial 0]
  set section none
  foreach line [split $annotation "\n"] {
    if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      dict set found $section $count
      continue
    }
    if {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      dict set found $section $count
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq "none"} {
      continue
    }
    dict incr seen $section
    set kind [driver_kind $name]
    if {$kind eq "wire"} {
      dict incr counts $section
      if {[llength [dict get $listed $section]] < 20} {
        dict lappend listed $section $name
      }
    } else {
      dict incr counts $kind
    }
  }

  # drivers counted but not named are taken as unannotated
  foreach section {unannotated partial} {
    set unnamed [expr {[dict get $found $section] - [dict get $seen $section]}]
    if {$unnamed > 0} {
      dict incr counts $section $unnamed
    }
  }
  puts $out "unannotated_drivers [dict get $counts unannotated]"
  puts $out "partially_annotated_drivers [dict get $counts partial]"
  puts $out "floating_drivers [dict get $counts floating]"
  puts $out "constant_drivers [dict get $counts constant]"
  if {[llength [dict get $listed unannotated]] > 0} {
    puts $out "unannotated_examples [join [dict get $listed unannotated] ,]"
  }
  if {[llength [dict get $listed partial]] > 0} {
    puts $out "partially_annotated_examples [join [dict get $listed partial] ,]"
  }
}

# start and end groups
# the spine is every top-level cell but the slices, with the ports
set spine [concat [get_cells -filter "ref_name != inr_slice" *] [all_inputs] [all_outputs]]
set slice_cells {}
set all_slice_cells {}
dict for {number name} $slices {
  set cells [get_cells "[string map {[ \\[ ] \\]} $name]/*"]
  dict set slice_cells $number $cells
  lappend all_slice_cells {*}$cells
}

proc worst {delay args} {
  set best {}
  foreach end [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$best eq "" || [$end slack] < [$best slack]} {
      set best $end
    }
  }
  return $best
}

proc path_line {out key end} {
  if {$end eq ""} {
    puts $out "${key}_slack_ps none"
    return
  }
  puts $out "${key}_slack_ps [sta::format_time [$end slack] 1]"
  puts $out "${key}_start [get_full_name [get_property $end startpoint]]"
  puts $out "${key}_end [get_full_name [get_property $end endpoint]]"
}

set paths $report.paths
set paths_out [open $paths w]
puts $paths_out "flat $check, mode $mode, corner $corner, parasitics $parasitics, clocks $clocks"
close $paths_out
report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end >> $paths

proc group {out delay paths key title from to} {
  set end [worst $delay -from $from -to $to]
  path_line $out "group_$key" $end
  set text [open $paths a]
  puts $text "\n$title"
  close $text
  if {$end ne ""} {
    report_checks -path_delay $delay -from $from -to $to -fields {fanout cap slew} -digits 1 >> $paths
  }
}

set inside {}
dict for {number cells} $slice_cells {
  set end [worst $delay -from $cells -to $cells]
  if {$end ne "" && ($inside eq "" || [$end slack] < [lindex $inside 1])} {
    set inside [list $number [$end slack]]
  }
}
if {$inside eq ""} {
  puts $out "group_slice_slack_ps none"
} else {
  set cells [dict get $slice_cells [lindex $inside 0]]
  group $out $delay $paths slice "inside a slice" $cells $cells
}

group $out $delay $paths slice_to_spine "slice to spine" $all_slice_cells $spine
group $out $delay $paths spine_to_slice "spine to slice" $spine $all_slice_cells
group $out $delay $paths spine "spine only" $spine $spine

set across {}
dict for {number cells} $slice_cells {
  set others {}
  dict for {other other_cells} $slice_cells {
    if {$other != $number} {
      lappend others {*}$other_cells
    }
  }
  set end [worst $delay -from $cells -to $others]
  if {$end ne "" && ($across eq "" || [$end slack] < [lindex $across 1])} {
    set across [list $number [$end slack] $others]
  }
}
if {$across eq ""} {
  puts $out "group_slice_to_slice_slack_ps none"
} else {
  group $out $delay $paths slice_to_slice "slice to another slice" \
    [dict get $slice_cells [lindex $across 0]] [lindex $across 2]
}

# bus segments
# each end is a regexp on the spine's cell names, or a list of slices with a
# glob on their pins; a slice end also takes that slice's cells as the far
# end of the path, so the slack includes the logic behind the pin
set spine_names [lmap cell [get_cells -filter "ref_name != inr_slice" *] {get_full_name $cell}]

proc spine_cells {pattern} {
  set names [lsearch -all -inline -regexp $::spine_names $pattern]
  if {[llength $names] == 0} {
    error "flat_timing: no spine cell matches $pattern"
  }
  return [get_cells [lmap name $names {string map {[ \\[ ] \\]} $name}]]
}

proc slice_pins {numbers pattern} {
  set pins {}
  foreach number $numbers {
    set name [string map {[ \\[ ] \\]} [dict get $::slices $number]]
    foreach glob $pattern {
      set found [get_pins -quiet "$name/$glob"]
      if {[llength $found] == 0} {
        error "flat_timing: no pin $glob on slice $number"
      }
      lappend pins {*}$found
    }
  }
  return $pins
}

# the scan chains link many of these registers to each other, so a spine end
# takes only the data and enable pins of its cells
proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {SI SE CLK}} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slice_group {numbers} {
  set cells {}
  foreach number $numbers {
    lappend cells {*}[dict get $::slice_cells $number]
  }
  return $cells
}

set launch0 {^u_dispatch\.(g_bus\[0\]|release_launch)}
set launch1 {^u_dispatch\.g_bus\[1\]}
set control_pins {ctl_timeout* ctl_scan_enable ctl_res_stop ctl_abort_grant}
set head_control {^u_(csr|res_merge|rsp_merge)\.}
set station_control {\.(timeout_out|scan_enable_out|res_stop_out|abort_grant_out)}
set head_status {^head_(waiting|idle_request)}
set segments {}
foreach bus {0 1} {
  set launch [set launch$bus]
  lappend segments \
    [list in${bus}_head_pair0 in$bus [list cells $launch] [list slices {0 4} in${bus}_bus*]] \
    [list in${bus}_head_e1 in$bus [list cells $launch] [list cells "^u_east1\\.u_bus$bus\\."]] \
    [list in${bus}_e1_pair1 in$bus [list cells "^u_east1\\.u_bus$bus\\."] [list slices {1 5} in${bus}_bus*]] \
    [list in${bus}_e1_e2 in$bus [list cells "^u_east1\\.u_bus$bus\\."] [list cells "^u_east2\\.u_bus$bus\\."]] \
    [list in${bus}_e2_pair2 in$bus [list cells "^u_east2\\.u_bus$bus\\."] [list slices {2 6} in${bus}_bus*]] \
    [list in${bus}_e2_pair3 in$bus [list cells "^u_east2\\.u_bus$bus\\."] [list slices {3 7} in${bus}_bus*]]
}
lappend segments \
  [list ctl_head_pair0 ctl [list cells $head_control] [list slices {0 4} $control_pins]] \
  [list ctl_head_e1 ctl [list cells $head_control] [list cells "^u_east1$station_control"]] \
  [list ctl_e1_pair1 ctl [list cells "^u_east1$station_control"] [list slices {1 5} $control_pins]] \
  [list ctl_e1_e2 ctl [list cells "^u_east1$station_control"] [list cells "^u_east2$station_control"]] \
  [list ctl_e2_pair2 ctl [list cells "^u_east2$station_control"] [list slices {2 6} $control_pins]] \
  [list ctl_e2_pair3 ctl [list cells "^u_east2$station_control"] [list slices {3 7} $control_pins]] \
  [list reset_head_pair0 ctl [list cells {^pair0_rst_n}] [list slices {0 4} rst_n]] \
  [list reset_e1_pair1 ctl [list cells {^u_east1\.rst_n_q}] [list slices {1 5} rst_n]] \
  [list reset_e2_pairs23 ctl [list cells {^u_east2\.rst_n_q}] [list slices {2 3 6 7} rst_n]] \
  [list res_pair3_w2 res [list slices {3 7} res_bus*] [list cells {^u_west2\.result}]] \
  [list res_pair2_w2 res [list slices {2 6} res_bus*] [list cells {^u_west2\.result}]] \
  [list res_free_pairs23 res [list any] [list slices {2 3 6 7} ctl_res_free]] \
  [list res_w2_w1 res [list cells {^u_west2\.result}] [list cells {^u_west1\.result}]] \
  [list res_pair1_w1 res [list slices {1 5} res_bus*] [list cells {^u_west1\.result}]] \
  [list res_free_pair1 res [list any] [list slices {1 5} ctl_res_free]] \
  [list res_w1_head res [list cells {^u_west1\.result}] [list cells {^u_res_merge\.}]] \
  [list res_pair0_head res [list slices {0 4} res_bus*] [list cells {^u_res_merge\.}]] \
  [list res_free_pair0 res [list any] [list slices {0 4} ctl_res_free]]
foreach number {0 1 2 3 4 5 6 7} {
  set station [expr {$number % 4 == 0 ? "head" : ($number % 4 == 1 ? "w1" : "w2")}]
  set target [dict get {head {^u_rsp_merge\.} w1 {^u_west1\.rsp} w2 {^u_west2\.rsp}} $station]
  lappend segments [list rsp_slice${number}_$station rsp [list slices $number {rsp_valid rsp_record*}] [list cells $target]]
}
lappend segments \
  [list rsp_w2_w1 rsp [list cells {^u_west2\.rsp}] [list cells {^u_west1\.rsp}]] \
  [list rsp_w1_head rsp [list cells {^u_west1\.rsp}] [list cells {^u_rsp_merge\.}]] \
  [list sts_pairs23_w2 sts [list slices {2 3 6 7} {sts_result_waiting sts_idle_request}] [list cells {^u_west2\.sts}]] \
  [list sts_w2_w1 sts [list cells {^u_west2\.sts}] [list cells {^u_west1\.sts}]] \
  [list sts_pair1_w1 sts [list slices {1 5} {sts_result_waiting sts_idle_request}] [list cells {^u_west1\.sts}]] \
  [list sts_w1_head sts [list cells {^u_west1\.sts}] [list cells $head_status]] \
  [list sts_pair0_head sts [list slices {0 4} {sts_result_waiting sts_idle_request}] [list cells $head_status]]

proc end_arguments {end side} {
  switch [lindex $end 0] {
    any {
      return {}
    }
    cells {
      set cells [spine_cells [lindex $end 1]]
      if {$side eq "from"} {
        return [list -from $cells]
      }
      return [list -to [data_pins $cells]]
    }
    slices {
      lassign $end kind numbers pattern
      set cells [slice_group $numbers]
      return [list -$side $cells -through [slice_pins $numbers $pattern]]
    }
  }
}

proc describe {end} {
  switch [lindex $end 0] {
    any {
      return any
    }
    cells {
      return "cells:[lindex $end 1]"
    }
    slices {
      return "slices:[join [lindex $end 1] ,]:[join [lindex $end 2] ,]"
    }
  }
}

set segment_out [open $report.segments w]
puts $segment_out "check $check"
puts $segment_out "mode $mode"
puts $segment_out "corner $corner"
puts $segment_out "parasitics $parasitics"
puts $segment_out "clocks $clocks"
puts $segment_out "top_netlist [file tail $::env(FLAT_TOP_NETLIST)]"
puts $segment_out "slice_netlist [file tail $::env(FLAT_SLICE_NETLIST)]"
if {$parasitics ne "none"} {
  puts $segment_out "top_spef [file tail $::env(FLAT_TOP_SPEF)]"
  puts $segment_out "slice_spef [file tail $::env(FLAT_SLICE_SPEF)]"
}
foreach segment $segments {
  lassign $segment name bus from to
  set arguments [concat [end_arguments $from from] [end_arguments $to to]]
  set end [worst $delay {*}$arguments]
  set slack [expr {$end eq "" ? "none" : [sta::format_time [$end slack] 1]}]
  puts $segment_out "segment $name bus=$bus slack_ps=$slack from=[describe $from] to=[describe $to]"
  if {$end ne ""} {
    puts $segment_out "path $name [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
  }
}
close $segment_out

puts $out "segments [llength $segments]"
puts $out "complete 1"
close $out
puts "flat_timing: $check $mode $corner, report in $report"
