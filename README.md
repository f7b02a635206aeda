# Mirandela-PRE

Mirandela-PRE is the PDU routing engine of a zonal gateway SoC. It takes
container frames from the Ethernet switch on a 128-bit AXI4-Stream at 625 MHz,
looks up every contained PDU in a two-way route table, and appends the PDU, or
signals cut out of it, to one of 24 open containers that go back to the switch
as frames. The fabric's 576-bit NoC link passes through the block on two
pipeline stages. The block is one flat level in ASAP7 at a 1.0 GHz core clock,
with nine SRAM macros, two clock controllers, clock gates on its register
enables and three modes (func, shift, capture).

![Release 2.3's routed layout, link band along the south edge, ECO 3's six stale-mark registers in red in the unpacker and the lookup](doc/images/layout_eco3.png)

Release 2.3 is the hand-off base. It is release 2.2 with ECO 3: a first pass
read before a switch reset can no longer be taken for a current one after
further resets, so its copies are never read from a cleared checkpoint, and a
copy whose header a switch reset cuts is no longer counted as malformed. It
is synthesized with release 2.0's clock gates and laid out anew as release 2.2
was, in the same outline with the same pins, spare grid and chain order. The
SoC top keeps the abstract of releases 1.1 to 2.2.

The documents are in `doc/`: the specification, the ports and registers
(`interface.rst`), the floorplan and budgets (`floorplan.rst`), the review
table (`design_review.rst`), the integration notes (`integration.rst`) and the
release history (`release_history.rst`). Run records are in `runs/`.

## Targets and results

Figures of release 2.3 come from run 018 (`runs/018-release-2.3.rst`): the
layout of commit `885d1de` (`final.def` md5 `eacfc724`), its whole
sign-off with `--record` and its own checks. Timing through the SRAMs rests
on their typical-only models with a 10% derate, so those paths and the macro
power are estimates.

