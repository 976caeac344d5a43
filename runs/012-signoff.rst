Whole sign-off
==============

Two whole sign-off runs were made on the routed design. The first (layout of commit ``c99fe77``)
failed on three checks. The layout was rebuilt while that run was still reading it, so some of
its figures mix two layouts, but each of its three failures had a cause of its own:

.. code-block:: text

   FAIL  electrical   8 of 13 items passed
           fail slew/func/SS: 35 pins over; worst hold14079/Y 0.5121 ns (at most 0.32)
           fail port_buffers: 58 ports meet logic with no buffer or pad between
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.1391 % (at most 2), 15 mV at rebuffer6110 (16.146, 238.14)
   ERROR record       runs/signoff.csv has no row for echidna_me

Port buffers and slew repair after each hold repair (record 008) cleared the first two. Three
scan-enable SE pins then still read 331 ps against the 320 ps limit at SS, so the repair after
global routing now keeps 10% of the slew limit in hand.

The VSS drop was spread over the whole west arm and worst along the die's north and south edges,
at 8 to 15 mV, while VDD stayed at 2 to 7 mV in the same places. The two rails had different
feeds: the M9 straps ran on a phase that put three VDD straps under every VDD pad but only two
VSS straps under every VSS pad, and the VSS bumps, offset by half a pitch, lie 40 to 50 um from
those edges. Shifting the M9 phase by 1.56 um gives every pad of either net three straps, 57 VSS
feed points in place of 38. Nothing else in the grid changed.

The second run (``make signoff`` stages at commit ``e065198``, ``signoff run ... --record``)
passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.89357 % (at most 2), 6.26 mV at load_slew13193 (98.388, 237.87)
           drop/VSS: 1.5479 % (at most 2), 10.8 mV at rebuffer3014 (34.614, 8.1)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 173 of the die's 864 windows; --seed draws others
   SIGNOFF PASS echidna_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, worst mode and corner
     - +52.8 ps
     - +85.6 ps
   * - hold slack, worst mode and corner
     - +2.8 ps
     - +5.3 ps (fast corner)
   * - slew pins over the limit at SS
     - 35
     - 0
   * - ports without a buffer
     - 58
     - 0
   * - static drop, VSS / VDD
     - 2.14% / passed
     - 1.55% / 0.89%
   * - power (workload, typical corner)
     - 139.65 mW
     - 139.69 mW

Not covered by this run: DRC ran on 173 of 864 windows, as the command samples them on a die of
this size, and the SRAMs are black boxes for DRC and LVS. Timing and power through the SRAMs rest
on their typical-only views, so those figures are estimates.

``make signoff`` from a clean checkout of commit ``68d8bb8`` (same RTL, constraints and layout
scripts as ``e065198``) rebuilt the design to GDS, gave the same figures (the record check passed
15 of 15 against ``runs/signoff.csv``) and ``SIGNOFF PASS``, and the project's own checks and the
hand-off views that follow it all passed. That checkout had no locked files beside it, so its lock
check read N/A; in the project tree it passes.
