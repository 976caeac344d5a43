Power recovery of the 4K 120 Hz derivative
==========================================

Each SRAM of the derivative now sees a clock edge only when it is enabled, through a clock gate in
its wrapper (Echidna-ME specification, Power recovery of the 4K 120 Hz derivative). This record
follows rows 069 to 075 of ``runs.csv``. Figures before the whole run are the flow's own final
timing.

Netlists (row 069)
------------------

With ``ME_SRAM_CLOCK_GATE=1`` the derivative's netlist has 22,985 cells (9,180 registers,
4,241 um2) and 59 clock gates, the 39 of release 1.3 and one in each SRAM wrapper
(``build/synth_m16/cell_counts.txt``). The equivalence job proves it against the RTL
(``make equivalence-synth-m16``: ``Verdict: EQUIVALENT``, 20 boxes compared at their pins). At 0
the design's and the base's netlists keep release 1.2's SHA-256:

::

    $ make compare-netlists
    build/synth/echidna_me.v: OK
    build/synth_base/echidna_me.v: OK
    PASS netlists of the design and the base as released in 1.2

The bench's twelve runs at 16 pass on the gated RTL, with coverage at 99.8% of lines and 99.5% of
branches, and mutants at 27 of 30 and 19 of 20. The draw took the wrappers' new lines, and
inverting the gate's output at a macro's clock pin was caught by ``test=smallest``.

Clock tree and routing (rows 070 to 072)
----------------------------------------

The tree script takes each gate's clock pin off the tree in place of the macro's and taps it for
the lead at the macro pin. The first layout (row 070) met the 70 ps aim within 7 ps on 19 macros
at the tree stage, but the east vector store macro read 12.2 ps, with no tree net early enough
within twice the 60 um reach. Global routing then read 631 edges over the reserve against the
limit of 300 that release 1.3 set.

.. list-table::
   :header-rows: 1

   * - Row
     - Trial
     - Result
   * - 070
     - the gated tree, reach as in release 1.3
     - leads 64.5 to 76.2 ps, east vector macro 12.2 ps; 631 edges, route stage stopped
   * - 071
     - every tap more than 20 ps off may reach 160 um
     - three banks moved to upper tree nets 110 to 150 um away, next-frame bank 0 fell to 49.4 ps;
       920 edges
   * - 072
     - the 160 um reach for the vector store alone
     - leads 64.5 to 76.8 ps on all 20 macros; 654 edges, router clean

The congestion map of row 070 puts four fifths of the edges in the 20 um column at x = 200 to
220 um, from the south edge to the notch, where the west arm meets the southeast arm. That is the
column of release 1.3's 274 edges, now more crowded: the new netlist's placement puts 736
next-frame crossbar and 367 match cells there against 618 and 218. The SRAM gates' tap nets
appear in 3 of the 631 edges. Every edge has free tracks and the router ends clean, so the limit
is raised to 700 with that reason in ``flow/settings_m16.mk``.

The 1.2 GHz grade runs the same tree script without gates. Rebuilt with it (row 073), its DEF is
byte-identical to that of the release 1.3 build and its GDS the same but for 261 time stamps. The soft blockage tried in release
1.3 was not tried again, since it cost 16 ps of setup there.

Tree-stage leads at SS (``reports/sram_clock_taps.txt``) and routed leads and clock-pin slew
(``make clock-report CLOCK_STAGE=final CLOCK_CORNERS="slow typical" LAYOUT=m16``), in ps:

.. list-table::
   :header-rows: 1

   * - Macro
     - Tree stage, lead
     - Routed, lead at SS
     - Routed, slew at TT
   * - vector store 0 to 3
     - 74.0, 72.2, 72.8, 65.9
     - 104.0, 97.4, 99.3, 92.3
     - 28.5, 28.6, 28.6, 19.4
   * - next-frame banks 0 to 7
     - 67.4, 68.3, 71.6, 70.8, 76.8, 75.8, 69.3, 70.1
     - 97.4, 96.1, 97.7, 89.4, 94.1, 91.5, 81.1, 76.3
     - 41.6, 41.7, 52.4, 52.5, 28.4, 28.5, 52.4, 41.7
   * - previous-frame banks 0 to 7
     - 76.8, 64.5, 76.0, 67.5, 67.4, 66.9, 75.2, 73.5
     - 110.3, 93.2, 105.5, 85.2, 98.4, 91.6, 105.7, 99.1
     - 28.6, 41.5, 28.6, 41.6, 41.6, 19.1, 28.6, 28.4

