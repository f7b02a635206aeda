Run 011: ECO 1 closed, and release 1.1
=======================================

Run 010 left ECO 1 with a patch of 1,051 cells that missed setup by 213.5 ps
in the unpacker. This run replaces the unpacker's part of the patch by one
term at the opcode decode, moves the counters' clear off the carry paths,
routes the patch without moving old wires, and releases the result as 1.1.

The unpacker's decode
---------------------

The RTL patch changes the unpacker in one way: where the frozen RTL tests
``opcode == 2`` (in ``read_ok``, ``command_allowed`` and ``read_sent``), the
patched RTL tests ``read_like``, which is also true for opcode 4 on table 4.
Every other use of the opcode in the unpacker is a comparison with 1, so the
change equals decoding header byte 0x44 (opcode 4, table 4) as opcode 2 in
the decode alone, while the command word itself goes down the pipeline as it
came. Run 010 copied the resynthesized parser logic instead, because no net
of the release netlist carries ``opcode == 2`` under that name.

Such a net does exist. The bits 23:16 of the rotated window come out of the
realignment multiplexers as single nets (their data-path loads mask them for
the item, and two or three gates decode them), and one AND3 (``_8121_``)
decodes opcode 2 from them. ``flow/eco_patch.py`` now finds these nets by
their simulated values against the window computed from the queue registers,
``slot_head`` and ``offset``, and replaces the AND3 by an AO33 with the same
three inputs in one product and the 0x44 decode (two NOR3 and an AND2 on the
window bits) in the other. Opcode 2 passes no more gates than before. The
values only point at the nets: the paired equivalence check of the patched
netlist against the resynthesized one proves the result (7 seconds), and
proved each form tried here.

The counters' clear
-------------------

Run 010's clear was an AND with the inverted clear at each counter bit's D,
one gate behind the carry. On the worst release path (the carry of counter 6,
+31.2 ps in the flow's timing) that gate took about 45 ps. The clear now goes
into the early inputs of the gate in front of D: where holding some inputs
other than the carry at 0 or 1 sets that gate's output to 0 (an AO32's other
product term, an OAI22's second OR), those inputs take an AND with the
inverted clear or an OR with the clear, and the carry keeps its gates. Where
the carry itself must be held at 0 (an AO21 whose B input is the carry), the
same is done one gate further back if that gate drives nothing else. The
counters' own outputs never take a clear gate, since each of them starts
carry paths; the first trial of this form loaded them and lost 44 ps on
counter 5. Of the 248 counter bits above bit 0, 243 took the clear at early
inputs (475 pins of 356 gates) and 5 as an AND at D; bit 0 keeps the AO22
that starts the new count with the clear's event.

The patch
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells added
     - What
   * - ``u_unpacker``
     - 4
     - 0x44 decode and the AO33 in place of the opcode 2 AND3 (swept)
   * - ``u_containers``
     - 6
     - reply to opcode 4 as to a read (two reply gates swept), the added
       register ``p10_command_q[22]`` as a scan cell stitched into chain 4
   * - ``u_config``
     - 518
     - clear decode per counter (index, table 4, opcode bit 22), clear terms
       at the counters' D gates
   * - total
     - 528
     - 3 gates swept, 491 pins rewired, 830 nets created or with changed pins

Both the patched netlist and the routed one were proved equal to the
resynthesized netlist register by register (paired, strict), and that one to
the patched RTL (``make eco1-equivalence``).

The layout stage
----------------

The stage is that of run 010 with three changes:

- The setup repair only sizes (``-sequence size``). With the old cells
  untouchable it found nothing to size among the new ones, and no buffer
  was added, so the cells added are exactly the patch's. Hold needed no
  repair.
- The patch's nets are routed while every other net is held as a special
  net, which keeps its wires, so the router makes room only among the
  patch's own nets. Where the held wires leave no way into a new cell's
  pins, that cell moves to other free sites and is routed again: one AO32
  of the reply decode (``u_containers/eco1_cell_12``), under an M2 wire of
  ``u_containers/_28886_``, moved once. A last route with every net free
  found nothing to mend.
- The threshold swaps of old cells follow the route. A swap keeps the
  footprint and pins, and after the route the layout tool keeps the wires;
  inside the incremental session it had taken off the wires of the seven
  nets of the first two swaps. Four old cells went from RVT to LVT: a
  rotation multiplexer of the unpacker (``_5421_``) and three gates of
  counter 7's carry (``u_config/_2261_``, ``_2262_``, ``_2403_``).

::

  eco1_before    setup clk_core   WNS     31.2 ps
  eco1_patched   setup clk_core   WNS     -7.0 ps  failing endpoints      4
  final          setup clk_core   WNS     10.8 ps  failing endpoints      0
  final          hold  fast       WNS      9.3 ps
  cells added 528, removed 3, resized 4, moved 0; 0 router violations

The stage took 282 seconds, and the patch script 5 minutes (``final.def``
md5 ``09dd17c0``). The first form of the stage in this run (swaps before the
route, every net free for the router) gave the same cells, setup +7.2 ps in
the stage's timing and 44 old nets moved by the router (``final.def`` md5
``fd1ea5d1``); the goals section below tells how that was found.

