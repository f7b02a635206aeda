# Mirandela-PRE

Mirandela-PRE is the PDU routing engine of a zonal gateway SoC. It takes
container frames from the Ethernet switch on a 128-bit AXI4-Stream at 625 MHz,
looks up every contained PDU in a two-way route table, and appends the PDU, or
signals cut out of it, to one of 24 open containers that go back to the switch
as frames. The fabric's 576-bit NoC link passes through the block on two
pipeline stages. The block is one flat level in ASAP7 at a 1.0 GHz core clock,
with nine SRAM macros, two clock controllers, clock gates on its register
enables and three modes (func, shift, capture).

![Release 2.2's routed layout, link band along the south edge, ECO 2's 59 registers in red beside the route table](doc/images/layout_eco2.png)

Release 2.2 is the hand-off base. It is release 2.1 with ECO 2: a switch reset
during the copies of a multi-destination PDU no longer loses the copies still
owed, and the PDU behind no longer overtakes them. It is synthesized with
release 2.0's clock gates and laid out anew as release 2.1 was, in the same
outline with the same pins, spare grid points and chain order. The SoC top
keeps the abstract of releases 1.1 to 2.1.

The documents are in `doc/`: the specification, the ports and registers
(`interface.rst`), the floorplan and budgets (`floorplan.rst`), the review
table (`design_review.rst`), the integration notes (`integration.rst`) and the
release history (`release_history.rst`). Run records are in `runs/`.

## Targets and results

Figures of release 2.2 come from run 017 (`runs/017-release-2.2.rst`): the
layout of commit `4888ed5` (`final.def` md5 `9fb2dd41`), its whole
sign-off with `--record` and its own checks. Timing through the SRAMs rests
on their typical-only models with a 10% derate, so those paths and the macro
power are estimates.

