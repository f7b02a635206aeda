Run 010: ECO 1, read-and-clear, on the release 1.0 routed database
=====================================================================

ECO 1 adds opcode 4 (read and clear of an event counter) to the frozen RTL by
a patch (``eco/eco1_rtl.patch``), with its testbench and reference model
change as a second patch (``eco/eco1_tb.patch``). This record covers the
trials of the ECO stage on the release 1.0 routed database, the proofs of the
patch, and what is still open. It is not a release run: release 1.1 was not
built or signed off from a clean checkout.

Release 1.0 itself was rebuilt by ``make gds`` in a new build folder and came
out the same as run 009 (``final.def`` md5 ``a667f6e1``).

Run 011 replaced the patch of this run by one of 528 cells, which met
timing; the open items at the end of this record are those of this run.

The change
----------

The RTL patch touches three cones. The unpacker decodes opcode 4 on table 4
as a counter read (``read_like``), so the command waits for status-frame
room, counts in ``outstanding`` and holds the stream back until its reply.
The container manager replies to opcode 4 as to a read. The configuration
unit clears counter ``reply_command[2:0]`` when a reply carries opcode bit 22,
with the event of that cycle as the first of the new count. Synthesis of the
patched RTL with the release settings keeps one more register than release
1.0: ``u_containers/p10_command_q[22]``, which nothing read before.

The bench on the patched RTL (``signoff run signoff/mirandela_pre_eco1.toml
--only design,bench,coverage,mutants``) passed its 12 runs with the bench
figures unchanged (80.0 Gb/s in and out, 1.0000 beats and 0.9977 rules per
cycle), 99.74% of lines and 99.23% of branches, and caught 29 of 30 and 18 of
20 control mutants. No survivor is in the new logic. Seven of the 12 runs
fail on the frozen RTL, all at their read-and-clear cases.

The logic patch
---------------

No tool computes a functional patch, so ``flow/eco_patch.py`` makes one from
the routed netlist and the resynthesized one. It simulates both from the same
register values to find the register inputs that the change reaches, then
brings the new netlist's cone of each into the layout, reusing layout nets
with equal structural keys. Each counter bit gets its clear as one gate at D
(an AND with the inverted clear for bits 1 to 31, an AO22 for bit 0 that
takes the enable while the clear is on), with the carry cells and the old D
gates left where they are. The added register is made a scan cell and
stitched behind bit 21 on chain 4.

Three forms of the patch were tried:

