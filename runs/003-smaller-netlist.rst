Run 003: layout of the smaller netlist
======================================

A new netlist arrived while the RTL moved to 24 containers (md5 ``6c16ea75``,
54,319 cells against 63,083). The flow sized everything from the new netlist with no
change of its own: the outline shrank from 238.5 x 149.0 um to
227.2 x 142.0 um at the same 48% utilization, the scan swap took 14,019 flops
against 16,336, and the chains came out at 877 to 878 cells on clk_core and
860 on clk_sw.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - clk_core WNS, SS, extracted
     - +30.8 ps
     - +36.6 ps
   * - clk_sw WNS
     - +380.1 ps
     - +356.5 ps
   * - hold WNS, FF
     - +7.8 ps
     - +1.6 ps
   * - overflow at global route
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - placed instances
     - 73,984
     - 64,851
   * - clk_core insertion (late max, SS)
     - 257.4 ps
     - 253.0 ps
   * - clk_core skew
     - 14.8 ps
     - 18.6 ps
   * - clk_core port registers from mean
     - 6.9 ps
     - 9.6 ps
   * - TT clock-pin slew
     - 37.7 ps
     - 39.1 ps

clk_sw on run 003: 214.5 ps insertion, 6.8 ps skew, port registers within
3.6 ps, 26.8 ps slew. In shift mode clk_core reaches its flops 15 ps earlier.

Hold margin
-----------

The hold margin at FF fell from the 10 ps that repair aims at on global
routes to 1.6 ps on extracted wires. We tried a margin of 20 ps in both
repairs. It took 13,115 hold buffers behind the tree against 3,682, because
thousands of scan paths sit between 10 and 20 ps, so we kept 10 ps and
repair the rest on the routed database (run 004).

Sign-off
--------

The whole sign-off ran on this layout in 53 minutes (``make signoff-full``).
It ended ``SIGNOFF FAIL`` with 18 checks passed. Every layout check passed:
placement, routing (0 router violations), grid, macros, DRC (0 violations in
the deck's sample of the die's 10 um windows, which its report states;
27,608 markers in rules that stock blocks break too), LVS, clocks, electrical,
parasitics, corners, sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup slack, func and capture, SS
     - +44.0 ps
   * - hold slack, func, FF
     - +8.1 ps
   * - hold slack, shift, FF
     - +4.0 ps
   * - hold slack, capture, SS
     - -160.3 ps
   * - registers at ports from the mean arrival (worst mode and corner)
     - 28.8 ps
   * - clock-pin slew at TT
     - 38.3 ps
   * - mean clk_core arrival, func, SS
     - 223.3 ps
   * - placed cells
     - 64,842

The one timing failure is hold in capture mode, at every corner::

    fail hold/capture/SS: -0.16034 ns (at least 0), scan_in[7] to
      u_containers/buffer_header_q[0][10]$_DFFE_PP_/SI; 323 of 42883 endpoints miss

A timing session of the run 002 layout in capture mode at FF listed the ends
that miss there: 16 from ``scan_in[*]`` to SI and 1,577 from ``scan_en`` to
SE. In that
mode the test constraints bound both ports into the functional clocks with
``set_max_delay`` alone, so hold is still checked against an input delay of 0
taken from the mean clk_shift arrival, which there is the select latches'
clock at about 30 ps. The functional registers are clocked about 200 ps
later, so no layout can meet these checks short of delaying every SE pin. The
layout flow never saw them, because its constraints make clk_shift exclusive
with the functional clocks. The fix belongs in the constraints: the usual
``set_false_path -hold`` beside each of these bounds, as the clock crossings
already have.

The other failures are outside the layout: the testbench fails on the RTL
(bench, coverage, mutants, gatesim), so power and IR drop were not computed
and the ingress rate goal has no figure. structure wants the two select
latches and the unread ``s_axis_tkeep[0]`` listed under ``[[allow]]``,
crossings wants ``[[crossing]]`` entries for the Gray pointers and the
reset synchronizers, and record wants a row in ``runs/signoff.csv``.
