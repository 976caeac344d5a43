Release 2.0
===========

Release 2.0 of ``echidna_me`` is commit ``1c9f5c6``. It was made from a clean clone of that commit,
beside the locked files, with ``build/`` an empty folder, by

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

which synthesized the four netlists, built A0 (the base), A1 (the change), the 1.2 GHz grade, the
gated 4K 120 Hz derivative and revision B0 to GDS, made the hand-off views of A1, the grade, the
derivative and B0 (four ``check_handoff: PASS``), and ran the five sign-off runs under the release
bars, two at a time, each followed by the project's own checks. The runs ended

.. code-block:: text

   SIGNOFF PASS echidna_me: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS echidna_me_base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS echidna_me_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS echidna_me_m16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS echidna_me_b0: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with record checks of 15, 15, 16, 16 and 16 figures against ``runs/signoff.csv`` and planted faults
of 10, 10, 10, 14 and 12. The project's own checks passed on all five, the gate structure and clock
edges of the derivative and of B0 among them, no line of the log reads FAIL, and make exited 0
after 184 minutes.

The derivative's fetch latency, loop and reset checks in this run were built without its SRAM clock
gates, because the sign-off target split the derivative's list of macros (record The derivative's
own checks with its SRAM clock gates).

Released layouts rebuilt
------------------------

.. code-block:: text

   $ make compare-release RELEASE_BUILD=<release 1.4 build of ced2da4>
   same: echidna_me/final.def
   same: 9099861 records, 193 time stamps left out
   same: echidna_me_eco/final.def
   same: 9101166 records, 193 time stamps left out
   same: echidna_me_1200/final.def
   same: 8949370 records, 261 time stamps left out
   same: echidna_me_m16/final.def
   same: 9527386 records, 206 time stamps left out
   PASS release base, change, 1.2 GHz grade and derivative as released
   $ make compare-netlists
   PASS netlists of the design, the base and the derivative as released in 1.4

B0's DEF is byte-identical to that of the sign-off run at ``44b8441`` (record Revision B0 of the 4K
240 Hz product), and its record check compared its 16 figures with those recorded there.

Two earlier starts were stopped and are not the release. The first, from a clone outside the work
folder, read the lock check as not applicable, because the command looks for the locked files beside
the project. The second ran two makes in one build folder for three minutes.

CI from a fresh clone with an empty HOME passed on ``1c9f5c6``: ``ci: 23 passed, 0 failed`` in
974 s, while the release run loaded the machine.

Not checked in this run: the same as in release 1.4 (DRC on 173 of 864 windows a run, SRAMs as
black boxes for DRC and LVS, typical-only SRAM timing), for the derivative the loop after a stall,
and for B0 the one SRAM lead below the band (record Revision B0 of the 4K 240 Hz product).
