# times in ps, loads in fF

# the flow reads this file with no mode: functional clocks, with scan_en left
# free so that hold repair also covers the shift paths
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "inr_top.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# core clock and APB clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
} else {
  create_clock -name clk -period 833 [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
}
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# scan enable
# scan_en is the test enable of every clock gate and scan flop and holds one
# value for the whole of each mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register file has only a typical view, so its delays take the kit's
# worst cell delay ratio to TT (1.52 at SS, 0.71 at FF) times the 5% derate
set_timing_derate -early -cell_delay 0.67 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.60 [get_lib_cells */fakeregfile_128x64]

set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Flat timing counts the port budgets from the mean clock arrival over the
# whole engine, where the slices' registers outnumber the spine's four to
# one, while the top read alone counts them from its own registers. The tree
# brings the head's registers up to 25 ps ahead of that mean at SS, which
# takes the same from the inputs' setup, so the flow closes the input
# budgets that much tighter.
if {$mode eq "flow"} {
  set flat_allowance 25
} else {
  set flat_allowance 0
}

# ingress and egress streams
set stream_inputs [get_ports {s0_axis_tvalid s0_axis_tdata* s0_axis_tuser* s1_axis_tvalid s1_axis_tdata* s1_axis_tuser* m_axis_tready}]
set stream_outputs [get_ports {s0_axis_tready s1_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tuser*}]
set_input_delay {*}$core_outside -max [expr {333 + $flat_allowance}] $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 333 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# response port
set_input_delay {*}$core_outside -max [expr {417 + $flat_allowance}] [get_ports rsp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rsp_ready]
set_output_delay {*}$core_outside -max 417 [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {rsp_valid rsp_data*}]

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# clock-domain crossing
# every signal between pclk and clk passes a two-stage synchronizer or is a
# word held stable while its request or acknowledge is up, so the path is
# bounded to one core period less setup and has no hold relation
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold relation between the asynchronous clocks, as above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# resets
# rst_n and presetn are asserted asynchronously and reach only the clear pins
# of their reset synchronizers, so they are bounded in place of a budget and
# have no hold check
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold relation for the asynchronous resets, as above
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan
# the tester drives and samples the chains only while shifting; the flow
# times them at no budget so that hold repair covers them.
# chains stay in one clock domain, and the last one holds the pclk flops.
if {$mode eq "flow"} {
  set scan_budget 0
} else {
  set scan_budget 3000
}

# in functional mode scan_en is 0 and the chains carry no data, so the scan
# ports keep only their hold check; the flow's reading does the same, since
# the shift mode judges their setup at the shift rate
if {$mode in {func flow}} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# for the same reason no scan-in pin of a flop or a slice carries data in
# functional mode; the equivalence check of the netlist against the RTL,
# with scan_en held at 0, shows that no state depends on them. Their hold
# checks stay. The scan flops are swapped in after synthesis.
set flop_scan_in [get_pins -quiet -hierarchical */SI]
if {$mode in {func flow}} {
  if {[llength $flop_scan_in] > 0} {
    set_false_path -setup -to $flop_scan_in
  }
  # a flat reading sees the slices' own scan flops above instead
  if {[llength [get_cells -quiet g_slice*/*]] == 0} {
    set_false_path -setup -to [get_pins g_slice*/scan_in*]
  }
}
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max $scan_budget [get_ports "scan_in\[$last_chain\]"]
set_input_delay {*}$apb_outside -min 0 [get_ports "scan_in\[$last_chain\]"]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports "scan_out\[$last_chain\]"]
set_output_delay {*}$apb_outside -min 0 [get_ports "scan_out\[$last_chain\]"]
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

  # scan_en moves only while the clocks run at the shift rate, where the
  # shift mode judges its setup; the flow keeps only its hold for repair
  set_false_path -setup -from [get_ports scan_en]
}
