include = "signoff/inr_slice.limits.toml"
design = "designs/inr_slice.json"

[files]
synth = "build/inr_slice/synth/inr_slice.v"
def = "build/inr_slice/6_final.def"
gds = "build/inr_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/inr_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/inr_slice.sdc"]

# the slice's own port budgets, derived in constraints/inr_slice.sdc; the
# broadcast buses are split there by field, from 290 ps for the select bits
# to 495 ps for header and data, and from 30 to 35 ps of hold, so the buses
# carry the latest hold figure and the earliest setup figure here
[[timing.port]]
name = ["in0_bus*", "in1_bus*"]
input_ns = [0.035, 0.29]

[[timing.port]]
name = ["rst_n", "ctl_res_stop"]
input_ns = [0.045, 0.333]

[[timing.port]]
name = ["slice_id*"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = ["ctl_timeout*", "ctl_scan_enable", "ctl_abort_grant"]
input_ns = [0.055, 0.54]

[[timing.port]]
name = ["ctl_res_free"]
input_ns = [0.045, 0.44]

[[timing.port]]
name = ["rsp_*"]
output_ns = [-0.035, 0.525]

[[timing.port]]
name = ["sts_*"]
output_ns = [-0.045, 0.5]

[[timing.port]]
name = ["res_bus*"]
output_ns = [-0.03, 0.555]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# power is taken at the typical corner, from a view of the file without its
# placeholder power tables (make macro-views), so that each file draws the
# specification's 1.2 mW estimate alone
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "build/macros/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after synthesis; scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["in1_bus[0]", "in1_bus[1]", "in1_bus[2]", "in1_bus[3]", "in1_bus[4]", "in1_bus[5]", "in1_bus[6]"]
reason = "release_slot of in1_bus is ignored: bus 1 carries no release, and its release fields name only the slice that gets a gap (interfaces document, section Slice ports)"
