Run 014: release 2.0
====================

A clean checkout of ``e2f1e8a`` ran ``make signoff SIGNOFF_ARGS=--release``
as one command, with ``build/`` empty: synthesis and the flow of releases
1.0, 1.1 and 2.0, the views of each, the whole sign-off of each configuration
with the release bars, the own checks on each layout and its views, and the
abstract comparison of releases 1.1 and 2.0. ``make check-cases`` and ``make
power-cases`` ran in the same checkout.

Layouts
-------

All three layouts came out as before: release 1.0 ``final.def`` md5
``a667f6e1`` (run 009), release 1.1 ``09dd17c0`` (run 011) and release 2.0
``a127a9c2`` (run 013).

Sign-off
--------

Releases 1.0 and 1.1 were signed off side by side (``-j 7`` each, 62
minutes), then release 2.0 (``-j 12``, 46 minutes) beside the own checks of
the first two. Every configuration passed with the release bars, and each
compared its figures with ``runs/signoff.csv`` (record: 21 of 21 items)::

    SIGNOFF PASS mirandela_pre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mirandela_pre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mirandela_pre_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 2.0's frozen check found its ports, pins, pin order and outline
those of release 1.1, and its goals passed, the power bound of 81.2 mW among
them.

Before and after
----------------

Figures of release 1.1 are run 011's and run 012's, those of release 2.0 this
run's. Power is at TT, in the workload's traffic window unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Power, block
     - 90.33 mW
     - 80.55 mW
   * - Power, cells (registers, clock tree, logic)
     - 36.50 mW (19.92, 6.89, 9.69)
     - 26.74 mW (9.78, 7.21, 9.75)
   * - Power, clock gates
     - none
     - 2.17 mW
   * - Power, macros
     - 53.83 mW
     - 53.81 mW
   * - Power with no traffic
     - 78.09 mW
     - 65.27 mW
   * - Container manager, registers and block total
     - 10.82, 26.75 mW
     - 3.74, 20.41 mW
   * - Link, registers and block total
     - 2.99, 6.52 mW
     - 2.54, 6.81 mW
   * - Setup at SS: func and capture, shift
     - +19.4, +723.8 ps
     - +42.9, +691.6 ps
   * - Setup at TT: func and capture, shift
     - +270.0, +806.3 ps
     - +246.1, +786.1 ps
   * - Setup at FF: func and capture, shift
     - +311.1, +852.0 ps
     - +294.0, +838.0 ps
   * - Hold at SS, TT, FF, every mode
     - +28.6, +15.9, +8.2 ps
     - +25.9, +16.6, +8.9 ps
   * - Insertion, func and capture: clk_core, clk_sw
     - 257.6, 219.8 ps
     - 303.6, 236.7 ps
   * - Insertion, shift: core, switch registers
     - 243.7, 205.2 ps
     - 289.0, 222.1 ps
   * - Skew: clk_core, clk_sw
     - 18.8, 12.5 ps
     - 25.9, 9.1 ps
   * - Ungated registers, func clk_core: latest, skew
     - every register
     - 281.8, 22.9 ps (1,841)
   * - Gated registers, func clk_core: latest, skew
     - none
     - 284.7, 25.6 ps (11,335)
   * - Ungated and gated registers, func clk_sw
     - every register
     - 226.9, 8.3 ps (610) and 227.5, 9.1 ps (266)
   * - Gate enables: setup at SS, hold at FF
     - none
     - +40.3 ps, +63.9 ps (1,739 of 1,739 timed)
   * - Static IR drop: VDD, VSS
     - 1.56%, 1.41%
     - 1.56%, 1.47%
   * - SLVT share
     - 0.80%
     - 0.89%
   * - Clock gates, gated register bits
     - none
     - 1,739, 11,601 of 14,052
   * - Synthesized cells, area
     - 54,305, 13,585 um2
     - 38,355, 12,440 um2
   * - Placed cells
     - 64,732
     - 50,267
   * - Utilization at the floorplan
     - 47.96%
     - 44.25% (reported, not judged)
   * - Hold buffers
     - 4,243
     - 6,996

By unit, in mW: registers and the unit's whole power in the traffic window
(``make power-breakdown``, macros and the gates of the unit included) and
with no traffic (``make power-idle``, Liberty power of the unit's cells and
macros, without the configuration's added macro power).

.. list-table::
   :header-rows: 1

   * - Unit
     - Window, release 1.1
     - Window, release 2.0
     - Idle, release 1.1
     - Idle, release 2.0
   * - ``u_containers``
     - 10.82, 26.75
     - 3.74, 20.41
     - 10.69, 16.33
     - 1.45, 7.98
   * - ``u_link``
     - 2.99, 6.52
     - 2.54, 6.81
     - 1.51, 1.51
     - 1.50, 1.50
   * - ``u_unpacker``
     - 1.48, 2.03
     - 0.89, 1.53
     - 1.30, 1.30
     - 0.45, 0.64
   * - ``u_lookup``
     - 1.40, 12.43
     - 1.10, 12.43
     - 1.06, 6.70
     - 0.77, 6.73
   * - ``u_packer``
     - 0.93, 6.28
     - 0.36, 5.84
     - 0.80, 3.62
     - 0.25, 3.19
   * - ``u_egress_fifo``
     - 1.04, 13.57
     - 0.50, 13.02
     - 0.89, 9.89
     - 0.19, 9.23

The clock figures come from the own clock report with the sign-off's
extraction, at SS with the late derate. Functional and capture insertion are
equal at every register (0.0 ps).

Own checks and cases
--------------------

All nine own checks passed on each layout and its views: release 1.0 and 1.1
as in run 011 (clock report 75 items each now), release 2.0 with scan shift 17, reset 6, clock report 93,
capture pulses 86, SLVT share 1, chains 21, utilization 1 (release 1.0's
floorplan judged, release 2.0's reported), route latency 6 and views 93 items
passed. The whole command took 141 minutes and ended with exit 0.
The abstract comparison found release 2.0's LEF equal to release 1.1's (size,
1,522 pins, 16 obstruction shapes). ``make check-cases`` saw every case fail
as expected (the nine own checks, the second capture case and the abstract
comparison), and ``make power-cases`` saw each power script fail its case.

CI
--

``make ci`` passed in a clean clone of ``e2f1e8a`` with an empty HOME in 37
minutes, beside this run's builds and first sign-offs.
