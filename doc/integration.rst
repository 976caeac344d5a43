=============================
Echidna-ME integration notes
=============================

Echidna-ME (``echidna_me``) is a flat ASAP7 block on one clock, ``clk`` at 1.0 GHz (1.2 GHz in its
faster grade, section The 1.2 GHz grade), with an L-shaped outline. The chip places the
interpolator in the notch at the northeast of the block's bounding box. These notes give what the
chip team needs to place, route, time and power the block. The ports and their protocol are described in the Echidna-ME interface specification.

``make handoff LAYOUT=eco`` writes the hand-off set into ``build/handoff/`` from the routed database
of the changed layout and checks it. Every figure below names the run that made it. Figures from
the layout of commit ``dec0fd2`` (release 1.1, the metal-only change on the base with spare cells)
are those of the design handed off, built by ``make layout LAYOUT=eco`` (run record Metal-only
change of the vertical update step). Its outline and pins are those of release 1.0, the layout of
commit ``a86cf83``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``echidna_me.lef``
     - abstract: outline, pins, routing obstructions
   * - ``echidna_me.v``
     - routed netlist
   * - ``echidna_me.spef``
     - extracted parasitics of the routed design
   * - ``echidna_me.func.sdc``, ``echidna_me.shift.sdc``
     - constraints of the functional and the scan shift mode, resolved against the layout
   * - ``echidna_me_slow.lib``, ``echidna_me_typical.lib``, ``echidna_me_fast.lib``
     - timing models at the three corners
   * - ``echidna_me.gds``
     - layout, standard cells merged, SRAMs as their LEF views
   * - ``echidna_me_pins.rst``
     - pin table, generated from the routed DEF by ``scripts/handoff_pins.py``
   * - ``work/clock_*.rpt``
     - clock arrival at each corner against the models' insertion delay (``make handoff-clock``)

Outline
=======

The die is the bounding box of the L. The notch is taken out of its northeast corner, so the
block is two rectangles that meet at x = 216 um, the west arm and the southeast arm.

.. list-table::
   :header-rows: 1

   * - Region
     - Lower left (um)
     - Upper right (um)
     - Area (um2)
   * - bounding box
     - 0, 0
     - 360, 240
     - 86,400
   * - notch (left to the chip)
     - 216, 90
     - 360, 240
     - 21,600
   * - west arm
     - 0, 0
     - 216, 240
     - 51,840
   * - southeast arm
     - 216, 0
     - 360, 90
     - 12,960
   * - L (the two arms)
     -
     -
     - 64,800

The abstract follows the usual LEF convention for a rectilinear block. ``SIZE 360 BY 240`` is the
bounding box, and the outline is given by obstructions on an overlap layer, ``LAYER OVERLAP``,
one rectangle for each arm. The kit's technology LEF defines no overlap layer, so the chip must
add one to its own technology LEF before it reads the abstract:

.. code-block:: text

   LAYER OVERLAP
     TYPE OVERLAP ;
   END OVERLAP

A reader without it warns that ``OVERLAP`` is undefined and drops the outline. The routing
obstructions still leave the notch open, but a placer then takes the whole bounding box as the
block. A chip flow that cannot use the overlap layer must draw the notch itself as a region open
to placement inside the block's bounding box. The abstract of release 1.0 (``a86cf83``) was read
back by the layout tool with such a layer added, and gave the two outline rectangles and every pin.
The abstract of ``dec0fd2`` was not read back by the layout tool, only checked as below. Neither has
been placed in a chip.

Both arms are blocked on every routing layer that the block uses, M1 to M9. Signals are routed on
M1 to M7, and the grid's rails and straps lie on M1, M2 and M5 to M9. The notch is free on every
layer. Each pin keeps one routing pitch of clearance from the obstructions on its layer, and
nothing blocks the side of a pin that faces out of the block. Standard-cell rows stop at least
1.08 um inside every edge of the L, the notch's faces included.

The hand-off check (``make check-handoff``) holds the abstract to this. It compares the overlap
pieces with the L read from the routed DEF, keeps every obstruction inside the arms, and requires
the arms to be blocked on each layer that the DEF routes on. It also reads the GDS and fails if
any metal or via shape of the block lies inside the notch. On the layout of ``dec0fd2`` the check
passed at the end of ``make handoff LAYOUT=eco``, with 1,205 pins in the abstract, two outline
pieces, M1 to M9 blocked and no shape in the notch on any of the 38 layers read from the GDS.

