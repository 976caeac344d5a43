Release 1.3
===========

Release 1.3 of ``echidna_me`` is commit ``8df7789``. It was made from a clean clone of that commit
with ``build/`` an empty folder, by

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

which synthesized the three netlists, built the 1.0 GHz base and change, the 1.2 GHz grade and the
4K 120 Hz derivative to GDS, made the hand-off views of the change, the grade and the derivative
(three ``check_handoff: PASS``), and ran the four sign-off runs under the release bars, two at a
time, each followed by the project's own checks. The runs ended

.. code-block:: text

   SIGNOFF PASS echidna_me_base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS echidna_me: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS echidna_me_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS echidna_me_m16: 30 passed; not applicable: frozen, antenna, rebuilt, levels

each report marked ``"release": true``, with record checks of 15, 15, 16 and 16 figures against
``runs/signoff.csv`` and planted faults of 10, 10, 10 and 12. The project's own checks passed on all
four, no line of the log reads FAIL, and make exited 0 after 141 minutes (real time).

Released layouts rebuilt
------------------------

The base's, the change's and the grade's final DEF and GDS of this run against a build of release
1.2's commit ``325484c`` made on this machine:

.. code-block:: text

   $ make compare-release RELEASE_BUILD=<release 1.2 build>
   same: echidna_me/final.def
   same: 9099861 records, 193 time stamps left out
   same: echidna_me_eco/final.def
   same: 9101166 records, 193 time stamps left out
   same: echidna_me_1200/final.def
   same: 8949370 records, 261 time stamps left out
   PASS release base, change and 1.2 GHz grade as released
   $ make compare-netlists
   PASS netlists of the design and the base as released in 1.2

The derivative's DEF and GDS are byte-identical to those of ``a9a4fbd`` whose whole run is recorded
in The 4K 120 Hz derivative, and the figures of the four runs equal those recorded.

The bench
---------

The bench is no longer locked, since it takes the size from a define. Against release 1.2:

.. code-block:: text

   $ git diff --stat 325484c -- tb/
    tb/checks/latency_probe.sv | 100 ++++++++++++++++++++++++++++++++++----------
    tb/echidna_me_tb.sv        | 102 +++++++++++++++++++++++++++++++++++++++++----
    2 files changed, 171 insertions(+), 31 deletions(-)

The changes are the define's handling (``ME_MATCH_PIXELS``, 16 or 32, the derivative's case folder,
the block period in the throughput check and the watchdog) and the derivative's checks (the gap
resets of ``reset_edge``, the per-part fetch and the slot-4 readiness in the probe). At 32 nothing is
weakened or removed: the twelve runs at 32 print the same lines as release 1.2's bench but for the
run header, the 20.00 cycles-per-block check included, and the design's and the base's bench runs
of this release passed in their sign-off runs.

Not checked in this run: the same as in release 1.2 (DRC on 173 of 864 windows a run, SRAMs as
black boxes for DRC and LVS, typical-only SRAM timing), and for the derivative the loop after a
stall.
