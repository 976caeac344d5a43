# Echidna-ME

Echidna-ME is the motion estimator of a 4K 240 Hz frame-rate-conversion chip. For every 8x8 block
of a picture at an interpolated instant it finds one motion vector by three-dimensional recursive
search: ten candidates per block, each matched by the sum of absolute differences between the
previous and the next frame, one block every 20 cycles at 1.0 GHz, or at 1.2 GHz in its faster
grade. The chip's 4K 120 Hz product carries a derivative of the same RTL that matches 16 pixels a
cycle in place of 32, one block every 40 cycles at 1.0 GHz, laid out again in release 2.1. Revision B0 lays the 1.0 GHz design
out again, all layers, with a clock gate at every SRAM and a designed clock tree. The block is flat, in ASAP7,
with 16 search-window SRAM banks behind two crossbars and 4 vector-buffer SRAMs, on an L-shaped
outline whose northeast notch holds the interpolator.

![Routed layout, 1.0 GHz](runs/layout_final.png)

![Routed layout, 1.2 GHz grade](runs/layout_final_1200.png)

![Routed layout, 4K 120 Hz derivative](runs/layout_final_m16.png)

![Routed layout, revision B0 of the 4K 240 Hz product](runs/layout_final_b0.png)

The pictures show the routed designs, the 1.0 GHz change of release 1.2 at the top, then the 1.2 GHz
grade, the 4K 120 Hz derivative and revision B0 at the bottom, with fill and taps hidden: the previous-frame banks along the north edge of the west
arm, the next-frame banks along its south edge, pin edges facing in pairs around tapped channels,
the match unit in the middle band, and the vector store along the south edge of the southeast
arm. `runs/spares_base.png` marks the 32 groups of spare cells.

## Status

| Product | Layout | Release |
|---|---|---|
| 4K 240 Hz at 1.0 GHz, next base-layer tape-out | revision B0 (`echidna_me_b0`) | 2.0, rebuilt unchanged in 2.1 |
| 4K 240 Hz at 1.0 GHz, current silicon data | A0 base layers with the A1 metal change (`echidna_me_base`, `echidna_me`) | 1.1, rebuilt unchanged |
| 4K 240 Hz at 1.2 GHz | the 1.2 GHz grade (`echidna_me_1200`) | 1.2, rebuilt unchanged |
| 4K 120 Hz at 1.0 GHz | the derivative (`echidna_me_m16`), laid out again | 2.1 |

All five layouts are **signed off** as release 2.1, commit `f1876e2`. From a clean checkout of it,
`make signoff SIGNOFF_ARGS=--release` built them and ran their whole sign-off runs under the release
bars, with the project's own checks (record `runs/029-release-2-1.rst`):

    SIGNOFF PASS echidna_me_base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS echidna_me: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS echidna_me_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS echidna_me_m16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS echidna_me_b0: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The table gives each layout's signed-off figures. The release run's record checks held each
layout's recorded figures, power, setup and hold among them, to `runs/signoff.csv` within 2%.

| Layout | Setup (SS) | Hold (FF) | Power on the workload | IR drop VDD, VSS | Global route, edges over reserve | Routed SRAM leads at SS | SLVT share | Run |
|---|---|---|---|---|---|---|---|---|
| A0, base layers | +22.3 ps | +0.18 ps | 142.3 mW | 0.74%, 1.67% | 22 | 51.9 to 64.6 ps | 0% | release 2.1 run of `f1876e2` (layout of `dec0fd2`) |
| A1, metal change | +22.8 ps | +0.07 ps | 142.3 mW | 0.74%, 1.67% | routed in metal on A0 | 51.8 to 64.6 ps | 0% | as A0 |
| 1.2 GHz grade | +8.5 ps | +7.1 ps | 169.0 mW | 0.86%, 1.78% | 6 | 46.7 to 114.3 ps | 9.8% | release 2.1 run of `f1876e2` (layout of `e2d9c28`) |
| 4K 120 Hz derivative | +30.2 ps | +11.5 ps | 96.1 mW | 0.53%, 1.18% | 53 (limit 30, a listed miss) | 58.2 to 76.5 ps | 0% | release 2.1 run of `f1876e2` (layout of `3efbfcd`, record 028) |
| B0 | +33.2 ps | +8.0 ps | 127.3 mW | 0.71%, 1.64% | 13 | 51.0 to 83.4 ps | 2.6% | release 2.1 run of `f1876e2` (layout of `44b8441`) |

The leads are each SRAM's clock arrival ahead of the mean of the registers that drive it, from the
final clock report at SS (`make check-sram-leads`, which holds B0 and the derivative to 70 ps
within 15 ps and reports the others). A0, A1 and the grade keep the builder's tree or the grade's
tree, whose leads were set before this check existed. Power is the sign-off's figure at the typical
corner. Each layout's own figures and open items stand under the release that made it: the
derivative under Release 2.1, B0 under Release 2.0, and A0, A1 and the grade under Release 1.4.

Open across the layouts:

- The derivative reads 53 edges over the routing reserve against the flow's limit of 30, over the
  west bank 0s (Release 2.1). Its router ends clean.
- B0's vector store SRAM 3 leads by 51.0 ps routed, 4 ps below the band, and the worst setup path
  of B0 and the grade is a `vin_tvalid` input path with hold cells on it.
- A0 and A1 keep the builder's tree with 0.18 and 0.07 ps of hold at FF. They are release 1.1's
  tape-out data and are not laid out again.
- The SRAMs are black boxes for DRC and LVS and have a typical timing view only, DRC samples 173 of
  864 windows, and four mutants survive (Release 1.4).

On main since release 2.1 (last figures from `5023d3c`), with no layout, netlist or sign-off figure
changed:

