Routing to GDS
==============

The design went from the clock-tree stage through global route, repair on its
wires at both corners, detailed route, fill and the GDS merge. Figures are at
the slow corner for setup and the fast corner for hold unless named, from
``reports/route_global.rpt`` and, after extraction, ``reports/final_timing.rpt``.

Global route
------------

The first run kept a quarter of each layer's tracks in hand (the platform's
0.25). The global router ended with 1,789 tracks of overflow on 1,751 gcell
edges against that reduced capacity, though no edge was short of real tracks;
its tightest spot, at (130, 10) um, was at 117% of what detailed routing can
fill, and 0.6% of the die was over 100%.

The congestion report put every overflowing edge in the die's first and last
rows of gcells and along the pin edge of bank 4 of both rows (x 130 to 150 um),
where 276 SRAM pins face each other across the 16.5 um channel and the clock,
reset and scan pins enter from the south edge. The detailed router, given the
same guides, ended with no violation after five passes. We then kept 15% in
hand (``ROUTING_LAYER_ADJUSTMENT``) and let the global router run its full
count of rounds, which left 207 edges over the reduced capacity, in the same
places, and routed clean again. A hundred rounds gave the same route as the
router's own early end.

Timing before and after repair on the global routes (15% run):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS before
     - setup TNS before
     - hold WNS before
     - setup WNS after
     - hold WNS after
   * - slow
     - -299.5 ps
     - -9,562 ps
     - -15.4 ps
     - +35.6 ps
     - +32.1 ps
   * - fast
     - +207.2 ps
     - 0
     - -8.4 ps
     - +245.9 ps
     - +10.1 ps

The setup miss before repair came from the first global routes' detours
around the channel mouths, and sizing and buffering mended it. Hold repair at
this step added 3,852 hold buffers, most of them at ends between 0 and 10 ps
of hold slack, which the margin pads.

Detailed route and final figures
--------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - overflow (tracks over the reserve)
     - router DRC
     - setup WNS slow / fast
     - hold WNS slow / fast
     - TNS
     - cell area
   * - 25% reserve
     - 1,789
     - 0
     - +36.7 / +254.1 ps
     - +25.9 / +9.0 ps
     - 0
     - 32,113 um2
   * - 15% reserve
     - 207
     - 0
     - +44.8 / +252.0 ps
     - +24.9 / +8.8 ps
     - 0
     - 32,095 um2

Cells in the final design (15% run): 28,050 logic, 3,642 buffers, 7,308 hold
buffers, 484 clock buffers (20 of them the SRAMs' own), 9,811 taps, 136,418
fill and decap, 20 macros.

The route stage stops before the router when more gcell edges than
``ROUTE_OVERFLOW_EDGES`` are over capacity, or when timing misses by more than
``ROUTE_SETUP_LIMIT`` or ``ROUTE_HOLD_LIMIT``. A run with the edge limit set to
100 stopped there as it should (FLW-0081).

What is left
------------

The 207 overflowing edges are not fixed at their cause, which lies in the
floorplan (pin density at the bank-4 channel and the ports on the south edge
inside it). The hold buffer count, 7,308, is high: about 1,900 of the first
failing ends were pixel inputs whose registers are clocked 35 ps after the
mean arrival, and the 10 ps margin pads many ends that already met hold. The
timing above is the flow's own extraction with the platform's rules. Sign-off's
slack, clock and electrical checks were run on this database afterwards (record
008-port-buffers); its DRC, LVS and drop checks were not.
