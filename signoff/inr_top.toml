include = "signoff/inr_top.limits.toml"
design = "design.json"

[files]
synth = "build/inr_top/synth/inr_top.v"
def = "build/inr_top/6_final.def"
gds = "build/inr_top/6_final.gds"

# supply from the chip's bumps: one of each rail in every 50 x 50 um tile, a
# 16 um pad over the M9 strap of its rail; the points are where that strap
# passes under the pad
[power]
sources.VDD = [
  ["M9", 7.33, 6.50], ["M9", 7.33, 12.50], ["M9", 7.33, 18.50], ["M9", 7.33, 56.50],
  ["M9", 7.33, 62.50], ["M9", 7.33, 68.50], ["M9", 7.33, 106.50], ["M9", 7.33, 112.50],
  ["M9", 7.33, 118.50], ["M9", 7.33, 156.50], ["M9", 7.33, 162.50], ["M9", 7.33, 168.50],
  ["M9", 7.33, 206.50], ["M9", 7.33, 212.50], ["M9", 7.33, 218.50], ["M9", 57.33, 6.50],
  ["M9", 57.33, 12.50], ["M9", 57.33, 18.50], ["M9", 57.33, 56.50], ["M9", 57.33, 62.50],
  ["M9", 57.33, 68.50], ["M9", 57.33, 106.50], ["M9", 57.33, 112.50], ["M9", 57.33, 118.50],
  ["M9", 57.33, 156.50], ["M9", 57.33, 162.50], ["M9", 57.33, 168.50], ["M9", 57.33, 206.50],
  ["M9", 57.33, 212.50], ["M9", 57.33, 218.50], ["M9", 107.33, 6.50], ["M9", 107.33, 12.50],
  ["M9", 107.33, 18.50], ["M9", 107.33, 56.50], ["M9", 107.33, 62.50], ["M9", 107.33, 68.50],
  ["M9", 107.33, 106.50], ["M9", 107.33, 112.50], ["M9", 107.33, 118.50], ["M9", 107.33, 156.50],
  ["M9", 107.33, 162.50], ["M9", 107.33, 168.50], ["M9", 107.33, 206.50], ["M9", 107.33, 212.50],
  ["M9", 107.33, 218.50], ["M9", 157.33, 6.50], ["M9", 157.33, 12.50], ["M9", 157.33, 18.50],
  ["M9", 157.33, 56.50], ["M9", 157.33, 62.50], ["M9", 157.33, 68.50], ["M9", 157.33, 106.50],
  ["M9", 157.33, 112.50], ["M9", 157.33, 118.50], ["M9", 157.33, 156.50], ["M9", 157.33, 162.50],
  ["M9", 157.33, 168.50], ["M9", 157.33, 206.50], ["M9", 157.33, 212.50], ["M9", 157.33, 218.50],
  ["M9", 207.33, 6.50], ["M9", 207.33, 12.50], ["M9", 207.33, 18.50], ["M9", 207.33, 56.50],
  ["M9", 207.33, 62.50], ["M9", 207.33, 68.50], ["M9", 207.33, 106.50], ["M9", 207.33, 112.50],
  ["M9", 207.33, 118.50], ["M9", 207.33, 156.50], ["M9", 207.33, 162.50], ["M9", 207.33, 168.50],
  ["M9", 207.33, 206.50], ["M9", 207.33, 212.50], ["M9", 207.33, 218.50], ["M9", 257.33, 6.50],
  ["M9", 257.33, 12.50], ["M9", 257.33, 18.50], ["M9", 257.33, 56.50], ["M9", 257.33, 62.50],
  ["M9", 257.33, 68.50], ["M9", 257.33, 106.50], ["M9", 257.33, 112.50], ["M9", 257.33, 118.50],
  ["M9", 257.33, 156.50], ["M9", 257.33, 162.50], ["M9", 257.33, 168.50], ["M9", 257.33, 206.50],
  ["M9", 257.33, 212.50], ["M9", 257.33, 218.50], ["M9", 307.33, 6.50], ["M9", 307.33, 12.50],
  ["M9", 307.33, 18.50], ["M9", 307.33, 56.50], ["M9", 307.33, 62.50], ["M9", 307.33, 68.50],
  ["M9", 307.33, 106.50], ["M9", 307.33, 112.50], ["M9", 307.33, 118.50], ["M9", 307.33, 156.50],
  ["M9", 307.33, 162.50], ["M9", 307.33, 168.50], ["M9", 307.33, 206.50], ["M9", 307.33, 212.50],
  ["M9", 307.33, 218.50], ["M9", 357.33, 6.50], ["M9", 357.33, 12.50], ["M9", 357.33, 18.50],
  ["M9", 357.33, 56.50], ["M9", 357.33, 62.50], ["M9", 357.33, 68.50], ["M9", 357.33, 106.50],
  ["M9", 357.33, 112.50], ["M9", 357.33, 118.50], ["M9", 357.33, 156.50], ["M9", 357.33, 162.50],
  ["M9", 357.33, 168.50], ["M9", 357.33, 206.50], ["M9", 357.33, 212.50], ["M9", 357.33, 218.50],
  ["M9", 407.33, 6.50], ["M9", 407.33, 12.50], ["M9", 407.33, 18.50], ["M9", 407.33, 56.50],
  ["M9", 407.33, 62.50], ["M9", 407.33, 68.50], ["M9", 407.33, 106.50], ["M9", 407.33, 112.50],
  ["M9", 407.33, 118.50], ["M9", 407.33, 156.50], ["M9", 407.33, 162.50], ["M9", 407.33, 168.50],
  ["M9", 407.33, 206.50], ["M9", 407.33, 212.50], ["M9", 407.33, 218.50], ["M9", 457.33, 6.50],
  ["M9", 457.33, 12.50], ["M9", 457.33, 18.50], ["M9", 457.33, 56.50], ["M9", 457.33, 62.50],
  ["M9", 457.33, 68.50], ["M9", 457.33, 106.50], ["M9", 457.33, 112.50], ["M9", 457.33, 118.50],
  ["M9", 457.33, 156.50], ["M9", 457.33, 162.50], ["M9", 457.33, 168.50], ["M9", 457.33, 206.50],
  ["M9", 457.33, 212.50], ["M9", 457.33, 218.50], ["M9", 507.33, 6.50], ["M9", 507.33, 12.50],
  ["M9", 507.33, 18.50], ["M9", 507.33, 56.50], ["M9", 507.33, 62.50], ["M9", 507.33, 68.50],
  ["M9", 507.33, 106.50], ["M9", 507.33, 112.50], ["M9", 507.33, 118.50], ["M9", 507.33, 156.50],
  ["M9", 507.33, 162.50], ["M9", 507.33, 168.50], ["M9", 507.33, 206.50], ["M9", 507.33, 212.50],
  ["M9", 507.33, 218.50],
]
sources.VSS = [
  ["M9", 44.83, 31.50], ["M9", 44.83, 37.50], ["M9", 44.83, 43.50], ["M9", 44.83, 81.50],
  ["M9", 44.83, 87.50], ["M9", 44.83, 93.50], ["M9", 44.83, 131.50], ["M9", 44.83, 137.50],
  ["M9", 44.83, 143.50], ["M9", 44.83, 181.50], ["M9", 44.83, 187.50], ["M9", 44.83, 193.50],
  ["M9", 44.83, 231.50], ["M9", 44.83, 237.50], ["M9", 44.83, 243.50], ["M9", 94.83, 31.50],
  ["M9", 94.83, 37.50], ["M9", 94.83, 43.50], ["M9", 94.83, 81.50], ["M9", 94.83, 87.50],
  ["M9", 94.83, 93.50], ["M9", 94.83, 131.50], ["M9", 94.83, 137.50], ["M9", 94.83, 143.50],
  ["M9", 94.83, 181.50], ["M9", 94.83, 187.50], ["M9", 94.83, 193.50], ["M9", 94.83, 231.50],
  ["M9", 94.83, 237.50], ["M9", 94.83, 243.50], ["M9", 144.83, 31.50], ["M9", 144.83, 37.50],
  ["M9", 144.83, 43.50], ["M9", 144.83, 81.50], ["M9", 144.83, 87.50], ["M9", 144.83, 93.50],
  ["M9", 144.83, 131.50], ["M9", 144.83, 137.50], ["M9", 144.83, 143.50], ["M9", 144.83, 181.50],
  ["M9", 144.83, 187.50], ["M9", 144.83, 193.50], ["M9", 144.83, 231.50], ["M9", 144.83, 237.50],
  ["M9", 144.83, 243.50], ["M9", 194.83, 31.50], ["M9", 194.83, 37.50], ["M9", 194.83, 43.50],
  ["M9", 194.83, 81.50], ["M9", 194.83, 87.50], ["M9", 194.83, 93.50], ["M9", 194.83, 131.50],
  ["M9", 194.83, 137.50], ["M9", 194.83, 143.50], ["M9", 194.83, 181.50], ["M9", 194.83, 187.50],
  ["M9", 194.83, 193.50], ["M9", 194.83, 231.50], ["M9", 194.83, 237.50], ["M9", 194.83, 243.50],
  ["M9", 244.83, 31.50], ["M9", 244.83, 37.50], ["M9", 244.83, 43.50], ["M9", 244.83, 81.50],
  ["M9", 244.83, 87.50], ["M9", 244.83, 93.50], ["M9", 244.83, 131.50], ["M9", 244.83, 137.50],
  ["M9", 244.83, 143.50], ["M9", 244.83, 181.50], ["M9", 244.83, 187.50], ["M9", 244.83, 193.50],
  ["M9", 244.83, 231.50], ["M9", 244.83, 237.50], ["M9", 244.83, 243.50], ["M9", 294.83, 31.50],
  ["M9", 294.83, 37.50], ["M9", 294.83, 43.50], ["M9", 294.83, 81.50], ["M9", 294.83, 87.50],
  ["M9", 294.83, 93.50], ["M9", 294.83, 131.50], ["M9", 294.83, 137.50], ["M9", 294.83, 143.50],
  ["M9", 294.83, 181.50], ["M9", 294.83, 187.50], ["M9", 294.83, 193.50], ["M9", 294.83, 231.50],
  ["M9", 294.83, 237.50], ["M9", 294.83, 243.50], ["M9", 344.83, 31.50], ["M9", 344.83, 37.50],
  ["M9", 344.83, 43.50], ["M9", 344.83, 81.50], ["M9", 344.83, 87.50], ["M9", 344.83, 93.50],
  ["M9", 344.83, 131.50], ["M9", 344.83, 137.50], ["M9", 344.83, 143.50], ["M9", 344.83, 181.50],
  ["M9", 344.83, 187.50], ["M9", 344.83, 193.50], ["M9", 344.83, 231.50], ["M9", 344.83, 237.50],
  ["M9", 344.83, 243.50], ["M9", 394.83, 31.50], ["M9", 394.83, 37.50], ["M9", 394.83, 43.50],
  ["M9", 394.83, 81.50], ["M9", 394.83, 87.50], ["M9", 394.83, 93.50], ["M9", 394.83, 131.50],
  ["M9", 394.83, 137.50], ["M9", 394.83, 143.50], ["M9", 394.83, 181.50], ["M9", 394.83, 187.50],
  ["M9", 394.83, 193.50], ["M9", 394.83, 231.50], ["M9", 394.83, 237.50], ["M9", 394.83, 243.50],
  ["M9", 444.83, 31.50], ["M9", 444.83, 37.50], ["M9", 444.83, 43.50], ["M9", 444.83, 81.50],
  ["M9", 444.83, 87.50], ["M9", 444.83, 93.50], ["M9", 444.83, 131.50], ["M9", 444.83, 137.50],
  ["M9", 444.83, 143.50], ["M9", 444.83, 181.50], ["M9", 444.83, 187.50], ["M9", 444.83, 193.50],
  ["M9", 444.83, 231.50], ["M9", 444.83, 237.50], ["M9", 444.83, 243.50], ["M9", 494.83, 31.50],
  ["M9", 494.83, 37.50], ["M9", 494.83, 43.50], ["M9", 494.83, 81.50], ["M9", 494.83, 87.50],
  ["M9", 494.83, 93.50], ["M9", 494.83, 131.50], ["M9", 494.83, 137.50], ["M9", 494.83, 143.50],
  ["M9", 494.83, 181.50], ["M9", 494.83, 187.50], ["M9", 494.83, 193.50], ["M9", 494.83, 231.50],
  ["M9", 494.83, 237.50], ["M9", 494.83, 243.50],
]

[[mode]]
name = "func"
sdc = ["constraints/inr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/inr_top.sdc"]

# shift-mode budgets of the functional ports: the tester holds them while the
# chains shift, so the functional figures stand
[[timing.port]]
name = ["s0_axis_*", "s1_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["rsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports: a budget only while shifting
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "inr_slice"
lef = "build/inr_slice/views/inr_slice.lef"
gds = "build/inr_slice/6_final.gds"
lib = { slow = "build/inr_slice/views/inr_slice_slow.lib", fast = "build/inr_slice/views/inr_slice_fast.lib", typical = "build/inr_slice/views/inr_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after synthesis; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through inr_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "held inactive by the tester while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_csr.acknowledge", "u_csr.core_ready_out"]
reason = "the four-phase handshake between pclk and clk: request, acknowledge and core ready each pass a two-stage inr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata", "u_csr.response_rdata", "u_csr.response_error"]
reason = "held stable from their own side while the synchronized request or acknowledge is up"
