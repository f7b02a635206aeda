# ECO 1: read-and-clear of the event counters on the release 1.0 layout
include = "signoff/mirandela_pre.limits.toml"
name = "mirandela_pre_eco1"
design = "eco/eco1_design.json"
patience = 3

[files]
synth = "build/eco1/synth/mirandela_pre.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"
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

# The ECO starts from the routed release 1.0 database
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # gates of the old decode that the patch left without loads, swept
  "_8164_", "u_containers._43793_", "u_containers._47600_", "u_unpacker._4311_", "u_unpacker._4325_",
  # bit 22 of the reply's command, which synthesis dropped while nothing read it; a read-and-clear reply is told apart by it
  "u_containers.p10_command_q[22]$_DFFE_PP_",
]
reason = "the patch sweeps the five gates of the old reply and decode logic that lose every load, and adds the one register that the clear reads (flow/eco_patch.py, runs/010-eco1.rst)"
