Run 008: whole sign-off from a clean checkout
=============================================

A fresh clone of commit ``0f1fe50`` (frozen RTL, denser power grid of run
007, empty pending list) ran ``make gds views`` (5.5 minutes at 8 threads),
then ``signoff run signoff/mirandela_pre.toml --record --out build/signoff``
(45 minutes), then ``make own-checks`` (2.5 minutes)::

    PASS  slack        54 of 54 items passed, 898 s
    PASS  ir           2 of 2 items passed, 1237 s
    PASS  gatesim      24 of 24 items passed, 664 s
    SIGNOFF PASS mirandela_pre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

All seven own checks passed. ``final.def`` came out with md5 ``a667f6e1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 008
   * - setup slack, SS, func and capture
     - +49.7 ps
     - +40.4 ps
   * - setup slack, SS, shift
     - +726.6 ps
     - +723.8 ps
   * - hold slack, FF, every mode
     - +7.9 ps
     - +8.2 ps
   * - static drop, VDD and VSS
     - 7.58%, 4.49%
     - 1.56%, 1.41%
   * - placed cells
     - 64,675
     - 64,207
   * - power on the workload, TT
     - 89.5 mW
     - 89.5 mW
   * - clk_core insertion and skew, SS
     - 255.7 ps, 18.1 ps
     - 257.6 ps, 18.7 ps
   * - clk_sw insertion and skew, SS
     - 216.0 ps, 14.1 ps
     - 220.0 ps, 12.5 ps
   * - SLVT share
     - 1.00%
     - 0.80% (515 of 64,207)

The denser grid took some tracks from M5 and M6, and the clk_core setup
margin fell by 9 ps. ``runs/signoff.csv`` holds this run's figures. The
record check was not applicable in this run, since it wrote the file; later
runs compare against it.

Not judged by the sign-off command: the hand-off views of ``make views``, and
the scan chains beyond what the own scan shift simulation covers.
