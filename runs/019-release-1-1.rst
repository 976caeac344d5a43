Release 1.1
===========

Release 1.1 is made by ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout with
``build/`` empty. The command builds the base (synthesis with release 1.0's table, then the flow
with the spare cells), the change in metal on the base's final database, the design's own
synthesis, and the hand-off views of the change, and then runs the sign-off of the base and of the
change side by side under the release bars, each followed by the project's own checks.

The first attempt, on a clean checkout of ``543f9cd``, built both layouts and the views, and the
base's run was passing when the change's run stopped at its first checks:

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/synth/echidna_me.v

The change's sign-off proves the changed layout against the design's own synthesis, which the
development build had from ``make synth`` and ``make signoff`` never made. ``make signoff`` now
synthesizes the design too (``8d386b7``), and both runs were stopped.

The second attempt, on a clean checkout of ``8d386b7`` with ``build/`` empty and an empty home
folder, passed in 62 minutes (03:51 to 04:53), the two sign-off runs side by side:

.. code-block:: text

   $ make signoff SIGNOFF_ARGS=--release
   check_handoff: 25 ports (1203 bits), 1205 LEF pins, notch from (216, 90), 2 outline pieces, blocked M1, ... M9
   check_handoff: PASS
   SIGNOFF PASS echidna_me_base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS echidna_me: 31 passed; not applicable: antenna, rebuilt, levels
   PASS spares 32 groups of 16 kinds and a tie cell, 512 spares, 0 in use, every logic cell within 104.2 um of a group
   PASS layers 46 layers, 11 differ and may (M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5)
   make exit 0

Both reports carry ``"release": true``. Lines of the reports that decided them:

.. list-table::
   :header-rows: 1

   * - Check
     - Base (``echidna_me_base``)
     - Change (``echidna_me``)
   * - lock
     - 1 of 1
     - 2 of 2
   * - equiv, rtl
     - 6 of 6 each, 9,784 registers proved
     - 6 of 6 each, 9,784 registers proved against the resynthesized design
   * - frozen
     - not applicable
     - 4 of 4: base layers, pins, pin order and outline unchanged; 28 nets rerouted
   * - slack
     - 36 of 36; setup +22.3 ps (func SS), hold +0.18 ps (func FF)
     - 36 of 36; setup +22.8 ps (func SS), hold +0.07 ps (func FF)
   * - ir
     - VDD 0.74%, VSS 1.67%
     - VDD 0.74%, VSS 1.67%
   * - drc
     - 3 of 3, 0 violations in 173 windows
     - 3 of 3, 0 violations in 173 windows
   * - faults
     - 10 of 10
     - 10 of 10
   * - record
     - 15 of 15 against ``runs/signoff.csv``
     - 15 of 15 against ``runs/signoff.csv``

The project's own checks passed on both layouts: fetch latency (4 cycles from all 16 banks), loop
(10 cycles), SLVT (0%), utilization (50.0%), reset, scan shift (16 chains of 611 to 612 flops),
floorplan rules (0 failed, on the base), spares (0 in use on the base, 12 on the change), layers
and the fetch-path slack table (worst 207.3 ps). The release build's final DEFs of the base and of
the change and its abstract are byte-identical to the development build's, whose figures the
records 017 and 018 give.

The hand-off views were made from the change. Their outline, pins and obstructions equal release
1.0's abstract (``make compare-pins`` against release 1.0's ``echidna_me.lef``), and the base's and
the change's DEF pins equal release 1.0's final DEF in shape and order.

