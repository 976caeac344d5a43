The 1.2 GHz grade
=================

The grade is the design's own netlist, the one that release 1.1's change is proved against, laid
out at 833 ps on release 1.0's outline, pins, grid and spare plan by ``make layout LAYOUT=1200``
(Echidna-ME specification, The 1.2 GHz grade). This record follows the runs that decided it, rows
041 to 053 of ``runs.csv``. Figures before the whole runs are the flow's own, from its final
timing (``reports/final_timing.rpt``, one session a mode and corner on the extracted wires).

Starting point
--------------

At 1.0 GHz the base met setup by 22.3 ps. Its worst paths were ``vin_tvalid`` into
``u_vector_in.beat_data[1]`` (+21 ps, with two hold cells of 136 ps on it and its register clocked
54 ps before the mean) and ``u_crossbar_prev.match_rows`` into ``u_match.row_sum`` (+35 ps, 882 ps
of clock-to-output and adder logic). At 833 ps that path alone is 120 ps short.

Netlist (rows 041 to 043)
-------------------------

A netlist synthesized at 833 ps with SLVT allowed (25,721 cells, 2.8% SLVT) met the period by its
synthesis estimate. With the 1.0 GHz flow's tree the tree stage ended 9.3 ps short on ten ends
(row 041). With the grade's first tree (row 042) the tree stage reached +17.0 ps, but global routing
then read 461 gcell edges over the 15% track reserve, all in the narrow column at the east end of
the next-frame bank row where the west arm meets the southeast arm, and the route stage stopped.
Global routing of the placed designs alone (row 043) put the cause in the placement: 603 edges for
the 833 ps netlist, whose candidate unit the timing-driven placer pulled against that column,
against 22 for the design's netlist at the same period. The placer's routability option changed
nothing. The grade therefore takes the design's netlist, and makes its speed by the tree, the Vt
mix and the repairs, which is also the one netlist the change of release 1.1 is proved against.

Clock tree (rows 042, 044, 046, 050, 051)
-----------------------------------------

The tree is built once and kept (``flow/clock_tree_1200.tcl``; Echidna-ME specification,
Clocking). In LVT it read 403 to 430 ps of mean insertion delay at SS from one placement to the
next; in SLVT 304 to 331 ps (row 046 and the tree stages of rows 047 to 051). Because the port
budgets count from the mean arrival, each port path pays the 5% derates on both clock paths, about
a tenth of the insertion delay, in setup and in hold: the SLVT tree gives each port path about
9 ps back.

The delay line at the root brings the mean to 345 ps at SS whatever the tree below it reads.
The builder's skew limit set the tree's size: held to 20 ps it balanced with extra levels of
delay buffers whose count followed the placement (822 clock buffers with the spare groups, 686
without, row 050); at 50 ps it built 664 and 666 (row 051), with 16 to 19 ps of its own skew.

The SRAM taps were first chosen by the distance from the SRAM's clock pin to the nearest sink of a
tree net; a tap whose driver stood 75 um away then added its wire to a weak net and gave 13 to
30 ps of lead where 70 were asked. Chosen by the driver's distance, with twice the reach where
nothing nearer serves within 20 ps, the leads came out 61 to 79 ps at SS when the tree was built.

Repairs (rows 044, 045, 047, 049, 050)
--------------------------------------

The first whole layout (row 044) missed by 23.2 ps on two port paths. On both, repair had used
delay cells as setup buffers (a ``HB1xp67`` driving a long pixel wire at 117 ps) or put them on the
path for hold. Setup is now repaired before hold at the tree and route stages, with the delay
cells barred from setup moves, and the pixel port buffers stay buffers (row 047: setup +26.1 ps).

After detailed routing the order of the repairs decided the result:

- Hold at the fast corner alone (so that the port budgets count from the right register), then
  slew: 28 scan enable pins read 0.40 ns of slew at sign-off, where the flow, with the enable held
  constant, read none (row 048).
- Slew with the scan enable timed, then nothing: the slew repair turned some 50 delay cells that
  drove long wires back into buffers, and a pixel input missed hold by 0.9 ps (row 049).
- Hold last: 612 hold cells drove six pixel registers' inputs at 0.40 ns (row 049).
- Hold, then slew with the delay cells held at their size, then hold again at a margin of 1 ps:
  the last pass padded 669 narrowly met ends with 142 cells and resized 238, and brought the slow
  edges back (row 049).
