Release 1.4
===========

Release 1.4 of ``echidna_me`` is commit ``ced2da4``. It was made from a clean clone of that commit
with ``build/`` an empty folder, by

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

which synthesized the three netlists, built the 1.0 GHz base and change, the 1.2 GHz grade and the
gated 4K 120 Hz derivative to GDS, made the hand-off views of the change, the grade and the
derivative (three ``check_handoff: PASS``), and ran the four sign-off runs under the release bars,
two at a time, each followed by the project's own checks. The runs ended

.. code-block:: text

   SIGNOFF PASS echidna_me_base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS echidna_me: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS echidna_me_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS echidna_me_m16: 30 passed; not applicable: frozen, antenna, rebuilt, levels

each report marked ``"release": true``, with record checks of 15, 15, 16 and 16 figures against
``runs/signoff.csv`` and planted faults of 10, 10, 10 and 14. The project's own checks passed on all
four, the derivative's gate structure and clock edges among them, no line of the log reads FAIL,
and make exited 0 after 140 minutes.

The derivative's fetch latency, loop and reset checks in this run were built without its SRAM clock
gates, because the sign-off target split the derivative's list of macros (record The derivative's
own checks with its SRAM clock gates).

Released layouts rebuilt
------------------------

The base's, the change's and the grade's final DEF and GDS of this run against the release 1.3
build made on this machine from ``8df7789``:

.. code-block:: text

   $ make compare-release RELEASE_BUILD=<release 1.3 build>
   same: echidna_me/final.def
   same: 9099861 records, 193 time stamps left out
   same: echidna_me_eco/final.def
   same: 9101166 records, 193 time stamps left out
   same: echidna_me_1200/final.def
   same: 8949370 records, 261 time stamps left out
   PASS release base, change and 1.2 GHz grade as released
   $ make compare-netlists
   PASS netlists of the design and the base as released in 1.2

The grade ran the tree script with its new branch for gated SRAMs, which it does not take. The
derivative's DEF is byte-identical to that of ``5b6e9a2``, whose whole run is recorded in Power
recovery of the 4K 120 Hz derivative, and its GDS the same but for 206 time stamps. The derivative's
figures in this run equal those recorded (96.8 mW, setup +17.1 ps, hold +10.7 ps).

The bench and its models are those of release 1.3 (``git diff 8df7789 ced2da4 -- tb/`` is empty),
as the lock holds them.

Not checked in this run: the same as in release 1.3 (DRC on 173 of 864 windows a run, SRAMs as
black boxes for DRC and LVS, typical-only SRAM timing), and for the derivative the loop after a
stall.
