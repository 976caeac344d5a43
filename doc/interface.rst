==================================
Echidna-ME interface specification
==================================

Echidna-ME (module ``echidna_me``) takes two pixel streams and one vector stream and returns one
vector stream, all AXI4-Stream on the single clock ``clk``. For each picture, ``vin`` brings a
configuration packet and the previous vector field, ``pix_prev`` and ``pix_next`` bring the two
frames as overlapping strips, and ``vout`` returns one 32-bit result per 8x8 block, two blocks per
beat. A beat transfers at a rising edge of ``clk`` at which its ``tvalid`` and ``tready`` are both
high. The design and its reasons are in the Echidna-ME specification. This document gives what is
seen at the ports, fully enough to build a testbench and a reference model.

Except across a reset, and while the picture numbers in play meet the condition in section Picture
numbers, the output is a function of the contents of the three input streams alone, and stalls on
any stream, in any pattern, change only the timing of ``vout``. Where they do not, which pictures
start can depend on the timing of the streams.

Ports
=====

Every output is a register output. The budget is the external delay from the mean clock arrival
at the port registers, for inputs after the edge and for outputs before the next edge. It applies
in ``func`` mode (1.0 ns). In ``shift`` mode (10 ns) every port gets 3 ns. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 6 6 22 6 8

   * - Name
     - Dir
     - Width
     - Edge of the outline
     - Clock
     - Budget
   * - ``clk``
     - in
     - 1
     - west, between the bank rows
     - (clock)
     - 
   * - ``rst_n``
     - in
     - 1
     - west, between the bank rows
     - clk
     - 500 ps
   * - ``pix_prev_tdata``
     - in
     - 512
     - west, beside the north bank row
     - clk
     - 500 ps
   * - ``pix_prev_tvalid``, ``pix_prev_tlast``, ``pix_prev_tuser``
     - in
     - 1 each
     - west, beside the north bank row
     - clk
     - 500 ps
   * - ``pix_prev_tready``
     - out
     - 1
     - west, beside the north bank row
     - clk
     - 500 ps
   * - ``pix_next_tdata``
     - in
     - 512
     - west, beside the south bank row
     - clk
     - 500 ps
   * - ``pix_next_tvalid``, ``pix_next_tlast``, ``pix_next_tuser``
     - in
     - 1 each
     - west, beside the south bank row
     - clk
     - 500 ps
   * - ``pix_next_tready``
     - out
     - 1
     - west, beside the south bank row
     - clk
     - 500 ps
   * - ``vin_tdata``
     - in
     - 64
     - south, southeast arm
     - clk
     - 450 ps
   * - ``vin_tvalid``, ``vin_tlast``, ``vin_tuser``
     - in
     - 1 each
     - south, southeast arm
     - clk
     - 450 ps
   * - ``vin_tready``
     - out
     - 1
     - south, southeast arm
     - clk
     - 450 ps
   * - ``vout_tdata``
     - out
     - 64
     - inner edges of the notch
     - clk
     - 350 ps
   * - ``vout_tvalid``, ``vout_tlast``, ``vout_tuser``
     - out
     - 1 each
     - inner edges of the notch
     - clk
     - 350 ps
   * - ``vout_tready``
     - in
     - 1
     - inner edges of the notch
     - clk
     - 350 ps
   * - ``scan_en``
     - in
     - 1
     - west, between the bank rows
     - clk
     - 500 ps
   * - ``scan_in``
     - in
     - 16
     - west between the bank rows (bits 0 to 7), east of the southeast arm (bits 8 to 15)
     - clk
     - 500 ps
   * - ``scan_out``
     - out
     - 16
     - west between the bank rows (bits 0 to 7), east of the southeast arm (bits 8 to 15)
     - clk
     - 500 ps

``scan_out`` is tied low in the RTL and is connected when the chains are stitched. ``scan_en`` must
be low in functional operation. The parameter ``MATCH_PIXELS`` is 32 in this product and 16 in the
4K 120 Hz derivative (define ``ME_MATCH_PIXELS``). The derivative has the same ports, budgets and
protocols, and its streams run at half the rate.

Because every ``tready`` is a register, the block commits to accepting a beat before it has seen
it, so a beat can be taken into an input register and wait there. Where this document says that a stream
is held at a beat (a pixel stream at its ``tuser`` beat, ``vin`` at a configuration header), that
beat may wait either in the input register with ``tready`` low, or on the port with ``tready`` low.
A testbench must not depend on which. No later beat of that stream transfers until the block
releases it.