- Hold, then slew with the delay cells held, then hold of misses alone (margin -0.1 ps), which
  found none: flow final setup +31.7 ps, hold +6.7 ps, no slew or capacitance miss (row 050).

Whole runs
----------

The first whole run (row 048, on the layout of row 047) failed electrical on the scan enable
slews above and ir on VSS, 2.02% at the west edge of the south row, 42 um from the nearest VSS bump
column; the map had the 1.0 GHz one's shape, scaled by the clock. Every other check that ran
passed, slack among them.

The layout of row 051 passed every check that ran, ir among them (VSS 1.59%), but its M9 straps,
widened with M8, are the block's supply pins, and ``make compare-pins`` against release 1.0's
abstract failed on VDD, VSS and the M9 obstructions between them. The final layout (row 053,
commit ``e2d9c28``) widens M8 alone. Its drop, by ``signoff run --only ir``, read 0.86% on VDD
and 1.78% on VSS, and its abstract's outline and 1,205 pins equal release 1.0's:

.. code-block:: text

   PASS pins 1205 pins and the outline equal, in the same order
   check_handoff: GDS notch read on 38 layers, corners slow 650.6/810.7 ps, typical 468.4/584.6 ps, fast 365.8/540.3 ps (clock-to-output/minimum period)
   check_handoff: PASS

The whole run on it (row 054, ``make signoff-1200 SIGNOFF_ARGS="--record -D build=build/g7"`` with
``BUILD=build/g7``) passed 28 checks and wrote the grade's figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 487 s
   PASS  clocks       10 of 10 items passed, 2178 s
           port_skew/func/SS/clk 0.02681 ns (at most 0.04165), 0 of 2299 port registers over
   PASS  ir           2 of 2 items passed, 1470 s
           drop/VDD 0.85514 % (at most 2), drop/VSS 1.7801 % (at most 2)
   PASS  power        3 of 3 items passed, 850 s
           total 169 mW on the run test=workload, mode func, corner TT
   PASS  drc          3 of 3 items passed, 3521 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  faults       5 of 10 items passed, 62 s
   figures: setup_slack_ns=0.008493 hold_slack_ns=0.00709 power_mw=168.97 mblocks_per_s=60.024

The faults failed because of how the run was started: ``BUILD=build/g7`` on make's command line
reached the planted faults' own checks, which then looked for the base's files under
``build/g7``. Run alone with the build folder as ``make signoff`` uses it (row 055), the faults
passed, 10 of 10. The same run showed a fault of ``make signoff`` itself: a make for one layout
that calls make for another passed its netlist down in the environment, so the grade's own checks
began to rebuild the grade from the base's netlist (stopped; fixed in the next commit by setting
the netlist per layout rather than taking it from the environment). The project's own checks
passed on the grade's routed netlist: fetch latency 4 cycles from all 16 banks, loop 10 cycles,
SLVT 9.8%, utilization 49.9%, the four-state reset, the floorplan rules, scan shift through 16
chains, and the spares (every logic cell within 93.2 um of a group).

Figures of the grade (layout of ``e2d9c28``):

- Setup +8.5 ps at SS on ``vin_tvalid`` into ``u_vector_in.beat_data[37]``, a port path that
  carries four hold cells (172 ps at SS): the register is clocked at the mean, and the routed hold
  repair padded its D input, which the short path from ``vin_tdata[37]`` shares, to 42 ps of hold
  slack at FF. Hold +7.1 ps at FF.
- Power 169.0 mW on the workload at the typical corner, against 142.3 mW at 1.0 GHz. By
  threshold (``scripts/power_by_vt.py`` on the run's instance table), the cells' leakage is
  0.057 mW, 0.049 of it in the 3,564 SLVT cells, against 0.012 mW in release 1.1.
- 36,204 placed cells (taps and fill aside): 2,361 hold cells (``make hold-buffers``: 2,165 on
  pixel inputs, 21 on vector inputs, 0 on scan inputs, 1 on SRAM inputs, 55 on scan links, 119
  between registers), against 2,847 and 1,028 pixel port delay cells in release 1.1; 685 clock
  cells (664 of the tree, the delay line and 20 SRAM buffers).
- Mean insertion delay at SS 342.0 ps on the routed design (``make handoff-clock``), 430.7 ps in
  release 1.1.
