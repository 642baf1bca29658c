# times in ps

set corner $::env(GROUP_CORNER)
if {$corner eq "slow"} {
  set checks {setup hold}
} elseif {$corner eq "fast"} {
  set checks {hold}
} else {
  error "slice_group_timing: GROUP_CORNER is '$corner', slow or fast expected"
}
foreach path [list $::env(GROUP_NETLIST) $::env(GROUP_SPEF) $::env(GROUP_SDC) {*}$::env(GROUP_LIBS)] {
  if {![file isfile $path] || ![file readable $path]} {
    error "slice_group_timing: missing file $path"
  }
}

source [file join [file dirname [info script]] common slice_port_groups.tcl]

set_thread_count [expr {[info exists ::env(GROUP_THREADS)] ? $::env(GROUP_THREADS) : 3}]

# design and parasitics
foreach library $::env(GROUP_LIBS) {
  read_liberty $library
}
read_verilog $::env(GROUP_NETLIST)
link_design inr_slice
read_spef $::env(GROUP_SPEF)

# the slice's own constraints of the functional mode, budgets from the mean
# arrival of its built tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
set_propagated_clock [all_clocks]

proc group_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports {*}[get_ports -quiet "$bus\[$bit\]"]
      }
    } else {
      lappend ports {*}[get_ports -quiet $pattern]
    }
  }
  return $ports
}

set out [open $::env(GROUP_REPORT) w]
puts $out "corner $corner"
puts $out "netlist [file normalize $::env(GROUP_NETLIST)]"
puts $out "spef [file normalize $::env(GROUP_SPEF)]"
puts $out "sdc [file normalize $::env(GROUP_SDC)]"
puts $out "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $out "whs_ps [sta::format_time [sta::worst_slack_cmd min] 1]"

# worst path from each input group and to each output group
set failures 0
foreach {direction groups} [list in $input_groups out $output_groups] {
  foreach {group patterns} $groups {
    set ports [group_ports $patterns]
    if {![llength $ports]} {
      puts "FAIL  group $group names no port"
      incr failures
      continue
    }
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach check $checks {
      set delay [expr {$check eq "setup" ? "max" : "min"}]
      set path [lindex [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] 0]
      if {$path eq ""} {
        puts $out "group $group $direction $check ports=[llength $ports] slack_ps=none"
        puts "FAIL  no timed path $side group $group ($check)"
        incr failures
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $out [format "group %s %s %s ports=%d slack_ps=%.1f start=%s end=%s" \
        $group $direction $check [llength $ports] [get_property $path slack] $start $end]
    }
  }
}
# earliest change of each output group from the slice's own registers,
# counted from the reference register's clock: the hold slack plus the
# uncertainty and less the budget that the check adds
if {$corner eq "fast"} {
  source [file join [file dirname [info script]] slice_budgets.tcl]
  set figures [sdc_figures $::env(GROUP_SDC)]
  set hold_uncertainty [dict get $figures hold_uncertainty clk]
  foreach {group patterns} $output_groups {
    set ports [group_ports $patterns]
    set path [lindex [find_timing_paths -from [all_registers -clock_pins] -to $ports \
      -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
      puts $out "earliest $group out ps=none"
      puts "FAIL  no timed path from a register to group $group"
      incr failures
      continue
    }
    set end [get_full_name [get_property $path endpoint]]
    set budget [port_budget [dict get $figures delays] out min $end]
    puts $out [format "earliest %s out ps=%.1f budget_ps=%s start=%s end=%s" $group \
      [expr {[get_property $path slack] + $hold_uncertainty - $budget}] $budget \
      [get_full_name [get_property $path startpoint]] $end]
  }
}
puts $out "complete [expr {$failures == 0}]"
close $out
exit [expr {$failures != 0}]
