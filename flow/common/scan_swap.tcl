# every functional flop becomes its scan twin, with scan_en on SE; SI is
# left open until the chains are stitched after the first placement.
# DFFHQN and SDFH differ in their pin sets, so swapMaster refuses them and
# each flop is made again under its own name with its nets.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# synchronizer stages stay plain, so that no chain passes through a
# crossing, and the flops with an asynchronous reset have no scan twin
set swapped 0
set synchronizers 0
set asynchronous 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASR* $master]} {
    incr asynchronous
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)(_.*)$} $master -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|\.)u_[^.]*sync[^.]*\.} $name]} {
    incr synchronizers
    continue
  }
  set twin [$db findMaster SDFHx$drive$flavor]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master ($name)"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {$placed} {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops swapped, $synchronizers synchronizer stages and $asynchronous flops with asynchronous reset left plain"