- The derivative's fetch latency, loop and four-state reset checks are built with both of its
  macros, `ME_MATCH_PIXELS=16` and `ME_SRAM_CLOCK_GATE=1`. In the runs of releases 1.4 to 2.1 the
  sign-off target split the list, so these three checks ran at 16 pixels without the SRAM clock
  gates. With both, on release 2.1's derivative layout rebuilt from committed files, `make
  signoff-m16` ended `SIGNOFF PASS echidna_me_m16: 30 passed` (faults 14 of 14, record 16 of 16),
  and all the own checks passed, the three with the figures they read before (record
  `runs/031-derivative-checks-gated.rst`, row 103).
- The interface specification states the limits that a source and a consumer must know: when the
  picture-number outcome depends on timing, the configuration hand-over and its timing, that `vin`
  takes rows only after the start and that sources must serve their streams independently, how a
  short picture ends, when a row is complete, the beats a reset can lose, and that `vout` carries no
  picture number. The plan gives the gap between pictures as simulated: 1,027 cycles for a 4K-wide
  picture after another, 1,067 at 16 pixels (record `runs/030-picture-gap.rst`, row 102).

## Release 2.1

Release 2.1 of `echidna_me` is commit `f1876e2`. It lays the 4K 120 Hz derivative out again and
keeps the other four layouts byte for byte. From a clean checkout of it, with `build/` empty,

    make signoff SIGNOFF_ARGS=--release

synthesized the four netlists, built the five layouts to GDS, made the hand-off views of A1, the
grade, the derivative and B0 (four hand-off checks PASS), and ran the five sign-off runs under the
release bars, two at a time. All five ended SIGNOFF PASS (under Status), with record checks of 15,
15, 16, 16 and 16 figures and planted faults of 10, 10, 10, 14 and 12. The project's own checks
passed on all five, and make exited 0 after 84 minutes (record `runs/029-release-2-1.rst`, row
101). Against a build of release 2.0, `make compare-release` found A0, A1, the grade and B0
byte-identical (GDS the same but for time stamps) and the derivative changed, as
`flow/release_layouts.txt` lists them, and `make compare-netlists` found all four netlists equal.
CI (`make ci`, from a fresh clone with an empty HOME) passed on `f1876e2`: 23 passed, 0 failed, in
8 minutes.

The derivative is laid out again in place, with release 1.4's RTL, netlist (SHA-256 unchanged),
outline, pins, grid and spare plan, with B0's tree methods (`doc/plan.rst`, Derivative layout
revision; the review's findings 21 to 26, which the plan's review numbers 19 to 24). Its sign-off
run with `--record` on the layout of `3efbfcd` ended

    SIGNOFF PASS echidna_me_m16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and the project's own checks passed on it: fetch latency, the loop across stalls and reset (these
three without the SRAM clock gates, as under Status), scan shift, utilization, floorplan rules,
spares, gate structure, clock edges and routed leads (record
`runs/028-derivative-layout-revision.rst`, rows 089 to 100). `make handoff LAYOUT=m16` passes its
check, and `make compare-pins` finds the abstract's 1,205 pins and outline equal release 1.0's.

| Figure | Derivative of release 1.4 | Derivative of release 2.1 |
|---|---|---|
| Global route, edges over the 15% reserve | 654 (route limit raised to 700) | 53 (limit 30 missed; route limit 53 with its cause) |
| Match unit at detailed placement: median; cells in the junction column (x = 200 to 220 um) | (190.5, 94.5) um; 203 | (163.3, 105.6) um; 10 |
| Cells inside the notch at global placement | 79, up to 37.6 um | 72, up to 18.7 um |
| SRAM leads at SS, tree stage; routed | 64.5 to 76.8 ps; 76 to 110 ps | 42.9 to 88.9 ps; 58.2 to 76.5 ps (all 20 within 15 ps of 70) |
| SRAM clock-pin slew at TT, worst | 52.5 ps | 52.6 ps (limit 60 ps) |
| Setup (SS), hold (FF), sign-off | +17.1 ps, +10.7 ps | +30.2 ps, +11.5 ps |
| Hold cells: pixel, vector, SRAM, scan shift, register to register; all | 2,291, 14, 0, 149, 159; 2,613 | 2,276, 5, 128, 147, 122; 2,678 |
| Fetch-path slack at SS, worst | 68.0 ps (next-frame bank 0) | 124.1 ps (next-frame bank 2) |
| Power on the workload; SRAMs; their clock pins; cells | 96.8; 79.4; 20.8; 17.4 mW | 96.1; 78.9; 20.8; 17.2 mW (target at most 100 mW) |
| Static IR drop VDD, VSS | 0.54%, 1.13% | 0.53%, 1.18% |
| Clock buffers; mean insertion at SS (hand-off report) | 677 with 20 SRAM gates; 437.1 ps | 706 (642 tree, 1 delay line, 20 tap, 20 SRAM, 23 tap-wire repeaters) with 20 SRAM gates; 423.2 ps |
| Utilization over the L core; LVT share | 49.1%; 17.3% | 49.1%; 15.2% |
| Run | release 2.0 run (`1c9f5c6`); `make hold-buffers`, `make fetch-slack`, `make clock-report` on its layout | sign-off of `3efbfcd` (record 028, row 100); `make hold-buffers`, `make fetch-slack`, `make clock-report`, `make handoff-clock` |

The drift had its cause in the next-frame crossbar. At the shared placement density of 0.62 it
spilled some 750 cells into the pocket east of next-frame bank 7, its read data crossed the bank on
M6, and the match unit, whose read data halves at 16 while its links to the candidate unit do not,
followed into the column. A region held the match unit in the band but drew the candidate unit in
after it (1,057 edges). At a density of 0.75 for the derivative the crossbar stays in the band and
the match unit with it. The lead offsets come from two passes on the derivative's own routed layout
(`flow/sram_lead_offsets_m16.txt`); a third pass read worse. The fetch slack rose because the
crossbar's registers moved from the junction into the band, nearer the west banks.

Since release 2.0:

- `flow/settings_m16.mk` takes B0's tap buffers, gate cell and SRAM buffer list, the vector store's
  360 um reach, its own offsets file, a placement density of 0.75 and a route limit of 53 edges with
  its cause. Every tree setting is among the tree stage's inputs, so changing one rebuilds the tree.
- `make check-sram-leads` holds every SRAM's routed lead at SS to the band that the layout's settings
  give, 70 ps within 15 ps for B0 and the derivative, with a list of accepted misses per layout
  (`flow/sram_lead_misses_b0.txt` holds vector store SRAM 3 at 51.0 ps; the derivative's is empty).
  It runs in both sign-off targets, and it fails on stale offsets, so B0's open item that nothing
  detects them is closed.
- `make check-sram-clock-gate` accepts only the gate cell that the layout's settings name.
- `make check-loop-latency` measures the loop on the stall case with seeded pauses of the three
  input streams and of `vout_tready`, at 32 and at 16, and fails when no pair held by each kind of
  pause was measured. This closes the open item that the loop was not measured after a stall, on
  every product (`doc/verification.rst`, The loop across stalls, which also lists its limits).
- `make compare-release` reads `flow/release_layouts.txt`, one entry of same or changed for each of
  the five layouts, B0 included, and fails on a mismatch either way.
- B0's item that the equivalence job proves the synthesized netlist and not the routed one is
  restated: the project's job (`make equivalence-synth-b0`) proves the synthesized netlist against
  the RTL, and every whole sign-off run's equiv and rtl checks prove the final routed netlist, the
  resized gates included. Nothing remains open there.

Closed in this release: the match unit back in the band, the junction column clear, all 20 routed
SRAM leads within 15 ps of 70 ps with clock-pin slew at most 52.6 ps at TT, hold +11.5 ps at FF,
96.1 mW, and the checks above. Open on the derivative:

- Global routing reads 53 edges over the reserve against the limit of 30. They lie over the west
  bank 0s, where the crossbars' first multiplexers for banks 0 to 2 sit in the pixel strip and their
  read data crosses the bank on M6. A region for the match unit, placement densities from 0.70 to
  0.85 and a partial placement blockage over the pixel strip did not clear them. Every edge has free
  tracks and the router ends clean.
- The pixel inputs take 2,276 hold cells against B0's 1,928. The delay per register is the same;
  the repair shares fewer cells before the fork to the two staging registers (1.39 register paths a
  cell against B0's 1.69), and why was not traced. Release 1.3's build was not rebuilt.
- Global placement leaves 72 cells up to 18.7 um inside the notch; the floorplan rules pass on the
  detailed placement.
- The placement density of 0.75 is the lowest count seen among 0.70 to 0.85, which scatter by some
  tens of edges, not a trend.

How earlier releases are rebuilt: release 2.0 is commit `1c9f5c6` and release 1.4 `ced2da4`, each
rebuilt only from its own commit in a work tree of its own beside the locked files:

    git worktree add ../echidna_me-2.0 1c9f5c6
    cd ../echidna_me-2.0
    make signoff SIGNOFF_ARGS=--release

and likewise for `ced2da4`. `make compare-release RELEASE_BUILD=../echidna_me-2.0/build` here then
shows A0, A1, the grade and B0 unchanged and the derivative changed, as `flow/release_layouts.txt`
lists them. Against release 1.4's build the list's B0 entry does not apply, since release 1.4 has no
B0.

## Release 2.0

Release 2.0 of `echidna_me` is commit `1c9f5c6`. From a clean checkout of it, with `build/` empty,

    make signoff SIGNOFF_ARGS=--release

synthesized the four netlists, built A0, A1, the 1.2 GHz grade, the gated 4K 120 Hz derivative and
revision B0 to GDS, made the hand-off views of A1, the grade, the derivative and B0 (four hand-off
checks PASS), and ran the five sign-off runs under the release bars, two at a time:

    SIGNOFF PASS echidna_me: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS echidna_me_base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS echidna_me_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS echidna_me_m16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS echidna_me_b0: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record checks read 15, 15, 16, 16 and 16 figures against `runs/signoff.csv`, and the planted
faults 10, 10, 10, 14 and 12. The project's own checks passed on
all five, and make exited 0 after 184 minutes (record `runs/027-release-2-0.rst`, row 088). A0's,
A1's, the grade's and the derivative's DEF are byte-identical to those of the release 1.4 build and
their GDS the same but for time stamps (`make compare-release`). The netlists of the design, the
base and the derivative equal release 1.4's (`make compare-netlists`). B0's DEF is byte-identical to
that of `44b8441`, whose figures stand under Revision B0 of the 4K 240 Hz product, with the table of
A1 beside B0. CI (`make ci`, from a fresh clone with an empty HOME) passed on `1c9f5c6`: 23 passed,
0 failed, 16 minutes.

Since release 1.4:

- Revision B0 (`design_b0.json`, `flow/settings_b0.mk`, `signoff/echidna_me_b0.toml`): the design's
  RTL with `ME_SRAM_CLOCK_GATE=1`, laid out again with the designed tree, SLVT by slack and no pixel
  port delay cells. The specification's section Revision B0 of the 4K 240 Hz product and the review's
  findings 18 to 20 describe it.
- The designed tree's script gains three settings that only B0 uses: per-macro lead offsets measured
  on routed layouts (`SRAM_LEAD_OFFSETS`, `scripts/lead_offsets.py`), a buffer driving each gated
  tap wire beside the tree net's driver (`SRAM_TAP_BUFFER`), and the SRAM gates' cell
  (`SRAM_GATE_CELL`). Without them it does what release 1.4's did.
- The fetch-slack table gains the write data into each SRAM, each SRAM gate's enable check and a
  table of the vector store's SRAMs, for every layout.
- `make compare-release` covers the derivative, and `make compare-netlists` holds the derivative's
  netlist too, by release 1.4's SHA-256. CI runs B0's bench, equivalence proof, placement and early
  sign-off.

Closed in this release: B0 signed off at 127.3 mW (target at most 130 mW, A1 142.3 mW), hold +8.0 ps
at FF against A1's +0.07 ps, 694 clock buffers against 1,319, no pixel port delay cells, 13 edges
over the routing reserve, 19 of 20 SRAM leads within 15 ps of 70 ps routed, and the four released
layouts rebuilt unchanged. Open: the items under Revision B0 (vector store SRAM 3's lead at 51.0 ps
among them), under The 4K 120 Hz derivative, and the release 1.4 items carried below.

How earlier releases are rebuilt: release 1.4 is commit `ced2da4`, release 1.3 `8df7789`, release
1.2 `325484c`, release 1.1 `8d386b7` and release 1.0 `f532723`. Each is rebuilt only from its own
commit, in a work tree of its own beside the locked files:

    git worktree add ../echidna_me-1.4 ced2da4
    cd ../echidna_me-1.4
    make signoff SIGNOFF_ARGS=--release

and `make compare-release RELEASE_BUILD=../echidna_me-1.4/build` here shows the four layouts
unchanged.

### Revision B0 of the 4K 240 Hz product

The design's RTL with `ME_SRAM_CLOCK_GATE=1` (`design_b0.json`, `signoff/echidna_me_b0.toml`,
`make layout LAYOUT=b0`; `doc/plan.rst`, Revision B0 of the 4K 240 Hz product), laid out again at
1.0 GHz on the 1.0 GHz outline, pins, grid and spare plan with the designed tree in LVT, SLVT by
slack, and the pixel inputs' hold delay beside each register. It is the next base-layer tape-out of
the 4K 240 Hz product, in place of A0 and A1 (the base and the change above). The whole run with
`--record` at commit `44b8441` ended

    SIGNOFF PASS echidna_me_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and the project's own checks passed, the gate structure and clock edges among them (record
`runs/026-revision-b0.rst`, row 087).

| Figure at 1.0 GHz | A1 (release 1.1's change) | B0 |
|---|---|---|
| Power on the workload, typical corner | 142.3 mW | 127.3 mW (target at most 130 mW) |
| SRAMs, with the limits' 54 mW; their clock pins | 116.2 mW; 54.0 mW | 102.4 mW; 41.0 mW |
| Each window bank; each vector store SRAM (instance table) | 3.05 to 3.41 mW; 2.82 to 2.83 mW | 2.83 to 3.14 mW; 0.27 to 0.32 mW |
| Cells | 26.1 mW | 24.9 mW |
| Cells synthesized; placed (taps and fill aside) | 26,482; 37,999 | 26,543 (20 SRAM gates, 26,563 with the SRAMs); 36,134 |
| Clock buffers; mean insertion at SS (hand-off clock report) | 1,319; 430.7 ps | 694 (tree 653, delay line 1, SRAM buffers 20, tap buffers 20) and 20 SRAM gates; 420.7 ps |
| SRAM leads at SS, tree stage; routed | set as latencies in the builder's tree (aim 60 ps); 51.8 to 64.6 ps | 47.1 to 90.7 ps; 51.0 to 83.4 ps (aim 70 ps within 15 ps; one miss) |
| SRAM clock-pin slew at TT, worst | 20.3 ps | 52.2 ps (limit 60 ps) |
| Hold buffers: pixel, vector, SRAM inputs; all | 1,926, 25, 270; 2,847 (and 1,028 pixel port delay cells) | 1,928, 7, 159; 2,293 (no port delay cells) |
| Setup (SS), hold (FF) | +22.8 ps, +0.07 ps | +33.2 ps, +8.0 ps |
| SLVT share | 0% (LVT 14.1%) | 2.6% (LVT 9.6%) |
| Static IR drop VDD, VSS | 0.74%, 1.67% | 0.71%, 1.64% |
| Global route, edges over the 15% reserve | 22 (A0; A1 is routed in metal on it) | 13 |
| Run | release 1.4's whole run of the change (`ced2da4`); `make hold-buffers`, `make handoff-clock`; leads and slew `make clock-report LAYOUT=eco CLOCK_STAGE=final` on the same layout | sign-off of 44b8441 (record 026); `make clock-report`, `make hold-buffers`, `make handoff-clock`, `make check-slvt` |

Each SRAM's tap is chosen for a lead of 70 ps less an offset measured on B0's own routed layouts
(`flow/sram_lead_offsets_b0.txt`, written by `scripts/lead_offsets.py`). A buffer beside the tree
net's driver drives each tap wire, so that long taps do not slow the tree, and the SRAM gates are
sized to `ICGx4` in LVT. Fetch latency is 4 cycles from all 16 banks, the candidate loop 10 cycles
in all 1,282 pairs, and fetch-path slack 137.5 ps at worst (write data, next-frame bank 7).

Open on B0:

- Vector store SRAM 3 leads by 51.0 ps routed, 4 ps below the band, since no earlier tree net lies
  within its 360 um reach. The hold repair covers its inputs at FF.
- The lead offsets hold for this placement and tree. A change upstream of the tree stage needs them
  measured again, and the stage does not detect that.
- 159 hold cells sit on SRAM inputs whose lead at FF (24.9 to 51.2 ps) falls short of their 50 ps
  input hold (A1 270).
- The worst setup path is a `vin_tvalid` input path with hold cells on it, as in the grade.

## Release 1.4

Release 1.4 of `echidna_me` is commit `ced2da4`. From a clean checkout of it, with `build/` empty,

    make signoff SIGNOFF_ARGS=--release

synthesized the three netlists, built the base, the change, the 1.2 GHz grade and the gated 4K
120 Hz derivative to GDS, made the hand-off views of the change, the grade and the derivative
(three hand-off checks PASS), and ran the four sign-off runs under the release bars, two at a time.
All four ended SIGNOFF PASS (below, Figures of release 1.4), with record checks of 15, 15, 16 and 16 figures against
`runs/signoff.csv` and planted faults of 10, 10, 10 and 14. The project's own checks passed on all
four, and make exited 0 after 140 minutes (record `runs/025-release-1-4.rst`, row 076). The base's,
the change's and the grade's DEF are byte-identical to those of the release 1.3 build and their GDS
the same but for time stamps (`make compare-release`). The design's and the base's netlists equal
release 1.2's (`make compare-netlists`). The derivative's layout is byte-identical to that of
`5b6e9a2`, whose figures stand below. CI (`make ci`, from a fresh clone with an empty HOME) passed
on `ced2da4`: 19 passed, 0 failed, 14 minutes.

| The 4K 120 Hz derivative | Release 1.3 (`8df7789`, layout of `a9a4fbd`) | Release 1.4 (`ced2da4`, layout of `5b6e9a2`) |
|---|---|---|
| Power on the workload, typical corner | 132.3 mW | 96.8 mW (target at most 105 mW) |
| SRAMs, with the limits' 54 mW; their clock pins | 114.6 mW; 54.0 mW | 79.4 mW; 20.8 mW |
| Each window bank; each vector store macro (instance table) | 2.96 to 3.24 mW; 2.82 mW | 1.48 to 1.64 mW; 0.20 to 0.23 mW |
| Cells synthesized; placed (taps and fill aside) | 23,044; 33,828 | 22,985 (20 SRAM clock gates); 33,962 |
| Clock buffers; mean insertion at SS (hand-off clock report) | 721; 419.3 ps | 667 and 20 SRAM gates; 437.1 ps |
| SRAM leads at SS, tree stage; routed | 5 to 80 ps; 41 to 102 ps | 64.5 to 76.8 ps; 76 to 110 ps (aim 70 ps) |
| SRAM clock-pin slew at TT, worst | not reported | 52.5 ps (limit 60 ps) |
| Hold buffers: pixel, vector inputs; all | 1,621, 18; 2,413 | 2,291, 14; 2,613 |
| Setup (SS), hold (FF) | +27.3 ps, +9.3 ps | +17.1 ps, +10.7 ps |
| Static IR drop VDD, VSS | 0.71%, 1.46% | 0.54%, 1.13% |
| Global route, edges over the 15% reserve (router clean) | 274 | 654 |
| Run | sign-off of a9a4fbd (record 022) | sign-off of 5b6e9a2 (record 024); `make clock-report`, `make hold-buffers`, `make handoff-clock` |

Since release 1.3:

- `ME_SRAM_CLOCK_GATE` (0 or 1, 0 unless given) puts a clock gate inside each SRAM wrapper, enabled
  by the registered chip enable and opened by `scan_en`; `design_m16.json` sets it. At 0 the
  netlists are byte-identical to release 1.2's. The specification's section Power recovery of the
  4K 120 Hz derivative and the review's findings 15 to 17 (`doc/design_review.rst`) describe it.
- The designed tree's script takes a gate's clock pin off the tree where a gate drives an SRAM
  clock, taps it for the SRAM's lead at the macro pin, and holds gate and buffer. The vector store's
  taps may reach 160 um. The grade, which runs the same script, rebuilds byte for byte.
- Own checks of the gates on the routed netlist (`make check-sram-clock-gate`) and of each SRAM's
  clock edges against its enabled cycles (`make check-sram-clock-edges`), with planted faults and
  tests. The clock report gives each SRAM's clock-pin slew. The scan shift check takes the kit's
  model for an `ICGx1` of another Vt.
- The derivative's routing limit is 700 edges over the reserve, with the congestion's cause in
  `flow/settings_m16.mk`.

Closed in this release: the derivative's SRAMs clocked only when enabled, 35.5 mW saved and the
105 mW target met, every SRAM's lead within 7 ps of 70 ps at the tree stage and its clock-pin slew
within the limit, the vector store's inputs without delay cells, and the three released layouts
rebuilt unchanged. Open: the items under Figures of release 1.4 and under The 4K 120 Hz derivative of release 1.4. A 32-pixel
trial with the gates measured 13.9 mW less in the SRAMs (record 024), and no 32-pixel layout
changes until a full-layer revision.

How earlier releases are rebuilt: release 1.3 is commit `8df7789`, release 1.2 `325484c`, release
1.1 `8d386b7` and release 1.0 `f532723`. Release 1.3's derivative, without the gates, is rebuilt
only from its own commit, in a work tree of its own, so that this checkout's `build/` stays apart:

    git worktree add ../echidna_me-1.3 8df7789
    cd ../echidna_me-1.3
    make signoff SIGNOFF_ARGS=--release

and likewise for the others. This release's own `make signoff` rebuilds release 1.3's base, change
and grade too, and `make compare-release RELEASE_BUILD=../echidna_me-1.3/build` shows them
unchanged.

### Figures of release 1.4

The block serves three products on one outline and one set of pins: 4K at 240 Hz at 1.0 GHz and
at 1.2 GHz, and 4K at 120 Hz at 1.0 GHz. All three were **signed off** as release 1.4, commit
`ced2da4`. From a clean checkout of it, `make signoff SIGNOFF_ARGS=--release` built the four layouts
and ran their whole sign-off runs under the release bars, with the project's own checks (record
`runs/025-release-1-4.rst`):

    SIGNOFF PASS echidna_me_base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS echidna_me: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS echidna_me_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS echidna_me_m16: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The first three layouts are release 1.2's, rebuilt byte for byte. The 4K 120 Hz derivative now
clocks each SRAM through a gate of its own and draws 96.8 mW in place of 132.3 mW (below, The 4K
120 Hz derivative). The 32-pixel design comes in two grades:

- 1.0 GHz, in two steps: the base layers, built with release 1.0's update table and 32 groups of
  spare cells, and the change of the update table to vertical steps of 3, made in metal alone on
  12 of the spares. These are release 1.1's tape-out data, rebuilt byte for byte.
- 1.2 GHz (833 ps), the grade for the chip's fast bin: the design's own netlist laid out with a
  designed clock tree, SLVT by slack and its own repairs (`doc/plan.rst`, The 1.2 GHz grade).

They were first released as release 1.2, commit `325484c` (record `runs/021-release-1-2.rst`).
The layouts of both releases are byte-identical to those whose figures stand below: the 1.0 GHz base
and change of commit `dec0fd2` (records `runs/017-spare-base.rst`, `runs/018-eco-change.rst`; the
GDS the same but for time stamps) and the grade of commit `e2d9c28` (record
`runs/020-grade-1200.rst`).

| Grade | 1.0 GHz (change; base) | 1.2 GHz |
|---|---|---|
| Period | 1,000 ps | 833 ps |
| Setup, worst mode and corner (SS) | +22.8 ps (base +22.3 ps) | +8.5 ps (`vin_tvalid` into `u_vector_in.beat_data[37]`) |
| Hold, worst mode and corner (FF) | +0.07 ps (base +0.18 ps) | +7.1 ps |
| Power on the workload, typical corner | 142.3 mW (SRAMs 116.2 mW); cells' leakage 0.012 mW | 169.0 mW (SRAMs 138.9 mW); cells' leakage 0.057 mW, 0.049 of it in SLVT |
| SLVT share of the routed netlist | 0% (LVT 14.1%) | 9.8% (LVT 9.4%) |
| Clock buffers; mean insertion delay at SS | 1,319 (the base's; the change adds none); 430.7 ps | 685 with the delay line and the 20 SRAM buffers; 342.0 ps |
| Hold buffers: pixel, vector, scan inputs; all | 1,926, 25, 0; 2,847 (and 1,028 pixel port delay cells) | 2,165, 21, 0; 2,361 (no port delay cells) |
| Static IR drop VDD, VSS | 0.74%, 1.67% | 0.86%, 1.78% |
| Throughput | 20.00 cycles per block, 50.0 M blocks/s | 20.00 cycles per block, 60.0 M blocks/s |
| Run | sign-off, dec0fd2 (record 017, 018); hold and clock `make hold-buffers`, `make handoff-clock`; leakage `scripts/power_by_vt.py` on the instance table of release 1.1's release run (8d386b7, same layout) | sign-off, e2d9c28 (record 020); `make check-slvt`, `make hold-buffers`, `make handoff-clock`, `scripts/power_by_vt.py` |

### The 1.0 GHz grade

The RTL is frozen (`doc/plan.rst`, RTL freeze). Its one change since release 1.0 is the update
table, and the base layers hold release 1.0's logic. The block is flat, so flat timing across a
hierarchy does not apply. The figures below are those of the changed layout, the design, unless
a row names the base.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `cycles_per_block` on the 512x128 workload | 20.00 | 20.00 (base 20.00) | sign-off bench, dec0fd2 |
| Fetch latency, address register to match input | 4 cycles, every bank | 4 from all 16 banks (base too) | `make check-fetch-latency`, dec0fd2 |
| Candidate loop | at most 10 cycles | 10 in all 1,282 block pairs (base too) | `make check-loop-latency`, dec0fd2 |
| Setup, worst mode and corner (SS, 1.0 GHz) | 0 | +22.8 ps (base +22.3 ps) | sign-off slack, dec0fd2 |
| Hold, worst mode and corner (FF) | 0 | +0.07 ps (base +0.18 ps) | sign-off slack, dec0fd2 |
| Scan shift, 16 chains at 100 MHz | every chain | 16 chains of 611 to 612 flops, routed netlists of both | `make check-scan`, dec0fd2 |
| Static IR drop | 2% per rail | VDD 0.74%, VSS 1.67% (base the same) | sign-off ir, dec0fd2 |
| SLVT share | at most 35% | 0% (LVT 14.1% of the routed netlist) | `make check-slvt`, dec0fd2 |
| Utilization over the L core | starting 50%, band 40 to 60% | 50.0% (49.9% on release 1.0's placement) | `make check-utilization`, dec0fd2 |
| Outline | 360 x 240 um box (86,400 um2) | 86,400 um2, L core 63,441 um2; pins and outline equal release 1.0's | sign-off goals and `make compare-pins`, dec0fd2 |
| Cells | planned 47,000; ceiling 94,000 | 26,482 synthesized (base 27,159), the `synth_cells` of `runs/signoff.csv`; the sign-off's size check counts 26,465 (base 27,142) in the same run, 17 fewer, the number of tie cells in each netlist; 37,999 placed (taps and fill aside), 544 of them spares and their ties, 2,847 hold buffers | sign-off size and record, dec0fd2; placed cells `reports/final_cells.rpt` of `make layout` |
| Line and branch coverage | 90% | 99.8% lines, 99.5% branches | sign-off coverage, dec0fd2 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 95% | sign-off mutants, dec0fd2 |
| Power on the workload (typical corner) | none | 142.3 mW, of which SRAMs 116.2 mW (base 142.3 mW) | sign-off power, dec0fd2 |
| Spare cells | 1 to 2% of the placed logic cells | 512 spares in 32 groups, 1.4%; 12 used by the change, 500 free; every logic cell within 104 um of a group | `make check-spares`, dec0fd2 |
| Change in metal only | base layers unchanged | 0 cells added, removed, moved or resized; 28 nets rerouted; M1 to M6 and V1 to V5 differ | sign-off frozen and `make check-layers`, dec0fd2 |

The SRAMs have a typical-only timing view, so timing and power through them are estimates. DRC
ran on 173 of the die's 864 windows in each whole run, without a violation; release 1.0's layout
had 865 windows read in five draws (`runs/015-drc-draws.rst`). Two mutants survive that no input
can reach and two are equivalent by the specification (`doc/verification.rst`). The cell count
stays below the planned 47,000 even at the largest accepted `MATCH_PIXELS` of 32, and nothing was
added to reach a size (`doc/plan.rst`, Cell budget).

### The 1.2 GHz grade

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at most 20 cycles per block; at least 60 M blocks/s | 20.00 cycles per block; 60.0 M blocks/s | sign-off bench and goals, e2d9c28 |
| Fetch latency, candidate loop | 4 cycles from every bank; at most 10 cycles | 4 from all 16 banks; 10 in all 1,282 block pairs (same RTL as the change) | `make check-fetch-latency`, `make check-loop-latency`, e2d9c28 |
| Setup and hold | 0 at 833 ps | setup +8.5 ps (SS), hold +7.1 ps (FF) (flow final timing +7.5 ps and +7.1 ps) | sign-off slack, e2d9c28 |
| Fetch-path slack at 833 ps | none | worst 139.9 ps (previous-frame bank 3, address to first read stage) against 207.3 ps at 1.0 GHz | `make fetch-slack LAYOUT=1200`, e2d9c28 (`doc/integration.rst`) |
| Static IR drop | 2% per rail | VDD 0.86%, VSS 1.78% (M8 straps 2.0 um; 2.02% on the 1.0 GHz grid) | sign-off ir, e2d9c28 |
| SLVT share | at most 35% | 9.8% of 36,204 cells (LVT 9.4%) | `make check-slvt`, e2d9c28 |
| Clock tree | steady: buffers within 10%, mean insertion at SS within 10 ps | 664 and 666 clock buffers, 344.0 and 346.5 ps, with and without the spare groups | tree stage, e2d9c28 (record 020, rows 052 and 053) |
| Utilization, outline, pins | as the 1.0 GHz grade | 49.9% over the L core; 86,400 um2; 1,205 pins and the outline equal release 1.0's | `make check-utilization`, sign-off goals, `make compare-pins`, e2d9c28 |
| Cells | ceiling 94,000 | 26,482 synthesized (the design's netlist); 36,204 placed (taps and fill aside), 544 spares and ties, 2,361 hold buffers, 685 clock buffers | sign-off size, `reports/final_cells.rpt`, e2d9c28 |
| Power on the workload (typical corner) | none | 169.0 mW, of which SRAMs 138.9 mW (3.6 and 1.8 mW a macro for the analysis) and clock 4.5 mW; cells' leakage 0.057 mW (SLVT 0.049, LVT 0.004, RVT 0.004) against 0.012 mW at 1.0 GHz | sign-off power, e2d9c28; `scripts/power_by_vt.py` |
| Spare cells | the plan's | 512 spares in 32 groups, none in use; every logic cell within 93.2 um of a group | `make check-spares LAYOUT=1200`, e2d9c28 |

Open, or seen and left alone:

- 1.0 GHz: hold at the fast corner is met by only 0.18 ps on the base and 0.07 ps on the change
  (6.3 ps in release 1.0), on the path from `scan_in[15]` into a scan input, and their clock tree
  is the builder's response to the placement (517 clock buffers without the spares, 1,319 with
  them; `runs/017-spare-base.rst`). These layouts are release 1.1's tape-out data and stay as they
  are; the 1.2 GHz grade's designed tree is the remedy, and a 1.0 GHz layout on it is not built.
- 1.2 GHz: setup is met by 8.5 ps at sign-off, on `vin_tvalid` into `u_vector_in.beat_data[37]`, a port path that carries four hold cells (172 ps at SS): its register is clocked at the mean, but the routed hold repair padded the register's D input, which its short path from `vin_tdata[37]` shares, to 42 ps of hold slack at FF. The aim that no hold cell sits on a setup-critical port path is therefore not met on the vector input. Hold delay on that short branch alone would free the setup; it was not tried. Three of the four vector store SRAMs found no tree
  net early enough within reach of their clock pins and lead their drivers by 3 to 27 ps in place
  of 70 at the tree stage; their inputs' hold is met with one hold cell.
- 1.2 GHz: the VSS drop reads 1.78% against 2%, with the chip's bumps as assumed; the M9
  straps, which are the supply pins, could not widen without changing the abstract.
- 1.2 GHz: the pixel inputs take 2,165 hold cells, each beside its register; the 1.0 GHz grade's
  port delay cells would have driven the long wires from the west edge too slowly.
- The global router ends with 22 gcell edges one track over its 15% reserve (13 in release 1.0,
  over the east end of next-frame bank 7; `runs/013-closure.rst`, The bank channels). Detailed
  routing is clean.
- The pixel inputs keep 1,926 hold cells beside their 1,028 port delay cells on the base (1,515 in
  release 1.0). Clocking their registers earlier moved the same need onto their paths into the
  window staging (`runs/013-closure.rst`, Hold buffers).
- Two port paths read apart between the flow and sign-off in release 1.0's closure work, the pixel
  inputs' hold at SS by 2.2 ps and the worst shift-mode output by 14.1 ps, the flow on the
  pessimistic side (`runs/013-closure.rst`, Flow against sign-off). The base reads setup 1.2 ps
  apart (flow +21.1, sign-off +22.3 ps).
- The spare groups follow the logic, so the sparse edges of the bank rows are up to 104 um from a
  group. A change there would need a buffer on the way.
- The layer comparison and the outline comparison are the project's own checks. The sign-off
  command's frozen check holds the base layers, pins and outline on its own.

### The 4K 120 Hz derivative of release 1.4

The same RTL with `ME_MATCH_PIXELS=16` and `ME_SRAM_CLOCK_GATE=1` (`design_m16.json`,
`signoff/echidna_me_m16.toml`, `make layout LAYOUT=m16`; `doc/plan.rst`, The 4K 120 Hz derivative
and Power recovery of the 4K 120 Hz derivative), laid out at 1.0 GHz on the 1.0 GHz outline, pins,
grid and spare plan with the 1.2 GHz grade's designed tree in LVT. Each SRAM is clocked through a
gate of its own, enabled by the register that drives its chip enable, so that it sees an edge only
in a cycle in which it is enabled. The whole run with `--record` on the layout of commit `5b6e9a2`
ended

    SIGNOFF PASS echidna_me_m16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and the project's own checks passed, among them the gate structure on the routed netlist and each
macro's clock edges against its enabled cycles (record `runs/024-power-recovery-m16.rst`, row 074).
Release 1.3's derivative, without the gates, is described by record `runs/022-derivative-m16.rst`;
the two stand side by side under Release 1.4.

| Figure at 1.0 GHz | 4K 120 Hz derivative (16 pixels, gated SRAM clocks) | 1.0 GHz change (32 pixels) |
|---|---|---|
| Cycles per block; M blocks/s | 40.00; 25.0 (4K at 120 Hz needs 23.3) | 20.00; 50.0 |
| Setup (SS), hold (FF) | +17.1 ps, +10.7 ps | +22.8 ps, +0.07 ps |
| Power on the workload, typical corner; SRAMs | 96.8 mW; 79.4 mW (clock pins 20.8 mW, cells 17.4 mW) | 142.3 mW; 116.2 mW (cells 26.1 mW) |
| Cells synthesized; placed (taps and fill aside) | 22,985; 33,962 | 26,482; 37,999 |
| SLVT share | 0% (LVT 17.3%) | 0% (LVT 14.1%) |
| Clock buffers; mean insertion at SS | 667 (tree and delay line 647, 20 SRAM buffers) and 20 SRAM gates; 437.1 ps | 1,319; 430.7 ps |
| Hold buffers: pixel, vector, scan inputs; all | 2,291, 14, 0; 2,613 | 1,926, 25, 0; 2,847 (and 1,028 port delay cells) |
| Static IR drop VDD, VSS | 0.54%, 1.13% | 0.74%, 1.67% |
| Utilization over the L core | 49.1% | 50.0% |
| Run | sign-off, 5b6e9a2 (record 024); `make hold-buffers`, `make handoff-clock`, `make check-slvt`, `make check-utilization` | as under Figures of release 1.4 |

Every SRAM leads its drivers by 64.5 to 76.8 ps at the tree stage against the 70 ps aim, and by
76 to 110 ps routed; its clock-pin slew at TT is 52.5 ps at worst against the 60 ps limit. Fetch
latency is 4 cycles from all 16 banks in every quarter, and the candidate loop 10 cycles in all
1,409 back-to-back pairs, measured to the slot-4 addresses that are computed ahead for both
possible winners. Coverage reached 99.8% of lines and 99.5% of branches at 16, and 27 of 30 and 19
of 20 mutants were caught; the survivors are the design's documented ones.

Open on the derivative:

- Global routing reads 654 gcell edges about one track over its 15% reserve, against 274 in release
  1.3, four fifths of them where the west arm meets the southeast arm. The router ends clean.
- The routed SRAM leads exceed the 70 ps aim by up to 40 ps, as in release 1.3, since the tap nets
  extract faster than the placement estimate. Fetch-path slack is 68.0 ps at worst (96.2 ps in
  release 1.3).
- The pixel inputs take 2,291 hold cells against 1,621; the cause was not traced.
- Global placement leaves 79 cells up to 38 um inside the notch (24 in release 1.3), which
  legalization takes out; the floorplan rules pass on the detailed placement.
- The loop is not measured after a stall, since the cases have no spaced block pairs.
- Its placement lets the match unit drift from the middle band into the column where the two arms
  meet, which is where its 654 edges over the reserve lie. The median of its cells lies at
  y = 94 um and 203 of them in the column at x = 200 to 220 um, against y = 113 um and 18 cells in
  the grade's detailed placement (release 1.4's picture against the grade's; record
  `runs/026-revision-b0.rst`, Placement and routing). B0 keeps it in the band at 32 pixels.

## Release 1.3

Release 1.3 of `echidna_me` is commit `8df7789`. From a clean checkout of it, with `build/` empty,

    make signoff SIGNOFF_ARGS=--release

synthesized the three netlists, built the base, the change, the 1.2 GHz grade and the 4K 120 Hz
derivative to GDS, made the hand-off views of the change, the grade and the derivative (three
hand-off checks PASS), and ran the four sign-off runs under the release bars, two at a time. All four
ended SIGNOFF PASS (above), with record checks of 15, 15, 16 and 16 figures against
`runs/signoff.csv` and planted faults of 10, 10, 10 and 12; the project's own checks passed on all
four, and make exited 0 after 141 minutes (record `runs/023-release-1-3.rst`, row 068). The base's,
the change's and the grade's DEF are byte-identical to those of a build of release 1.2's commit and
their GDS the same but for time stamps (`make compare-release`); the design's and the base's
netlists equal release 1.2's (`make compare-netlists`); the derivative's layout is byte-identical to
that of `a9a4fbd`, whose figures stand in record 022 and under Release 1.4. CI (`make ci`, from a fresh
clone with an empty HOME) passed on `8df7789`: 19 passed, 0 failed, 13 minutes.

Since release 1.2:

- `ME_MATCH_PIXELS` (16 or 32, 32 unless given) sets `MATCH_PIXELS`, and every unit that depends on
  the size takes it. At 16 a candidate is fetched and matched in four quarters of two rows, a block
  takes 40 cycles, and the next block's slot-4 addresses are computed ahead for both possible
  winners and picked by slot 9's compare, 10 cycles after slot 9's first address load. Other sizes
  stop elaboration. At 32 the netlists are byte-identical to release 1.2's.
- The 4K 120 Hz derivative: `design_m16.json`, `signoff/echidna_me_m16.toml` with the locked limits
  `signoff/echidna_me_m16.limits.toml` and its own planted faults, `make layout LAYOUT=m16`
  (`flow/settings_m16.mk`), hand-off views in `build/handoff_m16/` (`doc/integration.rst`, The 4K
  120 Hz derivative). The specification's section on it, its tree under Clocking, and the review's
  findings 11 to 14 (`doc/design_review.rst`).
- The bench, the model and the latency checks take the size; the derivative's cases are in
  `tests/cases/m16/` (`doc/verification.rst`). The bench is no longer locked: its diff against
  release 1.2 is the define's handling and the derivative's checks (record 023).
- `make compare-netlists`, and `make compare-release` also over the 1.2 GHz grade. `make signoff`
  builds and signs off the four layouts. CI also runs the derivative's cases, bench, placement and
  early sign-off, and the netlist comparison.
- The specification's Hold section says which grade each paragraph describes.

Closed in this release: the derivative signed off at 16 pixels a cycle on the 1.0 GHz outline and
pins, with a designed and steady tree and 9.3 ps of hold at FF; the three released layouts rebuilt
unchanged from the same RTL. Open: the items under Status and under The 4K 120 Hz derivative.

How earlier releases are rebuilt: release 1.2 is commit `325484c`, release 1.1 `8d386b7` and
release 1.0 `f532723`. Each is rebuilt from its own commit in a work tree of its own, so that this
checkout's `build/` stays apart:

    git worktree add ../echidna_me-1.2 325484c
    cd ../echidna_me-1.2
    make signoff SIGNOFF_ARGS=--release

and likewise for the others. This release's own `make signoff` rebuilds release 1.2's three
layouts too, and `make compare-release RELEASE_BUILD=../echidna_me-1.2/build` shows them unchanged.

## Release 1.2

Release 1.2 of `echidna_me` is commit `325484c`. From a clean checkout of it, with `build/` empty,

    make signoff SIGNOFF_ARGS=--release

built the base, the change and the 1.2 GHz grade to GDS, made the hand-off views of the change and
of the grade (both hand-off checks PASS), and ran the three sign-off runs under the release bars,
two at a time. They ended `SIGNOFF PASS echidna_me_base: 30 passed`, `SIGNOFF PASS echidna_me: 31
passed` and `SIGNOFF PASS echidna_me_1200: 30 passed`, each with its record check (15, 15 and 16
figures) against `runs/signoff.csv`. The project's own checks passed on all three, and make exited
0 after 125 minutes. The base's and the change's DEF are byte-identical to release 1.1's, and
their GDS the same but for time stamps (`make compare-release` against release 1.1's own release
build); the grade's DEF and GDS are byte-identical to those of `e2d9c28` (record
`runs/021-release-1-2.rst`).

Since release 1.1:

- The 1.2 GHz grade (`make layout LAYOUT=1200`, settings in `flow/settings_1200.mk`), its
  sign-off configuration `signoff/echidna_me_1200.toml` with the locked limits
  `signoff/echidna_me_1200.limits.toml`, its design file `design_1200.json`, and its hand-off
  views in `build/handoff_1200/` (`make handoff LAYOUT=1200`; `doc/integration.rst`, The 1.2 GHz
  grade). Its abstract's outline and pins equal release 1.0's.
- The functional constraints take the period as their one input (`CLOCK_PERIOD`, 1000 ps unless
  given), with the port budgets as shares of it; at 1000 ps they give the same constraints and the
  same netlists as before.
- A designed clock tree for the grade (`doc/plan.rst`, Clocking): an SLVT tree kept from repair,
  a delay line at its root to 345 ps of mean insertion delay at SS, and the SRAMs hung on it
  through buffers of their own for their lead. The same netlist with and without the spare groups
  gave 664 and 666 clock buffers and 344.0 and 346.5 ps.
- The grade's Vt mix by slack (`doc/plan.rst`, Vt mix), its routed repairs in the order setup,
  hold, slew, hold, and its M8 straps at 2.0 um for the drop at 1.2 GHz.
- The GDS is written without time stamps, and `make compare-release RELEASE_BUILD=FOLDER` compares
  the base's and the change's DEF byte for byte and their GDS record for record but for the time
  stamps. The design files of the base and the grade are held to `design.json`
  (`scripts/check_design_variants.py`, in CI).
- CI also takes the grade through global placement and its early sign-off.

Closed in this release: the 1.2 GHz grade signed off, its designed and steady clock tree, the
single source of the constraints, release 1.1's layouts rebuilt unchanged. Open: the items under
Status above.

How earlier releases are rebuilt: release 1.1 is commit `8d386b7` and release 1.0 is commit
`f532723`. Each is rebuilt from its own commit in a work tree of its own, so that this checkout's
`build/` stays apart:

    git worktree add ../echidna_me-1.1 8d386b7
    cd ../echidna_me-1.1
    make signoff SIGNOFF_ARGS=--release

and likewise for `f532723`. Release 1.2's own `make signoff` rebuilds release 1.1's two layouts
too, and `make compare-release RELEASE_BUILD=../echidna_me-1.1/build` shows them unchanged.

## Release 1.1

Release 1.1 of `echidna_me` is commit `8d386b7`. From a clean checkout of it, with `build/` empty,

    make signoff SIGNOFF_ARGS=--release

built the base and the change to GDS, made the hand-off views from the change (hand-off check
PASS), and ran both sign-off runs under the release bars side by side, which ended
`SIGNOFF PASS echidna_me_base: 30 passed` and `SIGNOFF PASS echidna_me: 31 passed`, each with its
record check 15 of 15 against `runs/signoff.csv`. The project's own checks passed on both, and make
exited 0 after 62 minutes (record `runs/019-release-1-1.rst`). The layouts it built are
byte-identical to those of `dec0fd2` whose figures stand above. A first attempt on `543f9cd`
stopped because `make signoff` did not synthesize the design, which the change's sign-off compares
with; `8d386b7` mends that.

Since release 1.0:

- The update table's vertical entries U[6] and U[7] are (0, +3) and (0, -3), so a vertical pan
  reaches the end of the row range in 11 block steps instead of 16 (`doc/plan.rst`, Candidates).
  Model, cases, bench and documents follow. Every fetch still lies within 48 columns and 24 rows of
  its block.
- The base layers carry 512 spare cells in 32 groups, placed in proportion to the logic and denser
  at the candidate and match units (`doc/plan.rst`, Spare cells). They are built from the same RTL
  with the macro `ME_VERTICAL_UPDATE_STEP=2`, so their logic is release 1.0's.
- The table change is made on the base's final database by `make layout LAYOUT=eco`, which applies
  the committed change list `flow/eco/vertical_update_step.txt` on 12 spares and reroutes 28 nets
  (`runs/018-eco-change.rst`). The sign-off command proves the changed netlist equal to the
  resynthesized RTL and holds it to the base by its frozen check.
- The hand-off views are made from the changed layout. Their outline and pins equal release 1.0's,
  and the insertion delay grew by about 60 ps at the slow corner, so the chip must take the new
  timing models (`doc/integration.rst`).
- Utilization has one definition, computed in one place for both checks (`doc/plan.rst`, Area and
  utilization).

Spares left for the next change: 500, every kind in every group but `inv1`, `nor2` and `xnor2` of
groups 04 to 07. Closed in this release: the spare cells, the table change in metal and its
sign-off, the single utilization figure. Open: the items under Status above.

## Release 1.0

Release 1.0 of `echidna_me` is commit `f532723`. It is rebuilt from its own commit in a work tree
of its own, so that this checkout's `build/` stays apart:

    git worktree add ../echidna_me-1.0 f532723
    cd ../echidna_me-1.0
    make signoff SIGNOFF_ARGS=--release

From a clean checkout of `f532723` that command ended `SIGNOFF PASS echidna_me: 30 passed` under
the release bars, with the project's own checks passing (record `runs/016-release.rst`). Its
layout (setup +53.1 ps, hold +6.3 ps by sign-off, 1,696 hold buffers) was rebuilt once more in
such a work tree with `make layout` for release 1.1's comparison and came out the same
(`runs/017-spare-base.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs and the clock gate behind wrappers |
| `tb/` | the self-checking top-level bench, its run list, SRAM and clock-gate simulation models, check harnesses |
| `model/` | the Python reference model, its self-test and the generator of the bench cases |
| `tests/cases/` | bench inputs and expected outputs, generated by `model/make_cases.py`; the derivative's in `tests/cases/m16/` |
| `tests/faults/` | the faults planted to see each of the project's own checks fail |
| `tests/reports/` | small clock reports, made up in the flow's format, on which the routed lead check is seen to pass and fail |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the design review and verification notes |
| `constraints/` | SDC by mode: `func.sdc`, whose one input is the period, and `shift.sdc` |
| `flow/` | the layout flow, one Tcl script per stage, its settings by stage (`settings_1200.mk`, `settings_m16.mk` and `settings_b0.mk` over them for the grade, the derivative and revision B0, with the SRAM lead offsets and lists of accepted lead misses of B0 and the derivative), the list of which layouts a release keeps or changes (`release_layouts.txt`), the hand-off views, and the change list of the metal-only change (`flow/eco/`) |
| `scripts/` | stage stamps, floorplan rules, supply sources, the project's own target checks |
| `signoff/` | the sign-off configurations of the design, the base, the 1.2 GHz grade, the 4K 120 Hz derivative and revision B0, their shared parts, modes and planted faults, the locked limits and the supply sources |
| `tools/` | everything that names the EDA tools: make include, synthesis script, equivalence job, versions |
| `runs/` | the runs table, a record of each deciding run, sign-off figures and the layout picture |

