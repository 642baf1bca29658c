# the tree grows from the net at the clock's port or first non-buffer driver
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# register files join the register tree
# the tree builder would give the register files a macro tree of their own,
# clocked well ahead of the flops, so their clock pins come off the net here
# and post_cts.tcl gives them leaf buffers of the built tree
set ::regfile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "pre_cts: [$inst getName]/$pin has no clock net"
    }
    lappend ::regfile_clock_pins [list [$inst getName] $pin [[clock_root $net] getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::regfile_clock_pins] register-file clock pins taken off the tree"
