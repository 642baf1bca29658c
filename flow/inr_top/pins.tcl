# streams on the west edge, towards the switch core, in the middle third
# where the head meets the channel: port 0 at the top of it, the egress in
# the middle, port 1 at the bottom. Spread over the whole edge, the ports'
# logic filled the head's ends, and its wires to the channel overflowed the
# head's vertical tracks.
set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set head $::env(HEAD_WIDTH)

proc ports {block pattern} {
  lsort -dictionary [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    expr {[string match $pattern $name] ? $name : [continue]}
  }]
}

set share [expr {$height / 9}]
set_io_pin_constraint -pin_names [ports $block s0_axis_*] -region left:[expr {5 * $share}]-[expr {6 * $share}]
set_io_pin_constraint -pin_names [ports $block m_axis_*] -region left:[expr {4 * $share}]-[expr {5 * $share}]
set_io_pin_constraint -pin_names [ports $block s1_axis_*] -region left:[expr {3 * $share}]-[expr {4 * $share}]

# responses on the south edge under the head, inside the western third,
# towards the transport engine
set_io_pin_constraint -pin_names [ports $block rsp_*] -region bottom:0-$head

# APB, clocks, resets and scan on the north edge above the head, where their
# logic is; the slices block M1-M6 further east
set north {}
foreach pattern {clk rst_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*} {
  lappend north {*}[ports $block $pattern]
}
set_io_pin_constraint -pin_names $north -region top:0-$head

# buses in bit order
foreach bus {s0_axis_tdata s0_axis_tuser s1_axis_tdata s1_axis_tuser m_axis_tdata m_axis_tuser rsp_data} {
  set_io_pin_constraint -group -order -pin_names [ports $block "$bus\\\[*"]
}
