Mirandela-PRE release history
=============================

Releases 1.0 to 2.2 are signed off and stay buildable by make from the
checkout, each to the same ``final.def`` as at its release. This page keeps
what the README said of each when it was the newest, with the figures of its
release run, and the items that each release closed. Release 2.3, the newest,
is in the README, which also gives today's build commands: the commands and
folders named below are those of their time (release 2.2's views, for
example, are now ``make views-2.2`` into ``build/views_2.2``).

Release 1.0
-----------

Release 1.0 is commit ``ac21dc5``, with the RTL frozen at ``19c8ea6``. A clean
checkout of it ran ``make signoff SIGNOFF_ARGS=--release`` (synthesis, the flow
to GDS, the views, the whole sign-off with the release bars compared with
``runs/signoff.csv``, then the own checks) and ``make check-cases``. The result
is run 009 (``runs/009-release.rst``): SIGNOFF PASS with the release bars (29
checks passed, the lock and the record among them; frozen, antenna, rebuilt,
levels and faults not applicable), all nine own checks passed on the same
layout and views, and every own check failed its bad case. The pending list
is empty. Since run 008 the layout has not changed (``final.def`` md5
``a667f6e1``); the testbench, the own checks and the views have.

Release 1.1
-----------

Release 1.1 is release 1.0 plus ECO 1, a read-and-clear command for the event
counters (opcode 4 on table 4, specified in ``doc/specification.rst`` and
``doc/interface.rst``), made as a functional ECO on release 1.0's routed
database.

