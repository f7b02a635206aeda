Run 012: where release 1.1's power goes, and release 2.0's bound
=================================================================

Release 1.1 clocks every register in every cycle. We measured where its
power goes, in the whole workload run and in the workload's traffic window,
and derived from the window the bound that release 2.0 must meet. The bound
rests on release 1.1's layout alone and went into the configuration before
release 2.0's power was measured; release 2.0's first gated layout had been
routed by then.

Release 1.1 in the traffic window
---------------------------------

The sign-off's power check of release 1.1 (run 011) averages the whole
workload run, 13,465 ns, with the configuration before the traffic and the
drain after it. Release 2.0's limits set the window to the traffic alone,
from ``workload_start_ns`` to ``workload_end_ns`` (2,105.2 to 11,705.2 ns).
We ran the same check on release 1.1's layout with release 2.0's
configuration::

    signoff run signoff/mirandela_pre_lp.toml -D release=build/eco1 --only power --out build/lp_baseline

::

    PASS  power        5 of 5 items passed, 1148 s
            note: activity is counted from 2105.2 to 11705.2 ns of the run's 13465.2
    figures: power_mw=90.333

The macros take 53.834 mW and the cells 36.499 mW (clock 6.879,
sequential 19.932, combinational 9.688 mW in the check's own groups).

Groups and units
----------------

``make power-breakdown`` sums each instance of the two runs' power tables
(``power/instances.tsv``) into groups, and fails unless they add up to the
report. Registers are the flops outside the clock controllers. The clock tree
is split into the port and root buffers, the controllers, the tree buffers
(the macros' leaf buffers among them) and clock gates. Figures in mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Whole run (run 011)
     - Traffic window
   * - Registers (14,052)
     - 19.68
     - 19.92
   * - Clock tree (428 cells)
     - 6.89
     - 6.89
   * - Logic
     - 9.09
     - 9.69
   * - Macros
     - 53.81
     - 53.83
   * - Total
     - 89.47
     - 90.33

In the window, the container manager's 8,397 registers take 10.82 mW and
its block 26.75 mW with its two banks; the link's 1,184 registers take
2.99 mW and its logic 3.53 mW; the unpacker's 1,018 registers 1.48 mW and the
lookup's 854 registers 1.40 mW. Nearly all register power is internal power
at the clock pin: a flop draws about 1.27 fJ per cycle whether or not its
value changes.

With no traffic
---------------

``make power-idle`` simulates the routed netlist with only the clocks
running at their sign-off periods, from a 16 ns reset through the 256-cycle
route table clear, and takes the power of the following 2 us from the dump,
in the layout tool at TT with the router's extraction. Both ports and the
link stay idle. Registers start at random values, as after power-up. The
idle block draws 78.09 mW: registers 17.41, clock tree 7.09, logic 0.01 and
macros 53.59 mW. Ungated, idle costs nearly what traffic does.

Registers by enable
-------------------

Synthesis of the patched RTL with clock gates (``make lp-synth``) tells
which registers load under a condition. Of 14,066 register bits (14,052 and
the controllers' 14), 1,557 load in every cycle (the link's 1,184 among
them), 11,601 load under an enable that takes a gate, and 908 load under an
enable that keeps its multiplexer. Synthesis gives 430 of those as late or
untimed enables (390) and sets under four bits (40). The other 478, among
them the controllers' 6 and the 384 side bits of the ingress FIFO, which are written in clk_sw and
read under a crossing exception, and 216 fill counters of the container
manager, were counted from the netlist's cell types and are not yet
explained bit by bit.

How often each gated enable is high in the traffic window comes from the
workload on the gated netlist at zero delay, and again from release 2.0's
power run, which agree to 7e-5 at every gate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated bits (gates)
     - Enable high < 1%
     - 1 to 10%
     - 10 to 50%
     - > 50%
   * - ``u_containers``
     - 7,878 (1,180)
     - 3,312
     - 2,964
     - 348
     - 1,254
   * - ``u_unpacker``
     - 976 (145)
     - 0
     - 104
     - 549
     - 323
   * - ``u_lookup``
     - 831 (121)
     - 0
     - 183
     - 33
     - 615
   * - ``u_egress_fifo``
     - 650 (102)
     - 384
     - 0
     - 0
     - 266
   * - ``u_packer``
     - 648 (98)
     - 465
     - 0
     - 0
     - 183
   * - ``u_config``
     - 424 (64)
     - 392
     - 32
     - 0
     - 0
   * - ``u_egress``
     - 167 (25)
     - 0
     - 0
     - 0
     - 167
   * - ``u_ingress_fifo``
     - 27 (4)
     - 0
     - 0
     - 0
     - 27
   * - Total
     - 11,601 (1,739)
     - 4,553
     - 3,283
     - 930
     - 2,835

Bits behind one gate
--------------------

``make power-liberty`` reads the TT tables at a 34 ps clock slew (the median
at release 1.1's flops) and a load of seven flops (3.44 fF). A flop's clock
pin takes 1.16 fJ a cycle, an ``ICGx1`` 0.45 fJ with its enable low and
1.15 fJ with it high, both supplies' tables counted as the power check counts
them. With the clock pins' load on the tree and on the gated net, a gate pays
for itself from 1.1 to 1.6 bits when its enable is never high, from 2.7 to
4.1 bits at 50% and from 6 to 9 bits at 75%. In area an ``ICGx1``
(0.262 um2) equals about two enable multiplexers (0.13 um2 each), so a gate
saves area from three bits. Synthesis therefore gates sets of four bits or
more (``-min_bits 4``) and splits larger sets by the gate's drive, which left
six or seven bits behind most gates. Sets whose enable is high most of the
time (the lookup's, 74% on average) may lose a little by their gate; no
activity reaches synthesis, so it cannot tell them apart.

The bound
---------

Release 2.0's cells must draw at least a quarter less than release 1.1's in
the same window, with the macros unchanged: 0.75 x 36.499 = 27.374 mW, so the
block may draw 53.834 + 27.374 = 81.208 mW. The configuration's goal is
``power_mw`` at most 81.2 mW, written before release 2.0's power was
measured. The macros' share is compared in the release record.
