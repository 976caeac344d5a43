=============================
Echidna-ME integration notes
=============================

Echidna-ME (``echidna_me``) is a flat ASAP7 block on one clock, ``clk`` at 1.0 GHz, with an
L-shaped outline. The chip places the interpolator in the notch at the northeast of the block's
bounding box. These notes give what the chip team needs to place, route, time and power the
block. The ports and their protocol are described in the Echidna-ME interface specification.

``make handoff`` writes the hand-off set into ``build/handoff/`` from the routed database and
checks it. Every figure below names the run that made it. Figures from the layout of commit
``a86cf83`` are those of the signed-off design (run records Closure at the cause and Whole sign-off
after closure).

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
to placement inside the block's bounding box. The abstract was read back by the layout tool
with such a layer added, and gave the two outline rectangles and every pin. It has not been
placed in a chip.

Both arms are blocked on every routing layer that the block uses, M1 to M9. Signals are routed on
M1 to M7, and the grid's rails and straps lie on M1, M2 and M5 to M9. The notch is free on every
layer. Each pin keeps one routing pitch of clearance from the obstructions on its layer, and
nothing blocks the side of a pin that faces out of the block. Standard-cell rows stop at least
1.08 um inside every edge of the L, the notch's faces included.

The hand-off check (``make check-handoff``) holds the abstract to this. It compares the overlap
pieces with the L read from the routed DEF, keeps every obstruction inside the arms, and requires
the arms to be blocked on each layer that the DEF routes on. It also reads the GDS and fails if
any metal or via shape of the block lies inside the notch.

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
and centre. On the layout of ``a86cf83`` the groups span:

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
     - y 109.1 to 149.2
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
tree, clocked 63 to 76 ps ahead of the registers that drive them at the slow corner and 35 to
44 ps at the fast corner (``make clock-report CLOCK_STAGE=final`` on the layout of ``a86cf83``),
which covers their 50 ps of input hold. ``rst_n`` is active low and synchronous and must come from the chip's reset
synchronizer. It is sampled at every edge by one register that drives every internal reset, and by
the three input ``tready`` registers directly. How the streams behave across a reset is given in
the Echidna-ME interface specification, section Reset.

The insertion delay below comes from ``make handoff-clock`` on the routed design of commit
``a86cf83``, one session a corner, with the extracted parasitics and the functional constraints
without port drivers (an ideal edge at ``clk``). Arrivals are rise, with the block's 5% derates.

.. list-table:: Clock arrival in ps
   :header-rows: 1

   * - Corner
     - Registers, earliest
     - Registers, mean
     - Registers, latest
     - SRAM clock pins, mean
   * - slow
     - 320.2
     - 375.5
     - 382.2
     - 306.8
   * - typical
     - 237.2
     - 278.0
     - 285.2
     - 227.4
   * - fast
     - 188.6
     - 221.7
     - 228.9
     - 181.7

The earliest figure is the early arrival (derated by 0.95) and the others are late arrivals
(1.05).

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

Because the models hold ``scan_en`` low, ``scan_en`` has no arcs, only its capacitance (4.1 fF in
the fast model of ``a86cf83``, the input of its port buffer). The pixel streams' ``tlast`` has
none either, because the block
does not use it. The SRAMs have a typical-only timing view, which is read at every corner with a
10% derate in place of the cells' 5%. Arcs through the SRAMs are therefore estimates at every
corner.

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
     - 281.7
     - 281.7
     - 364.0
     - 364.0
     - 947.0
   * - typical (0.70 V, 25 C)
     - 208.1
     - 208.0
     - 271.6
     - 271.5
     - 659.6
   * - fast (0.77 V, 0 C)
     - 164.6
     - 164.6
     - 218.0
     - 218.0
     - 596.7

The model figures are from ``make handoff`` and the design figures from ``make handoff-clock``,
both on the routed design of commit ``a86cf83``. The setup and hold checks are taken at the
block's ``clk`` pin, so they contain the insertion delay. At the fast corner the inputs' hold
checks read 80 to 185 ps at the smallest slews of their tables. The chip's clock tree should therefore take ``clk`` as a
sink with the model's insertion delay, so that the chip's registers on the streams are clocked
about as late as the block's own.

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
stitched again in clock order after the clock tree. ``make check-scan`` on the routed netlist of
``a86cf83`` shifted every chain at 100 MHz and found 611 to 612 flops each. Chain ``i`` runs
from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` is active
high and must be low in functional operation, and it also opens every clock gate.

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
with a fixed source at each feed point. The whole sign-off run on the layout of ``a86cf83`` read
0.74% on VDD (5.2 mV) and 1.63% on VSS (11.4 mV) of 0.7 V, and 140.9 mW on the sustained workload
at the typical corner. A chip whose bumps, package or redistribution layer drop voltage of their
own must share the 2% out between them and the block.

Fetch-path slack
================

The window fetch runs four register stages from the candidate address register (T) to the match
input, from each of the 16 banks. The table below is copied from the output of
``make fetch-slack`` (``build/echidna_me/reports/fetch_slack.rst``) on the layout of commit
``a86cf83``, setup slack at the slow corner with extracted parasitics. It must be copied again
whenever the layout changes.

.. list-table:: Fetch-path setup slack in ps, slow corner, layout of ``a86cf83``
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
     - 282.0
     - 554.3
     - 386.6
     - 430.4
     - 282.0
   * - prev
     - 1
     - 288.2
     - 542.9
     - 390.9
     - 430.4
     - 288.2
   * - prev
     - 2
     - 261.4
     - 582.1
     - 449.2
     - 430.4
     - 261.4
   * - prev
     - 3
     - 293.2
     - 591.5
     - 449.1
     - 430.4
     - 293.2
   * - prev
     - 4
     - 262.7
     - 645.8
     - 481.9
     - 430.4
     - 262.7
   * - prev
     - 5
     - 265.1
     - 644.2
     - 479.1
     - 430.4
     - 265.1
   * - prev
     - 6
     - 297.8
     - 597.5
     - 476.5
     - 430.4
     - 297.8
   * - prev
     - 7
     - 301.4
     - 607.5
     - 451.0
     - 430.4
     - 301.4
   * - next
     - 0
     - 193.6
     - 531.2
     - 273.6
     - 381.0
     - 193.6
   * - next
     - 1
     - 156.8
     - 545.8
     - 264.5
     - 381.0
     - 156.8
   * - next
     - 2
     - 206.9
     - 591.7
     - 330.8
     - 381.0
     - 206.9
   * - next
     - 3
     - 255.6
     - 634.7
     - 352.8
     - 381.0
     - 255.6
   * - next
     - 4
     - 225.8
     - 621.7
     - 425.2
     - 381.0
     - 225.8
   * - next
     - 5
     - 220.9
     - 632.0
     - 442.6
     - 381.0
     - 220.9
   * - next
     - 6
     - 217.5
     - 581.3
     - 431.2
     - 381.0
     - 217.5
   * - next
     - 7
     - 269.0
     - 567.2
     - 449.6
     - 381.0
     - 269.0

What was not checked
====================

* DRC ran on 173 of the die's 864 windows in each of five draws of the sign-off command, 865
  windows read in all without a violation (run record DRC draws); the draws may repeat windows, and
  no window outside them was checked.
* The SRAMs are black boxes for DRC and LVS. Their layout is the chip's to merge.
* SRAM timing rests on a typical-only view at every corner, with a 10% derate.
* The abstract was read back by the layout tool but not placed or routed in a chip, and the
  models were not compared with a flat timing run of the block inside a chip.
* The bump map is the one assumed for the drop analysis, not the chip's.
