Run 001: clock tree structure
=============================

Three trees were built on the same placement (netlist md5 ``38bce172``) and
measured at SS with the late derate and estimated wires, with TT for the
clock-pin slew. All figures are flop clock pins of the two domains, without
the controllers' own flops and the macros.

First tree (001a)
-----------------

The tree builder got the mux outputs of both controllers as roots, SLVT
buffers and a 70 ps slew aim. The SRAM clock pins were taken off before the
tree and joined to the nearest register leaf after it, and each clock port
got one buffer on its net. The latency report showed the macros far behind
the flops::

    Clock clk_core
              407.6 network latency u_ingress_fifo/u_high/u_macro/rclk

A macro clock pin loads 25 fF, as much as a whole leaf of 56 flops, so a
leaf that takes one on top of its flops slows down. Each macro pin now gets
a leaf buffer of its own, hung on the net above the nearest register leaf,
which gives it the registers' depth (001b).

Controller and slew (001b to 001c)
----------------------------------

With the macros fixed, clk_core still had 341 ps of insertion against the
350 ps allowed, and the TT slew at the flops was 70.8 ps against 60 ps. The
expanded clock path showed where the time went::

    12.7   12.7 ^ clk_core (in)
    42.1   54.9 ^ clk_core_port_buf5759/Y (BUFx4_ASAP7_75t_SL)
    24.7   79.5 ^ u_occ_core/u_gate/u_cell/GCLK (ICGx2_ASAP7_75t_SL)
    38.1  117.6 ^ u_occ_core/u_mux/u_cell/Y (AO22x1_ASAP7_75t_SL)

The port buffer drove the clock gate and the seven pulse-generator flops, so
the whole domain paid 42 ps for a fix that only those flops needed. The
buffer now drives the registers on the port alone (seven flops on clk_core
and clk_sw, the two select latches on clk_shift), and the gate and the mux
stay on the port. The slew aim went down to 50 ps at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_core insertion (late max)
     - clk_core mean
     - clk_core skew
     - port registers from mean
     - TT clock-pin slew
   * - 001b
     - 341.1 ps
     - 302.9 ps
     - 20.6 ps
     - 6.3 ps
     - 70.8 ps
   * - 001c
     - 274.2 ps
     - 245.4 ps
     - 15.3 ps
     - 8.2 ps
     - 48.8 ps

clk_sw in 001c: 229.9 ps insertion, 4.4 ps skew, 32.5 ps slew. The
functional and capture figures are equal, because both modes pass the same
gate and mux. Shift mode reaches the same flops about 13 ps earlier (mean
232.6 ps on clk_core), because clk_shift enters the mux without the gate.

Not checked here: the slack of the tree (001b printed none), and the macro
clock pins' own latency after the change.
