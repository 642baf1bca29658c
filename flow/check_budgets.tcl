# times in ps

source [file join [file dirname [info script]] common slice_port_groups.tcl]

source [file join [file dirname [info script]] slice_budgets.tcl]

if {![info exists ::env(BUDGET_SLICE_SDC)] || ![file readable $::env(BUDGET_SLICE_SDC)]} {
  puts "FAIL  no slice SDC to take the budgets from"
  exit 1
}
set sdc_delays [dict get [sdc_figures $::env(BUDGET_SLICE_SDC)] delays]

# setup and hold, or hold alone at the fast corner
set checks {setup hold}
if {[info exists ::env(BUDGET_CHECKS)]} {
  set checks $::env(BUDGET_CHECKS)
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

# parasitics and constraints
set clock_tree [expr {[info exists ::env(BUDGET_CLOCK_TREE)] && $::env(BUDGET_CLOCK_TREE)}]
if {$clock_tree} {
  set ::clock_tree_built 1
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
# the port budgets count from the register nearest the mean clock arrival,
# so the constraints are read on these wires
set ::SIGNOFF_MODE func
read_sdc $::env(BUDGET_SDC)
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# the slice's own mean clock arrival at its registers, by the slew at its
# clock pin, as the slice's timing view session measured it
if {![info exists ::env(BUDGET_SLICE_CLOCK)] || ![file readable $::env(BUDGET_SLICE_CLOCK)]} {
  puts "FAIL  no clock arrival table of the slice's view"
  exit 1
}
set insertion_table {}
set table [open $::env(BUDGET_SLICE_CLOCK)]
foreach line [split [read $table] \n] {
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> slew arrival]} {
    lappend insertion_table [list $slew $arrival]
  }
}
close $table
if {![llength $insertion_table]} {
  puts "FAIL  $::env(BUDGET_SLICE_CLOCK) holds no slew and arrival pairs"
  exit 1
}
set insertion_table [lsort -real -index 0 $insertion_table]

proc insertion_at {slew} {
  set table $::insertion_table
  lassign [lindex $table 0] slew0 arrival0
  if {[llength $table] == 1 || $slew <= $slew0} {
    return $arrival0
  }
  foreach entry [lrange $table 1 end] {
    lassign $entry slew1 arrival1
    if {$slew <= $slew1} {
      break
    }
    set slew0 $slew1
    set arrival0 $arrival1
  }
  if {$slew1 == $slew0} {
    return $arrival1
  }
  expr {$arrival0 + ($arrival1 - $arrival0) * ($slew - $slew0) / ($slew1 - $slew0)}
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
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend pins {*}[get_pins -quiet "$instance/$bus\[$bit\]"]
      }
    } else {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
  }
  return $pins
}

# The reference of every figure is the clock at the slice's registers: the
# top's clock at the slice's clock pin, as the timer takes it for the check
# in hand, plus the slice's own insertion. The timer's reconvergence credit
# comes with the sign that it adds to the required time, so it is taken off
# the figure at setup and at hold alike.
proc credit {end} {
  if {[catch {$end crpr} value]} {
    return 0.0
  }
  ps $value
}