.. list-table::
   :header-rows: 1

   * - Form
     - Cells added
     - Equivalence with the resynthesized netlist
     - Layout stage
   * - reuse by simulated values, four patch points where the change enters
     - 310
     - not equivalent: ``outstanding`` and ``counter_wait`` wrong where the
       values never reached
     - routed, setup +10.2 ps and hold +9.3 ps (stage timing); sign-off
       slack and electrical passed on that layout
   * - exact cones (structural reuse only), eleven listed endpoints
     - 1,220
     - equivalent
     - router left 4,430 violations; repaired setup -206 ps
   * - structural reuse, busy values outside the listed cones, cells spread
       along their paths
     - 1,051 (1,299 with the repair's buffers)
     - equivalent, the patched and the routed netlist (paired check, strict,
       register by register)
     - routed with 0 violations; setup -243.3 ps (clk_core), hold +9.3 ps
       at FF, stage timing

The first form was fast and small because it reused any net whose simulated
values matched, and that is what made it wrong: two decodes agreed on every
drawn vector and differ in states that the draw never made. The paired
equivalence check of the patched netlist against the resynthesized one
(``make eco1-equivalence-patch``) found the three register inputs in seven
seconds. The forms after it reuse a layout net only where its structural key
proves equal logic, or where its values are busy, and copy exactly the cones
of eleven register inputs that the values never showed changed (listed in
``eco/eco1_endpoints.txt``, each named by the equivalence check; the file went with run 011's patch).

The cost is size. The unpacker's command decode is folded by synthesis into
its realignment multiplexers, so no net of the release netlist carries
``opcode == 2`` alone, and an exact patch of the parser's decisions copies
much of that logic: 749 of the 1,051 cells are in the unpacker, 296 in the
configuration unit (the counters' terms and the clear decode) and 6 in the
container manager.

The layout stage
----------------

``flow/eco1.tcl`` loads the release database, applies the edits, repairs
timing at SS and FF with the release margins (setup 10 ps, hold 5 ps) while
every old cell is untouchable, legalizes the new cells with every old cell
locked, reroutes the touched nets and fills. With an empty patch the same
stage adds no cell, resizes none, moves none and reroutes no net, so the
bounds of the ECO's goals are the patch's own figures.

Hold repair runs with the layout tool's padding off (``tools/pnr_hooks.tcl``).
The release ECO stage inserted 208 hold buffers and resized 62 cells
although it reported no hold violation: the tool pads endpoints that meet the
margin but lie within an amount that grows with the unshared clock path
(about 12 ps at 50 to 75 ps, 18 ps at 150 to 175 ps, at FF). Of the 207
buffered endpoints, 141 were scan inputs, 58 macro write-data pins and 8 D
pins; without the buffers their sign-off hold slack at FF would be 8.6 ps at
least, and the sign-off's worst hold (8.2 ps, ``u_link/data_east_q[315]/SI``)
was not among them. Run again on its own output, the stage pads another 47
endpoints and resizes 181 cells, so it does not settle. With padding off the
5 ps margin still applies to real misses.

The first form routed clean and timed: flow setup +10.2 ps (clk_core, the
counter carry with its new AND at D, from +31.2 ps), hold +9.3 ps at FF, and
the sign-off's slack and electrical checks passed on it (54 and 19 items).
The exact forms were harder. Started at their registers, the copied unpacker
cones were legalized into the crowded area around the parser's registers and
left the router with about 4,000 violations that it did not clear. Started
in the middle of the cells they connect to, they routed clean, but timing
did not close:

::

  eco1_patched   setup clk_core   WNS  -1217.0 ps  failing endpoints    345
  eco1_repaired  setup clk_core   WNS    -50.3 ps  failing endpoints     34
  final          setup clk_core   WNS   -243.3 ps  failing endpoints    105
  final          hold  fast       WNS      9.3 ps

The sign-off's frozen, slack and electrical checks and its goals on this
layout (``--only frozen,slack,electrical`` and ``--only frozen,goals``; frozen,
slack and goals were run again, with the same figures, after the stage gave
its new cells escaped flat names, which the power check needed; that layout
is ``final.def`` md5 ``9aca4028``)::

  PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 150 changes
  PASS  electrical   19 of 19 items passed
  FAIL  slack        52 of 54 items passed
        fail setup/func/SS: -0.21351 ns (at least 0), u_unpacker/slot_head[1]$_SDFF_PP0_/QN to
             u_unpacker/parse_pointer[4]$_SDFFE_PP0P_/D; 40 of 28886 endpoints miss, by 4.098 ns in all
        fail setup/capture/SS: -0.21351 ns (at least 0), the same path
  figures: setup_slack_ns=-0.21351 hold_slack_ns=0.008231
        fail cells_added: 1299 (at most 1051)
        fail nets_rerouted: 2775 (at most 2002)

The failing paths run from ``u_unpacker/slot_head`` through the copied
realignment and decode logic to ``parse_pointer``, ``offset`` and the slot
counters, about 25 cells deep, where the release paths had some 30 ps to
spare. The repair, with the old cells untouchable, sizes only new cells and
adds buffers, and the routed wires of the spread cells came out longer than
its estimates. The counter carry itself is not among them. The stage added
1,299 cells (1,051 of the patch and 248 repair buffers), removed the 150
swept gates, resized and moved no old cell, and rerouted 2,717 nets.

Before and after
----------------

Release 1.0 from run 009; the ECO from the sign-off checks above, its
``power`` and ``ir`` checks (both pass) and the own checks (``make own-checks-eco1``, the clock report on the sign-off's
parasitics of this layout, on the layout before the name change, md5
``ed8038ac``, whose cells and places are the same). The views check did not
run, since no ECO views were written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 009)
     - ECO 1 layout
   * - setup slack, SS, func and capture
     - +40.4 ps
     - -213.5 ps (40 endpoints in the unpacker)
   * - setup slack, SS, shift
     - +723.8 ps
     - +723.8 ps
   * - setup slack, TT and FF, func and capture
     - met
     - +121.4 ps (TT), +306.0 ps (FF)
   * - hold slack, SS and TT, every mode
     - +28.6 ps at SS
     - +28.4 ps at SS, +15.9 ps at TT
   * - hold slack, FF, every mode
     - +8.2 ps
     - +8.2 ps
   * - insertion, func and capture, clk_core / clk_sw
     - 257.6 / 220.0 ps
     - 259.8 / 219.8 ps
   * - insertion, shift, at clk_core / clk_sw registers
     - 243.6 / 205.3 ps
     - 245.9 / 205.2 ps
   * - skew, clk_core / clk_sw
     - 18.7 / 12.5 ps
     - 19.8 / 12.5 ps
   * - func against capture insertion
     - 0.0 ps
     - 0.0 ps
   * - placed instances, SLVT share
     - 64,207, 0.80%
     - 65,356, 1.14%
   * - scan chains
     - 15 x 877 to 878, 1 x 860
     - chain 4 one cell longer (878), every chain shifted clean
   * - own checks (views check not run on the ECO)
     - 9 pass
     - 8 pass
   * - static drop, power
     - VDD 1.56%, VSS 1.41%, 89.5 mW
     - VDD 1.56%, VSS 1.41%, 89.8 mW

What is open
------------

- The ECO's routed layout misses setup by 243 ps (stage timing) in the
  unpacker, so ECO 1 is not signed off, and release 1.1 was neither built
  nor signed off from a clean checkout. No ECO views were written and the own
  checks did not run on the routed ECO layout. CI runs the ECO's lock,
  design and bench checks, builds the ECO stage and proves its routed
  netlist equal to the patched RTL.
- The patch is large for the change. A smaller correct patch needs patch
  points found and proved together (the simulated choice of points was
  wrong), or a resynthesis that keeps the parser's decode apart.
- The goals fail (1,299 cells and 2,775 nets against 1,051 and 2,002),
  because the bound, as derived, leaves out the repair's 248 buffers on the
  patch's own paths.
- Two more trials of the stage did not help: legalizing the new cells before
  the repair ended at -343.6 ps, and letting the repair resize old cells
  (341 resized, 140 moved) at -213.8 ps, both by the stage's own timing.
