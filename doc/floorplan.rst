Mirandela-PRE floorplan and budgets
===================================

The block is a 1.6:1 rectangle with the engine in the upper part and the NoC
link in a band along the south edge. Data enters at the north-west corner,
runs east through the lookup and the packer to the container banks at the
east end, and leaves again through the north edge. The numbers below are the
derivations behind the floorplan script (``flow/floorplan.tcl``) and its
settings (``flow/settings.tcl``), each beside what the layout gave.

Measured figures come from release 1.0, run 009, whose routed layout is that
of run 008 (``final.def`` md5 ``a667f6e1``). A figure read from the routed
layout itself, rather than from a report of the flow, the sign-off or an own
check, says so. Figures marked *(est.)* have no measurement yet, or rest on
the SRAMs' typical-only views, and keep their formulas.

Outline
-------

The core is sized from the cell and macro area at 48% utilization. Every
flop is counted at the size of its scan cell (``SDFHx1``, 1.35 x 0.27 um),
because the swap happens after the outline is fixed. The outline was frozen
at RTL freeze from the floorplan of run 005 (netlist ``00e915d9``), and run
009 floorplanned the same netlist.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - Plan
     - Run 009
   * - scan flops
     - clk_core and clk_sw flops on the chains
     - 12,000 (11,000 + 900, rounded)
     - 14,019 (13,159 + 860)
   * - other cells
     - cells less scan flops (the plan took 48,000 planned instances)
     - 36,000
     - 40,211 (of 54,230 synthesized)
   * - cell area
     - scan flops x 0.3645 um2 + other cells (0.09 um2 each in the plan)
     - 7,614 um2
     - 8,868.8 um2
   * - macro area
     - 3 x 16.72 x 42 + 2 x 16.72 x 84 + 4 x 8.36 x 28
     - 5,852 um2
     - 5,852.0 um2
   * - core area
     - (cells + macros) / 0.48
     - 28,054 um2
     - 30,668 um2

The run 009 figures are those of its floorplan report, and the synthesized
count is the sign-off's. Of the 8,868.8 um2, about 5,110 um2 are scan flops,
so the other cells average 0.093 um2, close to the plan. The count was off,
not the size.

The die is ``W = 1.6 H`` and the core is the die less a margin ``m`` of
2.16 um (eight rows) on each side, so ``(1.6 H - 2m)(H - 2m)`` must equal the
core area. Solving for ``H`` and rounding the core up to whole rows (0.27 um)
and sites (0.054 um) gives the outline below. With 30,668 um2, ``H`` comes to
141.96 um and the core height to 509.8 rows, which rounds up to 510.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan
     - Run 009
     - Source
   * - core
     - 213.19 x 131.76 um, 488 rows
     - 222.912 x 137.700 um (30,695.0 um2), 510 rows of 4,128 sites
     - floorplan
   * - die
     - 217.51 x 136.08 um, ratio 1.598
     - 227.232 x 142.020 um (32,271.5 um2), ratio 1.600
     - floorplan, sign-off goals
   * - utilization at the floorplan
     - 47.9%
     - 47.96%
     - own utilization check
   * - tap cells (20 um apart, endcaps included)
     - about 3,600 cells, 104 um2
     - 4,914 cells (1,780 in the rows, 3,134 at row ends), 143.3 um2
     - routed layout
   * - utilization after routing
     - none
     - 51.5% with taps and macros (64,207 cells of 9,820.6 um2)
     - sign-off, placement

The floorplan script repeats this calculation from the synthesized netlist
and prints its outline beside the frozen one that ``flow/settings.tcl``
holds. In run 009 the two agree, 227.232 x 142.020 um. The taps add 0.47
points of utilization. The tree, the timing repairs, 1,516 port buffers and
4,243 hold buffers then take the cell area from 8,868.8 to 9,820.6 um2. The
flow logs of run 009 put 3,478 of the hold buffers in the repair after the
tree, 557 in the one after global route and 208 in the ECO.

