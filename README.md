# Dammam-SGE

Dammam-SGE is the sparse-vector gather-compaction engine of a DDR5 RDIMM
buffer chip. It takes four streams of 64-byte lines from the DRAM
controller, keeps the 32-bit elements that a per-line 16-bit mask selects,
packs them into dense 64-byte lines and writes them back through one write
port. It is built in ASAP7 as a top level, `sge_top`, with four select slices
(`sge_slice`) and one batch unit (`sge_batch`) as hardened partitions, and 21
SRAM macros. It closes at the 1.2 GHz speed grade (833 ps), and the same
layout is signed off at the requirements' 1.125 GHz (889 ps) too.

![Top-level floorplan: the four slices, the batch unit, the top's own cells in green and the keep-out](runs/sge_top_layout_small.png)

## Release 2.1

Release 2.1 is release 2.0's engine with its clock trees balanced again and its
hold repair fitted to sign-off, on the same RTL, die, pins, limits and port
budgets: every level is laid out again at 833 ps and the one layout is signed
off under the speed grade's configurations (`signoff/sge_*_1200.toml`) and
the requirements' own (`signoff/sge_*.toml`, 889 ps). It is the build of
commit 1da19cc by `make signoff` from a clean checkout, runs 167 to 172 in
`runs/runs.rst`, with the project's checks at both periods. The partitions'
clock gates are sized up before their trees are built, the top's own
registers get a clock branch like the partitions', hold is repaired on
estimates fitted to sign-off's extraction with margins derived from the
remaining gap, and the top repairs setup to 40 ps. `doc/release.rst` lists
what changed, what is closed and open, and what was not run;
`runs/release_2.1.rst` records the runs, and `runs/measurement_2_1.rst` and
`runs/clock_tree_2_1.rst` show how the fixes were chosen. Releases 2.0 (commit
4cd2244), 1.2 (ddc8434), 1.1 (ec6beca) and 1.0 (7ca79f3) stay buildable from
their commits.

| Level | 833 ps (speed grade) | 889 ps (requirements) | Open item |
|---|---|---|---|
| `sge_slice` | `SIGNOFF PASS` (run 167): signed off | `SIGNOFF PASS` (run 169): signed off | none |
| `sge_batch` | `SIGNOFF OPEN` (run 168): not signed off | `SIGNOFF OPEN` (run 170): not signed off | outline 9,846 um2 against the 9,130 um2 goal |
| `sge_top` | `SIGNOFF OPEN` (run 171): not signed off | `SIGNOFF OPEN` (run 172): not signed off | its levels check reads the batch unit's OPEN runs |

The design is therefore **not signed off**. What keeps it open is still the
batch unit's starting utilization, 48.9% against 53%, which sets the outline
goal that the locked limits hold (six attempts failed, runs 6 to 8, 39, 43 and
53 to 57). Every other check of all six runs passed, and every project check
passed at both periods: port budgets, scan shift through every chain,
four-state reset, SLVT share, channels, keep-out, the floorplan of every level
(but the batch unit's listed utilization), partition power, flat timing with
every boundary within its budget and minimum, and the hold-cell check, whose
pending row is closed. Setup is above release 2.0's at every level and flat.

Open, unchecked or weak, with the details in `doc/release.rst`:

- The batch unit's outline, as above.
- Two clock aims are missed: the batch unit's late arrivals spread 33.4 ps in
  flat timing against 20 ps (the slices' 16.7 ps and the top's 18.9 ps meet
  it), and the levels' means lie 10.7 ps apart at FF against 10 ps (6.6 ps at
  SS). Five attempts on the batch unit's tree are recorded in
  `runs/clock_tree_2_1.rst`.
- The top's power at 833 ps is 132.9 mW, 0.2 mW under release 2.0's.
- DRC ran on the sign-off command's sampled windows.
- The top's IR figure rests on the assumed bump map, and the SRAM power and
  timing on typical-only views (estimates).
- The release runs of the sign-off command (`--release`), all six made: the
  slice passes at both clocks, the batch unit fails on its outline goal and
  the top on its levels check at both clocks (`doc/release.rst`).
- Mutants that survive the sign-off command's default draws are listed in the
  testbench guide (Mutant survivors).

## Targets and results

| Target | Limit | Measured at 833 ps | Measured at 889 ps | Source |
|---|---|---|---|---|
| Clock, setup at SS, 5% OCV | slack >= 0 | slice +35.8 ps, batch +42.8 ps, top +57.9 ps, flat +57.1 ps | slice +68.8 ps, batch +70.8 ps, top +113.9 ps, flat +113.1 ps | sign-off, runs 167 to 172; flat timing |
| Hold at SS and FF | slack >= 0 | slice +4.9 ps, batch +11.8 ps, top +5.0 ps, flat +7.1 ps | the same | sign-off, runs 167 to 172; flat timing |
| Boundary budgets, flat | each path within its budget | every boundary met, minimums too (`runs/sge_top_flat_timing.txt`) | every boundary met (`runs/sge_top_flat_timing_889.txt`) | flat timing of make signoff |
| Top global route before detailed routing | no edge over capacity | 0 edges over capacity | same layout | layout flow, run 171 |
| Throughput (`bench_in_lines_per_cycle`) | >= 4.0 | 4.000 | 4.000 | testbench `+test=workload` |
| Latency (`bench_latency_cycles`) | <= 15 | 11 | 11 | testbench `+test=latency` |
| Uneven and clustered selection | recorded | 4.000 and 4.000 | 4.000 and 4.000 | testbench `+test=uneven`, `+test=clustered` |
| Cells as placed, slice (estimate) | ~23,000 | 24,925 synthesized (`OPEN_BATCHES` = 2), 26,352 placed, 28,215 routed with 166 clock-tree cells and 256 spares | same layout | cell counts, run 167 |
| Cells as placed, batch unit (estimate) | ~18,000 | 11,778 synthesized, 17,059 placed, 18,458 routed with 94 clock-tree cells and 176 spares | same layout | cell counts, run 168 |
| Cells as placed, top's own (estimate) | ~12,000 | 3,010 synthesized, 9,496 placed, 10,336 routed with 91 clock-tree cells and 96 spares | same layout | cell counts, run 171 |
| Cells as placed, engine (estimate) | ~122,000 | 114,488 synthesized, 131,963 placed, 140,358 routed with the clock tree, and 1,296 spares | same layout | cell counts |
| Hold cells, engine | at most 6,480 (release 2.0), outside the return streams below 2,304 | 5,669 (1,316 in each slice, 304 in the batch unit, 101 in the top); 1,513 outside the return streams; none on a path under 27 ps of setup slack | same layout; none under 27 ps | cell counts; hold correlation; hold-cell check |
| SRAM macros | 21 | 21 | 21 | RTL |
| Starting utilization | slice 52%, batch 53% | slice 51.9% planned; batch 48.9% planned (miss) | same | floorplan check |
| Outline | near-square, wider along the south edge | 327.2 x 320.1 um | same | run 171 |
| SLVT share | <= 25% per level | slice 4.5%, batch 21.2%, top 2.2% | same | own target check |
| Static IR drop | 0.8% per partition, 2.2% top | slice 0.42%, batch 0.61%, top 2.10% (estimate: assumed bump map, SRAMs at 2.0 mW) | slice 0.40%, batch 0.58%, top 2.04% | sign-off, runs 167 to 172 |
| Power in the workload run (estimate) | top at most release 2.0's (133.1 and 127.6 mW) | slice 32.9 mW, batch 92.4 mW, top 132.9 mW with its partitions at 22.8 and 36.3 mW; clock network 3.08, 2.24 and 0.85 mW | slice 31.2 mW, batch 87.8 mW, top 127.1 mW with its partitions at 21.7 and 35.2 mW; clock network 2.89, 2.10 and 0.80 mW | sign-off, runs 167 to 172; `make clock-power` |
| Clock insertion, flat | aims: mean <= 350 ps at SS, late-arrival skew <= 20 ps, means within 10 ps at SS and FF | means 309.4 to 316.0 ps at SS; late-arrival skew top 18.9, slices 16.7, batch 33.4 ps (miss); means 6.6 ps apart at SS and 10.7 ps at FF (miss); early to late 58.8 to 78.1 ps | same layout | flat timing |
| Channels between partitions | <= 12 um | 10.12 to 10.15 um | same | own target check |
| DRC | none | 0 at every level (sampled windows) | 0 | sign-off, runs 167 to 172 |
| Coverage, lines and branches | >= 90% | 100%, 100% at every level | same | sign-off |
| Mutants caught, all / control | >= 85% / 70% | top 86.7% / 100%, slice 93.3% / 95%, batch 100% / 100% | same | sign-off |

Cell counts leave out taps (16,399 in the engine) and fill and decap
(291,185). *Placed* is the legal placement before the clock tree, with the
port and repair buffers. *Routed* adds the clock tree, the hold cells and the
spare cells, and equals the sign-off command's `placed_cells`. Synthesis
leaves the batch unit and the top's own logic below their estimates with the
function complete, as in earlier releases (`doc/release.rst`). The engine's
hold cells end mostly at register D pins (4,404, most of them the slices'
return-stream registers) and SRAM pins; `make cell-counts` writes the table.
Figures of one layout hold at both clocks where the table says "same".

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
machine's `signoff` command, which is the project's sign-off, and the four
tools that `tools/README.rst` lists with their versions and steps. Python 3
and GNU make run the rest.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: what CI runs on every landing (bench, mutants and coverage of every level at 889 ps, the design and bench checks of every level at 833 ps, the budget check, the slice flow through global placement with its floorplan check, the equivalence proof of that netlist, and the early sign-off of every level at 833 ps); 11 to 12 minutes in a clean clone with an empty HOME (commits 1da19cc and 598f243) |
| `make synth` | Synthesizes every level |
| `make place` | Runs every level through global placement |
| `make flow` | Runs every level to GDS and writes the partition views |
| `make handoff` | Builds the hand-off package in `build/handoff/`: every level's GDS, LEF, Liberty at three corners, netlist, SPEF, scan chain order and spare cell list, its sign-off reports and resolved SDCs at 833 and 889 ps, the budgets, pin plans and flat timing of both periods, and cell counts, with a checked manifest that names the six sign-off runs given in `HANDOFF_RUNS` |
| `make equivalence` | Proves the main partition's placed netlist equal to the RTL |
| `make cell-counts` | Counts each level's cells after synthesis, placement and routing, its hold buffers by the end of their chains, and its spare cells by type |
| `make hold-measure` | Runs the clock tree and global route stages again to just before their hold repair, splits every endpoint below the flow's margin by class and cause, compares the flow's hold slack with sign-off's, and groups sign-off's power (`build/checks/hold_measure/`) |
| `make hold-correlation` | Times every level's last hold repair view (the flow's estimate after global routing, with `HOLD_FIT` for the fitted estimate) against sign-off's extraction at SS and FF in both modes, splits the gap of every endpoint inside the margin by class and layer, and classes the hold cells (`MEASURE_BUILD`, `MEASURE_OUT`) |
| `make clock-leaves` | Lists every level's clock arrivals by clock gate and leaf at the tree stage, after global routing and at sign-off (`MEASURE_BUILD`, `CLOCK_LEAVES_OUT`) |
| `make clock-power` | Groups sign-off's instance power of all six runs into the clock network, registers, SRAMs or partitions and the rest (`MEASURE_BUILD`, `CLOCK_POWER_OUT`) |
| `make cut-classes` | Counts the nets across the batch unit's staging files by class, on its legal placement (`CUT_DEF`, `CUT_OUT`) |
| `make signoff` | Rebuilds every level from a clean checkout, signs it off at 833 ps (`sge_*_1200`) and at 889 ps, partitions before their top, and runs the project's own checks |
| `make checks` | Runs the project's own checks: port budgets, scan shift, four-state reset, SLVT share, channels, keep-out and the floorplan of every level once, then flat timing with every boundary against the period's budgets, clock slew and setup slack through the hold cells at 833 and 889 ps each (`build/checks/flat_833` and so on), and the partitions' power in each top setting against their own runs |
| `make layout-sge_top-eco` | Applies the edit file `ECO_EDITS` to the top's routed database as a metal-only ECO, routes the touched nets on M1 to M4 with every other wire held, and writes the ECO'd database, DEF, netlist, GDS and a wiring report against the base to `build/sge_top_eco/final/` (metal-only ECO guide) |
| `make layout-pictures` | Draws the layout pictures of `runs/` from the finished levels |
| `make layout-eco-picture` | Draws the ECO'd top around the descriptor decoder with the spare cells that the ECO took marked |
| `make layout-placement-picture` | Draws the batch unit's legal placement with its merge output and write registers marked (`PLACEMENT_PICTURE_DEF`, `PLACEMENT_PICTURE_NAME`) |
| `make cases` | Regenerates the testbench's case files from the reference model and runs its self-test |

`build/` holds every result. The flow reads only committed files, so a clean
checkout rebuilds everything.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `sge_pkg.sv` sets `OPEN_BATCHES` |
| `sim/` | Simulation models of the SRAM macros and the clock-gate cell |
| `model/` | Python reference model and the case generator |
| `tb/`, `tests/` | Self-checking testbench, case files, own-check benches |
| `constraints/` | SDC by level and mode, and the port budgets |
| `flow/` | Floorplan, pin plan, power grid, scan, clock-tree, routing and metal-only ECO scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and limits by level and clock (`sge_*_1200` at 833 ps), the settings that both clocks share, and the pending list |
| `doc/` | Design specification, interface specification, design review, integration guide, metal-only ECO guide, testbench guide, release notes |
| `runs/` | Table of runs, run records, layout pictures and report excerpts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
