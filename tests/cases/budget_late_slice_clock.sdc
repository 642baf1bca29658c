# the clock reaches slice 5 500 ps late, so every input of it arrives before its registers' edge
source [file join [file dirname [info script]] .. .. constraints inr_top.sdc]
set_clock_latency 500 [get_pins {g_slice[5].u_slice/clk}]
