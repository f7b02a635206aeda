Run 013: release 2.0, clock gates laid out and signed off
=========================================================

Release 2.0 is release 1.1's function, the frozen RTL with the ECO 1 patch,
synthesized again with clock gates in place of enable multiplexers and laid
out anew in release 1.1's outline with its pins. This run built it with
``make lp-gds`` (layout ``final.def`` md5 ``a127a9c2``), signed it off in a
run of its own with ``--record``, and ran the own checks on it. Run 012 gives
release 1.1's power and the bound.

Synthesis
---------

Synthesis turns the register enables into ``ICGx1_ASAP7_75t_L`` gates of at
least four bits each (``LP_SYNTH_GATING`` in ``tools/tools.mk``). The test
enable comes out tied low, and the scan step connects all 1,739 of them to
``scan_en``. No gate stands in front of the controllers' cells, the reset
synchronizers, the FIFO pointer synchronizers or the link (the exceptions),
and synthesis kept 390 late or untimed enables and 40 bits in sets under four
on their multiplexers::

    Note: [SEQ-011] module mirandela_pre: 1739 clock gates for 11601 bits, of which 0 keep a
    multiplexer; no gate for 40 bits in small sets and 390 with a late or untimed enable

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Synthesized cells
     - 54,305
     - 38,355
   * - Synthesized area
     - 13,585.4 um2
     - 12,440.4 um2
   * - Registers
     - 14,068
     - 14,068
   * - Clock gates (gated register bits)
     - 0
     - 1,739 (11,601, 82.6% of 14,052)
   * - Placed instances
     - 64,732
     - 50,267
   * - Placed area with the macros, routed
     - 15,863 um2 (52% of the core)
     - 14,801 um2 (48% of the core)
   * - Utilization at the floorplan
     - 47.96% (release 1.0's floorplan)
     - 44.25%
   * - Hold buffers
     - 4,243
     - 6,996

The enable multiplexers were mostly an AO32 with an inverter on the flop's
inverted output: the gated netlist has 9,896 fewer AO32 cells and 6,854
fewer inverters. Both netlists are proved equal to the patched RTL
(``make lp-equivalence``, 21 s, and ``make lp-equivalence-placed`` on the
stitched netlist with ``scan_en`` held at 0, 35 s). The 50,267 placed
instances are at 24 containers, the lowest count, which release 1.1's
function fixes; the first estimate was 48,000 and the plan 64,000.

The tree through the gates
--------------------------

The first trial gave the tree builder every gated net as well as the two
roots. It built a separate tree on each gated net (a buffer behind a gate of
seven registers) and balanced none of them against the roots: gated
registers arrived at 366 ps and ungated ones at 220 ps, a skew of 145 ps. The
layout tool's own description says that nets given to it are built in place
of the clock sources and that what lies behind gates on them stays as it is.
Given the roots alone, it takes the registers behind every gate as sinks of
the root tree and counts the gate's delay when it balances them. That form
stands: 13,176 clk_core sinks in one tree, latency 225.2 to 253.7 ps, skew
28.5 ps. The gated nets get no buffer, so each gate drives its six or seven
registers itself.

With ``ICGx1`` gates the worst register clock slew was 250.8 ps at SS. The
tree step now sizes each gate after a first tree, to the smallest of
``ICGx1`` to ``ICGx5`` whose output slew at SS is within the tree's 50 ps
aim, and builds the tree again around the sizes::

    Clock gates of synthesis sized by load: ICGx2_ASAP7_75t_L 1310 ICGx1_ASAP7_75t_L 393
      ICGx3_ASAP7_75t_L 17 ICGx4_ASAP7_75t_L 17 ICGx5_ASAP7_75t_L 2
    [INFO CTS-0901]  Latency 219.5 - 238.2 ps, skew 18.7 ps, largest slew at a register 55.8 ps
    [INFO CTS-0901]  Latency 181.9 - 188.9 ps, skew 7.0 ps, largest slew at a register 44.9 ps

``make lp-report-gates`` on the routed layout: the median gate stands
2.0 um from the centre of its registers (mean 2.3 um), three gates stand more
than 5 um beyond their farthest register, and the farthest is
``u_containers/clockgate$_241``, 34.1 um from the centre of its six
registers. Every macro clock pin hangs on a leaf buffer with no gate above
it.

Timing, power and the own checks
--------------------------------

The whole sign-off with ``--record`` (93 minutes at ``-j 6``, beside the CI
rehearsal) passed and wrote the configuration's 19 figures into
``runs/signoff.csv``::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mirandela_pre_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Among its figures: setup 42.9 ps, hold 8.9 ps, power 80.549 mW, 50,267 placed
cells, static drop VDD 1.56% and VSS 1.47%. The own SLVT check counts 449
SLVT cells, 0.89%.

The flow's own timing after the ECO stage: setup +26.5 ps on clk_core, hold
+26.2 ps at SS and +9.6 ps at FF. The sign-off's slack check (a first run
with ``--only slack,electrical,clocks,frozen``) gave setup +42.9 ps at SS in
func and capture and +691.6 ps in shift, hold +25.9, +16.6 and +8.9 ps at SS,
TT and FF in every mode, and passed the electrical and frozen checks. The
worst path to a gate's enable is the unpacker's ``clockgate$_2`` at
+48.2 ps (``runs/reports/lp/setup_gate_func_SS.rpt``, cut from run 014).