Normal operation
================

A picture is W x H blocks of 8x8 pixels, searched in raster order (block index i = yW + x). One
picture is one pass at one phase. It takes, on each stream:

.. list-table::
   :header-rows: 1

   * - Stream
     - Beats per picture
     - Contents
   * - ``vin``
     - 2 + H x (1 + W/2)
     - configuration packet, then H row packets (rows 0 to H-1)
   * - ``pix_prev``, ``pix_next``
     - W x H x 18
     - strips 0 to WH-1, 18 beats each
   * - ``vout``
     - W x H / 2
     - results, two blocks per beat, rows 0 to H-1

A picture starts when its configuration has been accepted and both pixel streams hold their first
beat of the same picture (section Picture numbers). The three input streams then run. ``vin`` takes
a picture's row packets only after the picture has started: until then its first row header waits on
the port with ``vin_tready`` low. A pixel stream can be held at its ``tuser`` beat while the other
discards a whole picture (sections Picture numbers and Reset), and ``vin`` waits for both, so each
source must keep offering its stream while another stream is held. A source that waits for a
transfer on one stream before it offers another, such as a DMA that sends a picture's vector field
before it starts the pixel streams, can stall the block for ever. With all streams always valid and
ready, the block produces one block every 20 cycles, so ``vout`` carries one beat every 40 cycles.
The sustained run on a 512x128 picture (512 beats) reports

``cycles_per_block = (cycle of last vout beat - cycle of first vout beat) / (2 x (beats - 1))``

where the cycle of a beat is the edge at which it transfers. It must read exactly 20.00.

Pixel beat
==========

The refill stream of a picture is a sequence of strips. Strip s = yW + n (block row y, column group
n, both starting at 0) holds picture rows 8y-32 to 8y+39 and picture columns 8n to 8n+15. Window row
r of the strip (0 to 71) is picture row 8y-32+r. Beat k of the strip (0 to 17) is beat 18s+k of the
picture and carries window rows 4k to 4k+3:

.. list-table::
   :header-rows: 1

   * - Bits of ``tdata``
     - Contents
   * - [128i+8j+7 : 128i+8j]
     - window row 4k+i (i = 0 to 3), picture column 8n+j (j = 0 to 15), 8-bit unsigned
   * - ``tuser``
     - 1 on beat 0 of the picture (strip 0, beat 0), else 0
   * - ``tlast``
     - set by the DMA on the last beat of each block row (every 18W beats), not used by the block

Rows and columns that lie outside the picture are padding and may hold any value. The block never
uses them.

Picture-number byte. Beat 0 of a picture carries window rows 0 to 3 of strip 0, which lie above the
picture (picture rows -32 to -29). Its ``tdata[7:0]`` holds the 8-bit picture number, and its other
bytes are padding.

Configuration packet
====================

A configuration packet is exactly two beats. Its header has ``tuser`` = 1 and beat 1 has
``tlast`` = 1. Bits not listed are ignored.

.. list-table:: Header (beat 0, ``tuser`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - [63:60]
     - type, 4'h1
   * - [59:52]
     - picture number
   * - [51:42]
     - width W in blocks
   * - [41:32]
     - height H in blocks
   * - [31:16]
     - LFSR seed
   * - [5:4]
     - phase k (interpolation at k/4)
   * - [0]
     - pass (0 or 1)

.. list-table:: Beat 1 (``tlast`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0]
     - penalty of the zero class
   * - [25:16]
     - penalty of the temporal class
   * - [41:32]
     - penalty of the spatial class
   * - [57:48]
     - penalty of the update class

.. list-table:: Valid configuration
   :header-rows: 1

   * - Field
     - Valid values
   * - type
     - 1
   * - W
     - even, 2 to 512
   * - H
     - 1 to 511
   * - k
     - 1, 2 or 3
   * - seed
     - any value but 0
   * - pass, picture number, penalties
     - any value
   * - packet length
     - exactly 2 beats, ``tlast`` on beat 1 and not on the header

A configuration that breaks any of these is rejected (section Malformed input).

Vector row packet
=================

A row packet is a header beat and W/2 data beats, with ``tlast`` on the last data beat. The row
packets that follow an accepted configuration are rows 0 to H-1 of the previous field, in order. A
row is complete at its W/2-th data beat, whether or not ``tlast`` comes with it, so a picture whose
last row has no ``tlast`` still finishes.

