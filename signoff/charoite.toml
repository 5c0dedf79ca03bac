include = "signoff/charoite.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flow/final"

[files]
synth = "build/flow/synth/charoite.v"
def = "$layout.def"
gds = "$layout.gds"

# Release 2.2 is laid out anew in release 2.0's floorplan, with release 2.1's output ports and one change to the
# AHB bridge. signoff/release_2.0_floorplan.def is written from release 2.0's routed layout by
# signoff/base_floorplan.tcl, and holds its die, rows, pins and macros.
[frozen]
start = "signoff/release_2.0_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 2.2 keeps release 2.0's ports, pin shapes and order, outline and macro places; only its cells and wiring change"

[[mode]]
name = "func"
sdc = ["constraints/charoite.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/charoite.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join the two chains that pass from one clock domain to the other"

[[allow]]
what = "unread_input"
names = ["s_cand_tdata[39]", "s_cand_tdata[40]", "s_cand_tdata[41]", "s_cand_tdata[42]", "s_cand_tdata[43]", "s_cand_tdata[44]", "s_cand_tdata[45]", "s_cand_tdata[46]", "s_cand_tdata[47]", "s_cand_tdata[48]", "s_cand_tdata[49]", "s_cand_tdata[50]", "s_cand_tdata[51]", "s_cand_tdata[52]", "s_cand_tdata[53]", "s_cand_tdata[54]", "s_cand_tdata[55]", "s_cand_tdata[56]", "s_cand_tdata[57]", "s_cand_tdata[58]", "s_cand_tdata[59]", "s_cand_tdata[60]", "s_cand_tdata[61]", "s_cand_tdata[62]", "s_cand_tdata[63]", "htrans[0]"]
reason = "bits 63:39 of a candidate beat are ignored, and a sequential transfer is handled as a non-sequential one"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin reaches only reset synchronisers: the core's, the stream ports' and the bridge's core-reset flag, each asserting asynchronously"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "the fabric reset pin reaches only the bridge's reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_bridge.core_ready"]
reason = "the four-phase request and acknowledge, and the core's ready indication, each cross through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_address", "u_bridge.request_write", "u_bridge.request_wdata"]
reason = "held on hclk from before the request rises until the acknowledge is seen, and taken on clk only after the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_rdata", "u_bridge.response_error"]
reason = "held on clk from before the acknowledge rises until the next request, and taken on hclk only after the acknowledge synchroniser"

# the bridge raising its request in fabric reset again, as before release 1.2
[[fault]]
name = "request_reset_dropped"
patch = "tests/faults/request_reset_dropped.patch"
fails = "bench"

# an off-diagonal tile of the fill taking five lane cycles: every jet's value holds and only its timing changes, which
# the bench's first-jet timing check holds to the specification's Cycle budget
[[fault]]
name = "fill_off_cycles"
patch = "tests/faults/fill_off_cycles.patch"
fails = "bench"

# release 1.3's power target on the workload, 15% below release 1.2's 75.5 mW
[[goal]]
figure = "power_mw"
max = 64.0

# release 1.4's speed grade, 880 MHz at the slow corner
[[goal]]
figure = "period_ns"
max = 1.136

# release 2.0's compact outline, 80% of release 1.0's die
[[goal]]
figure = "die_area_um2"
max = 21400.0
