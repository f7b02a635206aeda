Run 017: release 2.2, ECO 2
===========================

Release 2.1 lost the copies of a multi-destination PDU that a switch reset
kept the unpacker from reading, counted none of them, and let the PDU behind
overtake them. ECO 2 mends this in the unpacker and the lookup
(``eco/eco2_rtl.patch``) and adds a test to the resets run
(``eco/eco2_tb.patch``). The change adds 59 registers and their logic, more
than the spare groups near the lookup can take (about 90 gates and 8 flops
within 28 um), so release 2.2 is laid out anew as release 2.1 was: the same
outline, pins, spare grid and chain order, with ``make eco2-gds``.

Cause
-----

The unpacker reads a multi-destination PDU again from the ingress FIFO for
each further destination, when the lookup reports the end of its first pass.
A switch reset empties the FIFO, so the frozen design gave up the copies: the
replay starts only on a report of the current epoch and never under the
reset, the rewind to the next copy was suppressed under the reset, and the
cut handling cleared the copy count. The items that the unpacker had already
read behind the PDU were not discarded, so they went on to the containers.

Fix
---

The lookup keeps the route of the last first pass (``route_q``) for the
copies anyway. It now also keeps the first pass's header and length, and
makes every owed copy itself: the 4-byte header and then zero bytes to the
PDU's length, one beat per cycle, while the pipeline behind it stalls
(``stall = hold | fill_active``). The fill starts in either of two ways:

- a multi-destination report that gets no replay in the cycle after it (the
  reset came before the replay), which fills every copy;
- a fill item (item kind 3) from the unpacker, which names the first copy
  that a reset during the copies left unread. The unpacker finishes the copy
  it is reading from the beats it holds, padded where they end, and sends the
  fill item ahead of anything else. It no longer rewinds once a switch reset
  has come since the replay (``copies_lost``), so a stale checkpoint is never
  used.

A PDU counts once in counter 3 however many of its copies were padded
(``pdu_counted``). The first version counted a copy that the reset cut only
when the unpacker's queue ran dry in the middle of it, not when the cut fell
where the unpacker ends the frame (see the test below); a copy cut while the
cut is pending now counts too, and the lookup keeps it to once a PDU.

Test
----

The resets run gained the case that showed the fault and sweeps around it:
one frame holding PDU M (200 payload bytes, routed to two, three or four
slots) and PDU P (20 bytes, one slot) behind it, and ``rst_sw_n`` falling d
ns after the first beat's acceptance, for d from 0 to 60, 76 and 92 ns, which
takes the reset across every core cycle from the first pass's first beat to
the last copy's last beat (231 trials, the reset released at a fixed time).
A second version of the test, written after the mutation check (below),
adds the same sweeps up to d = 39 ns with the reset held for the minimum
16 ns (120 trials) and 8 trials in which a stalled egress holds the engine
across the reset. The resets run now takes 2.3 s of wall time, against
0.8 s before ECO 2. Each trial checks each slot's copy (header exact, payload a
prefix of what was sent and then zeros, copies whole, then at most one cut,
then empty), P (a prefix and zeros, and present only when every copy is),
that nothing else comes out, a probe PDU afterwards, and counter 3's rise.