## Building

Each stage saves a database and a DEF under `build/` and is redone only when the content of its
inputs changes. The main targets:

| Target | Result |
|---|---|
| `make synth`, `make synth-base`, `make synth-m16`, `make synth-b0` | the synthesized netlist of the design, of the base with release 1.0's table, of the derivative at 16 pixels a cycle and of B0 with the SRAM clock gates, with their cell counts by unit |
| `make place` | floorplan, grid, scan, placement and the placed reports |
| `make layout` | the base: spare cells, clock tree, routing, the repairs on the extracted routed design, fill, the GDS (`build/echidna_me/final.gds`) and the final timing of each mode and corner |
| `make layout LAYOUT=eco` | the change in metal on the base's final database, its GDS and final timing (`build/echidna_me_eco/`) |
| `make layout LAYOUT=1200` | the 1.2 GHz grade from the design's netlist, to GDS and final timing (`build/echidna_me_1200/`) |
| `make layout LAYOUT=m16` | the 4K 120 Hz derivative from its own netlist, to GDS and final timing (`build/echidna_me_m16/`) |
| `make layout LAYOUT=b0` | revision B0 from its own netlist, to GDS and final timing (`build/echidna_me_b0/`); `scripts/lead_offsets.py` writes its SRAM lead offsets from a routed layout's reports |
| `make handoff LAYOUT=eco` | abstract LEF with the L outline, timing models at three corners, netlist, SPEF, SDC by mode, GDS, pin table and clock report in `build/handoff/`, checked (`doc/integration.rst`); `LAYOUT=1200`, `LAYOUT=m16` and `LAYOUT=b0` make the grade's, the derivative's and B0's in `build/handoff_1200/`, `build/handoff_m16/` and `build/handoff_b0/` |
| `make fetch-slack LAYOUT=eco` | setup slack into and out of every SRAM: the banks' fetch stages, write data and gate enables, and the vector store (any `LAYOUT`) |
| `make check-spares`, `make check-layers`, `make eco-paths LAYOUT=eco` | the spare cells and their use, the mask layers that the change alters, the slack through the changed nets |
| `make clock-report CLOCK_STAGE=final` | clock arrival, each SRAM's lead and clock-pin slew, and the top of the tree, at the corners of `CLOCK_CORNERS` (slow and fast unless given) |
| `make hold-buffers` | hold cells by where they sit: SRAM, pixel, vector and scan inputs, scan links, the rest |
| `make check-sram-clock-gate LAYOUT=m16` (or `b0`), `make check-sram-clock-edges` | each SRAM of the derivative or B0 clocked through one buffer by its own gate of the cell that the layout's settings name (`SRAM_GATE_CELL`), enabled by its chip-enable register and opened by `scan_en`, on the routed netlist; each SRAM's clock edges in the sign-off power run against its enabled cycles |
| `make check-sram-leads LAYOUT=m16` (or any layout) | every SRAM's routed lead at SS against 70 ps within `SRAM_LEAD_BAND`, but for the layout's own list of accepted misses (`SRAM_LEAD_MISSES`); layouts without a band are reported only |
| `make check-loop-latency` | the candidate loop on the probe's cases and on the stall case with seeded pauses of the input streams and of `vout_tready` (`LOOP_PAUSE_SEED`; for the derivative `"CHECK_DEFINES=ME_MATCH_PIXELS=16 ME_SRAM_CLOCK_GATE=1"`, both macros as one word, as `make signoff-m16` passes them) |
| `make compare-pins PINS_REFERENCE=FILE`, `make compare-release RELEASE_BUILD=FOLDER`, `make compare-netlists` | outline and pins against another build or abstract; the five layouts' DEF and GDS against another build, each as `flow/release_layouts.txt` lists it, same or changed; the design's, the base's and the derivative's netlists against release 1.4's, or all four netlists, B0's too, against another build (`RELEASE_BUILD=FOLDER`) |
| `python3 scripts/unit_placement.py DEF` | each unit's cell count, median, cells in the junction column (x = 200 to 220 um) and cells inside the notch, from a placed DEF |
| `make signoff` | the five layouts, the hand-off views of the change, the grade, the derivative and B0, and for each layout the whole sign-off run and the project's own checks, two runs at a time |

The tests are run by

    make ci

which runs the model's self-test, checks the committed cases of both tables against the model,
runs the bench on the RTL with coverage and mutants and on the base's RTL against release 1.0's
table, takes the base's flow through global placement and scan stitching, proves that netlist
equal to the base's RTL, runs the early sign-off on the placed base, checks the floorplan rules
and the targets that sign-off does not measure, checks the design files of the base and the grade
and the GDS comparison, takes the 1.2 GHz grade through global placement and its early
sign-off, holds the netlists of the design, the base and the derivative to release 1.4's, runs the derivative's
cases, its bench at 16 pixels a cycle, its placement with the floorplan rules and its early sign-off,
and runs B0's bench with the SRAM clock gates, its equivalence proof, its placement with the
floorplan rules and its early sign-off.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis,
place-and-route, simulation and equivalence tools, with OpenROAD, Verilator, KLayout and the ASAP7
platform of OpenROAD-flow-scripts. `tools/README.rst` lists them with their versions and the step
that each runs.