Macro placement
---------------

All nine macros have their signal pins on the west edge (M4) in the R0
orientation, so a macro whose pins must face east is mirrored (MY). None is
rotated by 90 degrees. Each has a 2 um halo, and every pin edge faces a logic
channel that holds its input and output registers and the hold buffers on its
inputs. Macros sit on the core edge where they touch it, because rows shorter
than 14 um beside a macro get no tap. The snap to the 48 nm M4/M5 track grid
leaves them up to 36 nm short of the edge, which is less than a site.

Positions are the lower-left corners in die coordinates. The plan's are for
the estimated outline, and the placed ones are read from the routed layout of
run 009 (its DEF writes MY as ``FN`` and R0 as ``N``). Every macro has the
planned orientation.

.. list-table::
   :header-rows: 1

   * - Macro
     - Plan (um)
     - Run 009 (um)
     - Orient
     - Reason
   * - ``u_ingress_fifo/u_high``
     - 2.16, 105.89
     - 2.160, 111.840
     - MY
     - north-west corner under the ``s_axis`` pins, pins east to the unpacker
   * - ``u_ingress_fifo/u_low``
     - 2.16, 73.92
     - 2.160, 79.824
     - MY
     - below the high half with both halos between them
   * - ``u_lookup/u_way0``
     - 30.48, 91.92
     - 30.480, 97.824
     - MY
     - east of the 20 um ingress channel, on the north edge
   * - ``u_lookup/u_way1``
     - 62.21, 91.92
     - 62.208, 97.824
     - MY
     - 15 um channel east of way 0
   * - ``u_packer/u_rules``
     - 100.37, 62.16
     - 105.216, 65.088
     - MY
     - centre of the engine area, pins east toward the containers
   * - ``u_egress_fifo/u_high``
     - 143.52, 105.89
     - 153.264, 111.840
     - MY
     - north edge west of bank 1, pins east toward the banks and the
       ``m_axis`` pins
   * - ``u_egress_fifo/u_low``
     - 143.52, 73.92
     - 153.264, 79.824
     - MY
     - below the high half
   * - ``u_containers/u_bank1``
     - 166.90, 34.37
     - 176.592, 34.368
     - MY
     - on the link band, pins east into the bank channel
   * - ``u_containers/u_bank0``
     - 198.62, 34.37
     - 208.320, 34.368
     - R0
     - flush with the east core edge, pins west into the same channel

The two banks stand side by side because stacked they would be 168 um tall,
more than the die. Bank 1 is mirrored so that both face one 15 um channel.
The plan expected the banks' 530 or so pin registers and about 1,400 hold
buffers (five for each of 2 x 138 inputs, against the 50 ps of hold that the
typical-only views ask at every pin) to take about 300 um2 of the channel,
and left the rest for the wires of 2 x 267 signal pins. The routed layout of
run 009 has more registers and far fewer hold buffers there.

.. list-table::
   :header-rows: 1

   * - Bank channel
     - Plan
     - Run 009, routed layout
   * - size
     - 15 x 84 um, 1,260 um2
     - 15.008 x 84.000 um, 1,260.7 um2, of which 924.7 um2 lie between the
       halos
   * - registers in it
     - 530 or so pin registers
     - 761 (277.4 um2), 256 of them driving the banks' write data directly
   * - hold buffers in it
     - about 1,400
     - 299 (23.9 um2)
   * - hold buffers on the banks' 276 inputs, wherever placed
     - about 1,400, five each
     - 484, none to three each
   * - all cells in it
     - about 300 um2
     - 3,165 cells of 499.5 um2, 54% of the area between the halos

Global placement aims at 60% density, and the channel ends a little under
that. Above the banks there are 19.5 um of rows (core top 139.86 less bank
top 118.37 and the halo) for container logic, which run 009 fills to 44%.

The sketch shows the routed layout of run 009 roughly to scale, one
character to about 3 um across and 9 um down (ih and il are the ingress FIFO
halves, eh and el the egress ones).

