========================
Echidna-ME design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported the faults they could show. A second reading
of the reset behaviour added two cases. The table keeps each failing case, its fix in the plan and
the test or run that covers it. The runs are the testbench runs (``workload``, ``phases``,
``passes``, ``stalls``, ``reset_mid``, ``reset_edge``, ``malformed``, ``smallest``), each checked
against the reference model, and the flow's floorplan rule script, placed and routed timing reports
and sign-off checks. Their results are kept with the runs, not here.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A new configuration took effect while the previous picture's last block was still in the
       pipeline. With a pass-1 configuration waiting on ``vin``, it was taken once block 1023 of a
       512x128 picture had issued, so the last candidates used the new penalties and the last
       ``vout`` beat of every picture left with negated vectors.
     - serious
     - A configuration header is accepted only after the previous picture's last ``vout`` beat
       has transferred.
     - ``passes`` (pass 0 then pass 1, different phase and penalties, back to back), ``stalls``
   * - 2
     - Using ``rst_n`` directly as a synchronous reset could not gate ``tready`` in time (500 ps
       in, 500 ps out and 30 ps of uncertainty exceed the cycle), and a beat accepted at the edge
       where the reset was first sampled entered logic that the same edge cleared.
     - serious
     - ``rst_n`` is registered once at its pin and that register drives every internal reset.
       Every ``tready`` is a register output. The one beat lost at the first low sample is
       specified.
     - ``reset_mid`` (reset in mid-traffic, then a transfer offered in the first cycle after
       it), routed timing of the reset and ``tready`` paths
   * - 3
     - After a reset in mid-picture the block could not find a picture start again. The pixel
       streams marked only block rows, so a beat from the middle of a strip was taken as beat 0,
       and a ``vin`` beat from the middle of a packet was parsed as a header.
     - serious
     - ``tuser`` marks the first beat of each picture on both pixel streams and the configuration
       header on ``vin``. After a reset each input stream is discarded up to its next ``tuser``
       beat. ``vout_tuser`` marks the first output beat of each picture.
     - ``reset_mid`` (reset at about block 300 of a 32x16 picture while the sources keep
       streaming)
   * - 4
     - Odd widths broke the paired vector storage and output. At 45 blocks, block 44 of a row was
       never written to the row-above store and was later read as stale data, and the last
       vector of a row waited for a partner.
     - minor
     - W is even, 2 to 512. A configuration with an odd or out-of-range field is rejected and its
       picture skipped.
     - ``malformed`` (rejected configuration, then a valid picture), ``smallest`` (W = 2, H = 1)
   * - 5
     - The kit's SRAM simulation models OR a write into the old word, so every reused window slot
       and vector row read back a mix of old and new data in simulation, while sign-off used a
       correct model.
     - minor
     - Our own overwrite model of each macro is used in every simulation and named as the macro's
       model for sign-off. No SRAM word is read before it has been written since reset.
     - every testbench run, started from random memory contents, on RTL and on the netlist in
       sign-off
   * - 6
     - The throughput figure as first defined read 19.98 for an ideal design (two blocks a beat,
       1,023 intervals) and still read below 20 with a stall at every row change.
     - minor
     - ``cycles_per_block`` = (last ``vout`` beat - first ``vout`` beat) / (2 x (beats - 1)),
       exactly 20.00 with no stall.
     - ``workload`` (``FIGURE cycles_per_block``) against the sign-off goal
       ``bench_cycles_per_block``
   * - 7
     - The north bank row had no legal cell site near its SRAM pins. In a 180 um arm the eight
       macros left channels under 12 um, which get no taps, and with read data toward the band the
       SRAM clock pins lay 85 um from it, giving about 110 ps of clock slew against 60 ps and 25
       to 38 ps of unbalanced skew.
     - serious
     - The west arm is about 216 um wide (notch about 144 x 150 um), with tapped channels of at
       least 14 um and a 16 um pin strip. Every bank's control end faces the middle band (south
       row R0 with MY partners, north row MX with R180 partners). A narrower channel is a hard
       placement blockage.
     - the floorplan rule script (orientation, channels, keep-outs, tap distance), sign-off
       placement and clock checks
   * - 8
     - Hold on the SRAM inputs (50 ps at every corner on 2,504 inputs) would take about 12,500
       delay buffers, a third of the planned cells, beyond the default limit of hold repair.
     - minor
     - The SRAM clock pins are clocked about 60 ps ahead of the registers that drive them. The
       cell budget counts repair and hold buffers apart from the synthesized cells.
     - placed and routed hold reports at the fast corner, the runs table's cell counts by kind
   * - 9
     - A reset after ``vin`` had taken the configuration header of picture n, but before either
       pixel stream had delivered its first beat of n, restarted ``vin`` at n+1 and both pixel
       streams at n. Every later picture was then searched with the phase, pass and previous
       field of the next one, with well-formed output. If only one pixel stream had delivered its
       beat, the two frames also separated. A reset in mid-picture did not show it.
     - serious
     - Every picture carries an 8-bit picture number in its configuration header and in
       ``tdata[7:0]`` of the first beat of each pixel stream, whose window rows lie above the
       picture. A pixel stream that is behind the configuration discards whole pictures, and a
       configuration that is behind a pixel stream is dropped, until all three agree. The rule
       runs at every picture.
     - ``reset_edge``, and ``malformed`` (pixel streams ahead and behind)
   * - 10
     - With ``tready`` cleared only by the registered reset, ``tready`` stayed high for the first
       cycle of the internal reset, and a second beat transferred into logic in reset. A lost
       ``tuser`` beat would also skip a whole picture on that stream.
     - serious
     - The three input ``tready`` registers are also cleared from the ``rst_n`` pin, in parallel
       with the reset register, so they fall at the first edge that samples ``rst_n`` low. The
       exception to the single reset source is specified.
     - ``reset_mid`` (no transfer at any edge of the reset), routed timing of the path from
       ``rst_n`` to the ``tready`` registers