Besides the mask layers, the GDS carries the bounding box on layer 235/0 and the placement
blockages, the notch among them, on layer 31/0. The DEF reader writes both, and neither is a mask
layer. Because they cover the notch, a merge that checks for overlapping layouts must drop them.

Pins
====

Every signal pin is a 0.4 um stub on an edge of the L, on the horizontal layers M4 and M6 along
the west and east edges and the notch's west face, and on the vertical layers M5 and M7 along the
south edges and the notch's south face. ``vout`` leaves on the two inner faces of the notch,
toward the interpolator, and is reached from inside the notch. Every other port is on an outer
edge. Each group is placed in bus order from the end nearest its logic, spread over its two
layers.

.. list-table::
   :header-rows: 1
   :widths: 26 26 10 38

   * - Ports
     - Edge
     - Layers
     - Order along the edge
   * - ``pix_prev_*`` (516)
     - west, beside the north bank row
     - M4, M6
     - ``tvalid``, ``tlast``, ``tuser``, ``tready`` at the south end, then ``tdata[0]`` to
       ``tdata[511]`` going north
   * - ``pix_next_*`` (516)
     - west, beside the south bank row
     - M4, M6
     - ``tvalid``, ``tlast``, ``tuser``, ``tready`` at the north end, then ``tdata[0]`` to
       ``tdata[511]`` going south
   * - ``scan_en``, ``rst_n``, ``clk``
     - west, middle of the band between the bank rows
     - M4, M6
     - in that order going north, within 3 um of the band's middle
   * - ``scan_in``, ``scan_out`` of chains 0 to 3
     - west, in the band, south of ``clk``
     - M4, M6
     - in and out of each chain side by side, chain 0 nearest ``clk``
   * - ``scan_in``, ``scan_out`` of chains 4 to 7
     - west, in the band, north of ``clk``
     - M4, M6
     - chain 4 nearest ``clk``
   * - ``scan_in``, ``scan_out`` of chains 8 to 15
     - east edge of the southeast arm
     - M4, M6
     - chain 8 at the south end
   * - ``vin_*`` (68)
     - south edge of the southeast arm
     - M5, M7
     - ``tready``, ``tvalid``, ``tlast``, ``tuser`` at the west end, then ``tdata[0]`` to
       ``tdata[63]`` going east
   * - ``vout`` controls, ``vout_tdata[31:0]``
     - notch west face (x = 216)
     - M4, M6
     - ``tvalid``, ``tready``, ``tlast``, ``tuser`` at the inner corner, then ``tdata[0]`` to
       ``tdata[31]`` going north
   * - ``vout_tdata[63:32]``
     - notch south face (y = 90)
     - M5, M7
     - ``tdata[32]`` at the inner corner to ``tdata[63]`` going east

