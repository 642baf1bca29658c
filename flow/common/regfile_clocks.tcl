# leaves of a built tree: nets reached from the root through buffers and
# pairs of inverters that clock at least one flop
proc tree_leaves {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set seen {}
  set queue [list [list [$block findNet $root_name] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set clocks_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|CLKBUF|INV|CKINV)} $name]} {
        set parity [expr {$inverted ^ [regexp {INV} $name]}]
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] $parity]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $name]} {
        set clocks_flop 1
      } else {
        dict incr seen $name
      }
    }
    if {$clocks_flop && !$inverted} {
      lappend leaves $net
    }
  }
  if {[llength $leaves] == 0} {
    puts "regfile_clocks: loads of the tree from $root_name other than buffers and flops: $seen"
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return {}
}

# each register file gets a copy of its nearest leaf buffer, driven from
# that buffer's own input and placed at the file's clock pins; hung on the
# leaf net itself, the file's pin and wire load slowed that leaf's flops
# past the clock slew limit
set block [ord::get_db_block]
set pins_of {}
foreach entry $::regfile_clock_pins {
  lassign $entry inst_name pin root_name
  dict lappend pins_of $inst_name $pin
  dict set root_of $inst_name $root_name
}

set joined 0
set index 0
foreach inst_name [dict keys $pins_of] {
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm [lindex [dict get $pins_of $inst_name] 0]]
  set pin_box [$clock_pin getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set best {}
  set best_distance -1
  foreach leaf [tree_leaves [dict get $root_of $inst_name]] {
    set driver [leaf_driver $leaf]
    if {$driver eq {} || [input_net $driver] eq {}} {
      continue
    }
    lassign [$driver getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "regfile_clocks: no leaf of [dict get $root_of $inst_name] for $inst_name"
  }

  set buffer [odb::dbInst_create $block [$best getMaster] regfile_clock_buffer_$index]
  set net [odb::dbNet_create $block regfile_clock_net_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [input_net $best]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  # just outside the edge that holds the pins
  set macro_box [$inst getBBox]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    $buffer setLocation [expr {[$macro_box xMin] - 4000}] $y
  } else {
    $buffer setLocation [expr {[$macro_box xMax] + 2500}] $y
  }
  $buffer setPlacementStatus PLACED
  foreach pin [dict get $pins_of $inst_name] {
    [$inst findITerm $pin] connect $net
    incr joined
  }
  puts "regfile_clocks: $inst_name on regfile_clock_buffer_$index, a copy of [$best getName] ([[$best getMaster] getName]), [expr {$best_distance / 1000.0}] um away"
  incr index
}
global_connect
if {$joined != [llength $::regfile_clock_pins]} {
  error "regfile_clocks: $joined of [llength $::regfile_clock_pins] pins joined"
}
