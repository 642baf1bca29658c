# times in ps

# ports of the slice that carry no functional budget: slice_id is tied beside
# each instance and the scan ports are timed only in the shift mode
set unbudgeted {clk slice_id* scan_*}

# The functional-mode figures of an SDC, read in an interpreter of its own
# that records them: the input and output delays as {direction side value
# ports}, each clock's period and uncertainty, and the derates set on the
# whole design.
proc sdc_figures {file} {
  set reader [interp create]
  $reader eval {
    set ::SIGNOFF_MODE func
    set ::figures [dict create delays {} periods {} setup_uncertainty {} hold_uncertainty {} derates {}]
    rename source source_file
    proc source {file} {
      if {![string match */signoff/sdc.tcl $file]} {
        uplevel #0 [list source_file $file]
      }
    }
    proc unknown {args} {}
    proc at_mean_arrival {clock} {
      list -clock $clock
    }
    proc get_ports {patterns} {
      return $patterns
    }
    proc get_clocks {patterns} {
      return $patterns
    }
    proc option {words name} {
      set index [lsearch -exact $words -$name]
      if {$index < 0} {
        return ""
      }
      lindex $words $index+1
    }
    proc record {direction words} {
      foreach side {max min} {
        set value [option $words $side]
        if {$value ne ""} {
          dict lappend ::figures delays [list $direction $side $value [lindex $words end]]
        }
      }
    }
    proc set_input_delay {args} {
      record in $args
    }
    proc set_output_delay {args} {
      record out $args
    }
    proc create_clock {args} {
      dict set ::figures periods [option $args name] [option $args period]
    }
    proc set_clock_uncertainty {args} {
      set side [expr {"-hold" in $args ? "hold" : "setup"}]
      foreach clock [lindex $args end] {
        dict set ::figures ${side}_uncertainty $clock [lindex $args end-1]
      }
    }
    proc set_timing_derate {args} {
      if {[string is double -strict [lindex $args end]]} {
        foreach side {early late} {
          foreach kind {cell_delay net_delay} {
            if {"-$side" in $args && "-$kind" in $args} {
              dict set ::figures derates $side $kind [lindex $args end]
            }
          }
        }
      }
    }
  }
  $reader eval [list source_file $file]
  set figures [$reader eval {set ::figures}]
  interp delete $reader
  return $figures
}

# the last delay that names a port sets it, as in the SDC
proc port_budget {delays direction side port} {
  set budget ""
  foreach entry $delays {
    lassign $entry entry_direction entry_side value patterns
    if {$entry_direction ne $direction || $entry_side ne $side} {
      continue
    }
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        set budget $value
      }
    }
  }
  return $budget
}
