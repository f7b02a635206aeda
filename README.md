# Mirandela-PRE

Mirandela-PRE is the PDU routing engine of a zonal gateway SoC. It takes
container frames from the Ethernet switch on a 128-bit AXI4-Stream at 625 MHz,
looks up every contained PDU in a two-way route table, and appends the PDU, or
signals cut out of it, to one of 24 open containers that go back to the switch
as frames. The fabric's 576-bit NoC link passes through the block on two
pipeline stages. The block is one flat level in ASAP7 at a 1.0 GHz core clock,
with nine SRAM macros, two clock controllers and three modes (func, shift,
capture).

![Placed layout: link band along the south edge, banks at the east end](doc/images/placement.png)

The documents are in `doc/`: the specification (`specification.rst`), the
ports and registers (`interface.rst`), the floorplan and budgets
(`floorplan.rst`), the review table (`design_review.rst`) and the integration
notes (`integration.rst`). Run records are in `runs/`.

## Targets and results

Figures come from a clean checkout of commit `0f1fe50` (RTL frozen at
`19c8ea6`, netlist md5 `00e915d9`): `make gds views`, then sign-off run 008
(`signoff run signoff/mirandela_pre.toml --record`), then `make own-checks`
on that layout (run record `runs/008-signoff-pass.rst`). Timing through the SRAMs rests on their typical-only models
with a 10% derate, so those paths and the macro power are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, all modes | slack >= 0 | +40.4 ps func and capture, +723.8 ps shift | sign-off 008, slack |
| Hold, SS and FF, all modes | slack >= 0 | +28.6 ps at SS, +8.2 ps at FF, every mode | sign-off 008, slack |
| Uncertainty, port budgets, drivers, loads | as specified | met | sign-off 008, sdc |
| Clock insertion, controller included, every mode | <= 350 ps | clk_core 257.6 ps, clk_sw 220.0 ps (SS, late, func) | own clock report |
| Skew within a domain | <= 80 ps | clk_core 18.7 ps, clk_sw 12.5 ps | own clock report |
| Insertion, func against capture | <= 20 ps | 0.0 ps | own clock report |
| Pulses per capture window | exactly 2 | 2 from the selected controller, 0 from the other, 7 windows | own two-pulse simulation of the routed netlist |
| SLVT share | <= 25% of cells | 0.80% (515 of 64,207) | own SLVT check |
| Starting utilization | 48% | 47.96% | own utilization check |
| Static IR drop per rail | <= 2% | VDD 1.56%, VSS 1.41% | sign-off 008, ir |
| Scan chains | 16, one domain each, within 10% | 15 x 877 to 878 on clk_core, 1 x 860 on clk_sw | own chain and shift checks |
| Ingress rate, workload | >= 80 Gb/s | 80.0 Gb/s in, 80.0 Gb/s out | bench, `+test=workload` |
| Per-cycle rates at equal clock periods | 1 beat and 1 rule per cycle | 1.000 beats, 0.998 rules (4,320 in 4,330 cycles) | bench, `+test=stress` |
| PDU route, FIFO read to container write | <= 12 cycles | 11 cycles by the pipeline table (not measured by a test) | specification |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | sign-off 008 |
| Placed instances | about 48,000 (estimate) | 64,207 at 24 containers, the lowest count accepted | sign-off 008, placement |

## Status

The design is **signed off**: sign-off run 008 gave SIGNOFF PASS with 28
checks passed (frozen, antenna, rebuilt, levels, faults and record not
applicable), and every own check passed on the same layout. The pending list
is empty. The first whole run (006) had failed the static drop, which led to
the denser power grid of run 007. Still open or weak:

- The placed design has 64,207 instances against the planned 48,000, at the
  lowest container count accepted (24). The per-slot state (tail rows, frame
  records, block lists) is what costs the size.
- Eight mutants survive within the bars: five in the clock controllers (the
  testbench stays in functional mode), two in block allocation and one in the
  unpacker's end-of-frame offset.
- The PDU route latency (11 cycles) follows from the pipeline table and is
  not measured by a test. A timeout changed in the middle of a frame is only
  checked for its earliest expiry. The stress run's rule rate (0.998 per
  cycle) passes inside the testbench's four-beat allowance for the FIFO
  crossing.
- The hand-off views (`make views`: LEF, Liberty per mode and corner, SDC,
  netlist, SPEF, GDS, chain description) are written but not judged by the
  sign-off command.
- The capture-pulse check is a zero-delay simulation, so a short pulse from
  the mux with real delays would not show there.

Closed in this state: the specification, the reference model and the
testbench (12 runs, 99.4% of lines and 98.1% of branches, 27 of 30 and 15 of
20 control mutants caught), the full RTL at 24 containers, constraints for
the three modes, the flow from synthesis to GDS and the hand-off views, the
placement gate, equivalence of the synthesized and placed netlists, and the
project's own checks.

## RTL freeze

The RTL is frozen at `19c8ea6` with 24 containers: 54,239 synthesized cells
(14,067 registers), 64,207 placed instances (run 008), and an outline of
227.232 x 142.020 um (32,271 um2) with a core of 222.912 x 137.700 um at
47.96% utilization. The outline is fixed in `flow/settings.tcl`. The
specification gives the derivation.

The block is one flat level, so flat timing across a hierarchy does not apply.
No SDC limits the slew on clock paths, so no own clock-slew check runs; the
sign-off's clock-pin slew bar (60 ps at TT) applies.

## Building

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sources, testbench, coverage and mutants through the sign-off
command, synthesis, the flow through global placement with its gate,
equivalence of the stitched netlist, the early sign-off on the placed DEF,
the floorplan check and every own check on its bad case (about 20 minutes).

    make gds views      # netlist to routed GDS and the hand-off views in build/views
    make signoff        # the same, then the whole sign-off and the own checks
                        # (SIGNOFF_ARGS=--record renews runs/signoff.csv)
    make own-checks     # scan shift, reset, clocks, pulses, SLVT, chains, utilization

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
| `tb/` | the reference model and the self-checking testbench |
| `constraints/` | one SDC per mode and the flow's SDC, built from files by clock and interface |
| `flow/` | one script per layout stage, with settings by stage |
| `tools/` | the tool-specific make include, synthesis script and equivalence job |
| `scripts/` | the floorplan check, the own sign-off checks and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tests/cases/` | bad inputs on which each project check is seen to fail |
| `doc/`, `runs/` | documents and run records |
