Run 018: release 2.3, ECO 3
===========================

Release 2.2 left two faults of one cause, the switch reset's effect on a
multi-destination PDU. A second switch reset could make a stale first-pass
report look current, after which the unpacker rewound the ingress FIFO to a
checkpoint that the reset had cleared. A copy whose header a reset cut while
it was read again was counted as malformed. ECO 3 mends both in the unpacker
and the lookup (``eco/eco3_rtl.patch``) and adds a test to the resets run
(``eco/eco3_tb.patch``). Release 2.3 is laid out anew as release 2.2 was, with
``make eco3-gds``: the same outline, pins, spare grid and chain order.
Release 2.3 is commit ``4c92f82``.

Cause
-----

The unpacker told a stale report from a current one by a one-bit epoch that
flipped at each switch reset::

    assign replay = done_valid & done_copies != 2'd0 & done_epoch == epoch & ~sw_reset_core;

ECO 2 holds the pipeline while the lookup fills owed copies (48 cycles for
three copies of a 241-byte PDU). A first pass read before the first reset
and held in the lookup's cycles 4 to 6 through the fill then met a second
reset, the epoch flipped back, and its report was taken as current. The
replay rewound the FIFO to ``checkpoints[checkpoint_head]``, which the reset
had cleared, and the queue was popped for an entry never pushed. Any stall
across an even number of resets does the same.

The second fault is in the branch for a PDU header cut by the end of the
beats (``left < 4`` with ``end_known``). It also ran for a copy
(``copy_index != 0``) whose beats a switch reset cut, and emitted a malformed
item, counted in counter 7, before the fill item made the copy.

Fix
---

The epoch and its edge register are gone. Each item carries a stale mark
instead, set on every item that a switch reset finds in the unpacker's cycles
2 and 3, the lookup's cycles 5 and 6 and the report register, and on every
item parsed from beats read before the reset (the lookup takes
``sw_reset_core`` for that). A mark once set stays with the item however long
a stall holds it, so a stale report never replays and never pops a
checkpoint, whatever the number of resets, and the lookup fills the copies as
ECO 2 does. The header-cut branch emits its malformed item for a first pass
only. Synthesis gives two registers fewer than release 2.2 (14,125 against
14,127) and 37,493 cells against 37,549.

Test
----

The tasks ``run_reset_twice`` and ``run_reset_copy_headers`` run in the
resets run after ECO 2's test. The first sends the reported frame (M0 of 241
payload bytes to four slots, M1 of 14 to three, P of 20 to one) and drops
``rst_sw_n`` F ns after the first beat's acceptance for 16 ns, G ns high and
16 ns again, F from 18 to 44 ns and G from 1 to 10 ns (270 trials), plus each
F with one reset (27 trials), whose outcome every G must equal. A 100-byte
PDU to another slot follows the resets. The second puts M's header at byte
13, 14 or 15 of a beat behind Q, sends M (185 bytes) to two, three or four
slots, P and R behind it, and drops a 16 ns reset at every nanosecond from
the frame's start through the last copy (693 trials). Every trial checks each
slot's frame (whole, the bytes read then zeros, or the header then zeros, in
the entry's order), the PDUs behind, the traffic after the resets and the
exact rise of counters 3 and 7 (read and clear). The resets run's watchdog
rose to 1,000,000 core cycles; the run ends at 558 us of simulated time.

.. list-table::
   :header-rows: 1

   * - RTL
     - Two resets (270 + 27)
     - Cut copy header (693)
   * - release 2.2 (ECO 2)
     - 80 trials fail (F = 25 to 32 ns, every G): the PDU sent after the
       resets lands in M1's slots f and g and not in its own; the 27 single
       resets pass
     - 18 trials fail, each on counter 7 up by one (d = 28 ns at every
       header position and copy count, 43 and 58 ns with more copies)
   * - release 2.3 (ECO 3)
     - pass
     - pass