| Target | Required | Release 2.3 | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, all modes | slack >= 0 | +45.3 ps func and capture, +657.4 ps shift | sign-off, slack (run 018) |
| Hold, SS, TT and FF, all modes | slack >= 0 | +27.8 ps at SS, +16.9 ps at TT, +9.3 ps at FF, every mode | sign-off, slack (run 018) |
| Uncertainty, port budgets, drivers, loads | as specified | met | sign-off, sdc (run 018) |
| Clock insertion, controller included, every mode | <= 350 ps | 310.6 ps clk_core, 235.0 ps clk_sw (func and capture); 296.4 and 219.9 ps in shift | own clock report (run 018) |
| Skew within a domain | <= 80 ps | 27.7 ps clk_core, 12.6 ps clk_sw | own clock report (run 018) |
| Insertion, func against capture | <= 20 ps | 0.0 ps at every register | own clock report (run 018) |
| Clock-gating checks, both controllers and all 1,720 gates | slack >= 0 | gate enables: setup +53.0 ps at SS, hold +65.5 ps at FF; test enables held in func and shift, +2,214.8 ps in capture | own clock report (run 018) |
| Pulses per capture window | exactly 2 | 2 from the selected controller and 0 from the other, gated registers too, at zero delay and with the routed delays | own two-pulse simulation (run 018) |
| PDU route, FIFO read to container write | <= 12 cycles | 11 (one-beat PDU), 12 (252-byte PDU) | own latency check on the patched RTL (run 018) |
| Copies of a multi-destination PDU across switch resets | every destination gets its copy, padded where a reset removed bytes, counted once, whatever the number of resets; nothing behind it first; counter 7 only for malformed frames | 270 two-reset trials (first reset 18 to 44 ns, gap 1 to 10 ns) and 27 single ones, 693 cut-copy-header trials, and ECO 2's 359 trials pass; on release 2.2, 80 and 18 of the new trials fail | testbench, resets run (run 018) |
| SLVT share | <= 25% of cells | 0.90% (448 of 49,910) | own SLVT check (run 018) |
| Utilization | 48% at the frozen outline | 47.96% (release 1.0's floorplan, judged); 44.93% with the spares at release 2.3's spares stage, reported | own utilization check (run 018) |
| Outline, ports, pins, pin order | release 2.1's (and 2.2's) | equal | sign-off, frozen (run 018) |
| Static IR drop per rail | <= 2% | VDD 1.57%, VSS 1.31% | sign-off, ir (run 018) |
| Power on the workload at TT, traffic window | <= 81.2 mW (release 2.0's bound) | 81.01 mW (cells 27.19, macros 53.82); 65.62 mW with no traffic (`make power-idle`) | sign-off, power and goals (run 018) |
| Scan chains | 16, one domain each, within 10% | 15 x 890 to 891 on clk_core, 1 x 895 on clk_sw, each gate's registers in one run | own chain and shift checks (run 018) |
| Spare cells | about 100 groups, 14 um (10 um over the configuration unit), 16 um reach | 138 groups; farthest point 14.88 um, farthest register 13.66 um from a flop of its domain | floorplan check (run 018) |
| Hold buffers on scan inputs | about half of release 2.0's 3,284 or fewer | 1,082 | `make eco3-report-gates` (run 018) |
| Ingress rate, workload | >= 80 Gb/s | 80.0 Gb/s in, 80.0 Gb/s out | sign-off, bench (run 018) |
| Testbench | 12 runs | 12 pass; coverage 99.75% of lines and 99.27% of branches, mutants 29 of 30 and 19 of 20 | sign-off, bench, coverage, mutants (run 018) |
| Hand-off views against the layout | as the views check states | 93 items pass; LEF equal to release 2.2's pin by pin | own views check, `make compare-abstracts` (run 018) |
| DRC, LVS, routing on M1 to M7 | clean | 0 router violations, shorts or opens; DRC passes on the sign-off's sample of 69 of the die's 345 10 um windows and on four further draws; LVS passes | sign-off (run 018) |
| Placed instances | about 48,000 (estimate) | 49,910 at 24 containers, the spares included | sign-off, placement (run 018) |

## Release 2.3

Release 2.3 is built by `make eco3-gds` (rules in `eco/eco3.mk`) and signed
off by `signoff/mirandela_pre_eco3.toml`, which includes release 2.0's locked
limits, points at the RTL and testbench with ECO 1's, ECO 2's and ECO 3's
patches, keeps ports, pins, pin order and outline frozen against release
2.1's routed DEF (release 2.2 has the same) and has release 2.0's power bound
as its goal. The frozen `rtl/` and `tb/` stay as they are: `make
eco3-sources` copies them into `build/eco3/src` and applies the three ECOs'
patches in order.

ECO 3 changes the unpacker and the lookup. The one-bit epoch by which the
unpacker told a stale first-pass report from a current one is gone, since two
switch resets during a stall flipped it back. Every item that a switch reset
finds between the unpacker's cycle 2 and the lookup's report, and every item
parsed from beats read before the reset, now carries a stale mark that stays
with it, and a stale report starts no replay. A copy whose header the reset
cut is left to the lookup's fill, with no malformed count. The interface
description's "Where requests meet" table states the outcome and the
specification's Multi-destination PDUs section the mechanism. The resets run
holds the test: two resets in a row with the first at every core cycle from
18 to 44 ns after the frame's first beat and the gap from 1 to 10 ns (270
trials, and each first reset alone), and a copy's header cut at bytes 13 to
15 of a beat with the reset at every nanosecond through the last copy (693
trials), checking every copy, the PDUs behind, the traffic after the resets
and counters 3 and 7. On release 2.2 it fails 80 and 18 trials; on release
2.3 every run passes.

The change is small (two registers fewer, 56 cells fewer in synthesis), but
the stale mark must load while a stage holds, so the mark's bit of the
unpacker's cycles 2 and 3 and the lookup's cycles 5 and 6, behind clock gates
in release 2.2, is ungated in release 2.3. A change in metal would have had
to move those four registers to ungated clock leaves, so release 2.3 is a new
layout, on release 2.2's stages and spare grid, whose reach it meets.
Release 2.3 is commit `4c92f82`. Run 018 (`runs/018-release-2.3.rst`) records the causes, the fix, the test, the
layout and the flow faults it found, its whole sign-off with `--record`
(SIGNOFF PASS with 29 checks), its own checks, four further DRC draws and the
CI rehearsal.

## Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off's lock, sources and testbench checks of each release's
configuration (coverage and mutants on release 1.0's), the flow of release 1.0
through global placement with the placement gate and the floorplan check, the
layout of release 1.1 through its ECO stage, release 2.0's synthesis with
clock gates and placement, the placement of releases 2.1, 2.2 and 2.3 with
the placement gate and the floorplan check's spares items (release 2.1's bad
case too), with the equivalence of each stitched or routed netlist with its
RTL (release 2.3's layout to GDS for the sign-off's rtl check, which stands
for the own proof that gives no answer there), the early sign-off of
releases 1.0, 2.1, 2.2 and 2.3, and every own check on its bad case except
those that need routed views. It builds what these share first (release 1.0
to GDS, the patched sources, release 2.0's netlist) and then runs seven jobs
side by side, printing the time of each. CI aims at 20 minutes, and meets
it: a clean clone of `4c92f82` with an empty HOME ran `.ci/run` to exit 0 in
1,092 s (18.2 minutes) with nothing else on the machine. The shared builds
took 199 s and the seven jobs then 544 to 892 s side by side, the longest
being release 2.3's (its layout to GDS for the rtl check). Beside a whole
sign-off the same CI took 1,521 s (on `885d1de`).

Each release builds by make from this checkout, to the same `final.def` as at
its release:

    make gds views-1.0        # release 1.0 (md5 a667f6e1), views in build/views_1.0
    make eco1-gds views-1.1   # release 1.1 (09dd17c0), ECO 1 on release 1.0's routed database
    make lp-gds views-2.0     # release 2.0 (a127a9c2), synthesis with clock gates
    make spare-gds views-2.1  # release 2.1 (8d4f1e6b), spare cells and chains by gate
    make eco2-gds views-2.2   # release 2.2 (9fb2dd41), ECO 2 laid out anew
    make eco3-gds views       # release 2.3 (eacfc724), ECO 3 laid out anew, views in build/views
    make signoff              # all six, their views, the whole sign-off of each compared with
                              # runs/signoff.csv, two at a time, the own checks on each layout and
                              # its views, and the abstracts compared (SIGNOFF_ARGS=--release for
                              # the release bars, which also draws release 2.3's DRC four more times)
    make check-cases          # every own check on its bad case, and the abstract comparison's
    make check-floorplan-spares check-floorplan-spares-case   # release 2.1's spares, and their bad case
    make check-floorplan-spares SPARE_FLOW=build/eco3/flow SPARE_GRID_FILE=flow/spare_grid_eco2.tsv
                              # release 2.3's spares (build/eco2/flow for release 2.2's)
    make report-spares        # spares in reach of each unit, and their share of the utilization
    make own-checks-eco3      # the own checks on release 2.3 (own-checks, -eco1, -lp, -spare, -eco2)
    make eco3-equivalence-placed  # release 2.3's netlists against its RTL (the sign-off's rtl check
                              # and the stitched netlist register by register)
    make eco3-report-gates    # clock gates against their registers, and hold buffers by class
    make eco2-spare-grid      # the spare grid of releases 2.2 and 2.3 from the placements it rests on
    make power-breakdown      # power by group and unit of sign-off power runs (POWER_RUNS)
    make power-idle           # power with no traffic (IDLE_FLOW names the layout)
    make power-ungated        # release 2.0's enable bits without a gate, by class
    make picture-eco3         # doc/images/layout_eco3.png

`build/` may be a link to a scratch folder; everything in it is rebuilt from
the committed files, and a stage runs again only when the content of its
inputs changes.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD,
KLayout, Verilator, Python 3 and Tcl, the ASAP7 platform of
OpenROAD-flow-scripts (`FLOW_HOME`), and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs
each step.

## Still open or weak

- Release 2.3 meets release 2.0's power bound by 0.19 mW (81.01 mW against
  81.2 mW; release 2.2 drew 80.89 mW). The tree builder picks its own
  clustering, and two layouts of release 2.1 with the same chains drew 81.44
  and 81.14 mW, most of it because one got 379 clock buffers and the other
  288 (run 015). `make spare-report-clock-leaves` traced that spread to the
  leaves at clock gates (141 against 64) and the trunk (21 against 8), though
  nearly every gate and register stood in the same place in both (run 016).
  Release 2.3's tree has 329 buffers against release 2.2's 302, with 77
  leaves at gates against 106 (`scripts/clock_leaves.py` on both, run 018). A
  fixed `-sink_clustering_size` or `-sink_clustering_max_diameter` for the
  gates' leaves is the next thing to try, and was not tried. 263 of release
  2.0's gates stay open with no traffic, and 2,835 gated bits sit behind
  enables that are high more than half the time in the traffic window (run
  013). Narrowing those enables needs an RTL change.
