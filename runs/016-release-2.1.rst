Run 016: release 2.1
====================

A clean checkout of ``b0edcc0``, with ``build/`` empty and an empty HOME,
ran ``make signoff SIGNOFF_ARGS=--release`` as one command: synthesis and the
flow of releases 1.0, 1.1, 2.0 and 2.1, the four releases' views side by side,
the whole sign-off of each configuration with the release bars two at a time,
then the own checks of releases 2.0 and 2.1 with the spares check on the
routed layout, release 2.1's DRC on four further draws and the abstract
comparison. ``make check-cases``, ``make power-cases`` and ``make
check-floorplan-spares-case`` followed in the same checkout.

Two earlier attempts did not reach the end:

- A clean checkout of ``fe13988`` passed everything up to the last phase (the
  four layouts to the md5 below, SIGNOFF PASS for all four configurations,
  the own checks of releases 1.0 and 1.1); it was stopped during that
  phase, so its own checks of releases 2.0 and 2.1, its DRC draws and its
  cases have no result.
- A clean checkout of ``fc57411`` stopped after 26 minutes, at the views: the
  four view builds run side by side, and those of releases 1.0 and 1.1 both
  checked release 1.0's content sums and took each other's temporary file
  (``mv: cannot stat 'build/flow/floorplan.sum.new'``). ``make check-cases``
  then failed its abstracts case for want of release 1.1's LEF, as it
  should. Commit ``b0edcc0`` names each temporary sum file after the shell
  that writes it; eight makes of releases 1.0 and 1.1 side by side on a built
  tree then passed with no stage run again. The fix does not make side-by-side
  makes safe on a tree whose stages are out of date: before it, six such makes
  on the working tree, whose release 1.0 was stale from the stitch on, each
  ran those stages at once (to the same md5, but by chance). ``make
  signoff`` builds all four layouts before its side-by-side steps, so these
  only check sums (review row S17).

The run took 3 h 48 min (13,681 s) on the machine's 15 cores, from 05:35:
the four layouts to 05:58, their views to 06:00, releases 1.0 and 1.1 signed
off to 07:12, releases 2.0 and 2.1 to 08:49 (beside the own checks of 1.0 and
1.1), then the own checks of 2.0 and 2.1 to 09:00 and the four DRC draws to
09:23. The cases took four minutes more.

Layouts
-------

All four layouts came out as at their releases and in run 015:

- release 1.0 ``final.def`` md5 ``a667f6e1``
- release 1.1 ``09dd17c0``
- release 2.0 ``a127a9c2``
- release 2.1 ``8d4f1e6b``

Sign-off
--------

Releases 1.0 and 1.1 were signed off side by side (``-j 7`` each), then
releases 2.0 and 2.1 (``-j 6`` each) beside the own checks of the first two.
Every configuration passed with the release bars, release 2.1 with its frozen
table, its power goal and its comparison with the figures recorded in run 015::

    SIGNOFF PASS mirandela_pre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mirandela_pre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mirandela_pre_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mirandela_pre_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

    mirandela_pre_spare:
    PASS  frozen       4 of 4 items passed, 409 s
    PASS  lvs          7 of 7 items passed, 764 s
    PASS  routing      5 of 5 items passed, 2876 s
    PASS  power        5 of 5 items passed, 3312 s
    PASS  ir           2 of 2 items passed, 3720 s
    PASS  drc          3 of 3 items passed, 3933 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

Before and after
----------------