At d = 1 ns the reset cuts M's header in the first pass, and counter 7 rises
by one on both RTLs, as the interface's Resets row states; the test expects
exactly that there and no rise anywhere else. The report's outcome with M0
three times in slot a was not seen; the F at which the fault shows depends on
the bench's phase of the reset against the core clock.

The sign-off's mutation check caught 29 of 30 mutants and 19 of 20 of the
control set. 10 and 99 survive, release 2.2's 10 and 100 (same lines).
Mutant 31, the stale mark of cycle 3 stuck at 0, is caught only by the
copy-header sweep, through R missing behind P.

Layout and sign-off
-------------------

``make eco3-gds`` synthesized the patched RTL with release 2.0's gating
settings and ran release 2.2's stages in under three minutes. The first
layout's floorplan check on the routed DEF failed::

    FAIL band: engine cell u_egress/_0503_ lies in the link band

Repair in the placement stage had moved the cell from 32.67 um, above the
band top at 32.40 um, to 31.86 um, and the step that lets repair cells join
the link fences took it into ``link_middle``. That step now takes only the
cells that its stage adds (``flow/common.tcl``), so the legalizer moves such
a cell out again; 1,521 new cells joined the fences against 1,524. Releases
1.0 to 2.2 rebuilt to ``a667f6e1``, ``09dd17c0``, ``a127a9c2``, ``8d4f1e6b``
and ``9fb2dd41``, as before.

An equivalence target then synthesized release 2.3 again without the gating
options, because the patched sources had been copied anew, and a layout run
took the ungated netlist (54,538 cells). The calls now pass the options, and
the layout was rebuilt from the gated netlist to the same timing as before
(router's setup +37.8 ps, hold +28.8/+10.1 ps; ``final.def`` md5
``eacfc724``).

The layout's whole sign-off with ``--record`` (``-j 12``, 2,688 s, beside a
CI rehearsal for most of it) gave::

    SIGNOFF PASS mirandela_pre_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run 017)
     - Release 2.3 (run 018)
   * - Setup at SS, func and capture; shift
     - +66.5 ps; +729.6 ps
     - +45.3 ps; +657.4 ps
   * - Hold at SS, TT, FF
     - +27.6, +16.5, +9.4 ps
     - +27.8, +16.9, +9.3 ps
   * - Insertion clk_core, clk_sw (func); skew
     - 301.4, 229.8 ps; 25.5, 11.7 ps
     - 310.6, 235.0 ps; 27.7, 12.6 ps
   * - Gate enables: setup at SS, hold at FF
     - +92.8, +71.8 ps
     - +53.0, +65.5 ps
   * - Clock tree buffers (``scripts/clock_leaves.py``)
     - 302 (clk_core 275, clk_sw 27)
     - 329 (clk_core 285, clk_sw 44)
   * - Power in the traffic window (goal 81.2 mW)
     - 80.893 mW
     - 81.007 mW (cells 27.19, macros 53.82)
   * - Power with no traffic (``make power-idle``)
     - 65.47 mW
     - 65.62 mW
   * - Static IR drop, VDD and VSS
     - 1.56%, 1.02%
     - 1.57%, 1.31%
   * - Placed instances; SLVT share
     - 49,516; 0.82% (404)
     - 49,910; 0.90% (448)
   * - Hold buffers; on scan inputs
     - 5,481; 943
     - 5,216; 1,082
   * - Scan chains
     - 15 x 890 to 891, 1 x 895
     - 15 x 890 to 891, 1 x 895
   * - Coverage, lines and branches
     - 99.75%, 99.28%
     - 99.75%, 99.27%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The worst setup path at SS runs along a counter's carry in the configuration
unit (``u_config/counters[4][0]`` to ``[4][31]``), as in release 2.0;
release 2.2's ran in the packer. The gate-enable setup figure is the
unpacker's queue head into its own gates, the path that bounds release 2.1.
The power rose by 0.11 mW with 27 more clock buffers: the tree builder
clustered the gates' leaves differently again (77 leaves at gates with a
median of 23 sinks, against 106 with 16), and the margin to the goal is
0.19 mW. The worst paths are in ``runs/reports/eco3/``.

