Run 007: power grid for the 2% static drop
==========================================

Sign-off run 006 failed the static drop on both rails::

    fail drop/VDD: 7.5774 % (at most 2), 53 mV at u_ingress_fifo/u_high/u_macro (6.34, 125.76)
    fail drop/VSS: 4.4891 % (at most 2), 31.4 mV at clkbuf_leaf_290__2884_ (205.848, 32.4)

Cause
-----

The sign-off's current and voltage maps put at most 0.5 mV across any M8
segment and nothing measurable on M9, so the mesh was not the problem. The
drop built up in the M6 and M7 runs and in the rails next to the macros:

- The register file at the west edge (x 2.16 to 10.52 um) had no VDD M7
  strap over it. Its current ran along M6 to the M7 strap at x = 15.96 um:
  one 6.3 um M6 segment carried 3.34 mA (27.7 mV), and the M7 run after it
  another 13 mV.
- The worst VSS pins sat in the row just under the banks, in the channel
  between them, where the clock leaf and hold buffers are packed. Their rails
  were fed from an M5 strap 8 um away, and the M6 and M7 runs added 6.8 and
  8.5 mV.

Fix
---

The pitches in ``flow/settings.tcl`` were halved below M8 and the mesh was
brought to 5.4 um, with widths and cut pitches unchanged. The choice came from
three trials of the flow's own grid analysis on the routed database, before
one sign-off of power and drop on the rerouted layout.

.. list-table::
   :header-rows: 1

   * - Layer, width
     - Pitch before
     - Pitch after
   * - M5, 0.12 um
     - 10.8 um
     - 5.4 um
   * - M6, 0.288 um
     - 10.8 um
     - 5.4 um
   * - M7, 0.544 um
     - 21.6 um
     - 10.8 um
   * - M8 and M9, 1.6 um
     - 21.6 um
     - 5.4 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 006)
     - After (``--only power,ir``)
   * - static drop, VDD
     - 7.58%, 53 mV
     - 1.56%, 10.9 mV
   * - static drop, VSS
     - 4.49%, 31.4 mV
     - 1.41%, 9.8 mV
   * - clk_core setup WNS, flow at SS
     - +43.5 ps
     - +31.2 ps
   * - hold WNS, flow at FF
     - +8.6 ps
     - +9.3 ps
   * - global route overflow, router violations
     - 0, 0
     - 0, 0

Global route used 12% of M5, 35% of M6 and 13% of M7 after the change, about
as before. The trial sign-off ran power and drop alone; the whole sign-off of
the new layout is run 008.
