# Mirandela-PRE

Mirandela-PRE is the PDU routing engine of a zonal gateway SoC. It takes
container frames from the Ethernet switch on a 128-bit AXI4-Stream at 625 MHz,
looks up every contained PDU in a two-way route table, and appends the PDU, or
signals cut out of it, to one of 24 open containers that go back to the switch
as frames. The fabric's 576-bit NoC link passes through the block on two
pipeline stages. The block is one flat level in ASAP7 at a 1.0 GHz core clock,
with nine SRAM macros, two clock controllers and three modes (func, shift,
capture).

![Routed layout: link band along the south edge, banks at the east end](doc/images/layout.png)

The documents are in `doc/`: the specification (`specification.rst`), the
ports and registers (`interface.rst`), the floorplan and budgets
(`floorplan.rst`), the review table (`design_review.rst`) and the integration
notes (`integration.rst`). Run records are in `runs/`, with excerpts of the
sign-off's worst paths in `runs/reports/`.

## Release 1.0

Release 1.0 is commit `ac21dc5`, with the RTL frozen at `19c8ea6`. A clean
checkout of it ran `make signoff SIGNOFF_ARGS=--release` (synthesis, the flow
to GDS, the views, the whole sign-off with the release bars compared with
`runs/signoff.csv`, then the own checks) and `make check-cases`. The result
is run 009 (`runs/009-release.rst`): SIGNOFF PASS with the release bars (29
checks passed, the lock and the record among them; frozen, antenna, rebuilt,
levels and faults not applicable), all nine own checks passed on the same
layout and views, and every own check failed its bad case. The pending list
is empty. Since run 008 the layout has not changed (`final.def` md5
`a667f6e1`); the testbench, the own checks and the views have.

## Release 1.1

Release 1.1 is release 1.0 plus ECO 1, a read-and-clear command for the event
counters (opcode 4 on table 4, specified in `doc/specification.rst` and
`doc/interface.rst`), made as a functional ECO on release 1.0's routed
database.

