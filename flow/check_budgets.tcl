# times in ps

# the slice's own input arrivals and output delays, after the mean clock
# arrival at its registers; slice_id is tied beside each instance and the
# scan ports carry no setup budget in the functional mode, so neither is here
set input_budgets {
  in0_bus     {in0_bus*}                                                   333
  in1_bus     {in1_bus*}                                                   333
  control     {rst_n ctl_timeout* ctl_scan_enable ctl_res_stop ctl_abort_grant} 333
  result_free {ctl_res_free}                                               500
}
set output_budgets {
  response    {rsp_valid rsp_record*}                                      500
  status      {sts_result_waiting sts_idle_request sts_busy}               500
  result      {res_bus*}                                                   550
}

# design
set libraries $::env(BUDGET_LIBS)
foreach library $libraries {
  read_liberty $library
}
if {[info exists ::env(BUDGET_DB)] && $::env(BUDGET_DB) ne ""} {
  read_db $::env(BUDGET_DB)
} else {
  foreach lef $::env(BUDGET_LEFS) {
    read_lef $lef
  }
  read_def $::env(BUDGET_DEF)
}

# constraints and parasitics
set clock_tree [expr {[info exists ::env(BUDGET_CLOCK_TREE)] && $::env(BUDGET_CLOCK_TREE)}]
if {$clock_tree} {
  set ::clock_tree_built 1
}
set ::SIGNOFF_MODE func
read_sdc $::env(BUDGET_SDC)
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
# a routed top without SPEF (extraction refused its shorts) is read with the
# global route's estimate, and the report says so
source $::env(BUDGET_RC)
if {[info exists ::env(BUDGET_SPEF)] && $::env(BUDGET_SPEF) ne "" && [file exists $::env(BUDGET_SPEF)]} {
  read_spef $::env(BUDGET_SPEF)
  puts "parasitics: extracted, $::env(BUDGET_SPEF)"
} elseif {$clock_tree} {
  estimate_parasitics -global_routing
  puts "parasitics: global route estimate, no SPEF"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# the slice's registers see the clock later than its pin by the slice's own
# tree, which its timing view does not give as a mean
if {[info exists ::env(SLICE_CLOCK_INSERTION)]} {
  set insertion $::env(SLICE_CLOCK_INSERTION)
} else {
  set insertion 0.0
}

set slices [get_cells * -filter "ref_name == inr_slice"]
if {[llength $slices] != 8} {
  puts "FAIL  [llength $slices] slice instances found, 8 expected"
  exit 1
}

proc ps {seconds} {
  expr {[sta::time_sta_ui $seconds]}
}

proc group_pins {instance patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $instance/$pattern]
  }
  return $pins
}

# arrival at slice input pins after the clock at the slice's registers:
# the latest one for setup, the earliest for hold
proc input_figure {pins delay} {
  set worst ""
  set worst_pin ""
  set reached {}
  foreach edge {-rise_to -fall_to} {
    foreach end [find_timing_paths $edge $pins -path_delay $delay -group_path_count [llength $pins] -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      dict set reached $pin 1
      set reference [expr {[ps [$end target_clk_delay]] + $::insertion}]
      set arrival [expr {[ps [$end data_arrival_time]] - $reference}]
      if {$worst eq "" || ($delay eq "max" ? $arrival > $worst : $arrival < $worst)} {
        set worst $arrival
        set worst_pin $pin
      }
    }
  }
  list [dict size $reached] $worst $worst_pin
}

