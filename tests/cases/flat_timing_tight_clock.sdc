# the design's constraints with 300 ps more setup uncertainty on clk, a
# clock that the design does not meet
source [file join [file dirname [file normalize [info script]]] .. .. constraints inr_top.sdc]
set_clock_uncertainty -setup 325 [get_clocks clk]
