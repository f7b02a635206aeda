Mirandela-PRE integration notes
===============================

Mirandela-PRE is a hard block of 227.232 x 142.020 um that sits between the
Ethernet switch and the NoC fabric. It talks to the switch over two
AXI4-Stream ports on the north edge, passes the fabric's link from its west
edge to its east edge, and takes its clocks, resets and test controls on the
south edge. Everything the SoC top needs to place, connect, time and test it
is below. The port list, frame formats and register map are in the interface
document. Figures come from the release run (``runs/009-release.rst``) unless
a row says otherwise.

Views
-----

``make views`` writes every view into ``build/views/`` from the routed
database of the newest release, release 2.3, and ``make check-views`` reads
each one back against that layout. ``make views-2.2``, ``make views-2.1``,
``make views-2.0``, ``make views-1.1`` and ``make views-1.0`` write the older
releases' views into ``build/views_2.2/``, ``build/views_2.1/``,
``build/views_2.0/``, ``build/views_1.1/`` and ``build/views_1.0/``.

Release 2.3 is release 2.2's function with ECO 3 (stale reports and cut copy
headers across switch resets, below), synthesized with the same clock gates
and laid out anew in the same outline, with the same pins, spare grid and
chain order. ``make compare-abstracts`` finds its LEF equal to release 2.2's
in size, in all 1,522 pins and in the obstructions. Its GDS, netlist, SPEF,
scan chain description, timing models and SDCs change, and the figures below
give release 2.3's beside the older ones where they differ. The port budgets
refer to the register at the mean clock arrival of this layout
(``u_containers/buffer_header_q[1][24]`` for clk_core and
``u_egress_fifo/port_keep[3]`` for clk_sw in func and capture,
``u_containers/queue_fill_q[19][6]`` in shift, each the clock pin of that
register), and ``make check-views`` passes 93 items on release 2.3's views
(run 018).

Release 2.2 is release 2.1's function with ECO 2 (copies of a
multi-destination PDU across a switch reset, below), synthesized with the same
clock gates and laid out anew in the same outline, with the same pins, spare
grid points and chain order. ``make compare-abstracts`` finds its LEF equal to
release 2.1's in size, in all 1,522 pins and in the obstructions. Its GDS,
netlist, SPEF, scan chain description, timing models and SDCs change, as
release 2.1's did, and the figures below give release 2.2's beside the older
ones where they differ.

Release 2.1 is release 2.0's netlist laid out anew in the same outline with
spare cells and with the scan chains ordered by clock gate. Nothing changes in
the abstract: ``make compare-abstracts`` finds release 2.1's LEF equal to
release 2.0's in size, in all 1,522 pins and in the obstructions, as release
2.0's is to release 1.1's. Behind it the GDS, the netlist, the SPEF, the scan
chain description, the timing models and SDCs change, with the insertion,
power and current given in their sections below. The SDCs keep every budget,
and the port budgets refer to the register at the mean clock arrival of this
layout (``u_link/data_east_q[481]`` for clk_core and ``u_egress_fifo/queue_data[1][94]`` for clk_sw in func and capture, ``u_unpacker/checkpoints[5][1]`` in shift, each the clock pin of that register). ``make check-views`` passes 93 items on release 2.1's views (run 015). The spare cells are described below, for a later change made in metal
alone.

Release 2.0 is release 1.1's function with clock gates, laid out anew in the
same outline. The top takes it with release 1.1's abstract: ``make
compare-abstracts`` finds the two LEFs equal in size, in every one of the
1,522 pins (name, direction, use, layer and shape) and in the obstructions.
What changes at the top is behind the abstract: the GDS, the netlist, the
SPEF, the scan chain description, the timing models and SDCs, the power and
the supply current. The SDCs keep every budget of release 1.1, and the port
budgets now refer to other registers at the mean clock arrival
(``u_containers/queue_fill_q[9][4]`` for clk_core and
``u_egress_fifo/port_data[100]`` for clk_sw in func and capture,
``u_containers/tail_q[2][105]`` in shift, each the clock pin of that
register). In capture mode the gates' test
enables, like the scan cells' scan enables, are timed only by the
``scan_en`` bound, so the capture models carry no ``scan_en`` arc to
clk_core or clk_sw. ``make check-views`` passes the same 93 items on release
2.0's views as on the earlier releases'. The clock insertion, the power and
the current of release 2.0 are given in their sections below.

