# Mirandela-PRE

Mirandela-PRE is the PDU routing engine of a zonal gateway SoC. It takes
container frames from the Ethernet switch on a 128-bit AXI4-Stream at 625 MHz,
looks up every contained PDU in a two-way route table, and appends the PDU, or
signals cut out of it, to one of 24 open containers that go back to the switch
as frames. The fabric's 576-bit NoC link passes through the block on two
pipeline stages. The block is one flat level in ASAP7 at a 1.0 GHz core clock,
with nine SRAM macros, two clock controllers, clock gates on its register
enables and three modes (func, shift, capture).

![Release 2.1's routed layout, link band along the south edge, its 138 spare-cell groups in red](doc/images/layout_spare.png)

Release 2.1 is the hand-off base. It is release 2.0's function and netlist
(release 1.1's function with 1,739 clock gates), laid out anew in the same
outline with the same pins, with spare cells on a grid for later changes made
in metal alone and with the scan chains ordered by clock gate. The SoC top
keeps the abstract of releases 1.1 and 2.0.

The documents are in `doc/`: the specification, the ports and registers
(`interface.rst`), the floorplan and budgets (`floorplan.rst`), the review
table (`design_review.rst`), the integration notes (`integration.rst`) and the
release history (`release_history.rst`). Run records are in `runs/`.

## Targets and results

Figures of release 2.1 come from run 015 (`runs/015-release-2.1-layout.rst`):
the layout of commit `4e7817e` (`final.def` md5 `8d4f1e6b`), its whole
sign-off with `--record` and its own checks. The release run (run 016) rebuilt
the same layout from a clean checkout, and its sign-off matched those figures
(the record comparison, 21 items). Timing through the SRAMs rests on their
typical-only models with a 10% derate, so those paths and the macro power are
estimates.

| Target | Required | Release 2.1 | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, all modes | slack >= 0 | +75.7 ps func and capture, +692.7 ps shift | sign-off, slack (run 015) |
| Hold, SS, TT and FF, all modes | slack >= 0 | +27.4 ps at SS, +17.0 ps at TT, +9.2 ps at FF, every mode | sign-off, slack (run 015) |
| Uncertainty, port budgets, drivers, loads | as specified | met | sign-off, sdc (run 015) |
| Clock insertion, controller included, every mode | <= 350 ps | 310.6 ps clk_core, 227.1 ps clk_sw (func and capture); 296.9 and 212.4 ps in shift | own clock report (run 015) |
| Skew within a domain | <= 80 ps | 31.0 ps clk_core, 7.7 ps clk_sw; the latest gated and ungated registers within 3.4 ps of each other | own clock report (run 015) |
| Insertion, func against capture | <= 20 ps | 0.0 ps at every register | own clock report (run 015) |
| Clock-gating checks, both controllers and all 1,739 gates | slack >= 0 | gate enables: setup +94.3 ps at SS, hold +63.9 ps at FF; test enables held in func and shift, +1,907.3 ps in capture | own clock report (run 015) |
| Pulses per capture window | exactly 2 | 2 from the selected controller and 0 from the other, gated registers too, at zero delay and with the routed delays | own two-pulse simulation (run 015) |
| PDU route, FIFO read to container write | <= 12 cycles | 11 (one-beat PDU), 12 (252-byte PDU) | own latency check on the patched RTL (run 015) |
| SLVT share | <= 25% of cells | 0.93% (473 of 50,828) | own SLVT check (run 015) |
| Utilization | 48% at the frozen outline | 47.96% (release 1.0's floorplan, judged); 44.96% with the spares at release 2.1's spares stage, reported | own utilization check (run 015) |
| Outline, ports, pins, pin order | release 2.0's | equal | sign-off, frozen (run 015) |
| Static IR drop per rail | <= 2% | VDD 1.56%, VSS 1.25% | sign-off, ir (run 015) |
| Power on the workload at TT, traffic window | <= 81.2 mW (release 2.0's bound) | 81.14 mW (cells 27.31, macros 53.82); 65.83 mW with no traffic (`make power-idle`) | sign-off, power and goals (run 015) |
| Scan chains | 16, one domain each, within 10% | 15 x 886 to 887 on clk_core, 1 x 890 on clk_sw, each gate's registers in one run | own chain and shift checks (run 015) |
| Spare cells | about 100 groups, 14 um (10 um over the configuration unit), 16 um reach | 138 groups; farthest point 14.88 um, farthest register 13.66 um from a flop of its domain | floorplan check (run 015) |
| Hold buffers on scan inputs | about half of release 2.0's 3,284 or fewer | 1,223 | `make spare-report-gates` (run 015) |
| Ingress rate, workload | >= 80 Gb/s | 80.0 Gb/s in, 80.0 Gb/s out | sign-off, bench (run 015) |
| Testbench | 12 runs | 12 pass; coverage and mutants within the bars | sign-off, bench, coverage, mutants (run 015) |
| Hand-off views against the layout | as the views check states | 93 items pass; LEF equal to release 2.0's pin by pin | own views check, `make compare-abstracts` (run 015) |
| DRC, LVS, routing on M1 to M7 | clean | 0 router violations, shorts or opens; DRC passes on the sign-off's sample of 69 of the die's 345 10 um windows; LVS passes | sign-off (run 015) |
| Placed instances | about 48,000 (estimate) | 50,828 at 24 containers, the spares included | sign-off, placement (run 015) |

## Release 2.1

Release 2.1 is built by `make spare-gds` (rules in `spare/spare.mk`) and
signed off by `signoff/mirandela_pre_spare.toml`, which includes release
2.0's locked limits, points at the patched RTL and testbench, keeps ports,
pins, pin order and outline frozen against release 2.0's routed DEF and has
release 2.0's power bound as its goal. Run 015
(`runs/015-release-2.1-layout.rst`) records how the layout was made: release
2.0's shift paths, the spare trial on release 2.0's placement, four layouts
and the power of the spares measured apart, and the whole sign-off of the
last with `--record` (`final.def` md5 `8d4f1e6b`, SIGNOFF PASS with 29
checks). Release 2.1 is commit `b0edcc0`. Its release run (run 016,
`runs/016-release-2.1.rst`), a clean checkout of that commit with an empty
`build/` and HOME running `make signoff SIGNOFF_ARGS=--release` as one
command, rebuilt all four layouts to the same md5 (`a667f6e1`, `09dd17c0`,
`a127a9c2`, `8d4f1e6b`) and gave SIGNOFF PASS with the release bars for all
four configurations (release 2.1 with 30 checks, its frozen table, power goal
and record comparison among them). Every own check passed on the four
layouts and their views, as did the spares check on the routed layout,
release 2.1's DRC on four further draws of sampled windows (0 violations in
each) and the LEF comparison; `make check-cases` then saw every own check
fail its bad case.

The spares stage places 138 groups as fixed cells before global placement,
from `flow/spare_grid.tsv`, which `make spare-grid` writes from release 2.0's
placement. The stitch orders the chains by clock gate (`SCAN_ORDER=gate`).
`make check-floorplan-spares` holds the groups to the grid, their mix, names,
tie nets, clocks and reach, and `make report-spares` gives the spares in
reach of each unit. The floorplan document gives the grid and the chain order
with their measured figures, the integration notes what changes at the SoC
top (nothing in the abstract; the timing models, power and current, and the
spare cells), and the release history what releases 1.0 to 2.0 were.

## Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off's lock, sources and testbench checks of each release's
configuration (coverage and mutants on release 1.0's), the flow of release 1.0
through global placement with the placement gate and the floorplan check, the
layout of release 1.1 through its ECO stage, release 2.0's synthesis with
clock gates and placement, and release 2.1's placement with the placement gate
and the floorplan check's spare items and bad case, with the equivalence of
each stitched or routed netlist with its RTL, and every own check on its bad
case except those that need routed views. CI's run of
`.ci/run` on `fc57411` passed in 2,675 s (44.6 minutes). A clean clone of
`0e96cc2` (release 2.1 and its record) with an empty HOME ran `.ci/run` to
exit 0 in 3,387 s (56.5 minutes), over the aim of about 45.

Each release builds by make from this checkout, to the same `final.def` as at
its release:

    make gds views-1.0       # release 1.0 (md5 a667f6e1), views in build/views_1.0
    make eco1-gds views-1.1  # release 1.1 (09dd17c0), ECO 1 on release 1.0's routed database
    make lp-gds views-2.0    # release 2.0 (a127a9c2), synthesis with clock gates
    make spare-gds views     # release 2.1 (8d4f1e6b), spare cells and chains by gate, views in build/views
    make signoff             # all four, their views, the whole sign-off of each compared with
                             # runs/signoff.csv, two at a time, the own checks on each layout and
                             # its views, and the abstracts compared (SIGNOFF_ARGS=--release for
                             # the release bars, which also draws release 2.1's DRC four more times)
    make check-cases         # every own check on its bad case, and the abstract comparison's
    make check-floorplan-spares check-floorplan-spares-case   # release 2.1's spares, and their bad case
    make report-spares       # spares in reach of each unit, and their share of the utilization
    make own-checks-spare    # the own checks on release 2.1 (own-checks, -eco1, -lp for the others)
    make spare-report-gates  # clock gates against their registers, and hold buffers by class
    make power-breakdown     # power by group and unit of sign-off power runs (POWER_RUNS)
    make power-idle          # power with no traffic (IDLE_FLOW names the layout)
    make power-ungated       # release 2.0's enable bits without a gate, by class
    make picture-spare       # doc/images/layout_spare.png

`build/` may be a link to a scratch folder; everything in it is rebuilt from
the committed files, and a stage runs again only when the content of its
inputs changes.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD,
KLayout, Verilator, Python 3 and Tcl, the ASAP7 platform of
OpenROAD-flow-scripts (`FLOW_HOME`), and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs
each step.

## Still open or weak

- CI took 56.5 minutes in its last rehearsal (clean clone of `0e96cc2`),
  over the aim of about 45; the run before it took 44.6.
- Release 2.1 meets release 2.0's power bound by 0.06 mW (81.14 mW against
  81.2 mW). Two layouts with the same chains (run 015) drew 81.44 and 81.14 mW,
  most of it because the tree builder gave one 379 clock buffers and the other
  288, so the margin is smaller than that spread. `make
  spare-report-clock-leaves` places the spread: both trees have the same 190
  leaves at registers, but one got 141 leaves at clock gates (median 13
  gates each) and the other 64 (median 31), and 21 against 8 trunk buffers,
  though 1,657 of the 1,739 gates and 12,945 of the 14,052 registers stood in
  the same place in both and none more than 3.6 um apart (run 016). The tree builder picks that
  clustering itself; a fixed `-sink_clustering_size` or
  `-sink_clustering_max_diameter` for the gates' leaves is the next thing to
  try, and was not tried. 263 of release 2.0's gates stay open
  with no traffic, and 2,835
  gated bits sit behind enables that are high more than half the time in the
  traffic window (run 013). Narrowing those enables needs an RTL change.
- Of the 908 register bits that load under an enable but got no gate, 390
  take their enable straight from `s_axis_tvalid` or `m_axis_tready`, which
  synthesis counts as untimed, and 38 are in sets under four bits. Synthesis
  counts none of the other 480: 310 kept `core_reset` as a synchronous reset
  beside their enable, 164 in the FIFOs' switch side take their enable from a
  stream handshake input and have a synchronous set or clear, and 6 are the
  clock controllers' step counters on the exception list. `make power-ungated`
  prints these classes and fails when they stop matching the synthesis log.
  Gating them needs an RTL change (a registered handshake, or the reset moved
  into the enable). Which of the two uncounted classes a bit is in rests on
  the register's form in the RTL, not on a statement of synthesis.
- The spares serve a change of about 90 gates and 8 flops within 28 um of
  most registers, and of about 10 groups over the configuration unit. The
  link band has one group every 28 um, so a change in the link finds only a
  few gates at hand (its points lie within 30.7 um of a group). A change the
  size of ECO 1 (528 cells) needs new base layers. The grid has 138 groups
  against the plan's 100 or so, because the channels beside the configuration
  unit hold two columns each.
- Release 2.1 has 5,442 hold buffers (release 2.0: 6,996, release 1.1:
  4,243). Of them 1,223 drive scan inputs (3,284), 1,998 functional D pins,
  840 macro pins and 1,381 other logic (`make
  spare-report-gates`). The scan-input buffers left are at the links
  between gates, where two branches of the tree meet.
- The tree builder is given the two roots, not the gated nets (review row P8,
  run 013). Each gate's place among its registers is reported, not judged.
- DRC runs the deck on the sign-off's sample of the die's 10 um windows (69
  of 345), not on the whole die; release 2.1's was drawn five times at its
  release. Markers in 14 or 15 rules that stock blocks break too are not
  judged by the sign-off.
- Release 1.1's setup slack at SS is +19.4 ps against release 1.0's
  +40.4 ps, and the ECO stage holds every old net as a special net while it
  routes the patch, which leans on the router treating special nets as fixed.
- The placed design has about 50,000 instances against the first estimate of
  48,000 at 24 containers, the lowest count accepted.
- Three mutants survive within the bars (10, 99 and 108), and six hand-made
  mutants of the FIFO reset logic were not tried again after the resets run's
  last case (release history). The reference model can misassign a frame
  after a switch reset that leaves PDUs uncertain, and accepts either outcome
  for a timeout written within about 30 ns of the old expiry.
- The route latency limit is counted with the FIFO handing over one beat per
  core cycle (review row R21), and the stress run's rule rate (0.998 per
  cycle) passes inside the testbench's four-beat allowance.
- The delayed two-pulse simulation cannot show a glitch shorter than a cell's
  delay, entering test mode from functional mode is neither timed nor
  simulated, and in capture mode a `scan_en` arriving more than about 9.6 ns
  after a rising clk_shift edge would pass the timing model and miss at the
  mux. The 4 ns port budget leaves 5.6 ns before that.
- The power scripts take the synthesis log's gating summary through a helper
  in `tools/`. The spare grid is written from release 2.0's placement and the
  floorplan's channels, so a new floorplan needs `make spare-grid` and a look
  at where the configuration unit lands.

Closed in release 2.1: the shift paths of release 2.0 read before repair, and
the chains ordered by clock gate (scan-input hold buffers 3,284 to 1,223);
the spare trial on release 2.0's placement through the sign-off's structure,
design, equiv, rtl and lvs checks; spare groups on the grid with the
floorplan check's spares items and their bad case, on the stitched and the
routed layout, and the spare report by unit; the spares' power and the hold
buffers' measured apart; the configuration `mirandela_pre_spare` with its
figures recorded; four releases in `make signoff`; `EQUIV_DIR` in place of
the tool's name; DRC's sampling stated; the 908 ungated enable bits by
class; review rows S1 to S17; the release run of all four releases from a
clean checkout (run 016). The items closed by releases 1.0 to 2.0 are in the
release history.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/`, `tb/` | the frozen RTL, macro models, the reference model and testbenches |
| `constraints/` | one SDC per mode and the flow's SDC |
| `flow/` | one script per layout stage with its settings, the spare grid, and the view scripts |
| `tools/` | the tool-specific make include, synthesis script, equivalence jobs and simulator runs |
| `scripts/` | the floorplan check, own checks, power scripts, reports and the layout picture |
| `signoff/` | the sign-off configuration of each release and the locked limits |
| `eco/`, `lp/`, `spare/` | the make rules of releases 1.1 (ECO 1 and its patches), 2.0 and 2.1 |
| `tests/cases/` | bad inputs on which each project check is seen to fail |
| `doc/`, `runs/` | documents and run records |
