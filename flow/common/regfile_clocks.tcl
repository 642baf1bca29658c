# leaves of a built tree: nets reached from the root through buffers alone
# that clock at least one flop
proc tree_leaves {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set clocks_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|CLKBUF)} $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $name]} {
        set clocks_flop 1
      }
    }
    if {$clocks_flop} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set block [ord::get_db_block]
set joined 0
foreach entry $::regfile_clock_pins {
  lassign $entry inst_name pin root_name
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  set best {}
  set best_distance -1
  foreach leaf [tree_leaves $root_name] {
    set location [leaf_driver_location $leaf]
    if {$location eq {}} {
      continue
    }
    lassign $location lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "regfile_clocks: no leaf of $root_name for $inst_name/$pin"
  }
  [$inst findITerm $pin] connect $best
  incr joined
  puts "regfile_clocks: $inst_name/$pin on [$best getName], driver [expr {$best_distance / 1000.0}] um away"
}
if {$joined != [llength $::regfile_clock_pins]} {
  error "regfile_clocks: $joined of [llength $::regfile_clock_pins] pins joined"
}
