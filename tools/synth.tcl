# gatesyn script: gatesyn tools/synth.tcl
# reads its settings from the environment that tools/flow.mk exports

proc setting {name} {
  if {![info exists ::env($name)]} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir [file dirname $netlist] $reports

set_thread_count [setting SYNTH_THREADS]

# libraries: slow corner first, macros last
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers stay as written, with the same polarity, so that the
# netlist pairs register by register with the RTL
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# clock gates are instantiated through a wrapper and are never inferred
set_clock_gating -off

set rtl_options [list -top $top]
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[setting SYNTH_FILES]
link_design $top

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize

write_netlist $netlist

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 10 > $reports/paths.txt
report_memories > $reports/memories.txt
report_results
