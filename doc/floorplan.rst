Mirandela-PRE floorplan and budgets
===================================

The block is a 1.6:1 rectangle with the engine in the upper part and the NoC
link in a band along the south edge. Data enters at the north-west corner,
runs east through the lookup and the packer to the container banks at the
east end, and leaves again through the north edge. The numbers below are the
derivations behind the floorplan script (``flow/floorplan.tcl``) and its
settings (``flow/settings.tcl``).

Figures marked *(est.)* rest on the planned cell counts or on the macros'
typical-only models. They will be replaced by measured figures once synthesis
and layout have run, so each comes with its formula. Nothing on this page has
been measured yet.

Outline
-------

The core is sized from the cell and macro area at 48% utilization. Every
flop is counted at the size of its scan cell (``SDFHx1``, 1.35 x 0.27 um),
because the swap happens after the outline is fixed.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - Value
   * - scan flops
     - 11,000 clk_core + 900 clk_sw, rounded
     - 12,000 *(est.)*
   * - other cells
     - 48,000 planned instances less flops
     - 36,000 *(est.)*
   * - cell area
     - 12,000 x 0.3645 + 36,000 x 0.09 um2
     - 7,614 um2 *(est.)*
   * - macro area
     - 3 x 16.72 x 42 + 2 x 16.72 x 84 + 4 x 8.36 x 28
     - 5,852 um2
   * - core area
     - (cells + macros) / 0.48
     - 28,054 um2 *(est.)*

The die is ``W = 1.6 H`` and the core is the die less a margin ``m`` of
2.16 um (eight rows) on each side, so ``(1.6 H - 2m)(H - 2m)`` must equal the
core area. Solving for ``H`` and rounding the core up to whole rows (0.27 um)
and sites (0.054 um) gives the outline below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - core
     - 213.19 x 131.76 um, 488 rows *(est.)*
   * - die
     - 217.51 x 136.08 um, ratio 1.598 *(est.)*
   * - utilization at the floorplan
     - 47.9% *(est.)*
   * - tap cells (20 um apart, endcaps included)
     - about 3,600 cells, 104 um2 *(est.)*

The script repeats this calculation from the synthesized netlist, and the
outline is frozen from that figure at RTL freeze. Taps add about 0.4 points
of utilization.

Macro placement
---------------

All nine macros have their signal pins on the west edge (M4) in the R0
orientation, so a macro whose pins must face east is mirrored (MY). None is
rotated by 90 degrees. Each has a 2 um halo, and every pin edge faces a logic
channel that holds its input and output registers and the hold buffers on its
inputs (about five per input, since the macros need about 50 ps of hold at
every corner). Macros sit flush with the core edge where they touch it,
because rows shorter than 14 um beside a macro get no tap.

Positions are the lower-left corners in die coordinates for the estimated
outline, snapped to the 48 nm M4/M5 track grid.

.. list-table::
   :header-rows: 1

   * - Macro
     - Position (um)
     - Orient
     - Reason
   * - ``u_ingress_fifo/u_high``
     - 2.16, 105.89
     - MY
     - north-west corner under the ``s_axis`` pins, pins east to the unpacker
   * - ``u_ingress_fifo/u_low``
     - 2.16, 73.92
     - MY
     - below the high half with both halos between them
   * - ``u_lookup/u_way0``
     - 30.48, 91.92
     - MY
     - east of the 20 um ingress channel, on the north edge
   * - ``u_lookup/u_way1``
     - 62.21, 91.92
     - MY
     - 15 um channel east of way 0
   * - ``u_packer/u_rules``
     - 100.37, 62.16
     - MY
     - centre of the engine area, pins east toward the containers
   * - ``u_egress_fifo/u_high``
     - 143.52, 105.89
     - MY
     - under the ``m_axis`` pins, pins east toward the banks
   * - ``u_egress_fifo/u_low``
     - 143.52, 73.92
     - MY
     - below the high half
   * - ``u_containers/u_bank1``
     - 166.90, 34.37
     - MY
     - on the link band, pins east into the bank channel
   * - ``u_containers/u_bank0``
     - 198.62, 34.37
     - R0
     - flush with the east core edge, pins west into the same channel

