# Echidna-ME

Echidna-ME is the motion estimator of a 4K 240 Hz frame-rate-conversion chip. For every 8x8 block
of a picture at an interpolated instant it finds one motion vector by three-dimensional recursive
search: ten candidates per block, each matched by the sum of absolute differences between the
previous and the next frame, one block every 20 cycles at 1.0 GHz. The block is flat, in ASAP7,
with 16 search-window SRAM banks behind two crossbars and 4 vector-buffer SRAMs, on an L-shaped
outline whose northeast notch holds the interpolator.

![Routed layout](runs/layout_final.png)

The picture shows the routed design of release 1.1 with fill and taps hidden: the previous-frame
banks along the north edge of the west arm, the next-frame banks along its south edge, pin edges
facing in pairs around tapped channels, the match unit in the middle band, and the vector store
along the south edge of the southeast arm. `runs/spares_base.png` marks the 32 groups of spare
cells.

## Status

The design is **signed off** as release 1.1. Its layout is made in two steps: the base layers,
built with release 1.0's update table and 32 groups of spare cells, and the change of the update
table to vertical steps of 3, made in metal alone on 12 of the spares. Both layouts passed their
whole sign-off runs on commit `dec0fd2`, with the project's own checks, and again under the
release bars from a clean checkout of the release commit `8d386b7` (records
`runs/017-spare-base.rst`, `runs/018-eco-change.rst` and `runs/019-release-1-1.rst`):

    SIGNOFF PASS echidna_me_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS echidna_me: 30 passed; not applicable: antenna, rebuilt, levels, record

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
| Cells | planned 47,000; ceiling 94,000 | 26,465 synthesized (base 27,142); 37,999 placed (taps and fill aside), 544 of them spares and their ties, 2,847 hold buffers | sign-off size and placement, dec0fd2 |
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

Open, or seen and left alone:

- Hold at the fast corner is met by only 0.18 ps on the base and 0.07 ps on the change (6.3 ps in
  release 1.0), on the path from `scan_in[15]` into a scan input. The clock
  tree's size follows small placement changes: the base's netlist built 517 clock buffers without
  the spares and 1,319 with them, and the hold buffers and slack followed
  (`runs/017-spare-base.rst`). No setting tried steadies it, and a routed hold repair aimed at
  3 ps in place of 1 ended at -0.4 ps, because the slew repair after it moves the same port paths.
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
| `tests/cases/` | bench inputs and expected outputs, generated by `model/make_cases.py` |
| `tests/faults/` | the faults planted to see each of the project's own checks fail |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the design review and verification notes |
| `constraints/` | SDC by mode: `func.sdc` and `shift.sdc` |
| `flow/` | the layout flow, one Tcl script per stage, its settings by stage, the hand-off views, and the change list of the metal-only change (`flow/eco/`) |
| `scripts/` | stage stamps, floorplan rules, supply sources, the project's own target checks |
| `signoff/` | the sign-off configurations of the design and of the base, their shared part, the locked limits and the supply sources |
| `tools/` | everything that names the EDA tools: make include, synthesis script, equivalence job, versions |
| `runs/` | the runs table, a record of each deciding run, sign-off figures and the layout picture |

## Building

Each stage saves a database and a DEF under `build/` and is redone only when the content of its
inputs changes. The main targets:

| Target | Result |
|---|---|
| `make synth`, `make synth-base` | the synthesized netlist of the design, and of the base with release 1.0's table, with their cell counts by unit |
| `make place` | floorplan, grid, scan, placement and the placed reports |
| `make layout` | the base: spare cells, clock tree, routing, the repairs on the extracted routed design, fill, the GDS (`build/echidna_me/final.gds`) and the final timing of each mode and corner |
| `make layout LAYOUT=eco` | the change in metal on the base's final database, its GDS and final timing (`build/echidna_me_eco/`) |
| `make handoff LAYOUT=eco` | abstract LEF with the L outline, timing models at three corners, netlist, SPEF, SDC by mode, GDS, pin table and clock report in `build/handoff/`, checked (`doc/integration.rst`) |
| `make fetch-slack LAYOUT=eco` | the per-bank fetch-path slack table |
| `make check-spares`, `make check-layers`, `make eco-paths LAYOUT=eco` | the spare cells and their use, the mask layers that the change alters, the slack through the changed nets |
| `make clock-report CLOCK_STAGE=final` | clock arrival and each SRAM's lead at both corners |
| `make signoff` | everything above, and for each layout the whole sign-off run and the project's own checks |

The tests are run by

    make ci

which runs the model's self-test, checks the committed cases of both tables against the model,
runs the bench on the RTL with coverage and mutants and on the base's RTL against release 1.0's
table, takes the base's flow through global placement and scan stitching, proves that netlist
equal to the base's RTL, runs the early sign-off on the placed base, and checks the floorplan rules
and the targets that sign-off does not measure.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis,
place-and-route, simulation and equivalence tools, with OpenROAD, Verilator, KLayout and the ASAP7
platform of OpenROAD-flow-scripts. `tools/README.rst` lists them with their versions and the step
that each runs.