Release 1.1 changes the logic and the views behind it, not the block's
outline or pins. The LEF and the pin map are those of release 1.0, and so
are the power grid, the clock tree and every placed cell of release 1.0 but
the swept ones. The GDS, the netlist, the SPEF and the timing models come
from the ECO's layout. One scan chain gains a cell (the added register
``u_containers/p10_command_q[22]``), so the scan chain description changes
with it: that chain is one cell longer, and the cells behind the new one
hold the other polarity. The SDCs keep every budget of release 1.0. Only the
register that the clk_core and clk_shift port budgets refer to
(``-reference_pin``, the register at the mean clock arrival) is another one
in the ECO's layout (``u_containers/p9_command_q[5]`` in func and
capture, ``u_containers/queue_blocks_q[6][17]`` in shift), since the added
register and the new loads moved the mean. ``make check-views`` reads the ECO's views
back against its layout with the same 93 items as release 1.0's (run 011).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``final.gds``
     - full layout, top cell ``mirandela_pre``, a shape and a label on every
       pin
   * - LEF
     - ``mirandela_pre.lef``
     - outline, signal pins, M9 supply pins, obstructions over the whole die
       on M1 to M8 and on M9 outside the supply straps
   * - Liberty
     - ``mirandela_pre_MODE_CORNER.lib``
     - one timing model per mode (func, shift, capture) and corner (slow,
       typical, fast)
   * - Verilog netlist
     - ``final.v``
     - routed netlist with scan cells
   * - SPEF
     - ``final.spef``
     - parasitics of the routed netlist
   * - SDC
     - ``mirandela_pre_MODE.sdc``
     - each mode's constraints as the routed layout resolves them; the
       models come from a copy without ``set_driving_cell``
   * - scan chains
     - ``scan_chains.txt``
     - per chain: ports, domain, length and cell order, with the inversion at
       every cell

Each timing model is written with one corner loaded, from constraints
without the input driving cell. With several corners loaded the fast model
would get the slow clock-to-output and hide hold at the top, and the driving
cell would be counted twice once the top's own drivers are in place. The
models' setup and hold arcs carry the block's 5% derate, while their
clock-to-output arcs are nominal, so the top must derate the block's instance
by 5% (0.95 early, 1.05 late) as the block's own constraints do. The models
then agree with the flat routed design at every port within 7 ps, which
``make check-views`` checks at each corner.

Some ports are timed inside the block only by a ``set_max_delay`` bound,
because their paths are asynchronous or static. The timing models carry no
arc for them, since the model writer would fold the clock insertion into the
arc, and the top must not time them against a clock:

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Why no arc
   * - ``rst_core_n``, ``rst_sw_n``
     - all
     - asynchronous, sampled by two-flop synchronizers in both domains
   * - ``test_capture_core``, ``test_capture_sw``
     - all
     - set before ``scan_en`` falls and held through the capture window
   * - ``scan_in[*]``, ``scan_out[*]``
     - func, capture
     - scan data moves only on clk_shift edges, in shift mode, where the
       models time them against clk_shift

In capture mode the model times ``scan_en`` into the clock controllers'
select latches against the latch's closing edge, but does not see the path
from the latch to the clock mux. A ``scan_en`` that settled more than about
9.6 ns after a rising clk_shift edge would pass the model and still miss at
the mux, so the top must hold ``scan_en`` to its 4 ns budget.

Paths through the SRAMs rest on the SRAMs' typical-only timing views with a
10% derate, and the macro powers below are the specification's figures, not
characterized ones. Timing through the macros, the power and the IR figures
are therefore estimates.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are its
M9 straps, which run north to south over the full core height (2.151 um to
139.869 um). Each strap is 1.6 um wide. The straps of one net are 5.4 um
apart, 41 for ``VDD`` and 41 for ``VSS``, and the two nets alternate 2.7 um
apart across the block. Below them an M8 mesh at the same pitch, M7 straps
every 10.8 um and M5 and M6 straps every 5.4 um reach the M1 and M2 rails and
the macros' M4 supply bars.

