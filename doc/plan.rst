========================
Echidna-ME specification
========================

Echidna-ME is the motion estimator of our 4K 240 Hz frame-rate converter. For every 8x8 block of
a picture it finds one whole-pixel motion vector at an instant between two input frames, by
three-dimensional recursive search (3DRS). Each block tests ten candidate vectors taken from its
neighbours in this field and in the previous field, plus four pseudo-random updates and the zero
vector, and keeps the one with the lowest SAD plus penalty. The method, and the way the two frames
are displaced around the interpolated instant, follow "A 27 mW 1.1 mm2 Motion Estimator for
Picture-Rate Up-converter", section 2. The datapath is our own, a fixed pipeline that starts one
candidate every two cycles.

The block is flat, has one clock (``clk``, 1.0 GHz, and 1.2 GHz in its faster grade) and one reset,
and is implemented in ASAP7 as the single level ``echidna_me``. It contains 16 window SRAMs (``fakeram_256x128``) behind two
crossbars, four vector SRAMs (``fakeram_256x64``) and about 47,000 standard cells in an L-shaped
outline. Ports, packet formats and every outcome seen at the ports are given in the Echidna-ME
interface specification.

Throughput
==========

A 4K picture (3840 x 2160) has 480 x 270 = 129,600 blocks. The converter makes three pictures
between each pair of 60 Hz input pictures (phases 1/4, 1/2 and 3/4) and runs two passes for each,
so the estimator must search 3 x 2 x 60 x 129,600 = 46.7 M blocks/s. At one block every 20 cycles
the block delivers 50 M blocks/s.

Per picture and pass the search takes 129,600 x 20 = 2,592,000 cycles, in a slot of 1/360 s, which
is 2,777,778 cycles. The remaining 185,778 cycles (6.7% of the slot) cover stalls and the gap
between pictures. The gap is about a thousand cycles. A new picture's configuration is taken only
after the last output beat of the previous picture, and its first block then waits for
previous-field rows 0 and 1, which ``vin`` takes only after the picture has started, at one beat
every two cycles and W/2 + 1 beats a row, besides its first seven window strips. With all streams
always valid and ready, one 4K-wide picture (480 blocks) after another gives its first output beat
1,027 cycles after the previous picture's last, and a 512-block-wide picture after a 480-wide one
1,091 (run record Gap between pictures). A 4K picture therefore takes 2,592,987 cycles from first
output beat to first output beat, within the slot.

The sizing parameter ``MATCH_PIXELS`` (pixels matched per cycle) is 32, so each candidate takes two
cycles and a block takes 20. At 16 a block takes 40 cycles, which serves 4K at 120 Hz. The chip's
4K 120 Hz product uses that build (The 4K 120 Hz derivative, below).

The chip's fast bin clocks the block at 1.2 GHz (833 ps, the 1.2 GHz grade below). At 20 cycles per
block that gives 1000 / (0.833 x 20) = 60.0 M blocks/s, with 28% in hand over the 46.7 M needed.

The throughput figure is measured on the sustained run with a 512x128 picture (64 x 16 blocks,
512 output beats), all streams always valid and always ready:

``cycles_per_block = (cycle of last vout beat - cycle of first vout beat) / (2 x (beats - 1))``

The cycle of a beat is the clock edge at which it transfers. Beats carry two blocks, so an ideal
design gives 40 x 511 / (2 x 511) = 20.00 exactly, and any stall gives more. Row changes and the
previous-field rows must never stall this run.

Search
======

Blocks and vectors
------------------

A picture is W x H blocks, with W even from 2 to 512 and H from 1 to 511. Block (x, y) covers
pixel rows 8y to 8y+7 and columns 8x to 8x+7. Blocks are searched in raster order (y outer, x
inner) and block index i = yW + x. Pixels are 8-bit unsigned luma. A vector (vx, vy) is whole-pixel,
vx 8-bit and vy 7-bit two's complement. Every candidate is clamped to the search range, vx to
[-64, +64] and vy to [-32, +32], by saturation.

Candidates
----------

The ten candidates of block (x, y) issue in this order. A candidate whose source lies outside the
picture is replaced by the zero vector but keeps the class and penalty of its slot.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 42

   * - Slot
     - Candidate
     - Class
     - Present when
   * - 0
     - zero vector
     - 0 zero
     - always
   * - 1
     - previous field at (x, y)
     - 1 temporal
     - always
   * - 2
     - previous field at (x+2, y+1)
     - 1 temporal
     - x+2 < W and y+1 < H
   * - 3
     - previous field at (x-2, y+1)
     - 1 temporal
     - x >= 2 and y+1 < H
   * - 4
     - left: this picture's winner at (x-1, y)
     - 2 spatial
     - x >= 1
   * - 5
     - upper: this picture's winner at (x+1, y-1)
     - 2 spatial
     - y >= 1 and x+1 < W
   * - 6
     - slot-4 vector + U[a]
     - 3 update
     - always (on the zero vector when slot 4 is missing)
   * - 7
     - slot-4 vector + U[b]
     - 3 update
     - always
   * - 8
     - slot-5 vector + U[c]
     - 3 update
     - always
   * - 9
     - slot-5 vector + U[d]
     - 3 update
     - always

Slots 0 to 3 do not depend on the previous block's result, so they fill the ten cycles that the
previous winner takes to come round the loop. Note that the left candidate at x = 0 is missing,
not the last block of the row above.

A previous-field vector is used as stored, which in pass 1 means after the input negation, and is
then clamped. It can lie outside the range (for example vx = -128), so the clamp matters. An update
adds U to the slot-4 or slot-5 vector before that vector is clamped, in 9-bit and 8-bit arithmetic,
and the sum is clamped. Both spatial vectors are earlier winners and already in range, so for
example (+64, 0) + (+3, 0) gives (+67, 0), clamped to (+64, 0).

The update table U, indexed 0 to 7, holds (dx, dy) = (+1, 0), (-1, 0), (0, +1), (0, -1), (+3, 0),
(-3, 0), (0, +3), (0, -3). The indices come from a 16-bit Galois LFSR that shifts right and XORs
0xB400 into the state whenever the bit shifted out is 1. The state is loaded with the configured
seed at the start of each picture and steps once per block, so block i uses the state after i
steps. The indices are a = s[2:0], b = s[5:3], c = s[8:6] and d = s[11:9]. With seed 0xACE1, block
0 uses a, b, c, d = 1, 4, 3, 6 and block 1 uses state 0xE270 (0, 6, 1, 1). A seed of zero would
lock the LFSR and is rejected.

Release 1.0 had (0, +2) and (0, -2) as U[6] and U[7]. A winner differs from its neighbour's vector
by at most one update, so a vertical pan that the recursion builds up from the zero vector reached
the end of the row range (+-32) only after 16 block steps. With a step of 3 it takes 11. The other
entries and the LFSR are unchanged. The RTL takes the vertical step from the define
``ME_VERTICAL_UPDATE_STEP``, which is 3 unless it is set. The base layers are built with 2, so that
the table can later be changed in metal alone.

Phase split and fetch positions
-------------------------------

At phase k/4 (k = 1, 2 or 3) the previous frame is displaced back by about k/4 of the candidate
vector D and the next frame forward by the rest. Per component, with t = k x d, the previous-frame
share is ``r = sign(t) * ((abs(t) + 2) >> 2)``, which is round(k x d / 4) with halves rounded away from
zero. The two displacements always add up to D. For block (x, y):

* the previous-frame block has its top-left pixel at column 8x - rx, row 8y - ry;
* the next-frame block has its top-left pixel at column 8x + dx - rx, row 8y + dy - ry.

Each position is then clamped on its own, the column to [0, 8W-8] and the row to [0, 8H-8], so
both fetched blocks lie inside the picture. The vector itself is kept as it was.

.. list-table:: Examples of r and d - r
   :header-rows: 1

   * - d
     - k = 1
     - k = 2
     - k = 3
   * - +64
     - 16, 48
     - 32, 32
     - 48, 16
   * - +7
     - 2, 5
     - 4, 3
     - 5, 2
   * - -6
     - -2, -4
     - -3, -3
     - -5, -1
   * - -2
     - -1, -1
     - -1, -1
     - -2, 0
   * - -1
     - 0, -1
     - -1, 0
     - -1, 0

Every fetch lies within 48 columns and 24 rows of its block, whatever the update table. An update
is added before the clamp to the search range, so d always lies in [-64, +64] for columns and
[-32, +32] for rows, and the table only changes which vectors in that range are tried. For
example, (0, +31) + (0, +3) gives (0, +34), clamped to (0, +32). Both shares grow with abs(d). The
previous-frame share r is largest at k = 3, (3 x 64 + 2) >> 2 = 48 columns and
(3 x 32 + 2) >> 2 = 24 rows. The next-frame share d - r is largest at k = 1, 64 - 16 = 48 columns
and 32 - 8 = 24 rows. The clamp to the picture can only move a position toward the block, because
the block itself lies inside the picture. That bounds the window store below.

Match and winner
----------------

The SAD is the sum over the 64 pixel pairs of the absolute difference between the previous-frame
block and the next-frame block (at most 16,320). The candidate's total is SAD plus the penalty of
its class, saturated at 16,383 (14 bits). Each class has its own 10-bit penalty from the
configuration. The winner is the candidate with the smallest total, and on a tie the earlier slot
wins. Its result word holds the vector, the total as match error, its class, and a flag that is set
when SAD plus penalty exceeded 16,383.

Passes
------

Pass 0 scans the picture top to bottom and left to right. Pass 1 scans the picture rotated by 180
degrees. The DMA delivers the pixels and the previous field in reverse order, and the block negates
every received previous-field vector and every output vector, so the datapath is the same in both
passes. Input negation wraps in the vector's own width (-(-128) = -128), and the clamp then brings
the value into range. Output vectors are always in range and never wrap.

Window store
============

Layout
------

