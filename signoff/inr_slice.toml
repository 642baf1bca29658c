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

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after synthesis; scan_out is tied low in the RTL"
