Metal-only change of the vertical update step
=============================================

The change of U[6] and U[7] from (0, +-2) to (0, +-3) was made on the base layout of commit
``dec0fd2`` by ``make layout LAYOUT=eco``: the stage ``flow/eco_change.tcl`` read the base's final
database, applied the change list ``flow/eco/vertical_update_step.txt`` (12 spares, 28 nets),
destroyed the wires of the touched nets and routed them again, incrementally in global and then
in detailed routing. The whole stage, with GDS, extraction and the final timing of both modes at
three corners, took 67 s. The router ended with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

Nets and spares
---------------

Each of the four updates took the inverter, XNOR2 and NOR2 of the spare group beside its step
logic. The stage's report (``reports/eco_change.rpt``) and ``make check-spares LAYOUT=eco``:

.. list-table::
   :header-rows: 1

   * - Update
     - Pick flops
     - Group used
   * - ``update_left_first``
     - ``current_picks[2:0]``
     - ``spare_04``
   * - ``update_left_second``
     - ``current_picks[5:3]``
     - ``spare_05``
   * - ``update_upper_first``
     - ``current_picks[8:6]``
     - ``spare_06``
   * - ``update_upper_second``
     - ``current_picks[11:9]``
     - ``spare_07``

The 28 nets touched are the eight step nets ``update_dy_*[0]`` and ``update_dy_*[1]``, which get a
spare as their new driver, the twelve pick flops' QN nets, which gain spare loads, the four groups'
tie nets, which lose them, and four new nets between each XNOR2 and its NOR2. 24 of them had wires
and were routed again; the new nets were routed for the first time. The old drivers of the step
nets stay in place with their outputs open. The sign-off command's frozen check counted the same
28 nets as rerouted and nothing else changed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
         base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 28

.. list-table:: Spares after the change (``make check-spares LAYOUT=eco``)
   :header-rows: 1

   * - Kind
     - Used
     - Free
   * - ``inv1``, ``nor2``, ``xnor2``
     - 4 each
     - 28 each
   * - the 13 other kinds
     - 0
     - 32 each
   * - all
     - 12
     - 500

No buffer for slew or hold was needed. The changed paths are short (pick flop, two gates, the
adder input), and the flow's final slew and capacitance reports on the changed layout are empty.

Timing of the changed paths
---------------------------

``make eco-paths`` on each layout reads the worst path through every changed step net, setup at
the slow corner and hold at the fast one, with each layout's own extracted parasitics. All end at
the update registers.

.. list-table:: Slack in ps through the step nets, base to change
   :header-rows: 1

   * - Net
     - Setup SS, base
     - Setup SS, change
     - Hold FF, base
     - Hold FF, change
   * - ``update_dy_left_first[0]``
     - 264.9
     - 258.6
     - 56.1
     - 59.6
   * - ``update_dy_left_first[1]``
     - 257.8
     - 210.2
     - 67.0
     - 72.1
   * - ``update_dy_left_second[0]``
     - 261.5
     - 274.5
     - 50.4
     - 54.4
   * - ``update_dy_left_second[1]``
     - 274.3
     - 259.2
     - 69.7
     - 71.3
   * - ``update_dy_upper_first[0]``
     - 227.7
     - 223.4
     - 49.7
     - 58.6
   * - ``update_dy_upper_first[1]``
     - 200.2
     - 229.5
     - 64.5
     - 68.5
   * - ``update_dy_upper_second[0]``
     - 220.9
     - 246.9
     - 54.4
     - 46.5
   * - ``update_dy_upper_second[1]``
     - 262.8
     - 199.6
     - 46.9
     - 56.3

The worst of these is 199.6 ps of setup, so the change was met in metal at the first attempt. The
adders of the update sit after the step nets, and the step nets still settle early because the
pick flops load at the start of the block. Over the whole design the flow's final timing moved
from setup +21.1 to +22.0 ps and hold at the fast corner from +0.2 to +0.1 ps, because the router
also moves neighbours of the rerouted nets.