- Of release 2.0's 908 register bits that load under an enable but got no
  gate, 390 take their enable straight from `s_axis_tvalid` or
  `m_axis_tready`, which synthesis counts as untimed, and 38 are in sets under
  four bits. Synthesis counts none of the other 480: 310 kept `core_reset` as
  a synchronous reset beside their enable, 164 in the FIFOs' switch side take
  their enable from a stream handshake input and have a synchronous set or
  clear, and 6 are the clock controllers' step counters on the exception
  list. `make power-ungated` prints these classes for release 2.0 and fails
  when they stop matching the synthesis log; the syntheses of releases 2.2
  and 2.3 (1,720 gates each) were not classed. Gating them needs an RTL change.
- ECO 2's test checks one clock phase of the reset against the switch clock
  (eight offsets), one shape of frame (M of 200 bytes from the frame's first
  beat, P of 20 bytes behind it, bus 0, way 1, distinct slots), and "nothing
  behind the PDU before its last copy" only as "P comes out only when every
  copy does", since copies and P retire by timeout in any order. P left out
  is accepted wherever the rule allows it. In the random reset runs the
  reference model bounds counter 3 loosely after a reset that cuts a
  multi-destination PDU, so the exact count is checked by the new test alone.
- ECO 3's test tries the two resets only with the first between 18 and
  44 ns after the frame's first beat, so two resets during M0's later copies
  or M1's copies are not tried, and the gap never changed the outcome on
  either release, so it shows mostly that the second reset does no harm. Each
  reset falls at one point of the core clock cycle, with one seed,
  `m_axis_tready` high and nothing in flight at the egress. A PDU behind a
  copy cut part-way is not required to come out or stay absent, because the
  documents do not say whether beats that a rewind threw away count as read.
  Counter 7 is exact only for the frame layouts tried, in which M's header is
  the only one split across two beats.
- Two mutants survive within the bars: 10 (the core clock controller's
  select stuck at 1 at its mux) and 99 (the unpacker's end-of-frame test
  stuck at 0), release 2.2's 10 and 100. ECO 2's fill-item mutant (104 in
  release 2.2) is caught only by the four trials that stall the engine
  across the reset with copy 1 or 2 under way, and ECO 3's stale mark of the
  unpacker's cycle 3 stuck at 0 (mutant 31) only by the copy-header sweep.
  The bench cannot see at the ports that a stall happened, P is always
  absent in the stalled trials, and counter 6 is only bounded there (1 to
  4).
- The project's own proof of release 2.3's synthesized netlist against its
  RTL gives no answer (no relation found between the registers after 820 s,
  none in mode settled after 1,200 s or with clock gates taken as enables
  after 900 s), where release 2.2's settles in 14 s and the ungated netlist
  of the same RTL in 16 s. The sign-off's rtl check stands for that step in
  `make eco3-equivalence-placed` and CI (review row E7); the cause was not
  found.
