# Echidna-ME

Echidna-ME is the motion estimator of a 4K 240 Hz frame-rate-conversion chip. For every 8x8 block
of a picture at an interpolated instant it finds one motion vector by three-dimensional recursive
search: ten candidates per block, each matched by the sum of absolute differences between the
previous and the next frame, one block every 20 cycles at 1.0 GHz. The block is flat, in ASAP7,
with 16 search-window SRAM banks behind two crossbars and 4 vector-buffer SRAMs, on an L-shaped
outline whose northeast notch holds the interpolator.

![Routed layout](runs/layout_final.png)

The picture shows the routed design with fill and taps hidden: the previous-frame banks along the
north edge of the west arm, the next-frame banks along its south edge, pin edges facing in pairs
around tapped channels, the match unit in the middle band, and the vector store along the south
edge of the southeast arm.

## Status

The design is **signed off**: the whole sign-off run on the layout of commit `a86cf83` ended
`SIGNOFF PASS echidna_me: 29 passed` (record `runs/014-signoff.rst`), and the project's own
checks pass on the same layout. Release 1.0 (below) rebuilt that layout from a clean checkout and
passed the release bars.
RTL freeze is declared at commit `2ecfa7d` (see `doc/plan.rst`, RTL freeze); the layout work since
changed no RTL. The block is flat, so flat timing across a hierarchy does not apply.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `cycles_per_block` on the 512x128 workload | 20.00 | 20.00 | sign-off bench, a86cf83 |
| Fetch latency, address register to match input | 4 cycles, every bank | 4 from all 16 banks | `make check-fetch-latency`, a86cf83 |
| Candidate loop | at most 10 cycles | 10 in all 1,282 block pairs | `make check-loop-latency`, a86cf83 |
| Setup, worst mode and corner (SS, 1.0 GHz) | 0 | +53.1 ps | sign-off slack, a86cf83 |
| Hold, worst mode and corner (FF) | 0 | +6.3 ps | sign-off slack, a86cf83 |
| Scan shift, 16 chains at 100 MHz | every chain | 16 chains of 611 to 612 flops, routed netlist | `make check-scan`, a86cf83 |
| Static IR drop | 2% per rail | VDD 0.74%, VSS 1.63% | sign-off ir, a86cf83 |
| SLVT share | at most 35% | 0% (LVT 12.5% of the routed netlist) | `make check-slvt`, a86cf83 |
| Utilization over the L core | starting 50% | 49.7% | `make check-utilization`, a86cf83 |
| Outline | 360 x 240 um box (86,400 um2) | 86,400 um2, L core 63,770 um2 | sign-off goals, a86cf83 |
| Cells | planned 47,000; ceiling 94,000 | 27,094 synthesized; 35,487 placed (taps and fill aside), 1,696 of them hold buffers | sign-off size and placement, a86cf83 |
| Line and branch coverage | 90% | 99.8% lines, 99.5% branches | sign-off coverage, a86cf83 |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 95% | sign-off mutants, a86cf83 |
| Power on the workload (typical corner) | none | 140.9 mW, of which SRAMs 115.9 mW | sign-off power, a86cf83 |

The SRAMs have a typical-only timing view, so timing and power through them are estimates; DRC
ran on 173 of the die's 864 windows in each of five draws, 865 windows read without a violation
(`runs/015-drc-draws.rst`). Two mutants survive that no input can reach and two are equivalent
by the specification (`doc/verification.rst`). The cell
count stays below the planned 47,000 even at the largest accepted `MATCH_PIXELS` of 32, and
nothing was added to reach a size (`doc/plan.rst`, Cell budget).

The layout was reworked at the causes that the earlier sign-off had covered by margin (record
`runs/013-closure.rst`): the clock, reset and scan ports left the bank channels, the SRAMs'
60 ps clock lead is built by the tree (63 to 76 ps at the slow corner on the routed design), scan
chains are stitched again in clock order, and hold is repaired on the extracted wires. Hold buffers
fell from 6,878 to 1,696, and the flow's final timing reads within 0.3 ps of sign-off's on every
path inside the block, at every mode and corner.

Open, or seen and left alone:

- The global router ends with 13 gcell edges one track over its 15% reserve, over the east end
  of next-frame bank 7, after three attempts at the bank channels' load (record
  `runs/013-closure.rst`, The bank channels). Detailed routing is clean there.