The top must land its grid on every M9 strap along its length, or at least at
the points the block's drop was computed from (below). The block's own static
drop, from its M9 pins to every cell and macro pin, is held to 2% of the
supply, and the release run measured VDD 1.56% and VSS 1.41%. That figure
assumes:

- the workload's power, 89.5 mW at TT over the workload run (80 Gb/s in and
  out), about 128 mA from the 0.7 V supply;
- the specification's macro powers: 4.0 mW for each 256x128 bank, 2.5 mW for
  each 256x64 route table way and 1.5 mW for each 64x64 FIFO macro;
- the supply fed at all 41 M9 straps of each net along their length, as the
  sign-off's drop analysis takes them.

Since the top's drop to the M9 pins adds to the block's own, the chip's IR
budget must give this block its 2%, and the top's grid must hold its own drop
to these pins within the chip's limit less that share.

Release 2.0 keeps the same grid and supply pins. Its sign-off measures power
in the workload's traffic window alone (2,105 to 11,705 ns of the run), where
release 2.0 draws 80.55 mW at TT, about 115 mA from 0.7 V, against release
1.1's 90.33 mW (129 mA) in the same window (runs 012 and 014). The macros'
share, 53.8 mW, is the same in both. With the clocks running and no traffic,
release 2.0 draws 65.27 mW (93 mA) against 78.09 mW, from the project's own
idle power script. The static drop of release 2.0 at its windowed power is
VDD 1.56% and VSS 1.47% (run 014), within the same 2%. The top's power
budget and its current into this block can take release 2.0's figures, and
its drop budget for the block stays 2%.

Release 2.1 keeps the grid and supply pins again. In the same window it draws
81.14 mW at TT, about 116 mA from 0.7 V, and 65.83 mW (94 mA) with no traffic
(run 015). The spare flops take 0.19 mW of that and the spare gates and ties
leakage alone. The static drop is VDD 1.56% and VSS 1.25%. The top's budgets
should take release 2.1's figures.

Release 2.2 keeps the grid and supply pins. In the same window it draws
80.89 mW at TT (cells 27.09 mW, macros 53.80 mW), about 116 mA from 0.7 V,
and 65.47 mW (94 mA) with no traffic (run 017). The static drop is VDD 1.56%
and VSS 1.02%.

Release 2.3 keeps the grid and supply pins. In the same window it draws
81.01 mW at TT (cells 27.19 mW, macros 53.82 mW), about 116 mA from 0.7 V,
and 65.62 mW (94 mA) with no traffic (run 018). The static drop is VDD 1.57%
and VSS 1.31%. The top's budgets should take release 2.3's figures.

Routing over the block
----------------------

The block routes its signals on M1 to M7 and uses M8 and M9 for its supply.
The top must leave M1 to M8 over the block to it, and on M9 it may only land
its own supply straps on the block's M9 pins. The LEF says the same: it
obstructs M1 to M8 over the whole die and M9 outside the supply straps, and
the 1.1 um gaps between the straps are too narrow for a wire. The top reaches
the block only at its pins: signal pins on M4 and M5 at the die edge, and the
supply pins on M9.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Placement
   * - north, west part
     - ``s_axis_*``
     - M5
     - from x = 5.2 um to 19.3 um, in name order, over the ingress FIFO
   * - north, east part
     - ``m_axis_*``
     - M5
     - from x = 165.1 um to 179.2 um, in name order, over the egress FIFO
   * - west
     - ``noc_w_data[575:0]``, ``noc_w_credit[15:0]``
     - M4
     - one track (48 nm) apart from y = 2.268 um, data bit 0 lowest, then
       the credits up to y = 30.636 um
   * - east
     - ``noc_e_data[575:0]``, ``noc_e_credit[15:0]``
     - M4
     - at the same heights as the west pins of the same name and index
   * - south, centre
     - clocks, resets, test and scan pins
     - M5
     - from x = 93.7 um to 106.8 um

Each link pin lines up with its partner on the other edge, so the fabric's
592 wires can run straight through the neighbouring blocks on M4 tracks with
no jog.

