# times in ps

set level $::env(REGFILE_LEVEL)
set corner $::env(REGFILE_CORNER)
set report $::env(REGFILE_REPORT)
if {$level ni {inr_slice inr_top}} {
  error "regfile_timing: REGFILE_LEVEL is '$level', inr_slice or inr_top expected"
}
if {$corner eq "SS"} {
  set check setup
  set delay max
} elseif {$corner eq "FF"} {
  set check hold
  set delay min
} else {
  error "regfile_timing: REGFILE_CORNER is '$corner', SS or FF expected"
}
set key "${check}_[string tolower $corner]_ps"

# derate pair of the register file
# an empty pair keeps the SDC's own; a pair overrides it after the SDC is read
set late $::env(REGFILE_DERATE_LATE)
set early $::env(REGFILE_DERATE_EARLY)
if {($late eq "") != ($early eq "")} {
  error "regfile_timing: give both REGFILE_DERATE_LATE and REGFILE_DERATE_EARLY or neither"
}
foreach value [list $late $early] {
  if {$value ne "" && ![string is double -strict $value]} {
    error "regfile_timing: derate '$value' is not a number"
  }
}
set derate_checks [expr {[info exists ::env(REGFILE_DERATE_CHECKS)] && $::env(REGFILE_DERATE_CHECKS) eq "1"}]

foreach path [list $::env(REGFILE_NETLIST) $::env(REGFILE_SPEF) $::env(REGFILE_SDC) {*}$::env(REGFILE_LIBS)] {
  if {![file isfile $path] || ![file readable $path]} {
    error "regfile_timing: missing file $path"
  }
}

sta::set_thread_count [expr {[info exists ::env(REGFILE_THREADS)] ? $::env(REGFILE_THREADS) : 1}]

# design and parasitics
foreach library $::env(REGFILE_LIBS) {
  read_liberty $library
}
read_verilog $::env(REGFILE_NETLIST)
link_design $level
read_spef $::env(REGFILE_SPEF)

# functional mode, budgets from the mean arrival of the built tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(REGFILE_SDC)
set_propagated_clock [all_clocks]

set regfile_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $regfile_cells] == 0} {
  error "regfile_timing: no library holds fakeregfile_128x64"
}
if {$late ne ""} {
  set_timing_derate -late -cell_delay $late $regfile_cells
  set_timing_derate -early -cell_delay $early $regfile_cells
  set derate "late $late early $early"
} else {
  set derate "sdc"
}

# The SDC derates only the file's delays. With REGFILE_DERATE_CHECKS=1 its
# setup check takes the late factor as well. The hold check keeps its typical
# value, because the early factor would shrink it.
if {$derate_checks} {
  if {$late eq ""} {
    error "regfile_timing: REGFILE_DERATE_CHECKS needs a derate pair"
  }
  set_timing_derate -late -cell_check $late $regfile_cells
  append derate " setup_check $late"
}

# register files and their pins
set files [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64" *]
if {[llength $files] == 0} {
  error "regfile_timing: no fakeregfile_128x64 instance in $level"
}
set clock_pins {}
set data_pins {}
foreach pin [get_pins -of_objects $files -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] in {rclk wclk}} {
    lappend clock_pins $pin
  } else {
    lappend data_pins $pin
  }
}

set out [open $report w]
puts $out "regfile level $level"
puts $out "regfile corner $corner"
puts $out "regfile derate $derate"
puts $out "regfile netlist [file normalize $::env(REGFILE_NETLIST)]"
puts $out "regfile spef [file normalize $::env(REGFILE_SPEF)]"
puts $out "regfile sdc [file normalize $::env(REGFILE_SDC)]"
puts $out "regfile files [llength $files] clock_pins [llength $clock_pins] data_pins [llength $data_pins]"
puts $out "regfile design ${key} [sta::format_time [sta::worst_slack_cmd $delay] 1]"

proc worst {delay args} {
  set best {}
  foreach end [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$best eq "" || [$end slack] < [$best slack]} {
      set best $end
    }
  }
  return $best
}

set paths $report.paths
set paths_out [open $paths w]
puts $paths_out "register file paths, $level, $check at $corner, derate $derate"
close $paths_out

set missing 0
foreach {side option pins} [list launch -from $clock_pins capture -to $data_pins] {
  set end [worst $delay $option $pins]
  if {$end eq ""} {
    puts $out "regfile $side $key none"
    puts "regfile_timing: FAIL no register-file path at $side ($check, $corner)"
    incr missing
    continue
  }
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts $out "regfile $side $key [sta::format_time [$end slack] 1] start $start end $finish"
  set missed [find_timing_paths -path_delay $delay $option $pins -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $missed {
    set total [expr {$total + [$path slack]}]
  }
  puts $out "regfile $side ${check}_[string tolower $corner]_missed_endpoints [llength $missed] total_ps [sta::format_time $total 1]"

  set side_paths $report.$side
  report_checks -path_delay $delay $option $pins -digits 1 > $side_paths
  set side_in [open $side_paths]
  set text [read $side_in]
  close $side_in
  file delete $side_paths
  set paths_out [open $paths a]
  puts $paths_out "\n$side\n$text"
  close $paths_out

  # the file's own clock-to-output on the worst launched path
  if {$side eq "launch"} {
    foreach line [split $text "\n"] {
      if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+\S+/rdata_out\[\d+\]\s+\(fakeregfile_128x64\)} $line -> output]} {
        puts $out "regfile launch output_${corner}_ps $output"
        break
      }
    }
  }
}
puts $out "complete [expr {$missing == 0}]"
close $out
if {$missing} {
  exit 1
}
puts "regfile_timing: $level $check $corner derate $derate, report in $report"