Each frame has a window of 72 rows by 224 columns in eight banks (``fakeram_256x128``, 256 words
of 128 bits). The idea of caching the whole search area so that no candidate can miss follows "A
27 mW 1.1 mm2 Motion Estimator for Picture-Rate Up-converter", section 3.1. A bank word holds 16
pixels, a column group of eight and its right neighbour, with pixel j in bits [8j+7:8j]. Any
8-pixel row span starting in the group is therefore one read.

The pixel streams deliver the picture as a sequence of strips, one for each block and its column
group. Strip s = yW + n (block row y, group n) holds picture rows 8y-32 to 8y+39 and columns 8n to
8n+15, so window row r is picture row 8y-32+r. Rows and columns outside the picture are padding and
are never used, because every fetch is clamped inside the picture.

.. list-table:: Window addressing
   :header-rows: 1

   * - Item
     - Rule
   * - slot of strip s
     - s mod 28 (a ring of 28 column groups, 224 columns)
   * - bank of window row r
     - r mod 8
   * - bank address of row r
     - (r div 8) x 28 + slot, 0 to 251 (words 252 to 255 are unused)
   * - refill beat k of a strip (0 to 17)
     - rows 4k to 4k+3 into banks 4 x (k mod 2) + i (i = 0 to 3), address (k div 2) x 28 + slot

Every bank has one fixed refill lane, so the refill path needs no rotation. The slot is computed
from the strip number on both the write and the read side, so no table is kept.

Fetch addressing
----------------

A fetch is the top-left pixel (col, row) of one clamped block in one frame, during block row y. It
reads group g = col div 8, which always lies within x-6 to x+6, in strip s = yW + g. The top row
lies in window row w0 = row - 8y + 32, which is between 8 and 56, and the pixel offset is
o = col mod 8. Half 0 of the candidate reads rows w0 to w0+3 and half 1 reads rows w0+4 to w0+7.
Row w0+4h+i comes from bank (w0+4h+i) mod 8 at address ((w0+4h+i) div 8) x 28 + slot, and its
eight pixels are word pixels o to o+7. Every candidate thus reads each bank of its frame exactly
once over its two cycles. Window rows 0 to 7 and 64 to 71 are written but never read.

For example, block (10, 5) of a 64-block-wide picture at phase 2 with candidate (+7, -3) has its
previous-frame block at column 76, row 42. That is group 9, strip 329, slot 21, w0 = 34 and offset
4. Half 0 reads banks 2, 3, 4 and 5 at address 133, and half 1 reads banks 6 and 7 at address 133
and banks 0 and 1 at address 161.

Refill and hazards
------------------

Reads always win. A refill write waits in a two-entry staging buffer per bank until a cycle in
which its bank is not read. While the search runs, each bank is read once in every two cycles, so
it has ten free cycles per block for the nine writes of a strip (18 beats of 4 rows over 8 banks).
Refill can run at 10/9 of the rate at which the search consumes strips, and the staging sustains
one beat per cycle against the 0.9 beats per cycle needed.

Two rules keep reads and writes apart.

* Block (x, y) issues only when, in both frames, every strip up to yW + min(x+6, W-1) has been
  completely written into the banks.
* Strip s is written only when s is below the lowest strip still reachable by a block whose reads
  are not complete, plus 28. Block (x, y) reaches strips from yW + max(x-6, 0). Until then the
  refill stops and the stream's ``tready`` falls.

The second rule means a slot is overwritten only after every block that can read its old strip has
finished reading. Neither rule can deadlock, because the strips a waiting block needs always lie
below the write limit.

Row change and ring size
------------------------

At a row change the first block of the next row needs seven new strips at once, yW+W to yW+W+6,
while the last block of the row needs none. Refill fetches them ahead during the last blocks of the
row. While block (W-7, y) runs, the lowest reachable strip is yW+W-13, and the last strip that
block (0, y+1) needs is yW+W+6. These 20 strips fit the 28-slot ring with 8 to spare, so the
write limit never holds back the prefetch, and rows do not stall. In steady state refill runs up to
15 strips ahead of the search.

Height is limited to 511 blocks so that strip counts and the write limit fit 18 bits: at
512 x 511 blocks the count reaches 261,632 and the limit 261,659, below 262,144.

Vector store
============

The vector store holds 32-bit words (the result-word layout, two per 64-bit word) in four
``fakeram_256x64`` macros. Word j of a row holds blocks 2j and 2j+1, so a row of up to 512 blocks
takes 256 words, and a 4K row of 480 blocks takes 240.

Three macros hold previous-field rows in rotation. While row y is searched, two of them hold rows y
and y+1, and the third takes row y+2 from ``vin``. The macro that held row y-1 becomes free when row
y begins, because no block of row y or later reads it. A row is written only into a free macro,
and ``vin_tready`` stays low until one is free. A block issues only when previous-field rows
y and y+1 (if y+1 < H) have been completely written, either from their packets or as zero fill.

The fourth macro holds this picture's row above. Block (x, y) reads the winner of (x+1, y-1) from
it, and row y's winners are written in pairs behind the reads. Word j is written with blocks 2j
and 2j+1 of row y once block 2j+1 has its winner, after the last read of the same word for row y.
When W = 2, the upper candidate of block (0, y) is the winner of the block searched just before it,
and the store must deliver that winner in time for slot 5. The left candidate comes from a
register, not from the store.

Fetch pipeline and candidate loop
=================================

Cycles count the clock edges at which registers load. T is the edge at which a candidate's fetch
address register loads, which is also its issue.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Register
     - Unit
   * - T
     - candidate fetch address per frame (slot, w0, offset), with vector, class, penalty, first and
       last flags
     - ``me_candidate``
   * - T+1
     - per-bank address, ce, we and write-data repeat registers (half 0 reads, or staged writes)
     - ``me_window``
   * - T+2
     - SRAM captures the address (data about 218 ps later, 240 ps with the 10% derate of a
       typical-only view)
     - macro
   * - T+3
     - bank select, 4 x 128 bits per frame in row order
     - ``me_crossbar``
   * - T+4
     - row shift, 4 x 64 bits per frame (match-unit input)
     - ``me_crossbar``
   * - T+5
     - absolute differences and row sums, half 0
     - ``me_match``
   * - T+6
     - half-0 sum, half-1 row sums
     - ``me_match``
   * - T+7
     - SAD plus penalty, saturated
     - ``me_match``
   * - T+8
     - compare and winner register
     - ``me_match``
   * - T+9
     - next block's left and update-on-left vectors, range clamp
     - ``me_candidate``
   * - T+10
     - their fetch address register (phase split, fetch clamp, slot, w0, offset)
     - ``me_candidate``

The address register holds a candidate for two cycles, with its half bit 0 and then 1, so half 1
runs one edge behind half 0 through every stage. Slots issue at cycles 0, 2, ... 18 of a block's
20-cycle period, and the next block's slot 0 follows at 20. When the previous block's slot 9 issues
at T, its winner loads at T+8 and the next block's slot 4 issues at T+10. Every candidate vector
passes through the same two registers (T+9 and T+10), whether it depends on the winner or not.

.. list-table:: Latency targets
   :header-rows: 1

   * - Path
     - Target
     - Definition
   * - window fetch
     - 4 cycles
     - address register (T) to match-unit input (T+4), from every bank, without contention
   * - candidate loop
     - 10 cycles
     - last candidate's issue (T) to the next block's slot-4 address register (T+10), fetch included

The fetch has three register stages between the address register and the match input, and the
loop is exactly as long as the four slots that do not need the previous winner. T+5 (32 absolute
differences and row sums, fed from about 90 um away) is the longest logic stage.

Reset and picture restart
=========================

``rst_n`` is active low and synchronous, and comes from the chip's reset synchronizer. One register
at the pin samples it every cycle and drives every internal reset. Only control registers are
reset, because the datapath is always written before it is used. No SRAM word is read before it
has been written since reset.

A registered reset would leave each input ``tready`` high for one cycle of the internal reset, and
a beat would transfer into logic that is in reset. To avoid this, the three input ``tready``
registers also take the ``rst_n`` pin directly, in parallel with the pin register, and fall at the
first edge that samples ``rst_n`` low. This is the one exception to the single reset source. The
beat that transfers at that edge is lost, and no beat transfers at any later edge of the reset.

After a reset every input stream is discarded up to its next picture start, marked by ``tuser``.
Discarding alone cannot realign the streams, because a reset that falls after ``vin`` has taken a
configuration header but before the pixel streams have delivered their first beat of that picture
would restart ``vin`` one picture later than the pixels. Each picture therefore carries an 8-bit
picture number in its configuration header and in the first beat of each pixel stream. When a
configuration is accepted, a pixel stream whose number is behind discards whole pictures until it
catches up, and a configuration whose number is behind a pixel stream is dropped. The picture
starts only when all three numbers agree. The same rule runs at every picture, so it also skips a
picture whose configuration was rejected. The exact comparison and the edges of the reset are given
in the Echidna-ME interface specification, sections Picture numbers and Reset.

Scan and clock gating
=====================

The design has full scan in 16 chains of balanced length (611 or 612 flops each), stitched by
location after the first global placement, stitched again in clock order after the tree (see Hold)
and shifted at 100 MHz (``shift`` mode, 10 ns period).
``scan_in`` and ``scan_out`` are 16 bits wide and ``scan_out`` is tied low in the RTL until
stitching. The ASAP7 scan flops have no asynchronous reset, which is why the reset is synchronous.

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``me_clock_gate``) gate the refill staging, the crossbar
and match stages, the candidate lists and the vector store registers. Their test enable comes from
``scan_en``, so every flop shifts in ``shift`` mode.

Floorplan
=========

Outline
-------

