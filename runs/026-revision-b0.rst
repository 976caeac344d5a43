Revision B0 of the 4K 240 Hz product
====================================

Revision B0 lays out the change's function again with a clock gate at every SRAM and the designed
tree, on the 1.0 GHz outline, pins, grid and spare plan (Echidna-ME specification, Revision B0 of
the 4K 240 Hz product). This record follows rows 077 to 087 of ``runs.csv``. Figures before the
whole run are the flow's own final timing and clock reports at SS unless a corner is named.

Netlist (row 077)
-----------------

``make synth-b0`` gives 26,563 cells with the 20 macros (9,784 registers, 4,764 um2 of standard
cells) and 59 clock gates, the design's 39 and one in each SRAM wrapper, against A1's 26,482. The
equivalence job proves it against the RTL (``make equivalence-synth-b0``: ``Verdict: EQUIVALENT``,
20 boxes compared at their pins). The released netlists are untouched:

::

    $ make compare-netlists
    build/synth/echidna_me.v: OK
    build/synth_base/echidna_me.v: OK
    build/synth_m16/echidna_me.v: OK
    PASS netlists of the design, the base and the derivative as released in 1.4

Placement and routing
---------------------

Global placement puts the match unit at the east end of the middle band, as in the grade: half of
its 2,300 cells lie east of x = 181 um and between y = 85 and 126 um (grade 176 um, 83 to 128 um),
and 8 of them in the column at x = 200 to 220 um where the arms meet (grade 18, the derivative
203). Global placement leaves four cells of the match unit's logic up to 12 um inside the notch's
corner, beyond the 10 um that the floorplan rules allow at global placement, so B0's rules
are checked on the detailed placement as the derivative's are. Global routing reads 8 to 18 gcell
edges over the reserve in every trial, within the limit of 30, with free tracks on each, and the
router ends clean.

SRAM leads (rows 078 to 086)
----------------------------

The first layout took the derivative's tree settings. Its leads at the tree stage ran from -59.9
to 76.8 ps and routed from 14.0 to 126.9 ps: the east vector store SRAMs found no early enough tree
net within reach, and the banks' routed leads came out 11 to 35 ps above their tree-stage leads.
Offsets measured on that layout (row 079) moved the banks' taps from the upper tree nets to leaf
nets, and the routed registers then arrived 18 ps earlier (mean 434.3 against 452.0 ps), so every
lead fell short. A half step back (row 080) put the taps on the upper nets again and the registers
back at 452.3 ps.

The cause was the tap wires themselves. Up to twelve wires of 20 to 110 um hung on each of the two
upper tree nets that feed every register, and the extracted wires slow those nets, and every
register below them, by far more than the placement estimate prices them. A buffer of its own beside
the tree net's driver now drives each gated SRAM's tap wire (``SRAM_TAP_BUFFER``), so the tree net
sees one short stub. With it (row 081) the routed register skew fell from 57.5 to 29.4 ps, the
registers' routed arrival no longer moved with the taps, and the banks' offsets fell to 2 to 10 ps.
The vector store then needed taps 260 um and more away, on the level-2 and level-3 tree nets, which
a ``BUFx4`` over such a wire and the netlist's ``ICGx1`` in RVT could not bring in on time (leads of
-21 to 47 ps at the tree stage with a 300 um reach, row 082). A ``BUFx12`` tap buffer and the gates
sized to ``ICGx4`` in LVT (``SRAM_GATE_CELL``, row 083) brought three of them within 10 ps of the
aim at the tree stage.

.. list-table::
   :header-rows: 1

   * - Row
     - Change
     - Routed leads (ps)
     - Misses
     - Setup SS, hold FF (ps)
   * - 078
     - derivative's tree settings
     - 14.0 to 126.9
     - 14
     - +14.4, +8.2
   * - 079
     - offsets of row 078
     - 28.5 to 59.9
     - 16
     - +6.4, +9.0
   * - 080
     - half a step of the miss
     - 55.0 to 98.4
     - 13
     - -10.4, +8.2
   * - 081
     - ``BUFx4`` tap buffers, no offsets
     - -9.3 to 83.3
     - 6
     - +47.7, +8.9
   * - 082
     - reach 300 um for every SRAM
     - -10.9 to 89.7
     - 8
     - +46.7, +11.2
   * - 083
     - ``BUFx12`` tap buffers, ``ICGx4`` gates in LVT
     - 32.2 to 94.1
     - 16
     - +13.1, +9.2
   * - 084
     - offsets of row 083
     - 40.2 to 85.9
     - 6
     - +40.0, +7.9
   * - 085
     - half a step of the miss, reach 360 um
     - 55.5 to 84.3
     - 0
     - +39.7, +8.0
   * - 086
     - half a step, no ``BUFx2`` or ``BUFx3`` in RVT at the SRAM pins
     - 51.0 to 83.4
     - 1
     - +32.6, +8.3

