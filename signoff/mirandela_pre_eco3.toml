# Release 2.3: ECO 3 (stale first-pass reports and cut copies across switch resets) on release
# 2.2's function, synthesized with the same clock gates and laid out anew as release 2.2 was
include = "signoff/mirandela_pre_lp.limits.toml"
name = "mirandela_pre_eco3"
design = "eco/eco3_design.json"
patience = 3

[vars]
release = "build/eco3"

[files]
synth = "build/eco3/synth/mirandela_pre.v"
def = "$release/flow/final.def"
gds = "$release/flow/final.gds"
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells replace the flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["u_occ_core.u_select_latch.u_cell", "u_occ_sw.u_select_latch.u_cell"]
reason = "each clock controller holds its mux select in a latch that is open only while clk_shift is low, so the mux never switches on a high clk_shift"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]"]
reason = "the byte count of a last beat is taken from the highest set tkeep bit, and bit 0 is set on every legal beat"

# Crossings between clk_core and clk_sw, and from the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.read_gray", "u_egress_fifo.write_gray", "u_ingress_fifo.release_gray", "u_ingress_fifo.write_gray"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_sw_n"]
to = ["u_rst_sw_sync.stage1_q", "u_rst_sw_to_core.stage1_q"]
reason = "the switch reset is sampled into each domain by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core_sync.stage1_q", "u_rst_core_to_sw.stage1_q"]
reason = "the core reset is sampled into each domain by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.side_bits"]
to = ["u_ingress_fifo.side_q"]
reason = "FIFO side bits are read only after the write pointer that covers them has crossed through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.side_bits"]
to = ["u_egress_fifo.side_q"]
reason = "FIFO side bits are read only after the write pointer that covers them has crossed through its synchronizer"

[[crossing]]
scheme = "static"
from = ["test_capture_core", "test_capture_sw"]
reason = "set by the tester before scan_en falls and held through the capture window"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan_out is read by the tester only in shift mode, when every chain runs on clk_shift; in the other modes the last cell of a chain on a functional clock drives it with no meaning"

# The SoC top takes release 2.3 with the abstract of releases 2.0 to 2.2
[frozen]
start = "build/spare/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3 is laid out anew for ECO 3; the SoC top keeps the abstract of releases 2.1 and 2.2, so its outline, ports, pins and pin order stay"

# Power target: release 2.0's bound. Release 1.1 in the traffic window (run 012) drew
# 90.333 mW, of which macros 53.834 mW and cells 36.499 mW; the cells may draw three
# quarters of that, so the block 53.834 + 27.374 = 81.208 mW.
[[goal]]
figure = "power_mw"
max = 81.2
