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
     - the same probe measures slot 9 of one block to slot 4 of the next for every block pair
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