The outline is an L, a 360 x 240 um bounding box (3:2) with a 144 x 150 um notch at the northeast
that holds the interpolator. The notch is 21,600 um2, a quarter of the 86,400 um2 box, and the L is
64,800 um2. The notch is a placement blockage and is closed to routing on every layer up to its
edges, except for a window 0.2 um deep at the end of each ``vout`` pin, where the pin keeps its
end-of-line spacing. No wire of the block enters the notch, and the abstract leaves it free for the
chip (see the integration notes). The outline is fixed at RTL freeze from the measured netlist.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - west arm, north row
     - 216 x 84 um
     - previous-frame banks, eight standing macros
   * - west arm, middle band
     - 216 x 72 um (about 70 um inside the halos)
     - address repeat registers and refill staging at the channel mouths, both crossbars, the
       match unit at the east end
   * - west arm, south row
     - 216 x 84 um
     - next-frame banks, the same row mirrored
   * - southeast arm
     - 144 x 90 um
     - candidate unit and sequencer at the inner corner, vector store macros along the south edge
       under ``vin``, output logic at the inner corner under ``vout``

The band height follows from the macros. Each ``fakeram_256x128`` is 16.72 x 84 um, so two rows of
standing macros take 168 of the 240 um and leave 72 um.

West arm width
--------------

A bank row needs the west arm's 216 um. Every macro has all its pins on one long edge, so the
macros stand in pairs with their pin edges facing across a channel. A channel needs at least 14 um,
because a row shorter than that beside a macro gets no tap cell, and cells must lie within 30 um of
one. The pixel pins need a tapped strip of at least 16 um at the west edge for their input
registers. From west to east the row is the pin strip and four pairs:

16 + 8 x 16.72 + 4 x 14 = 16 + 133.8 + 56 = 205.8 um

The arm is 216 um, and the floorplan spreads the 10 um left over across the four channels, which
become about 16.5 um wide. A channel that ends up narrower than 14 um is a hard placement blockage
and carries routes only.

Macro orientation
-----------------

In its R0 orientation a ``fakeram_256x128`` has its pins on the west edge, read data in the lower
37 um, write data above it, and address, ``ce_in``, ``we_in`` and ``clk`` in the top 6 um (78.4 to
83.6 um). Every bank has this control end toward the middle band, where its repeat registers and
clock tap sit. The south row therefore uses R0 with MY partners, and the north row MX with R180
partners. The MY and R180 macros are the west members of their pairs, so their pins face east into
the channel. With the read data toward the band instead, the clock pins would lie 85 um from the
band, with about 110 ps of clock slew against the 60 ps limit and 25 to 38 ps of unbalanced skew.
Read data now runs up to 84 um along the channel on M5 to M7, which the T+2 stage absorbs (about
560 to 610 ps of the 1,000 ps from the farthest bank).

The four ``fakeram_256x64`` macros (16.72 x 42 um) stand along the south edge of the southeast arm
under the ``vin`` pins.

Pins
----

``pix_prev_*`` enter at the west edge beside the north row and ``pix_next_*`` beside the south row,
516 pins each within about 84 um, on M4 and M6. Split over the two layers that is one pin every
326 nm on each, several tracks apart. ``vin_*`` sit on the south edge of the southeast arm and
``vout_*`` on the inner edges of the notch. Refill runs east along each bank row, and read data runs
into the band toward the match unit and the inner corner. Signals cross the macros on M5 to M7,
because the macros block M1 to M4.

No port enters a bank channel. Each pin-facing channel carries 276 SRAM pins of its two banks and
the wires into them from the band, and with the clock, reset and four scan chains' ports entering
the channel of banks 4 and 5 from the south edge, global routing overflowed there. ``clk``,
``rst_n`` and ``scan_en`` now enter on the west edge in the middle of the band between the bank
rows, where most of the logic lies. From there the farthest register is about 480 um away by
Manhattan distance, against 370 um from the old pin; the tree balances its branches from the root
buffer, and its skew at the registers is 16 ps at the slow corner on the routed design (run record
Closure at the cause). The scan chains are stitched west to east,
so the ports of chains 0 to 7 enter beside the clock and those of chains 8 to 15 on the east edge
of the southeast arm. ``make check-floorplan`` holds the pins to these edges and fails when a pin
lies in a channel between window banks.

The channels are soft placement blockages, so the placer keeps logic out of them and leaves their
tracks to the SRAM wires. The 1.08 um strips between the bank rows and the die's south and north
edges are closed to routing, because the global router used them as a bypass between channels.

Area and utilization
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 16 x ``fakeram_256x128`` (16.72 x 84 um, 1,404 um2 each)
     - 22,472
   * - 4 x ``fakeram_256x64`` (16.72 x 42 um, 702 um2 each)
     - 2,809
   * - macros
     - 25,281
   * - standard cells, about 47,000 (estimate)
     - 6,500
   * - L outline
     - 64,800

With these estimates the cells and macros cover (25,281 + 6,500) / 64,800 = 49% of the outline, at
the 50% starting point. Utilization is the area of the placed macros and standard cells over the L
core, which is the bounding box of the placement rows less the northeast corner that no row reaches
(the notch, and the 1.08 um core margin along its edges). Macros and bank channels inside the box
count as core. Every standard cell counts, taps and spare cells included, except fill and decap
cells (LEF class ``CORE SPACER``). ``make check-utilization`` and the floorplan rules compute it in
the same way and hold it within 40 to 60%. On the placed design of the base layout with spare cells
(commit ``a26d1b6``) it is (6,417 + 25,281) / 63,441 = 50.0%.

The 1.2 GHz grade
=================

The grade is the same design at 833 ps: release 1.1's RTL with the vertical update step of 3 built
in, the same memories, outline, pins, power grid and spare plan, so that the chip's floorplan takes
either grade. It is laid out from the design's own netlist, the one that the 1.0 GHz change is
proved against, and made by its clock tree, its Vt mix and its repair (``make layout LAYOUT=1200``,
settings in ``flow/settings_1200.mk``). A netlist synthesized at 833 ps was tried first: its
timing-driven placement pulled the candidate unit against the east end of the next-frame bank row,
and global routing read 603 gcell edges over the 15% track reserve there before any repair,
against 22 for the design's netlist at the same period (trial rows 041 to 043).

Both latency bounds are counted in cycles and hold at either period: fetch 4 cycles from every
bank, the candidate loop at most 10 cycles, and 20.00 cycles per block on the 512x128 run.

The functional constraints are one file for both grades, ``constraints/func.sdc``, whose one input
is the period (``CLOCK_PERIOD``, in ps, 1000 unless given; the flow and each sign-off mode set it).
The port budgets are the chip's shares of the cycle, as at 1.0 GHz, rounded up to whole ps.
Uncertainty, derates, port drivers and loads are those of the 1.0 GHz grade, and at 1000 ps the
file gives the same constraints and the same netlists as before it took the period.