::

  +-------------------------------------------------------------------------+
  |+--+      +-----+   +-----+                      +--+                    |
  ||ih|      |way0 |   |way1 |                      |eh|                    |
  ||  |      |     |   |     |                      |  |                    |
  |+--+      |     |   |     |                      +--+   +-----+   +-----+|
  |+--+      +-----+   +-----+       +-----+        +--+   |bank1|   |bank0||
  ||il|                              |rules|        |el|   |     |   |     ||
  ||  |                              |     |        |  |   |     |   |     ||
  |+--+                              |     |        +--+   |     |   |     ||
  |                                  +-----+               |     |   |     ||
  |                                                        |     |   |     ||
  |                                                        |     |   |     ||
  |                                                        +-----+   +-----+|
  |=========================================================================|
  |                                                                         |
  | link W         controllers, reset synchronizers, bus            link E |
  |                                                                         |
  +-------------------------------------------------------------------------+

Pins
----

Pin positions are read from the routed layout of run 009.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer and pitch
     - Run 009
   * - north, west half
     - ``s_axis_*``
     - 147
     - M5, 0.096 um
     - x = 5.244 to 19.260 um, 14.0 um of the 113.6 um half
   * - north, east half
     - ``m_axis_*``
     - 148
     - M5, 0.096 um
     - x = 165.084 to 179.196 um, 14.1 um of 113.6 um
   * - west, lower part
     - ``noc_w_*``
     - 592
     - M4, 0.048 um (every track)
     - y = 2.268 to 30.636 um, 28.4 um of 142.0 um
   * - east, lower part
     - ``noc_e_*``
     - 592
     - M4, 0.048 um (every track)
     - at the heights of the west pins
   * - south, centre
     - ``clk_*``, ``rst_*``, ``test_*``, ``scan_*``
     - 41
     - M5, 0.096 um or more
     - x = 93.660 to 133.596 um, inside the 40 um window

The stream pins count as follows: ``s_axis`` has 128 + 16 + 3 = 147 and
``m_axis`` 128 + 16 + 4 = 148. No clock enters on the north edge. At the
minimum pitch of two M5 tracks each group needs about 14 um, 12% of its half
of the north edge. The pin placer packed both groups at that pitch, the
``s_axis`` pins over the ingress FIFO and the channel east of it, and the
``m_axis`` pins mostly over the channel between the egress FIFO and bank 1,
which the egress FIFO's pins face.

On the south edge, 39 of the 41 pins lie between x = 93.660 and 107.100 um.
``scan_in[8]`` and ``scan_in[9]`` sit at the east end of the window, at
133.500 and 133.596 um.

The link pins are the tight case. Each edge carries 576 data and 16 credit
pins, one M4 track apart, from 2.268 um to 30.636 um above the die's lower
edge (data up to 29.868 um, credits from 29.916 um). The first link pin sits
on the first M4 track above the core edge, and the 592nd stays below the band
top at 32.40 um. A west pin and the east pin of the same index sit at the
same height, as all 592 pairs do in run 009, so the fabric's wires run
straight through, data bits 0 to 575 first and credit bits after them.

Link band
---------

The band is 30.24 um (112 rows) along the whole south edge, up to 32.400 um,
and is split into three exclusive fences. The west fence (20 um wide) holds
data stage 1 and credit stage 2, and the east fence holds data stage 2 and
credit stage 1, 592 flops each. The middle fence holds the two clock
controllers, the four reset synchronizers and the link's buffers between the
stages.

At 0.3645 um2 a flop, the plan put each stage fence at 36% flops before input
and hold buffers. The routed layout of run 009 gives the following.

.. list-table::
   :header-rows: 1

   * - Fence
     - Area
     - Flops
     - Hold buffers
     - All cells
     - Used
   * - west
     - 604.8 um2
     - 592, 35.7%
     - 1,735
     - 3,123 cells, 444.6 um2
     - 73.5%
   * - east
     - 604.8 um2
     - 592, 35.7%
     - 72
     - 1,868 cells, 294.2 um2
     - 48.7%
   * - middle
     - 5,531.3 um2
     - 22
     - 3
     - 1,265 cells, 98.8 um2
     - 1.8%