The own checks (``make own-checks-eco3``) passed: scan shift 17, reset X 6,
clock report 93, capture pulses 86, SLVT 1, chains 22, utilization 1 (47.96%
judged on release 1.0's floorplan, 44.93% reported at the spares stage), PDU
latency 6 (11 and 12 cycles) and views 93; the spares items passed on the
routed layout (14, farthest register 13.66 um from a flop of its domain).
``make compare-abstracts`` found release 2.3's LEF equal to release 2.2's in
all 1,522 pins, and release 2.2's to release 2.1's.

The DRC check ran the deck on its default sample of 69 of the 345 windows:
0 violations, 65,937 markers in 14 rules that stock blocks break too, not
judged. ``make eco3-drc-seeds`` drew four further samples (``--seed`` 1 to 4,
three cores each, 1,054 to 1,124 s beside the own checks): each passed its
three items, with 67,101, 65,411, 67,338 and 64,075 markers in the 14 or 15
rules that stock blocks break too (``runs/reports/eco3/drc_draws_018.txt``).

Equivalence: the sign-off's equiv and rtl checks passed. The project's own
proof of the synthesized netlist against the RTL, which settles release
2.2's in 14 s, gave no answer on release 2.3's (no relation found between
the registers after 820 s; 1,200 s in mode settled and 900 s with clock gates
taken as enables gave none either), while the ungated netlist of the same RTL
proved in 16 s. A scratch copy of the RTL without the branches that mark a
held stage stale gave no answer within 240 s either, so those branches alone
are not the cause; it was not found. ``make eco3-equivalence-placed`` therefore runs the
sign-off's rtl check on its own for that step (163 s) and the project's
register-by-register proof of the stitched netlist against the synthesized
one (3 s). The rtl check needs the routed DEF, so that target builds the
layout first.

The first append
----------------

The interface's expiry paragraph gave the first append as 9 to 11 core cycles
after the first beat's acceptance. A scratch bench on release 2.3's RTL (not
kept) timed it from the accepting clk_sw edge to the core edge after the
containers' handshake, at the bench's clocks, over 20 random clk_sw phases:
480 PDUs of 0 to 252 payload bytes and 120 signal PDUs. A PDU that ends in
its first beat reserved on the 10th core edge (9.01 to 9.99 ns, 14 PDUs);
longer ones on the 11th (177) or 12th (289), 10.61 to 11.59 ns; signal PDUs
three edges later (13th, 12.01 to 12.99 ns; 14th or 15th at 40 bytes). The
paragraph now gives those edges and times.

CI
--

Each rehearsal was a clean clone with an empty HOME running ``.ci/run``.

.. list-table::
   :header-rows: 1

   * - Commit
     - CI
     - Result
     - Time
   * - ``885d1de``
     - shared builds, then seven jobs side by side, beside the whole
       sign-off
     - pass
     - 1,521 s (shared builds 194 s, jobs 907 to 1,327 s, the longest
       ``ci-eco3``)
   * - ``4c92f82``
     - the same, alone on the machine
     - pass
     - 1,092 s (shared builds 199 s, jobs 544 to 892 s, the longest
       ``ci-eco3``)


Not run, and cases
------------------

- ``make signoff`` from a clean checkout (the release run of all six
  releases) was not run. In the working tree releases 1.0 to 2.2 rebuilt to
  ``a667f6e1``, ``09dd17c0``, ``a127a9c2``, ``8d4f1e6b`` and ``9fb2dd41``
  after this release's flow change, and release 2.2's views were written
  anew into ``build/views_2.2``.
- Release 2.2's whole sign-off and own checks were not run again after the
  flow change; its layout is the same file as at its release.
- The project's own proof of the synthesized netlist against the RTL stays
  open for release 2.3 (above and review row E7).
- The scratch bench that timed the first append was not kept.
- ``make check-cases`` and ``make power-cases`` ran in the working tree after
  the last change to the make rules (80 s and about a minute): every own
  check, the abstract comparison and each power script failed its bad case,
  as they must.