Row 085 met 70 ps within 15 ps on all 20 SRAMs, but the trim of two SRAM buffers had taken a
``BUFx2`` and a ``BUFx3`` in RVT, which drove their clock pins at 76.3 and 61.5 ps at TT, over the
60 ps limit. Without those cells (row 086) the worst clock-pin slew at TT is 52.2 ps and 19 SRAMs lie
within 15 ps of 70 ps routed. The 20th, vector store SRAM 3 at the east end of the row, reads
51.0 ps: its earliest reachable tree net is the level-2 net 333 um away, which gives 47.1 ps at the
tree stage through the stronger gate and tap buffer, and no cell choice makes up the rest. That is
a **miss by 4 ps**, left as it is. Its 64 inputs' hold at FF is met by the hold repair.

``flow/sram_lead_offsets_b0.txt`` holds the offsets of row 086, written by ``scripts/lead_offsets.py``
from rows 083 to 085. Every SRAM of row 086, the layout that B0 takes:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Tap net
     - Distance (um)
     - Aim at the tree stage (ps)
     - Lead at the tree stage (ps)
     - Routed lead at SS (ps)
     - Clock-pin slew at TT (ps)
   * - previous-frame bank 0
     - ``clknet_3_0__f_clk``
     - 64
     - 50.6
     - 48.9
     - 62.3
     - 41.5
   * - previous-frame bank 1
     - ``clknet_3_0__f_clk``
     - 61
     - 60.9
     - 66.7
     - 76.7
     - 24.4
   * - previous-frame bank 2
     - ``clknet_3_0__f_clk``
     - 95
     - 53.4
     - 59.0
     - 71.7
     - 24.5
   * - previous-frame bank 3
     - ``clknet_3_0__f_clk``
     - 111
     - 56.9
     - 57.8
     - 72.5
     - 28.4
   * - previous-frame bank 4
     - ``clknet_3_1__f_clk``
     - 92
     - 55.6
     - 55.1
     - 66.5
     - 24.5
   * - previous-frame bank 5
     - ``clknet_3_1__f_clk``
     - 76
     - 60.6
     - 59.9
     - 69.0
     - 24.4
   * - previous-frame bank 6
     - ``clknet_3_1__f_clk``
     - 96
     - 55.2
     - 54.7
     - 65.3
     - 24.2
   * - previous-frame bank 7
     - ``clknet_3_1__f_clk``
     - 112
     - 51.8
     - 50.9
     - 62.5
     - 24.3
   * - next-frame bank 0
     - ``clknet_3_0__f_clk``
     - 25
     - 51.8
     - 53.2
     - 67.6
     - 52.2
   * - next-frame bank 1
     - ``clknet_3_0__f_clk``
     - 22
     - 58.8
     - 57.7
     - 69.8
     - 41.7
   * - next-frame bank 2
     - ``clknet_3_0__f_clk``
     - 56
     - 55.4
     - 50.7
     - 64.5
     - 41.4
   * - next-frame bank 3
     - ``clknet_3_1__f_clk``
     - 58
     - 57.0
     - 63.3
     - 73.3
     - 24.5
   * - next-frame bank 4
     - ``clknet_3_1__f_clk``
     - 24
     - 55.0
     - 51.2
     - 64.9
     - 41.4
   * - next-frame bank 5
     - ``clknet_3_1__f_clk``
     - 8
     - 55.2
     - 55.8
     - 67.5
     - 41.7
   * - next-frame bank 6
     - ``clknet_3_1__f_clk``
     - 28
     - 54.1
     - 51.5
     - 64.2
     - 41.5
   * - next-frame bank 7
     - ``clknet_3_1__f_clk``
     - 44
     - 52.2
     - 48.0
     - 59.8
     - 41.6
   * - vector store 0
     - ``clknet_1_0_0_clk``
     - 268
     - 83.1
     - 90.7
     - 83.4
     - 24.5
   * - vector store 1
     - ``clknet_1_0_0_clk``
     - 284
     - 70.5
     - 62.9
     - 59.7
     - 41.9
   * - vector store 2
     - ``clknet_1_0_0_clk``
     - 317
     - 82.6
     - 58.2
     - 64.9
     - 18.8
   * - vector store 3
     - ``clknet_1_0_0_clk``
     - 333
     - 85.1
     - 47.1
     - 51.0
     - 19.4