The west fence is the full one because of the hold buffers on ``noc_w_data``
(see Port timing). The middle fence keeps engine cells out and holds little
but filler. The 48% of the outline counts it, so about 5,400 um2 of the core
carry no logic.

The wires between the stages cross the 182.9 um of the middle fence. The band
offers 630 M4 and 472 M6 tracks, so the plan had the 592 bits take 54% of its
horizontal tracks on those two layers. The router of run 009 also used M2
and spread them thinner. The table gives the horizontal wire of all nets
within the middle fence, read from the routed layout.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks across the band
     - Horizontal wire
     - Share of the tracks
   * - M2
     - 840
     - 34,740 um
     - 22.6%
   * - M4
     - 630
     - 41,763 um
     - 36.2%
   * - M6
     - 472
     - 31,948 um
     - 37.0%

The wire adds up to 108,451 um, 593 times the fence's width, so the 592 bits
crossing once each make nearly all of it, and no engine net runs along the
band to any extent. Keeping the bus in the band keeps it out of the
byte-shift network between the rule store and the banks, which runs on the
same layers.

Clock insertion
---------------

Each domain has 350 ps from its clock pin to its flops at SS with the late
derate, in every mode. The plan split it into 55 ps for the controller, 270 ps
for the tree and 25 ps left over for the port wire and the tree's imbalance.

The table gives the split on the routed layout of run 009, timed at SS with
the late derate (1.05) and the sign-off's extraction of that run, with the
mode's constraints as the own clock report reads them. Insertion is the
latest clock arrival at any register or macro clock pin of the domain, as the
own clock report defines it, and its figures match that report exactly. The
controller is the gate and the mux, or the mux alone in shift mode, where
clk_shift enters the mux directly. The tree runs from the mux output to the
latest pin, so the tree's imbalance is part of it. All figures are in ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock at the registers
     - Clock pin to controller
     - Controller
     - Tree
     - Insertion
   * - budget
     - every domain
     - 25, with imbalance
     - 55
     - 270
     - 350
   * - func
     - clk_core
     - 7.4
     - 50.5
     - 199.7
     - 257.6
   * - func
     - clk_sw
     - 7.7
     - 50.2
     - 162.1
     - 220.0
   * - capture
     - clk_core
     - 7.4
     - 50.5
     - 199.7
     - 257.6
   * - capture
     - clk_sw
     - 7.7
     - 50.2
     - 162.1
     - 220.0
   * - shift
     - clk_shift at the clk_core registers
     - 4.6
     - 39.3
     - 199.7
     - 243.6
   * - shift
     - clk_shift at the clk_sw registers
     - 4.6
     - 38.7
     - 162.0
     - 205.3

Each controller stays within its 55 ps, and the trees take 200 ps at most of
their 270 ps, so clk_core keeps 92 ps of the 350 ps. The latest clk_core pin
is a register in ``u_containers``, five SLVT buffers after the mux (a
``BUFx8`` root, three ``BUFx16f`` and a ``BUFx8`` leaf). The latest clk_sw pin
is the read clock of ``u_egress_fifo/u_low``, four buffers after the mux, the
last being the macro's own leaf buffer. The own clock report of run 009 gives
a skew of 18.7 ps on clk_core and 12.5 ps on clk_sw, against 80 ps allowed.

The plan took the controller figure from the Liberty tables at SS. The rising
edge through ``ICGx2_ASAP7_75t_SL`` was 17.6 ps with a 40 ps clock slew and
1.4 fF of load, and through ``AO22x1_ASAP7_75t_SL`` 30.4 ps with 2.9 fF of
load, 48 ps in all and 50 ps with the derate. In run 009 the gate takes
14.3 ps (clk_core) and 14.6 ps (clk_sw), and the mux 36.2 and 35.7 ps, both
derated. The AO22 is weak, and its delay grows by about 6.5 ps for every
further 1.4 fF, so the first tree buffer must sit right beside the mux to keep
the controller within 55 ps.