Port budgets
~~~~~~~~~~~~

Each budget is the time that the top may use outside the block, counted from
the mean clock arrival at the block's port registers. Every input was timed
with a ``BUFx4_ASAP7_75t_R`` driving it and every output with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, input and output
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk_sw`` (``clk_shift`` in shift mode)
     - 640 ps
   * - ``noc_w_*``
     - ``clk_core`` (``clk_shift`` in shift mode)
     - 550 ps
   * - ``noc_e_*``
     - ``clk_core`` (``clk_shift`` in shift mode)
     - 450 ps
   * - ``scan_*``, ``test_*``
     - ``clk_shift``
     - 4 ns, in shift and capture mode
   * - ``rst_core_n``, ``rst_sw_n``
     - none, asynchronous
     - no budget; inside the block 1 ns from the pin to the first
       synchronizer stage

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Source
   * - ``clk_core``
     - 1.0 ns
     - SoC PLL A
   * - ``clk_sw``
     - 1.6 ns
     - switch PLL
   * - ``clk_shift``
     - 10 ns
     - test controller

``clk_shift`` must be low at least once after power-up, before the resets
are first asserted, and must idle low or run in functional mode, because
the clock controllers' select latches have no reset. A latch that powered
up at 1 would otherwise keep its domain on the stopped ``clk_shift``, the
link stages included for ``clk_core``, and no reset recovers from that.

The three clocks are asynchronous to each other. The table gives the
insertion delay from each clock pin to the registers, the block's clock
controller included, and the skew between registers, at SS with the late
derate, from the own clock report of the release run. In shift mode
``clk_shift`` reaches the registers of both domains through each domain's
controller.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock at the registers
     - Insertion
     - Skew
   * - func
     - ``clk_core``
     - 257.6 ps
     - 18.7 ps
   * - func
     - ``clk_sw``
     - 220.0 ps
     - 12.5 ps
   * - capture
     - ``clk_core``
     - 257.6 ps
     - 18.7 ps
   * - capture
     - ``clk_sw``
     - 220.0 ps
     - 12.5 ps
   * - shift
     - ``clk_shift``, core registers
     - 243.6 ps
     - 18.7 ps
   * - shift
     - ``clk_shift``, switch registers
     - 205.3 ps
     - 12.5 ps

The functional and capture insertion differ by 0.0 ps at every register, so
the top can balance the block against its neighbours with one latency figure
per clock.

Release 2.0's registers sit behind clock gates of their own, balanced with
the ungated ones, and its clocks arrive later. The top must balance release
2.0 to its own figures, which its timing models carry (run 014, the sign-off's
extraction, SS with the late derate):

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock at the registers
     - Insertion
     - Skew
   * - func, capture
     - ``clk_core``
     - 303.6 ps
     - 25.9 ps
   * - func, capture
     - ``clk_sw``
     - 236.7 ps
     - 9.1 ps
   * - shift
     - ``clk_shift``, core registers
     - 290.1 ps
     - 25.8 ps
   * - shift
     - ``clk_shift``, switch registers
     - 223.2 ps
     - 9.2 ps

Release 2.1 has its own tree, with the spare flops among its sinks, and the
top must balance it to these figures (run 015, as above):

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock at the registers
     - Insertion
     - Skew
   * - func, capture
     - ``clk_core``
     - 310.6 ps
     - 31.0 ps
   * - func, capture
     - ``clk_sw``
     - 227.1 ps
     - 7.7 ps
   * - shift
     - ``clk_shift``, core registers
     - 296.9 ps
     - 31.0 ps
   * - shift
     - ``clk_shift``, switch registers
     - 212.4 ps
     - 7.7 ps

Release 2.2's tree is built anew for its netlist, and the top must balance
it to these figures (run 017, as above):

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock at the registers
     - Insertion
     - Skew
   * - func, capture
     - ``clk_core``
     - 301.4 ps
     - 25.5 ps
   * - func, capture
     - ``clk_sw``
     - 229.8 ps
     - 11.7 ps
   * - shift
     - ``clk_shift``, core registers
     - 286.7 ps
     - 25.5 ps
   * - shift
     - ``clk_shift``, switch registers
     - 215.7 ps
     - 11.7 ps

