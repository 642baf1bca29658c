# tclsh slice_flow_view.tcl slice_sdc top_sdc view clock_table checks output
#
# The copy holds the port arcs of a slice view to the slice's budgets, for
# the top's flow alone. checks is "setup hold" for the slow view and "hold"
# for the fast one, since the budgets judge setup at the slow corner only.

source [file join [file dirname [info script]] slice_budgets.tcl]

lassign $argv slice_sdc top_sdc view_file clock_file checks output_file

set delays [dict get [sdc_figures $slice_sdc] delays]
set top [sdc_figures $top_sdc]
set period [dict get $top periods clk]
set setup_uncertainty [dict get $top setup_uncertainty clk]
set hold_uncertainty [dict get $top hold_uncertainty clk]
set early_derate [dict get $top derates early cell_delay]
set late_derate [dict get $top derates late cell_delay]

# slice's mean clock arrival by clock slew, held at the ends of the table as
# the budget check holds it
set insertion_table {}
set table [open $clock_file]
foreach line [split [read $table] \n] {
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> slew arrival]} {
    lappend insertion_table [list $slew $arrival]
  }
}
close $table
if {![llength $insertion_table]} {
  error "$clock_file holds no slew and arrival pairs"
}
set insertion_table [lsort -real -index 0 $insertion_table]

proc insertion_at {slew} {
  lassign [lindex $::insertion_table 0] slew0 arrival0
  if {$slew <= $slew0} {
    return $arrival0
  }
  foreach entry [lrange $::insertion_table 1 end] {
    lassign $entry slew1 arrival1
    if {$slew <= $slew1} {
      return [expr {$arrival0 + ($arrival1 - $arrival0) * ($slew - $slew0) / ($slew1 - $slew0)}]
    }
    set slew0 $slew1
    set arrival0 $arrival1
  }
  return $arrival0
}

# Arc values at which the top's timer puts the required time on the budget,
# counted from the slice's clock pin plus its insertion. The timer takes the
# clock uncertainty off every check at the pin and derates the clock to
# output arcs as cells, while the budgets count neither. The guard covers
# the timer looking the arcs up at the slew of the clock edge in hand, which
# differs from the one that the budget check takes by up to 1 ps.
set guard 2.0

proc budget_value {kind budget slew} {
  set insertion [insertion_at $slew]
  switch $kind {
    setup {
      expr {$::period - $::setup_uncertainty - $insertion - $budget + $::guard}
    }
    hold {
      expr {$insertion + $budget - $::hold_uncertainty + $::guard}
    }
    late {
      expr {($insertion + $::period - $::setup_uncertainty - $budget + $::guard) / $::late_derate}
    }
    early {
      expr {($insertion + $::hold_uncertainty - $budget - $::guard) / $::early_derate}
    }
  }
}

# a table without a clock slew index takes the slew whose budget is tightest
proc tightest_slew {kind} {
  set slews [lmap entry $::insertion_table { lindex $entry 0 }]
  if {$kind in {setup early}} {
    return [lindex $slews 0]
  }
  lindex $slews end
}

# the view's table templates: variables and indices
set templates {scalar {variables {} index_1 {} index_2 {}}}
set view [open $view_file]
set lines [split [read $view] \n]
close $view
set template ""
foreach line $lines {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    dict set templates $template {variables {} index_1 {} index_2 {}}
  } elseif {$template ne "" && [regexp {^\s*(variable_\d)\s*:\s*(\w+)} $line -> key variable]} {
    dict with templates $template {
      lappend variables $variable
    }
  } elseif {$template ne "" && [regexp {^\s*(index_\d)\s*\("([^"]*)"\)} $line -> key values]} {
    dict set templates $template $key [split $values ,]
  } elseif {$template ne "" && [regexp {^\s*\}} $line]} {
    set template ""
  }
}

# New table values from the view's own: setup and hold and the late clock
# to output only ever grow and the early clock to output only ever shrinks,
# so the copy is never looser than the view.
proc held_values {kind budget template rows} {
  set variables [dict get $::templates $template variables]
  set slew_axis [lsearch -regexp $variables {^(related_pin|input_net)_transition$}]
  set held {}
  set row_index 0
  foreach row $rows {
    set values {}
    set column_index 0
    foreach value $row {
      if {$slew_axis == 0 && [llength $variables] == 1} {
        set slew [lindex [dict get $::templates $template index_1] $column_index]
      } elseif {$slew_axis == 0} {
        set slew [lindex [dict get $::templates $template index_1] $row_index]
      } elseif {$slew_axis == 1} {
        set slew [lindex [dict get $::templates $template index_2] $column_index]
      } else {
        set slew [tightest_slew $kind]
      }
      if {$kind eq "insertion"} {
        lappend values [format %.2f [insertion_at $slew]]
        incr column_index
        continue
      }
      set limit [budget_value $kind $budget $slew]
      if {$kind eq "early" ? $limit < $value : $limit > $value} {
        lappend values [format %.2f $limit]
      } else {
        lappend values $value
      }
      incr column_index
    }
    lappend held $values
    incr row_index
  }
  return $held
}

