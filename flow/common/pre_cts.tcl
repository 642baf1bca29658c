# register files join the register tree
# the tree builder would give the register files a macro tree of their own,
# clocked well ahead of the flops, so their clock pins come off the net here
# and post_cts.tcl hangs them on the nearest leaf of the built tree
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
    lappend ::regfile_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::regfile_clock_pins] register-file clock pins taken off the tree"