.. list-table:: Budgets at 833 ps (``func`` mode; ``shift`` stays at 100 MHz with 3 ns at every port)
   :header-rows: 1

   * - Item
     - Share
     - 833 ps grade
     - 1.0 GHz
     - Why
   * - pixel streams, in and out
     - 50%
     - 417 ps
     - 500 ps
     - the frame-fetch DMA sits across the die (the requirements' budget, kept as a share)
   * - vector input ``vin_*``
     - 45%
     - 375 ps
     - 450 ps
     - the requirements' budget, kept as a share
   * - vector output ``vout_*``
     - 35%
     - 292 ps
     - 350 ps
     - the interpolator adjoins the block (the requirements' budget, kept as a share)
   * - reset, scan enable, scan data
     - 50%
     - 417 ps
     - 500 ps
     - the other ports' budget of the plan, kept as a share
   * - uncertainty, setup and hold
     -
     - 30 ps and 10 ps
     - 30 ps and 10 ps
     - jitter and the margin of the clock's source, which do not scale with the period
   * - derates
     -
     - 5% (SRAMs 10%)
     - 5% (SRAMs 10%)
     - on-chip variation; the SRAMs have a typical view only
   * - macro power for the drop analysis
     -
     - 3.6 and 1.8 mW
     - 3.0 and 1.5 mW
     - each ``fakeram_256x128`` and ``fakeram_256x64``, scaled with the clock

Repair and hold. At the tree and route stages setup is repaired first, with the delay cells
barred from setup moves, and hold after it. The pixel inputs' port buffers stay buffers, which
drive the long wires from the west edge at full speed, and the hold repair puts each pixel
register's delay beside the register. After detailed routing the grade repairs, on the extracted
wires: setup at the slow corner by threshold and size alone (no cell added or removed); hold at the
fast corner alone, to a margin of 1 ps; slew and capacitance at both corners, with the scan enable
tree timed and the delay cells held at their size, so that a slow edge behind one gets a buffer
after it; and hold once more, of misses alone (run record The 1.2 GHz grade, Repairs).

The 4K 120 Hz derivative
========================

The chip's 4K 120 Hz product carries this estimator at 16 pixels matched per cycle. It is a build
of the same RTL with ``MATCH_PIXELS`` = 16, not a second design, and everything in this
specification holds for it except what this section gives. A block takes 40 cycles at 1.0 GHz.
The ports, constraints, packet formats, memories, outline and pins are those of the 1.0 GHz
layouts.

Build
-----

The define ``ME_MATCH_PIXELS`` (16 or 32, and 32 when it is not set) sets the top parameter
``MATCH_PIXELS``. Any other value stops elaboration with a message. The design file and the bench
both carry the define, because the bench cannot override a parameter of the design.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - level (top module ``echidna_me``)
     - ``echidna_me_m16``
   * - design file
     - ``design_m16.json`` (``ME_MATCH_PIXELS=16`` for the design and the bench)
   * - sign-off configuration
     - ``signoff/echidna_me_m16.toml``
   * - layout
     - ``make layout LAYOUT=m16``
   * - hand-off views
     - ``build/handoff_m16/``
   * - clock, modes, port budgets
     - as ``echidna_me``: ``clk`` at 1.0 ns in ``func`` and 10 ns in ``shift``, the same
       constraint file

At 32 the parameterized RTL must elaborate to the same logic under the same names, and the
synthesized netlists of the design and of the base must stay byte-identical to release 1.2's. One
checkout then rebuilds the base, its metal-only change and the 1.2 GHz grade as released, and the
derivative beside them. If that cannot be reached, the frozen RTL files stay as they are, and the
derivative's changes are a patch that make applies to a copy of the RTL for ``echidna_me_m16``
alone.

Datapath at 16
--------------

A candidate holds the fetch address register for four edges, quarters 0 to 3. Quarter q reads
window rows w0+2q and w0+2q+1 of each frame, which always lie in two different banks, so a
candidate still reads every bank of its frame exactly once. Each crossbar picks two of its eight
banks per cycle, rotates them into row order and shifts each row, so 512 bits of read data reach
the crossbars per cycle in place of 1,024. The match unit takes 16 absolute differences per cycle
(two rows of eight pixels) and sums a candidate over four cycles before it adds the penalty and
compares. Slots issue at cycles 0, 4, ... 36 of the 40-cycle block, in the same order as at 32.

In the example of Fetch addressing (w0 = 34, slot 21) quarter 0 reads banks 2 and 3, quarter 1
banks 4 and 5 and quarter 2 banks 6 and 7, all at address 133, and quarter 3 reads banks 0 and 1
at address 161.

Fetch pipeline and loop at 16
-----------------------------

T is the edge at which a candidate's address register first loads, with quarter 0, which is also
its issue. Quarters 1 to 3 load at T+1 to T+3 and run one edge apart through every stage.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Register
     - Unit
   * - T
     - candidate fetch address per frame, quarter 0 (quarters 1 to 3 at T+1 to T+3)
     - ``me_candidate``
   * - T+1
     - per-bank repeat registers (quarter 0 reads, or staged writes)
     - ``me_window``
   * - T+2
     - SRAM captures the address
     - macro
   * - T+3
     - bank select, 2 x 128 bits per frame in row order
     - ``me_crossbar``
   * - T+4
     - row shift, 2 x 64 bits per frame (match-unit input), quarter q at T+4+q
     - ``me_crossbar``
   * - T+5 to T+8
     - absolute differences and row sums of quarters 0 to 3
     - ``me_match``
   * - T+6 to T+8
     - running sum of quarter 0, quarters 0 and 1, quarters 0 to 2
     - ``me_match``
   * - T+9
     - SAD plus penalty, saturated
     - ``me_match``
   * - T+10
     - compare and winner register
     - ``me_match``
   * - T+10
     - next block's slot-4 fetch addresses, selected by the compare
     - ``me_candidate``

The fetch keeps its three register stages, 4 cycles from the address register to the match input
from every bank. The loop is counted from the same edge as at 32, the last candidate's first
address load (T). Through the 32-pixel stages alone, slot 9's winner would load at T+10 and the
next block's winner-dependent addresses would be ready at T+12, two cycles over the bound.

The candidate unit therefore computes the next block's left-spatial (slot 4) addresses ahead for
both possible winners. One is the best of slots 0 to 8, which is known after slot 8's compare at
T+6. The other is slot 9's own vector, which is known at T. Slot 9's compare selects between the
two, and the chosen addresses load into registers of their own at T+10, which meets the bound of
10 cycles. Note that the T+10 stage then carries the compare and this 2:1 selection in one cycle.
The addresses wait in their registers until slot 4 issues at T+20, because the address register
carries the next block's slots 0 to 3 from T+4 until then. The loop check measures when the
addresses are ready, not when their slot is scheduled. The update candidates on the left vector
(slots 6 and 7) issue at T+28 and T+32 and are not on the loop.

Both addresses need the next block's window position (its strip and top row). If the next block
starts late because of a stall, the selection waits for it, so the bound applies to back-to-back
blocks.

.. list-table:: Latency targets at 16
   :header-rows: 1

   * - Path
     - Target
     - Definition
   * - window fetch
     - 4 cycles
     - address register (T) to match-unit input (T+4), from every bank, without contention
   * - candidate loop
     - 10 cycles
     - last candidate's first address load (T) to the next block's slot-4 addresses in their
       registers (T+10), for every pair of back-to-back blocks

Banks and streams
-----------------

Each bank is read once per slot, ten times per block, and takes the nine refill writes of a strip,
so it is busy 19 of every 40 cycles. Reads win, and a write waits in the two-entry staging until
its bank has a free cycle, of which there are 30 per block. The last read of a block (quarter 3 of
slot 9) reaches its SRAM at cycle 1 of the next block, as at 32.

Refill, the vector store, the configuration and the output work as at 32, and every stream runs at
half the rate. In steady state a block uses one strip of 18 beats per frame, so each pixel stream
carries 18 / 40 = 0.45 beats per cycle, one beat every 2.2 cycles on average, against 0.9 per
cycle at 32. Refill takes up to one beat per cycle, which is 40 / 18 = 2.2 strips per block against
the one used, so rows do not stall. On the sustained run ``vout`` carries one beat every 80 cycles,
and ``vin`` one previous-field row every 40 x W cycles.

Throughput
----------

4K at 120 Hz needs half the search rate of 4K at 240 Hz, 3 x 2 x 60 x 129,600 / 2 = 23.3 M
blocks/s. At 40 cycles per block and 1.0 GHz the block delivers 25.0 M blocks/s. Per picture and
pass the search takes 129,600 x 40 = 5,184,000 cycles in a slot of 1/180 s, which is 5,555,556
cycles. The remaining 371,556 cycles (6.7% of the slot) cover stalls and the gap between pictures.
The gap has the same causes as at 32 (Throughput above) and is 40 cycles longer: 1,067 cycles for
one 4K-wide picture after another and 1,131 for a 512-block-wide picture after a 480-wide one (run
record Gap between pictures), so a 4K picture takes 5,184,987 cycles from first output beat to
first output beat.

On the sustained 512x128 run an ideal build gives 80 x 511 / (2 x 511) = 40.00 for
``FIGURE cycles_per_block``, and any stall gives more.

Floorplan
---------

The derivative keeps the 1.0 GHz outline, pins, power grid and spare plan, so that it drops into
the chip's floorplan in place of the 32-pixel block. The west arm's width is set by a bank row of
eight macros and its tapped channels (West arm width), not by utilization, and the macros dominate
the placed area. A fresh outline at 50% would therefore be about 355 x 237 um, under 3% smaller
than the 360 x 240 um box.

The match unit and the crossbars are smaller at 16. The band area that they free is left to the
placer and is not filled. The plan estimated 48.5% over the L core; the derivative's placement
measures 49.1% (``make check-utilization`` on its detailed placement), because repair, hold and
clock cells add more area than the smaller datapath removes from the estimate.

.. list-table:: Placed area over the L core (63,441 um2)
   :header-rows: 1

   * - Item
     - 32 pixels (base, ``a26d1b6``)
     - 16 pixels, estimated
     - 16 pixels, measured
   * - macros
     - 25,281 um2
     - 25,281 um2
     - 25,281 um2
   * - standard cells
     - 6,417 um2
     - about 5,500 um2
     - 5,888 um2
   * - placed area
     - 31,698 um2
     - about 30,800 um2
     - 31,169 um2
   * - utilization over the L core
     - 50.0%
     - about 48.5%
     - 49.1%
   * - over the 64,800 um2 L outline
     - 48.9%
     - about 47.5%
     - 48.1%

Cells
-----

The plan estimated about 42,000 placed cells at 16, 5,000 below the 47,000 planned at 32, and the
sign-off ceiling of 84,000 is twice that estimate. The first synthesis at 16 gives 23,044 cells
(9,180 registers) against 26,482 (9,784 registers) for the design at 32, so 16 pixels a cycle
remove 3,438 cells, most of them in the crossbars and the match unit. The 1.2 GHz grade placed
36,204 cells from the 26,482 with its hold, clock, spare and repair cells, and the derivative's
routed netlist holds 33,828 (taps, fill and decaps left out), well under the planned 42,000 and
the ceiling of 84,000. The planned figure for the derivative is corrected to that count, and
nothing is added to reach a size.

Clock tree and closure
----------------------

The derivative is clocked by the 1.2 GHz grade's method at 1.0 GHz (Clocking, The 1.2 GHz grade's
tree), and not by a tree that follows each placement, as in the 1.0 GHz layouts. The tree is
planned and then kept. Its cells (SLVT or LVT), cluster size and spacing are set before it is
built, and no repair sizes or removes its buffers. A delay line at the root brings the registers'
mean insertion delay at SS to a fixed target, and each SRAM clock pin is fed by a buffer of its
own that sets its lead over the registers that drive its inputs.

The insertion target is derived from the derivative's own tree, not taken from the grade. It sits
a margin above the mean insertion delay at SS that the tree below the root reads on placements
with and without the spare groups, the slower of the two, so that the delay line takes up the
difference and the block shows the chip the same latency either way. The tree, its target of
440 ps and its steadiness are given in Clocking, The derivative's tree.

Cells are RVT and LVT, and a cell becomes SLVT only where its slack needs it. After routing the
derivative repairs in the grade's order (The 1.2 GHz grade, Repair and hold) up to the slew
repair: setup, hold to a margin of 6 ps, and slew with the delay cells held. The grade's last hold
repair is left out, because here it found no miss and only padded ends that meet hold narrowly,
making slew buffers at the pixel ports into delay cells that then broke the slew limit. The 1.0 GHz layouts
meet hold at the fast corner by well under 1 ps, and the derivative must not inherit that margin.
Its aim is at least 5 ps of hold at FF by sign-off. The pixel inputs keep plain port buffers with
the hold delay beside each register, as in the grade.

Global routing reads 274 gcell edges one track over the 15% that it keeps in hand on each layer,
all with free tracks, and the router ends clean. The edges lie over the far edges of the end
banks, where the window's read data reaches crossbar cells beyond them: over next-frame bank 7
toward the west edge of the southeast arm, and over both bank 0s at the west edge. A soft
placement blockage at the arm's west edge took the count to 189 but setup from +27.0 to +10.6 ps,
so it was not kept.

Power recovery of the 4K 120 Hz derivative
==========================================

Each SRAM of the derivative is clocked only at the edges at which it is enabled. An integrated
clock gate inside the SRAM wrapper passes the clock to the macro when the registered chip enable
that drives the macro's ``ce_in`` is 1, and ``scan_en`` opens it in shift. The ports, the
function and the cycle timing are those of release 1.3.

Cause
-----

The derivative's whole sign-off run of release 1.3 (record Release 1.3, commit ``8df7789``) reads
132.3 mW on the workload at TT, of which 114.6 mW is in the SRAMs and 17.8 mW in the cells. The
SRAMs' figure has two large parts. The limits add 3.0 mW for each bank and 1.5 mW for each vector
store macro, 54 mW that no design change moves. The macros' Liberty charges 1.345 pJ at every
rising and falling clock edge, whether or not the macro is enabled, which is 2.69 mW a macro at
1.0 GHz and about 54 mW for the 20. The cells' 17.8 mW leaves this as the one large lever.

The instance table of that run and the duty of each ``ce_in`` in its activity give, per macro:

.. list-table:: SRAM power on the workload at TT, release 1.3 (mW)
   :header-rows: 1

   * - Macros
     - Internal (clock pin)
     - Switching
     - Leakage
     - Instance total
     - Enabled cycles per 40-cycle block
   * - 16 window banks, each
     - 2.70
     - 0.13 to 0.41
     - 0.13
     - 2.96 to 3.24
     - 18.8
   * - 4 vector store macros, each
     - 2.69
     - 0.0004 to 0.003
     - 0.13
     - 2.82
     - 1.06 to 1.41

A bank is read once per slot and takes nine refill writes a strip, 19 of every 40 cycles
(18.8 on the workload, whose last strips carry fewer writes). A vector store macro is enabled
about 1.25 cycles in 40. Every macro nevertheless sees all 80 edges of a block.

Clock gate
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - define
     - ``ME_SRAM_CLOCK_GATE``, 0 or 1, 0 when it is not set; any other value stops elaboration
       with a message
   * - builds
     - ``design_m16.json`` and ``M16_DEFINES`` set 1; the 32-pixel design files leave it at 0
   * - gate
     - ``me_clock_gate`` (``ICGx1_ASAP7_75t_R``) inside ``me_sram_256x128`` and
       ``me_sram_256x64``, instance ``g_clock_gate.u_clock_gate``; every macro instance keeps its
       name
   * - enable
     - the wrapper's ``ce``, which is ``bank_ce[b]`` of the window or ``macro_ce[m]`` of the
       vector store, the register that drives the macro's ``ce_in``
   * - test enable
     - ``scan_en``, so the gates are open in ``shift``

Both enables are registers loaded one edge before the macro captures, so the gate's latch holds
the enable through the low phase before that edge, and the macro sees exactly the edges at which
its ``ce_in`` is 1. Reset clears both, so the gates are shut in reset and the first access after
it falls on the same edge as in release 1.3. At 0 the wrapper connects the clock straight to the
macro, and the synthesized netlists of the design and the base stay byte-identical to release
1.2's (``make compare-netlists``).

Read data now holds over a cycle in which the macro is disabled, where the simulation model used
to make it unknown, because the model sees no edge there. Nothing reads it in such a cycle. The
crossbar takes a bank's data only in its ``read_valid`` cycles and the candidate unit takes store
vectors only when they are valid. The bench's unknown-value checks on every output stay as they
are. Its twelve runs at 16 pass with the gates on the RTL and on the synthesized and routed
netlists in the sign-off run of ``5b6e9a2``, each against the model.

Clock path and enable budget
----------------------------

An ``ICGx1`` driving the 25 fF macro clock pin directly rises in about 240 ps at TT against the
60 ps clock-pin limit, and the routed slew repair does not size cells on clock nets. The gate
therefore drives the macro's own clock buffer, beside the pin as in release 1.3, and the path from
the designed tree is tap net, gate, buffer, macro clock pin.

The tree script takes the gates' clock pins off the tree together with the macros', so the
builder never balances a gate as a register sink. It then chooses each tap so that the lead of
70 ps at SS is met at the macro pin, through the gate and the buffer. The tap is therefore about
40 ps earlier than in release 1.3. The gate is placed beside the macro's clock pin with the
buffer, and both are held from sizing and removal once their tap is chosen, like the tree's own
buffers. This branch runs only where a gate drives a macro's clock, so the 1.2 GHz grade, which
uses the same script, builds as released (``make compare-release``).

The enable path runs from the enable register, clocked at the mean insertion delay, to the gate,
whose clock arrives about 110 ps before the registers' (70 ps of lead and about 40 ps of gate and
buffer). The gate's own setup and hold checks time it at both corners. At SS the budget is about
1,000 - 110 - 50 (clock to output) - 30 (gate setup), about 800 ps, so the enable register stays
beside its bank or macro and needs no placement rule. Hold on the enable is met by the 110 ps
that the gate's clock leads.