Release 2.0 against release 2.1, both from this run: slack, power, IR drop,
cells, area and utilization from the two sign-offs (``mirandela_pre_lp``,
``mirandela_pre_spare``), insertion, skew, gating, SLVT share from the own
checks. Spares and hold buffers by class are properties of the layout, which
is run 015's (same md5); they come from ``make report-spares`` and ``make
spare-report-gates`` on it (run 015). Power is at TT in the traffic window.
Release 2.0's figures equal run 014's; run 015's table gave release 2.0's
shift insertion as run 013 had it (290.1 and 223.2 ps) before its release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Spare groups, cells, flops (run 015)
     - none
     - 138, 1,820 (218.7 um2), 134 clk_core and 30 clk_sw
   * - Farthest point above the band, farthest register, from a spare (run 015)
     - none
     - 14.88 um; 13.66 um (clk_core), 12.58 um (clk_sw); band points 30.73 um
   * - Hold buffers: scan inputs of gated, of ungated registers (run 015)
     - 2,961, 323
     - 832, 391
   * - Hold buffers: D of gated, of ungated registers (run 015)
     - 87, 1,882
     - 153, 1,845
   * - Hold buffers: macro pins, other logic, all (run 015)
     - 547, 1,198, 6,996
     - 840, 1,381, 5,442
   * - Setup at SS, TT, FF: func and capture
     - +42.9, +246.1, +294.0 ps
     - +75.7, +252.9, +299.4 ps
   * - Setup at SS, TT, FF: shift
     - +691.6, +786.1, +838.0 ps
     - +692.7, +787.0, +839.0 ps
   * - Hold at SS, TT, FF (func, capture and shift alike)
     - +25.9, +16.6, +8.9 ps
     - +27.4, +17.0, +9.2 ps
   * - Insertion clk_core, clk_sw: func and capture
     - 303.6, 236.7 ps
     - 310.6, 227.1 ps
   * - Insertion clk_core, clk_sw registers: shift
     - 289.0, 222.1 ps
     - 296.9, 212.4 ps
   * - Skew clk_core, clk_sw (every mode)
     - 25.9, 9.1 ps
     - 31.0, 7.7 ps
   * - Func against capture
     - 0.0 ps
     - 0.0 ps
   * - Gate enables: setup at SS, hold at SS and FF (all 1,739 timed)
     - +40.3, +131.6, +63.9 ps
     - +94.3, +126.5, +63.9 ps
   * - Gates' test enables in capture, setup at SS (scan_en bound)
     - +2,663.8 ps
     - +1,907.3 ps
   * - Power in the window: all, macros
     - 80.55, 53.81 mW
     - 81.14, 53.82 mW
   * - of it clock network, registers, logic, leakage (sign-off's groups)
     - 7.20, 9.80, 9.75, 1.22 mW
     - 7.58, 10.11, 9.62, 1.22 mW
   * - Power with no traffic (``make power-idle``, runs 013 and 015)
     - 65.27 mW
     - 65.83 mW
   * - Static IR drop VDD, VSS
     - 1.56%, 1.47%
     - 1.56%, 1.25%
   * - SLVT share
     - 0.89% (449 of 50,267)
     - 0.93% (473 of 50,828)
   * - Placed instances, cell area
     - 50,267, 8,806 um2
     - 50,828 (1,820 of them spares), 8,923 um2
   * - Utilization: own check (release 1.0's floorplan, judged); reported before placement; sign-off's, routed
     - 47.96%; 44.25% at the floorplan; 48.22%
     - 47.96%; 44.96% at the spares stage; 48.60%
   * - Router violations, DRC violations on the default sample
     - 0, 0
     - 0, 0

DRC on four further draws
-------------------------

The sign-off's DRC runs the deck on a sample of the die's 10 um windows (69 of
345); ``--seed`` draws others. The sign-off above drew its default sample;
``make spare-drc-seeds`` ran four more, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Draw
     - drc
     - Violations
     - Markers in the rules that stock blocks break too (not judged)
     - Time
   * - sign-off's own (above)
     - pass, 3 of 3 items
     - 0
     - 65,930 in 15 rules
     - ended 3,933 s into the whole sign-off
   * - ``--seed 1``
     - pass, 3 of 3 items
     - 0
     - 66,612 in 15 rules
     - 2,012 s
   * - ``--seed 2``
     - pass, 3 of 3 items
     - 0
     - 65,777 in 14 rules
     - 1,998 s
   * - ``--seed 3``
     - pass, 3 of 3 items
     - 0
     - 67,333 in 15 rules
     - 1,950 s
   * - ``--seed 4``
     - pass, 3 of 3 items
     - 0
     - 64,848 in 15 rules
     - 1,907 s

Each draw's three items: no wire, via or pin of the database missing from the
GDS, no cell differing between the GDS and the database, and the deck's 258
rules with no judged marker. Each ran the deck on 69 of the die's 345
windows. The sign-off states that a seed draws other windows; which windows
each draw took was not read, so how much of the die the five draws covered
together is not known. The draws' lines are in
``runs/reports/spare/drc_draws_016.txt``.

Own checks, views and abstracts
-------------------------------

Every own check passed on the four layouts and their views (``make
own-checks``, ``own-checks-eco1``, ``own-checks-lp``, ``own-checks-spare``),
and the floorplan check's spares items on release 2.1's routed layout::

    release 1.0 and 1.1, each: scan_shift 17, reset_x 6, clock_report 75, capture_pulses 44,
        slvt_share 1, chains 21, utilization 1, pdu_latency 6, views 93 passed, 0 failed
    release 2.0: scan_shift 17, reset_x 6, clock_report 93, capture_pulses 86, slvt_share 1,
        chains 21, utilization 1, pdu_latency 6, views 93 passed, 0 failed
    release 2.1: scan_shift 17, reset_x 6, clock_report 93, capture_pulses 86, slvt_share 1,
        chains 22, utilization 1, pdu_latency 6, views 93 passed, 0 failed
    release 2.1 routed, spares items: 14 passed, 0 failed

``make compare-abstracts`` found release 2.0's LEF equal to release 1.1's,
and release 2.1's equal to release 2.0's: size, class, foreign, 1,522 pin
names, 0 of 1,522 pins differing in direction, use, layer or shape, 16
obstruction shapes against 16.

Cases
-----

``make check-cases``: every own check failed its bad case (scan_shift,
reset_x, clock_report, capture_pulses, slvt_share, chains, utilization,
pdu_latency, views, capture_gate, abstracts, chains_gate); ``make
power-cases``: each power script failed its bad case (idle power: a dump
that annotates no pin; breakdown: groups that do not add up to the report;
enables: a duty file missing gates; ungated: a changed synthesis log); ``make
check-floorplan-spares-case``: the floorplan check rejected the spares bad
case under every spares item.

Clock tree of layouts 015d and 015e
-----------------------------------

Run 015's layouts 015d and 015e (same chains, same settings) drew 81.44 and
81.14 mW, with 379 and 288 clock buffers. ``make spare-report-clock-leaves
CLOCK_LEAVES_EXTRA=015d=<saved DEF of 015d>`` splits the trees by domain,
trunk and leaves, and by what each leaf drives (the saved DEF is not in the
repository; layout 015d rebuilds at ``720412f``). Run on the working build,
whose layouts have this run's md5::

    release_2.0 (build/lp/flow/final.def)
      clk_core  238 buffers: 14 trunk, 224 leaves
        leaves driving gates       94, sinks  1710, median 20.0, largest 23
        leaves driving registers  125, sinks  1841, median 15.0, largest 24
        leaves driving other        5, sinks    81, median 19.0, largest 21
      clk_sw     28 buffers: 4 trunk, 24 leaves
        leaves driving gates        2, sinks    49, median 24.5, largest 26
        leaves driving registers   22, sinks   610, median 31.0, largest 37
    015d (saved DEF, md5 fd728cab)
      clk_core  355 buffers: 21 trunk, 334 leaves
        leaves driving gates      141, sinks  1774, median 13.0, largest 17
        leaves driving registers  190, sinks  1975, median 11.0, largest 23
        leaves driving other        3, sinks    36, median 15.0, largest 17
      clk_sw     24 buffers: 4 trunk, 20 leaves
        leaves driving gates        2, sinks    48, median 24.0, largest 28
        leaves driving registers   18, sinks   640, median 36.0, largest 54
    release_2.1 (build/spare/flow/final.def)
      clk_core  265 buffers: 8 trunk, 257 leaves
        leaves driving gates       64, sinks  1780, median 31.0, largest 35
        leaves driving registers  190, sinks  1975, median 11.0, largest 26
        leaves driving other        3, sinks    47, median  7.0, largest 36
      clk_sw     23 buffers: 4 trunk, 19 leaves
        leaves driving gates        2, sinks    47, median 23.5, largest 26
        leaves driving registers   17, sinks   640, median 40.0, largest 46

The leaves at registers are the same in both (190, 1,975 sinks). The spread
is at the clock gates: 141 leaves of median 13 gates in 015d against 64 of
median 31 in 015e, and 21 trunk buffers against 8. The placements hardly
differ: 1,657 of the 1,739 gates and 12,945 of the 14,052 registers stand in
the same place in both, none more than 3.6 um apart, and 15 gates have
another size. The clustering is the tree builder's own choice; the flow gives
it the roots, the buffers, the slew and the skew, not the cluster size or
diameter. Fixing ``-sink_clustering_size`` or
``-sink_clustering_max_diameter`` is the next thing to try; it was not tried,
since it would change release 2.1's layout.
