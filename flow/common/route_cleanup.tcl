# nets that the router leaves in violation lose their wires and are routed
# again, up to three times; the last count stands in the detailed-route log
# for the routed checks
proc route_markers {report} {
  set names {}
  set markers 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp -nocase {^\s*violation type} $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs:(.*)} $line -> sources]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend names $name
      }
    }
  }
  close $file
  list $markers [lsort -unique $names]
}

proc route_cleanup {} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  for {set round 0} {1} {incr round} {
    drt::check_drc -output_file $report
    lassign [route_markers $report] markers names
    puts "route_cleanup: Number of violations = $markers"
    if {$markers == 0 || $round == 3} {
      return $markers
    }

    set nets {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
    if {![llength $nets]} {
      puts "route_cleanup: no signal net in the $markers markers"
      return $markers
    }
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route_cleanup: wires of [llength $nets] nets routed again"
    detailed_route {*}$::all_args
  }
}