Clock tree, hold and timing (row 086)
-------------------------------------

The tree below the root reads 352.0 ps of mean insertion at SS, and the delay line (one
``HB3xp67``) brings it to 435.0 ps against the 440 ps target. The routed mean is 428.0 ps in the
flow's clock report, with 27.9 ps of register skew. The block has 694 clock buffers: 653 in the
tree, the delay line's cell, 20 SRAM buffers and 20 tap buffers, with 20 SRAM gates, against A1's
1,319.

Hold cells by input kind (``make hold-buffers``, A1 on release 1.4's layout of the change):

.. list-table::
   :header-rows: 1

   * - Inputs
     - A1
     - B0
   * - pixel
     - 1,926, and 1,028 delay cells at the ports
     - 1,928, none at the ports
   * - vector
     - 25
     - 7
   * - SRAM
     - 270
     - 159
   * - scan shift, register to register
     - 314, 312
     - 100, 99
   * - all hold buffers
     - 2,847
     - 2,293

The SRAM inputs' cells sit on the inputs of the SRAMs whose lead at FF falls short of their 50 ps
input hold (routed leads at FF 24.9 to 51.2 ps). The flow's final timing reads setup +32.6 ps at
SS and hold +8.3 ps at FF. SLVT is 2.6% of the routed cells and LVT 9.6%
(``make check-slvt``). Utilization is 49.9% over the L core.

Fetch-path slack (``make fetch-slack LAYOUT=b0``) is 147.1 ps at worst on the fetch stages
(next-frame bank 0, address), 137.5 ps on the write data (next-frame bank 7) and 468.3 ps on the
gate enables (previous-frame bank 0). The vector store's SRAMs read 311.7 ps at worst, on the read
into their registers. The same table was made as a report for the released layouts: write data
reads 202.1 ps at worst on A1, 134.4 ps on the grade and 153.9 ps on the derivative, and the
derivative's gate enables 387.3 ps.

Own checks on the routed layout, all PASS: fetch latency 4 cycles from all 16 banks, loop 10
cycles in all 1,282 pairs, reset from X, scan shift on 16 chains of 611 to 612 flops, the floorplan
rules on the detailed placement, spares within 102.5 um of every logic cell, the SRAM gate
structure and, from the sign-off run's activity, one clock edge per enabled cycle at every SRAM
(0.933 a cycle for a bank, 0.053 to 0.070 for a vector store SRAM).

Sign-off (row 087)
------------------

Whole run ``signoff run signoff/echidna_me_b0.toml --record`` at ``44b8441``, on the layout that a
rebuild from the committed offsets file had reproduced byte for byte:

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       12 of 12 items passed
    figures: bench_cycles_per_block=20 synth_cells=26543 ... power_mw=127.29 period_ns=1
             setup_slack_ns=0.033245 hold_slack_ns=0.007958 ... mblocks_per_s=50
    SIGNOFF PASS echidna_me_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup is +33.2 ps at SS and hold +8.0 ps at FF. The twelve bench runs pass on the RTL and on the
synthesized and routed netlists, with 99.8% of lines, 99.5% of branches, and mutants at 27 of 30
and 19 of 20. Throughput is 20.00 cycles a block, 50.0 M blocks/s. The static drop reads 0.71% on
VDD and 1.64% on VSS (A1 0.74% and 1.67%).

Power on the workload at TT, against A1's whole run of release 1.4 (mW):

.. list-table::
   :header-rows: 1

   * - Item
     - A1
     - B0
   * - workload, sign-off figure
     - 142.3
     - 127.3 (target at most 130, estimate 127)
   * - SRAMs, with the limits' 54 mW
     - 116.2
     - 102.4
   * - SRAM clock pins (the macros' internal power)
     - 54.0
     - 41.0
   * - cells
     - 26.1
     - 24.9
   * - 20 gates, 20 SRAM buffers and 20 tap buffers
     -
     - 0.51

.. list-table:: Each SRAM on the workload at TT, from the instance tables (mW, before the limits' 3.0 or 1.5 mW a macro)
   :header-rows: 1

   * - Macro
     - A1, internal (clock pin)
     - A1, total
     - B0, internal (clock pin)
     - B0, total
   * - vector store 0
     - 2.69
     - 2.82
     - 0.16
     - 0.28
   * - vector store 1
     - 2.69
     - 2.82
     - 0.14
     - 0.27
   * - vector store 2
     - 2.69
     - 2.82
     - 0.14
     - 0.27
   * - vector store 3
     - 2.69
     - 2.83
     - 0.19
     - 0.32
   * - previous-frame bank 0
     - 2.70
     - 3.29
     - 2.52
     - 3.07
   * - previous-frame bank 1
     - 2.70
     - 3.25
     - 2.52
     - 3.04
   * - previous-frame bank 2
     - 2.70
     - 3.16
     - 2.52
     - 2.95
   * - previous-frame bank 3
     - 2.70
     - 3.13
     - 2.52
     - 2.92
   * - previous-frame bank 4
     - 2.70
     - 3.05
     - 2.52
     - 2.85
   * - previous-frame bank 5
     - 2.70
     - 3.06
     - 2.52
     - 2.85
   * - previous-frame bank 6
     - 2.70
     - 3.10
     - 2.52
     - 2.89
   * - previous-frame bank 7
     - 2.70
     - 3.11
     - 2.52
     - 2.91
   * - next-frame bank 0
     - 2.70
     - 3.41
     - 2.52
     - 3.14
   * - next-frame bank 1
     - 2.70
     - 3.38
     - 2.52
     - 3.11
   * - next-frame bank 2
     - 2.70
     - 3.28
     - 2.52
     - 3.03
   * - next-frame bank 3
     - 2.70
     - 3.25
     - 2.52
     - 3.00
   * - next-frame bank 4
     - 2.70
     - 3.14
     - 2.52
     - 2.90
   * - next-frame bank 5
     - 2.70
     - 3.16
     - 2.52
     - 2.90
   * - next-frame bank 6
     - 2.70
     - 3.05
     - 2.52
     - 2.83
   * - next-frame bank 7
     - 2.70
     - 3.05
     - 2.52
     - 2.83

A bank is enabled 18.7 cycles in 20 on the workload, so its clock pin falls only from 2.70 to
2.52 mW. A vector store SRAM is enabled 1.1 to 1.4 cycles in 20 and falls from 2.82 to about
0.3 mW. The 1.0 GHz trial of release 1.4 (126.7 mW) is met within 0.6 mW.

Hand-off and released layouts
-----------------------------

``make handoff LAYOUT=b0``: check PASS, models' clock-to-output and minimum period 749.6 and
943.1 ps at SS. ``make compare-pins`` against release 1.0's abstract: ``PASS pins 1205 pins and the
outline equal, in the same order``. With B0's flow in place, the four released layouts rebuilt in
the working build read:

::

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

The grade and the derivative were rebuilt from the tree stage with the final tree script; the base
and the change kept every stage's stamp. With release 1.3's derivative in place of release 1.4's
the comparison fails (``FAIL release base, change, 1.2 GHz grade or derivative differs``).

Not checked, or left open
-------------------------

* Vector store SRAM 3 leads by 51.0 ps routed, 4 ps short of the band, for want of an earlier
  tree net within 360 um.
* The offsets hold for this placement and tree. A change upstream of the tree stage needs them
  measured again (``scripts/lead_offsets.py``), which the stage does not detect.
* The tap buffers and the gates' size are layout choices. The gate check accepts any ``ICG`` cell
  as an SRAM's gate, and the equivalence job proves the synthesized netlist, not the routed one.
* The edge check's per-block columns counted 40-cycle blocks, the derivative's, for B0 too in the
  checks of this record. Its per-cycle figures and its result do not depend on them, and since
  ``1c9f5c6`` B0's report counts its own 20-cycle blocks (``EDGES_BLOCK``).
* The worst setup path is a ``vin_tvalid`` input path with hold cells on it, as in the grade.
* DRC on sampled windows, SRAMs as black boxes for DRC and LVS, and typical-only SRAM timing, as
  for the released layouts.