Where a macro's lead cannot be reached within the tap reach, its inputs take hold delay at FF.
The vector store macros are the likely case, since their routed leads were 41 to 94 ps in release
1.3 and one had no tree net within reach at the tree stage. A longer tap reach for these four is
the first remedy, and the delay cells for their 296 inputs fit the cell budget. With taps up to
160 um away for the vector store (``SRAM_TAP_FAR_REACH``), every macro's lead at the tree stage
lies within 7 ps of 70 ps, and the vector store's inputs take no delay cells. Routed, the leads
read 76 to 110 ps at SS, because the extracted tap nets are faster than the placement estimate
(record Power recovery of the 4K 120 Hz derivative).

Expected power
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Saving
   * - 16 banks, 2.69 mW x 21/40 each
     - 22.6 mW
   * - 4 vector store macros, 2.69 mW x about 0.95 each
     - 10.2 mW
   * - 20 gates and their enables
     - well under 1 mW added

The workload should then read about 99.5 mW at TT, and the target is at most 105 mW by the
sign-off's power figure on the same workload.

The whole sign-off run of the gated derivative reads 96.8 mW (record Power recovery of the 4K 120
Hz derivative, commit ``5b6e9a2``), below the estimate because the workload enables a bank 18.8
cycles a block and a vector store macro 1.06 to 1.41. The SRAMs take 79.4 mW, their clock pins
20.8 mW of it in place of 54.0 mW, and the gates with their buffers 0.14 mW. The own edge check
(``make check-sram-clock-edges``) confirms from the same run's activity that each macro sees one
edge per enabled cycle.

The 32-pixel layouts
--------------------

At 32 the banks are enabled 19 of 20 cycles, so the gain there is about 12 mW, almost all of it in
the vector store. A trial laid out at 32 with the gates by the derivative's flow measured the
SRAMs at 102.3 mW on the workload against 116.2 mW, 13.9 mW less, of which 10.1 mW in the vector
store. The 1.0 GHz base layers are tape-out data under a metal-only change, and the
1.2 GHz grade is released from the same netlist. A later full-layer revision takes the define. No
32-pixel layout changes in this release, and their netlists stay byte-identical.

Revision B0 of the 4K 240 Hz product
====================================

The 4K 240 Hz product at 1.0 GHz is still release 1.1's base layers (A0) with their metal-only
change (A1). Revision B0 is the next base-layer tape-out of that product. It lays out the change's
function again with a clock gate at every SRAM and the designed tree, on the same outline, pins,
grid and spare plan, and is released as 2.0. A0, A1, the 1.2 GHz grade and the derivative are not
touched and rebuild byte for byte.

Why a base-layer revision
-------------------------

Release 1.4's whole runs show what A0 and A1 carry and no metal change can mend:

.. list-table::
   :header-rows: 1

   * - Item
     - A0 and A1 (release 1.4)
     - What B0 does
   * - clock tree
     - the builder's, 1,319 buffers, 430.7 ps mean insertion at SS, rebuilt differently by every
       placement
     - the designed tree, kept, with the delay line at the root to a fixed mean
   * - hold at FF by sign-off
     - +0.18 ps on A0, +0.07 ps on A1
     - aim at least 5 ps
   * - pixel inputs
     - 1,028 delay cells at the ports on top of 1,926 pixel hold cells
     - plain port buffers and one delay beside each pixel register
   * - SRAM clocks
     - every edge, 142.3 mW on the workload, 116.2 mW of it in the SRAMs
     - a clock gate at every SRAM, as in release 1.4's derivative

Names and netlist
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name or value
   * - level and configuration
     - ``echidna_me_b0``, ``signoff/echidna_me_b0.toml``, with the locked
       ``echidna_me_b0.limits.toml`` (the 1.0 GHz limits and a goal of at least 50 M blocks/s)
   * - design file
     - ``design_b0.json``, the design's file with ``ME_SRAM_CLOCK_GATE=1`` for design and bench
   * - layout and settings
     - ``make layout LAYOUT=b0``, ``flow/settings_b0.mk``
   * - netlist
     - ``B0_DEFINES`` (``make synth-b0``), 32 pixels and the change's update table with the gates

There is no RTL change. B0's netlist is the design's plus the 20 SRAM gates, and it is proved
against its RTL by the equivalence job (``make equivalence-synth-b0``). The design's, the base's
and the derivative's netlists stay byte-identical to release 1.4's (``make compare-netlists``
against ``runs/release-1-4-netlists.sha256``). The bench runs its twelve runs at 32 with the gates.
At 20 cycles a block the throughput goal is exactly 50.0 M blocks/s, since any stall on the
workload run shows in the figure.

