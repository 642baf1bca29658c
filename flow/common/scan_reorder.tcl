# scan chains ordered again once the tree is built
# The first stitch follows placement alone, so most links join flops on
# different clock leaves and the shift paths then take hold buffers. Each
# domain's flops are ordered here by leaf and by place, and cut back into
# chains of their first lengths with the same heads and scan_out buffers.
set block [ord::get_db_block]

proc scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# scan input's source flop, through the buffers and inverter pairs that
# placement repair added
proc scan_source {flop} {
  set net [[$flop findITerm SI] getNet]
  set buffers {}
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port $net $buffers]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list none $net $buffers]
    }
    set inst [$driver getInst]
    if {[scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst $buffers]
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [list other $net $buffers]
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list none $net $buffers]
}

# chains as built
set flops [lmap inst [$block getInsts] {expr {[scan_flop $inst] ? $inst : [continue]}}]
set successor {}
set heads {}
set stale_buffers {}
foreach flop $flops {
  lassign [scan_source $flop] kind source buffers
  lappend stale_buffers {*}$buffers
  switch $kind {
    flop {
      if {[dict exists $successor $source]} {
        error "scan_reorder: [$source getName] feeds two scan inputs"
      }
      dict set successor $source $flop
    }
    port {
      lappend heads $flop
    }
    default {
      error "scan_reorder: scan input of [$flop getName] comes from no flop or port"
    }
  }
}

# the pin nearest scan_out whose net reaches back only to the chain's last
# flop: a buffer or inverter that also feeds logic stays where it is
proc tail_pin {block number} {
  set port [$block findBTerm "scan_out\[$number\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_reorder: no net on scan_out\[$number\]"
  }
  set net [$port getNet]
  set pin ""
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan_reorder: scan_out\[$number\] has no driver"
    }
    set inst [$driver getInst]
    if {$pin ne "" && ([scan_flop $inst] || [llength [$net getITerms]] > 2 || [llength [$net getBTerms]])} {
      return $pin
    }
    if {[scan_flop $inst]} {
      error "scan_reorder: a flop drives scan_out\[$number\] directly"
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      error "scan_reorder: [$inst getName] between chain $number and its port"
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
}

# buffers and inverters behind a net, back to a flop or a shared net
proc feeding_buffers {net} {
  set found {}
  while {$net ne "NULL" && [llength [$net getITerms]] <= 2} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      break
    }
    lappend found $inst
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

proc leaf_net {flop} {
  [$flop findITerm CLK] getNet
}

proc cross_links {chains} {
  set count 0
  foreach chain $chains {
    foreach previous [lrange $chain 0 end-1] next [lrange $chain 1 end] {
      if {[leaf_net $previous] ne [leaf_net $next]} {
        incr count
      }
    }
  }
  return $count
}

# each chain by the number in its scan_in port
set chains {}
set placed 0
foreach head $heads {
  set head_net [[$head findITerm SI] getNet]
  while {[llength [$head_net getBTerms]] == 0} {
    set head_net [[[net_driver $head_net] getInst] findITerm A]
    set head_net [$head_net getNet]
  }
  set port [[lindex [$head_net getBTerms] 0] getName]
  if {![regexp {^scan_in\[(\d+)\]$} $port -> number]} {
    error "scan_reorder: chain from $port"
  }
  set chain [list $head]
  set flop $head
  while {[dict exists $successor $flop]} {
    set flop [dict get $successor $flop]
    lappend chain $flop
  }
  dict set chains $number [dict create net [[$head findITerm SI] getNet] flops $chain]
  incr placed [llength $chain]
}
if {$placed != [llength $flops]} {
  error "scan_reorder: chains hold $placed of [llength $flops] scan flops"
}

# serpentine over columns of width $column: items are {x y payload}
proc serpentine {items column} {
  set x_low [tcl::mathfunc::min {*}[lmap item $items {lindex $item 0}]]
  set keyed {}
  foreach item $items {
    lassign $item x y
    set index [expr {int(($x - $x_low) / $column)}]
    lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] [lindex $item 2]]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

proc flop_place {flop} {
  lassign [$flop getLocation] x y
  list $x $y
}

# nearest flop first, from the end of the chain so far
proc leaf_order {members x y} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $members {
      lassign [flop_place $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $members $best]
    lappend order $flop
    lassign [flop_place $flop] x y
    set members [lreplace $members $best $best]
  }
  return $order
}

foreach spec $::env(SCAN_CHAINS) {
  regexp {^(\w+):(\d+)(?:-(\d+))?$} $spec -> clock first last
  if {$last eq ""} {
    set last $first
  }
  set numbers [lmap number [lsort -integer [dict keys $chains]] {
    expr {$number >= $first && $number <= $last ? $number : [continue]}
  }]
  if {![llength $numbers]} {
    continue
  }
  set old [lmap number $numbers {dict get $chains $number flops}]
  set pool [concat {*}$old]

  # leaves in a serpentine of their centres, flops nearest first within each
  set members {}
  foreach flop $pool {
    dict lappend members [[leaf_net $flop] getId] $flop
  }
  set centres {}
  dict for {leaf group} $members {
    set xs [lmap flop $group {lindex [flop_place $flop] 0}]
    set ys [lmap flop $group {lindex [flop_place $flop] 1}]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
      [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] $leaf]
  }
  set xs [lmap item $centres {lindex $item 0}]
  set ys [lmap item $centres {lindex $item 1}]
  set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) * \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0)}]
  set column [expr {max(1.0, sqrt(3.0 * $spread / [llength $centres]))}]
  set order {}
  set x [tcl::mathfunc::min {*}$xs]
  set y [tcl::mathfunc::min {*}$ys]
  foreach leaf [serpentine $centres $column] {
    set part [leaf_order [dict get $members $leaf] $x $y]
    lappend order {*}$part
    lassign [flop_place [lindex $part end]] x y
  }

  # cut into the old lengths and connect
  set new {}
  set start 0
  foreach number $numbers chain $old {
    set part [lrange $order $start [expr {$start + [llength $chain] - 1}]]
    incr start [llength $chain]
    lappend new $part
    set previous [dict get $chains $number net]
    foreach flop $part {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        error "scan_reorder: [$flop getName] has no output net"
      }
    }
    set tail [tail_pin $block $number]
    set old_net [$tail getNet]
    $tail disconnect
    $tail connect $previous
    lappend stale_buffers {*}[feeding_buffers $old_net]
  }
  puts "scan_reorder: $clock chains $first-$last, [llength $pool] flops on [dict size $members] leaves,\
    [cross_links $old] links across leaves before, [cross_links $new] after"
}

# buffers that fed only the old links
set removed 0
set stale_buffers [lsort -unique $stale_buffers]
while {1} {
  set kept {}
  foreach buffer $stale_buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    } else {
      lappend kept $buffer
    }
  }
  if {[llength $kept] == [llength $stale_buffers]} {
    break
  }
  set stale_buffers $kept
}
puts "scan_reorder: $removed buffers left without loads removed"
