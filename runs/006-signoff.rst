Run 006: whole sign-off of the frozen RTL
=========================================

The layout of run 005 (netlist ``00e915d9``, ``final.def`` md5 ``b6f4b6a2``,
rebuilt by make after the test constraints gained their hold exceptions) went
through ``signoff run signoff/mirandela_pre.toml --record`` in 49 minutes.
It ended ``SIGNOFF FAIL`` with 26 checks passed and two failed::

    FAIL  gatesim      12 of 24 items passed, 575 s
            fail final/test=reset_sw,seed=3: fails from seed3: BENCH FAIL: 2 errors in reset_sw,
            after: ERROR 1.170 ns: m_axis tkeep 8bd7 on a last beat
    FAIL  ir           0 of 2 items passed, 1387 s
            fail drop/VDD: 7.5774 % (at most 2), 53 mV at u_ingress_fifo/u_high/u_macro (6.34, 125.76)
            fail drop/VSS: 4.4891 % (at most 2), 31.4 mV at clkbuf_leaf_290__2884_ (205.848, 32.4)

Timing passed in every mode at SS, TT and FF, as did the clock tree, DRC
(the deck runs on a sample of the die's 10 um windows, as its report notes),
LVS, routing, crossings, equivalence and the RTL comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
     - capture
   * - setup slack, SS
     - +49.7 ps
     - +726.6 ps
     - +49.7 ps
   * - hold slack, SS
     - +27.6 ps
     - +27.6 ps
     - +27.6 ps
   * - hold slack, FF
     - +7.9 ps
     - +7.9 ps
     - +7.9 ps

Other figures: 64,675 placed cells, 9,816.8 um2 of cells, 51.5% of the core
with macros after the tree and repair, 89.5 mW on the workload at TT (53.8 mW
of it in the macros), clock-pin slew 39.8 ps at TT, port registers within
9.4 ps of the mean on clk_core and 6.7 ps on clk_sw.

Gate-level failure
------------------

Every netlist run from the random start of seed 3 failed 1.17 ns into the
simulation, before the first clk_sw edge had passed the power-up reset through
its synchronizer. The testbench judged ``m_axis_tkeep`` while the egress port
register still held its random start. The specification gives the ports three
clk_sw cycles to show a reset, so the testbench now judges the outputs only
once the power-up reset has held both domains for four switch edges. With
that change, ``signoff run ... --only gatesim`` passed all 24 items (synthesized
and final netlists, three random starts and all ones).

IR drop
-------

The static drop at TT with the workload's power is well over the 2% limit on
both rails. The worst VDD pins are the two ingress FIFO macros in the
north-west corner, and the worst VSS pins sit along the top of the link band
at the east end. Our reading of the grid, not yet tested when this run was
recorded, is that the 0.12 um M5 straps (10.8 um pitch in the core, 2 um over
the macros) carry the current of about 40 rows, or of a whole macro, between
M6 crossings 10.8 um apart. Both misses stand in ``signoff/pending``.

Own checks
----------

``make own-checks`` on the same layout (3 minutes) passed all seven scripts:
16 chains shifted with every bit right, no control output unknown after
reset, clk_core insertion 255.7 ps and skew 18.1 ps, clk_sw 216.0 ps and
14.1 ps at SS with the late derate, 0.0 ps between functional and capture
insertion, two pulses per capture window from the selected controller only,
647 of 64,675 cells SLVT (1.00%), chains within 0.1% in each domain, and
47.96% utilization at the floorplan.
