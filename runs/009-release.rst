Run 009: release 1.0 from a clean checkout
==========================================

A fresh clone of commit ``ac21dc5`` ran ``make signoff
SIGNOFF_ARGS=--release`` and then ``make check-cases``. The first builds
everything from the RTL (synthesis, the flow to GDS, the views), runs the
whole sign-off with the release bars and compares its figures with
``runs/signoff.csv``, which run 008 wrote, and then runs the own checks on the
same layout and views. The RTL and the flow are those of run 008, so the
layout came out the same (``final.def`` md5 ``a667f6e1``). What changed since
run 008 is the testbench, the own checks, the views and the locked limits,
which now hold the frozen outline as a goal.

The sign-off took 50 minutes and the whole ``make signoff`` 74::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        54 of 54 items passed, 1133 s
    PASS  mutants      2 of 2 items passed, 1363 s
    PASS  ir           2 of 2 items passed, 1459 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mirandela_pre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure that ``runs/signoff.csv`` holds came out equal to run 008's, so
the record check passed without a new recording. All nine own checks passed,
and ``make check-cases`` saw each of them fail on its bad case.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - setup slack, SS, func and capture
     - +40.4 ps
     - +40.4 ps
   * - setup slack, SS, shift
     - +723.8 ps
     - +723.8 ps
   * - hold slack, FF, every mode
     - +8.2 ps
     - +8.2 ps
   * - static drop, VDD and VSS
     - 1.56%, 1.41%
     - 1.56%, 1.41%
   * - outline
     - 32,271.5 um2
     - 32,271.5 um2, now a goal of the locked limits
   * - testbench runs
     - 12
     - 12 (the three reset runs merged into one, scan_capture and timeout
       added)
   * - lines and branches covered
     - 99.4%, 98.1%
     - 99.74%, 99.23%
   * - mutants caught, all and control
     - 27 of 30, 15 of 20
     - 29 of 30, 18 of 20
   * - own checks
     - 7
     - 9 (route latency and views added)
   * - clock-gating slack, smallest
     - not checked
     - select hold 27.7 ps and enable hold 46.5 ps at FF
   * - PDU route latency
     - 11 cycles by the pipeline table
     - 11 (one-beat PDU) and 12 (252-byte PDU) measured, asserted at 12
   * - views check
     - not run
     - 93 items pass

The three surviving mutants are 10 (the core mux's clk_shift term stuck on,
which changes a clock only if the select rises while the gated functional
clock is high, and no legal tester sequence does that at zero delay), 99 (the
unpacker's end-of-frame offset, reached only for a header-only frame where
the offset is 4 already) and 108 (a container pipeline flag inverted while
``p9_valid_q`` is cleared, whose every use that flag gates). The last two are
believed to change no output, from reading the RTL. The sign-off's proof did
not finish on them, and our own attempt on the unpacker alone found a
counterexample that needs the FIFO to return another beat when it is read
again after a rewind, which the FIFO never does.

Worst paths
-----------

``runs/reports/`` holds the worst setup path of each mode at SS and the worst
hold path of each mode at FF, cut from this run's timing reports by
``scripts/report_excerpts.py``.

Setup in func and capture (+40.4 ps at SS) ends in ``u_config``: the 32-bit
counter ``counters[3]`` carries from bit 3 to bit 31 through 18 cells (a
chain of OR3 with a few AND3 and inverters, then an XOR2 and an AO32), about
45 ps each at SS. The capturing flop's clock arrives 33 ps before the
launching flop's, of which 22 ps come back as reconvergence credit. The path
is logic depth in one unit, with no macro and short wires. If more margin were needed we would split each
counter into two 16-bit halves with a registered carry, since the counters
take at most one event per cycle and are read only through the command
pipeline, or let synthesis map the incrementer as a prefix adder. Capture mode
shows the same path, because its functional clocks are the same cells.

Setup in shift mode (+723.8 ps) is the clock controller's own three-bit step
counter on the raw clk_core, since in shift mode every other register runs on
the 10 ns clk_shift. It needs nothing.

Hold at FF (+8.2 ps, every mode) is a scan hop in the link: the inverted
output of ``u_link/data_east_q[399]`` drives the scan input of
``data_east_q[315]`` directly, with 34 ps of clock-to-output against a clock
that reaches the capturing flop 28 ps later through another leaf buffer. The
scan input stays timed in func mode, because case analysis on ``scan_en``
holds the mux but not the hold check on SI. More margin would come from a
larger hold margin in the ECO stage on scan hops, or from stitching the link
chains so that each hop stays on one clock leaf.

Clocks
------

Insertion from each clock pin to the registers, the controller included, and
skew between registers, at SS with the late derate, from the own clock report
of this run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock at the registers
     - Insertion
     - Skew
   * - func, capture
     - clk_core
     - 257.6 ps
     - 18.7 ps
   * - func, capture
     - clk_sw
     - 220.0 ps
     - 12.5 ps
   * - shift
     - clk_shift at the clk_core registers
     - 243.6 ps
     - 18.7 ps
   * - shift
     - clk_shift at the clk_sw registers
     - 205.3 ps
     - 12.5 ps

Functional and capture insertion differ by 0.0 ps at every register. The
clock-gating checks pass in every mode at SS and FF. The select reaches each
mux at least 4,594.0 ps before the next rising clk_shift edge and at least
27.7 ps after the falling edge that opened its latch (FF), and each gate
enable has at least 820.0 ps of setup and 46.5 ps of hold (FF). In func mode
the enables are held open by the constants. The two-pulse simulation with
the routed SDF delays gave two pulses from the selected controller and none
from the other in all seven windows at SS and at FF, as at zero delay.

Not checked or left open
------------------------

- Three mutants survive, as above.
- The 252-byte PDU at the start of a frame shows 13 cycles at the 1.6 ns
  switch clock, counted from its first FIFO read, because it waits for the
  switch's second beat. The latency check judges the limit with one beat per
  core cycle (12) and prints that case.
- Glitches shorter than a cell's delay cannot show in the delayed two-pulse
  simulation, and entering test mode from functional mode is neither timed
  nor simulated.
- The capture-mode timing model does not see the path from the select latch
  to the clock mux (about 95 ps optimistic for a ``scan_en`` arriving later
  than 9.6 ns after a rising clk_shift edge, against a 4 ns budget).
- The views check runs on the views of this layout only; CI leaves its bad
  case out, since CI builds no routed views.