Layout plan
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Plan
   * - floorplan, grid, spares
     - those of the 1.0 GHz layouts: the base's 32 spare groups of the same cells, placed by the
       same rule on B0's own placement, so that a metal-only change of B0 finds a spare of every
       kind within reach
   * - clock tree
     - the designed tree of the grade and the derivative in LVT at 1.0 GHz with the gated branch.
       The mean insertion is brought to 440 ps at SS by the delay line, which keeps the chip's
       clock within 10 ps of where A1's builder tree put it.
   * - Vt
     - RVT and LVT, with SLVT open to the repairs, which take it by slack (limit 35%). The gated
       32-pixel trial read -22.6 ps of setup in RVT and LVT alone.
   * - hold
     - aim at least 5 ps at FF by sign-off, so the routed hold repair takes a margin of 6 ps. A
       pixel input needs about 27 ps (0 ps minimum input delay from the mean arrival, the hold
       uncertainty, the scan flop's hold and the early derate), which the hold repair puts beside
       each pixel register. The port buffers stay plain buffers.
   * - repairs
     - the derivative's routed order: setup by threshold and size, hold, then slew with the delay
       cells held
   * - routing
     - within the 1.0 GHz flow's limit of 30 gcell edges over reserve, read at global route
       before anything else. The grade reads 6 and A0 22 on the same floorplan. The match unit
       must sit at the east end of the middle band, as in the grade.

Expected power is about 127 mW on the workload at TT, from the gated 32-pixel trial of release 1.4
(126.7 mW, SRAMs 102.3 mW). The target is at most 130 mW by the sign-off's power figure.

SRAM leads
----------

Each SRAM is clocked 70 ps at SS ahead of the registers that drive it, through its gate and its
own buffer, as in the derivative. In release 1.4 the derivative's routed leads came out 6 to 34 ps
above its leads at the tree stage (24 ps on average), because the extracted tap nets are faster
than the placement estimate, and by a different amount at every macro. A single offset therefore
cannot hold every macro to 70 ps within 15 ps routed.

B0 measures each macro's offset on its own routed layout. ``scripts/lead_offsets.py`` takes the
lead at the tree stage (``sram_clock_taps.txt``) and the routed lead at SS (the final clock
report) and writes one offset a macro into ``flow/sram_lead_offsets_b0.txt``. ``flow/settings_b0.mk``
names that file in ``SRAM_LEAD_OFFSETS``, and the tree script then aims each macro at 70 ps less
its offset. The offsets depend on the tap that is chosen, so they are measured again on the layout
that uses them until every routed lead lies within 15 ps of 70 ps. Without the setting the script
aims every macro at the lead itself, as in release 1.4.

Released layouts
----------------

The tree, spare and route scripts are shared by every layout. Each behaviour that only B0 uses is
taken only where ``flow/settings_b0.mk`` sets it, and the scripts otherwise do what release 1.4's
did. ``make compare-release`` covers the derivative as well as A0, A1 and the grade, and shows all
four byte-identical to release 1.4's build before B0's flow is taken.

Measured
--------

The whole sign-off run of B0 reads 127.3 mW on the workload, the SRAMs 102.4 mW and their clock pins
41.0 mW, setup +33.2 ps at SS and hold +8.0 ps at FF (record Revision B0 of the 4K 240 Hz product,
commit ``44b8441``). The netlist has 26,563 cells against A1's 26,482, and the routed layout 36,134
against 37,999. Global routing reads 13 edges over the reserve, the match unit stays at the east end
of the middle band, SLVT is 2.6% of the cells and utilization 49.9%.

The leads needed two changes to the tree's gated branch, both set only for B0. Tap wires hung
straight on the upper tree nets slowed every register by about 18 ps once routed, which the
placement estimate did not see, so each offset moved with the other SRAMs' taps. A buffer beside
the tree net's driver now drives each tap wire (``SRAM_TAP_BUFFER``), after which the offsets held
within a few ps from one layout to the next. The vector store's taps then run 270 to 330 um from the
level-2 tree net, which the netlist's ``ICGx1`` could not drive in time, so the gates take
``ICGx4`` in LVT (``SRAM_GATE_CELL``) and the reach is 360 um. With offsets measured three times,
19 SRAMs lead by 59.7 to 83.4 ps routed. Vector store SRAM 3, at the east end of its row, reads
51.0 ps, since no earlier tree net lies within reach.

Derivative layout revision
==========================

The gated derivative of release 1.4 signs off, but its layout is the weakest of the five, and it
has no silicon behind it. Release 2.1 therefore lays it out again in place with B0's methods. The
RTL, the netlist (release 1.4's SHA-256), the outline, pins, grid, spare plan, level, limits and
configuration stay as they are, and so do the other four layouts, byte for byte.

Why
---

.. list-table::
   :header-rows: 1

   * - Item
     - Derivative of release 1.4
     - Reference
   * - global route, gcell edges over the 15% reserve
     - 654, with the flow's limit raised to 700 to let it through
     - 274 in release 1.3, 6 to 22 in the 1.0 GHz layouts, 13 in B0
   * - match unit at global placement
     - median y = 94 um, 203 cells in the junction column (x = 200 to 220 um)
     - grade y = 113 um and 18 cells, B0 8 cells
   * - cells inside the notch at global placement
     - 79, up to 38 um deep
     - 10 um allowed at global placement
   * - routed SRAM leads at SS
     - 76 to 110 ps
     - 70 ps within 15 ps, B0 51.0 to 83.4 ps
   * - fetch-path slack
     - 68.0 ps
     - 96.2 ps in release 1.3
   * - pixel hold cells
     - 2,291, not traced
     - 1,621 in release 1.3, 1,928 in B0

The junction column matters beyond the count. It is where the west arm meets the southeast arm,
and a metal-only change there would find no tracks to wire its spares.

What changes
------------

Every change is a setting in ``flow/settings_m16.mk``, or a script behaviour that only that file
turns on. The work goes in this order, because global routing runs only after the tree and the
tree's taps move the count.

1. Tree settings first. Each gated SRAM gets a tap buffer beside its tree net's driver
   (``SRAM_TAP_BUFFER``), B0's gate cell (``ICGx4`` in LVT) and B0's SRAM buffer list, which has
   no ``BUFx2`` and no RVT ``BUFx3``. The far reach stays with the vector store, since given to
   the banks in release 1.4 it took the count from 631 to 920 edges. The derivative has its own
   offsets file. Every one of these settings is among the tree stage's inputs, so changing any of
   them rebuilds the tree.
2. Placement. The cause of the match unit's drift is read first, and the means is chosen from
   it. Each trial is judged by its count at global route with the final tree settings, and the
   match unit's median and its cells in the junction column are read at global and at detailed
   placement against the grade and B0. The soft blockage of release 1.3 moved every cell and cost
   16 ps of setup, so it is not used.
3. Routing within the 1.0 GHz flow's limit of 30 edges over reserve. The derivative's limit of 700
   is removed.
4. Leads. Once the placement is settled, the offsets are measured on the routed layout and
   applied from the tree stage, in passes planned for three. Each pass is read for its leads, its
   clock-pin slew at TT and its count at global route, since a moved tap changes all three.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - global route
     - at most 30 gcell edges over reserve
   * - routed SRAM leads at SS
     - all 20 at 70 ps within 15 ps, with the derivative's list of accepted misses empty
   * - clock-pin slew at TT
     - at most 60 ps
   * - setup at SS, hold at FF by sign-off
     - not negative, at least 5 ps
   * - power on the workload at TT
     - at most 100 mW by the sign-off's figure (release 1.4: 96.8 mW)
   * - sign-off
     - SIGNOFF PASS, 40.00 cycles a block, 25.0 M blocks/s

Bringing next-frame bank 0 from a routed lead of about 97 ps to 70 ps gives its read path 27 ps
less, so the fetch-path slack is expected to fall from 68.0 to about 41 ps there. Any other fall
is explained in the run record. SRAM input hold cells rise with the lower leads (B0 needed 159).
B0's tap buffers, gates and SRAM buffers took 0.51 mW, so the derivative stays under 100 mW.

Checks
------

The routed lead check (``make check-sram-leads``) reads every SRAM's routed lead at SS against the
band that the layout's settings give (``SRAM_LEAD_BAND``, 15 ps about the 70 ps lead, for B0 and
the derivative) and reports the other layouts' leads only. Each of the two layouts names its own
list of accepted misses (``SRAM_LEAD_MISSES``), each row with its figure, and the check fails on a
lead outside the band that its layout does not list or that is worse than its listed figure. A
list keyed by instance name cannot be shared, because the wrapper keeps every macro's name in every
layout. B0's list holds vector store SRAM 3 at 51.0 ps. The derivative's starts empty.

The SRAM gate check accepts only the gate cell that the layout's settings name, ``ICGx4`` in LVT
for B0 and the derivative and the netlist's ``ICGx1`` in RVT otherwise.

The candidate loop is measured across stalls. The latency probe drives seeded pauses of valid on
the three input streams and of ready on ``vout``, records the slot-4 readiness register at 32 as it
does at 16, and ``make check-loop-latency`` fails when no block pair spaced by each kind of stall
was measured. A pair over 10 cycles is a listed miss with its cause and stays in the count.

``make compare-release`` reads ``flow/release_layouts.txt``, which says for each of the five
layouts whether it must be the same as the given build or changed on purpose, and fails on a
mismatch either way. For release 2.1 A0, A1, the grade and B0 are the same as release 2.0's build
and the derivative is changed.

Fallbacks
---------

A target that three different, well-founded attempts miss is listed with its best figure and its
cause. If the count stays above 30 edges, the best layout that signs off within the other targets
is kept, and the route limit in its settings is set to its count with the cause beside it. If no
new layout beats release 1.4's on routing, leads and hold together, the derivative's settings
return to release 2.0's and its entry in the comparison list to same.

Measured
--------

The derivative's layout of release 2.1 signs off with setup +30.2 ps at SS, hold +11.5 ps at FF
and 96.1 mW on the workload, the SRAMs 78.9 mW and their clock pins 20.8 mW (record The 4K 120 Hz
derivative laid out again, commit ``3efbfcd``). All 20 routed leads lie between 58.2 and
76.5 ps at SS, and clock-pin slew is at most 52.6 ps at TT. The fetch-path slack is 124.1 ps at
worst.

The match unit's drift had its cause in the next-frame crossbar, not in the unit itself. At the
shared placement density of 0.62 the crossbar spilled some 750 cells into the pocket east of
next-frame bank 7, and its read data crossed the bank on M6, the one horizontal layer over the
macros. The match unit, whose read data halves at 16 while its links to the candidate unit do not,
followed into the column. A region for the match unit held it in the band, but the candidate unit
then followed it and the count rose. The derivative's placement density is therefore 0.75, at which
the crossbar stays in the band and the match unit sits at (163.3, 105.6) um with 10 cells in the
column.

Global routing reads 53 edges over reserve against the limit of 30. They lie over the west bank
0s, where the crossbars' first multiplexers for banks 0 to 2 sit in the pixel strip and their read
data crosses the bank. A partial placement blockage over the strip moved the overflow into the
strip's north end, so the derivative's route limit is its own count of 53, with that cause in its
settings.

Clocking
========

One clock tree is built from ``clk`` on the west edge in the middle band, close to the banks,
crossbars and match unit, which hold most of the sinks. There is no second domain and no
asynchronous clock. Uncertainty is 30 ps for setup and 10 ps for hold.

The SRAM clock pins are sinks of the register tree, not of a separate macro tree, and are clocked
about 60 ps ahead of the registers that drive them. The flow asks for this lead as a latency on
each SRAM clock pin before the tree is built, and the tree builder makes it as skew. The macros need 50 ps of hold on every input at every
corner. Without the early clock that would take about five delay buffers on each of their 2,504
inputs (16 x 138 and 4 x 74), some 12,500 cells. With it, data launched at the registers' edge
reaches the SRAM at least 60 ps after the SRAM's own edge, which covers the 50 ps of hold without
a buffer. The cost is 60 ps of setup on
the repeat-register-to-SRAM path, which is short because the registers sit at the channel mouths.
The reads lose nothing, since the SRAM launches its data 60 ps earlier.

Clock gates are placed on the tree like registers and balanced with the rest.

The 1.2 GHz grade's tree
------------------------

The grade's tree is built once, to the plan below, and then kept: every buffer of it is marked
``dont_touch``, so that no repair sizes or removes it; the clock gates stay free, and repair may
size them for their enable paths (``flow/clock_tree_1200.tcl``, with its settings in
``flow/settings_1200.mk``). In the 1.0 GHz layouts the tree builder also made the
SRAMs' lead as skew, and the whole tree followed each placement: the same netlist gave 517 clock
buffers without the spare groups and 1,319 with them, and 342 to 446 ps of insertion delay at SS.

Top. ``clk`` enters on the west edge in the middle band (x = 0, y = 122 um). The delay line and
the root buffer (``BUFx16f``) stand at the pin. The root drives a trunk east along the band, a
``BUFx12`` at x = 60 um and a ``BUFx16f`` at x = 109 um, which splits into a west branch (a
``BUFx12`` at x = 99 um: the band's west part, the north row with the previous-frame banks and the
pixel registers at the west edge, and the south row) and an east branch (a ``BUFx12`` at
x = 138 um: the band's east part with the match unit, and the southeast arm with the candidate
unit, sequencer, vector store and output logic). Below that the tree splits by halves of its
sinks' area down to the leaves. On the layout of commit ``e2d9c28`` (run record The 1.2 GHz
grade) the west branch serves 3,675 band, 1,356 north-row and 1,361 south-row sinks, and the east
branch 1,593 band, 13 south-row and all 1,845 east-arm sinks; ``make clock-report`` prints these
levels.