The review also checked points that hold. Bank addresses stay below 252. The phase split keeps
every fetch within 48 columns and 24 rows of its block, inside the window. A row change needs at
most 20 of the 28 ring slots, and refill can run at 10/9 of the rate the search consumes strips,
so rows do not stall. Two-entry staging sustains one beat per cycle against the 0.9 needed. A 4K
row of 480 blocks fits the 512-block vector macros. The T+2 stage from the farthest bank takes
about 560 to 610 ps of the 1,000 ps. The estimated 85 mW (54 mW in SRAMs) gives about 1.6% static
drop with the bump plan, and the stall margin is 6.7%. The T+5 stage takes about 1.0 ns in RVT,
so it needs LVT.

The 4K 120 Hz derivative
========================

The plan's section on the derivative at 16 pixels per cycle was reviewed by reading it against the
requirements and the rest of the plan, for faults in normal operation, at limits and mode changes,
and against the budgets. Its findings continue the numbering above (the plan's review numbers them
9 to 12). The runs named here are those
of the derivative's own build (``design_m16.json``, ``ME_MATCH_PIXELS=16``) unless the table says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - The loop bound was met only by moving its reference edge. Slot 9 loads the address register
       at T (cycle 36), its quarter 3 at T+3 and the winner at T+10, and the next block's
       winner-dependent addresses were ready at T+12. That is 12 cycles from the edge that the
       32-pixel check counts from, and the plan reported 9 by counting from T+3.
     - serious
     - One reference edge for both builds, the last candidate's first address load. At 16 the
       candidate unit computes the next block's slot-4 addresses ahead for both possible winners
       (the best of slots 0 to 8, known at T+6, and slot 9's vector), and slot 9's compare selects
       between them, so they are ready at T+10.
     - ``make check-loop-latency`` with the derivative's macros (``M16_DEFINES``), measuring
       address readiness from T in every back-to-back block pair of the derivative's ``phases``,
       ``workload`` and ``smallest`` cases (10 cycles in all 1,409 on the RTL of ``6f5d44b``, before
       the SRAM clock gates); the derivative's ``phases`` case, whose fourth
       picture has slot 9 win about a quarter of its blocks (39 left candidates from slot 9 and
       279 from slots 0 to 8 in the run), checked against the model; an RTL assertion that slot
       4's addresses equal those of the winner's vector in every run
   * - 12
     - A reset near a picture boundary could leave the pixel streams a picture ahead of ``vin``.
       At 16 refill can take the first pixel beats of picture P+1 about 770 cycles before P's
       last ``vout`` beat releases P+1's configuration. A reset in that gap makes the pixel
       streams discard up to P+2 while ``vin`` restarts at P+1.
     - serious in the plan, already met by the specification
     - None to the design. The picture-number rule (Echidna-ME specification, Reset and picture
       restart) drops a configuration that is behind a pixel stream, so the streams realign on
       P+2. The plan's text did not state the rule. The case must still be run at 16, where the
       gap is longest.
     - the derivative's ``reset_edge`` run, which adds two resets inside that gap, placed from
       what the ports show: one with both pixel streams offering the next picture's first beat
       (the refill leaves it on the bus with ``tready`` low until the picture starts, so every
       stream restarts on it) and one after a pixel stream that ended a beat early has taken it
       (that stream skips to the picture after, whose configuration ``vin`` keeps). The next
       complete picture matches the model in both
   * - 13
     - The released layouts could stop being rebuildable from the new release's checkout. If the
       parameterized RTL changed their netlists, the plan built the three released layouts from
       release 1.2's commit, so the new checkout would not carry the RTL of three of its four
       layouts.
     - serious
     - At 32 the parameterized RTL must give byte-identical netlists of the design and the base.
       Otherwise the frozen RTL stays unchanged and the derivative's changes are a patch that
       make applies to a copy for ``echidna_me_m16`` alone.
     - ``make compare-netlists``, which holds the synthesized netlists of the design and the
       base to release 1.2's (in CI); ``make compare-release`` over the three released layouts
       against a build of release 1.2's commit
   * - 14
     - Utilization on the kept outline was given as 48 to 49% and a fresh 50% outline as
       356 x 237 um, while the plan's own figures give about 48.5% over the L core (47.5% over
       the L outline) and about 355 x 237 um.
     - minor
     - The figures are corrected. The outline stays, because the west arm's width is set by the bank row
       and its channels and a fresh outline would save under 3% of the box. The specification
       gives the figure and its reason.
     - ``make check-utilization`` on the derivative's placement (49.1% over the L core), its
       figure in the specification (The 4K 120 Hz derivative, Floorplan)

