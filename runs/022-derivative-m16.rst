The 4K 120 Hz derivative
========================

The derivative is the design's RTL built with ``ME_MATCH_PIXELS=16`` and laid out at 1.0 GHz on the
1.0 GHz outline, pins, grid and spare plan by ``make layout LAYOUT=m16``, with the 1.2 GHz grade's
designed tree (Echidna-ME specification, The 4K 120 Hz derivative). This record follows rows 057
to 067 of ``runs.csv``. Figures before the whole run are the flow's own final timing.

RTL and netlists (row 057)
--------------------------

At 16 a candidate is fetched and matched in four quarters of two rows, and slot 4's addresses are
computed ahead for both possible winners and picked by slot 9's compare. The parts that differ
between the sizes sit in generate branches, and every register keeps its name, so at 32 the
synthesized netlists of the design and of the base come out byte-identical to release 1.2's:

::

    $ make compare-netlists
    build/synth/echidna_me.v: OK
    build/synth_base/echidna_me.v: OK
    PASS netlists of the design and the base as released in 1.2

A copy of the design's netlist with one flop's size changed made it fail
(``sha256sum: WARNING: 1 computed checksum did NOT match``, ``FAIL netlists differ from release
1.2's``). The released layouts were then rebuilt from this checkout and compared with a build of
``325484c`` (``make compare-release``): the base's, the change's and the grade's DEF are
byte-identical and their GDS the same but for time stamps.

The derivative's netlist has 23,044 cells (9,180 registers, 4,244 um2) against 26,482 (9,784) at
32 (``build/synth_m16/cell_counts.txt`` against ``build/synth/cell_counts.txt``). The crossbars
shrink from about 3,690 to about 1,870 cells each and the match unit from 2,310 to 1,448; the
candidate unit grows from 1,514 to 2,527 with the addresses computed ahead.

Layout (rows 058 to 064)
------------------------

The first layout (row 058) stopped at the route stage: global routing read 274 gcell edges over
the 15% of each layer that it keeps in hand, against the limit of 30 that the 1.0 GHz layouts
keep. The congestion report put 304 of the nets at the worst column on the window's read data
into the next-frame crossbar, crossing over the east edge of next-frame bank 7 toward crossbar
cells at the west edge of the southeast arm, and the rest over both bank 0s at the west edge,
where crossbar cells sat beyond the banks' far sides.

.. list-table::
   :header-rows: 1

   * - Row
     - Trial
     - Result
   * - 059
     - routability-driven global placement
     - 274 edges, unchanged
   * - 060
     - match unit held in the band's east end
     - 346 edges; the match unit was not the cause
   * - 061
     - crossbars held in the west arm by a region
     - detailed placement failed on 2,943 cells: the region acts as a fence for other cells
   * - 062
     - soft placement blockage over the southeast arm's west edge (215 to 235 um, up to 89 um)
     - 189 edges; flow final setup +10.6 ps, hold +11.1 ps
   * - 063
     - no change, the route stage allowed to go on
     - router clean (0 violations in 35 s); flow final setup +27.0 ps, hold +9.3 ps

Every one of the 274 edges has free tracks, one over the reserve, and the detailed router ends
clean, so the derivative keeps the placement of row 063 with a limit of 300 edges
(``flow/settings_m16.mk``). The blockage of row 062 halved the crossing at bank 7 but cost 16 ps
of setup, so it was not kept.

Clock tree (rows 058, 064)
--------------------------

The LVT tree built 700 buffers with the spare groups and 679 without (row 064), with a mean
insertion delay at SS of 385.9 and 385.5 ps below the root. The target of 440 ps sits 54 ps above
the slower; one ``HB1xp67`` in the line brought the mean to 432.2 ps. At the tree stage the 16
window banks lead their drivers by 64 to 80 ps and three vector store macros by 55 to 73 ps; the
fourth reads 5 ps. On the routed design (``make clock-report CLOCK_STAGE=final LAYOUT=m16``):

::

    # Clock arrival at slow on final, max rise, ps
    group        pins      min     mean      max     skew
    registers    9180    400.6    424.9    449.3     48.7
    macros         20    332.0    345.3    401.1     69.1

Slew at the pixel inputs (rows 065 and 066)
-------------------------------------------

The first whole sign-off run of the derivative (row 065, on the layout of ``db81fa6`` with the
grade's last hold repair) failed only its electrical check:

::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 53 pins over; worst u_refill_prev.entry_1_data[481]$_DFF_P_/D 0.4551 ns (at most 0.32)

The routed slew repair had left no pin over the limit, and the last hold repair after it found no
hold miss (worst 9.5 ps) but padded the 652 ends that meet hold narrowly: among its 207 resized
cells were slew buffers at the pixel ports, made into ``HB1xp67`` delay cells that then drove the
87 um to their registers. The derivative therefore ends its routed repairs with the slew repair,
as the 1.0 GHz layouts do. The flow then reads no pin over the slew limit, with setup and hold as
before, and the last hold repair's 205 cells are gone (row 066).

Final layout (row 066)
----------------------

::

    func setup_wns_ps_slow 27.0
    func hold_wns_ps_fast 9.3
    shift hold_wns_ps_fast 9.3

Hold cells (``make hold-buffers LAYOUT=m16``): pixel inputs 1,621, vector inputs 18, scan inputs 0,
SRAM inputs 1, scan shift 132, register to register 641, 2,413 in all. Clock cells 721 (the tree's
700, the delay line and the 20 SRAM clock buffers), spares and their ties 544
(``reports/final_cells.rpt``). Fetch-path slack at the slow
corner is 96.2 ps at worst (next-frame bank 2, SRAM data to the bank select).

At global placement 24 previous-frame crossbar cells lie up to 41 um inside the notch, east of
previous-frame bank 7, where the 1.0 GHz layouts' rule allows 10 um before legalization. The
legalizer takes every one out, and the floorplan rules pass on the detailed placement, where CI
checks the derivative.

Sign-off (row 067)
------------------

Whole run with ``--record`` on the layout of ``a9a4fbd`` (``make signoff-m16 SIGNOFF_ARGS=--record``):

::

    PASS  slack        36 of 36 items passed
          setup/func/SS 0.027309 ns, u_window_next.read_rotate[1]$_DFF_P_/QN to u_crossbar_next.select_row[1][50]$_DFF_P_/D
    PASS  electrical   13 of 13 items passed
    PASS  power        132.3 mW on the run test=workload, mode func, corner TT
    PASS  ir           drop/VDD 0.71186 %, drop/VSS 1.4581 % (at most 2)
    PASS  coverage, mutants, gatesim, drc, lvs, goals (bench_cycles_per_block 40, mblocks_per_s 25)
    PASS  faults       12 of 12 items passed
    SIGNOFF PASS echidna_me_m16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Hold at FF reads +9.3 ps (``u_sequencer.next_pending`` into a scan input), above the 5 ps aim. The
project's own checks passed on the routed netlist: fetch latency 4 cycles from all 16 banks in
every quarter, loop 10 cycles in all 1,409 back-to-back pairs, SLVT 0% (LVT 18.7% of 33,828
cells), utilization 49.1%, reset, scan shift through 16 chains of 573 to 574 flops, floorplan
rules, spares (512 in 32 groups, every logic cell within 107.8 um of a group) and the fetch-slack
table. Hand-off views (``make handoff LAYOUT=m16``): check PASS; outline and 1,205 pins equal
release 1.0's (``make compare-pins`` against the abstract of a build of ``f532723``).

Power on the workload is 132.3 mW against 142.3 mW at 32 pixels a cycle: the cells fall from 26.1
to 17.8 mW, and the SRAMs from 116.2 to 114.6 mW only, since 54 mW of theirs is the fixed figure
per macro of the analysis and their Liberty charges each clock edge.

Not checked: the derivative's loop after a stall (its cases have no spaced block pairs), and
capture through the scan chains.