The band between the bank rows runs from y = 85.1 to 154.7 um. The pin table in the hand-off set
is generated from the routed DEF by ``scripts/handoff_pins.py`` and gives every pin's edge, layer
and centre. On the layout of ``dec0fd2`` the groups span (pin table of ``make handoff LAYOUT=eco``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Span along the edge (um)
   * - ``pix_prev_*``
     - y 154.8 to 238.6
   * - ``pix_next_*``
     - y 85.0 to 1.2
   * - ``scan_en``, ``rst_n``, ``clk``
     - y 117.8, 119.7 and 121.9
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - y 90.5 to 149.2
   * - ``vin_*``
     - x 238.1 to 335.2
   * - ``vout`` on the notch west face
     - y 92.8 to 151.8
   * - ``vout_tdata[63:32]`` on the notch south face
     - x 218.9 to 289.3

Port budgets
============

The budgets come from the functional constraints. Each is the delay outside the block, counted
from the clock edge at the block's registers. An input's data must be stable at its pin within
its budget after the edge, and an output may take its budget outside the block before the next
edge. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF. The minimum
(hold) delay of every port is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Functional mode (1.0 ns)
     - Shift mode (10 ns)
   * - ``pix_prev_*``, ``pix_next_*``
     - 500 ps
     - 3 ns
   * - ``vin_*``
     - 450 ps
     - 3 ns
   * - ``vout_*``
     - 350 ps
     - 3 ns
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 500 ps
     - 3 ns

Every output is a register output.

Clock and reset
===============

``clk`` is the one clock. Its tree is built inside the block from the pin, with 30 ps of setup and
10 ps of hold uncertainty in the constraints. The 20 SRAM clock pins are sinks of the register
tree, clocked 51.8 to 64.6 ps ahead of the registers that drive them at the slow corner and 25.8
to 42.5 ps at the fast corner (``make clock-report CLOCK_STAGE=final LAYOUT=eco`` on the layout of
``dec0fd2``). The flow's final timing of the same layout meets their 50 ps of input hold, and hold
over the whole block at every corner, the worst by 0.1 ps at the fast corner
(``reports/final_timing.rpt`` of ``make layout LAYOUT=eco``). ``rst_n`` is active low and
synchronous and must come from the chip's reset synchronizer. It is sampled at every edge by one
register that drives every internal reset, and by the three input ``tready`` registers directly.
How the streams behave across a reset is given in the Echidna-ME interface specification, section
Reset.

The insertion delay below comes from ``make handoff-clock LAYOUT=eco`` on the routed design of
commit ``dec0fd2``, one session a corner, with the extracted parasitics and the functional
constraints without port drivers (an ideal edge at ``clk``). Arrivals are rise, with the block's
5% derates.

.. list-table:: Clock arrival in ps
   :header-rows: 1

   * - Corner
     - Registers, earliest
     - Registers, mean
     - Registers, latest
     - SRAM clock pins, mean
   * - slow
     - 369.2
     - 430.7
     - 440.1
     - 373.4
   * - typical
     - 274.2
     - 320.8
     - 327.0
     - 277.8
   * - fast
     - 218.4
     - 257.5
     - 264.1
     - 222.4

The earliest figure is the early arrival (derated by 0.95) and the others are late arrivals
(1.05). The 32 spare flops have their clock pins tied low and are not counted, which leaves
9,784 registers.

Timing models
=============

The models are written from the routed design at each corner in a session of its own, with that
corner's libraries alone, because with several corners loaded the fast model took the slow
corner's clock-to-output. They are written from the functional constraints without their
``set_driving_cell``, which would otherwise count the driver's delay into every arc.

Each model is one cell, ``echidna_me``, and contains:

* a setup and a hold check on every input against the rising edge of ``clk``;
* a clock-to-output arc on every output, with its output slew;
* on ``clk``, the minimum period and pulse widths and the insertion delay of the tree as
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs;
* pin capacitances and transition limits.

Because the models hold ``scan_en`` low, ``scan_en`` has no arcs, only its capacitance (6.7 fF in
the fast model of ``dec0fd2``, the inputs of three buffers and one scan flop). The pixel streams'
``tlast`` has none either, because the block does not use it. The SRAMs have a typical-only timing
view, which is read at every corner with a 10% derate in place of the cells' 5%. Arcs through the
SRAMs are therefore estimates at every corner.

The models' insertion arcs equal the design's insertion delay without derates. At 0 ps slew on
``clk`` they read:

.. list-table:: Insertion delay and minimum period in ps
   :header-rows: 1

   * - Corner
     - Model, min clock tree path
     - Design, earliest sink
     - Model, max clock tree path
     - Design, latest sink
     - Minimum period
   * - slow (0.63 V, 100 C)
     - 342.9
     - 342.9
     - 419.1
     - 419.1
     - 964.7
   * - typical (0.70 V, 25 C)
     - 254.9
     - 254.9
     - 311.5
     - 311.5
     - 665.2
   * - fast (0.77 V, 0 C)
     - 203.2
     - 203.2
     - 251.5
     - 251.5
     - 598.2

The model figures are from ``make handoff LAYOUT=eco`` and the design figures from
``make handoff-clock LAYOUT=eco``, both on the routed design of commit ``dec0fd2``. The setup and
hold checks are taken at the block's ``clk`` pin, so they contain the insertion delay. At the fast
corner the inputs' hold checks read 129 to 219 ps at the smallest slews of their tables. The
chip's clock tree should therefore take ``clk`` as a sink with the model's insertion delay, so that
the chip's registers on the streams are clocked about as late as the block's own.

Constraints by mode
===================

``echidna_me.func.sdc`` and ``echidna_me.shift.sdc`` are the block's constraints written out
against the routed design. They contain the clock (propagated), its uncertainty, the case analysis
on ``scan_en``, the derates, the port drivers and loads, and every port delay with a
``-reference_pin`` on the register clock pin that stands at the mean clock arrival.

They serve to time the block itself from its netlist and parasitics, alone or flat inside a chip
run, and to check the chip's side of each interface against the budgets above. A chip run with
the Liberty models needs neither file, because the models already hold the block's side of every
interface path.

The functional mode runs at 1.0 ns with ``scan_en`` held low. The shift mode runs at 10 ns
(100 MHz) with ``scan_en`` held high, so that every clock gate is open and every chain shifts,
and gives every port 3 ns. The models cover only the functional mode, so the chip times scan shift
from the netlist, the parasitics and ``echidna_me.shift.sdc``.

Scan
====

The design has full scan in 16 chains, stitched by location after the first global placement and
stitched again in clock order after the clock tree. On the base layout of ``dec0fd2`` the second
stitching made 16 chains of 611 to 612 flops, 9,784 in all (``reports/scan_chains_cts.txt`` of
``make layout``), and the metal-only change adds, removes and moves no cell. The 32 spare scan
flops are in no chain, because their scan input, scan enable and clock are tied low. Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` is active high and must be low in
functional operation, and it also opens every clock gate.

Spare cells
===========

The base layers carry 32 groups of spare cells, so that a later change to the block can be made in
metal alone. Each group holds one cell of each kind listed in the Echidna-ME specification, section
Spare cells, with every input tied low by the group's own tie cell and every output open. The
cells are named ``spare_NN_KIND``, where NN is the group's number (``spare_05_xnor2``, for
example). The groups are spread in proportion to the logic, weighted toward the candidate and match
units, and none stands in a bank channel. On the layout of ``dec0fd2``
(``make check-spares LAYOUT=eco``) they are placed as follows:

.. list-table::
   :header-rows: 1

   * - Place
     - Groups
   * - southeast arm, x 222 to 268 um, y 14 to 77 um
     - ``spare_00``, ``spare_02``, ``spare_04`` to ``spare_11``, ``spare_13``
   * - band between the bank rows, x 131 to 194 um, y 97 to 141 um
     - ``spare_14`` to ``spare_27``
   * - along the west edge, x 10 to 18 um, y 15 to 226 um
     - ``spare_01``, ``spare_03``, ``spare_12``, ``spare_28`` to ``spare_31``

Release 1.1's change uses 12 of the 512 spares, the inverter, NOR2 and XNOR2 of groups
``spare_04`` to ``spare_07``, and leaves 500 free: 28 each of those three kinds and 32 of each
other kind. Every logic cell lies within 104.2 um of a group, and the farthest from a free spare
of a given kind is 103.8 to 104.8 um away, depending on the kind. That cell is at the north edge
(183.1, 238.5 um), and a change there would need a buffer on the way.

A later metal-only change is made in the same way as release 1.1's, with a change list that names
the nets and the spares and the change stage that applies it to the base, both described in the
Echidna-ME specification, section Spare cells. The hand-off views are then made again from the
changed layout.

Power
=====

The grid has M1 and M2 rails, straps on M5, M6 and M7, and a mesh on M8 and M9, all over the two
arms only. The table gives the strap centres in die coordinates for any whole number k, from the
power grid settings in ``flow/settings.mk``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - VDD centres
     - VSS centres
   * - M5
     - vertical
     - 0.12
     - 2.7
     - x = 1.572 + 2.7 k
     - x = 1.38 + 2.7 k
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - y = 1.977 + 5.4 k
     - y = 1.593 + 5.4 k
   * - M7
     - vertical
     - 0.544
     - 12.5
     - x = 12.5 k
     - x = 6.25 + 12.5 k
   * - M8
     - horizontal
     - 1.6
     - 6.25
     - y = 6.25 k
     - y = 3.125 + 6.25 k
   * - M9
     - vertical
     - 1.6
     - 6.25
     - x = 1.5625 + 6.25 k
     - x = 4.6875 + 6.25 k

The M9 straps are the supply pins ``VDD`` and ``VSS`` of the abstract. The drop analysis assumed
flip-chip bumps over the block on a 50 um pitch for each rail, VDD at (25 + 50 i, 25 + 50 j) um
and VSS offset by half a pitch at (50 + 50 i, 50 + 50 j) um, each with a 16 um pad. Every bump
feeds the M9 straps of its own net that run under its pad, three for either net with the M9 phase
above. ``scripts/bump_sources.py`` writes these feed points from the grid's DEF into the
sign-off configuration, which now holds 26 VDD bumps with 78 feed points and 19 VSS bumps with 57.
The chip's bump map must put its bumps at the same places, or the drop must be analysed again.

The limit of 2% static drop on each rail was given to the block alone, measured from its M9 straps
with a fixed source at each feed point. The whole sign-off run on the layout of ``dec0fd2`` read
0.74% on VDD (5.2 mV) and 1.67% on VSS (11.7 mV) of 0.7 V, and 142.3 mW on the sustained workload
at the typical corner (release 1.0: 0.74%, 1.63% and 140.9 mW). A chip whose bumps, package or redistribution layer drop voltage of their
own must share the 2% out between them and the block.

Fetch-path slack
================

The window fetch runs four register stages from the candidate address register (T) to the match
input, from each of the 16 banks. The table below is copied from the output of
``make fetch-slack LAYOUT=eco`` (``build/echidna_me_eco/reports/fetch_slack.rst``) on the layout
of commit ``dec0fd2``, setup slack at the slow corner with extracted parasitics. It must be copied
again whenever the layout changes.

.. list-table:: Fetch-path setup slack in ps, slow corner, layout of ``dec0fd2``
   :header-rows: 1

   * - Frame
     - Bank
     - T to T+1
     - T+1 to T+2
     - T+2 to T+3
     - T+3 to T+4
     - Worst
   * - prev
     - 0
     - 243.7
     - 577.1
     - 355.1
     - 455.2
     - 243.7
   * - prev
     - 1
     - 207.3
     - 535.7
     - 367.8
     - 455.2
     - 207.3
   * - prev
     - 2
     - 236.4
     - 613.0
     - 423.0
     - 455.2
     - 236.4
   * - prev
     - 3
     - 298.1
     - 633.1
     - 468.6
     - 455.2
     - 298.1
   * - prev
     - 4
     - 286.7
     - 671.2
     - 484.2
     - 455.2
     - 286.7
   * - prev
     - 5
     - 257.8
     - 641.4
     - 482.4
     - 455.2
     - 257.8
   * - prev
     - 6
     - 252.5
     - 596.4
     - 415.8
     - 455.2
     - 252.5
   * - prev
     - 7
     - 315.1
     - 606.7
     - 394.3
     - 455.2
     - 315.1
   * - next
     - 0
     - 229.8
     - 558.8
     - 278.5
     - 356.6
     - 229.8
   * - next
     - 1
     - 225.6
     - 545.8
     - 259.7
     - 356.6
     - 225.6
   * - next
     - 2
     - 244.8
     - 582.8
     - 280.4
     - 356.6
     - 244.8
   * - next
     - 3
     - 282.9
     - 593.4
     - 310.9
     - 356.6
     - 282.9
   * - next
     - 4
     - 270.0
     - 618.2
     - 369.1
     - 356.6
     - 270.0
   * - next
     - 5
     - 222.1
     - 671.1
     - 386.6
     - 356.6
     - 222.1
   * - next
     - 6
     - 254.0
     - 622.5
     - 404.4
     - 356.6
     - 254.0
   * - next
     - 7
     - 320.8
     - 596.8
     - 388.5
     - 356.6
     - 320.8

The 1.2 GHz grade
=================

The chip's fast bin takes the block's 1.2 GHz grade (``clk`` at 833 ps). It is the same design
(release 1.1's RTL with the vertical update step of 3), on the same outline and pins, with the same
ports, protocol, scan chains, reset and spare groups, so that the chip's floorplan takes either
grade. Its hand-off views are made by ``make handoff LAYOUT=1200`` into ``build/handoff_1200/``:
abstract, Liberty at the three corners, netlist, SPEF, SDC by mode, GDS, pin table and clock
report, checked as above (hand-off check PASS on the layout of commit ``e2d9c28``). Its abstract's
outline, 1,205 pins and their order equal release 1.0's (``make compare-pins``). Only the grid
differs inside the block: its M8 straps are 2.0 um wide where the 1.0 GHz grade's are 1.6, on the
same centres; the M9 straps, which are the supply pins, are the same.

Port budgets are the same shares of the cycle as at 1.0 GHz, in the grade's
``constraints/func.sdc`` with ``CLOCK_PERIOD`` = 833 (the hand-off's ``echidna_me.func.sdc``
resolves them against the layout):

.. list-table:: Port budgets at 833 ps, from the mean clock arrival at the registers
   :header-rows: 1

   * - Ports
     - Input and output budget
   * - ``pix_prev_*``, ``pix_next_*``
     - 417 ps (50%)
   * - ``vin_*``
     - 375 ps (45%)
   * - ``vout_*``
     - 292 ps (35%)
   * - ``rst_n``, ``scan_en``, ``scan_in[*]``, ``scan_out[*]``
     - 417 ps (50%); 3 ns in ``shift`` at 100 MHz, as in the 1.0 GHz grade

Insertion delay, from ``make handoff-clock LAYOUT=1200`` on the layout of ``e2d9c28`` (one session a
corner, extracted parasitics, functional constraints without port drivers):

.. list-table:: Clock arrival in ps, 1.2 GHz grade
   :header-rows: 1

   * - Corner
     - Registers, earliest
     - Registers, mean
     - Registers, latest
     - SRAM clock pins, mean
   * - slow
     - 283.2
     - 342.0
     - 371.4
     - 259.4
   * - typical
     - 215.4
     - 261.5
     - 286.1
     - 194.8
   * - fast
     - 178.6
     - 217.7
     - 241.1
     - 159.2

The grade's tree presents about 90 ps less insertion delay at the slow corner than the 1.0 GHz
change (mean 342.0 against 430.7 ps), and its delay line holds the mean there from one build to the
next (Echidna-ME specification, Clocking). A chip that takes both grades must balance its side of
each interface to the grade it builds. The models' clock-to-output and minimum period read
650.6 and 810.7 ps at the slow corner, 468.4 and 584.6 ps at the typical one and 365.8 and 540.3
ps at the fast one (hand-off check).

Fetch-path slack at 833 ps, from ``make fetch-slack LAYOUT=1200`` on the layout of ``e2d9c28``,
beside the worst figure of each bank at 1.0 GHz from the table above:

.. list-table:: Fetch-path setup slack in ps, slow corner, 1.2 GHz grade (layout of ``e2d9c28``) beside the 1.0 GHz change (``dec0fd2``)
   :header-rows: 1

   * - Frame
     - Bank
     - T to T+1
     - T+1 to T+2
     - T+2 to T+3
     - T+3 to T+4
     - worst at 833 ps
     - worst at 1.0 GHz
   * - prev
     - 0
     - 148.4
     - 359.0
     - 334.6
     - 352.7
     - 148.4
     - 243.7
   * - prev
     - 1
     - 158.5
     - 396.1
     - 327.2
     - 352.7
     - 158.5
     - 207.3
   * - prev
     - 2
     - 156.2
     - 419.5
     - 344.7
     - 352.7
     - 156.2
     - 236.4
   * - prev
     - 3
     - 139.9
     - 437.0
     - 350.7
     - 352.7
     - 139.9
     - 298.1
   * - prev
     - 4
     - 148.4
     - 441.3
     - 357.7
     - 352.7
     - 148.4
     - 286.7
   * - prev
     - 5
     - 140.3
     - 434.3
     - 384.8
     - 352.7
     - 140.3
     - 257.8
   * - prev
     - 6
     - 163.4
     - 425.1
     - 357.9
     - 352.7
     - 163.4
     - 252.5
   * - prev
     - 7
     - 143.6
     - 392.1
     - 358.7
     - 352.7
     - 143.6
     - 315.1
   * - next
     - 0
     - 190.6
     - 317.0
     - 162.0
     - 161.1
     - 161.1
     - 229.8
   * - next
     - 1
     - 144.8
     - 337.4
     - 223.6
     - 161.1
     - 144.8
     - 225.6
   * - next
     - 2
     - 191.5
     - 401.4
     - 216.5
     - 161.1
     - 161.1
     - 244.8
   * - next
     - 3
     - 188.4
     - 422.0
     - 210.1
     - 161.1
     - 161.1
     - 282.9
   * - next
     - 4
     - 214.1
     - 408.6
     - 301.1
     - 161.1
     - 161.1
     - 270.0
   * - next
     - 5
     - 166.4
     - 455.1
     - 303.2
     - 161.1
     - 161.1
     - 222.1
   * - next
     - 6
     - 219.4
     - 414.0
     - 358.5
     - 161.1
     - 161.1
     - 254.0
   * - next
     - 7
     - 203.0
     - 431.1
     - 314.1
     - 161.1
     - 161.1
     - 320.8

The grade draws 169.0 mW on the sustained workload at the typical corner (sign-off power on the
layout of ``e2d9c28``), of which the SRAMs 138.9 mW with 3.6 and 1.8 mW per macro taken for the
analysis, against 142.3 mW at 1.0 GHz. Its static drop reads 0.86% on VDD and 1.78% on VSS with the
bumps assumed above; its M8 straps are 2.0 um wide where the 1.0 GHz grade's are 1.6.

The 4K 120 Hz derivative
========================

The chip's 4K 120 Hz product takes the derivative, ``echidna_me_m16``: the same RTL at 16 pixels
matched per cycle, 40 cycles a block (Echidna-ME specification, The 4K 120 Hz derivative). It has
the same ports, protocol, scan chains, reset, spare groups, constraints and port budgets as the
1.0 GHz grade, at the same 1.0 GHz, on the same outline, pins and grid. Its hand-off views are made
by ``make handoff LAYOUT=m16`` into ``build/handoff_m16/`` and checked as above (hand-off check PASS
on the layout of commit ``5b6e9a2``). Its abstract's outline and 1,205 pins, in their order, equal
release 1.0's (``make compare-pins``), so nothing in the chip's floorplan changes.

What the chip changes is its side of the streams and its timing:

* Every stream runs at half the rate. On the sustained workload each pixel stream carries a beat
  every 2.2 cycles on average (0.45 beats a cycle), ``vout`` a beat every 80 cycles and ``vin`` a
  previous-field row every 40 x W cycles. The block still takes up to one beat a cycle on each
  input, and a stream that runs faster is held off by its ``tready``.
* The timing models are the derivative's own. Its tree is the grade's designed tree in LVT, with a
  delay line that holds the registers' mean insertion at the slow corner near 440 ps; the chip
  balances its side of each interface to these figures, not to the 1.0 GHz grade's.
* Each SRAM is clocked through its own clock gate, opened by ``scan_en``, so the block's clock
  load and power follow the workload. Nothing changes at the ports.

Release 2.1 lays the derivative out again with B0's tree methods, on the same netlist, outline,
pins and grid (Echidna-ME specification, Derivative layout revision). Its hand-off check passes on
the layout of ``3efbfcd``, and its abstract's outline and 1,205 pins still equal release
1.0's. Its timing models and insertion delays are new, so the chip's side of each interface is
balanced to these figures.

Insertion delay, from ``make handoff-clock LAYOUT=m16`` on that layout (one session a corner,
extracted parasitics, functional constraints without port drivers), with release 1.4's in
parentheses:

.. list-table:: Clock arrival in ps, 4K 120 Hz derivative (release 1.4)
   :header-rows: 1

   * - Corner
     - Registers, earliest
     - Registers, mean
     - Registers, latest
     - SRAM clock pins, mean
   * - slow
     - 341.5 (355.5)
     - 423.2 (437.1)
     - 438.6 (453.0)
     - 356.6 (343.2)
   * - typical
     - 251.5 (261.7)
     - 308.9 (320.2)
     - 321.3 (335.2)
     - 257.7 (248.5)
   * - fast
     - 200.0 (207.2)
     - 244.6 (254.4)
     - 255.1 (268.9)
     - 201.8 (194.6)

The models' clock-to-output and minimum period read 738.5 and 969.9 ps at the slow corner, 523.3
and 722.7 ps at the typical one and 393.0 and 630.9 ps at the fast one (hand-off check), against
release 1.4's 731.5 and 979.3, 517.3 and 750.9, and 394.4 and 649.9 ps. Fetch-path setup slack at
the slow corner is 124.1 ps at worst (next-frame bank 2, SRAM read data to the crossbar; release
1.4: 68.0 ps at next-frame bank 0), and 143.6 ps on the SRAMs' write data (``make fetch-slack
LAYOUT=m16``).

The derivative draws 96.1 mW on the sustained workload at the typical corner (sign-off power on
that layout), against release 1.4's 96.8 mW and the 1.0 GHz grade's 142.3 mW. The SRAMs take
78.9 mW (release 1.4: 79.4 mW), their clock pins 20.8 mW of it as before, because each macro sees
an edge only in a cycle in which it is enabled, 18.8 of 40 for a bank and about 1.25 of 40 for a
vector store macro. Each bank's clock pin reads 1.28 mW and each vector store macro's 0.07 to
0.10 mW, as in release 1.4. The cells take 17.2 mW (release 1.4: 17.4 mW), and 54 mW of the SRAMs'
figure is the fixed figure per macro taken for the analysis. The static drop reads 0.53% on VDD
and 1.18% on VSS with the bumps assumed above (release 1.4: 0.54% and 1.13%).

Revision B0 of the 4K 240 Hz product
====================================

Revision B0, ``echidna_me_b0``, is the next base-layer tape-out of the 4K 240 Hz product at
1.0 GHz, released as 2.0 (Echidna-ME specification, Revision B0 of the 4K 240 Hz product). It has
the change's function, ports, protocol, scan chains, reset, spare groups, constraints and port
budgets, on the same outline, pins and grid. Its hand-off views are made by ``make handoff
LAYOUT=b0`` into ``build/handoff_b0/`` and checked as above (hand-off check PASS on the layout of
``11ef8bb``). Its abstract's outline and 1,205 pins, in their order, equal release 1.0's (``make
compare-pins``), so the chip's floorplan does not change from A1.

What the chip changes against A1 is its timing and power:

* The timing models are B0's own. Its clock tree is the designed tree in LVT, with a delay line
  that holds the registers' mean insertion at the slow corner near A1's, and each SRAM is clocked
  through its own clock gate, opened by ``scan_en``.
* There are no delay cells at the pixel ports. The pixel inputs' hold is met beside each register,
  so the pins' input load is that of a plain buffer.
* The block's clock load and power follow the workload. Nothing changes at the ports.

Insertion delay, from ``make handoff-clock LAYOUT=b0`` on the layout of ``11ef8bb`` (one session a
corner, extracted parasitics, functional constraints without port drivers), with A1's of release
1.4 in parentheses:

.. list-table:: Clock arrival in ps, revision B0 (A1)
   :header-rows: 1

   * - Corner
     - Registers, earliest
     - Registers, mean
     - Registers, latest
     - SRAM clock pins, mean
   * - slow
     - 344.8 (369.2)
     - 420.7 (430.7)
     - 434.5 (440.1)
     - 356.1 (373.4)
   * - typical
     - 251.8 (274.2)
     - 306.7 (320.8)
     - 320.4 (327.0)
     - 258.0 (277.8)
   * - fast
     - 197.5 (218.4)
     - 242.4 (257.5)
     - 256.1 (264.1)
     - 202.7 (222.4)

The models' clock-to-output and minimum period read 749.6 and 943.1 ps at the slow corner, 531.2
and 661.2 ps at the typical one and 399.4 and 557.3 ps at the fast one (hand-off check), against
A1's 692.8 and 964.7, 491.0 and 665.2, and 377.8 and 598.2 ps. Fetch-path setup slack at the slow
corner is 147.1 ps at worst on the fetch stages and 137.5 ps on the SRAMs' write data (``make
fetch-slack LAYOUT=b0``).

B0 draws 127.3 mW on the sustained workload at the typical corner (sign-off power on the layout of
``11ef8bb``), against A1's 142.3 mW. The SRAMs take 102.4 mW in place of 116.2 mW, their clock pins
41.0 mW of it in place of 54.0 mW, because each SRAM sees an edge only in a cycle in which it is
enabled: 18.7 of 20 for a bank and 1.1 to 1.4 of 20 for a vector store SRAM. The cells take
24.9 mW. The static drop reads 0.71% on VDD and 1.64% on VSS with the bumps assumed above (A1
0.74% and 1.67%).

What was not checked
====================

* On release 1.0 (``a86cf83``), DRC ran on 173 of the die's 864 windows in each of five draws of
  the sign-off command, 865 windows read in all without a violation (run record DRC draws); the
  draws may repeat windows, and no window outside them was checked. The layout of ``dec0fd2``
  differs from its base only on M1 to M6 and V1 to V5 (``make check-layers``), and its DRC rests
  on the one draw of 173 windows of its whole sign-off run, which found no violation, as did the
  base's.
* ``make check-scan`` shifted every chain at 100 MHz on the routed netlists of the base and of
  the change (``dec0fd2``), with the chains of the stitching report. Capture through the chains
  was not simulated.
* The SRAMs are black boxes for DRC and LVS. Their layout is the chip's to merge.
* SRAM timing rests on a typical-only view at every corner, with a 10% derate.
* The abstract of release 1.0 was read back by the layout tool and that of ``dec0fd2`` only by the
  hand-off check. Neither was placed or routed in a chip, and the models were not compared with a
  flat timing run of the block inside a chip.
* The bump map is the one assumed for the drop analysis, not the chip's.