The functional and capture clocks take the same gate and mux, so their
insertion is equal by construction. The own clock report of run 009 found
0.0 ps between them at every register, against 20 ps allowed. The shift clock
skips the gate, and the plan had it about 18 ps earlier than the functional
clock at every flop. In run 009 it is 14.0 ps earlier at the clk_core
registers and 14.7 ps at the clk_sw registers. That is the gate's 14.3 and
14.6 ps, plus 2.8 and 3.1 ps of shorter pin wire, less about 3 ps that the
mux takes longer from clk_shift than from the gated clock.

Release 2.0: the tree through the clock gates
---------------------------------------------

Release 2.0 keeps release 1.0's floorplan, macros, link band, power grid and
pins, and puts 1,739 clock gates of synthesis in front of 11,601 registers.
The tree builder is given the two controller outputs as roots. It takes the
registers behind each gate as sinks of the root tree and counts the gate's
delay when it balances them, so a gated register sits one gate below a tree
buffer where an ungated one sits one leaf buffer below it. The gate drives its
six or seven registers without a buffer of its own. After a first tree each
gate is sized for its load, to the smallest of ``ICGx1`` to ``ICGx5`` whose
output slew at SS stays within the tree's 50 ps aim, and the tree is built
again: 393 gates stay ``ICGx1``, 1,310 become ``ICGx2``, 17 ``ICGx3``, 17
``ICGx4`` and 2 ``ICGx5``. The gates stand among their registers (median
2.0 um from their centre). The macro clock pins hang on leaf buffers with no
gate above them, as in release 1.0.

The gate takes the place of a leaf buffer, so the controller and tree budget
is the same: the gate's delay is part of the tree's 270 ps. The table gives
release 2.0's routed layout in run 014, at SS with the late derate and the
sign-off's extraction, from the own clock report. Insertion counts the macro
clock pins, which are the latest pins of each domain. All figures are in ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock at the registers
     - Ungated registers
     - Gated registers
     - Insertion
     - Skew
   * - func, capture
     - clk_core
     - 281.8
     - 284.7
     - 303.6
     - 25.9
   * - func, capture
     - clk_sw
     - 226.9
     - 227.5
     - 236.7
     - 9.1
   * - shift
     - clk_shift at the clk_core registers
     - 267.1
     - 270.1
     - 289.0
     - 25.9
   * - shift
     - clk_shift at the clk_sw registers
     - 212.3
     - 212.9
     - 222.1
     - 9.1

The gated and ungated registers of a domain end within 3 ps of each other.
clk_core keeps 46 ps of its 350 ps, against 92 ps in release 1.0, because its
tree now runs six levels deep, the gate among them, against five (with 224
leaf buffers where release 1.0 had 307). The functional and capture clocks
still take the same cells, 0.0 ps apart at every register. A gate's clock pin sees the edge one gate delay
before its registers, so its enable has that much less time than a flop's D
input. The worst enable still meets setup by 40.3 ps at SS, and synthesis
left 390 enables that it judged late on their multiplexers.

Port timing
-----------

