Run 004: hold ECO on the routed database
========================================

Run 003 met hold at FF by 1.6 ps on extracted wires, and sign-off reads a
few ps differently from the layout tool (run 002: +7.8 ps in the flow, +6.0 ps
in sign-off). The ECO stage (``flow/eco.tcl``) times the routed database on
its own extraction at SS and FF, repairs setup and then hold to a 5 ps margin,
legalizes only the new cells with every other cell locked, takes the wires off
the nets of every new or moved cell and routes again.

::

    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 205 hold buffers.
    ECO: 205 cells added, 502 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - clk_core WNS, SS
     - +36.6 ps
     - +36.8 ps
   * - hold WNS, SS
     - +16.9 ps
     - +29.0 ps
   * - hold WNS, FF
     - +1.6 ps
     - +9.5 ps
   * - router violations
     - 0
     - 0
   * - cell area
     - 15,827 um2
     - 15,843 um2

The stage took 90 s at four threads. This run was made in a scratch folder
from a copy of run 003, while the sign-off of run 003 was running. Sign-off
has not been run on this layout.
