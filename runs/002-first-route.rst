Run 002: first routed layout
============================

The whole flow ran from the synthesized netlist (md5 ``38bce172``) to a
routed, filled database and its GDS in about five minutes, with the tree of
run 001c. Two runs of ``make route`` gave the same ``final.def`` (md5
``e92ebd42``), so the flow repeats at eight threads.

Port buffers
------------

Sign-off wants a buffer between every switching port and the logic, and the
placement stage had none. ``buffer_ports`` now runs at the start of placement.
It added 760 input and 756 output buffers, and the placement slack of
clk_core went from +49.7 ps to +48.7 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core WNS
     - clk_sw WNS
     - Hold WNS SS / FF
     - Notes
   * - placement
     - +48.7 ps
     - +359.5 ps
     -
     - ideal clocks, SS only
   * - tree and repair
     - +32.3 ps
     - +379.3 ps
     - +12.0 / -6.3 ps
     - 3,717 hold buffers; legalizing after hold repair left FF at -6.3 ps
   * - global route
     - +30.0 ps
     - +377.1 ps
     - +29.6 / +10.0 ps
     - 453 more hold buffers; overflow 0 after three extra iterations
   * - detailed route
     - +30.8 ps
     - +380.1 ps
     - +29.1 / +7.8 ps
     - 0 router violations, extracted wires

The global router started with 2,162 tracks of overflow on 1,487 edges and
ended with none. Its tightest area, at (124, 71) um beside the rule store,
is 92% of what detailed routing can fill, and the detailed router finished
with no violation.

Clock tree on the routed layout, at SS with the late derate (clock report of
each mode):

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion (late max)
     - Mean
     - Skew
     - Port registers from mean
     - TT clock-pin slew
   * - clk_core
     - 257.4 ps
     - 230.8 ps
     - 14.8 ps
     - 6.9 ps
     - 37.7 ps
   * - clk_sw
     - 217.4 ps
     - 198.5 ps
     - 9.1 ps
     - 6.1 ps
     - 31.7 ps

Functional and capture insertion are equal at every flop.

The final layout has 73,984 placed instances (taps and fill left out) on the
33,885 um2 core, 51% used.

Sign-off timing
---------------

``signoff run --only slack,electrical,clocks`` on this layout passed
electrical (19 of 19, so every port now has its buffer) and failed slack in
capture mode only::

    fail hold/capture/SS: -0.14884 ns (at least 0), scan_in[14] to
      u_containers/container_id_q[7][6]$_SDFFE_PP0P_/SI; 274 of 49834 endpoints miss

Setup was +40.8 ps at SS and hold +6.0 ps at FF in functional mode. The clocks
check was stopped after 40 minutes unfinished, when the netlist changed, and
has no result for this layout. Run 003 has the cause of the capture-mode
hold failures.