Cells. Every buffer of the tree is SLVT: ``BUFx16f`` at the root and on the trunk, and ``BUFx4``,
``BUFx8`` and ``BUFx12`` below. An LVT tree of the same plan read 403 to 430 ps at SS; the SLVT
tree reads 304 to 331 ps, and each 10 ps of insertion costs about 1 ps on every port path, in
setup and in hold alike, because the port budgets count from the mean arrival and the 5% derates
act on the two clock paths of a port path (that of the register the budget counts from, late, and
that of the capturing register, early), which share only the trunk.

Layers. The clock nets route on M4 to M7, and the flow prices their wires at M5's values. The nets
of the upper half of the levels (eleven nets, the trunk and its first branches) carry a
non-default rule of double width and spacing; the nets at the registers have the default rule.

Spacing and leaves. No wire of the tree runs more than 80 um between two cells. Each leaf buffer
drives a cluster of at most 20 sinks within 40 um; the 9,784 registers and 39 clock gates take
about 580 leaves, and the tree 664 buffers in all. Clock gates are sinks of the tree like
registers, and the tree below each gate is balanced with the rest.

Insertion delay. The registers' mean clock arrival at SS is brought to 345 ps by a delay line
between the ``clk`` port and the root buffer: delay cells and buffers are added, the slower first,
while the mean stays within 2 ps past the target, and the last cell then takes the size or
threshold that comes nearest. The line is common to every register, so it costs no setup or hold
between them. The tree below the root reads 304 to 331 ps at SS from one placement to the next,
and the line takes up the difference, so the block shows the chip the same latency however its
cells move. The target sits 14 ps above the slowest tree seen.

Skew. The tree builder is held to 50 ps of skew, its allowance for routing included, and builds
16 to 19 ps of its own; at 20 ps it balanced with extra levels of delay buffers whose number
followed the placement. On the routed design the registers' arrivals at SS spread over 48 ps from the earliest to the
latest (``make clock-report CLOCK_STAGE=final``). The budget
of a register-to-register path at SS is then 833 ps less 30 ps of uncertainty, about 25 ps of
skew between the two registers of a path, about 30 ps of setup time and about 10 ps of derate
on the paths' own branches below their common point: about 740 ps for the clock-to-output and the
logic.

SRAM lead. The SRAM clock pins are taken off the tree before it is built. Each is then fed by a
buffer of its own beside its clock pin, from the tree net whose driver lies within 60 um (120 um
where none nearer serves within 20 ps) and whose arrival gives the SRAM a lead of 70 ps at SS over
the registers that drive its inputs; the buffer's size and threshold then trim the lead. On the
layout of ``e2d9c28`` the 16 window banks' leads read 62 to 73 ps at SS when the tree was built
(``reports/sram_clock_taps.txt``). Three of the four vector store macros in the southeast arm
found no net early enough within reach and read 3 to 27 ps; their inputs' hold is met with one
hold cell. The lead covers the SRAMs' 50 ps of input hold at every corner, and costs setup only on
the short repeat-register-to-SRAM paths.

Steadiness. The same netlist placed with and without the 32 spare groups gave 664 and 666 clock
buffers and a mean insertion delay at SS of 344.0 and 346.5 ps at the tree stage (run record The
1.2 GHz grade, rows 052 and 053).

The derivative's tree
---------------------

The 4K 120 Hz derivative is clocked by the grade's tree, built by the same script to the same plan
at 1.0 GHz (``flow/settings_m16.mk``). What differs is the cell threshold and the insertion target.

Cells. The root, trunk and leaf buffers are LVT (``BUFx16f``, ``BUFx12``, ``BUFx8`` and ``BUFx4``).
At 1.0 GHz the port paths have some 25 ps to spare at SS, and SLVT would save about 9 ps of derate
on them for several times the leakage, so the tree stays in LVT like the rest of the cells.

Insertion delay. The tree below the root reads 385.9 ps of mean insertion at SS with the spare
groups and 385.5 ps without them. The grade's trees moved by some tens of ps from one placement to
the next (304 to 331 ps), so the target is set 54 ps above the slower of the two, at 440 ps. One
``HB1xp67`` in the line brings the mean to 432.2 ps at the tree stage, and the routed design reads
424.9 ps at SS and 245.1 ps at FF (``make clock-report CLOCK_STAGE=final``).

Steadiness. The derivative's netlist placed with and without the 32 spare groups gave 700 and 679
clock buffers (3% apart) and 385.9 and 385.5 ps of mean tree insertion at SS (0.4 ps apart).

SRAM lead. As in the grade, with the same 70 ps aim. At the tree stage the 16 window banks read 64
to 80 ps and three of the vector store macros 55 to 73 ps; the fourth, at the east end of the
southeast arm, found no earlier net within reach and reads 5 ps. On the routed design the leads at
SS are 62 to 102 ps on the banks and 41 to 94 ps on the vector store macros.

Hold
----

Three kinds of path need hold delay that no clock placement removes. The pixel inputs have a
minimum input delay of 0 ps counted from the mean clock arrival, and their registers need about
27 ps more at the fast corner: the 10 ps hold uncertainty, the scan flop's hold time, and the early
derate on the clock path of the register that the budget counts from. Scan shift links join
registers on different leaves of the tree, and short register-to-register paths remain.

In the 1.0 GHz layouts (the base and its change) each pixel input's port buffer is a delay cell
(``HB2xp67``), one for each bit ahead of both refill entries. A clock lead on the 2,136 pixel input
registers was tried instead and moved the same hold need onto their paths into the window staging
(run record Closure at the cause).

The 1.2 GHz grade keeps plain port buffers on the pixel inputs. A delay cell at the port drove the
long wires from the west edge slowly and left the pixel inputs 3 ps short of their 417 ps budget,
so the grade's hold repair puts the delay beside each pixel register instead (The 1.2 GHz grade,
Repair and hold). The 4K 120 Hz derivative, laid out by the grade's method at 1.0 GHz, does
the same.

In both grades the scan chains are stitched again after the tree, leaf by leaf from the latest
to the earliest, so that each shift link runs within a leaf or toward an earlier one. The
remaining short register-to-register paths get hold cells from the repair.

Hold is repaired where the timing is known. In both grades the tree and route stages repair only
the misses of their estimates, and the routed design is repaired once more on its extracted wires
at the fast corner, to a margin of 1 ps. The 1.2 GHz grade adds its own routed repairs around that
one (The 1.2 GHz grade, Repair and hold). The flow's final timing reads hold within 0.5 ps of
sign-off's at every mode and corner, because it extracts with the same engine and reads one corner
in each session with the constraints after the parasitics, as sign-off does.

Power grid and IR drop
======================

The grid uses the M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh. The M5 straps over the
macros also reach the macros' M4 supply pins. Signals stay on M1 to M7.

