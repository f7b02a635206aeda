Run 015: release 2.1, spare cells and chains by clock gate
==========================================================

Release 2.1 is release 2.0's synthesized netlist, with the same 1,739 clock
gates, laid out anew in release 2.0's outline, ports, pins and pin order, with
spare-cell groups on a grid and with the scan chains ordered by clock gate.
This run read release 2.0's shift paths, tried spare cells on release 2.0's
placement, built four layouts with ``make spare-gds`` (the last, ``final.def``
md5 ``8d4f1e6b``, is the release's), signed the last two off in runs of their
own with ``--record`` and ran the own checks on the last.

Shift paths of release 2.0
--------------------------

``scripts/shift_hold_paths.tcl`` reads a tree-stage database before hold
repair at one corner and lists every scan-input path under a slack bound,
with the launch and capture clock arrivals and the gate above each register.
On release 2.0's ``7_cts.odb`` at FF:

.. list-table::
   :header-rows: 1

   * - Constraints, bound
     - Scan inputs
     - Between two gates
     - Gate and ungated tree
     - Both on the ungated tree
     - Inside one gate
   * - shift mode, 0 ps
     - 90
     - 72
     - 17
     - 1
     - 0
   * - shift mode, 10 ps (the flow's hold margin)
     - 2,415
     - 2,164
     - 160
     - 91
     - 0
   * - the flow's constraints, 10 ps
     - 4,832
     - 4,328
     - 320
     - 184
     - 0

The worst, in shift mode (ps; arrivals at the clock pins, early at launch and
late at capture)::

    slack  data  launch  capture  launch gate                  capture gate
     -6.4  29.2   132.8    160.9  u_containers/clockgate$_1159 u_containers/clockgate$_279
     -6.3  31.4   135.3    168.5  u_unpacker/clockgate$_45     u_unpacker/clockgate$_29
     -6.0  31.9   134.2    165.3  u_containers/clockgate$_399  u_containers/clockgate$_287
     -5.9  31.8   135.3    168.6  u_unpacker/clockgate$_45     u_unpacker/clockgate$_44
     -5.1  31.5   138.1    170.7  (ungated)                    (ungated)

The shift path itself is about 30 ps (clock to QN and the wire to SI). What
it meets is the difference between two branches of the tree below their
common point, plus the derates and the margin. Release 2.0's chains had 4,176
links inside one gate's registers, 7,644 between gates or between a gate and
the ungated tree and 2,184 on the ungated tree. None of the links inside one
gate came within 10 ps, because there the common clock path reaches down to
the gate. About 60% of the links between gates did. So the fix is to stitch
each gate's registers in a row and visit each gate once, which leaves about
one link between gates for each gate.

Spare trial on release 2.0's placement
--------------------------------------

``make spare-trial`` puts four groups (``tests/cases/spares/trial_grid.tsv``:
one over the configuration unit, one by the ingress FIFO with a flop of each
domain, one in the container logic and one in the band) among release 2.0's
placed cells, puts each of the five spare flops at the end of a chain of its
domain, and runs release 2.0's stages from the tree to GDS. The sign-off's
``structure``, ``design``, ``equiv``, ``rtl`` and ``lvs`` checks then ran on it
(``-D release=build/spare/trial``). The first tries taught three things, none
of which needed a setting of the sign-off:

- A tie net named like its tie cell (``spare_t00_tie``) stopped the netlist
  reader of ``structure`` and ``rtl`` ("Cannot add cell ... because a signal
  with the same name was already created"). Tie nets are named
  ``spare_<group>_low``.
- The trial's first hook walked back from ``scan_out`` through an inverter
  into logic and moved that inverter's input, and ``equiv`` failed 579
  registers and two outputs. That was the trial script's fault, and the check
  found it.
- Moving the port left a net with the port's name and two drivers, which
  ``structure`` failed (``drivers``). The trial now puts each flop behind the
  chain's last port buffer and lists it in the chain description.

With those fixed, all five checks passed::

    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed

``structure`` takes spare gates with tied inputs and open outputs without an
``[[allow]]`` entry (an open output has no net to judge), ``equiv`` and
``rtl`` compare with ``scan_en`` at 0 and take the spare flops, which load a
constant and drive only scan inputs, and ``lvs`` traces them like any cell.
The chain check passes on the trial with the hooked flops listed
(21 items).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Groups, flops
     - Change
     - Result
   * - 015b
     - 129, 153
     - first grid, one column in the bank channel
     - hold buffers 4,602 (876 on scan inputs); power 80.778 mW; two groups
       up to 19.8 um from their points below a halo
   * - 015c
     - 122, 145
     - sites kept 2.2 um and 0.8 um clear of halos
     - every cell within 1.8 um of its point; the configuration unit's
       registers moved into the egress channel, 6 groups within 28 um
   * - 015d
     - 138, 164
     - two staggered columns in each channel beside the west bank; chain
       halves split at the widest gap
     - ``final.def`` md5 ``fd728cab``; 10 groups within 28 um of the
       configuration unit's registers; whole sign-off with ``--record``
       failed the power goal (81.439 mW), everything else passed
   * - 015e
     - 138, 164
     - spare flops' SI looped to their own QN and the spares joined to the
       supplies in their stage (the placement gate in CI had found both open)
     - the release's layout, ``final.def`` md5 ``8d4f1e6b``; its chains have
       the same links as 015d's

015e differs from 015d only in the spares stage's scan-input nets and supply
connections, and its chains came out with the same links. Yet the routed
015d has 379 clock buffers and 015e 288, for the same sinks, and 015d's tree
drew 5.68 mW where release 2.0's drew 4.99 mW. Why the tree builder gave
015d so many more buffers was not traced. 015d missed the bound by 0.24 mW
with 4,881 hold buffers, and 015e meets it with 5,442. The margin left is
smaller than that spread between two near-identical layouts (listed as
open).

The power of the spares and of the hold buffers (review row S4) was measured
apart on 015b, the first layout with the full grid, with the sign-off's power
check (``--only power``) and ``make power-breakdown`` against release 2.0, in
mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.0
     - 015b
     - Difference
   * - Spare flops (153)
     - 0
     - 0.179
     - +0.179
   * - Spare gates and ties
     - 0
     - 0.001
     - +0.001
   * - Clock tree buffers
     - 4.990
     - 5.073
     - +0.083
   * - Hold buffers
     - 1.631 (6,996)
     - 1.455 (4,602)
     - -0.176
   * - Registers
     - 9.782
     - 9.974
     - +0.192
   * - Total
     - 80.549
     - 80.778
     - +0.229

The spare flops and their leaves cost about 0.26 mW, against the plan's
0.2 mW, and the 2,394 hold buffers that went saved 0.18 mW (0.07 uW each on
average), against the plan's estimate of under 0.1 mW. The functional
registers' own rise of 0.19 mW is outside the spare groups. It comes with the
new placement's clock and data wires, and was not broken down further.

Sign-off and own checks
-----------------------

The whole sign-off of 015e with ``--record`` (50 minutes at ``-j 14``) passed
and wrote the configuration's 19 figures into ``runs/signoff.csv``::

    PASS  frozen       4 of 4 items passed
    PASS  slack        54 of 54 items passed
    PASS  power        5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS mirandela_pre_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

DRC ran the deck on the sign-off's sample of the die's 10 um windows, 69 of
345 (65,930 markers in 15 rules that stock blocks break too, not judged).
The worst paths per mode are in ``runs/reports/spare/``. The shift-mode hold
at SS ends on a spare flop's output (``spare_g134_sdf_core`` into
``u_egress_fifo/side_bits[4][4]``, +27.4 ps).

``make own-checks-spare`` passed all nine own checks on 015e with the
sign-off's extraction: the scan shift through all 16 chains, the chain check
(22 items, the order by gate among them), the reset check, the clock report
(93 items), the capture pulses (86 items), the SLVT share, the route latency
and the views check (93 items), with utilization reported. ``make
check-floorplan-spares`` and ``check-floorplan-spares-final`` passed their
14 items on the stitched and the routed layout, and the spares bad case
failed under every item. ``make compare-abstracts`` found release 2.1's LEF
equal to release 2.0's in every one of its 1,522 pins.

Before and after
----------------

Release 2.0's figures are run 014's and run 013's, release 2.1's this run's
(015e). Power is at TT in the workload's traffic window unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Spare groups, cells, flops
     - none
     - 138, 1,820 (218.7 um2), 134 clk_core and 30 clk_sw
   * - Farthest point above the band, farthest register, from a spare
     - none
     - 14.88 um, 13.66 um (clk_core) and 12.58 um (clk_sw)
   * - Hold buffers: scan inputs of gated, of ungated registers
     - 2,961, 323
     - 832, 391
   * - Hold buffers: D of gated, of ungated registers
     - 87, 1,882
     - 153, 1,845
   * - Hold buffers: macro pins, other logic, all
     - 547, 1,198, 6,996
     - 840, 1,381, 5,442
   * - Setup at SS: func and capture, shift
     - +42.9, +691.6 ps
     - +75.7, +692.7 ps
   * - Hold at SS, TT, FF (every mode)
     - +25.9, +16.6, +8.9 ps
     - +27.4, +17.0, +9.2 ps
   * - Insertion clk_core, clk_sw (func and capture)
     - 303.6, 236.7 ps
     - 310.6, 227.1 ps
   * - Insertion in shift, clk_core and clk_sw registers
     - 290.1, 223.2 ps
     - 296.9, 212.4 ps
   * - Skew clk_core, clk_sw (every mode)
     - 25.9, 9.1 ps
     - 31.0, 7.7 ps
   * - Latest gated against latest ungated register, clk_core, clk_sw
     - within 3 ps
     - 3.4 ps, 0.5 ps
   * - Func against capture
     - 0.0 ps
     - 0.0 ps
   * - Gate enables: setup at SS, hold at FF
     - +40.3, +63.9 ps
     - +94.3, +63.9 ps
   * - Gates' test enables in capture (scan_en bound)
     - met
     - +1,907.3 ps at SS
   * - Power in the window (cells, macros)
     - 80.55 mW (26.74, 53.81)
     - 81.14 mW (27.31, 53.82)
   * - of it registers, tree buffers, gates, logic, spares
     - 9.78, 4.99, 2.17, 9.75, 0 mW
     - 9.91, 5.22, 2.33, 9.62, 0.19 mW
   * - of it hold buffers
     - 1.63 mW
     - 1.60 mW
   * - Power with no traffic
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
   * - Utilization (reported)
     - 44.25% at the floorplan
     - 44.96% at the spares stage; 48.13% routed (47.42% without spares)

By unit in the window the container manager drew 20.55 mW against 20.41 mW,
the link 6.85 against 6.81 mW and the spares 0.19 mW (``make
power-breakdown`` on ``build/lp_power`` and ``build/signoff_spare``).

Left open
---------

- The power bound is met by 0.06 mW, less than the spread between 015d and
  015e, whose trees differ by 91 buffers for no traced reason.
- The remaining scan-input hold buffers (1,223) sit at the links between two
  gates or a gate and the ungated tree, where the chain order cannot help
  before the tree exists. A further step would order the gates of a strip by
  their place in the tree after it is built and stitch again, which was not
  tried.
- The hold buffers at macro pins rose from 547 to 840; the columns in the
  channels stand where the macros' interface logic is placed. Not traced
  further.
- The whole ``.ci/run`` was rehearsed on ``720412f`` up to release 2.1's
  placement gate, and ``make ci-spare`` alone on ``14e717b``.