- The pixel inputs keep 1,515 hold cells beside their 1,028 port delay cells. Clocking their
  registers earlier moved the same need onto their paths into the window staging
  (`runs/013-closure.rst`, Hold buffers).
- Two port paths read apart between the flow and sign-off, the pixel inputs' hold at SS by 2.2 ps
  and the worst shift-mode output by 14.1 ps, the flow on the pessimistic side: the sign-off
  command's reference-register procedure picks another register in the router's timer
  (`runs/013-closure.rst`, Flow against sign-off).

## Release 1.0

Release 1.0 of `echidna_me` is commit `f532723`. From a clean checkout of it, with `build/` empty,

    make signoff SIGNOFF_ARGS=--release

rebuilt the design from synthesis to GDS and the hand-off views, ran the sign-off command under
the release bars, which ended `SIGNOFF PASS echidna_me: 30 passed`, and ran the project's own
checks, which passed (record `runs/016-release.rst`). The layout it built is the signed-off
layout of `a86cf83`, with the same figures (the command's record check passed 15 of 15 against
`runs/signoff.csv`).

The hand-off set is made by `make handoff` into `build/handoff/`:

| File | Contents |
|---|---|
| `echidna_me.gds` | the layout, standard cells merged, SRAMs as their LEF views |
| `echidna_me.lef` | the abstract: bounding box, the L on an overlap layer, the two arms blocked on M1 to M9, the notch free, pins on the L's edges |
| `echidna_me_slow.lib`, `_typical.lib`, `_fast.lib` | timing models, one session a corner |
| `echidna_me.v`, `echidna_me.spef` | routed netlist and its parasitics from the sign-off extractor |
| `echidna_me.func.sdc`, `echidna_me.shift.sdc` | constraints by mode, the port budgets resolved against the layout |
| `echidna_me_pins.rst`, `work/clock_*.rpt` | pin table; clock arrival at each corner against the models' insertion delay |

`doc/integration.rst` gives the outline and notch, the pins, the port budgets, clock and reset,
the timing models and how to use each mode's constraints, scan, power and the bump plan, and the
fetch-path slack of each bank (also in `runs/007-fetch-slack.rst`). DRC was read on 865 windows in
five draws without a violation (`runs/015-drc-draws.rst`).

Closed in this release: the hold buffers at their causes, the SRAM clock lead, the flow's
correlation with sign-off inside the block, the ports out of the bank channels, the abstract's L
outline and free notch, the integration notes, and a planted fault for each of the project's own
checks. Open: the items listed under Status above.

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
| `flow/` | the layout flow, one Tcl script per stage, its settings by stage, and the hand-off views |
| `scripts/` | stage stamps, floorplan rules, supply sources, the project's own target checks |
| `signoff/` | the sign-off configuration, the locked limits and the supply sources |
| `tools/` | everything that names the EDA tools: make include, synthesis script, equivalence job, versions |
| `runs/` | the runs table, a record of each deciding run, sign-off figures and the layout picture |

## Building

Each stage saves a database and a DEF under `build/` and is redone only when the content of its
inputs changes. The main targets:

| Target | Result |
|---|---|
| `make synth` | the synthesized netlist and its cell count by unit |
| `make place` | floorplan, grid, scan, placement and the placed reports |
| `make layout` | clock tree, routing, the repairs on the extracted routed design, fill, the GDS (`build/echidna_me/final.gds`) and the final timing of each mode and corner |
| `make handoff` | abstract LEF with the L outline, timing models at three corners, netlist, SPEF, SDC by mode, GDS, pin table and clock report in `build/handoff/`, checked (`doc/integration.rst`) |
| `make fetch-slack` | the per-bank fetch-path slack table |
| `make clock-report CLOCK_STAGE=final` | clock arrival and each SRAM's lead at both corners |
| `make signoff` | everything above, the whole sign-off run and the project's own checks |

The tests are run by

    make ci

which runs the model's self-test, checks the committed cases against the model, runs the bench on
the RTL with coverage and mutants, takes the flow through global placement and scan stitching,
proves that netlist equal to the RTL, runs the early sign-off on the placed design, and checks the
floorplan rules and the targets that sign-off does not measure.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis,
place-and-route, simulation and equivalence tools, with OpenROAD, Verilator, KLayout and the ASAP7
platform of OpenROAD-flow-scripts. `tools/README.rst` lists them with their versions and the step
that each runs.