Release 2.3's tree is built anew again (run 018):

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock at the registers
     - Insertion
     - Skew
   * - func, capture
     - ``clk_core``
     - 310.6 ps
     - 27.7 ps
   * - func, capture
     - ``clk_sw``
     - 235.0 ps
     - 12.6 ps
   * - shift
     - ``clk_shift``, core registers
     - 296.4 ps
     - 27.7 ps
   * - shift
     - ``clk_shift``, switch registers
     - 219.9 ps
     - 12.6 ps

The link's neighbours on ``clk_core`` must be balanced to the
block's ``clk_core`` latency, since the link budgets assume it.

Resets
------

``rst_core_n`` and ``rst_sw_n`` are active low and may be asserted and
released at any time, asynchronously to every clock. Each must stay low for
at least 16 ns (16 clk_core cycles, 10 clk_sw cycles). They need no order
between them. Each is synchronized into both domains inside the block, and a
reset of either domain also empties both crossing FIFOs.

.. list-table::
   :header-rows: 1

   * - Reset
     - At the ports
   * - ``rst_sw_n`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall within three clk_sw
       cycles. The egress path (68 beats, the offered beat included) is
       emptied, the frames that the drain had taken are abandoned and
       counted, and the switch starts new frames on both streams after the
       reset. Open containers and frames still queued are kept and leave
       afterwards. The interface description's Resets table gives the
       details.
   * - ``rst_core_n`` alone
     - ``s_axis_tready`` falls within three clk_sw cycles. A beat already
       offered on ``m_axis`` is held until it is accepted, and one closing
       beat (``tuser[0]`` high) follows if the frame on ``m_axis`` was still
       open. The rest of an
       ingress frame that the reset cut is accepted and dropped up to its
       ``tlast``. The route table is cleared, so routes must be written
       again.
   * - both
     - each side as for its own reset; the ports open after the later
       release

``s_axis_tready`` rises within 8 clk_sw cycles of the later release, and a
beat offered in the first cycle that it is high is accepted. Both resets
must be held high while ``test_mode`` is high.

NoC link
--------

The link adds exactly two clk_core cycles in each direction.
``noc_e_data`` follows ``noc_w_data`` and ``noc_w_credit`` follows
``noc_e_credit``, each by two cycles, with no handshake, so the fabric must
count these two cycles in its credit loop. The link flops have no reset and
keep passing flits and credits through every reset of the engine. After
power-up both outputs are unknown until two clk_core edges have passed.

The link flops are on the scan chains. While ``test_mode`` is high, the
fabric on both sides must ignore ``noc_e_data`` and ``noc_w_credit``.

Test
----

Sixteen chains run from ``scan_in[n]`` to ``scan_out[n]``, fifteen on the
clk_core registers and one on the clk_sw registers. Their lengths and the
clk_sw chain's number differ between releases, so the tester takes them from
the release's ``scan_chains.txt`` (its ``# chain`` lines):

.. list-table::
   :header-rows: 1

   * - Release
     - clk_core chains
     - clk_sw chain
     - Shift cycles
   * - 1.0
     - 877 or 878 cells
     - chain 1, 860 cells
     - 878
   * - 1.1
     - 877 or 878 cells
     - chain 1, 860 cells
     - 878
   * - 2.0
     - 877 or 878 cells
     - chain 15, 860 cells
     - 878
   * - 2.1
     - 886 or 887 cells (spare flops among them)
     - chain 15, 890 cells (30 spare flops among them)
     - 890
   * - 2.2
     - 890 or 891 cells (spare flops among them)
     - chain 15, 895 cells (35 spare flops among them)
     - 895
   * - 2.3
     - 890 or 891 cells (spare flops among them)
     - chain 15, 895 cells (35 spare flops among them)
     - 895

The scan cells pass on their inverted output, so each cell holds
the complement of the bit before it, and ``scan_chains.txt`` gives the
inversion at every cell and at each ``scan_out``. Both domains shift on
``clk_shift`` together, and each capture pulses one domain. Each pattern runs
as follows:

1. Hold both resets high and ``test_mode`` high, and set ``scan_en`` high
   while ``clk_shift`` is low. Both clock controllers then select
   ``clk_shift``.
2. Shift as many cycles of ``clk_shift`` as the longest chain has cells. The
   tester's ``scan_in`` and ``scan_out`` timing may use 4 ns outside the
   block.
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
block. After the last pattern, lower ``test_mode`` and then reset both
domains before functional traffic starts, because scan leaves every register
in an arbitrary state.

Spare cells
-----------

Release 2.1 carries 138 groups of spare cells (1,820 cells, 218.7 um2), all
LVT, on a grid of about 14 um over the block, two staggered columns at
9.77 um in each channel beside the west container bank, where the
configuration unit lies, and one row at 28 um in the link band. A group holds
two INVx1, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x1, an
AO22x1, a BUFx2 and one SDFHx1 for each domain within its reach, with every
input on the group's TIELOx1 and every output open. The groups are
``spare_g000`` to ``spare_g137`` at the top level, with cells named
``spare_g<number>_<cell>`` (``inv0``, ``nand1``, ``sdf_core``, ``sdf_sw`` and
so on), and ``flow/spare_grid.tsv`` gives each group's point, region and
flop domains. Release 2.2 has the same 138 groups at the same points. Seven
of them hold a flop of the other domain as well and one has a clk_sw flop in
place of its clk_core one (1,827 cells, 221.3 um2, 136 clk_core and 35 clk_sw
flops), as ``flow/spare_grid_eco2.tsv`` gives. Release 2.3 keeps release
2.2's grid.

A spare flop holds D at 0, takes ``scan_en`` on SE, sits on a chain of its
domain and is clocked from an ungated leaf of that domain, so a change that
uses it needs no clock wire and leaves the tree alone. Every point of the
standard-cell area above the band lies within 16 um (x plus y) of a group,
every register above the band within 16 um of a spare flop of its domain, and
a register of the configuration unit has a median of 10 groups within 28 um
(run 015). The top sees the spares only as cells in the GDS and netlist. A
change in metal alone reconnects them and is signed off like ECO 1, with its
own configuration's frozen base layers.

Copies across a switch reset
----------------------------

Release 2.2 changes what a switch reset does to a PDU with several
destinations. Every destination still gets one copy, in the entry's order,
although the reset empties the ingress FIFO from which the engine reads the
PDU again for each copy. A copy whose bytes the reset removed is completed
with zero bytes to the PDU's length, and a copy that the engine had not yet
started is the PDU's header followed by zero bytes. The PDU counts once in
counter 3 (padded PDUs), so software that must tell a zero-filled copy from a
PDU of zeros reads that counter after a switch reset. PDUs that the engine
had read behind it come out after its last copy. Releases 1.0 to 2.1 gave only
the copies read before the reset, counted none of the others and let the PDU
behind pass them. The interface description gives the outcome in its "Where
requests meet" table.

Release 2.3 keeps that outcome where release 2.2 could lose it. After two
switch resets in a row during a stall, release 2.2 could take a PDU read
before the first for a current one, read other frames' bytes as its copies
and deliver them to its destinations, duplicating PDUs. It also counted a
copy whose header a reset cut in counter 7 (malformed frames), which software
that watches counter 7 after a switch reset would have taken for a fault of
the switch. Release 2.3 does neither, and nothing else changes for software.

Read-and-clear of the counters
------------------------------

Release 1.1 adds opcode 4, read and clear, on table 4 (counters). It is sent
like a counter read, as a command of length 0 in a configuration frame, and
returns the count in a status frame of the read's layout. The counter then
counts from zero, and an event in the cycle of the clear is the first of the
new count, so software that adds the counts of its read-and-clears and a
final read loses no event and counts none twice. The engine keeps the count
of a read-and-clear only in its status frame: a reset of either domain that
drops the frame before the switch takes it loses that count, and nothing
tells the engine. Software that must not lose a count should read first and
clear only while no reset can come. The interface description gives every
outcome, resets included. Opcode 4 on any other table, with a payload, with
non-zero ID bits 15:8 or with an index of 8 or more is malformed, as any
other bad command.