What limits the counters
------------------------

At sign-off the worst setup path is again the carry of counter 3
(``counters[3][3]`` to ``counters[3][31]``), release 1.0's worst path, with
+19.4 ps against +40.4 ps. No new gate is on it. It lost the time to new
loads: the clear gates of the higher bits take some of their early inputs
from nets that the carry network shares, and on this path six of the carry's
nets carry 0.2 to 0.6 fF more, each stage 1.5 to 2.5 ps slower, with a
picosecond or less on most of the others. (With the first form of the stage
the worst was counter 7's carry, +17.2 ps; two of the threshold swaps now
sit on it.) Two trials kept the clear off the shared carry nets, all of them
and those three or more gates deep. Each sent about 170 of the 248 bits back
to an AND at D, and the stage's timing before repair fell to -30.8 ps on the
counters, against -7.0 ps (on the unpacker) for the form kept. Sizing the
loaded carry gates would win some of it back, but the stage changes old cells
only by threshold swaps, and only on paths under the 10 ps margin in its own
timing.

Goals and their bounds
----------------------

Each bound is the patch's own figure plus what the same stage gives with an
empty patch. Run with an empty patch file, the stage added, removed, resized
and moved no cell and changed the wiring of no net (``final.def`` equal to
release 1.0's, net by net), so both terms of the empty patch are zero. The
patch's own figures come from ``flow/eco_patch.py``'s report, and
``eco/frozen_except.py`` writes them into the configuration with the
``except`` list:

- ``cells_added`` at most 528, the patch's cells. The stage adds 528.
- ``nets_rerouted`` at most 830, the nets that the patch creates or whose
  pins it changes: every net on a new cell, the clock net that the added
  register joins, both nets of each rewired pin, and the inputs of the swept
  gates. The sign-off counts 830.

The first form of the stage missed the second bound. Its sign-off counted
874 rerouted nets against 829 (the first bound, which left out the clock
net). A comparison of the routes of release 1.0 and of the ECO, net by net,
gave 299 old nets whose pins changed, 528 new ones, 3 removed and 44 whose
pins were the same but whose wires had moved, mostly by one track or one via
next to a new wire (for example ``u_config/_0085_``, whose M2 to M4 via
stack moved 72 nm). Seven of the 44 belonged to the two cells that changed
threshold inside the incremental session, where the layout tool takes off the
wires of every net whose pins change (GRT-1278). An empty patch gives the
router nothing to route, so the derivation has no term for such moves, and
the stage was changed to make none. The trials, each judged by the same
net-by-net comparison:

.. list-table::
   :header-rows: 1

   * - Trial
     - Old nets moved
     - Stage setup
   * - first form (threshold swaps before the route, every net free)
     - 44
     - +7.2 ps
   * - new cells padded by a site on each side
     - 31
     - +4.0 ps
   * - every other net under ``set_dont_touch``, or given as ``-first_nets``
     - 44
     - +7.2 ps
   * - every other net special for the route, swaps before it
     - 1, and the 7 nets of the swaps left open
     - 
   * - every other net special for a first route, then a route with every
       net free; swaps after the route
     - 1 (``u_containers/_28886_``; frozen count 831)
     - +10.8 ps
   * - the same with the router's seed 1 or 2
     - 1
     - 
   * - the same, and a new cell under a held wire that blocks its pins moved
       to other sites (adopted)
     - 0 (frozen count 830)
     - +10.8 ps

Sign-off of the first form
--------------------------

The whole sign-off of the ECO's configuration on the working build with the
first form of the stage (commit ``72adc7b``, ``final.def`` md5 ``fd1ea5d1``)
took 72 minutes beside the own checks and the views::

    PASS  frozen       7 of 7 items passed
    PASS  slack        54 of 54 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  goals        4 of 5 items passed
          fail nets_rerouted: 874 (at most 829, the first bound)
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL mirandela_pre_eco1 (not signed off): 28 passed; failed: goals, record;
          not applicable: antenna, rebuilt, levels, faults

Record had no figures of this configuration yet. ``make own-checks-eco1`` on
that layout, its views and the patched RTL passed all nine checks, the views
check with 93 items.

The record
----------

The sign-off refuses to record figures in a release run ("CI and releases
compare figures with the record; write it in a run of your own"). The ECO's
figures in ``runs/signoff.csv`` therefore come from a whole run with
``--record`` on the working build of the adopted stage (commit ``8773cdc``,
the same layout as the release run below), and the release run compared
with them.

It took 69 minutes beside the release run's first steps::

    PASS  frozen       7 of 7 items passed
    PASS  slack        54 of 54 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mirandela_pre_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen figures: 528 cells added, 3 removed, 4 resized, 0 moved, 830 nets
rerouted. The drc lines above are the deck on the sign-off's sample of the
die's 10 um windows (69 of 345 in this release's reports), not on the whole
die.

The release run
---------------

A fresh clone of commit ``8773cdc`` built everything from the RTL with
``make gds eco1-gds`` and ``make views-1.0 views`` (22 minutes): release
1.0's layout came out the same as run 009 (``final.def`` md5 ``a667f6e1``)
and the ECO's the same as the working build (``09dd17c0``). The clone then
took commit ``ded9c2d``, which adds only the recorded figures and report
excerpts, so nothing was built again, and ran the steps of ``make signoff
SIGNOFF_ARGS=--release`` one by one, to overlap them with the record run:
``signoff run`` of each configuration with ``--release``, ``make
own-checks``, ``make own-checks-eco1`` and ``make check-cases``.

The two sign-off runs took 68 and 63 minutes (release 1.0's beside the record
run, the ECO's beside the own checks and a CI rehearsal)::

    SIGNOFF PASS mirandela_pre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 389 s
    PASS  slack        54 of 54 items passed, 979 s
    PASS  mutants      2 of 2 items passed, 3728 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mirandela_pre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's figures equal the record run's: setup +19.4 ps and hold +8.2 ps,
528 cells added, 3 removed, 4 resized, 0 moved and 830 nets rerouted.

All nine own checks passed on both layouts and their views (the views check
with 93 items on each), and ``make check-cases`` saw every own check fail its
bad case.


Before and after
----------------

Release 1.0 from run 009; release 1.1 from the release run below (its
sign-off and own checks). Setup and hold are the sign-off's, at each mode and
corner; insertion and skew the own clock report's, at SS with the late
derate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 009)
     - Release 1.1 (run 011)
   * - setup, func and capture, SS / TT / FF
     - +40.4 / +270.2 / +311.3 ps
     - +19.4 / +270.0 / +311.1 ps
   * - setup, shift, SS / TT / FF
     - +723.8 / +806.3 / +852.0 ps
     - +723.8 / +806.3 / +852.0 ps
   * - hold, every mode, SS / TT / FF
     - +28.6 / +15.9 / +8.2 ps
     - +28.6 / +15.9 / +8.2 ps
   * - insertion and skew, func and capture, clk_core
     - 257.6 and 18.7 ps
     - 257.6 and 18.8 ps
   * - insertion and skew, func and capture, clk_sw
     - 220.0 and 12.5 ps
     - 219.8 and 12.5 ps
   * - insertion and skew, shift, at the clk_core registers
     - 243.6 and 18.7 ps
     - 243.7 and 18.8 ps
   * - insertion and skew, shift, at the clk_sw registers
     - 205.3 and 12.5 ps
     - 205.2 and 12.5 ps
   * - static drop, VDD / VSS
     - 1.563% / 1.405%
     - 1.563% / 1.405%
   * - power (sign-off's workload, TT)
     - 89.5 mW
     - 89.5 mW
   * - placed instances, SLVT share
     - 64,207, 0.80%
     - 64,732, 0.80%
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 528, 3, 4, 0; 830
   * - scan chains
     - 15 x 877 to 878, 1 x 860
     - chain 4 one cell longer (878), every chain shifted clean