Results of the resets run (the bench's other eleven runs pass on both):

.. list-table::
   :header-rows: 1

   * - RTL
     - Resets run
     - Errors by kind
   * - release 2.1 (ECO 1 alone)
     - BENCH FAIL, 228 errors
     - 132 missing copies, 72 counter 3 not moved, 24 P out without every
       copy of M
   * - release 2.2 (ECO 2)
     - BENCH PASS
     - none

On release 2.1 the first messages were::

    ERROR 152647.570 ns: copies to 4 slots, rst_sw_n 1 ns after the first beat: no copy of M in slot 17, 18, 19, though slot 16 got one
    ERROR 152919.570 ns: copies to 4 slots, rst_sw_n 2 ns after the first beat: no copy of M in slot 17, 18, 19, though slot 16 got one

On release 2.2, for four destinations: d = 1 to 19 ns cuts the first pass
(8 to 184 bytes kept) and the other copies are the header and 200 zero bytes,
counter 3 +1; at d = 22, 42 and 58 ns M and P are both padded, counter 3 +2;
from d = 75 ns on everything is whole. Below d = 8 ns nothing of M comes
out, as the reset reaches the engine before its header.

The sign-off's mutation check on the final layout (below) left mutant 104
alive: the fill item also popping the checkpoint queue. The queue is cleared
for as long as the switch reset lasts, and the first version of the test
held the reset well past the cut copy, so the pop did no harm. The 16 ns
holds alone did not change that: a probe of the unpacker (not kept) saw all
25 fill items of that sweep leave while the reset was still active, at the
closest one core cycle before its end. In the stalled trials a full egress
holds the engine, and the 4 fill items left 678 ns after the reset. The
mutants check run again (``--only mutants``) caught 104 in the resets run,
at the first trial with copy 1 stalled (the configuration frame after the
reset never got its status frame); 10 and 100 (release 2.1's 10 and 99)
survive within the bars, control 19 of 20.

On the first version of the mend the run failed 36 times, all on counter 3
(four destinations, d = 61 to 72 ns; three, d = 45 to 52 ns): the last copy
was cut where the unpacker ends the frame and was not counted. The count was
mended as above and the run passed.

Layout and sign-off
-------------------

``make eco2-gds`` synthesized the patched RTL with release 2.0's gating
settings (37,549 cells, 14,127 registers, 1,720 clock gates; release 2.1's
netlist has 38,355, 14,068 and 1,739) and ran release 2.1's stages at the
flow's fixed eight threads, in under two minutes.

The first layout (017a, ``final.def`` md5 ``b2be7738``, router's setup +47.8 ps)
used release 2.1's spare grid. Its whole sign-off had passed 15 checks when
CI's floorplan check on the same placement failed the spares reach item::

    FAIL spares: reach: 3 of 12047 clk_core registers above the band are farther than 16.0 um from a clk_core spare flop, the worst u_unpacker/stage3[102]$_DFFE_PP_ at 29.27 um to spare_g125_sdf_core
    FAIL spares: reach: 4 of 872 clk_sw registers above the band are farther than 16.0 um from a clk_sw spare flop, the worst u_ingress_fifo/side_bits[12][1]$_DFFE_PP_ at 16.74 um to spare_g048_sdf_sw

The new netlist put some of the unpacker's stage 3 registers by the ingress
corner (27.0, 139.3 um), where release 2.0's placement, from which the grid's
flop domains were written, had only clk_sw registers (the same registers sat
at 42.8, 94.8 um there). Widening the reach by which a site takes a domain
did not help: at 16 um more the nearest clk_core flop was still 23.3 um from
them. ``make eco2-spare-grid`` therefore places release 2.2's netlist on
release 2.1's grid and writes a grid whose sites take the domains of the
registers within reach in either placement: the same 138 points, eight
groups changed (136 clk_core and 35 clk_sw flops against 134 and 30). The
sign-off was stopped and the layout made again.

The final layout (``final.def`` md5 ``9fb2dd41``, commit ``4888ed5``) passed
the spares items on its stitched and routed layout (worst registers 13.61 um
clk_core and 13.28 um clk_sw from a flop of their domain). Its whole sign-off
with ``--record`` (``-j 8``, 2,968 s, beside a CI rehearsal for most of it)
gave::

    SIGNOFF PASS mirandela_pre_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 015)
     - Release 2.2 (run 017)
   * - Setup at SS, func and capture; shift
     - +75.7 ps; +692.7 ps
     - +66.5 ps; +729.6 ps
   * - Hold at SS, TT, FF
     - +27.4, +17.0, +9.2 ps
     - +27.6, +16.5, +9.4 ps
   * - Insertion clk_core, clk_sw (func); skew
     - 310.6, 227.1 ps; 31.0, 7.7 ps
     - 301.4, 229.8 ps; 25.5, 11.7 ps
   * - Gate enables: setup at SS, hold at FF
     - +94.3, +63.9 ps
     - +92.8, +71.8 ps
   * - Clock buffers (clk_core, clk_sw)
     - 265, 23
     - 243, 34
   * - Power in the traffic window (goal 81.2 mW)
     - 81.137 mW
     - 80.893 mW (cells 27.09, macros 53.80)
   * - Power with no traffic (``make power-idle``)
     - 65.83 mW
     - 65.47 mW
   * - Static IR drop, VDD and VSS
     - 1.56%, 1.25%
     - 1.56%, 1.02%
   * - Placed instances; SLVT share
     - 50,828; 0.93%
     - 49,516; 0.82% (404)
   * - Hold buffers; on scan inputs
     - 5,442; 1,223
     - 5,481; 943
   * - Scan chains
     - 15 x 886 to 887, 1 x 890
     - 15 x 890 to 891, 1 x 895
   * - Coverage, lines and branches
     - within the bars
     - 99.75%, 99.28%
   * - Mutants, all and control
     - within the bars
     - 29 of 30, 19 of 20 (18 before the test's second version)

After the test's second version (above) the whole sign-off ran again with
``--record``, alone on the machine at ``-j 12`` (1,707 s): SIGNOFF PASS with
29 checks and the same figures (``runs/signoff.csv`` unchanged), mutants 29
of 30 and 19 of 20, survivors 10 and 100.

The DRC check ran the deck on its default sample of 69 of the 345 windows:
0 violations, 64,474 markers in 15 rules that stock blocks break too, not
judged. ``make eco2-drc-seeds`` drew four further samples (``--seed`` 1 to 4,
three cores each, 750 to 797 s): each passed its three items, with 66,196,
64,659, 66,267 and 64,731 markers in the 14 or 15 rules that stock blocks
break too (``runs/reports/eco2/drc_draws_017.txt``). The own checks (``make
own-checks-eco2``) passed: scan shift 17,
reset X 6, clock report 93, capture pulses 86, SLVT 1, chains 22 (gate
order: 1,733 runs of gated registers, no gate visited twice in a chain),
utilization 1 (47.96% judged on release 1.0's floorplan, 44.91% reported at
the spares stage), PDU latency 6 (11 and 12 cycles) and views 93. ``make
compare-abstracts`` found release 2.2's LEF equal to release 2.1's in all
1,522 pins. The worst paths are in ``runs/reports/eco2/``.

Equivalence: the sign-off's equiv check passed. The project's own proof of
the stitched netlist against the RTL in one step, which passes for release
2.1 in 37 s, gave no answer for release 2.2 (INCONCLUSIVE after 15 minutes in
CI, and again with a 600 s budget in the working tree: no relation found
between the registers). ``make eco2-equivalence-placed`` now proves the
synthesized netlist against the RTL (14 s) and the stitched netlist against
the synthesized one register by register (5 s), as ECO 1's routed netlist is
proved.

CI
--

Each rehearsal was a clean clone with an empty HOME running ``.ci/run``.

.. list-table::
   :header-rows: 1

   * - Commit
     - CI
     - Result
     - Time
   * - ``fb2b03f``
     - steps one by one, beside a whole sign-off
     - failed at ``ci-eco2``, the spares reach (E2 in the review table)
     - 2,269 s to the failure; sign-off's checks 525 s, early sign-off
       227 s, releases 1.1 to 2.1 473, 350 and 272 s
   * - ``3d82a6b``
     - shared builds, then six jobs side by side, beside a whole sign-off
     - failed at ``ci-eco2``, the one-step equivalence gave no answer (E3)
     - five jobs passed within 744 s
   * - ``660495c``
     - the same, beside a whole sign-off
     - pass
     - 1,249 s (shared builds 204 s, jobs 765 to 1,045 s)
   * - ``2cf8d64``
     - the same, alone on the machine
     - pass
     - 748 s (shared builds 172 s, jobs 348 to 576 s)

Not run, and cases
------------------

- ``make signoff`` from a clean checkout (the release run of all five
  releases) was not run. In the working tree the five layouts rebuilt to
  ``a667f6e1``, ``09dd17c0``, ``a127a9c2``, ``8d4f1e6b`` and ``9fb2dd41``
  after this release's make changes.
- ``make check-cases`` and ``make power-cases`` ran in the working tree after
  the last change to the make rules: every own check, the abstract
  comparison and each power script failed its bad case, as they must.