Release 1.1 is commit ``ded9c2d`` (run 011,
``runs/011-release-1.1.rst``). A clean checkout built both layouts from the RTL
(release 1.0's came out the same as before, ``final.def`` md5 ``a667f6e1``;
release 1.1's is ``09dd17c0``), and the whole sign-off of each configuration
with the release bars (the steps of ``make signoff SIGNOFF_ARGS=--release``,
run one at a time after the ECO's figures were recorded in a run of their
own, since the sign-off records nothing in a release run) gave SIGNOFF PASS: 29 checks for release 1.0 and 30
for ECO 1 (``mirandela_pre_eco1``), the lock, frozen, goals and record among
them. All nine own checks passed on both layouts and their views, and every
own check failed its bad case. The pending list is empty. Setup at SS is
+19.4 ps (release 1.0: +40.4 ps), hold at FF +8.2 ps, power 89.5 mW and
static drop VDD 1.56%, VSS 1.41%, as in release 1.0.

ECO 1 leaves the frozen ``rtl/`` and ``tb/`` as they are: ``eco/eco1_rtl.patch``
and ``eco/eco1_tb.patch`` are applied by make to a copy in ``build/eco1/src``,
``flow/eco_patch.py`` makes the logic patch from the release netlist and the
resynthesized one, ``flow/eco1.tcl`` applies it on the routed database, and
``signoff/mirandela_pre_eco1.toml`` signs it off with the same locked limits,
a ``[frozen]`` table and goals on the cells added and nets rerouted. Run 010
(``runs/010-eco1.rst``) records the first trials, run 011
(``runs/011-release-1.1.rst``) the patch that closed timing, the stage that
keeps the old wires, and the release run.

.. figure:: images/layout_eco1.png

   ECO 1's routed layout with the patch's 527 new gates in red

The patch is 528 cells: one gate in the unpacker's opcode decode takes
read-and-clear as a counter read (4 cells), the container manager replies to
it (6 cells, with the added register), and the configuration unit clears
each counter at the early inputs of its D gates (518 cells). It is proved
equal to the patched RTL, before and after the layout stage. The stage adds
no buffer, moves no old cell and no old wire, and swaps the threshold of
four old cells; the patch's nets are routed while every other net is held.

Each release builds by make from this checkout: ``make gds views-1.0`` builds
release 1.0 exactly (``final.def`` md5 ``a667f6e1``), ``make eco1-gds views-1.1``
builds release 1.1 on top of it (``09dd17c0``) and ``make lp-gds views`` builds
release 2.0 (``a127a9c2``), each rebuilt so in run 014's clean checkout. ``make
signoff`` builds all three, signs off each and runs the own checks on each
layout (``own-checks``, ``own-checks-eco1``, ``own-checks-lp``).

``make views`` delivers the hand-off views into ``build/views/`` from the newest
database (release 2.0's; ``make views-1.1`` and ``make views-1.0`` write the older
releases' into ``build/views_1.1/`` and ``build/views_1.0/``): the GDS, the LEF,
a Liberty timing model for each mode (func, shift, capture) and corner
(slow, typical, fast), the SDC of each mode, the routed netlist, its SPEF and
the scan chain description. ``make check-views`` reads every one of them back
against the routed layout. ``doc/integration.rst`` tells the SoC top how to
place, power, connect, time and test the block.

Release 2.0
-----------

Release 2.0 is release 1.1's function with clock gates for power. Synthesis
turns register enables into the library's integrated clock gates, with
``scan_en`` on every gate's test enable, and the block is laid out anew in
release 1.1's outline with its pins, so the SoC top keeps release 1.1's
abstract. Releases 1.0 and 1.1 stay as they were.

.. figure:: images/layout_lp.png

   Release 2.0's routed layout with its 1,739 clock gates in red

Release 2.0 is commit ``e2f1e8a`` (run 014, ``runs/014-release-2.0.rst``). A
clean checkout of it ran ``make signoff SIGNOFF_ARGS=--release`` as one
command: it built all three releases (release 1.0 ``final.def`` md5
``a667f6e1``, release 1.1 ``09dd17c0``, release 2.0 ``a127a9c2``, each as before),
signed off each with the release bars (SIGNOFF PASS for ``mirandela_pre``, 29
checks, ``mirandela_pre_eco1``, 30, and ``mirandela_pre_lp``, 30, the lock,
frozen, goals and record among them), ran all nine own checks on the three
layouts and their views, which passed, and found release 2.0's LEF equal to
release 1.1's pin by pin. ``make check-cases`` saw every own check fail its bad
case. The pending list is empty.

Release 2.0 is built by ``make lp-gds`` (rules in ``lp/lp.mk``) and signed off by
``signoff/mirandela_pre_lp.toml``, which includes the locked limits of release
2.0 (release 1.0's targets, with the power check's window set to the
workload's traffic), keeps ports, pins, pin order and outline frozen against
release 1.1's routed DEF, and has the power bound as its goal. Run 012
(``runs/012-power-baseline.rst``) measured release 1.1 in that window and
derived the bound, run 013 (``runs/013-release-2.0-layout.rst``) records how
the layout was made, with its whole sign-off with ``--record``, and run 014
the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
     - Source
   * - Power on the workload at TT, traffic window
     - 90.33 mW (cells 36.50, macros 53.83)
     - 80.55 mW (cells 26.74, macros 53.81)
     - sign-off, power; goal 81.2 mW
   * - Power with no traffic, clocks running
     - 78.09 mW
     - 65.27 mW
     - ``make power-idle``
   * - Clock gates, gated register bits
     - none
     - 1,739 gates, 11,601 of 14,052 bits
     - synthesis
   * - Synthesized cells, placed instances
     - 54,305, 64,732
     - 38,355, 50,267
     - synthesis, sign-off placement
   * - Setup at SS, func and capture
     - +19.4 ps
     - +42.9 ps
     - sign-off, slack
   * - Hold at SS, TT, FF
     - +28.6, +15.9, +8.2 ps
     - +25.9, +16.6, +8.9 ps
     - sign-off, slack
   * - Insertion clk_core, clk_sw (func)
     - 257.6, 219.8 ps
     - 303.6, 236.7 ps
     - own clock report
   * - Skew clk_core, clk_sw
     - 18.8, 12.5 ps
     - 25.9, 9.1 ps
     - own clock report
   * - Gate enables: setup at SS, hold at FF
     - none
     - +40.3 ps, +63.9 ps
     - own clock report
   * - Hold buffers
     - 4,243
     - 6,996
     - ``make lp-report-gates``
   * - Static IR drop, VDD and VSS
     - 1.56%, 1.41%
     - 1.56%, 1.47%
     - sign-off, ir
   * - SLVT share
     - 0.80%
     - 0.89% (449 of 50,267)
     - own SLVT check
   * - Utilization
     - 47.96% (judged, release 1.0)
     - 44.25% (reported)
     - own utilization check


CI (``make ci``, through ``.ci/run``) passed in a clean clone with an empty HOME
in 37 minutes on commit ``e2f1e8a``, beside the release run's builds and
sign-offs, with all three configurations' lock, sources and testbench checks
and release 2.0's synthesis, placement gate and placed-netlist equivalence.

The cells draw 26.7% less than release 1.1's in the traffic window, against
the quarter asked for. The figures are run 014's; the own clock report's
use the sign-off's extraction. Gated and ungated registers of a domain end
within 3 ps of each other in every mode.

Release 2.2
-----------

Release 2.2, the hand-off base until release 2.3, is release 2.1 with ECO 2: a switch reset
during the copies of a multi-destination PDU no longer loses the copies still
owed, and the PDU behind no longer overtakes them. It is synthesized with
release 2.0's clock gates and laid out anew as release 2.1 was, in the same
outline with the same pins, spare grid points and chain order. The SoC top
keeps the abstract of releases 1.1 to 2.1.

.. figure:: images/layout_eco2.png

   Release 2.2's routed layout, link band along the south edge, ECO 2's 59
   registers in red beside the route table

Release 2.2 is built by ``make eco2-gds`` (rules in ``eco/eco2.mk``) and signed
off by ``signoff/mirandela_pre_eco2.toml``, which includes release 2.0's locked
limits, points at the twice-patched RTL and testbench, keeps ports, pins, pin
order and outline frozen against release 2.1's routed DEF and has release
2.0's power bound as its goal. The frozen ``rtl/`` and ``tb/`` stay as they are:
``make eco2-sources`` copies them into ``build/eco2/src`` and applies ECO 1's
patches and then ECO 2's (``eco/eco2_rtl.patch``, ``eco/eco2_tb.patch``).

ECO 2 changes the unpacker and the lookup. When a switch reset has emptied
the ingress FIFO, the copies of a multi-destination PDU that the unpacker has
not read are made by the lookup from the first pass's header, length and
destination list, as the header followed by zero bytes, while the items
behind the PDU wait. A copy that the reset cut is padded, and the PDU counts
once in counter 3. The interface description's "Where requests meet" table
states the outcome, and the specification's Multi-destination PDUs section
the mechanism. The resets run holds the test: the reported frame with
``rst_sw_n`` at every d from 0 ns through the last copy's last beat, for two,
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
release 2.1's grid; ``make eco2-spare-grid`` writes ``flow/spare_grid_eco2.tsv``.
Release 2.2 is commit ``6619768``. Run 017 (``runs/017-release-2.2.rst``)
records the cause, the fix, the test,
the layout, its two whole sign-offs with ``--record`` (SIGNOFF PASS with 29
checks, the second after the test's last change), its own checks, four
further DRC draws (all passing) and the CI rehearsals.

Figures of release 2.2 come from run 017 (``runs/017-release-2.2.rst``): the
layout of commit ``4888ed5`` (``final.def`` md5 ``9fb2dd41``), its whole
sign-off with ``--record`` and its own checks. Timing through the SRAMs rests
on their typical-only models with a 10% derate, so those paths and the macro
power are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 2.2
     - Source
   * - Setup, SS 0.63 V 100 C, 5% OCV, all modes
     - slack >= 0
     - +66.5 ps func and capture, +729.6 ps shift
     - sign-off, slack (run 017)
   * - Hold, SS, TT and FF, all modes
     - slack >= 0
     - +27.6 ps at SS, +16.5 ps at TT, +9.4 ps at FF, every mode
     - sign-off, slack (run 017)
   * - Uncertainty, port budgets, drivers, loads
     - as specified
     - met
     - sign-off, sdc (run 017)
   * - Clock insertion, controller included, every mode
     - <= 350 ps
     - 301.4 ps clk_core, 229.8 ps clk_sw (func and capture); 286.7 and 215.7 ps in shift
     - own clock report (run 017)
   * - Skew within a domain
     - <= 80 ps
     - 25.5 ps clk_core, 11.7 ps clk_sw
     - own clock report (run 017)
   * - Insertion, func against capture
     - <= 20 ps
     - 0.0 ps at every register
     - own clock report (run 017)
   * - Clock-gating checks, both controllers and all 1,720 gates
     - slack >= 0
     - gate enables: setup +92.8 ps at SS, hold +71.8 ps at FF; test enables held in func and shift, +2,150.6 ps in capture
     - own clock report (run 017)
   * - Pulses per capture window
     - exactly 2
     - 2 from the selected controller and 0 from the other, gated registers too, at zero delay and with the routed delays
     - own two-pulse simulation (run 017)
   * - PDU route, FIFO read to container write
     - <= 12 cycles
     - 11 (one-beat PDU), 12 (252-byte PDU)
     - own latency check on the patched RTL (run 017)
   * - Copies of a multi-destination PDU across a switch reset
     - every destination gets its copy, padded where the reset removed bytes, counted once; nothing behind it first
     - 359 trials pass (two to four destinations, reset at every core cycle through the last copy, long and 16 ns holds, egress stalled); 228 errors on release 2.1
     - testbench, resets run (run 017)
   * - SLVT share
     - <= 25% of cells
     - 0.82% (404 of 49,516)
     - own SLVT check (run 017)
   * - Utilization
     - 48% at the frozen outline
     - 47.96% (release 1.0's floorplan, judged); 44.91% with the spares at release 2.2's spares stage, reported
     - own utilization check (run 017)
   * - Outline, ports, pins, pin order
     - release 2.1's
     - equal
     - sign-off, frozen (run 017)
   * - Static IR drop per rail
     - <= 2%
     - VDD 1.56%, VSS 1.02%
     - sign-off, ir (run 017)
   * - Power on the workload at TT, traffic window
     - <= 81.2 mW (release 2.0's bound)
     - 80.89 mW (cells 27.09, macros 53.80); 65.47 mW with no traffic (``make power-idle``)
     - sign-off, power and goals (run 017)
   * - Scan chains
     - 16, one domain each, within 10%
     - 15 x 890 to 891 on clk_core, 1 x 895 on clk_sw, each gate's registers in one run
     - own chain and shift checks (run 017)
   * - Spare cells
     - about 100 groups, 14 um (10 um over the configuration unit), 16 um reach
     - 138 groups; farthest point 14.88 um, farthest register 13.61 um from a flop of its domain
     - floorplan check (run 017)
   * - Hold buffers on scan inputs
     - about half of release 2.0's 3,284 or fewer
     - 943
     - ``make eco2-report-gates`` (run 017)
   * - Ingress rate, workload
     - >= 80 Gb/s
     - 80.0 Gb/s in, 80.0 Gb/s out
     - sign-off, bench (run 017)
   * - Testbench
     - 12 runs
     - 12 pass; coverage and mutants within the bars
     - sign-off, bench, coverage, mutants (run 017)
   * - Hand-off views against the layout
     - as the views check states
     - 93 items pass; LEF equal to release 2.1's pin by pin
     - own views check, ``make compare-abstracts`` (run 017)
   * - DRC, LVS, routing on M1 to M7
     - clean
     - 0 router violations, shorts or opens; DRC passes on the sign-off's sample of 69 of the die's 345 10 um windows; LVS passes
     - sign-off (run 017)
   * - Placed instances
     - about 48,000 (estimate)
     - 49,516 at 24 containers, the spares included
     - sign-off, placement (run 017)

Release 2.1
-----------

Release 2.1 is release 2.0's function and netlist (release 1.1's function with
1,739 clock gates), laid out anew in the same outline with the same pins, with
spare cells on a grid for later changes made in metal alone and with the scan
chains ordered by clock gate. The SoC top keeps the abstract of releases 1.1
and 2.0.

.. figure:: images/layout_spare.png

   Release 2.1's routed layout, link band along the south edge, its 138
   spare-cell groups in red

Release 2.1 is built by ``make spare-gds`` (rules in ``spare/spare.mk``) and
signed off by ``signoff/mirandela_pre_spare.toml``, which includes release
2.0's locked limits, points at the patched RTL and testbench, keeps ports,
pins, pin order and outline frozen against release 2.0's routed DEF and has
release 2.0's power bound as its goal. Run 015
(``runs/015-release-2.1-layout.rst``) records how the layout was made: release
2.0's shift paths, the spare trial on release 2.0's placement, four layouts
and the power of the spares measured apart, and the whole sign-off of the
last with ``--record`` (``final.def`` md5 ``8d4f1e6b``, SIGNOFF PASS with 29
checks). Release 2.1 is commit ``b0edcc0``. Its release run (run 016,
``runs/016-release-2.1.rst``), a clean checkout of that commit with an empty
``build/`` and HOME running ``make signoff SIGNOFF_ARGS=--release`` as one
command, rebuilt all four layouts to the same md5 (``a667f6e1``, ``09dd17c0``,
``a127a9c2``, ``8d4f1e6b``) and gave SIGNOFF PASS with the release bars for all
four configurations (release 2.1 with 30 checks, its frozen table, power goal
and record comparison among them). Every own check passed on the four
layouts and their views, as did the spares check on the routed layout,
release 2.1's DRC on four further draws of sampled windows (0 violations in
each) and the LEF comparison; ``make check-cases`` then saw every own check
fail its bad case.

The spares stage places 138 groups as fixed cells before global placement,
from ``flow/spare_grid.tsv``, which ``make spare-grid`` writes from release 2.0's
placement. The stitch orders the chains by clock gate (``SCAN_ORDER=gate``).
``make check-floorplan-spares`` holds the groups to the grid, their mix, names,
tie nets, clocks and reach, and ``make report-spares`` gives the spares in
reach of each unit. The floorplan document gives the grid and the chain order
with their measured figures, the integration notes what changes at the SoC
top (nothing in the abstract; the timing models, power and current, and the
spare cells), and the release history what releases 1.0 to 2.0 were.

Figures of release 2.1 come from run 015 (``runs/015-release-2.1-layout.rst``):
the layout of commit ``4e7817e`` (``final.def`` md5 ``8d4f1e6b``), its whole
sign-off with ``--record`` and its own checks. The release run (run 016) rebuilt
the same layout from a clean checkout, and its sign-off matched those figures
(the record comparison, 21 items). Timing through the SRAMs rests on their
typical-only models with a 10% derate, so those paths and the macro power are
estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 2.1
     - Source
   * - Setup, SS 0.63 V 100 C, 5% OCV, all modes
     - slack >= 0
     - +75.7 ps func and capture, +692.7 ps shift
     - sign-off, slack (run 015)
   * - Hold, SS, TT and FF, all modes
     - slack >= 0
     - +27.4 ps at SS, +17.0 ps at TT, +9.2 ps at FF, every mode
     - sign-off, slack (run 015)
   * - Uncertainty, port budgets, drivers, loads
     - as specified
     - met
     - sign-off, sdc (run 015)
   * - Clock insertion, controller included, every mode
     - <= 350 ps
     - 310.6 ps clk_core, 227.1 ps clk_sw (func and capture); 296.9 and 212.4 ps in shift
     - own clock report (run 015)
   * - Skew within a domain
     - <= 80 ps
     - 31.0 ps clk_core, 7.7 ps clk_sw; the latest gated and ungated registers within 3.4 ps of each other
     - own clock report (run 015)
   * - Insertion, func against capture
     - <= 20 ps
     - 0.0 ps at every register
     - own clock report (run 015)
   * - Clock-gating checks, both controllers and all 1,739 gates
     - slack >= 0
     - gate enables: setup +94.3 ps at SS, hold +63.9 ps at FF; test enables held in func and shift, +1,907.3 ps in capture
     - own clock report (run 015)
   * - Pulses per capture window
     - exactly 2
     - 2 from the selected controller and 0 from the other, gated registers too, at zero delay and with the routed delays
     - own two-pulse simulation (run 015)
   * - PDU route, FIFO read to container write
     - <= 12 cycles
     - 11 (one-beat PDU), 12 (252-byte PDU)
     - own latency check on the patched RTL (run 015)
   * - SLVT share
     - <= 25% of cells
     - 0.93% (473 of 50,828)
     - own SLVT check (run 015)
   * - Utilization
     - 48% at the frozen outline
     - 47.96% (release 1.0's floorplan, judged); 44.96% with the spares at release 2.1's spares stage, reported
     - own utilization check (run 015)
   * - Outline, ports, pins, pin order
     - release 2.0's
     - equal
     - sign-off, frozen (run 015)
   * - Static IR drop per rail
     - <= 2%
     - VDD 1.56%, VSS 1.25%
     - sign-off, ir (run 015)
   * - Power on the workload at TT, traffic window
     - <= 81.2 mW (release 2.0's bound)
     - 81.14 mW (cells 27.31, macros 53.82); 65.83 mW with no traffic (``make power-idle``)
     - sign-off, power and goals (run 015)
   * - Scan chains
     - 16, one domain each, within 10%
     - 15 x 886 to 887 on clk_core, 1 x 890 on clk_sw, each gate's registers in one run
     - own chain and shift checks (run 015)
   * - Spare cells
     - about 100 groups, 14 um (10 um over the configuration unit), 16 um reach
     - 138 groups; farthest point 14.88 um, farthest register 13.66 um from a flop of its domain
     - floorplan check (run 015)
   * - Hold buffers on scan inputs
     - about half of release 2.0's 3,284 or fewer
     - 1,223
     - ``make spare-report-gates`` (run 015)
   * - Ingress rate, workload
     - >= 80 Gb/s
     - 80.0 Gb/s in, 80.0 Gb/s out
     - sign-off, bench (run 015)
   * - Testbench
     - 12 runs
     - 12 pass; coverage and mutants within the bars
     - sign-off, bench, coverage, mutants (run 015)
   * - Hand-off views against the layout
     - as the views check states
     - 93 items pass; LEF equal to release 2.0's pin by pin
     - own views check, ``make compare-abstracts`` (run 015)
   * - DRC, LVS, routing on M1 to M7
     - clean
     - 0 router violations, shorts or opens; DRC passes on the sign-off's sample of 69 of the die's 345 10 um windows; LVS passes
     - sign-off (run 015)
   * - Placed instances
     - about 48,000 (estimate)
     - 50,828 at 24 containers, the spares included
     - sign-off, placement (run 015)

Closed in release 2.1: the shift paths of release 2.0 read before repair, and
the chains ordered by clock gate (scan-input hold buffers 3,284 to 1,223); the
spare trial on release 2.0's placement through the sign-off's structure,
design, equiv, rtl and lvs checks; spare groups on the grid with the floorplan
check's spares items and their bad case, on the stitched and the routed
layout, and the spare report by unit; the spares' power and the hold buffers'
measured apart; the configuration ``mirandela_pre_spare`` with its figures
recorded; four releases in ``make signoff``; ``EQUIV_DIR`` in place of the
tool's name; DRC's sampling stated; the 908 ungated enable bits by class;
review rows S1 to S17; the release run of all four releases from a clean
checkout (run 016). The items closed by releases 1.0 to 2.0 are in the release
history.

Targets and results
-------------------

Figures come from run 009 on a clean checkout of ``ac21dc5`` (release 1.0),
unless a row names another source. Release 1.1's figures, from run 011, are
in that run's before-and-after table; they meet every target below, setup
with +19.4 ps at SS. Timing through the SRAMs rests on their typical-only
models with a 10% derate, so those paths and the macro power are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Source
   * - Setup, SS 0.63 V 100 C, 5% OCV, all modes
     - slack >= 0
     - +40.4 ps func and capture, +723.8 ps shift
     - sign-off, slack
   * - Hold, SS and FF, all modes
     - slack >= 0
     - +28.6 ps at SS, +8.2 ps at FF, every mode
     - sign-off, slack
   * - Uncertainty, port budgets, drivers, loads
     - as specified
     - met
     - sign-off, sdc
   * - Clock insertion, controller included, every mode
     - <= 350 ps
     - 257.6 ps clk_core, 220.0 ps clk_sw (SS, late); per mode below
     - own clock report
   * - Skew within a domain
     - <= 80 ps
     - 18.7 ps clk_core, 12.5 ps clk_sw
     - own clock report
   * - Insertion, func against capture
     - <= 20 ps
     - 0.0 ps at every register
     - own clock report
   * - Clock-gating checks of both controllers, all modes, SS and FF
     - slack >= 0
     - select at the mux: setup 4,594.0 ps, hold 27.7 ps (FF); gate enable: setup 820.0 ps, hold 46.5 ps (FF), held open in func
     - own clock report
   * - Pulses per capture window
     - exactly 2
     - 2 from the selected controller and 0 from the other in 7 windows, at zero delay and with the routed SS and FF delays
     - own two-pulse simulation
   * - PDU route, FIFO read to container write, uncontended
     - <= 12 cycles
     - 11 (one-beat PDU), 12 (252-byte PDU spanning two FIFO beats); a signal rule reaches its reservation in 11
     - own latency check on the RTL
   * - SLVT share
     - <= 25% of cells
     - 0.80% (515 of 64,207)
     - own SLVT check
   * - Starting utilization
     - 48%
     - 47.96%
     - own utilization check
   * - Outline
     - 227.232 x 142.020 um
     - 32,271.5 um2
     - sign-off, goals
   * - Static IR drop per rail
     - <= 2%
     - VDD 1.56%, VSS 1.41%
     - sign-off, ir
   * - Scan chains
     - 16, one domain each, within 10%
     - 15 x 877 to 878 on clk_core, 1 x 860 on clk_sw
     - own chain and shift checks
   * - Ingress rate, workload
     - >= 80 Gb/s
     - 80.0 Gb/s in, 80.0 Gb/s out
     - bench, ``+test=workload``
   * - Per-cycle rates at equal clock periods
     - 1 beat and 1 rule per cycle
     - 1.000 beats, 0.998 rules (4,320 in 4,330 cycles)
     - bench, ``+test=stress``
   * - Testbench
     - 12 runs
     - 12 pass; 99.74% of lines, 99.23% of branches; 29 of 30 and 18 of 20 control mutants caught (27 and 15 before)
     - sign-off, bench, coverage, mutants
   * - Hand-off views against the layout
     - as the views check states
     - 93 items pass: 1,520 LEF pins within 5 nm of the DEF, M1 to M8 obstructed over the die and M9 clear of the supply straps, 1,522 GDS pin shapes and labels, 3 SDCs with no empty query, 9 models within 6.5 ps of the flat design at every budgeted port and 0.2 ps of its insertion
     - own views check
   * - DRC, LVS, routing
     - clean
     - 0 router violations, DRC (the deck on 69 of the die's 345 10 um windows that the sign-off samples) and LVS pass
     - sign-off
   * - Placed instances
     - about 48,000 (estimate)
     - 64,207 at 24 containers, the lowest count accepted
     - sign-off, placement


Clock insertion and skew at SS with the late derate, from the own clock
report of run 009:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock at the registers
     - Insertion
     - Skew
   * - func
     - clk_core
     - 257.6 ps
     - 18.7 ps
   * - func
     - clk_sw
     - 220.0 ps
     - 12.5 ps
   * - capture
     - clk_core
     - 257.6 ps
     - 18.7 ps
   * - capture
     - clk_sw
     - 220.0 ps
     - 12.5 ps
   * - shift
     - clk_shift at the clk_core registers
     - 243.6 ps
     - 18.7 ps
   * - shift
     - clk_shift at the clk_sw registers
     - 205.3 ps
     - 12.5 ps


RTL freeze
----------

The RTL is frozen at ``19c8ea6`` with 24 containers: 54,239 synthesized cells
(14,067 registers), 64,207 placed instances, and an outline of 227.232 x
142.020 um (32,271 um2) with a core of 222.912 x 137.700 um at 47.96%
utilization. The outline is fixed in ``flow/settings.tcl`` and is a goal of the
locked limits. The specification gives the derivation.

The block is one flat level, so flat timing across a hierarchy does not apply.
No SDC limits the slew on clock paths, so no own clock-slew check runs; the
sign-off's clock-pin slew bar (60 ps at TT) applies.

Closed items
------------

Closed in release 2.2: the copies of a multi-destination PDU across a switch
reset (ECO 2, its test in the resets run, the interface's row and the
specification's paragraph); release 2.2 laid out and signed off with its own
configuration (``mirandela_pre_eco2``, figures recorded) and its own checks;
its spare grid; five releases in ``make signoff``; CI's jobs side by side with
the time of each, 12.5 minutes against the 20-minute aim. The documents now
state what a switch reset drops and counts, ``clk_shift`` in functional mode,
the scan chains, the padded-PDU count, the table clear, the closing beat and
the start of the expiry timer.

Closed in release 2.0: release 1.1's power by
group, unit and enable in the whole run, the traffic window and with no
traffic, and the bound derived from it (run 012); synthesis with clock gates
on ``scan_en``, proved equal to the patched RTL; the layout in release 1.1's
outline and pins with the tree balanced through the gates and each gate
sized for its load; the whole sign-off with ``--record``, its power goal met
(run 013); the own checks through the gates with their new bad cases; the
power scripts; the views, their check and the abstract comparison; the review
rows P1 to P12; CI and ``make signoff`` for three releases; the release run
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