The review also checked points that hold at 16. Quarter q reads window rows w0+2q and w0+2q+1,
always two different banks, and each bank is read once per slot, which leaves 30 free cycles per
block for its nine writes. The last read of a block falls one cycle into the next, as at 32. The
SAD of 64 differences stays within 16,320 and its 14-bit field. Slot 4 of the next block issues at
T+20, after its addresses are ready. Refill brings 2.2 strips per block against the one used, so
rows do not stall. The 25.0 M blocks/s against the 23.3 M needed leave 6.7% for stalls. The vector
store's row-above pairs are written behind the next read, fetches stay within 48 columns and 24
rows of their block, and the cells stay far under the 84,000 ceiling.

Review of SRAM clock gating on the derivative
=============================================

The plan's section on the derivative's power recovery was reviewed by reading it against the
requirements, the rest of the plan, the RTL of the window and the vector store, the SRAM and gate
Liberty and the designed tree's script. Its findings continue the numbering above (the plan's
review numbers them 13 to 15). The runs named here are those of the gated derivative
(``design_m16.json`` with ``ME_SRAM_CLOCK_GATE=1``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A gate driving the macro's clock pin directly breaks the clock-pin slew limit on all 20
       macros. ``ICGx1_ASAP7_75t_R`` into the 25 fF pin and its wire rises in about 237 ps at TT
       against 60 ps, and in 385 ps at SS with about 194 ps of delay, and the routed slew repair
       does not size cells on clock nets.
     - serious
     - The gate drives the macro's own clock buffer, which drives the pin. Gate and buffer are
       held from sizing once their tap is chosen.
     - the sign-off clock and electrical checks of the derivative; ``make check-sram-clock-gate``
       on the routed netlist, which allows exactly one buffer between gate and pin
   * - 16
     - The designed tree's script could not build the gated macros and raised no error. It took
       each macro's clock pin off the tree, which is now the gate's output, left the gate's clock
       pin to the builder as a register sink, and found no tap but the gate's output, since it
       follows only buffers and delay cells. Each macro would then clock about 75 ps after the
       registers, so hold fails on its 2,504 inputs and the fetch path loses about 145 ps of its
       96.2 ps.
     - serious
     - The gates' clock pins come off the tree with the macros', and the lead is measured at the
       macro pin through gate and buffer. This branch runs only where a gate drives a macro's
       clock, and the 1.2 GHz grade must still rebuild byte-identical.
     - the tree stage's report of every macro's lead (``sram_clock_taps.txt``) and the routed
       clock report; ``make compare-release`` in the release run
   * - 17
     - The vector store macros cannot all keep their lead with the gate's delay added. Their
       routed leads were 41 to 94 ps, one had no tree net within reach at the tree stage, and
       with about 40 ps more some would clock after their drivers, so their 296 inputs need hold
       delay at FF.
     - minor
     - The cell budget takes those delay cells, and a longer tap reach for these four macros is
       the first remedy.
     - the per-macro lead report and the hold cell count by input kind (``make hold-buffers``)

The review also checked points that hold. ``bank_ce`` and ``macro_ce`` are registers loaded one
edge before the macro captures, so each macro sees exactly the edges at which its ``ce_in`` is 1.
The crossbar reads a bank only in its ``read_valid`` cycles and the candidate unit takes store
vectors only when they are valid, so no held read data is used. Reset clears both enables, so the
gates are shut in reset and the first access after it falls on the same edge as before.
``scan_en`` opens every gate in shift. A staging entry refilled on the macro's capture edge is
still covered by the lead. The 105 mW target follows from 132.3 - 22.6 - 10.2, about 99.5 mW.

Review of revision B0 of the 4K 240 Hz product
==============================================

The plan's section on revision B0 was reviewed by reading it against the requirements, the rest of
the plan, the flow's shared tree, spare and route scripts, the fetch-slack report and the records
of the gated 32-pixel trial and of the derivative's leads. No budget fails on the figures. The
serious finding is in the rebuild of what is already released. The findings continue the numbering
above (the plan's review numbers them 16 to 18).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - B0's flow changes can move released layouts without any check failing. A tap choice on
       routed estimates put in the gated branch of the tree script moves the derivative's 20 taps
       too, and one put in the shared lead estimate moves the grade's. The spare and route scripts
       are shared in the same way, and ``make compare-release`` compared only A0, A1 and the
       grade, so the release run would pass with the derivative changed.
     - serious
     - Every behaviour that only B0 uses is taken only where ``flow/settings_b0.mk`` sets it.
       ``make compare-release`` covers the derivative, and B0's flow is taken only after all four
       compare byte-identical to release 1.4's build.
     - ``make compare-release`` with the derivative, before B0's flow lands and in the release run
   * - 19
     - One tree-to-routed offset cannot hold the routed leads to 70 ps within 15 ps. The
       derivative's offsets run from +6.2 ps (next-frame bank 7) to +33.5 ps (previous-frame bank
       0), 24 ps on average, so subtracting the mean leaves bank 7 near 52 ps routed before the
       tree stage's own 7 ps of error.
     - minor
     - Each macro's tap is chosen from its own offset, measured on B0's routed layout, and every
       macro's routed lead is recorded.
     - the per-macro lead report at the tree stage (``sram_clock_taps.txt``) and routed (``make
       clock-report CLOCK_STAGE=final``)
   * - 20
     - The fetch-slack table times only address, chip enable and write enable into the macros,
       so it cannot show what the lead costs on the write data, whose staging entry is refilled
       on the macro's capture edge, or on the gates' enable checks.
     - minor
     - The table gains the write data from the staging registers to the macros' data pins and
       each SRAM gate's enable check, and a table of the vector store's four macros.
     - B0's fetch-slack table beside the sign-off's slack report

The review also checked points that hold. Power of 126.7 to 128.4 mW against the 130 mW target
follows from the trial's SRAMs and the cells of the trial and of A1, with SLVT leakage negligible.
IR drop stays below A1's 1.67% on the same grid at less power. Setup at SS can be closed with SLVT
by slack well under 35%, as the grade closed 833 ps with 9.8%. Hold of 5 ps at FF follows the
derivative's pixel method. The port budgets, the SRAMs' 50 ps input hold under the lead, the gate
enable check at about 780 ps and the fetch path's three stages are unchanged. Cells and utilization
stay near A1's. A release run of five layouts should take 190 to 200 minutes, two at a time.

Review of the derivative's layout revision
==========================================

The plan's section on the derivative's layout revision was reviewed by reading it against the
requirements, the rest of the plan, the derivative's and B0's settings, the tree, placement and
route scripts, the lead-offset script, the latency probe and its check, the release comparison and
the records of release 1.4's derivative and of B0. The findings continue the numbering above (the
plan's review numbers them 19 to 24).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The placement was to be settled before the tree, but global routing runs only after the
       tree, and the tree's taps move the count. Given the far reach, three banks of release 1.4's
       derivative moved to upper tree nets 110 to 150 um away and global routing rose from 631 to
       920 edges. A placement judged without the final tree is judged on the wrong count.
     - serious
     - Tree settings first, every placement trial judged by its count at global route with that
       tree, and the count read again after each offset pass.
     - the count of each trial and of the final pass in the run record, against the limit of 30
   * - 22
     - One offset pass cannot bring the leads in, and the derivative's SRAM buffer list still
       holds ``BUFx2`` and RVT ``BUFx3``. B0 still had 6 of 20 leads out after its first measured
       offsets, and its trim picked exactly those two cells, at 76.3 and 61.5 ps of clock-pin slew
       at TT (limit 60). The derivative's offsets are larger (+6.2 to +33.5 ps).
     - serious
     - Offset passes planned for three, each read for leads, slew and the route count, and B0's
       SRAM buffer list.
     - the routed lead check and the TT clock report at each pass, and the sign-off's electrical
       check
   * - 23
     - A list of accepted lead misses keyed by SRAM name leaks from B0 to the derivative, because
       the wrapper keeps every macro's instance name in every layout. Excusing B0's vector store
       SRAM 3 would excuse the derivative's, its likeliest miss (12.2 ps at the tree stage in
       release 1.4 without the far reach).
     - serious
     - One list per layout, named in its settings file, each row with its figure. The check fails
       on a lead worse than the listed figure, and the derivative's list starts empty.
     - the lead check, seen to fail on the derivative with a macro forced out of the band while B0
       passes
   * - 24
     - The loop check on the stall cases would see no stall. The latency probe kept every source
       valid while it had beats and tied ``vout_tready`` high, the stall cases take their stalls
       from the testbench and not from their files, and the check counted only back-to-back
       pairs, so adding the case would pass and close the open item falsely. At 32 the probe's
       record also ended at slot 4's issue, so a stall-spaced pair would read as a miss whatever
       the loop does.
     - serious
     - The probe drives seeded pauses of valid on the three input streams and of ready on the
       vector output, records slot-4 readiness at 32 as at 16, and the check fails when no pair
       spaced by each kind of stall is measured. The bench is unlocked for this.
     - ``make check-loop-latency`` on the stall cases at 32 and 16, seen to fail with the stalls
       turned off
   * - 25
     - Neither fallback could be built or checked. With the limit back at 30 the route stage stops
       above 30 edges, so a kept layout above it fails in ``make signoff``, and a comparison that
       names the derivative as changed on purpose passes any derivative, while B0 was not compared
       at all.
     - serious
     - ``make compare-release`` reads one committed list of same or changed for each of the five
       layouts, B0 included, and fails on a mismatch either way. A kept layout above 30 sets the
       route limit to its count with the cause beside it, and a return to release 1.4's layout
       restores release 2.0's settings and the entry to same.
     - ``make compare-release`` in the release run, seen to fail with the derivative's entry set
       wrongly either way
   * - 26
     - The derivative's list of tree inputs did not hold the tap buffer and gate cell settings,
       so changing either left the tree stage's stamp unchanged and the old tree was measured.
     - minor
     - Every new tree setting joins the tree stage's list of inputs, as in B0's settings.
     - a rebuild after changing the gate cell, which reruns the tree stage

The review also checked points that hold. B0's tap buffers, gates and SRAM buffers took 0.51 mW, so
the derivative stays under 100 mW from 96.8 mW. Bringing next-frame bank 0's lead from about 97 to
70 ps leaves its read path about 41 ps of slack. SRAM input hold cells rise with the lower leads (B0
needed 159) and stay far under the cell ceiling. Hold of 5 ps at FF is reachable from +10.7 ps, and
B0's gate and buffer cells held clock-pin slew to 52.2 ps at TT. The netlist keeps release 1.4's
SHA-256, since the gate is resized only in the layout, a new offsets file reruns the tree stage, and
the release run and CI gain only a short probe run.
