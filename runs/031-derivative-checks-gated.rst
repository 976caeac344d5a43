The derivative's own checks with its SRAM clock gates
=====================================================

The derivative ``echidna_me_m16`` is synthesized and laid out with two macros,
``ME_MATCH_PIXELS=16`` and ``ME_SRAM_CLOCK_GATE=1`` (``M16_DEFINES``; Echidna-ME specification,
Power recovery of the 4K 120 Hz derivative, Clock gate table). This record runs its own checks again
with both macros, on the RTL and layout of release 2.1. It changes no RTL, netlist or layout.

What the release 2.1 run checked
--------------------------------

``make signoff-m16`` handed ``CHECK_DEFINES=$(M16_DEFINES)`` to its sub-make unquoted, so the shell
split the list: the sub-make got ``CHECK_DEFINES=ME_MATCH_PIXELS=16`` and a separate variable
``ME_SRAM_CLOCK_GATE=1`` that no rule reads. The three checks that compile the RTL, fetch latency,
the loop across stalls and the four-state reset check, therefore ran in the release 2.1 run (record
Release 2.1) and in the derivative's whole run (record The 4K 120 Hz derivative laid out again) at
16 pixels without the SRAM clock gates, a configuration that is not laid out. The derivative's two
planted latency faults and the loop test in ``tests/test_release_checks.py`` named the size alone as
well. The checks that read the routed netlist or the sign-off activity (gate structure, clock edges,
routed leads, scan shift, SLVT share, spares, utilization, floorplan rules) were not affected, nor
were B0's and the base's, whose lists hold one macro each.

Mend (``5023d3c``)
------------------

- The three sign-off targets pass the list whole (``"CHECK_DEFINES=$(M16_DEFINES)"``, and the same
  for the base and B0). No other list of several words reaches a command line as a ``NAME=VALUE``
  word: the synthesis and hand-off recipes quote theirs, and the remaining assignments carry single
  paths or names, which ``make -p`` for each of the five layouts showed.
- The latency probe is built again when ``CHECK_DEFINES`` changes (a stamp of the list beside the
  probe), so a build folder made before keeps no probe without the gates.
- The derivative's planted latency faults and ``test_loop_latency_across_pauses_m16`` pass both
  macros.

Runs
----

In a build folder made empty on this machine, from committed files. Steps 1 and 2 ran on
``c3e6a1f``, which differs from ``5023d3c`` only in the check recipes, the planted faults and the
test; on ``5023d3c`` make finds every layout stage current.

1. ``make LAYOUT=m16 layout``. The final timing report reads setup +30.1 ps at SS, as row 097 of the
   runs table. The DEF's SHA-256 is
   ``c15753c33a52fa53b31591aa139d3efa81c630251df278bcd85d051748860f07``; the release 2.1 build
   was not on this machine, so the DEF was not compared with it byte for byte.
2. ``make LAYOUT=base layout``, ``make LAYOUT=eco layout`` and ``make LAYOUT=eco handoff``, which
   the faults' clean copies read (hand-off check PASS).
3. ``make signoff-m16``: the whole sign-off run, then the own checks with both macros.

The compile lines in the checks' logs carry both macros:

::

    --top-module latency_probe -Mdir build/checks_m16/latency_m16/obj -o latency_probe
      -DME_MATCH_PIXELS=16 -DME_SRAM_CLOCK_GATE=1 ...
    python3 scripts/check_reset_x.py --work build/checks_m16/reset
      --simulator '... -D ME_MATCH_PIXELS=16 -D ME_SRAM_CLOCK_GATE=1' ...

Result
------

::

    PASS  faults       14 of 14 items passed, 39 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=96.1 period_ns=1 setup_slack_ns=0.030185 hold_slack_ns=0.011499 ...
    SIGNOFF PASS echidna_me_m16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS fetch_latency 4 cycles from all 16 banks in every quarter (6665 to 8302 unambiguous reads
      per bank)
    PASS loop_latency 10 cycles in all 1796 back-to-back and 34 held block pairs (1762 pairs carry
      the winner to slot 4, 79 of them back to back from slot 9; held by pauses of pix_prev 6,
      pix_next 5, vin 4, vout 16)
    PASS reset_x all 22 control outputs known at all 204 edges after reset acted (6 unknown
      before); vout_tdata unknown in 64 bit samples until its first beat

The other own checks passed as in record The 4K 120 Hz derivative laid out again: SLVT share (0.0%),
utilization (49.1%), the floorplan rules, scan shift (16 chains of 573 to 574 flops), spares, gate
structure, clock edges (one edge per enabled cycle) and routed leads (58.2 to 76.5 ps). The sign-off
figures equal release 2.1's: setup +30.2 ps, hold +11.5 ps, 96.1 mW, IR drop 1.18% on VSS.

With the gates, the three checks read the same figures as without them, because the gate passes
every edge at which the macro is enabled. The planted faults failed their checks with both macros
on the compile line:

::

    FAIL fetch_latency 32 misses against 4 cycles, first: prev bank 0: 4926 at 5 in quarter 0, ...
    FAIL loop_latency 3592 misses against 10 cycles, first: build/checks/latency_m16/phases.log:
      picture 0 block 1 slot 4 ready 11 cycles after the slot 9 before it

``python3 -m pytest tests/test_release_checks.py -k loop_latency_across_pauses``: 2 passed (the
32-pixel test and the derivative's, with both macros).

No design fault was found, so no RTL, bench or layout changed, and release 2.1's layouts, netlists
and sign-off figures stand. The stamp was seen to rebuild the probe when the list changed and to
leave it when the list was the same.
