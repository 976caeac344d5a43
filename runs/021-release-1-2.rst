Release 1.2
===========

Release 1.2 of ``echidna_me`` is commit ``325484c``. It was made from a clean clone of that commit
with ``build/`` an empty folder, by

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

which built the base, the change (1.0 GHz) and the 1.2 GHz grade to GDS, made the hand-off views of
the change and of the grade (both hand-off checks ``check_handoff: PASS``), and ran the three
sign-off runs under the release bars, two at a time, each followed by the project's own checks.
The three runs ended

.. code-block:: text

   SIGNOFF PASS echidna_me_base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS echidna_me: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS echidna_me_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

each report marked ``"release": true``. The project's own checks passed on all three, no line of
the log reads FAIL, and make exited 0 after 125 minutes (real time, two sign-off runs at a time).

Tape-out data of release 1.1 rebuilt
------------------------------------

The base's and the change's final DEF and GDS from this run against those of release 1.1's own
release run (commit ``8d386b7``, built from a clean checkout in the same way):

.. code-block:: text

   $ make compare-release RELEASE_BUILD=<release 1.1 build>
   same: echidna_me/final.def
   same: 9099861 records, 193 time stamps left out
   same: echidna_me_eco/final.def
   same: 9101166 records, 193 time stamps left out
   PASS release base and change as released

The DEF are byte-identical. The GDS differ only in the time stamps of the library and its 192
structures: release 1.1's were written with the time of writing, and release 1.2 writes none, so
that a rebuild gives the same bytes. The grade's DEF and GDS from this run are byte-identical to
those of the development run on ``e2d9c28`` whose figures the README and ``runs/020-grade-1200.rst``
give.

Decisive lines
--------------

Base (``signoff/echidna_me_base.toml``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 630 s
   PASS  ir           2 of 2 items passed, 1405 s
   PASS  drc          3 of 3 items passed, 3430 s
   PASS  faults       10 of 10 items passed, 101 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... power_mw=142.3 period_ns=1 setup_slack_ns=0.022257 hold_slack_ns=0.00018 ...

Change (``signoff/echidna_me.toml``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 462 s
   PASS  slack        36 of 36 items passed, 872 s
   PASS  drc          3 of 3 items passed, 3486 s
   PASS  faults       10 of 10 items passed, 105 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... power_mw=142.27 period_ns=1 setup_slack_ns=0.022837 hold_slack_ns=7.3e-05 ...
   PASS spares 32 groups of 16 kinds and a tie cell, 512 spares, 12 in use, every logic cell within 104.2 um of a group
   PASS layers 46 layers, 11 differ and may (M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5)

1.2 GHz grade (``signoff/echidna_me_1200.toml``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 441 s
   PASS  clocks       10 of 10 items passed, 1831 s
   PASS  ir           2 of 2 items passed, 1983 s
   PASS  drc          3 of 3 items passed, 2899 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 34 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=168.97 period_ns=0.833 setup_slack_ns=0.008493 hold_slack_ns=0.00709 ...
   PASS fetch_latency 4 cycles from all 16 banks (4659 to 5582 unambiguous reads per bank)
   PASS loop_latency 10 cycles in all 1282 back-to-back block pairs (1238 pairs carry the winner to slot 4)
   PASS slvt_share SLVT 9.8% (3564), LVT 9.4% (3395), RVT 80.8% (29245) of 36204 cells ..., limit 35%
   PASS utilization 49.9% over the L core of 63,441 um2 ..., band 40 to 60%
   PASS scan_shift 16 chains of 611 to 612 flops (9784 in all) shift at 100 MHz with the reported length, end flops and inversion
   PASS spares 32 groups of 16 kinds and a tie cell, 512 spares, 0 in use, every logic cell within 93.2 um of a group

Both hand-off checks (the change's into ``build/handoff/``, the grade's into
``build/handoff_1200/``) ended ``check_handoff: PASS``. The grade's record check compared its 16
figures with those that the development run on ``e2d9c28`` wrote to ``runs/signoff.csv``.
