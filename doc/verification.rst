===========================
Echidna-ME verification
===========================

The block is verified against a reference model written from the specification. The model
(``model/echidna_me_model.py``) consumes the three input streams as the block does and produces
the expected output stream, with no timing. Its generator (``model/make_cases.py``) writes the
bench's inputs and expected outputs into ``tests/cases/``. The self-checking bench
(``tb/echidna_me_tb.sv``) plays the streams into the design, with valid and ready patterns of its
own, and compares every output beat with the model's.

The bench takes the same define ``ME_VERTICAL_UPDATE_STEP`` as the RTL. Built with 2, as the base
layers are with the release 1.0 update table, it compares with that table's expected output
(``vout_step2.hex``) instead of ``vout.hex``. Both come from the same input streams, and every run
gives different output with the two tables, so each run also tells which table a build holds.
``design_base.json`` sets the define for the design and the bench.

Bench runs
==========

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - the sustained 512x128 picture, all streams always valid and ready; prints
       ``FIGURE cycles_per_block`` and fails unless it reads 20.00
   * - ``phases`` (and with random stalls)
     - phases 1/4, 1/2 and 3/4, vectors at and beyond the range ends, every picture edge
   * - ``passes`` (and with random stalls)
     - pass 0 then pass 1 back to back with different phase and penalties, the hand-over
   * - ``stalls``, two seeds
     - random valid and ready on all four streams, long ``vout`` back-pressure with the refill at
       its write limit in a picture wider than the window ring
   * - ``reset_mid``
     - reset in mid-picture while the sources keep streaming, restart on the picture that the
       picture-number rule selects, a transfer offered in the first cycle after reset
   * - ``reset_edge``
     - reset after the configuration header transferred and before either pixel stream's first
       beat, so the streams would otherwise restart on different pictures
   * - ``malformed`` (and with random stalls)
     - every malformed ``vin`` packet kind, each rejected configuration field, ``tuser`` inside
       a packet, pixel streams ahead and behind, early ``tuser`` on a pixel stream
   * - ``smallest``
     - pictures two blocks wide, of one, three and eight rows, and one four blocks wide

Every run also checks the stream rules: ``tready`` low at every edge where the logic is in reset
and at the first edge after it, ``vout_tvalid`` low in reset, ``vout`` held while not accepted,
no unknown control output once reset has acted, and a watchdog.

Mutants
=======

The sign-off mutant check passes (27 of 30 over all modules, 19 of 20 in control logic). Four
mutants survive, and for each no better test exists:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - ``me_refill``: ``intake == IntakeIdle`` stuck at 1 in ``bus_held_next``
     - the held flag is only seen while the intake is idle, and every path back to idle either
       transfers in that cycle or is masked by the start and skip pulses
   * - ``me_vector_out``: ``pair_write`` stuck at 0 in the skid-buffer update
     - the sequencer allows four blocks in flight, so a pair never completes while the skid
       entry is full; the RTL's own assertion states this
   * - ``me_refill``: bit 251 of a staging entry stuck at 1
     - pixel 15 of a 16-pixel word, which no fetch selects, since a span starts at offset 0 to 7
   * - ``me_refill``: bit 0 of ``pic_width - 1`` stuck at 1
     - the width is always even, so that bit is always 1

Project checks
==============