.. list-table:: Header (``tuser`` = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - [63:60]
     - type, 4'h2
   * - other bits
     - ignored

.. list-table:: Data beat j (0 to W/2 - 1)
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - block 2j of the row, result-word layout
   * - [63:32]
     - block 2j+1 of the row, result-word layout

Only vx and vy of each word are used. In pass 1 both are negated on input in two's complement,
wrapping in their own widths (vx = -128 stays -128, vy = -64 stays -64).

Result word and output beat
===========================

.. list-table:: Result word (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - vx, two's complement, -64 to +64
   * - [14:8]
     - vy, two's complement, -32 to +32
   * - [28:15]
     - match error: the winner's SAD plus penalty, saturated at 16,383
   * - [30:29]
     - winner class: 0 zero, 1 temporal, 2 spatial, 3 update
   * - [31]
     - 1 when the winner's SAD plus penalty exceeded 16,383

.. list-table:: ``vout`` beat j of a row (0 to W/2 - 1)
   :header-rows: 1

   * - Signal
     - Contents
   * - ``tdata[31:0]``
     - result word of block 2j
   * - ``tdata[63:32]``
     - result word of block 2j+1
   * - ``tlast``
     - 1 on the last beat of each block row (beat W/2 - 1)
   * - ``tuser``
     - 1 on the first beat of each picture

In pass 1, vx and vy of every output word are negated. They are in range, so they never wrap.

``vout`` carries no picture number. A picture that does not start (its configuration rejected or
dropped, its pixel picture skipped, or the picture lost to a reset before it started) gives no
output, so the consumer can receive fewer pictures than configurations.

Result computation
==================

A reference model computes each block's word as follows.

Candidates. For block (x, y) the ten candidates, in slot order, are:

.. list-table::
   :header-rows: 1

   * - Slot
     - Vector
     - Class
     - Zero vector instead when
   * - 0
     - (0, 0)
     - 0
     - 
   * - 1
     - previous field at (x, y)
     - 1
     - 
   * - 2
     - previous field at (x+2, y+1)
     - 1
     - x+2 >= W or y+1 >= H
   * - 3
     - previous field at (x-2, y+1)
     - 1
     - x < 2 or y+1 >= H
   * - 4
     - winner of (x-1, y) in this picture
     - 2
     - x = 0
   * - 5
     - winner of (x+1, y-1) in this picture
     - 2
     - y = 0 or x+1 >= W
   * - 6, 7
     - slot-4 vector + U[a], + U[b]
     - 3
     - 
   * - 8, 9
     - slot-5 vector + U[c], + U[d]
     - 3
     - 

A previous-field vector is the received one (negated in pass 1). Slots 6 to 9 add U to the slot-4
or slot-5 vector (the zero vector where that slot was missing) in 9-bit and 8-bit arithmetic.
Every candidate is then clamped, vx to [-64, +64] and vy to [-32, +32].

U (index 0 to 7) = (+1, 0), (-1, 0), (0, +1), (0, -1), (+3, 0), (-3, 0), (0, +3), (0, -3).
Release 1.0 had (0, +2) and (0, -2) as U[6] and U[7], and a block built with
``ME_VERTICAL_UPDATE_STEP`` set to 2 still uses that table.

LFSR. The 16-bit state s is loaded with the seed at the start of each picture. One step is
``lsb = s & 1; s = s >> 1; if lsb: s = s ^ 0xB400``. Block i uses the state after i steps, with
a = s[2:0], b = s[5:3], c = s[8:6] and d = s[11:9]. Seed 0xACE1 gives a, b, c, d = 1, 4, 3, 6 for
block 0, and state 0xE270 (0, 6, 1, 1) for block 1.

Fetch positions. For a candidate (dx, dy) at phase k, each component gives t = k x d and
``r = sign(t) * ((abs(t) + 2) >> 2)``. The previous-frame block has its top-left pixel at column
8x - rx, row 8y - ry, and the next-frame block at column 8x + dx - rx, row 8y + dy - ry. Each column
is clamped to [0, 8W-8] and each row to [0, 8H-8].

Pixels. A fetch at (col, row) during block row y takes its 64 pixels from strip yW + (col div 8) of
that frame as it was delivered, or as zero fill where the strip's beats were missing. Picture row R
is window row R - 8y + 32 of that strip. Where the DMA sends the same picture pixel in several
strips, only this strip's copy counts.

Match. SAD is the sum over i, j = 0 to 7 of ``abs(prev[prow+i][pcol+j] - next[nrow+i][ncol+j])``. The
total is SAD plus the penalty of the candidate's class, saturated at 16,383. The winner is the
smallest total, and on a tie the lowest slot. Its word holds the clamped vector, its total, its
class, and bit 31 set when SAD plus penalty exceeded 16,383.

Pass. The pass bit changes only the two negations, of received vectors and of output vectors. In
pass 1 the DMA sends the pixels and the previous field of the picture rotated by 180 degrees, which
the block does not see.

Picture numbers
===============

When a configuration with picture number n has been accepted, the block waits until each pixel
stream holds a ``tuser`` beat, and compares n with each stream's number m. With
d = (n - m) mod 256:

.. list-table::
   :header-rows: 1

   * - d
     - Stream is
     - Outcome
   * - 0
     - in step
     - waits for the other stream
   * - 1 to 128
     - behind
     - the stream discards that picture, its held beat and every beat up to its next ``tuser``
       beat, and the new held beat is compared with n again
   * - 129 to 255
     - ahead
     - the configuration is dropped like a rejected one (``vin`` discards up to its next ``tuser``
       beat) and the next accepted configuration is compared

A difference of exactly 128 counts as behind, as the sign of the 8-bit difference m - n gives it. When both pixel streams are in step, the picture
starts. Both held beats are accepted as beat 0 and the three streams run.

The block decides for each stream as soon as that stream holds a ``tuser`` beat, so the order of the
discard and drop steps follows the timing of the streams, and it is free. The picture that starts
does not depend on that order when the numbers that each stream carries, from its current picture up
to the first number that all three streams carry, rise, and all of them lie within 128 consecutive
values (modulo 256). The picture that starts is then that first common number. Where the numbers in
play span 128 or more, the outcome can depend on the order. For example, ``vin`` carries
configurations 10 and 138, ``pix_prev`` pictures 12 and 138, and ``pix_next`` pictures 9, 10, 12 and
138. If ``pix_next``'s 9 is held first, picture 138 starts. If ``pix_prev``'s 12 is held first, or
both beats at once, configuration 10 is dropped while ``pix_next`` still holds 9, which is then
ahead of configuration 138 (d = 129), so 138 is dropped too and nothing is output.

The rule runs at every picture. In normal operation all three numbers agree at once. After a
rejected configuration, the pixel streams still hold that picture, are behind the next
configuration, and skip it. After a reset, the rule brings all three streams to the same picture
(section Reset).

Malformed input
===============

``vin``. A beat with ``tuser`` = 1 is always a configuration header, in every state of the stream,
and a packet in progress ends just before it. A configuration header followed directly by another
``tuser`` beat is therefore a one-beat packet and is rejected.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration with any field out of range, a type other than 1 on a ``tuser`` beat, or a
       length other than 2 beats
     - rejected. The rest of its packet and every later beat up to the next ``tuser`` beat are
       discarded. No picture starts and nothing is output for it.
   * - row packet with ``tlast`` before W/2 data beats (including a header with ``tlast``)
     - the missing words of the row are written as 32'h0, and the next beat is a new header
   * - row packet longer than W/2 data beats
     - the beats after the W/2-th data beat, up to its ``tlast``, are discarded
   * - header with ``tuser`` = 0 and a type other than 2 (1 included)
     - the packet is discarded up to its ``tlast`` and does not count as a row
   * - ``tuser`` beat while the picture still expects rows (also in mid-packet)
     - the packet in progress ends at that beat, every missing word of the picture's rows is
       written as 32'h0, and the ``tuser`` beat is handled as a new configuration header
   * - row packets after H rows and before the next ``tuser`` beat
     - discarded up to their ``tlast``
   * - beats without ``tuser`` while no picture is configured (after a reset, a rejected or a
       dropped configuration)
     - discarded

A zero word gives the zero vector, which then takes the temporal class and penalty of its slot.

Pixel streams.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``tuser`` beat before the picture's 18WH beats are complete
     - the stream is held at that beat, the missing beats of the running picture are written as
       zero pixels, and the held beat is then compared like any other (section Picture numbers)
   * - beats after a picture's last beat and before the next ``tuser`` beat
     - discarded
   * - ``tlast`` anywhere
     - ignored, never checked

A short picture is completed by the next ``tuser`` beat on its stream: missing rows of ``vin`` are
written as zero words only when ``vin`` offers its next ``tuser`` beat, and missing pixel beats only
when that pixel stream offers its next ``tuser`` beat. Until then the picture's last results wait.
The source must offer that beat without waiting for ``vout``.

Shared resources and ordering
=============================

These outcomes are internal, and none of them changes the results. They matter to a testbench only
through timing, and they are listed so that a model needs no timing at all.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - a window bank read and a refill write in the same cycle
     - the read wins and the write waits in the bank's two-entry staging buffer. Every candidate
       reads each bank once in two cycles, so each bank has a free cycle in every two while the
       search runs. When staging is full, the pixel stream's ``tready`` falls.
   * - a refill write to a slot that a block can still read
     - strip s is written only when s < (lowest strip reachable by a block whose reads are not
       complete) + 28, where block (x, y) reaches strips from yW + max(x-6, 0). Until then the
       stream's ``tready`` stays low. A read never sees a newer strip.
   * - a block against an incomplete strip
     - block (x, y) waits until, in both frames, strips up to yW + min(x+6, W-1) are completely
       written. A read never sees an older strip or unwritten memory.
   * - previous-field rows against the search
     - a row is written only into a store that no remaining block reads (row y+2 while row y is
       searched). ``vin_tready`` stays low until then. A block waits until previous-field row y,
       and row y+1 when y+1 < H, are complete, at their W/2-th data beat or by zero fill. Rows are
       taken only after the picture has started (section Normal operation).
   * - row-above read against write
     - block (x, y) always sees the winner of (x+1, y-1) of this picture, also when W = 2 and that
       block was searched just before it. Row y's winners replace row y-1's only after their last
       read.
   * - configuration hand-over
     - from the acceptance of a configuration until that configuration is dropped or its
       picture's last ``vout`` beat has transferred, a configuration header is held on the port, so
       penalties and the pass bit never change under a running picture and a header never replaces
       a configuration whose picture has not started. At any other time, such as after a reset or
       a rejected configuration, it is taken at once: ``vin_tready`` rises one edge after the
       header is offered, so the header transfers at the second edge at which it is offered, and
       beat 1 two edges after it when offered at once.
   * - back-pressure on ``vout``
     - while ``vout_tready`` is low, ``vout_tvalid``, ``vout_tdata``, ``vout_tlast`` and
       ``vout_tuser`` hold. The search stalls when the output buffer is full, the input streams
       then stall, and no result is dropped or reordered.

Reset
=====

``rst_n`` is active low and synchronous. One register at the pin samples it at every edge and
drives every internal reset, which is asserted while that register holds 0. The three input
``tready`` registers also take the pin directly, so they fall at the first edge that samples
``rst_n`` low. A reset of the block resets the whole of it. There is one clock domain.

Let E0 be the first edge that samples ``rst_n`` low and Ek the first edge that samples it high
again (k >= 1).

.. list-table::
   :header-rows: 1

   * - Edge
     - Inputs (``pix_prev``, ``pix_next``, ``vin``)
     - ``vout``
   * - E0
     - ``tready`` falls. A beat that transfers at E0 is lost, at most one on each input stream.
     - a beat may still transfer
   * - E1 to Ek
     - no beat transfers (``tready`` low)
     - ``vout_tvalid`` is cleared at E1. A beat may still transfer at E1.
   * - Ek+1
     - the logic runs. ``tready`` may rise for the first time.
     - ``vout_tvalid`` stays low
   * - Ek+2 onwards
     - the first beat can transfer
     - low until the first beat of the restart picture

A beat offered in the first cycle after the reset ends (after Ek) waits on the port and transfers
at Ek+2 at the earliest, where it is the first beat of its stream after the reset. Any beat that
transferred before E0, or at E0, belongs to the time before the reset, and whatever the block held
of it is gone. Beats that ``vout`` delivered at E0 and E1 are results of the interrupted picture.
Only control registers are reset, and every SRAM word is written before it is read again.

After the reset every input stream discards its beats up to its next ``tuser`` beat, which it then
holds (on ``vin``, as a configuration header). Section Picture numbers then decides the picture on
which all three streams restart. For example, suppose ``vin`` has taken the header of picture n and
neither pixel stream has transferred its ``tuser`` beat of n when the reset arrives. ``vin`` then
restarts at the header of n+1, and both pixel streams hold n, are behind, discard picture n and
restart on n+1. If one pixel stream had already transferred its beat of n, that stream restarts
on n+1 directly.