# arrival at slice input pins after the clock at the slice's registers:
# the latest one for setup, the earliest for hold
proc input_figure {pins delay insertion} {
  set worst ""
  set worst_pin ""
  set reached {}
  foreach edge {-rise_to -fall_to} {
    foreach end [find_timing_paths $edge $pins -path_delay $delay -group_path_count [llength $pins] -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      dict set reached $pin 1
      set reference [expr {[ps [$end target_clk_delay]] + $insertion}]
      set arrival [expr {[ps [$end data_arrival_time]] - $reference - [credit $end]}]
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
# the longest for setup, the shortest for hold. The launch is late at setup
# and early at hold, so the clock at the slice's pin is taken on that side.
proc output_figure {pins delay launch insertion} {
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
      set skew [expr {$launch + $insertion - [ps [$end target_clk_delay]]}]
      set wire [expr {[ps [$end data_arrival_time]] - $arrival}]
      if {$delay eq "max"} {
        set outside [expr {$wire + [ps [$end margin]] + $skew - [credit $end]}]
      } else {
        set outside [expr {$wire - [ps [$end margin]] + $skew - [credit $end]}]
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

# each group's setup and hold budget, one of each for all its ports, and
# every other port with a budget in the SDC left out only on purpose
set sample [get_full_name [lindex $slices 0]]
set budgets {}
set grouped {}
foreach {direction groups} [list in $input_groups out $output_groups] {
  foreach {group patterns} $groups {
    set ports [lmap pin [group_pins $sample $patterns] { lindex [split [get_full_name $pin] /] end }]
    if {![llength $ports]} {
      puts "FAIL  group $group names no slice port"
      exit 1
    }
    foreach side {max min} {
      set values [lsort -unique -real [lmap port $ports { port_budget $::sdc_delays $direction $side $port }]]
      if {[llength $values] != 1 || [lindex $values 0] eq ""} {
        puts "FAIL  the slice's SDC gives group $group the $side budgets {$values}, one expected"
        exit 1
      }
      dict set budgets $group $side [lindex $values 0]
    }
    foreach port $ports {
      if {[dict exists $grouped $port]} {
        puts "FAIL  $port is in groups [dict get $grouped $port] and $group"
        exit 1
      }
      dict set grouped $port $group
    }
  }
}
foreach pin [get_pins $sample/*] {
  set port [lindex [split [get_full_name $pin] /] end]
  set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
  if {[dict exists $grouped $port] || [port_budget $::sdc_delays $direction max $port] eq ""} {
    continue
  }
  set left_out 0
  foreach pattern $unbudgeted {
    if {[string match $pattern $port]} {
      set left_out 1
    }
  }
  if {!$left_out} {
    puts "FAIL  $port has a budget in the slice's SDC and no group here"
    exit 1
  }
}

# every group against its budgets in every placed slice
set rows {}
set contexts {}
foreach slice [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $slices] {
  set name [get_full_name $slice]
  set orientation [dict get $orientations $name]
  set clock_pin [get_pins $name/clk]
  if {$clock_tree} {
    set slew [get_property $clock_pin slew_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
  } else {
    # an ideal clock reaches the slice's pin at once, with no slew
    set slew 0.0
    set early 0.0
    set late 0.0
  }
  if {$early eq "" || $late eq "" || $slew eq ""} {
    puts "FAIL  no clock arrival at $name/clk"
    exit 1
  }
  set insertion [insertion_at $slew]
  lappend contexts [format "%-20s %-6s %8.1f %8.1f %8.1f %8.1f" $name $orientation $early $late $slew $insertion]
  foreach {direction groups} [list in $input_groups out $output_groups] {
    foreach {group patterns} $groups {
      set pins [group_pins $name $patterns]
      foreach delay {max min} check {setup hold} launch [list $late $early] {
        if {$check ni $checks} {
          continue
        }
        if {$direction eq "in"} {
          lassign [input_figure $pins $delay $insertion] reached worst worst_pin
        } else {
          lassign [output_figure $pins $delay $launch $insertion] reached worst worst_pin
        }
        lappend rows [list $name $orientation $group $direction $delay [llength $pins] $reached $worst [dict get $budgets $group $delay] $worst_pin]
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
    set figures [format "%9s %7.1f %8s" - $budget -]
    incr failures
  } else {
    set margin [expr {$delay eq "max" ? $budget - $worst : $worst - $budget}]
    if {$margin < 0} {
      set verdict "FAIL at $worst_pin"
      incr failures
    } else {
      set verdict pass
    }
    set figures [format "%9.1f %7.1f %8.1f" $worst $budget $margin]
    lappend worst_paths [list $margin [expr {$direction eq "in" ? "-to" : "-through"}] $worst_pin $delay]
  }
  lappend lines [format "%-20s %-6s %-12s %-4s %-5s %5d %5d %s  %s" \
    $name $orientation $group $direction $check $count $reached $figures $verdict]
}

# worst context of each group
set worst_contexts {}
foreach row $rows {
  lassign $row name orientation group direction delay count reached worst budget worst_pin
  if {$worst eq ""} {
    continue
  }
  set margin [expr {$delay eq "max" ? $budget - $worst : $worst - $budget}]
  set key [list $group $direction $delay]
  if {![dict exists $worst_contexts $key] || $margin < [lindex [dict get $worst_contexts $key] 0]} {
    dict set worst_contexts $key [list $margin $worst $budget $name $orientation $worst_pin]
  }
}
lappend lines "" [format "%-12s %-4s %-5s %9s %7s %8s  %-20s %-6s %s" \
  group dir check worst budget margin "worst context" orient pin]
dict for {key entry} $worst_contexts {
  lassign $key group direction delay
  lassign $entry margin worst budget name orientation worst_pin
  lappend lines [format "%-12s %-4s %-5s %9.1f %7.1f %8.1f  %-20s %-6s %s" \
    $group $direction [expr {$delay eq "max" ? "setup" : "hold"}] $worst $budget $margin $name $orientation $worst_pin]
}

# clock at each slice's pin and the insertion taken at its slew
lappend lines "" [format "%-20s %-6s %8s %8s %8s %8s" instance orient early late slew insertion] {*}$contexts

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