# time from slice output pins to the capture, with the capture's setup or
# hold and the skew between the capture clock and the slice's registers:
# the longest for setup, the shortest for hold. Where the timer gives no
# reconvergence credit it is left out, which only makes the figure worse.
proc output_figure {pins delay} {
  set worst ""
  set worst_pin ""
  set reached 0
  foreach pin $pins {
    set pin_name [get_full_name $pin]
    set found 0
    foreach edge {-rise_through -fall_through} {
      set end [lindex [find_timing_paths $edge $pin -path_delay $delay -group_path_count 1] 0]
      if {$end eq ""} {
        continue
      }
      set found 1
      set arrival ""
      foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq $pin_name} {
          set arrival [get_property $point arrival]
          break
        }
      }
      if {$arrival eq ""} {
        puts "FAIL  $pin_name is not on its own worst path"
        exit 1
      }
      set credit 0.0
      if {![catch {$end crpr} value]} {
        set credit [ps $value]
      }
      set skew [expr {[ps [$end source_clk_latency]] + $::insertion - [ps [$end target_clk_delay]]}]
      set wire [expr {[ps [$end data_arrival_time]] - $arrival}]
      if {$delay eq "max"} {
        set outside [expr {$wire + [ps [$end margin]] + $skew - $credit}]
      } else {
        set outside [expr {$wire - [ps [$end margin]] + $skew + $credit}]
      }
      if {$worst eq "" || ($delay eq "max" ? $outside > $worst : $outside < $worst)} {
        set worst $outside
        set worst_pin $pin_name
      }
    }
    incr reached $found
  }
  list $reached $worst $worst_pin
}

# orientation by instance, with the database's escapes taken off its names
set orientations {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "inr_slice"} {
    dict set orientations [string map {\\ {}} [$inst getName]] [$inst getOrient]
  }
}

# every group gets its setup budget and a hold budget of 0, as in the
# slice's own input and output delays
set rows {}
foreach slice [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $slices] {
  set name [get_full_name $slice]
  set orientation [dict get $orientations $name]
  foreach {direction budgets} [list in $input_budgets out $output_budgets] {
    foreach {group patterns budget} $budgets {
      set pins [group_pins $name $patterns]
      foreach delay {max min} limit [list $budget 0] {
        if {$direction eq "in"} {
          lassign [input_figure $pins $delay] reached worst worst_pin
        } else {
          lassign [output_figure $pins $delay] reached worst worst_pin
        }
        lappend rows [list $name $orientation $group $direction $delay [llength $pins] $reached $worst $limit $worst_pin]
      }
    }
  }
}

# table
set report stdout
if {[info exists ::env(BUDGET_REPORT)]} {
  set report [open $::env(BUDGET_REPORT) w]
}
set failures 0
set worst_paths {}
set lines [list [format "%-20s %-6s %-12s %-4s %-5s %5s %5s %9s %7s %8s  %s" \
  instance orient group dir check pins timed worst budget margin verdict]]
foreach row $rows {
  lassign $row name orientation group direction delay count reached worst budget worst_pin
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  if {$count == 0 || $worst eq ""} {
    set verdict [expr {$count == 0 ? "FAIL no pins" : "FAIL no timed path"}]
    set figures [format "%9s %7d %8s" - $budget -]
    incr failures
  } else {
    set margin [expr {$delay eq "max" ? $budget - $worst : $worst - $budget}]
    if {$margin < 0} {
      set verdict "FAIL at $worst_pin"
      incr failures
    } else {
      set verdict pass
    }
    set figures [format "%9.1f %7d %8.1f" $worst $budget $margin]
    lappend worst_paths [list $margin [expr {$direction eq "in" ? "-to" : "-through"}] $worst_pin $delay]
  }
  lappend lines [format "%-20s %-6s %-12s %-4s %-5s %5d %5d %s  %s" \
    $name $orientation $group $direction $check $count $reached $figures $verdict]
}
foreach line $lines {
  puts $line
  if {$report ne "stdout"} {
    puts $report $line
  }
}
if {$report ne "stdout"} {
  close $report
}

# worst paths, the closest ones first
if {[info exists ::env(BUDGET_PATHS)]} {
  set paths [open $::env(BUDGET_PATHS) w]
  close $paths
  foreach entry [lrange [lsort -real -index 0 $worst_paths] 0 9] {
    lassign $entry margin option pin delay
    report_checks $option [get_pins $pin] -path_delay $delay -format full_clock_expanded >> $::env(BUDGET_PATHS)
  }
}

if {$failures} {
  puts "slice budgets: FAIL ($failures of [llength $rows] groups)"
  exit 1
}
puts "slice budgets: PASS ([llength $rows] groups)"
exit 0