- The spares serve a change of about 90 gates and 8 flops within 28 um of
  most registers, and of about 10 groups over the configuration unit. The
  link band has one group every 28 um, so a change in the link finds only a
  few gates at hand (its points lie within 30.7 um of a group). A change the
  size of ECO 1 (528 cells) or ECO 2 (59 registers and their logic) needs new
  base layers, and so does one that moves registers off their clock gates, as
  ECO 3 does. The grid has 138 groups against the plan's 100 or so, because
  the channels beside the configuration unit hold two columns each. Each
  group's flop domains follow the placement they were written from, so a new
  netlist needs a grid of its own (`make eco2-spare-grid` for release 2.2,
  whose grid release 2.3's placement meets too).
- Release 2.3 has 5,216 hold buffers (release 2.2: 5,481, release 2.1:
  5,442, release 2.0: 6,996). Of them 1,082 drive scan inputs (release 2.2:
  943, release 2.1: 1,223), 2,098 functional D pins, 956 macro pins and 1,080
  other logic (`make eco3-report-gates`). The scan-input buffers left are at the links between
  gates, where two branches of the tree meet.
- The tree builder is given the two roots, not the gated nets (review row P8,
  run 013). Each gate's place among its registers is reported, not judged.
- DRC runs the deck on the sign-off's sample of the die's 10 um windows (69
  of 345), not on the whole die; release 2.3's was drawn five times (run
  018), release 2.2's too (run 017). Markers in 14 or 15 rules that stock
  blocks break too are not judged by the sign-off.
- Releases 2.2 and 2.3 were not taken through `make signoff` from a clean
  checkout: the last such run (run 016) covered releases 1.0 to 2.1. In the
  working tree all six layouts rebuilt to their `final.def` md5 after this
  release's flow change, and release 2.3's sign-off and own checks ran there
  (run 018).
- Release 1.1's setup slack at SS is +19.4 ps against release 1.0's
  +40.4 ps, and the ECO stage holds every old net as a special net while it
  routes the patch, which leans on the router treating special nets as fixed.
- The placed design has about 49,500 instances against the first estimate of
  48,000 at 24 containers, the lowest count accepted.
- The reference model can misassign a frame after a switch reset that leaves
  PDUs uncertain, and accepts either outcome for a timeout written within
  about 30 ns of the old expiry. Six hand-made mutants of the FIFO reset
  logic were not tried again after the resets run's last case (release
  history).
- The route latency limit is counted with the FIFO handing over one beat per
  core cycle (review row R21), and the stress run's rule rate (0.998 per
  cycle) passes inside the testbench's four-beat allowance.
- The delayed two-pulse simulation cannot show a glitch shorter than a cell's
  delay, entering test mode from functional mode is neither timed nor
  simulated, and in capture mode a `scan_en` arriving more than about 9.6 ns
  after a rising clk_shift edge would pass the timing model and miss at the
  mux. The 4 ns port budget leaves 5.6 ns before that.
- The power scripts take the synthesis log's gating summary through a helper
  in `tools/`. A new floorplan needs `make spare-grid` and a look at where the
  configuration unit lands.

Closed in release 2.3: stale first-pass reports after several switch resets
and cut copy headers counted as malformed (ECO 3, its test in the resets run,
the interface's row and the specification's paragraph; the one-bit epoch is
gone); release 2.3 laid out and signed off with its own configuration
(`mirandela_pre_eco3`) and its own checks; the fence adoption of engine cells
and the ungated rebuild in the equivalence targets (review rows E5 and E6);
six releases in `make signoff`, seven CI jobs. The interface now gives the
first append by core clock edge after the acceptance (the 10th to 12th, and
three later for a signal PDU), as measured on release 2.3's RTL (run 018).
The items closed by releases 1.0 to 2.2 are in the release history.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/`, `tb/` | the frozen RTL, macro models, the reference model and testbenches |
| `constraints/` | one SDC per mode and the flow's SDC |
| `flow/` | one script per layout stage with its settings, the spare grids, and the view scripts |
| `tools/` | the tool-specific make include, synthesis script, equivalence jobs and simulator runs |
| `scripts/` | the floorplan check, own checks, power scripts, reports and the layout picture |
| `signoff/` | the sign-off configuration of each release and the locked limits |
| `eco/`, `lp/`, `spare/` | the make rules of releases 1.1 (ECO 1 and its patches), 2.0, 2.1, 2.2 and 2.3 (ECO 2 and ECO 3 and their patches, in `eco/`) |
| `tests/cases/` | bad inputs on which each project check is seen to fail |
| `doc/`, `runs/` | documents and run records |
