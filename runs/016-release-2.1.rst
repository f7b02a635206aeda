Run 016: release 2.1
====================

A clean checkout of ``fe13988``, with ``build/`` empty and an empty HOME, ran
``make signoff SIGNOFF_ARGS=--release`` as one command: synthesis and the flow
of releases 1.0, 1.1, 2.0 and 2.1, the four releases' views side by side, the
whole sign-off of each configuration with the release bars two at a time, then
the own checks of releases 2.0 and 2.1 with the spares check on the routed
layout and four further DRC draws. ``make check-cases``, ``make power-cases``
and the spares bad case follow it in the same checkout. The commits after
``fe13988`` change documents alone.

This record was written while the run's last phase (the own checks of
releases 2.0 and 2.1, the routed spares check, the four DRC draws and the
abstract comparison) and the cases after it were still running, about
3 h 25 min into the run. Their results are not in it.

Layouts
-------

All four layouts came out as in the working build: release 1.0 ``final.def``
md5 ``a667f6e1``, release 1.1 ``09dd17c0``, release 2.0 ``a127a9c2`` and
release 2.1 ``8d4f1e6b`` (run 015).

Sign-off
--------

Releases 1.0 and 1.1 were signed off side by side (``-j 7`` each, from 00:52
to 01:55), then releases 2.0 and 2.1 (``-j 6`` each, to 03:50) beside the own
checks of the first two, which passed. Every configuration passed with the
release bars, release 2.1 with its frozen table, its power goal and its
comparison with the figures of run 015::

    SIGNOFF PASS mirandela_pre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mirandela_pre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mirandela_pre_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mirandela_pre_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       21 of 21 items passed

Not yet seen
------------

- The own checks of releases 2.0 and 2.1 on their layouts and views, and the
  spares check on release 2.1's routed layout, in this checkout (they passed
  on the same layouts in the working build, runs 014 and 015).
- Release 2.1's DRC on four further draws of the sampled windows (one draw
  with seed 1 passed on run 015's layout 015d).
- The abstract comparison, ``make check-cases``, ``make power-cases`` and the
  spares bad case in this checkout.

Release 2.1 is therefore not yet released: the figures of run 015 stand, and
the release stays open until a run gives these results.
