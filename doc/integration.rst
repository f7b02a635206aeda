Mirandela-PRE integration notes
===============================

Mirandela-PRE is a hard block of 227.232 x 142.020 um that sits
between the Ethernet switch and the NoC fabric. It talks to the switch over
two AXI4-Stream ports on the north edge, passes the fabric's link from its
west edge to its east edge, and takes its clocks, resets and test controls on
the south edge. Everything the SoC top needs to place, connect, time and test
it is below. The port list, frame formats and register map are in the
interface document.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Status
   * - GDS
     - full layout, top cell ``mirandela_pre``
     - ``make views``, into ``build/views/``
   * - LEF
     - outline, signal pins, obstructions on M1 to M7, M9 supply pins
     - ``make views``, into ``build/views/``
   * - Liberty
     - one timing model per mode (func, shift, capture) and corner (SS, TT,
       FF)
     - ``make views``, into ``build/views/``
   * - Verilog netlist
     - routed netlist with scan cells
     - ``make views``, into ``build/views/``
   * - SPEF
     - parasitics of the routed netlist
     - ``make views``, into ``build/views/``
   * - SDC
     - ``constraints/func.sdc``, ``shift.sdc`` and ``capture.sdc``, and the
       resolved copy of each that the timing models come from
     - ``make views``, into ``build/views/``
   * - scan chain description
     - per chain: ports, domain, length and cell order, with the inversion at
       every cell
     - ``make views``, into ``build/views/``

``make views`` builds every view from a clean checkout, after the flow has
reached the routed GDS. The views are written by the flow and not judged by
the sign-off command itself: the sign-off judges the database, the GDS and the
netlist that they come from. The Liberty models rest on the SRAMs'
typical-only views with a 10% derate.

Each timing model is written with one corner loaded at a time, and from
constraints without the input driving cell. Loading several corners together
gives the fast model the slow clock-to-output, which hides hold at the top,
and the driving cell would otherwise be counted twice once the top's own
drivers are in place.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Source
     - Insertion delay inside the block
   * - ``clk_core``
     - 1.0 ns
     - SoC PLL A
     - 350 ps at most, every mode
   * - ``clk_sw``
     - 1.6 ns
     - switch PLL
     - 350 ps at most, every mode
   * - ``clk_shift``
     - 10 ns
     - test controller
     - 350 ps at most

The three clocks are asynchronous to each other. Insertion is measured at SS
with the late derate and includes the block's clock controller. Within each
domain the skew is 80 ps at most, and the functional and capture insertion
differ by 20 ps at most, so the top can balance the block against its
neighbours with one latency figure per clock. The link's neighbours on
clk_core must be balanced to the block's clk_core latency, since the link
budgets assume it.

Each clock pin was timed with a ``BUFx4_ASAP7_75t_R`` driving it.

Resets
------

``rst_core_n`` and ``rst_sw_n`` are active low and may be asserted and
released at any time, asynchronously to every clock. Each must stay low for
at least 16 ns. They need no order between them. Both are synchronized into
both domains inside the block. A reset of either domain also empties the
crossing FIFOs, so the switch must treat its own reset as a restart of both
streams.

Hold both resets high while ``test_mode`` is high.

NoC link
--------

The link adds exactly two clk_core cycles in each direction. ``noc_e_data``
follows ``noc_w_data`` and ``noc_w_credit`` follows ``noc_e_credit``, each by
two cycles, with no handshake, so the fabric must count these two cycles in
its credit loop. The link flops have no reset and keep passing flits and
credits through every reset of the engine.

The link flops are on the scan chains. While ``test_mode`` is high, the
fabric on both sides must ignore ``noc_e_data`` and ``noc_w_credit``.

Test mode sequence
------------------

Both domains shift on ``clk_shift`` together, and each capture pulses one
domain. Each pattern runs as follows:

1. Hold ``test_mode`` high and set ``scan_en`` high while ``clk_shift`` is low.
   Both clock controllers then select ``clk_shift``.
2. Shift 878 cycles of ``clk_shift``, the length of the longest
   chain. The tester's ``scan_in`` and ``scan_out`` timing may use 4 ns
   outside the block.
3. Stop ``clk_shift`` low. Set exactly one of ``test_capture_core`` and
   ``test_capture_sw`` high, then lower ``scan_en``.
4. Wait. The controller of the chosen domain sees the fall through its
   two-flop synchronizer, waits four of its cycles and then lets exactly two
   functional clock pulses through, launch and capture. The first pulse
   comes on the 8th or 9th edge of that clock after ``scan_en`` fell.
5. After at least 12 cycles of the captured domain's clock (12 ns for
   clk_core, 19.2 ns for clk_sw), raise ``scan_en`` with ``clk_shift`` still
   low, then lower ``test_capture_*`` and resume shifting to unload.

``scan_en`` must reach every scan flop within four functional cycles of its
fall. The block's constraints bound it to that, counting its 4 ns outside the
block.

Pin placement
-------------

The top must connect to these pins where they are. Signals use M1 to M7 and
no top-level signal may cross the block, which keeps M8 and M9 for power.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Placement
   * - north, west half
     - ``s_axis_*``
     - M5
     - grouped in name order, over the ingress FIFO
   * - north, east half
     - ``m_axis_*``
     - M5
     - grouped in name order, over the egress FIFO
   * - west
     - ``noc_w_data[575:0]``, ``noc_w_credit[15:0]``
     - M4
     - one track apart (48 nm) from 2.27 um above the lower die edge, data
       bit 0 lowest, credits after data
   * - east
     - ``noc_e_data[575:0]``, ``noc_e_credit[15:0]``
     - M4
     - at the same heights as the west pins of the same index
   * - south, centre
     - clocks, resets, test and scan pins
     - M5
     - within the central 40 um

Because every link pin lines up with its partner on the other edge, the
fabric's 592 wires can run straight through on M4 tracks with no jog.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are its M9
straps, 1.6 um wide and 21.6 um apart, and the top must drop its grid or
bumps onto them. The block's grid runs from these straps down to the M1 and
M2 rails.

The block's own static drop, from its M9 pins to every cell and macro pin,
is 2% of the supply at most (14 mV at TT, 0.70 V), with the macros at 4.0 mW
for each 256x128, 2.5 mW for each 256x64 and 1.5 mW for each two-clock
64x64 macro. We design it to stay under 12.6 mV, which is 2% of the slow
corner's 0.63 V. Since the top's drop to the M9 pins adds to it, the chip's
IR budget must give this block 2%, and the top's grid must hold its own drop
to these pins within the chip's limit less that share.