The port budgets count from the mean clock arrival at the registers, so the
tree's latency cancels out. What the path inside the block may use is the
period less the outside delay, the setup uncertainty, the port register's
offset from the mean (we plan 50 ps at most), 5% derate on about 300 ps of
clock, and the flop's setup (30 ps) or clock-to-output (75 ps with derate)
at SS. The last column is the smallest setup slack of each path at SS in the
sign-off of run 009, in functional mode for the link and streams and in shift
mode for the scan ports.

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
     - Slack, run 009
   * - ``noc_w_data`` to stage 1
     - 1,000
     - 550
     - 30
     - 50
     - 15
     - 30
     - 325
     - 189.8
   * - credit stage 2 to ``noc_w_credit``
     - 1,000
     - 550
     - 30
     - 50
     - 15
     - 75
     - 280
     - 228.9
   * - ``noc_e_credit`` to stage 1
     - 1,000
     - 450
     - 30
     - 50
     - 15
     - 30
     - 425
     - 276.2
   * - data stage 2 to ``noc_e_data``
     - 1,000
     - 450
     - 30
     - 50
     - 15
     - 75
     - 380
     - 316.9
   * - stream input to its register
     - 1,600
     - 640
     - 48
     - 50
     - 15
     - 30
     - 817
     - 307.9
   * - stream register to output
     - 1,600
     - 640
     - 48
     - 50
     - 15
     - 75
     - 772
     - 469.7
   * - ``scan_in``, test inputs
     - 10,000
     - 4,000
     - 300
     - 50
     - 15
     - 30
     - 5,605
     - 5,457.2 (``scan_in``)
   * - ``scan_out``
     - 10,000
     - 4,000
     - 300
     - 50
     - 15
     - 75
     - 5,560
     - 5,314.2

All figures are in ps. The inside figure covers the port buffer, the wire to
the edge and any logic, and is itself derated by 5%. The budgets stand as the
constraints use them. Against them, the sign-off of run 009 placed every port
register within 37.0 ps of its clock's mean arrival in the worst mode and
corner, and the latest clk_core arrival is 257.6 ps, so the derate term comes
to about 13 ps.

By budget the west credit output is the tightest at 280 ps, which is why both
stage fences stand against their edges. Since every minimum outside delay is
0, a port register placed up to 50 ps after the mean needs about 70 ps of
hold delay on its inputs at FF. Hold buffers beside the port registers provide
it. In run 009 the 576 ``noc_w_data`` inputs carry 1,729 hold buffers, two to
four each, and the smallest hold slack at that port is 14.1 ps at FF. The
buffers sit in the setup path too, and in the layout ``noc_w_data`` has the
smallest setup slack of all the ports.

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
The sign-off of run 006 measured 7.58% on VDD and 4.49% on VSS with it. The
current maps showed the drop in the M6 and M7 runs, not in the mesh. No VDD
M7 strap crossed the register files at the west edge, so their current ran
6.3 um along one M6 segment (3.3 mA, 28 mV), and the rails in the channel
between the banks were fed from an M5 strap 8 um away. Halving the M5, M6 and
M7 pitches and taking the mesh to 5.4 um brought the drop to 1.56% (10.9 mV)
on VDD and 1.41% (9.8 mV) on VSS in run 007, with global route still free of
overflow (M5 12%, M6 35%, M7 13% used).

The sign-off of run 009 gives the same 1.56% (10.9 mV) on VDD and 1.41%
(9.8 mV) on VSS. The worst VDD pin is still the upper ingress register file
at (6.34, 125.76) um, and the worst VSS pin lies in the row just above the
band at (205.69, 32.94) um, below the channel between the banks. The drop
takes the macros' power from their typical-only views (see below), so it is
measured on an estimated load.

The sign-off computes static drop at the typical corner, TT at 0.70 V, with
the power of the workload run. The limit of 2% per rail is therefore 14 mV.
The plan kept the block's own estimate under 12.6 mV, which is 2% of the
0.63 V of the slow corner, so that it holds against either supply. The
estimate below predates the sign-off figures and is kept for its method.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power, specified
     - Current at 0.70 V
     - Count
     - Power in the sign-off of run 009
   * - fakeram_256x128
     - 4.0 mW
     - 5.71 mA
     - 2
     - 6.8 mW *(est.)*
   * - fakeram_256x64
     - 2.5 mW
     - 3.57 mA
     - 3
     - 5.3 mW *(est.)*
   * - fakeregfile_64x64
     - 1.5 mW
     - 2.14 mA
     - 4
     - 6.0 mW *(est.)*
   * - all macros
     - 21.5 mW
     - 30.7 mA
     -
     - 53.8 mW *(est.)*