Release 1.1 is commit `ded9c2d` (run 011,
`runs/011-release-1.1.rst`). A clean checkout built both layouts from the RTL
(release 1.0's came out the same as before, `final.def` md5 `a667f6e1`;
release 1.1's is `09dd17c0`), and the whole sign-off of each configuration
with the release bars (the steps of `make signoff SIGNOFF_ARGS=--release`,
run one at a time after the ECO's figures were recorded in a run of their
own, since the sign-off records nothing in a release run) gave SIGNOFF PASS: 29 checks for release 1.0 and 30
for ECO 1 (`mirandela_pre_eco1`), the lock, frozen, goals and record among
them. All nine own checks passed on both layouts and their views, and every
own check failed its bad case. The pending list is empty. Setup at SS is
+19.4 ps (release 1.0: +40.4 ps), hold at FF +8.2 ps, power 89.5 mW and
static drop VDD 1.56%, VSS 1.41%, as in release 1.0.

ECO 1 leaves the frozen `rtl/` and `tb/` as they are: `eco/eco1_rtl.patch`
and `eco/eco1_tb.patch` are applied by make to a copy in `build/eco1/src`,
`flow/eco_patch.py` makes the logic patch from the release netlist and the
resynthesized one, `flow/eco1.tcl` applies it on the routed database, and
`signoff/mirandela_pre_eco1.toml` signs it off with the same locked limits,
a `[frozen]` table and goals on the cells added and nets rerouted. Run 010
(`runs/010-eco1.rst`) records the first trials, run 011
(`runs/011-release-1.1.rst`) the patch that closed timing, the stage that
keeps the old wires, and the release run.

![ECO 1's routed layout with the patch's 527 new gates in red](doc/images/layout_eco1.png)

The patch is 528 cells: one gate in the unpacker's opcode decode takes
read-and-clear as a counter read (4 cells), the container manager replies to
it (6 cells, with the added register), and the configuration unit clears
each counter at the early inputs of its D gates (518 cells). It is proved
equal to the patched RTL, before and after the layout stage. The stage adds
no buffer, moves no old cell and no old wire, and swaps the threshold of
four old cells; the patch's nets are routed while every other net is held.

Each release builds by make from this checkout: `make gds views-1.0` builds
release 1.0 exactly (`final.def` md5 `a667f6e1`), `make eco1-gds views-1.1`
builds release 1.1 on top of it (`09dd17c0`) and `make lp-gds views` builds
release 2.0 (`a127a9c2`), each rebuilt so in run 014's clean checkout. `make
signoff` builds all three, signs off each and runs the own checks on each
layout (`own-checks`, `own-checks-eco1`, `own-checks-lp`).

`make views` delivers the hand-off views into `build/views/` from the newest
database (release 2.0's; `make views-1.1` and `make views-1.0` write the older
releases' into `build/views_1.1/` and `build/views_1.0/`): the GDS, the LEF,
a Liberty timing model for each mode (func, shift, capture) and corner
(slow, typical, fast), the SDC of each mode, the routed netlist, its SPEF and
the scan chain description. `make check-views` reads every one of them back
against the routed layout. `doc/integration.rst` tells the SoC top how to
place, power, connect, time and test the block.

## Release 2.0

Release 2.0 is release 1.1's function with clock gates for power. Synthesis
turns register enables into the library's integrated clock gates, with
`scan_en` on every gate's test enable, and the block is laid out anew in
release 1.1's outline with its pins, so the SoC top keeps release 1.1's
abstract. Releases 1.0 and 1.1 stay as they were.

![Release 2.0's routed layout with its 1,739 clock gates in red](doc/images/layout_lp.png)

Release 2.0 is commit `e2f1e8a` (run 014, `runs/014-release-2.0.rst`). A
clean checkout of it ran `make signoff SIGNOFF_ARGS=--release` as one
command: it built all three releases (release 1.0 `final.def` md5
`a667f6e1`, release 1.1 `09dd17c0`, release 2.0 `a127a9c2`, each as before),
signed off each with the release bars (SIGNOFF PASS for `mirandela_pre`, 29
checks, `mirandela_pre_eco1`, 30, and `mirandela_pre_lp`, 30, the lock,
frozen, goals and record among them), ran all nine own checks on the three
layouts and their views, which passed, and found release 2.0's LEF equal to
release 1.1's pin by pin. `make check-cases` saw every own check fail its bad
case. The pending list is empty.

Release 2.0 is built by `make lp-gds` (rules in `lp/lp.mk`) and signed off by
`signoff/mirandela_pre_lp.toml`, which includes the locked limits of release
2.0 (release 1.0's targets, with the power check's window set to the
workload's traffic), keeps ports, pins, pin order and outline frozen against
release 1.1's routed DEF, and has the power bound as its goal. Run 012
(`runs/012-power-baseline.rst`) measured release 1.1 in that window and
derived the bound, run 013 (`runs/013-release-2.0-layout.rst`) records how
the layout was made, with its whole sign-off with `--record`, and run 014
the release.

| Figure | Release 1.1 | Release 2.0 | Source |
|---|---|---|---|
| Power on the workload at TT, traffic window | 90.33 mW (cells 36.50, macros 53.83) | 80.55 mW (cells 26.74, macros 53.81) | sign-off, power; goal 81.2 mW |
| Power with no traffic, clocks running | 78.09 mW | 65.27 mW | `make power-idle` |
| Clock gates, gated register bits | none | 1,739 gates, 11,601 of 14,052 bits | synthesis |
| Synthesized cells, placed instances | 54,305, 64,732 | 38,355, 50,267 | synthesis, sign-off placement |
| Setup at SS, func and capture | +19.4 ps | +42.9 ps | sign-off, slack |
| Hold at SS, TT, FF | +28.6, +15.9, +8.2 ps | +25.9, +16.6, +8.9 ps | sign-off, slack |
| Insertion clk_core, clk_sw (func) | 257.6, 219.8 ps | 303.6, 236.7 ps | own clock report |
| Skew clk_core, clk_sw | 18.8, 12.5 ps | 25.9, 9.1 ps | own clock report |
| Gate enables: setup at SS, hold at FF | none | +40.3 ps, +63.9 ps | own clock report |
| Hold buffers | 4,243 | 6,996 | `make lp-report-gates` |
| Static IR drop, VDD and VSS | 1.56%, 1.41% | 1.56%, 1.47% | sign-off, ir |
| SLVT share | 0.80% | 0.89% (449 of 50,267) | own SLVT check |
| Utilization | 47.96% (judged, release 1.0) | 44.25% (reported) | own utilization check |

CI (`make ci`, through `.ci/run`) passed in a clean clone with an empty HOME
in 37 minutes on commit `e2f1e8a`, beside the release run's builds and
sign-offs, with all three configurations' lock, sources and testbench checks
and release 2.0's synthesis, placement gate and placed-netlist equivalence.

The cells draw 26.7% less than release 1.1's in the traffic window, against
the quarter asked for. The figures are run 014's; the own clock report's
use the sign-off's extraction. Gated and ungated registers of a domain end
within 3 ps of each other in every mode.

## Targets and results

Figures come from run 009 on a clean checkout of `ac21dc5` (release 1.0),
unless a row names another source. Release 1.1's figures, from run 011, are
in that run's before-and-after table; they meet every target below, setup
with +19.4 ps at SS. Timing through the SRAMs rests on their typical-only
models with a 10% derate, so those paths and the macro power are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, all modes | slack >= 0 | +40.4 ps func and capture, +723.8 ps shift | sign-off, slack |
| Hold, SS and FF, all modes | slack >= 0 | +28.6 ps at SS, +8.2 ps at FF, every mode | sign-off, slack |
| Uncertainty, port budgets, drivers, loads | as specified | met | sign-off, sdc |
| Clock insertion, controller included, every mode | <= 350 ps | 257.6 ps clk_core, 220.0 ps clk_sw (SS, late); per mode below | own clock report |
| Skew within a domain | <= 80 ps | 18.7 ps clk_core, 12.5 ps clk_sw | own clock report |
| Insertion, func against capture | <= 20 ps | 0.0 ps at every register | own clock report |
| Clock-gating checks of both controllers, all modes, SS and FF | slack >= 0 | select at the mux: setup 4,594.0 ps, hold 27.7 ps (FF); gate enable: setup 820.0 ps, hold 46.5 ps (FF), held open in func | own clock report |
| Pulses per capture window | exactly 2 | 2 from the selected controller and 0 from the other in 7 windows, at zero delay and with the routed SS and FF delays | own two-pulse simulation |
| PDU route, FIFO read to container write, uncontended | <= 12 cycles | 11 (one-beat PDU), 12 (252-byte PDU spanning two FIFO beats); a signal rule reaches its reservation in 11 | own latency check on the RTL |
| SLVT share | <= 25% of cells | 0.80% (515 of 64,207) | own SLVT check |
| Starting utilization | 48% | 47.96% | own utilization check |
| Outline | 227.232 x 142.020 um | 32,271.5 um2 | sign-off, goals |
| Static IR drop per rail | <= 2% | VDD 1.56%, VSS 1.41% | sign-off, ir |
| Scan chains | 16, one domain each, within 10% | 15 x 877 to 878 on clk_core, 1 x 860 on clk_sw | own chain and shift checks |
| Ingress rate, workload | >= 80 Gb/s | 80.0 Gb/s in, 80.0 Gb/s out | bench, `+test=workload` |
| Per-cycle rates at equal clock periods | 1 beat and 1 rule per cycle | 1.000 beats, 0.998 rules (4,320 in 4,330 cycles) | bench, `+test=stress` |
| Testbench | 12 runs | 12 pass; 99.74% of lines, 99.23% of branches; 29 of 30 and 18 of 20 control mutants caught (27 and 15 before) | sign-off, bench, coverage, mutants |
| Hand-off views against the layout | as the views check states | 93 items pass: 1,520 LEF pins within 5 nm of the DEF, M1 to M8 obstructed over the die and M9 clear of the supply straps, 1,522 GDS pin shapes and labels, 3 SDCs with no empty query, 9 models within 6.5 ps of the flat design at every budgeted port and 0.2 ps of its insertion | own views check |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | sign-off |
| Placed instances | about 48,000 (estimate) | 64,207 at 24 containers, the lowest count accepted | sign-off, placement |

Clock insertion and skew at SS with the late derate, from the own clock
report of run 009:

| Mode | Clock at the registers | Insertion | Skew |
|---|---|---|---|
| func | clk_core | 257.6 ps | 18.7 ps |
| func | clk_sw | 220.0 ps | 12.5 ps |
| capture | clk_core | 257.6 ps | 18.7 ps |
| capture | clk_sw | 220.0 ps | 12.5 ps |
| shift | clk_shift at the clk_core registers | 243.6 ps | 18.7 ps |
| shift | clk_shift at the clk_sw registers | 205.3 ps | 12.5 ps |

## Still open or weak

- Release 2.0 meets its power bound by 0.65 mW (80.55 against 81.2 mW).
  263 gates, 1,726 bits, stay open with no traffic, and 2,835 gated bits sit
  behind enables that are high more than half the time in the traffic
  window. Narrowing those enables needs an RTL change; they are listed in
  run 013 for a later release.
- 478 register bits of release 2.0 load under an enable but got no gate, and
  synthesis names only 430 such bits (late, untimed or in small sets). The
  rest are not explained bit by bit.
- The tree builder is given the two roots, not the gated nets: given the
  gated nets, it built a separate tree behind each gate and balanced none of
  them (145 ps of skew, run 013). Given the roots, it balances every
  register through its gate, and each gate is sized for its load.
- Release 2.0 has 6,996 hold buffers against release 1.1's 4,243, most of the
  increase on scan paths into gated registers.
- Each gate's place among its registers is reported by `make
  lp-report-gates` (median 2.0 um from their centre, the farthest 34.1 um),
  not judged.
- Release 1.1's setup slack at SS is +19.4 ps against release 1.0's
  +40.4 ps, on the same counter carry. The counters' clear gates load nets
  that the carry network shares; keeping them off those nets put about 170
  bits back to a gate behind the carry, which was worse.
- The ECO stage holds every old net as a special net while it routes the
  patch's nets. That keeps the old wires, but it leans on the router treating
  special nets as fixed, which no option of the router states.

- The placed design has 64,207 instances against the planned 48,000, at the
  lowest container count accepted (24). The per-slot state (tail rows, frame
  records, block lists) is what costs the size.
- Three mutants survive within the bars. Mutant 10 (the core mux's clk_shift
  term stuck on) changes the clock only if the select rises while the gated
  functional clock is high, which no legal tester sequence does at zero
  delay. Mutants 99 (the unpacker's end-of-frame offset) and 108 (a
  pipeline flag in the container manager during reset) are believed to
  change no output, by reading the RTL, but no proof finished. Six hand-made
  mutants of the FIFO reset logic, among them an egress pointer reset one
  cycle after the reset instead of three and an egress fetch during reset,
  passed the resets run before its last case was added. They were not tried
  again, and whether they only remove margin is not proven.
- The route latency limit is counted with the FIFO handing over one beat per
  core cycle. At the 1.6 ns switch clock a 252-byte PDU at the start of a
  frame shows 13 cycles from its first read, because its second beat has not
  arrived yet (review row R21). A signal route writes its first row 14
  cycles after its read; the limit applies to PDU routes.
- The stress run's rule rate (0.998 per cycle) passes inside the testbench's
  four-beat allowance for the FIFO crossing.
- The reference model can misassign a frame after a switch reset that leaves
  PDUs uncertain, when an uncertain PDU has the same bytes as a later one.
  It was seen at seed 15 of an earlier form of the reset runs, with the
  design's frames right. The present resets run passed seeds 2 to 25 before
  its last case was added, but the weakness remains: a fix needs the model to
  backtrack across frames.
- For a timeout written within about 30 ns of the old expiry, the reference
  model accepts either outcome; the timeout run's sweep checks that the
  outcome switches exactly once across that window.
- The delayed two-pulse simulation has inertial delays, so a glitch shorter
  than a cell's delay cannot show there; the gating checks cover the timing
  that keeps such glitches out. Entering test mode from functional mode,
  asynchronously, is neither timed nor simulated. The select's hold at the
  mux has 27.7 ps at FF.
- In capture mode the timing model does not see the path from the select
  latch to the clock mux, so a `scan_en` arriving more than about 9.6 ns
  after a rising clk_shift edge would pass the model and miss at the mux by
  up to about 95 ps. The 4 ns port budget leaves 5.6 ns before that.

Closed in release 2.0: release 1.1's power by
group, unit and enable in the whole run, the traffic window and with no
traffic, and the bound derived from it (run 012); synthesis with clock gates
on `scan_en`, proved equal to the patched RTL; the layout in release 1.1's
outline and pins with the tree balanced through the gates and each gate
sized for its load; the whole sign-off with `--record`, its power goal met
(run 013); the own checks through the gates with their new bad cases; the
power scripts; the views, their check and the abstract comparison; the review
rows P1 to P12; CI and `make signoff` for three releases; the release run
(run 014).

Closed in release 1.1: the specification and interface of read-and-clear
(reviewed, R22 to R27, each with a directed test), the RTL and testbench
patches with coverage and mutants on the patched RTL, the ECO's sign-off
configuration with its frozen table and goals, logic patch (528 cells),
layout stage, views and equivalence proofs, the ECO's timing (every slack
item at every mode and corner), the own checks on either layout with the
clock report timed by the layout tool, the hold-padding finding of the
release ECO stage, the measured floorplan document, and the release run.

Closed in release 1.0: the specification, the reference model and the
testbench (12 runs, test mode and every reset crossing cycle included), the
full RTL at 24 containers, constraints for the three modes, the flow from
synthesis to GDS with the hand-off views and their check, the placement gate,
equivalence of the synthesized and placed netlists, the nine own checks with
their bad cases, the integration notes, and the release run.

## RTL freeze

The RTL is frozen at `19c8ea6` with 24 containers: 54,239 synthesized cells
(14,067 registers), 64,207 placed instances, and an outline of 227.232 x
142.020 um (32,271 um2) with a core of 222.912 x 137.700 um at 47.96%
utilization. The outline is fixed in `flow/settings.tcl` and is a goal of the
locked limits. The specification gives the derivation.

The block is one flat level, so flat timing across a hierarchy does not apply.
No SDC limits the slew on clock paths, so no own clock-slew check runs; the
sign-off's clock-pin slew bar (60 ps at TT) applies.

## Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs, for release 1.0's configuration, the lock, sources, testbench,
coverage and mutants checks of the sign-off command, synthesis, the flow
through global placement with its gate, equivalence of the stitched netlist,
the early sign-off on the placed DEF, the floorplan check and every own
check on its bad case except the views check and the abstract comparison,
whose cases need the routed views. For ECO 1's configuration it runs the
lock, sources and testbench checks on the patched copy, builds the release
layout through the ECO stage and proves the ECO's routed netlist equal to the
patched RTL. A patch that no longer applies or an ECO that no longer builds
fails it. For release 2.0's configuration it runs the lock, sources and
testbench checks, synthesis with clock gates, the flow through placement with
the placement gate, and equivalence of the stitched netlist with its gates.
The CI time is given in the release 2.0 section.

    make gds views-1.0      # release 1.0: netlist to routed GDS and its views in build/views_1.0
    make eco1-gds views-1.1 # release 1.1: ECO 1 on the routed release 1.0 database, views in build/views_1.1
    make lp-gds views       # release 2.0: synthesis with clock gates, the flow to GDS, views in build/views
    make signoff            # all three, then the whole sign-off of each, compared with
                            # runs/signoff.csv, the own checks on each layout and its views, and
                            # the abstracts of 1.1 and 2.0 compared (SIGNOFF_ARGS=--release for
                            # the release bars; ECO1_SIGNOFF_ARGS and LP_SIGNOFF_ARGS for one
                            # configuration's run alone, such as --record)
    make picture-eco1       # doc/images/layout_eco1.png, the ECO's layout with its new cells marked
    make picture-lp         # doc/images/layout_lp.png, release 2.0's layout with its clock gates marked
    make own-checks         # the project's own checks on release 1.0's layout and views
    make own-checks-eco1    # the same on release 1.1's layout, its views and the patched RTL
    make own-checks-lp      # the same on release 2.0's layout and views
    make check-cases        # every own check on its bad case, and the abstract comparison's
    make compare-abstracts  # release 2.0's LEF against release 1.1's, pin by pin
    make lp-report-gates    # release 2.0's gates against their registers, hold buffers, macro clocks
    make power-breakdown    # power by group and unit of sign-off power runs (POWER_RUNS)
    make power-idle         # power with no traffic (IDLE_FLOW=build/lp/flow for release 2.0)
    make power-enables      # release 2.0's registers by enable and each enable's duty
    make power-cases        # each power script on its bad case

`build/` may be a link to a scratch folder; everything in it is rebuilt from
the committed files. A stage runs again only when the content of its inputs
changes.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD,
KLayout, Verilator, Python 3 and Tcl, the ASAP7 platform of
OpenROAD-flow-scripts (`FLOW_HOME`), and the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, which also says which tool
runs each step.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | the RTL, one module per file, and simulation models of the three macro types |
| `tb/` | the reference model, the self-checking testbench and the route latency bench with its probe |
| `constraints/` | one SDC per mode and the flow's SDC, built from files by clock and interface |
| `flow/` | one script per layout stage, with settings by stage, and the view scripts |
| `tools/` | the tool-specific make include, synthesis script, equivalence job and simulator runs |
| `scripts/` | the floorplan check, the own sign-off checks, the abstract comparison, the gate report, the report excerpts and the layout picture |
| `signoff/` | the sign-off configuration of each release and the locked limits |
| `tests/cases/` | bad inputs on which each project check is seen to fail |
| `eco/` | ECO 1: the RTL and testbench patches, its design file, its make rules and the generator of its frozen exceptions and goals |
| `lp/` | release 2.0: the make rules that synthesize release 1.1's function with clock gates and lay it out in release 1.1's outline and pins |
| `scripts/power/` | the power breakdown, registers by enable, idle power and Liberty clock energies |
| `doc/`, `runs/` | documents and run records |