| Target | Required | Release 2.2 | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, all modes | slack >= 0 | +66.5 ps func and capture, +729.6 ps shift | sign-off, slack (run 017) |
| Hold, SS, TT and FF, all modes | slack >= 0 | +27.6 ps at SS, +16.5 ps at TT, +9.4 ps at FF, every mode | sign-off, slack (run 017) |
| Uncertainty, port budgets, drivers, loads | as specified | met | sign-off, sdc (run 017) |
| Clock insertion, controller included, every mode | <= 350 ps | 301.4 ps clk_core, 229.8 ps clk_sw (func and capture); 286.7 and 215.7 ps in shift | own clock report (run 017) |
| Skew within a domain | <= 80 ps | 25.5 ps clk_core, 11.7 ps clk_sw | own clock report (run 017) |
| Insertion, func against capture | <= 20 ps | 0.0 ps at every register | own clock report (run 017) |
| Clock-gating checks, both controllers and all 1,720 gates | slack >= 0 | gate enables: setup +92.8 ps at SS, hold +71.8 ps at FF; test enables held in func and shift, +2,150.6 ps in capture | own clock report (run 017) |
| Pulses per capture window | exactly 2 | 2 from the selected controller and 0 from the other, gated registers too, at zero delay and with the routed delays | own two-pulse simulation (run 017) |
| PDU route, FIFO read to container write | <= 12 cycles | 11 (one-beat PDU), 12 (252-byte PDU) | own latency check on the patched RTL (run 017) |
| Copies of a multi-destination PDU across a switch reset | every destination gets its copy, padded where the reset removed bytes, counted once; nothing behind it first | 359 trials pass (two to four destinations, reset at every core cycle through the last copy, long and 16 ns holds, egress stalled); 228 errors on release 2.1 | testbench, resets run (run 017) |
| SLVT share | <= 25% of cells | 0.82% (404 of 49,516) | own SLVT check (run 017) |
| Utilization | 48% at the frozen outline | 47.96% (release 1.0's floorplan, judged); 44.91% with the spares at release 2.2's spares stage, reported | own utilization check (run 017) |
| Outline, ports, pins, pin order | release 2.1's | equal | sign-off, frozen (run 017) |
| Static IR drop per rail | <= 2% | VDD 1.56%, VSS 1.02% | sign-off, ir (run 017) |
| Power on the workload at TT, traffic window | <= 81.2 mW (release 2.0's bound) | 80.89 mW (cells 27.09, macros 53.80); 65.47 mW with no traffic (`make power-idle`) | sign-off, power and goals (run 017) |
| Scan chains | 16, one domain each, within 10% | 15 x 890 to 891 on clk_core, 1 x 895 on clk_sw, each gate's registers in one run | own chain and shift checks (run 017) |
| Spare cells | about 100 groups, 14 um (10 um over the configuration unit), 16 um reach | 138 groups; farthest point 14.88 um, farthest register 13.61 um from a flop of its domain | floorplan check (run 017) |
| Hold buffers on scan inputs | about half of release 2.0's 3,284 or fewer | 943 | `make eco2-report-gates` (run 017) |
| Ingress rate, workload | >= 80 Gb/s | 80.0 Gb/s in, 80.0 Gb/s out | sign-off, bench (run 017) |
| Testbench | 12 runs | 12 pass; coverage and mutants within the bars | sign-off, bench, coverage, mutants (run 017) |
| Hand-off views against the layout | as the views check states | 93 items pass; LEF equal to release 2.1's pin by pin | own views check, `make compare-abstracts` (run 017) |
| DRC, LVS, routing on M1 to M7 | clean | 0 router violations, shorts or opens; DRC passes on the sign-off's sample of 69 of the die's 345 10 um windows; LVS passes | sign-off (run 017) |
| Placed instances | about 48,000 (estimate) | 49,516 at 24 containers, the spares included | sign-off, placement (run 017) |

## Release 2.2

Release 2.2 is built by `make eco2-gds` (rules in `eco/eco2.mk`) and signed
off by `signoff/mirandela_pre_eco2.toml`, which includes release 2.0's locked
limits, points at the twice-patched RTL and testbench, keeps ports, pins, pin
order and outline frozen against release 2.1's routed DEF and has release
2.0's power bound as its goal. The frozen `rtl/` and `tb/` stay as they are:
`make eco2-sources` copies them into `build/eco2/src` and applies ECO 1's
patches and then ECO 2's (`eco/eco2_rtl.patch`, `eco/eco2_tb.patch`).

ECO 2 changes the unpacker and the lookup. When a switch reset has emptied
the ingress FIFO, the copies of a multi-destination PDU that the unpacker has
not read are made by the lookup from the first pass's header, length and
destination list, as the header followed by zero bytes, while the items
behind the PDU wait. A copy that the reset cut is padded, and the PDU counts
once in counter 3. The interface description's "Where requests meet" table
states the outcome, and the specification's Multi-destination PDUs section
the mechanism. The resets run holds the test: the reported frame with
`rst_sw_n` at every d from 0 ns through the last copy's last beat, for two,
three and four destinations, the reset held to a fixed release and for the
minimum 16 ns, and with the egress stalled across it (359 trials), checking
each copy, the PDU behind and counter 3. Its first version (231 trials)
failed on release 2.1 with 228 errors and passes on release 2.2, as does
this one.

The change adds 59 registers and their logic to two units, more than the
spare groups near the lookup hold, so release 2.2 is a new layout rather
than a metal-only change. Its spare grid has release 2.1's 138 points, with
seven groups given a flop of the other domain and one a clk_sw flop in place
of its clk_core one (136 clk_core and 35 clk_sw flops), because the new
placement put seven registers out of reach of a spare flop of their domain on
release 2.1's grid; `make eco2-spare-grid` writes `flow/spare_grid_eco2.tsv`.
Release 2.2 is commit `6619768`. Run 017 (`runs/017-release-2.2.rst`)
records the cause, the fix, the test,
the layout, its two whole sign-offs with `--record` (SIGNOFF PASS with 29
checks, the second after the test's last change), its own checks, four
further DRC draws (all passing) and the CI rehearsals.

## Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off's lock, sources and testbench checks of each release's
configuration (coverage and mutants on release 1.0's), the flow of release 1.0
through global placement with the placement gate and the floorplan check, the
layout of release 1.1 through its ECO stage, release 2.0's synthesis with
clock gates and placement, and the placement of releases 2.1 and 2.2 with the
placement gate and the floorplan check's spares items (release 2.1's bad case
too), with the equivalence of each stitched or routed netlist with its RTL,
the early sign-off of releases 1.0, 2.1 and 2.2, and every own check on its
bad case except those that need routed views. It builds what these share
first (release 1.0 to GDS, the patched sources, release 2.0's netlist) and
then runs six jobs side by side, printing the time of each. CI aims at 20
minutes, and meets it: a clean clone of `2cf8d64` with an empty HOME ran
`.ci/run` to exit 0 in 748 s (12.5 minutes) with nothing else on the
machine. The shared builds took 172 s and the six jobs then 348 to 576 s side
by side, the longest being release 1.0's configuration with coverage and
mutants. Beside a whole sign-off the same CI took 1,249 s (on `660495c`).

Each release builds by make from this checkout, to the same `final.def` as at
its release:

    make gds views-1.0        # release 1.0 (md5 a667f6e1), views in build/views_1.0
    make eco1-gds views-1.1   # release 1.1 (09dd17c0), ECO 1 on release 1.0's routed database
    make lp-gds views-2.0     # release 2.0 (a127a9c2), synthesis with clock gates
    make spare-gds views-2.1  # release 2.1 (8d4f1e6b), spare cells and chains by gate
    make eco2-gds views       # release 2.2 (9fb2dd41), ECO 2 laid out anew, views in build/views
    make signoff              # all five, their views, the whole sign-off of each compared with
                              # runs/signoff.csv, two at a time, the own checks on each layout and
                              # its views, and the abstracts compared (SIGNOFF_ARGS=--release for
                              # the release bars, which also draws release 2.2's DRC four more times)
    make check-cases          # every own check on its bad case, and the abstract comparison's
    make check-floorplan-spares check-floorplan-spares-case   # release 2.1's spares, and their bad case
    make check-floorplan-spares SPARE_FLOW=build/eco2/flow SPARE_GRID_FILE=flow/spare_grid_eco2.tsv
                              # release 2.2's spares
    make report-spares        # spares in reach of each unit, and their share of the utilization
    make own-checks-eco2      # the own checks on release 2.2 (own-checks, -eco1, -lp, -spare for the others)
    make eco2-report-gates    # clock gates against their registers, and hold buffers by class
    make eco2-spare-grid      # release 2.2's spare grid from the placements it rests on
    make power-breakdown      # power by group and unit of sign-off power runs (POWER_RUNS)
    make power-idle           # power with no traffic (IDLE_FLOW names the layout)
    make power-ungated        # release 2.0's enable bits without a gate, by class
    make picture-eco2         # doc/images/layout_eco2.png

`build/` may be a link to a scratch folder; everything in it is rebuilt from
the committed files, and a stage runs again only when the content of its
inputs changes.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD,
KLayout, Verilator, Python 3 and Tcl, the ASAP7 platform of
OpenROAD-flow-scripts (`FLOW_HOME`), and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs
each step.

## Still open or weak

- Release 2.2 meets release 2.0's power bound by 0.31 mW (80.89 mW against
  81.2 mW). The tree builder picks its own clustering, and two layouts of
  release 2.1 with the same chains drew 81.44 and 81.14 mW, most of it
  because one got 379 clock buffers and the other 288 (run 015); release
  2.2's has 277. `make spare-report-clock-leaves` traced that spread to the
  leaves at clock gates (141 against 64) and the trunk (21 against 8), though
  nearly every gate and register stood in the same place in both (run 016). A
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
  when they stop matching the synthesis log; release 2.2's synthesis (1,720
  gates) was not classed. Gating them needs an RTL change.
- ECO 2's test checks one clock phase of the reset against the switch clock
  (eight offsets), one shape of frame (M of 200 bytes from the frame's first
  beat, P of 20 bytes behind it, bus 0, way 1, distinct slots), and "nothing
  behind the PDU before its last copy" only as "P comes out only when every
  copy does", since copies and P retire by timeout in any order. P left out
  is accepted wherever the rule allows it. In the random reset runs the
  reference model bounds counter 3 loosely after a reset that cuts a
  multi-destination PDU, so the exact count is checked by the new test alone.
- Two mutants survive within the bars: 10 (the core clock controller's
  select stuck at 1 at its mux) and 100 (the unpacker's end-of-frame test
  stuck at 0), release 2.1's 10 and 99. Mutant 104, in ECO 2's fill item,
  survived the test's first version and is caught only by the four trials
  that stall the engine across the reset with copy 1 or 2 under way: even
  with the minimum 16 ns hold the fill item always left while the reset was
  still active (one core cycle before its end at the closest). The bench
  cannot see at the ports that the stall happened, P is always absent in the
  stalled trials, and counter 6 is only bounded there (1 to 4).
- The unpacker tells a PDU's copies from a new first pass by a one-bit epoch
  that flips at each switch reset. Two switch resets while an item read before
  the first is still in cycles 0 to 6 (a stall across both) would make that
  item's report look current, and its replay would rewind the FIFO to a
  cleared checkpoint. This is found by reading the RTL; no test reaches it,
  and ECO 2 does not change it.
- The spares serve a change of about 90 gates and 8 flops within 28 um of
  most registers, and of about 10 groups over the configuration unit. The
  link band has one group every 28 um, so a change in the link finds only a
  few gates at hand (its points lie within 30.7 um of a group). A change the
  size of ECO 1 (528 cells) or ECO 2 (59 registers and their logic) needs new
  base layers. The grid has 138 groups against the plan's 100 or so, because
  the channels beside the configuration unit hold two columns each. Each
  group's flop domains follow the placement they were written from, so a new
  netlist needs a grid of its own (`make eco2-spare-grid` for release 2.2).
- Release 2.2 has 5,481 hold buffers (release 2.1: 5,442, release 2.0:
  6,996). Of them 943 drive scan inputs (release 2.1: 1,223), 2,192
  functional D pins, 1,248 macro pins and 1,098 other logic (`make
  eco2-report-gates`). The scan-input buffers left are at the links between
  gates, where two branches of the tree meet.
- The tree builder is given the two roots, not the gated nets (review row P8,
  run 013). Each gate's place among its registers is reported, not judged.
- DRC runs the deck on the sign-off's sample of the die's 10 um windows (69
  of 345), not on the whole die; release 2.2's was drawn five times (run
  017). Markers in 14 or 15 rules that stock
  blocks break too are not judged by the sign-off.
- Release 2.2 was not taken through `make signoff` from a clean checkout:
  the last such run (run 016) covered releases 1.0 to 2.1. In the working
  tree all five layouts rebuilt to their `final.def` md5 after the make
  changes of this release, and release 2.2's sign-off and own checks ran
  there (run 017).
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

Closed in release 2.2: the copies of a multi-destination PDU across a switch
reset (ECO 2, its test in the resets run, the interface's row and the
specification's paragraph); release 2.2 laid out and signed off with its own
configuration (`mirandela_pre_eco2`, figures recorded) and its own checks;
its spare grid; five releases in `make signoff`; CI's jobs side by side with
the time of each, 12.5 minutes against the 20-minute aim. The documents now state what a switch reset drops and
counts, `clk_shift` in functional mode, the scan chains, the padded-PDU
count, the table clear, the closing beat and the start of the expiry timer.
The items closed by releases 1.0 to 2.1 are in the release history.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/`, `tb/` | the frozen RTL, macro models, the reference model and testbenches |
| `constraints/` | one SDC per mode and the flow's SDC |
| `flow/` | one script per layout stage with its settings, the spare grids, and the view scripts |
| `tools/` | the tool-specific make include, synthesis script, equivalence jobs and simulator runs |
| `scripts/` | the floorplan check, own checks, power scripts, reports and the layout picture |
| `signoff/` | the sign-off configuration of each release and the locked limits |
| `eco/`, `lp/`, `spare/` | the make rules of releases 1.1 (ECO 1 and its patches), 2.0, 2.1 and 2.2 (ECO 2 and its patches, in `eco/`) |
| `tests/cases/` | bad inputs on which each project check is seen to fail |
| `doc/`, `runs/` | documents and run records |