The sign-off adds the specified power of each macro to what the macro's
typical-only Liberty view gives for the workload, which makes the last
column. The sign-off of run 009 computed 89.5 mW for the whole block on the
workload at TT, about 128 mA, of which 53.8 mW are in the macros. The
35.7 mW of the cells are measured, and the macros' share stays an estimate.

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
macro grid brought the estimate to about 6 mV. The model predates the halved
M6 and M7 pitches. The voltage maps of the sign-off of run 009 give at most
1.83 mV on VDD and 1.53 mV on VSS at bank 0's pins, all the way from the M9
pins and with 6.8 mW in the bank. That figure rests on the bank's
typical-only view *(est.)*.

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
   * - 15 + 1 (run 009)
     - 877 to 878
     - 860
     - 878
   * - 14 + 2
     - 940
     - 430
     - 940

The stitch step takes whichever split gives the shorter longest chain from
the flop counts of the netlist it reads, so the split follows the design.
With 24 slots (13,159 clk_core and 860 clk_sw scan cells) it takes 15 + 1,
and the chain description of run 009 has 877 cells on eleven clk_core chains,
878 on the other four and 860 on chain 1. Run 003 had the same lengths. A
14 + 2 split would give 940-cell chains. With 32 slots (run 002) it was also
15 + 1, at 1,031 to 1,032 and 860 cells. Chain lengths are ``ceil(N / chains)``
of each domain, so they stay within one cell of each other inside a domain,
well inside the 10% allowed. The chain description that the flow writes gives
each chain's domain, ports and order.

Left off the chains are the controllers' own flops (clocked by the raw PLL
clock) and the first stage of every reset and pointer synchronizer. The plan
expected about 50 such flops. The routed layout of run 009 has 46, which
are seven in each controller, the 28 first stages of the FIFOs' four
seven-bit synchronizers and four in the reset synchronizers, beside the two
select latches. With the 14,019 scan cells that makes the 14,067
registers that the sign-off counts. Because ``SDFH`` has only a QN output,
the data inverts at every cell, and the chain description lists the
inversion at each position.

Release 2.1: chains by clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 stitched its chains by location, so a shift path often ran from a
register behind one clock gate to one behind another. Before hold repair
(release 2.0's tree stage, FF, the flow's constraints) 4,832 scan inputs had
less than the 10 ps hold margin, and every one of them was fed from another
gate's branch or from the ungated tree: not one was fed from a register of
its own gate. Inside one gate the common clock path runs down to the gate and
the shift path's own 30 ps or so covers what is left. Run 015 gives the
paths.

With ``SCAN_ORDER=gate`` the stitch step keeps the registers of one gate
together. Each domain's cells are sorted by the centre of their gate's
cluster and cut into equal strips as before. Each strip visits its clusters in
a snake, up its west part and down its east part, with a cluster's own cells
in the same snake. The strip is halved at the widest gap between clusters that
leaves 30% to 70% of its cells on each side, so the clk_sw chain climbs the
ingress side and comes down the egress side, crossing between them once.
Registers on the ungated tree, the spare flops among them, form clusters by
10.8 um tile. The chains keep their ports, their split (15 + 1) and their ends
at the south edge, and the chain check fails a chain that comes back to a
gate it has left.

.. list-table::
   :header-rows: 1

   * - Figure (run 015)
     - Release 2.0
     - Release 2.1
   * - Shift links inside one gate's cluster
     - 4,176
     - 9,853
   * - Links between gates or between a gate and the ungated tree
     - 7,644
     - 1,851
   * - Links on the ungated tree
     - 2,184
     - 2,464
   * - Scan inputs under the 10 ps margin before repair (FF)
     - 4,832
     - 1,486
   * - Chain lengths (cells)
     - 877 to 878 on clk_core, 860 on clk_sw
     - 886 to 887 on clk_core, 890 on clk_sw
   * - Chain wire, x plus y between cells
     - 29,932 um (clk_sw chain 2,803 um, 8 hops over 50 um)
     - 34,023 um (clk_sw chain 2,509 um, 1 hop over 50 um)
   * - Hold buffers on scan inputs, routed
     - 3,284
     - 1,223