Sign-off does not measure these targets, so short scripts of the project check them
(``make check-targets check-floorplan check-scan`` and ``make handoff``; ``make signoff`` runs the
hand-off check before the sign-off command and the others after it).

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - fetch latency, 4 cycles from every bank
     - a probe on three bench cases measures the edges from the fetch address register to the
       match-unit input for every bank read
   * - candidate loop, 10 cycles
     - the same probe measures slot 9 of one block to slot 4 of the next for every block pair, and
       on the stall case with seeded pauses of the three input streams and of ``vout_tready``
   * - SLVT share, at most 35%
     - counts cell masters in a netlist
   * - utilization over the L core
     - placed cell and macro area (fill aside) over the rows' box less the notch corner, from the
       placed DEF, within 40 to 60% (Echidna-ME specification, Area and utilization)
   * - four-state reset
     - the simulator runs the RTL from unknown state; every control output must be known once
       reset has acted; ``vout_tdata`` is a datapath register without reset and is reported only
   * - scan shift
     - shifts a pattern through each of the 16 chains of the routed netlist at 100 MHz and checks
       its length, end flops and inversion against the chains that the tree stage stitched
   * - floorplan rules
     - outline, notch, macro orientation and pairing, channels, taps, pins by edge and none in a
       bank channel, layers and scan chains on the placed DEF
   * - hand-off views
     - ports, L outline on the overlap layer, arms blocked and notch free on every layer, pin
       edges of the abstract, no metal in the notch in the GDS, and the corner of each timing model
   * - spare cells
     - every group complete, free spares with their inputs on their tie net and outputs open,
       spares in use connected as the change list says, none in a bank channel or a scan chain,
       and the reach from the logic, on a final DEF
   * - mask layers of the change
     - the changed layout's GDS against the base's, layer by layer; only metal and via layers may
       differ
   * - release 1.1's layouts rebuilt
     - the base's and the change's final DEF byte for byte, and their GDS record for record but for
       the time stamps, against another build (``make compare-release``)
   * - design files of the base and the grade
     - ``design_base.json`` and ``design_1200.json`` differ from ``design.json`` only in their own
       entries (``scripts/check_design_variants.py``, in CI)

The faults that the checks are seen to fail on are ``[[fault]]`` entries of the sign-off
configuration, run by ``signoff run signoff/echidna_me.toml --only faults``. Each is planted in a
copy of the project, and its check's make target must pass on a clean copy and fail on the fault
with a given line. The fetch-latency check fails on a second register in the crossbar's row shift,
which brings every bank's rows to the match input after 5 cycles. The loop check fails when the
left candidate is taken from the winner register without its bypass, so slot 4 loads the winner
of the block before. The SLVT check fails on a placed netlist with every logic cell swapped to
SLVT, the reset check on ``vout_tvalid`` left without reset, and the scan check on a placed netlist
in which one link is cut and its chain skips a flop. The floorplan rules fail on a next-frame bank
placed unmirrored in the placed DEF, and on the clock pin moved back into the channel between
next-frame banks 4 and 5. The utilization check fails on a placed DEF with the top third of the
core's rows removed, which puts the same cells at 68.1% of a smaller core against its band of 40 to
60%. The hand-off check fails on an abstract whose notch is blocked again on M5, and the spare check
on a final DEF in which a free spare inverter's output is joined to ``scan_en``. The layer check was
seen to fail by hand, on a copy of the base GDS with one box added on the active layer and on one
with a cell moved.

The GDS comparison and the design-file check are seen to fail in ``tests/test_release_checks.py``
(in CI): on a GDS with one shape moved or cut off, and on a design file with another entry changed
or missing.

The 1.2 GHz grade is judged by ``signoff/echidna_me_1200.toml`` with the same faults, and its own
checks run on its routed netlist (``make signoff-1200``). Its RTL and bench are the design's.

The base is judged by ``signoff/echidna_me_base.toml``, whose ``design_base.json`` sets
``ME_VERTICAL_UPDATE_STEP=2`` for the RTL and the bench. The bench then compares against
``vout_step2.hex`` in each case folder, which the model writes for release 1.0's table beside the
design's ``vout.hex``. Every case differs between the two tables, and each run fails against the
other table's file.

What is not covered: the bench runs only the 1 ns period; the random-start runs of the RTL need
its assertions turned off, because they fire before reset has acted; the reset runs use one reset
point each in the run list, and other reset points were tried only by hand.

The 4K 120 Hz derivative
========================

The derivative is the same RTL built with ``ME_MATCH_PIXELS=16`` (Echidna-ME specification, The
4K 120 Hz derivative). Its design file ``design_m16.json`` gives the define to the RTL and to the
bench, which then runs the design's twelve runs on the derivative's own cases in
``tests/cases/m16/``. The bench stops at time 0 for any size other than 16 or 32. The vectors are
the same at both sizes, so the model computes them without a size. It gives the cycle counts of
each size (``timing()``), and ``--match-pixels 16`` checks a derivative folder.