The chip's flip-chip bumps lie over the block, each rail on a 50 um pitch, fed through the M9
straps under each 16 um pad. The L holds about 64,800 / 2,500 = 26 bumps per rail. IR drop is
analysed with 3.0 mW per ``fakeram_256x128`` and 1.5 mW per ``fakeram_256x64``, 54 mW in all, and
about 85 mW for the whole block (an estimate until the power report from the sustained run exists).
That is about 120 mA at 0.7 V, under 5 mA per bump, and the plan's estimate of the static drop is
about 1.6%. The limit is 2% per rail. The block is flat, so the whole 2% is its own share.

The 1.2 GHz grade draws about a fifth more current, with 3.6 and 1.8 mW per macro for the
analysis, and on the 1.0 GHz grid its VSS drop read 2.02% at the west edge of the south row, the
point farthest from a VSS bump column. Its M8 straps, which carry the current east and west, are
2.0 um wide, the layer's largest width, in place of 1.6, on the same centres; the drop then read
1.78% on VSS and 0.86% on VDD (run record The 1.2 GHz grade). The M9 straps, which are the
block's supply pins and take the bumps, are those of the 1.0 GHz grade.

Vt mix
======

Cells are RVT and LVT in the 1.0 GHz layouts, and SLVT stays at or below 35% of the cells
(``make check-slvt``). The T+5 stage takes about 1.0 ns in RVT and needs LVT.

In the 1.2 GHz grade a cell may be SLVT by its slack, not by its unit. Synthesis maps the netlist
in RVT and LVT at 1.0 GHz, and the grade's layout lifts the bar on SLVT for every repair. Setup
repair at the tree and route stages, and the routed setup repair by threshold and size, then take
SLVT only for cells on paths that miss the period, since a slower cell that meets costs less
leakage. The clock tree is SLVT by design (Clocking). The plan expects about a tenth of the cells in
SLVT: the tree's about 700 cells and the cells of the paths through the match unit's adder tree,
the crossbar selection and the port paths, which are the ones that miss 833 ps in RVT and LVT. SLVT cells leak several times as
much as LVT ones; the grade's leakage and SLVT share stand beside its power in the run record The
1.2 GHz grade.

Cell budget
===========

.. list-table:: Planned cell count (estimate, before synthesis)
   :header-rows: 1

   * - Group
     - Cells
   * - flops
     - 7,700
   * - crossbar multiplexers
     - 6,100
   * - refill staging
     - 2,000
   * - match unit
     - 1,800
   * - control
     - 6,000
   * - synthesized, with the logic the groups leave out
     - about 25,000
   * - after placement, with repair, clock tree and hold buffers and taps
     - about 47,000

``MATCH_PIXELS`` = 16 removes only about 5,000 cells for half the throughput, so the 4K 240 Hz
product stays at 32. The 120 Hz derivative's count is given in its own section.

The first synthesis of the full RTL (slow corner, LVT and RVT, registers kept under their names)
gave 26,480 standard cells, 9,784 flops and 39 clock gates besides the 20 macros. The count is
well below the 47,000 that the requirements name, even at the largest accepted ``MATCH_PIXELS``,
so the parameter stays at 32 and nothing is added to reach a size. After scan insertion and
placement the netlist holds about 30,700 cells and 9,800 taps.

.. list-table:: Synthesized cells by unit (``make synth``)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
   * - ``u_window_prev``, ``u_window_next``
     - 4,371 and 4,368
     - 2,238 each
     - 4 each
   * - ``u_crossbar_prev``, ``u_crossbar_next``
     - 3,692 and 3,702
     - 740 each
     - 2 each
   * - ``u_refill_prev``, ``u_refill_next``
     - 1,497 and 1,484
     - 1,117 each
     - 2 each
   * - ``u_match``
     - 2,316
     - 263
     - 7
   * - ``u_candidate``
     - 1,506
     - 376
     - 6
   * - ``u_vector_store``
     - 1,024
     - 384
     - 5
   * - ``u_sequencer``
     - 945
     - 204
     - 0
   * - ``u_vector_out``
     - 473
     - 186
     - 3
   * - ``u_vector_in``
     - 283
     - 92
     - 0
   * - ``u_config``
     - 169
     - 89
     - 2
   * - top-level inverters and ties
     - 650
     - 0
     - 0
   * - total
     - 26,480
     - 9,784
     - 39

There are more flops than planned, mainly in the window units' address repeat registers and write
staging and in the refill units' input buffers.

Spare cells
===========

The base layers carry spare cells, so that a late change can be made in metal alone. They stand in
32 groups, and each group holds one cell of every kind below, all of whose inputs are tied low by
the group's own tie cell (``spare_NN_tie``, net ``spare_NN_tie_lo``). Their outputs are open.
Cells are named ``spare_NN_KIND``, where NN numbers the groups from south to north and west to
east.

.. list-table:: Cells of one spare group
   :header-rows: 1

   * - Kind
     - Cell
   * - inverters, two drives
     - ``INVx1``, ``INVx3`` (LVT)
   * - buffers, two drives
     - ``BUFx2``, ``BUFx4`` (LVT)
   * - two-input gates
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``XNOR2x1`` (LVT)
   * - three-input gates
     - ``AOI21x1``, ``OAI21x1`` (LVT)
   * - 2:1 multiplexer
     - ``AO22x1`` (LVT) with the group's inverter, since the kit has no multiplexer cell
   * - scan flop
     - ``SDFHx1`` (RVT, as the design's flops)
   * - tie cells
     - ``TIEHIx1``, ``TIELOx1`` (RVT)

A late change to this block is most likely a table entry, a compare or an enable, some 5 to 30
gates in one unit. We chose 32 groups, 512 spare cells and 32 tie cells, which is 1.4% of the
37,455 logic, buffer and clock cells that the base places (``runs/017-spare-base.rst``). That puts
four or more groups within 20 um of the candidate unit's logic and of the match unit's, and costs
59 um2, 0.9% of the standard-cell area. Utilization stays at 50.0%.

The groups are spread in proportion to the logic. After global placement the core is cut into
30 um tiles, and each placed cell adds its weight to its tile: 3 in the candidate and match units,
where a change to the recursion is likeliest, and 1 elsewhere. The 32 groups go to the tiles by
the highest quotient (weight over groups already given plus one), and a tile with several groups
is cut into slices of equal weight from west to east, each group at its slice's weighted centre. A
group that would fall into a bank channel or onto a macro moves sideways out of it, so no spare
stands in a channel. Detailed placement then legalizes the groups with the rest.

.. list-table:: Reach of the spares on the base layout (``make check-spares``)
   :header-rows: 1

   * - Cells
     - Largest distance to the nearest group
   * - candidate unit
     - 20 um
   * - match unit
     - 18 um
   * - every logic cell
     - 104 um, a previous-frame crossbar cell at the north edge (x = 183 um)

Every group holds every kind, so each kind reaches as far as the groups do (103.8 to 104.8 um for
the free spares of each kind after the change below). The sparse edges of the banks are the far
places, and there a change would need a buffer on the way.

The spares are kept through every later step. Cells and tie nets are set dont_touch, which repair,
resizing and hold repair respect, and the scan restitch at the clock tree leaves them alone when it
removes unloaded buffers. The spare flops have their clock, data, scan input and scan enable tied
low, so they are neither sinks of the clock tree nor members of a scan chain. None of the sign-off
checks needs them listed. ``make check-spares`` holds all of this on a final layout, and on the
changed layout it also checks each spare in use against the change list.

Base and change
---------------

The base is built from the same RTL as the design, with the macro ``ME_VERTICAL_UPDATE_STEP=2``,
which gives release 1.0's update table. The RTL keeps the four updates' vertical steps as named
nets (``u_candidate.update_dy_*``), so that the table can be changed on them. A parameter of one
RTL keeps base and design in step, where a second copy of the candidate unit could drift from it.
``make layout`` builds the base, with its own synthesis in ``build/synth_base``, and
``make layout LAYOUT=eco`` makes the change on the base's final database.

The change to U[6] = (0, +3) and U[7] = (0, -3) alters only bits 0 and 1 of each vertical step.
For a pick p, bit 0 becomes p[1] and bit 1 becomes p[1] and (p[0] xor p[2]). The pick flops have only
an inverted output, so each update takes an inverter, an XNOR2 and a NOR2 from the group next to
it, 12 spares in all. The change list ``flow/eco/vertical_update_step.txt`` names the nets and the
spares, and the stage applies it, routes only the nets whose pins changed and stops if any cell of
the base was added, removed, moved or resized.

RTL freeze
==========

The RTL is frozen at commit ``2ecfa7d``, the last change to ``rtl/``. At that point the bench
passes all twelve runs on the RTL and on the synthesized and routed netlists, coverage reads
99.8% of lines and 99.5% of branches, the mutant check passes, the routed design meets setup
and hold at both corners, and the equivalence, RTL and structure checks pass on the routed
netlist. From here on an RTL change needs a reason from a report, a review or a failing test.

Release 1.0 (commit ``f532723``) was built from the frozen RTL. The one change since is the
vertical update step (Candidates), which came after release 1.0 and is made in metal on the spare
cells of release 1.1's base layers (Spare cells). The base layers are built from the changed RTL
with release 1.0's step, so their logic is release 1.0's.

Two later changes serve the derivative and leave the 32-pixel netlists byte-identical: the
parameter ``MATCH_PIXELS`` (The 4K 120 Hz derivative) and the SRAM wrappers' clock gate under
``ME_SRAM_CLOCK_GATE=1`` (Power recovery of the 4K 120 Hz derivative). The reason for the gate is
the power report of the derivative's whole sign-off run in release 1.3, in which the macros' clock
pins take about 54 mW of the 132.3 mW at edges where the macros are disabled.

The outline at freeze:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die bounding box
     - 360 x 240 um, 86,400 um2
   * - notch (northeast, hard blockage)
     - 144 x 150 um
   * - L core area (core rows' box less the notch)
     - 63,770 um2
   * - macro area
     - 25,281 um2
   * - standard cells (taps included, fill aside)
     - 6,281 um2 placed
   * - utilization over the L core
     - 49.5%

These figures come from ``make check-utilization`` on the placed design of commit ``e065198``.
