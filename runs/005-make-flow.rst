Run 005: whole flow by make, with the ECO stage
===============================================

Synthesis changed again (netlist md5 ``00e915d9``, 54,239 cells), and
``make eco gds views`` took it from the netlist to the GDS and the hand-off
views. The stages took 4 minutes together (floorplan 5 s, placement 15 s,
tree 22 s, repair 33 s, global route 37 s, detailed route 37 s, ECO 48 s,
GDS 29 s), and the views another 2 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core WNS
     - clk_sw WNS
     - Hold WNS SS / FF
   * - detailed route
     - +43.5 ps
     - +343.8 ps
     - +27.2 / +8.7 ps
   * - ECO
     - +43.5 ps
     - +331.9 ps
     - +28.0 / +8.6 ps

The global router ended with no overflow after three extra iterations, and
both router runs ended with no violation. On this layout the ECO's repair
reported no hold violation, yet it inserted 221 hold buffers and rerouted 566
nets, with no gain at the worst end::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-0032] Inserted 221 hold buffers.
    ECO: 221 cells added, 566 nets rerouted

Which ends took those buffers was not looked into. The stage still reroutes
when the repair finds nothing to mend.

Clock report of each mode (``make clocks``), at SS with the late derate and
TT for the slew:

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion func / shift
     - Skew
     - Port registers from mean
     - TT clock-pin slew
   * - clk_core
     - 256.2 / 242.5 ps
     - 18.9 ps
     - 10.0 ps
     - 40.0 ps
   * - clk_sw
     - 215.7 / 201.0 ps
     - 11.9 ps
     - 8.5 ps
     - 25.5 ps

Capture mode gives the functional figures at every flop (largest difference
0.0 ps).

The SRAM clock pins, each on its own leaf buffer since run 001, arrive with
the registers. At SS in functional mode the clk_core macro pins see 208 to
221 ps early and 240 to 254 ps late, and the clk_sw ones 184 to 188 ps early
and 212 to 217 ps late.

Sign-off timing
---------------

``signoff run --only slack,electrical`` took 12.5 minutes on this layout,
after the test constraints had gained a ``set_false_path -hold`` beside each
bound on ``scan_en``, ``scan_in``, ``scan_out`` and ``test_capture_*``. Both
checks passed (54 of 54 slack items, 19 of 19 electrical items)::

    figures: period_ns=1 setup_slack_ns=0.049736 hold_slack_ns=0.007881

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold FF
   * - func and capture
     - +49.7 ps
     - +27.6 ps
     - +7.9 ps
   * - shift
     - +726.6 ps
     - +27.6 ps
     - +7.9 ps

Shift-mode hold at FF went from +4.0 ps on run 003 to +7.9 ps here. Not run
on this layout: the other sign-off checks, among them clocks, DRC and LVS,
which passed on run 003 (DRC on the sign-off's sample of 10 um windows).