The generator writes the derivative's folders beside the design's. Six of them hold the design's
streams unchanged and are identical to its files. The other two add pictures after the design's.

.. list-table::
   :header-rows: 1

   * - Run
     - At 16
   * - ``workload``
     - prints ``FIGURE cycles_per_block`` and fails unless it reads 40.00
   * - ``phases``
     - a fourth picture (16x8 blocks) whose previous field is noise and whose update class alone is
       cheap, so slot 9 wins about a quarter of its blocks
   * - ``reset_edge``
     - three more pictures and two more resets, each between a pixel stream reaching a picture's
       first beat and ``vin`` taking that picture's configuration

The run ``phases`` has 39 blocks whose winner came from slot 9 and becomes the next block's left
candidate, 30 of them in the added picture, and 279 such blocks won by slots 0 to 8 (counted by the
model). At 16 these are the two ways in which slot 9's compare selects the slot-4 addresses computed
ahead. The workload has 4 blocks of the first kind and 1,004 of the second.

The two gap resets of ``reset_edge`` are placed from the ports. A gap opens when ``vout`` is inside
a picture, a pixel stream has reached the next picture's first beat and ``vin`` still offers that
picture's configuration header. The reset follows 400 edges later (``+gap_delay``), and the run
fails if ``vin`` takes the header first. Each reset point is printed. The refill leaves a picture's
first beat on the bus until the picture starts, so well-formed streams only ever offer it. At the
first gap reset both streams offer the first beat of picture 0x52, the gap lasts 914 cycles, and the
streams restart on 0x52 together with ``vin``. For the second, the case's previous-frame stream of
0x53 ends one beat early, so the refill takes the first beat of 0x54 into its buffer while 0x53 is
searched. After that reset ``pix_prev`` skips to 0x55, the configuration of 0x54 is dropped and
``pix_next`` skips 0x54, so the streams restart on 0x55. Both restart pictures are compared in full
with the model.

