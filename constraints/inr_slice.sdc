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

# the register file has only a typical view, so its delays take the kit's
# worst cell delay ratio to TT (1.52 at SS, 0.71 at FF) times the 5% derate
set_timing_derate -early -cell_delay 0.67 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.60 [get_lib_cells */fakeregfile_128x64]

set outside [at_mean_arrival clk]

# broadcast buses
# Each field of bcast_bus_t gets its own budget, since the routed top
# delivers the header and data up to 484 ps after the clock at the slice's
# registers while the slice's select bits feed its queue's clock gates and
# must come by 290 ps. Every setup figure is the latest arrival over the
# eight placed slices plus at least 10 ps; select and slot, at 16 ps over
# release 1.1's 273.9 and 308.9 ps, leave the queue's clock gates the time
# that the register files' derate takes. Every hold figure is the routed
# top's earliest arrival at FF over the eight slices less 15 ps, so that
# the slice adds no hold delay that the top already gives.
proc bus_ports {ranges} {
  set names {}
  foreach bus {in0_bus in1_bus} {
    foreach {high low} $ranges {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    }
  }
  get_ports $names
}

# valid per slice and release slice
set select_inputs [bus_ports {345 338 9 7}]
set_input_delay {*}$outside -max 290 $select_inputs
set_input_delay {*}$outside -min 35 $select_inputs

# slot and release valid
set slot_inputs [bus_ports {337 331 10 10}]
set_input_delay {*}$outside -max 325 $slot_inputs
set_input_delay {*}$outside -min 35 $slot_inputs

# release slot
set release_inputs [bus_ports {6 0}]
set_input_delay {*}$outside -max 415 $release_inputs
set_input_delay {*}$outside -min 30 $release_inputs

# header and data
set payload_inputs [bus_ports {330 11}]
set_input_delay {*}$outside -max 495 $payload_inputs
set_input_delay {*}$outside -min 30 $payload_inputs

# slice control
# reset and result-bus stop come from the head's and the station's own
# registers; timeout, scanner enable and abort grant are repeated along
# the channel and arrive late
set reset_inputs [get_ports {rst_n ctl_res_stop}]
set_input_delay {*}$outside -max 333 $reset_inputs
set_input_delay {*}$outside -min 45 $reset_inputs
set control_inputs [get_ports {ctl_timeout* ctl_scan_enable ctl_abort_grant}]
set_input_delay {*}$outside -max 540 $control_inputs
set_input_delay {*}$outside -min 55 $control_inputs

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
# the east, so it arrives late (440 ps, 53%) and may feed only the result
# FIFO's read pointer
set_input_delay {*}$outside -max 440 [get_ports ctl_res_free]
set_input_delay {*}$outside -min 45 [get_ports ctl_res_free]

# response and status
# driven from registers to a west station or the head up to about 250 um
# away. The head's capture clock can come later than the slice's registers.
# Each hold figure is the routed slice's earliest change at FF less 15 ps,
# so that the top times the outputs as late as the slice holds them.
set response_outputs [get_ports {rsp_valid rsp_record*}]
set_output_delay {*}$outside -max 525 $response_outputs
set_output_delay {*}$outside -min -35 $response_outputs
set status_outputs [get_ports {sts_result_waiting sts_idle_request sts_busy}]
set_output_delay {*}$outside -max 500 $status_outputs
set_output_delay {*}$outside -min -45 $status_outputs

# result bus
# the FIFO head crosses the insertion gates of this pair and the next before
# a west station or the next pair's ctl_res_free, so 555 ps (67%) lie outside
# and the head of the FIFO must reach the pins in the rest. The stations
# clock the bus behind a clock gate up to 120 ps after the slice's
# registers, so the bus must not change until 30 ps after the slice's
# clock, the routed slice's earliest change at FF less 15 ps.
set_output_delay {*}$outside -max 555 [get_ports res_bus*]
set_output_delay {*}$outside -min -30 [get_ports res_bus*]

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
