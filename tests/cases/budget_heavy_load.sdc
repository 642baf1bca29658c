# a long wire on one broadcast-bus input of slice 2, far over its 333 ps arrival budget
source [file join [file dirname [info script]] .. .. constraints inr_top.sdc]
set_load 2000 [get_nets -of_objects [get_pins {g_slice[2].u_slice/in0_bus[0]}]]
