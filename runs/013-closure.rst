Closure at the cause
====================

The layout of ``e065198`` signed off, but it reached that verdict by margin and repair in four
places where its own records named a cause: 6,878 hold buffers, SRAM clocks short of their lead,
flow timing 8 to 14 ps off sign-off's, and about 200 global-route edges over the reserve at the
channel of banks 4 and 5. The trial runs below (rows 013 to 026 of ``runs.csv``) were made on the
working tree that became commit ``b486cf7``, each from the floorplan on, and judged at the routed
design with the flow's final timing and, where named, sign-off's slack check
(``signoff run ... --only slack -D build=...``).

Flow against sign-off
---------------------

Three things set the flow's final timing apart from sign-off's. Sign-off reads one corner in each
session and the SDC after the SPEF. The port budgets count from a register that ``at_mean_arrival``
picks at the mean clock arrival, and it picks it from the parasitics in place when the SDC is read.
``flow/finish.tcl`` read the SDC before its SPEF and timed both corners in one session, so its
reference register sat elsewhere. On the ``e065198`` layout the same SPEF read setup 64.3 ps alone
at the slow corner and 71.8 ps with the fast corner loaded too, and hold 7.5 ps at the fast corner
once the SPEF went in first, against sign-off's 5.3 ps. The same ordering fault was in every
stage: the tree, route and report scripts now read the constraints again after each change of
parasitics.

The second was the extractor. With sign-off's SPEF in the flow's timer the slow corner read
65.3 ps of setup against sign-off's 64.5 ps, but the flow's own extraction read 54.9 ps on the
same layout (row 017), about 1.2% more delay on every cell of the worst path. The router's
extraction engine, in every version it offers, read 53 to 56 ps. The final parasitics are now
extracted by OpenROAD, as sign-off does (``flow/extract.tcl``), which is the third: OpenROAD's LEF
reader gives the cut layers no resistance, and sign-off sets the platform's via values. With
those, the flow read within 0.7 ps of sign-off at every mode and corner on row 022's layout. On the
final layout of ``a86cf83`` (row 029) it reads:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``e065198`` flow
     - ``e065198`` sign-off
     - ``a86cf83`` flow
     - ``a86cf83`` sign-off
   * - func SS setup / hold
     - 71.8 / 28.1
     - 85.6 / 22.5
     - 53.0 / 19.1
     - 53.1 / 21.3
   * - func TT setup / hold
     - not timed
     - 195.9 / 13.8
     - 180.6 / 12.7
     - 180.9 / 12.6
   * - func FF setup / hold
     - 246.3 / 13.2
     - 255.8 / 5.3
     - 247.1 / 6.2
     - 247.4 / 6.3
   * - shift SS setup
     - not timed
     - 6,546.4
     - 6,544.9
     - 6,559.0

(ps; the shift mode's hold equals the functional mode's at each corner.) The final timing now
runs one session for each mode and corner (``flow/final_timing.tcl``). Paths inside the block
agree within 0.3 ps. Two port paths do not: the sign-off command's procedure that picks the reference
register at the mean arrival (``at_mean_arrival``) runs in two versions, one for the router's timer
and one for sign-off's, and at the slow corner they pick different registers
(``u_refill_prev.entry_0_data[237]`` against ``u_refill_next.group[0]``). The pixel inputs' hold
at SS then reads 2.2 ps apart and the worst shift-mode output (``vout_tdata[25]``) 14.1 ps apart,
the flow on the pessimistic side in both. This was not closed.

Hold buffers
------------

A report that follows each hold buffer to its loads and back to its source
(``flow/report_hold_buffers.tcl``) split the 6,878 of ``e065198`` as: 5,019 on scan shift links,
1,192 on pixel inputs, 430 at SRAM inputs, 19 on other ports and 218 register to register. Scan
was the largest class, which no record had seen.

*Scan shift links.* Chains are stitched by location before the tree, so a link often joins two
registers on different leaves, and where the second is clocked later its hold fails by the skew.
The tree stage now stitches each chain again, keeping its registers and ports: leaf by leaf from
the latest leaf to the earliest, so that every link runs within one leaf or toward an earlier
one (row 014: 5,019 to 244).

*SRAM clock lead.* ``runs/005-clock-tree.rst`` read the routed leads without parasitics, since
``flow/report_clock.tcl`` extracted but never read the SPEF; with them, ``e065198``'s leads were
6.7 to 108.9 ps at the slow corner (previous-frame bank 7 at 6.7, vector store 1 and 2 at 13 and
19). The taps were also chosen on the platform's clock wire values, because reading the SDC again
after the tree sourced them back over ``set_wire_rc -clock -layer M5``. Rather than tuning the taps
a second time, each SRAM clock pin now gets a latency of -60 ps before the tree is built and the
tree builder makes it as skew, so the taps and their buffers are gone (row 017). The buffer list
names every LVT size from x2 up for the small steps. SRAM-input hold buffers fell to 7.