The latency checks take the size from ``CHECK_DEFINES``, a list of macros given as one word
(``make check-fetch-latency check-loop-latency "CHECK_DEFINES=ME_MATCH_PIXELS=16
ME_SRAM_CLOCK_GATE=1"`` for the derivative as laid out), probe the derivative's ``phases``,
``workload`` and ``smallest`` cases and keep their logs apart (``latency_m16`` in the checks
folder). At either size the fetch is measured for every bank in each part of a candidate, the
halves at 32 and the quarters at 16. At 16 the loop ends at the edge at which the slot-4 addresses
computed ahead load, because slot 4 itself issues 20 cycles after slot 9. The check also requires
that slot 4 fetches at those addresses, that they equal the addresses placed from its vector, and
that its vector is the winner of the block before.

.. list-table:: Latency checks at 16, on the RTL of ``6f5d44b``
   :header-rows: 1

   * - Check
     - Result
   * - fetch, 4 cycles
     - every bank in every quarter at 4 cycles, 6,665 to 8,302 unambiguous reads per bank
   * - loop, 10 cycles
     - 10 in all 1,409 back-to-back block pairs, 46 of them after a slot-9 winner; these cases have
       no pair with a gap between the blocks

Each check was seen to fail at 16 on a copy of the RTL. The fetch check fails on the planted fault
of the crossbar's second row register, with 32 misses as at 32. The loop check fails when the
slot-4 addresses load one cycle late (11 cycles in all 1,409 pairs), and when slot 9's addresses are
never selected (slot 4 then fetches away from its vector). Both scripts also fail on a log of the
other size, on a log with one measured latency changed, and when told to expect another latency.
The planted loop fault of the design, slot 4 taken from the winner register without its bypass,
changes nothing at 16 (the check and all twelve runs pass on it), because slot 4 issues ten cycles
after the winner loads, so it cannot stand for the derivative.

The sign-off runs at 16 (``signoff run signoff/echidna_me_m16.toml --only coverage,mutants``) read
99.8% of lines and 99.5% of branches, and the mutant check passes with 27 of 30 over all modules and
19 of 20 in control logic. The four survivors are the design's, in units that the size does not
change, and the reasons in Mutants hold for them. The two points not reached are a skip of a
picture whose first beat came early (``me_refill``) and a one-beat configuration header in place of
a configuration's second beat (``me_vector_in``).

The four-state reset check takes the macros from ``CHECK_DEFINES`` as the probe does, and passes on
the RTL at 16 with the SRAM clock gates (record The derivative's own checks with its SRAM clock
gates). The scan shift check reads a stitched netlist and its chain report, which carry the size
and the gates already.

The planted faults of the derivative's own checks (``signoff/echidna_me_m16.faults.toml``) are the
crossbar's extra stage at 16 for the fetch check and, for the loop check, the slot-4 addresses
computed ahead loading one edge late, which reads 11 cycles in every back-to-back pair. Both fail
their checks with the derivative's two macros on the compile line (faults 14 of 14, record The
derivative's own checks with its SRAM clock gates). In that run the reset check passed on the RTL
and the scan shift check on the routed netlist.

At 32 the parameterized RTL must give the released netlists. ``make compare-netlists`` holds the
design's and the base's synthesized netlists to the SHA-256 of release 1.2's
(``runs/release-1-2-netlists.sha256``), in CI. A copy of the design's netlist with one flop's size
changed made it fail (``FAIL netlists differ from release 1.2's``).

What is not covered at 16: the gap resets use one delay each.

The loop across stalls
----------------------

The probe's own cases keep every source valid and ``vout_tready`` high, so their block pairs are
all back to back. The loop check therefore also runs the ``stalls`` case with seeded pauses
(``LOOP_PAUSE_SEED``, 3 by default). Each input stream runs for 5 to 44 block periods and then
pauses ``tvalid`` for 3 to 52, ``vin`` for 30 to 79 because it runs up to a row ahead, and
``vout_tready`` pauses the same way. A source pauses only between beats. For each block the probe
counts the cycles in which the sequencer could have issued it but did not, and which paused stream
it waited on at the time. A pair whose second block was held is measured from the winner's own
registers, the left-candidate register at 32 and the winner register at 16, which load whatever
the next block does. Every pair over 10 cycles is a miss with its cause and stays in the count.
The check fails when no held pair was measured for any one of the four kinds of pause.

.. list-table:: Loop check on the stall case, seed 3, RTL of release 2.0
   :header-rows: 1

   * - Figure
     - 32 pixels
     - 16 pixels
   * - back-to-back pairs, all at 10 cycles
     - 1,660
     - 1,796
   * - held pairs, all at 10 cycles
     - 43
     - 34
   * - held by a pause of ``pix_prev``, ``pix_next``, ``vin``, ``vout``
     - 14, 12, 3, 20
     - 6, 5, 4, 16
   * - holds in held pairs (cycles)
     - 10 to 963
     - 10 to 2,177

The 16-pixel counts of pairs and kinds read the same with the SRAM clock gates (record The
derivative's own checks with its SRAM clock gates). A pair can count under more than one kind. With
the pauses off (``LOOP_PAUSE_SEED=0``) the check fails at both sizes with ``FAIL loop_latency 4
misses against 10 cycles, first: no block pair held by a valid pause on pix_prev measured``, which
``tests/test_release_checks.py`` requires. The design's planted loop faults still fail it with the
pauses on, at 32 and at 16. The probe's valid drivers and its ``vout_tready`` connection gained a
pause term, and the twelve bench runs are unchanged.

The check has known limits. At 16 the addresses computed ahead load at the held block's own cycle
7, so a held pair is read at the winner register, and a fault that delays only those addresses is
seen in the back-to-back pairs alone. The shortest hold reached is 10 cycles at both sizes, so the
1- and 2-cycle holds, which at 16 take slot 9's remembered compare, are not exercised by the probe
(a planted fault that never remembers it passes the check at 16). Only 3 and 4 pairs are held by
``vin``, which can hold only the first block of a block row. A hold that starts just after its pause
ended is counted under no kind.

SRAM clock gates of the derivative
----------------------------------

With ``ME_SRAM_CLOCK_GATE=1`` each SRAM wrapper holds a clock gate (Echidna-ME specification,
Power recovery of the 4K 120 Hz derivative). The bench and its models are those of release 1.3, so
the function is judged by the same twelve runs at 16, on the RTL and on the synthesized and routed
netlists. The locked SRAM model makes its read data unknown at an edge where the macro is
disabled. Behind the gate it sees no such edge, so its data holds, and the bench's checks of
unknown values on every output show that nothing reads it there. In the sign-off run of
``5b6e9a2`` coverage reads 99.8% of lines and 99.5% of branches and the mutants 27 of 30 and 19 of
20. The draw took the wrappers' new lines: the gate's output inverted at a macro's clock pin was
caught by ``test=smallest``.

Two own checks cover the gates:

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - gate structure (``make check-sram-clock-gate LAYOUT=m16``)
     - on the routed netlist, each macro's clock pin is driven through exactly one buffer by the
       output of a clock gate that drives nothing else. The gate's enable and the macro's
       ``ce_in`` trace back through buffers, delay cells and inverters to the same register with
       the same polarity, its test enable to ``scan_en`` without inversion, and its clock to
       ``clk``
   * - clock edges (``make check-sram-clock-edges``)
     - from the activity of the sign-off power run on the workload, each macro's rising clock edges
       per cycle against the duty of its ``ce_in``, within 2 edges in the run plus rounding

The gate check fails on the planted faults of ``signoff/echidna_me_m16.faults.toml``: one gate's
enable tied to ``1'b1``, and one gate driving two macros' buffers. It also fails on the synthesized
netlist, where no buffer stands between gate and pin, and on release 1.3's routed netlist, which has
no gates. The edge check fails on release 1.3's activity, where every macro sees 40 edges a block
against 18.8 or about 1.25 enabled cycles. ``tests/test_release_checks.py`` runs both on small
netlists and activity files with each bad input (in CI). The edge check assumes the run's length of
about 41,000 cycles for its tolerance, and the gate check fails, as intended, on any other cell
between gate and buffer.

Revision B0
-----------

B0 is the design built with ``ME_SRAM_CLOCK_GATE=1`` at 32 pixels (``design_b0.json``; Echidna-ME
specification, Revision B0 of the 4K 240 Hz product). ``scripts/check_design_variants.py`` holds
its file to ``design.json`` but for the defines, and fails on any other difference (in CI, with a
drifted copy in ``tests/test_release_checks.py``). The bench's twelve runs at 32 pass with the
gates on the RTL and on the synthesized and routed netlists in the sign-off run of ``44b8441``,
which read 99.8% of lines, 99.5% of branches and mutants 27 of 30 and 19 of 20, as the design's
runs do. The equivalence job proves B0's synthesized netlist against its RTL (``make
equivalence-synth-b0``, in CI).

The gate checks of the derivative run on B0 too. ``signoff/echidna_me_b0.faults.toml`` plants
their two faults on B0's routed netlist, and both were caught in the sign-off run (faults 12 of
12). The edge check passed on the activity of B0's power run: 0.933 edges a cycle at each bank and
0.053 to 0.070 at the vector store SRAMs, each equal to the duty of its ``ce_in``. Its report's
per-block columns count 20-cycle blocks for B0 (``EDGES_BLOCK``).

``scripts/lead_offsets.py`` writes the SRAM lead offsets from a layout's tap report and routed clock
report. It fails on a missing macro and on a line it cannot read (``tests/test_release_checks.py``).
``make compare-release`` now covers the derivative. It was seen to fail with release 1.3's
derivative in place of release 1.4's, and ``make compare-netlists`` holds the derivative's netlist
as well, by the SHA-256 recorded from release 1.4's build (``runs/release-1-4-netlists.sha256``).