The two banks stand side by side because stacked they would be 168 um tall,
more than the die. Bank 1 is mirrored so that both face one 15 um channel,
which the placer may fill to 60% at most. The channel is 1,260 um2. The
banks' 530 or so pin registers and about 1,400 hold buffers (five for each of
2 x 138 inputs) take about 300 um2 of it *(est.)*, and the rest is for the
wires of 2 x 267 signal pins. Above the banks there are 13.5 um of rows
(core top 133.92 less bank top 118.37 and the halo) for container logic.

The sketch shows the die to scale within a few microns (ih and il are the
ingress FIFO halves, eh and el the egress ones).

::

  +-----------------------------------------------------------------------+
  |+--+      +-----+    +-----+                     +--+                  |
  ||ih|      |way0 |    |way1 |                     |eh|                  |
  ||  |      |     |    |     |                     |  |   +-----+   +----|
  |+--+      |     |    |     |     +-----+         +--+   |bank1|   |bank|
  |+--+      +-----+    +-----+     |rules|         +--+   |     |   | 0  |
  ||il|                             |     |         |el|   |     |   |    |
  ||  |                             |     |         |  |   |     |   |    |
  |+--+                             +-----+         +--+   |     |   |    |
  |                                                        |     |   |    |
  |                                                        +-----+   +----|
  |=======================================================================|
  | link W         controllers, reset synchronizers, bus          link E |
  |                                                                       |
  +-----------------------------------------------------------------------+

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer and pitch
     - Span
   * - north, west half
     - ``s_axis_*``
     - 147
     - M5, 0.096 um or more
     - 14.1 um or more of 108.8 um
   * - north, east half
     - ``m_axis_*``
     - 148
     - M5, 0.096 um or more
     - 14.2 um or more of 108.8 um
   * - west, lower part
     - ``noc_w_*``
     - 592
     - M4, 0.048 um (every track)
     - 28.4 um of 136.1 um
   * - east, lower part
     - ``noc_e_*``
     - 592
     - M4, 0.048 um (every track)
     - 28.4 um of 136.1 um
   * - south, centre
     - ``clk_*``, ``rst_*``, ``test_*``, ``scan_*``
     - 41
     - M5, 0.096 um or more
     - within 40 um

The stream pins count as follows: ``s_axis`` has 128 + 16 + 3 = 147 and
``m_axis`` 128 + 16 + 4 = 148. No clock enters on the north edge. The stream
pins take about 13% of the north edge at the minimum pitch of two M5 tracks,
so the pin placer is free to spread them over the FIFOs.

The link pins are the tight case. Each edge carries 576 data and 16 credit
pins, one M4 track apart, from 2.27 um to 30.64 um above the die's lower
edge. The first link pin sits on the first M4 track above the core edge, and
the 592nd stays below the band top at 32.40 um. A west pin and the east pin
of the same index sit at the same height, so the fabric's wires run straight
through, data bits 0 to 575 first and credit bits after them.

Link band
---------

The band is 30.24 um (112 rows) along the whole south edge and is split into
three exclusive fences. The west fence (20 um wide) holds data stage 1 and
credit stage 2, and the east fence holds data stage 2 and credit stage 1,
592 flops each. The middle fence holds the two clock controllers and the four
reset synchronizers.

At 0.3645 um2 a flop, each stage fence is 36% full of flops *(est.)* before
input and hold buffers. The 592 wires between the stages cross 173 um of
band. The band offers 630 M4 and 472 M6 tracks, so the bus takes 54% of its
horizontal tracks, and no engine wire has to cross it. Keeping the bus here
keeps it out of the byte-shift network between the rule store and the banks,
which runs on the same layers.

Clock insertion
---------------

Each domain has 350 ps from its clock pin to its flops at SS with the late
derate, in every mode. We split it as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Basis
   * - controller (gate and mux, SLVT)
     - 55 ps
     - 48 ps from the Liberty tables, 50 ps with derate *(est.)*
   * - tree (SLVT buffers, M5 to M7)
     - 270 ps
     - tree size and wire layer, to be measured after clock tree synthesis
   * - left over
     - 25 ps
     - port wire and tree imbalance

