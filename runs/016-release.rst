Release 1.0
===========

Release 1.0 is built and judged from a clean checkout, with ``build/`` empty, by

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

which synthesizes, runs the layout to GDS, builds and checks the hand-off views, runs the sign-off
command under the release bars (nothing may be open) and then the project's own checks. It is one
run of the command, so the plain sign-off and the release bars are judged on the same build.

The first such run (clean checkout of ``ebdab3d``) passed every check of the command but one:

.. code-block:: text

   ERROR faults       8 of 9 items passed, 77 s
           error handoff_notch_blocked: the command fails without the fault: make[1]: ***
           [flow/handoff.mk:102: check-handoff] Error 2
   SIGNOFF FAIL echidna_me (not signed off): 29 passed; failed: faults

``make signoff`` built the hand-off views only after the command, so the fault's clean copy had
no views to check, and the check said so (``cannot read build/handoff/echidna_me_slow.lib``). In
the working tree the views were left from earlier runs, which is why the whole sign-off run on
``a86cf83`` had passed the same fault. The views are now built and checked before the command
(``f532723``). The own checks and the hand-off check of that first run all passed.

The second run (clean checkout of ``f532723``, ``build/`` empty) passed. Its report records the
release bars (``"release": true``, nothing left unrun):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 2811 s
           note: the deck ran on 173 of the die's 864 windows; --seed draws others
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 95 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_cycles_per_block=20 synth_cells=27094 die_area_um2=86400 ... power_mw=140.86
            period_ns=1 setup_slack_ns=0.053056 hold_slack_ns=0.006259 ...
   SIGNOFF PASS echidna_me: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   check_handoff: PASS
   PASS fetch_latency 4 cycles from all 16 banks (4329 to 5391 unambiguous reads per bank)
   PASS loop_latency 10 cycles in all 1282 back-to-back block pairs
   PASS slvt_share SLVT 0.0% (0), LVT 12.5% (4438), RVT 87.5% (31049) of 35487 cells in .../final.v
   PASS utilization 49.7% (band 40 to 60%)
   PASS reset_x all 22 control outputs known at all 204 edges after reset acted
   0 rules failed
   PASS scan_shift 16 chains of 611 to 612 flops (9784 in all) shift at 100 MHz

The rebuilt layout equals the signed-off layout of ``a86cf83``: the record check matched all 15
recorded figures, and the flow's own figures (setup 53.0 ps and hold 19.1 ps at the slow corner,
hold 6.2 ps at the fast corner, 1,696 hold buffers, 13 global-route edges over the reserve) are
those of run 029. The lock check passed against the locked limits beside the checkout. Not covered:
DRC is sampled (see record DRC draws for four more draws), the SRAMs are black boxes for DRC and
LVS, and timing and power through them rest on their typical-only views.