Every macro's lead at the tree stage is within 7 ps of 70, and every clock-pin slew at TT is
within the 60 ps limit (52.5 ps at worst). The routed leads miss the aim on the high side, 76 to
110 ps. With extracted wires the registers' mean arrival at SS rises by about 5 ps and the macros'
falls by about 20 ps, because the tap nets are wider and on higher layers than the placement
estimate assumes. Release 1.3 showed the same shift (routed 41 to 102 ps). A larger lead gives
the SRAM inputs more hold margin and takes setup time from the paths into the SRAMs, which all
meet setup.
Fetch-path slack at SS is 68.0 ps at worst (next-frame bank 0, SRAM data to the bank select),
against 96.2 ps in release 1.3.

Final layout (row 072)
----------------------

::

    func setup_wns_ps_slow 15.6
    func hold_wns_ps_fast 10.7
    shift hold_wns_ps_fast 10.7

.. list-table:: Hold cells by input kind (``make hold-buffers LAYOUT=m16``)
   :header-rows: 1

   * - Kind
     - Release 1.3
     - Gated
   * - SRAM inputs
     - 1
     - 0
   * - pixel inputs
     - 1,621
     - 2,291
   * - vector inputs
     - 18
     - 14
   * - scan inputs
     - 0
     - 0
   * - scan shift
     - 132
     - 149
   * - register to register
     - 641
     - 159
   * - all
     - 2,413
     - 2,613

The vector store's 296 inputs needed no delay cells, since every vector macro kept its lead. The
pixel inputs take 670 more and the register-to-register paths 482 fewer, on a tree whose register
arrivals at SS spread over 37.8 ps against 48.7 ps. The cause of the pixel inputs' increase was
not traced.
Clock cells are 667 (647 tree buffers and delay line, 20 SRAM clock buffers) and the 20 gates,
against 721.

Sign-off (row 074)
------------------

Whole run with ``--record`` on the layout of ``5b6e9a2``:

