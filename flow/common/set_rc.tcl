source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock wire value is a thin-layer average; clock nets are
# routed on M4 and above, and M5's value stands for them
set_wire_rc -clock -layer M5

# the platform leaves M8 and M9 without values, which stops the flow's drop
# analysis; these are the extraction rules' sheet values
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