The power check in the traffic window gave 80.549 mW (a run with ``--only
power``). The macros take 53.808 mW, against 53.834 mW in release 1.1, and
the cells 26.741 mW, 26.7% below release 1.1's 36.499 mW, so the goal of
81.2 mW is met by 0.65 mW. By group, from ``make power-breakdown``, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1, window
     - Release 2.0, window
     - Release 1.1, idle
     - Release 2.0, idle
   * - Registers
     - 19.92
     - 9.78
     - 17.41
     - 4.98
   * - Clock tree
     - 6.89
     - 7.21
     - 7.09
     - 6.70
   * - of it clock gates
     - 0
     - 2.17
     - 0
     - 1.61
   * - Logic
     - 9.69
     - 9.75
     - 0.01
     - 0.01
   * - Macros
     - 53.83
     - 53.81
     - 53.59
     - 53.59
   * - Total
     - 90.33
     - 80.55
     - 78.09
     - 65.27

By unit in the window, the container manager's registers fell from 10.82 to
3.74 mW (its gates take 1.27 mW), the unpacker's from 1.48 to 0.89 mW, the
lookup's from 1.40 to 1.10 mW. The link, which has no gate, draws 6.81 mW
against 6.52 mW.

The power run measures the gates: in the window the root of clk_core toggles
2.0e9 times a second, and the gated net of ``u_config/clockgate$_1`` (the
first counter's low bits) 4.2e5 times, two pulses in 9.6 us. Of the 1,739
gated nets, 678 toggle at less than 1% of their root's rate and 391 at half
of it or more. With no traffic, 263 gates (1,726 bits) stay open, most of
them in the container manager (616 bits), the lookup (615), the unpacker
(312) and the packer (183), whose enables do not depend on a valid item.
Those enables could only be narrowed in the RTL and are candidates for a
later release.

The own checks on release 2.0 with the router's extraction passed (scan
shift, reset, clock report, capture pulses, SLVT share, chains, route
latency; utilization reported, 44.25%). The clock report counts 13,176
clk_core registers, 11,335 of them behind 1,701 gates, and 876 clk_sw
registers, 266 behind 38 gates, as the DEF has them.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock at the registers
     - Ungated: insertion, skew
     - Gated: insertion, skew
   * - func, capture
     - clk_core
     - 283.7, 23.0 ps (1,841)
     - 286.5, 25.4 ps (11,335)
   * - func, capture
     - clk_sw
     - 227.8, 8.0 ps (610)
     - 229.1, 8.5 ps (266)
   * - shift
     - clk_shift at clk_core registers
     - 268.9, 23.0 ps
     - 271.7, 25.4 ps
   * - shift
     - clk_shift at clk_sw registers
     - 213.1, 8.0 ps
     - 214.4, 8.5 ps

With the macro clock pins the insertion is 304.9 ps on clk_core and 237.9 ps
on clk_sw (290.1 and 223.2 ps in shift), and the skew 25.8 and 9.2 ps. The
gating checks of all 1,739 gates: enable setup +28.3 ps at SS (the
unpacker's ``clockgate$_2``), enable hold +65.2 ps at FF (the packer's
``clockgate$_93``), the test enable held at 0 in func and at 1 in shift, and
timed by the ``scan_en`` bound in capture (+2,640.7 ps at SS).

Hold buffers
------------

Release 2.0 has 6,996 hold buffers against release 1.1's 4,243. Most of the
increase is on the scan paths: 3,284 buffers drive scan inputs (953 in
release 1.1), 2,961 of them into gated registers, while 1,969 drive
functional D pins (1,807). A chain stitched by location runs through
registers behind different gates, each with its own gate delay, so a
register-to-register shift path has little skew in hand.

Review
------

A reading of the synthesis settings, the tree script, the constraints and the
own checks' changes against the requirements found one high fault: the
capture-mode models carried ``scan_en`` arcs to clk_core and clk_sw through
the gates' test enables (setup 1,154 ps at slow), which the views check then
failed. The capture model SDC now disables that check at the gates as at the
scan cells, and the views check passes its 93 items on release 2.0. The other
findings and their fixes are rows in the review table.

Left open
---------

- 478 register bits with an enable but no gate are not yet explained bit by
  bit (among them the ingress FIFO's 384 side bits, read under a crossing
  exception, and 216 fill counters). Corrected in run 015's time by ``make
  power-ungated``: the 384 side bits are among synthesis's 390 untimed bits,
  because their enable comes straight from ``s_axis_tvalid``, and a run
  without the crossing exceptions changed nothing.
- The gates' enables that stay high with no traffic (263 gates) are listed
  for a later release.
- Gate placement is reported, not judged.