set held_arcs {}
set tree_arcs {}
set directions {}
set clocked {}
set out [open $output_file.new w]
puts $out "/* generated by flow/slice_flow_view.tcl from [file tail $view_file] and the slice's port budgets, for the top's flow only */"
set port ""
set timing_type ""
set early 0
set table ""
set rows {}
set changed 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
    set budgeted 1
    foreach pattern $unbudgeted {
      if {[string match $pattern $port]} {
        set budgeted 0
      }
    }
    set budgeted_port($port) $budgeted
  } elseif {[regexp {^\s*bus\(} $line]} {
    set port ""
  } elseif {$port ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
    dict set directions $port [expr {$direction eq "input" ? "in" : "out"}]
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set timing_type ""
    set early 0
  } elseif {$port ne "" && [regexp {^\s*related_pin\s*:\s*"clk"} $line]} {
    dict set clocked $port 1
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    set early 1
  }

  # a table of a budgeted arc is gathered whole and written again
  if {$table ne ""} {
    append table_text $line
    if {[regexp {\);\s*$} $line]} {
      regexp {values\((.*)\);} $table_text -> quoted
      set rows {}
      foreach {- row} [regexp -all -inline {"([^"]*)"} $quoted] {
        lappend rows [split $row ,]
      }
      set held [held_values $kind $budget $table $rows]
      if {$held ne $rows} {
        incr changed
      }
      set quoted_rows [lmap row $held { format {"%s"} [join $row ,] }]
      puts $out " values([join $quoted_rows ",\\\n "]);"
      set table ""
    }
    continue
  }
  # The tree builder balances the slice by the clock pin's clock tree path
  # arcs, which the view takes from the earliest and the latest internal
  # path, the latest through the clock gates. Both get the mean arrival over
  # the slice's registers instead, so that the top's tree brings the slices'
  # registers level with its own; flat timing counts the port budgets from
  # the mean over all of them.
  if {$port eq "clk" && $timing_type in {min_clock_tree_path max_clock_tree_path}
      && [regexp {^\s*(cell_rise|cell_fall)\((\w+)\)} $line -> group template]} {
    dict set tree_arcs $timing_type $group 1
    set kind insertion
    set budget ""
    puts $out $line
    set table $template
    set table_text ""
    continue
  }
  if {$port ne "" && $budgeted && [regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> group template]} {
    set kind ""
    if {$group in {rise_constraint fall_constraint} && $timing_type eq "setup_rising" && "setup" in $checks} {
      set kind setup
      set budget [port_budget $delays in max $port]
    } elseif {$group in {rise_constraint fall_constraint} && $timing_type eq "hold_rising" && "hold" in $checks} {
      set kind hold
      set budget [port_budget $delays in min $port]
    } elseif {$group in {cell_rise cell_fall} && $timing_type eq "rising_edge" && !$early && "setup" in $checks} {
      set kind late
      set budget [port_budget $delays out max $port]
    } elseif {$group in {cell_rise cell_fall} && $timing_type eq "rising_edge" && $early && "hold" in $checks} {
      set kind early
      set budget [port_budget $delays out min $port]
    }
    if {$kind ne "" && $budget ne ""} {
      dict set held_arcs $port $kind 1
      puts $out $line
      set table $template
      set table_text ""
      continue
    }
  }
  puts $out $line
}
close $out

# every budgeted port that the view times from the clock must have had each
# of its arcs held, or the copy would pass that port's own arcs on as they
# are; the result bits that only slice_id drives have no clock arcs
set kinds {}
if {"setup" in $checks} {
  lappend kinds in max setup out max late
}
if {"hold" in $checks} {
  lappend kinds in min hold out min early
}
set missing {}
dict for {name direction} $directions {
  if {!$budgeted_port($name) || ![dict exists $clocked $name]} {
    continue
  }
  foreach {kind_direction side kind} $kinds {
    set budget [port_budget $delays $kind_direction $side $name]
    if {$kind_direction eq $direction && $budget ne "" && ![dict exists $held_arcs $name $kind]} {
      lappend missing "$name $kind"
    }
  }
}
foreach timing_type {min_clock_tree_path max_clock_tree_path} {
  foreach group {cell_rise cell_fall} {
    if {![dict exists $tree_arcs $timing_type $group]} {
      lappend missing "clk $timing_type $group"
    }
  }
}
if {[llength $missing]} {
  file delete $output_file.new
  error "[llength $missing] budgeted arcs not found in $view_file, first [lrange $missing 0 4]"
}
file rename -force $output_file.new $output_file
puts "[file tail $output_file]: $changed tables held to the budgets"