Release 2.1: spare cells
------------------------

Release 2.1 carries 138 groups of spare cells, so that a later change of
function can be made in metal alone. A group holds two INVx1, two NAND2x1,
two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x1, an AO22x1, a BUFx2, a TIELOx1
and one SDFHx1 for each domain it serves, all LVT. Every input is on the
group's tie net (``spare_<group>_low``) and every output is open. The flop's D
is on the tie net, its SE on ``scan_en``, its scan pins on a chain of its
domain, and its clock on the domain's root net before the tree is built, so
that the tree builder takes it as a sink of an ungated leaf. A change that
takes a spare flop therefore needs no new clock wire. Instances are named
``spare_g<number>_<cell>`` at the top level (``spare_g042_nand1``,
``spare_g042_sdf_sw``). Query them as ``spare_g*`` at the top, because the
container manager has functional registers named ``spare_q`` and
``spare_valid_q``.

The grid (``flow/spare_grid.tsv``, written by ``make spare-grid`` from release
2.0's placement) has these parts:

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Pitch
   * - Standard-cell area above the band
     - 90
     - 13.93 x 13.43 um (16 columns by 8 rows)
   * - The egress and bank channels beside the west bank, where the configuration unit lies
     - 36
     - two staggered columns in each channel, 5.4 um apart, each at 9.77 um
   * - Points the grid left farther than 14 um away
     - 4
     - at those points
   * - Link band
     - 8
     - 27.86 um, one row at mid height

A site that falls in a macro or its halo moves to the nearest edge, and every
site keeps 2.2 um (x) and 0.8 um (y) from a halo and from the core edge,
because a group takes about 3.8 um of two rows. The grid is built to a reach
of 14 um, so that the placed groups still meet the judged 16 um. Each group's
flops take the domains of the registers within 16 um of its site in release
2.0's placement: 108 groups carry a clk_core flop, 4 a clk_sw flop and 26 one
of each, which is 134 clk_core and 30 clk_sw flops.

The configuration unit, where the block's one change of function so far was
made, is why the channels get the finer pitch. Release 2.0 placed it in the
bank channel, and release 2.1's layouts put about 270 of its 428 registers
west of the bank, in and beside the egress channel, and the rest in the bank
channel.
A single column in the bank channel left those registers with a median of 6
groups within 28 um, so both channels got two columns.

The groups are fixed before global placement (the spares stage, after scan
insertion), so the placer works around them, the stitch puts their flops on
the chains, and the tree builder reaches their clock pins from the root net.
Gates and tie cells are set dont_touch, so repair leaves them, and it reports
the tie outputs as kept. Measured on release 2.1's stitched and routed
layouts by the floorplan check and by ``make report-spares`` (run 015):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Groups, cells, area
     - 138 groups, 1,820 cells, 218.7 um2
   * - Farthest cell from its grid point
     - 1.79 um
   * - Farthest point of the standard-cell area above the band from a group
     - 14.88 um (x plus y), judged at 16 um
   * - Farthest register from a spare flop of its domain, above the band
     - 13.66 um on clk_core, 12.58 um on clk_sw, judged at 16 um
   * - Link band
     - farthest point 30.73 um, judged at 32 um; farthest link register 28.51 um
   * - Groups within 28 um of a register, median (least)
     - configuration unit 10 (5), container manager 8 (4), lookup 8 (5), packer 8 (4), unpacker 8 (6), link 1 (0)
   * - Utilization, routed
     - 48.13% with the spares, 47.42% without

So a change of about 90 gates and 8 flops can be made within 28 um of most
registers above the band, and over the configuration unit with room to spare.
The link band, with one group every 28 um, serves only a few gates at a point.
A change the size of ECO 1 (528 cells, 518 of them in the configuration unit)
still needs new base layers.