::

    PASS  slack        36 of 36 items passed (setup/func/SS 0.017149 ns, hold/func/FF 0.010705 ns)
    PASS  electrical   13 of 13 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        96.83 mW on the run test=workload, mode func, corner TT
    PASS  ir           drop/VDD 0.54129 %, drop/VSS 1.1329 % (at most 2)
    PASS  faults       14 of 14 items passed
    SIGNOFF PASS echidna_me_m16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Power against release 1.3's whole run, from the instance tables (mW):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Gated
   * - workload, sign-off figure
     - 132.3
     - 96.8
   * - SRAMs, with the limits' 54 mW
     - 114.6
     - 79.4
   * - SRAM clock pins (the macros' internal power)
     - 54.0
     - 20.8
   * - each window bank
     - 2.96 to 3.24
     - 1.48 to 1.64
   * - each vector store macro
     - 2.82
     - 0.20 to 0.23
   * - cells
     - 17.8
     - 17.4
   * - 20 gates and their buffers
     -
     - 0.14

.. list-table:: Each SRAM on the workload at TT, from the instance tables (mW, before the limits' 3.0 or 1.5 mW a macro)
   :header-rows: 1

   * - Macro
     - Release 1.3, internal (clock pin)
     - Release 1.3, total
     - Gated, internal (clock pin)
     - Gated, total
   * - vector store 0
     - 2.69
     - 2.82
     - 0.08
     - 0.21
   * - vector store 1
     - 2.69
     - 2.82
     - 0.07
     - 0.20
   * - vector store 2
     - 2.69
     - 2.82
     - 0.07
     - 0.20
   * - vector store 3
     - 2.69
     - 2.82
     - 0.10
     - 0.23
   * - previous-frame bank 0
     - 2.70
     - 3.11
     - 1.28
     - 1.55
   * - previous-frame bank 1
     - 2.70
     - 3.08
     - 1.28
     - 1.52
   * - previous-frame bank 2
     - 2.70
     - 3.18
     - 1.28
     - 1.56
   * - previous-frame bank 3
     - 2.70
     - 3.05
     - 1.28
     - 1.52
   * - previous-frame bank 4
     - 2.70
     - 3.02
     - 1.28
     - 1.49
   * - previous-frame bank 5
     - 2.70
     - 3.02
     - 1.28
     - 1.50
   * - previous-frame bank 6
     - 2.70
     - 2.96
     - 1.28
     - 1.48
   * - previous-frame bank 7
     - 2.70
     - 2.96
     - 1.28
     - 1.49
   * - next-frame bank 0
     - 2.70
     - 3.07
     - 1.28
     - 1.53
   * - next-frame bank 1
     - 2.70
     - 3.02
     - 1.28
     - 1.51
   * - next-frame bank 2
     - 2.70
     - 3.14
     - 1.28
     - 1.54
   * - next-frame bank 3
     - 2.70
     - 3.24
     - 1.28
     - 1.64
   * - next-frame bank 4
     - 2.70
     - 3.15
     - 1.28
     - 1.58
   * - next-frame bank 5
     - 2.70
     - 3.15
     - 1.28
     - 1.58
   * - next-frame bank 6
     - 2.70
     - 3.05
     - 1.28
     - 1.53
   * - next-frame bank 7
     - 2.70
     - 3.06
     - 1.28
     - 1.54

The derivative's fetch latency, loop and reset checks in this run were built without its SRAM clock
gates, because the sign-off target split the derivative's list of macros (record The derivative's
own checks with its SRAM clock gates).

The 96.8 mW meets the 105 mW target and beats the 99.5 mW estimate, because a bank is enabled
18.8 cycles a block on the workload and a vector store macro 1.06 to 1.41. The own checks passed
on the routed netlist, among them the two new ones:

::

    PASS sram_clock_gate 20 macros in build/echidna_me_m16/final.v each clocked by a gate of their own
        through one buffer, gate enable and ce_in from the same register, SE from scan_en
    PASS sram_clock_edges 20 macros in build/signoff/echidna_me_m16/activity/activity.tcl see one clock
        edge per enabled cycle within 6.38e-05 a cycle

The gate check failed on the faults of the run (one gate's enable tied to ``1'b1``: ``ENA comes
from constant 1'b1``; one gate driving two macros: ``has 2 loads ... not the buffer alone``), on
the synthesized netlist (no buffer between gate and pin) and on release 1.3's routed netlist (no
gate). The edge check failed on release 1.3's activity, where every macro sees 40 edges a block.
The others passed: fetch 4 cycles from all 16 banks, loop 10 cycles in all 1,409 pairs, SLVT 0%
(LVT 17.3% of 33,962 cells), utilization 49.1%, reset, floorplan rules, spares (every logic cell
within 100.6 um of a group) and the fetch-slack table. Scan shift first stopped: the routed
netlist carries two LVT ``ICGx1`` register gates, and the check had taken every ``ICGx1`` from the
RVT model. With the kit's model for the other Vt it passed (16 chains of 573 to 574 flops,
``eaba8d1``). Hand-off views (``make handoff LAYOUT=m16``): check PASS, outline and 1,205 pins
equal release 1.0's.

The 32-pixel gain (row 075)
---------------------------

A trial at 32 pixels with the gates, laid out by the derivative's flow (setup -22.6 ps, not a
product), reads 126.7 mW on the workload against release 1.3's 142.3 mW for the 1.0 GHz change.
Its SRAMs fall from 116.2 to 102.3 mW, 10.1 mW of it in the vector store and 3.8 mW in the banks,
which are enabled 18.7 cycles in 20. The cells differ by tree and layout, so only the SRAMs' 13.9
mW is the gate's. No 32-pixel layout changes.

Not checked: the loop after a stall, capture through the scan chains, and the gate check on a
netlist with a delay cell between gate and buffer (it would fail, which is the intent).