The controller figure is the rising edge at SS through ``ICGx2_ASAP7_75t_SL``
(17.6 ps with a 40 ps clock slew and 1.4 fF of load) and then
``AO22x1_ASAP7_75t_SL`` (30.4 ps with 2.9 fF of load). The AO22 is weak, and
its delay grows by about 6.5 ps for every further 1.4 fF, so the first tree
buffer must sit right beside the mux to keep the controller within 55 ps.

The functional and capture clocks take the same gate and mux, so their
insertion is equal by construction, well within the 20 ps allowed. The shift
clock enters the mux directly, without the gate, and arrives about 18 ps
earlier than the functional clock at every flop.

Port timing
-----------

The port budgets count from the mean clock arrival at the registers, so the
tree's latency cancels out. What the path inside the block may use is the
period less the outside delay, the setup uncertainty, the port register's
offset from the mean (we plan 50 ps at most), 5% derate on about 300 ps of
clock, and the flop's setup (30 ps) or clock-to-output (75 ps with derate)
at SS.

.. list-table::
   :header-rows: 1

   * - Path
     - Period
     - Outside
     - Uncertainty
     - Offset
     - Derate
     - Flop
     - Inside
   * - ``noc_w_data`` to stage 1
     - 1,000
     - 550
     - 30
     - 50
     - 15
     - 30
     - 325
   * - credit stage 2 to ``noc_w_credit``
     - 1,000
     - 550
     - 30
     - 50
     - 15
     - 75
     - 280
   * - ``noc_e_credit`` to stage 1
     - 1,000
     - 450
     - 30
     - 50
     - 15
     - 30
     - 425
   * - data stage 2 to ``noc_e_data``
     - 1,000
     - 450
     - 30
     - 50
     - 15
     - 75
     - 380
   * - stream input to its register
     - 1,600
     - 640
     - 48
     - 50
     - 15
     - 30
     - 817
   * - stream register to output
     - 1,600
     - 640
     - 48
     - 50
     - 15
     - 75
     - 772
   * - ``scan_in``, test inputs
     - 10,000
     - 4,000
     - 300
     - 50
     - 15
     - 30
     - 5,605
   * - ``scan_out``
     - 10,000
     - 4,000
     - 300
     - 50
     - 15
     - 75
     - 5,560

All figures are in ps. The inside figure covers the port buffer, the wire to
the edge and any logic, and is itself derated by 5%. The west credit output
is the tightest at 280 ps, which is why both stage fences stand against
their edges. Since every minimum outside delay is 0, a port register placed
up to 50 ps after the mean needs about 70 ps of hold delay on its inputs at
FF. Hold buffers beside the port registers provide it.

The SRAM read path has 1,000 - 30 - 218 x 1.1 - 30 - 15 = 685 ps *(est.)*
from the macro's clock to the next register, and the write side has
1,000 - 30 - 75 - 50 x 1.1 - 15 = 825 ps *(est.)*. Both rest on the
typical-only macro views with their 10% derate.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 straps (0.12 um) and M6 straps (0.288 um)
every 5.4 um for each net, M7 straps (0.544 um) every 10.8 um and an M8/M9
mesh of 1.6 um straps every 5.4 um, fed at the block's M9 pins. Every macro
gets its own M5 straps (0.12 um) every 2 um over its M4 supply pins. Vias
between the upper layers use the deck's cut pitch.

The first grid had M5 and M6 every 10.8 um and M7 and the mesh every 21.6 um.
Sign-off run 006 measured 7.58% on VDD and 4.49% on VSS with it. The current
maps showed the drop in the M6 and M7 runs, not in the mesh: no VDD M7 strap
crossed the register files at the west edge, so their current ran 6.3 um
along one M6 segment (3.3 mA, 28 mV), and the rails in the channel between
the banks were fed from an M5 strap 8 um away. Halving the M5, M6 and M7
pitches and taking the mesh to 5.4 um brought the sign-off figures to 1.56%
(10.9 mV) on VDD and 1.41% (9.8 mV) on VSS, with global route still free of
overflow (M5 12%, M6 35%, M7 13% used). The estimate below predates that
measurement and is kept for its method.

