Base layers with spare cells
============================

The base of release 1.1 is the design built with release 1.0's update table (the macro
``ME_VERTICAL_UPDATE_STEP=2``) and 32 groups of spare cells (Echidna-ME specification, Spare
cells). ``make layout`` on commit ``dec0fd2`` built it from synthesis to GDS in about ten minutes.
The whole sign-off run on it passed:

.. code-block:: text

   $ signoff run signoff/echidna_me_base.toml -j 6 --record
   PASS  slack        36 of 36 items passed, 520 s
   PASS  ir           2 of 2 items passed, 2129 s
           drop/VDD 0.74014 % (at most 2), drop/VSS 1.6667 % (at most 2)
   PASS  drc          3 of 3 items passed, 3521 s
           note: the deck ran on 173 of the die's 864 windows; --seed draws others
   PASS  goals        2 of 2 items passed
           bench_cycles_per_block 20 (at most 20), die_area_um2 86400 (at most 86400)
   SIGNOFF PASS echidna_me_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No check of the command needed the spares listed: structure, equivalence, the RTL check, the clock
checks and the constraint checks passed with the tied flops and open outputs as they are. The
project's own checks passed on the base's routed netlist with the base's macro (``make -k
check-targets check-floorplan check-scan check-spares CHECK_DEFINES=ME_VERTICAL_UPDATE_STEP=2``):
fetch latency 4 cycles from all 16 banks, loop 10 cycles, SLVT 0%, utilization 50.0%, the
four-state reset, the floorplan rules and the spares (32 groups, 512 spares free, every logic cell
within 104.2 um of a group). The scan shift check failed at first, as it should on a chain that it
cannot follow:

.. code-block:: text

   FAIL scan_shift chain 10 cannot be followed past net scan_in[10] after 0 flops

The repair had put a CKINVDCx16 inverter behind the port buffer of scan_in[10], and the
check followed only cells named BUF, INV and HB. Once it followed CKINV cells too, it reported the
32 spare flops as in no chain, which they are by design. With both mended (d3a5446) the check
passed on the base's routed netlist (16 chains of 611 to 612 flops, 9,784 in all), and its planted
fault still fails with 4 misses. The outline and the 1,205 pins equal
release 1.0's in shape and order (``make compare-pins`` against release 1.0's final DEF).

Release 1.0 was rebuilt from its own commit for the comparison, in a separate work tree
(``git worktree add DIR f532723``, then ``make layout`` there): its setup, hold, cell and buffer
figures came out exactly as recorded (runs 029 and 032 of ``runs.csv``), so the flow repeats.

Cost of the spares
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``f532723``)
     - Base (``dec0fd2``)
     - Base without spares (trial)
   * - synthesized cells
     - 27,094
     - 27,159
     - 27,159
   * - placed cells, taps and fill aside
     - 35,487
     - 37,999
     - 35,407
   * - of which spares and their ties
     - 0
     - 544
     - 0
   * - of which clock buffers
     - 598
     - 1,319
     - 517
   * - of which hold buffers
     - 1,696
     - 2,847
     - 1,580
   * - standard-cell area of the final layout (um2, sign-off's figure)
     - 6,245
     - 6,493
     -
   * - standard-cell area at placement, taps in, fill out (um2)
     - 6,386
     - 6,417
     -
   * - utilization at placement over the L core (63,441 um2)
     - 49.9%
     - 50.0%
     -
   * - setup slack, worst mode and corner (func SS, ps)
     - +53.1
     - +22.3
     - +81.6 (flow)
   * - hold slack, worst mode and corner (func FF, ps)
     - +6.3
     - +0.2
     - +8.8 (flow)
   * - power on the workload, typical corner (mW)
     - 140.9
     - 142.3
     -
   * - static drop VDD, VSS
     - 0.74%, 1.63%
     - 0.74%, 1.67%
     -

Slack and power of release 1.0 and of the base are the sign-off command's; the trial's slack is
the flow's final timing, which read within 1.2 ps of sign-off's on the base (setup +21.1 against
+22.3 ps, hold +0.2 against +0.18 ps). Utilization is the one
definition of the specification (Area and utilization), applied to both placed DEFs by
``make check-utilization``.

The spares themselves cost 544 cells and 59 um2, 0.9% of the standard-cell area, and took
utilization at placement from 49.9% to 50.0%. The final layout's cell area grew by 248 um2, most
of it in the clock and hold buffers below. The timing moved far more, but not because of the spares' load or
room. The trial built the base's netlist with ``SPARE_GROUPS=0`` in a scratch folder, and the
clock tree there has 517 buffers against 1,319 with the spares, 418 leaf buffers against 842. The
tree builder forms its leaf clusters afresh from the legalized placement, and the spares moved
cells by a few sites across the die. With the larger tree the tree's own latency estimate grew
from 342-409 ps to 384-446 ps at the slow corner, the SRAMs' hold at their inputs took 270 cells in place of 1,
and the pixel inputs 1,926 in place of 1,441, because their 0 ps input delay counts from a later
mean arrival. Release 1.0 itself had 598 clock buffers, and in the closure work one port cell's
difference gave 598 and 1,105. A trial with the leaf clusters bounded (24 sinks within 40 um)
built 1,226 and 1,231 buffers with and without the spares, and its global route ended 34 edges
over the reserve, so it was not kept.

The worst setup path of the base is the vector input's ``vin_tvalid`` into
``u_vector_in.beat_data[1]``, an input budget of 450 ps, and the worst hold path is ``scan_in[15]``
into a scan input at the fast corner. Hold at the fast corner is met by 0.2 ps, against 6.3 ps in
release 1.0. It is positive in every mode and at every corner, and the run repeats exactly, but
there is no margin left. The routed hold repair aims at 1 ps at the fast corner, and the slew
repair and fill that follow it leave 0.2 ps on this layout.

Open
----

- The clock tree's size follows small placement changes (517 to 1,319 buffers here), and with it
  the hold buffers and the slack. No setting tried steadies it.
- Hold at the fast corner is met by 0.2 ps on the base and by 0.07 ps on the change. A scratch
  trial of the base with the routed hold repair aimed at 3 ps in place of 1 (``ECO_HOLD_MARGIN=3``)
  added 1,102 hold cells in that stage, against 884, and ended at -0.4 ps of hold at the fast
  corner and +8.7 ps of setup by the flow, so it was not kept: the slew repair and fill after the
  hold repair move the same few port paths. A last hold pass at the fast corner alone, after the
  slew repair, is the next thing to try.