Mask layers
-----------

``make check-layers`` compares the change's GDS with the base's, layer by layer (flat shape counts
and XOR area, 46 layers; a layer whose cells and placements are the same in both files is the
same without flattening):

.. code-block:: text

   PASS layers 46 layers, 11 differ and may (M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5)

.. list-table:: Layers that differ
   :header-rows: 1

   * - Layer
     - Shapes, base
     - Shapes, change
     - XOR (um2)
   * - M1 (19/0)
     - 1,101,205
     - 1,101,211
     - 0.0000
   * - V1 (21/0)
     - 4,082,947
     - 4,082,953
     - 0.0408
   * - M2 (20/0)
     - 588,514
     - 588,559
     - 1.0133
   * - V2 (25/0)
     - 321,130
     - 321,154
     - 0.0603
   * - M3 (30/0)
     - 536,904
     - 537,012
     - 2.7336
   * - V3 (35/0)
     - 173,237
     - 173,280
     - 0.0359
   * - M4 (40/0)
     - 313,386
     - 313,471
     - 1.8308
   * - V4 (45/0)
     - 195,050
     - 195,060
     - 0.0104
   * - M5 (50/0)
     - 252,047
     - 252,082
     - 1.4965
   * - V5 (55/0)
     - 57,066
     - 57,074
     - 0.0061
   * - M6 (60/0)
     - 109,974
     - 109,986
     - 0.2670

Well, fin, gate, gate cut, active, select, LIG, LISD, V0 and SDT are the same, as are V6 to V8,
M7 to M9, LVT, the boundary and every pin and label layer: a new mask set needs only M1 to M6 and V1 to V5. On M1 the
shape count grew by six while the XOR area is zero, because the new M1 pieces lie inside existing
metal of the cells' pins.

The layer check was seen to fail on a copy of the base GDS with one 0.5 x 0.2 um box added on the
active layer (``11/0 Active drawing (shapes 403268 and 403269, XOR 0.0640 um2)``), on a copy with
one NAND2 moved, and on this pair with no layer allowed to differ.

Sign-off
--------

The whole run of the changed layout (``signoff run signoff/echidna_me.toml -j 5 --record`` on
commit ``dec0fd2``) passed, with the equivalence of the changed netlist to the resynthesized RTL,
the RTL check and the frozen check against the base's final DEF:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
           9784 of 9784 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed
           9784 of 9784 registers' next states proved equal to the RTL
   PASS  frozen       4 of 4 items passed, 435 s
   PASS  slack        36 of 36 items passed, 549 s
           setup/func/SS 0.022837 ns, vin_tvalid to u_vector_in.beat_data[1]$_DFFE_PP_/D
           hold/func/FF 7.3e-05 ns, scan_in[15] to u_sequencer.block_cycle[9]$_DFF_P_/SI
   PASS  ir           2 of 2 items passed, 2313 s
           drop/VDD 0.74 %, drop/VSS 1.6666 % (at most 2)
   PASS  drc          3 of 3 items passed, 3838 s
   PASS  faults       10 of 10 items passed, 72 s
   SIGNOFF PASS echidna_me: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's own checks passed on the changed layout (``make LAYOUT=eco -k check-targets
check-scan check-spares check-layers fetch-slack`` with the routed netlist): fetch latency 4 cycles
from all 16 banks and loop 10 cycles on the changed RTL, SLVT 0%, utilization 50.0%, the reset,
scan shift through the 16 chains, the spares (12 in use as the change list says) and the layers.
The fetch-path slack table was remade from this layout (worst 207.3 ps, previous-frame bank 1).

The worst hold path of the whole design, 0.07 ps at the fast corner, is not a changed path. It
runs from the scan input port ``scan_in[15]`` into a scan input and reads 0.18 ps on the base.