*Pixel inputs.* Their registers sit behind the refill entries' clock gates, about 30 ps after the
reference register at the fast corner in ``e065198``. Three ways of clocking them earlier were
tried. Moving each clock gate up the tree to a net that makes up its lateness (rows 014 to 016)
balanced the gated branches within 6 ps at first, but with a 20 ps lead for the pixel gates the
rounds never settled: hanging a branch of 513 registers on an upper net slowed that net's other
sinks, and the register mean moved between 324 and 356 ps from one round to the next. A latency of
-20 ps on the 2,136 pixel input registers, built by the tree (rows 017 and 021), left the pixel
hold buffers as they were and added 665 to 1,170 register-to-register ones, because the early
registers launch into the window staging on the normal clock. The hold need is in the port budget
itself: 0 ps of minimum input delay from the mean arrival, 10 ps of uncertainty, the scan flop's
hold time and the early derate on the reference register's clock come to about 27 ps at the fast
corner. So delay cells are the cheaper answer, and each pixel port buffer is an ``HB2xp67`` in
place of a plain buffer, one cell per bit ahead of both entries (row 019). An ``HB3xp67`` did not
do better (row 024).

*Margins.* The tree and route stages repaired to 15 ps. The router's hold repair also pads ends that
meet their margin narrowly, by its own allowance for coupling, unless the margin is under 0
(rows 022 and 023: 1,657 against 2,738). The tree and route stages now repair only their
estimates' misses (margin -0.1 ps), and a new stage (``flow/eco.tcl``) repairs hold on the
extracted routed design at the fast corner to 1 ps, the flow-to-sign-off difference of the table
above rounded up. That stage must hold the fast corner alone: with both corners loaded it put the
port budgets on another register and left the pixel inputs at -7.4 ps (row 020).

.. list-table::
   :header-rows: 1

   * - hold buffers
     - ``e065198``
     - ``a86cf83``
   * - SRAM inputs
     - 430
     - 6
   * - pixel inputs (beside the 1,028 port delay cells)
     - 1,192
     - 1,515
   * - other port inputs
     - 19
     - 1
   * - scan shift links
     - 5,019
     - 76
   * - register to register
     - 218
     - 98
   * - all
     - 6,878
     - 1,696

The pixel inputs are the one class that grew. The tree and route stages repair on estimates with
both corners loaded, the routed repair at the fast corner alone (in row 022: 1,084, 295 and 278
hold cells).
Which stage put which cell on the pixel paths was not traced. On the one pixel path read by
hand (bit 44 of the previous frame, row 025) the port delay cell alone met hold by 12.6 ps, and the
added cell was not needed.

SRAM clock lead on the routed design (``make clock-report CLOCK_STAGE=final``, lead = mean
arrival of the registers that drive the SRAM's inputs less its own):

.. list-table::
   :header-rows: 1

   * - corner
     - ``e065198``
     - ``a86cf83``
     - register skew ``e065198`` / ``a86cf83``
   * - slow
     - 6.7 to 108.9 ps
     - 62.7 to 75.8 ps
     - 46.4 / 15.9 ps
   * - fast
     - 10.0 to 70.5 ps
     - 34.6 to 43.8 ps
     - 35.9 / 13.7 ps

The insertion delay grew from 331 to 394 ps (slow, mean) and 194 to 230 ps (fast), as the tree is
deeper for the SRAMs' lead and the clock now enters at the west edge.

The bank channels
-----------------

Taking ``clk``, ``rst_n`` and the scan ports out of the channel of banks 4 and 5 (row 013) did not
clear the overflow. It moved into the 1.08 um strips between the bank rows and the die's south and
north edges, which the global router used as a bypass from channel to channel (143 edges). Closing
the strips to routing moved it back into the channel of banks 4 and 5 itself (row 014, 213 edges):
the cause was the channel's own load. Logic, repair buffers and inverters stood in the channels and
took the tracks that 276 SRAM pins need. Soft placement blockages over the eight channel halves
took it to 7 to 13 edges (rows 015, 022 and 029). Hard blockages, which would also keep out the cells
that legalization moves in, fail detailed placement on the channels' tap cells (row 026).

The 13 edges left are not at bank 4. They lie over the east end of next-frame bank 7 (x 213.8 to
214.9 um, y 4 to 51 um), one track over the 15% reserve on each, where routes from the channel of
banks 6 and 7 cross the bank on M6 into the southeast arm. Detailed routing is clean there, and
``ROUTE_OVERFLOW_EDGES`` is now 30. This is the class that the three attempts above did not close.

The notch
---------

The notch's routing obstructions started 0.2 um inside it, and the router used that strip: wires and
vias on M2 to M7 lay up to 0.17 um inside the notch in the GDS, found by the new hand-off check.
Obstructions at the edge itself gave 136 end-of-line spacing faults between the ``vout`` pin ends
and the obstruction (row 018). They now reach the edge everywhere except a window 0.2 um deep and
0.1 um wider than each ``vout`` pin on each side, and the GDS has no shape inside the notch.

What was not run
----------------

Each trial was one run, from the floorplan, so the spread between runs of nearly the same input is
seen only in passing: rows 022 and 024 differ by one port cell and came out with 598 and 1,105
clock buffers.