The sign-off computes static drop at the typical corner, TT at 0.70 V, with
the power of the workload run. The limit of 2% per rail is therefore 14 mV.
We keep the block's own estimate under 12.6 mV, which is 2% of the 0.63 V
of the slow corner, so that it holds against either supply.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power
     - Current at 0.70 V
     - Count
   * - fakeram_256x128
     - 4.0 mW
     - 5.71 mA
     - 2
   * - fakeram_256x64
     - 2.5 mW
     - 3.57 mA
     - 3
   * - fakeregfile_64x64
     - 1.5 mW
     - 2.14 mA
     - 4
   * - all macros
     - 21.5 mW
     - 30.7 mA
     -

The cells' power is not known until the workload runs on a netlist.

A bank is the largest single load. We model the drop of bank 0 from its M4
pins up to the M7 straps, with the sheet resistances of the platform's RC
figures (M5 0.46, M6 0.38, M7 0.40 ohm per square) and 11.8 ohm for a V5 cut.
With ``n`` straps over the bank, the current per micron of strap is
``i = I / (n h)``, with ``I`` = 5.71 mA and ``h`` = 84 um.

.. list-table::
   :header-rows: 1

   * - Segment
     - Formula
     - One M5 strap
     - Straps every 2 um (n = 8)
   * - M5 between M6 feeds, 10.8 um apart
     - ``i r5 P^2 / 8``
     - 3.8 mV
     - 0.5 mV
   * - V5, two cuts per feed
     - ``i P x 5.9 ohm``
     - 4.3 mV
     - 0.5 mV
   * - M6 to the nearest M7 strap
     - by position of M7
     - 0 to 10.5 mV
     - 2.0 to 3.2 mV
   * - M7 between M8 feeds
     - ``i7 r7 P7^2 / 8``
     - 1.5 mV
     - 1.5 mV
   * - total to M8
     -
     - 9.6 to 20 mV *(est.)*
     - 4.5 to 5.7 mV *(est.)*

With a single strap, as the stock macro grid gives, the bank would use most
or all of the budget before the mesh and the cells are counted. The 2 um
macro grid brings it to about 6 mV, which leaves 6.9 mV of the 12.6 mV for
the M8/M9 mesh and the standard-cell rails. The sign-off run will give the
real figure, with the cell currents of the workload.

Scan chains
-----------

The 16 chains each stay within one domain, and the longest chain sets the
shift time. The plan estimated about 11,000 clk_core and 900 clk_sw scan
flops, which would favour 14 + 2. The measured counts are higher on clk_core.

.. list-table::
   :header-rows: 1

   * - Split
     - clk_core chain
     - clk_sw chain
     - Longest
   * - 15 + 1 (run 003)
     - 877 to 878
     - 860
     - 878
   * - 14 + 2
     - 940
     - 430
     - 940

The stitch step takes whichever split gives the shorter longest chain from
the flop counts of the netlist it reads, so the split follows the design.
With 24 slots (13,159 clk_core and 860 clk_sw scan cells, run 003) it takes
15 + 1, with chains of 877 to 878 cells and one of 860. A 14 + 2 split would
give 940-cell chains. With 32 slots (run 002) it was also 15 + 1, at 1,031 to
1,032 and 860 cells.
Chain lengths are ``ceil(N / chains)`` of each domain, so they stay within one
cell of each other inside a domain, well inside the 10% allowed. The chain
description that the flow writes gives each chain's domain, ports and order.

Left off the chains are the controllers' own flops (clocked by the raw PLL
clock) and the first stage of every reset and pointer synchronizer, about 50
flops in all *(est.)*. Because ``SDFH`` has only a QN output, the data
inverts at every cell, and the chain description lists the inversion at each
position.
