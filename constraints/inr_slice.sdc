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
  error "inr_slice.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 833 [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
# scan_en is the test enable of every clock gate and scan flop and holds one
# value for the whole of each mode
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# the views for the top are written without drivers, because the timing
# model would count the clock port's driver into every arc
if {![info exists ::env(BLOCK_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register file has a single typical view, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

set outside [at_mean_arrival clk]

# broadcast buses and slice control
# launched by the head's launch register or a station up to about 250 um
# away, so clock to output and the repeated wire take 333 ps (40%) and the
# queue write gets the rest
set bus_inputs [get_ports {rst_n in0_bus* in1_bus* ctl_timeout* ctl_scan_enable ctl_res_stop ctl_abort_grant}]
set_input_delay {*}$outside -max 333 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs

# slice number
set_input_delay {*}$outside -max 333 [get_ports slice_id*]
set_input_delay {*}$outside -min 0 [get_ports slice_id*]

# slice_id is tied to a constant beside each instance at the top and never
# changes, so its paths get four cycles; an assertion in inr_slice fails the
# testbench if it ever moves after reset
set_multicycle_path 4 -setup -from [get_ports slice_id*]
set_multicycle_path 3 -hold -from [get_ports slice_id*]

# result-bus slot
# ctl_res_free is decoded at the top from the result bus passing the pair to
# the east, so it arrives at 500 ps (60%) and may feed only the result FIFO's
# read pointer
set_input_delay {*}$outside -max 500 [get_ports ctl_res_free]
set_input_delay {*}$outside -min 0 [get_ports ctl_res_free]

# response and status
# driven from registers to a west station or the head up to about 250 um away
set return_outputs [get_ports {rsp_valid rsp_record* sts_result_waiting sts_idle_request sts_busy}]
set_output_delay {*}$outside -max 500 $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# result bus
# the FIFO head crosses the insertion gates of this pair and the next before
# a west station or the next pair's ctl_res_free, so 550 ps (66%) lie outside
# and the head of the FIFO must reach the pins in the rest
set_output_delay {*}$outside -max 550 [get_ports res_bus*]
set_output_delay {*}$outside -min 0 [get_ports res_bus*]

# scan
# the tester drives and samples the chains only while shifting; the flow
# times them at no budget so that hold repair covers them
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
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]

  # scan_en moves only while the clocks run at the shift rate, where the
  # shift mode judges its setup; the flow keeps only its hold for repair
  set_false_path -setup -from [get_ports scan_en]
}
