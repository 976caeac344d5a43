Clock tree and the SRAM clock lead
==================================

The tree is built from ``clk`` with the SRAM clock pins taken off, and clock
wires estimated at M5's values. By the tree builder's own count it has 464
buffers in eight levels, 313 to 327 ps of insertion, 13 ps of skew and at most
45 ps of slew at a register (slow corner, placement wires, no derate).

The work was in hanging the 20 SRAM clock pins back on it about 60 ps ahead of
the registers that drive their inputs (the plan's useful skew for their 50 ps
of hold). Four tries were made, each on the same tree.

.. list-table::
   :header-rows: 1

   * - try
     - how the tap was chosen
     - SRAM lead at the slow corner
     - result
   * - 1
     - net nearest the target arrival, measured at its driver
     - not measured
     - all eight north banks on one leaf net, up to 165 um from their pins;
       hold repair found 7,623 failing ends at -527 ps and was stopped
   * - 2
     - net with a pin within 20 um, arrival at that pin nearest the target
     - -146 to +51 ps
     - the SRAM's 25 fF and its wire slowed the tapped nets; 7,391 hold ends,
       8,326 hold buffers, then taken back by the repair (hold -64 ps)
   * - 3
     - as 2, within 60 um, through a BUFx4 beside the SRAM pin
     - -23 to +93 ps
     - the buffer and wire took 70 to 120 ps, not the 25 ps guessed
   * - 4
     - as 3, with the delay from tap to pin measured and the buffer's input
       moved in rounds, the best tap kept
     - -16 to +102 ps, 16 of 20 within 35 to 102 ps
     - hold met at the 10 ps margin with 3,644 hold buffers

The fourth is in ``flow/cts.tcl``. The leads at both corners, from
``make clock-report`` (mean of each SRAM's drivers minus its clock arrival):

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead, slow (ps)
     - lead, fast (ps)
   * - vector store 0, 1
     - 101.9, 101.4
     - 59.5, 59.5
   * - vector store 2, 3
     - 42.6, 43.7
     - 26.4, 27.9
   * - next-frame banks 0 to 3
     - 63.9, 62.9, 55.1, 56.2
     - 37.6, 36.7, 39.6, 40.4
   * - next-frame banks 4 to 7
     - 0.9, 53.2, 49.7, 96.5
     - 0.9, 35.6, 32.2, 54.7
   * - previous-frame banks 0 to 3
     - 64.6, 55.4, 66.7, 67.4
     - 33.7, 35.8, 37.1, 38.3
   * - previous-frame banks 4 to 7
     - 47.6, 39.0, 35.5, -16.1
     - 30.9, 23.6, 20.1, -12.9

The registers' own arrival at the clock-tree stage was 331.7 to 369.8 ps (mean
347.4) at the slow corner and 188.2 to 223.5 ps (mean 204.4) at the fast one,
derates included.

Hold buffers
------------

Hold repair at the tree stage was allowed the platform's HB delay cells, which
it bars with its other xp cells. The first failing ends after the tree were not
the SRAMs but the pixel inputs: their registers are clocked about 35 ps after
the mean arrival that the port budgets count from, and nothing lies between
port and register, so each needs about 50 ps at the fast corner::

    Startpoint: pix_prev_tdata[44] (input port clocked by clk)
    Endpoint: u_refill_prev.entry_0_data[44]$_DFF_P_
                   172.4  172.4   clock network delay (propagated)
                   206.9  206.9   clock network delay (propagated)
                          -49.7   slack (VIOLATED)

Before repair, 1,920 of the failing hold ends at the fast corner were pixel
inputs (counted on the second try's tree). Two SRAMs missed their lead and rely on
hold buffers: next-frame bank 4 (its taps within 60 um arrive too late) and
previous-frame bank 7 (at the notch corner, no early net within reach).

After routing
-------------

With the flow's extraction on the routed design (``make clock-report
CLOCK_STAGE=final``) the tree is much faster than the placement estimate said,
and the leads shrank with it, because they were chosen on estimated wire delays:

.. list-table::
   :header-rows: 1

   * - corner
     - registers: min, mean, max (ps)
     - register skew
     - SRAM pins: min, mean, max
     - SRAM pin spread
     - SRAM lead
   * - slow
     - 182.3, 204.9, 225.4
     - 43.1 ps
     - 142.9, 172.0, 205.9
     - 63.0 ps
     - -1.7 to +63.0 ps, 12 of 20 under 35 ps
   * - fast
     - 105.6, 119.0, 130.6
     - 25.0 ps
     - 79.3, 96.3, 115.7
     - 36.4 ps
     - +2.7 to +38.1 ps

So the plan's 60 ps lead is not reached after routing: most SRAMs lead their
drivers by 15 to 40 ps, and next-frame bank 4 and previous-frame bank 7 by
almost nothing. Hold at their inputs is met by hold buffers instead. Choosing
the taps on extracted wires (a second pass after routing) was not tried.
