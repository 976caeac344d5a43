Release 2.1
===========

Release 2.1 of ``echidna_me`` is commit ``f1876e2``. It was made from a clean clone of that commit,
beside the locked files, with ``build/`` an empty folder, by

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

which synthesized the four netlists, built A0 (the base), A1 (the change), the 1.2 GHz grade, the
4K 120 Hz derivative laid out again and revision B0 to GDS, made the hand-off views of A1, the
grade, the derivative and B0 (four ``check_handoff: PASS``), and ran the five sign-off runs under
the release bars, two at a time, each followed by the project's own checks. The runs ended

.. code-block:: text

   SIGNOFF PASS echidna_me_base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS echidna_me: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS echidna_me_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS echidna_me_m16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS echidna_me_b0: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The derivative's fetch latency, loop and reset checks in this run were built without its SRAM clock
gates, because the sign-off target split the derivative's list of macros (record The derivative's
own checks with its SRAM clock gates).

with record checks of 15, 15, 16, 16 and 16 figures against ``runs/signoff.csv`` and planted faults
of 10, 10, 10, 14 and 12. The project's own checks passed on all five, the loop across stalls on
every layout and the routed lead checks of the derivative and B0 among them:

.. code-block:: text

   PASS sram_leads layout m16: 20 of 20 macros at SS within 15 ps of 70 ps, 0 accepted misses as listed; leads 58.2 to 76.5 ps
   PASS sram_leads layout b0: 19 of 20 macros at SS within 15 ps of 70 ps, 1 accepted miss as listed; leads 51.0 to 83.4 ps

No line of the log reads FAIL, and make exited 0 after 84 minutes.

Released layouts rebuilt
------------------------

Against a build of release 2.0's commit ``1c9f5c6`` made the same way (``make layouts`` in a clean
clone beside the locked files):

.. code-block:: text

   $ make compare-release RELEASE_BUILD=<release 2.0 build of 1c9f5c6>
   ok   echidna_me         listed same     DEF byte-identical, GDS same but for time stamps
   ok   echidna_me_eco     listed same     DEF byte-identical, GDS same but for time stamps
   ok   echidna_me_1200    listed same     DEF byte-identical, GDS same but for time stamps
   ok   echidna_me_m16     listed changed  DEF differs, GDS differs (record 23 (type 0x0606) differs)
   ok   echidna_me_b0      listed same     DEF byte-identical, GDS same but for time stamps
   PASS release 5 layouts as flow/release_layouts.txt says against ...: echidna_me same, echidna_me_eco same,
     echidna_me_1200 same, echidna_me_m16 changed, echidna_me_b0 same
   $ make compare-netlists RELEASE_BUILD=<release 2.0 build of 1c9f5c6>
   PASS netlists of the design, the base, the derivative and B0 in ...
   $ make compare-netlists
   PASS netlists of the design, the base, the derivative as released in 1.4

The derivative's DEF is byte-identical to that of its whole run on ``3efbfcd`` (record The 4K 120 Hz
derivative laid out again), and its record check compared its 16 figures with those recorded there.
``signoff lock`` in the release clone: LOCK PASS.

CI from fresh clones of ``f1876e2`` passed twice while the release run loaded the machine:
``ci: 23 passed, 0 failed`` in 490 s with an empty HOME, and in 560 s with a cleared environment.

Not checked in this run: the same as in release 2.0 (DRC on 173 of 864 windows a run, SRAMs as
black boxes for DRC and LVS, typical-only SRAM timing), the derivative's 53 edges over the routing
reserve against the flow's limit of 30, and B0's one SRAM lead below the band, which its list
accepts.
