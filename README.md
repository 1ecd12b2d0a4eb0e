# Dammam-SGE

Dammam-SGE is the sparse-vector gather-compaction engine of a DDR5 RDIMM
buffer chip. It takes four streams of 64-byte lines from the DRAM
controller, keeps the 32-bit elements that a per-line 16-bit mask selects,
packs them into dense 64-byte lines and writes them back through one write
port. It is built in ASAP7 as a top level, `sge_top`, with four select slices
(`sge_slice`) and one batch unit (`sge_batch`) as hardened partitions, and 21
SRAM macros. Release 2.0 closes it at the 1.2 GHz speed grade (833 ps) and
signs the same layout off at the requirements' 1.125 GHz (889 ps) too.

![Top-level floorplan: the four slices, the batch unit, the top's own cells in green and the keep-out](runs/sge_top_layout_small.png)

## Release 2.0

Release 2.0 is the engine at the 1.2 GHz speed grade on release 1.2's die:
every level is laid out once at 833 ps, with descriptor error 7 in the RTL,
and that layout is signed off under the speed grade's configurations
(`signoff/sge_*_1200.toml`) and under the requirements' own
(`signoff/sge_*.toml`, 889 ps). It is the build of commit 7d22633 by `make
signoff` from a clean checkout, runs 140 to 145 in `runs/runs.rst`, with the
project's checks at both periods. The clock distribution was designed for a
lower insertion (registers about 345 ps after the clock port at SS, about 445
ps in 1.2), the top registers its descriptor port before the queue, the
budgets and minimum delays come from the new layouts with the period as the
only parameter, and the top's global routing ends with no edge over capacity
before detailed routing. `doc/release.rst` lists what changed, what is closed
and open, and what was not run; `runs/release_2.0.rst` records the runs, and
the measurement and closure records (`runs/speed_grade_measurement.rst`,
`runs/speed_grade_closure.rst`, `runs/clock_tree_2_0.rst`) show how the
layout got there. Release 1.2 (commit ddc8434), 1.1 (ec6beca) and 1.0
(7ca79f3) stay buildable from their commits.

| Level | 833 ps (speed grade) | 889 ps (requirements) | Open item |
|---|---|---|---|
| `sge_slice` | `SIGNOFF PASS` (run 140): signed off | `SIGNOFF PASS` (run 142): signed off | none |
| `sge_batch` | `SIGNOFF OPEN` (run 141): not signed off | `SIGNOFF OPEN` (run 143): not signed off | outline 9,846 um2 against the 9,130 um2 goal |
| `sge_top` | `SIGNOFF OPEN` (run 144): not signed off | `SIGNOFF OPEN` (run 145): not signed off | its levels check reads the batch unit's OPEN runs |

The design is therefore **not signed off**. What keeps it open is still
the batch unit's starting utilization, 48.9% against 53%, which sets the
outline goal that the locked limits hold (six attempts failed, runs 6 to 8,
39, 43 and 53 to 57). Every other check of all six runs passed. Of the project's own checks, port
budgets, scan shift through every chain, four-state reset, SLVT share,
channels, keep-out, the floorplan of every level (but the batch unit's listed
utilization), partition power and flat timing at both periods passed, with
every boundary within its budget at 833 and at 889 ps and the batch unit's
`wr_ready` minimum met, so its pending row is closed. One project check
missed at 833 ps: 18 of the slice's hold cells lie on paths with 24.1 to 27 ps
of setup slack, under the 27 ps that the check asks (it passes at 889 ps).

Open, unchecked or weak, with the details in `doc/release.rst`:

- The batch unit's outline, as above.
- Two of the clock distribution's aims are missed: the levels' mean
  insertions lie 17.6 ps apart at SS against 10 ps, and the late-arrival
  skew inside a partition is 29.6 to 29.9 ps in flat timing against 20 ps.
- The engine holds 6,480 hold cells, under release 1.2's 7,218 but above
  release 1.1's 6,024 that the plan aimed at.
- The top's own cells grew by 13% over release 1.2 (3,010 synthesized against
  2,673), the stated cost of the descriptor port stage.
- The hand-off package of the release build passed its check (96 items) once
  its scan order took each flop's clock net from the final layout (commit
  a021f53): repair after the tree had moved 4 of the slice's flops to a
  neighbouring clock leaf after the chains were stitched, and the first
  package was refused.
- DRC ran on the sign-off command's sampled windows.
- The top's IR figure rests on the assumed bump map, and the SRAM power and
  timing on typical-only views (estimates).
- The release runs of the sign-off command (`--release`) pass for the slice
  at both clocks, fail for the batch unit on its outline goal and for the
  top at 833 ps on its levels check, and were not run for the top at 889 ps.
- Mutants that survive the sign-off command's default draws are listed in the
  testbench guide (Mutant survivors).

## Targets and results

| Target | Limit | Measured at 833 ps | Measured at 889 ps | Source |
|---|---|---|---|---|
| Clock, setup at SS, 5% OCV | slack >= 0 | slice +23.7 ps, batch +18.4 ps, top +34.3 ps, flat +35.6 ps | slice +62.6 ps, batch +46.4 ps, top +90.3 ps, flat +91.6 ps | sign-off, runs 140 to 145; flat timing |
| Hold at SS and FF | slack >= 0 | slice +1.0 ps, batch +5.8 ps, top +7.3 ps, flat +5.9 ps | the same | sign-off, runs 140 to 145; flat timing |
| Boundary budgets, flat | each path within its budget | every boundary met, minimums too (`runs/sge_top_flat_timing.txt`) | every boundary met (`runs/sge_top_flat_timing_889.txt`) | flat timing of make signoff |
| Top global route before detailed routing | no edge over capacity | 0 edges over capacity | same layout | layout flow, run 144 |
| Throughput (`bench_in_lines_per_cycle`) | >= 4.0 | 4.000 | 4.000 | testbench `+test=workload` |
| Latency (`bench_latency_cycles`) | <= 15 | 11 | 11 | testbench `+test=latency` |
| Uneven and clustered selection | recorded | 4.000 and 4.000 | 4.000 and 4.000 | testbench `+test=uneven`, `+test=clustered` |
| Cells as placed, slice (estimate) | ~23,000 | 24,925 synthesized (`OPEN_BATCHES` = 2), 26,352 placed, 28,313 routed with 181 clock-tree cells and 256 spares | same layout | cell counts, run 140 |
| Cells as placed, batch unit (estimate) | ~18,000 | 11,778 synthesized, 17,059 placed, 18,721 routed with 196 clock-tree cells and 176 spares | same layout | cell counts, run 141 |
| Cells as placed, top's own (estimate) | ~12,000 | 3,010 synthesized, 9,482 placed, 10,452 routed with 92 clock-tree cells and 96 spares | same layout | cell counts, run 144 |
| Cells as placed, engine (estimate) | ~122,000 | 114,488 synthesized, 131,949 placed, 141,129 routed with the clock tree, and 1,296 spares | same layout | cell counts |
| Hold cells, engine | at most 7,218 (release 1.2), aim 6,024 | 6,480 (1,458 in each slice, 501 in the batch unit, 147 in the top) | same layout | cell counts |
| SRAM macros | 21 | 21 | 21 | RTL |
| Starting utilization | slice 52%, batch 53% | slice 51.9% planned; batch 48.9% planned (miss) | same | floorplan check |
| Outline | near-square, wider along the south edge | 327.2 x 320.1 um | same | run 144 |
| SLVT share | <= 25% per level | slice 2.9%, batch 18.8%, top 3.6% | same | own target check |
| Static IR drop | 0.8% per partition, 2.2% top | slice 0.42%, batch 0.62%, top 2.11% (estimate: assumed bump map, SRAMs at 2.0 mW) | slice 0.39%, batch 0.58%, top 2.05% | sign-off, runs 140 to 145 |
| Power in the workload run (estimate) | recorded | slice 32.9 mW, batch 92.6 mW, top 133.1 mW with its partitions at 22.8 and 36.5 mW | slice 31.3 mW, batch 88.0 mW, top 127.6 mW with its partitions at 21.8 and 35.4 mW | sign-off, runs 140 to 145 |
| Clock insertion at SS, flat | aims: mean <= 350 ps, skew <= 20 ps, means within 10 ps | means 332.0 to 349.6 ps; late-arrival skew top 12.1, batch 29.6, slices 29.9 ps (miss); means 17.6 ps apart (miss); early to late 60.7 to 82.0 ps | same layout | flat timing |
| Channels between partitions | <= 12 um | 10.12 to 10.15 um | same | own target check |
| DRC | none | 0 at every level (sampled windows) | 0 | sign-off, runs 140 to 145 |
| Coverage, lines and branches | >= 90% | 100%, 100% at every level | same | sign-off |
| Mutants caught, all / control | >= 85% / 70% | top 86.7% / 100%, slice 93.3% / 95%, batch 100% / 100% | same | sign-off |

Cell counts leave out taps (16,399 in the engine) and fill and decap
(286,814). *Placed* is the legal placement before the clock tree, with the
port and repair buffers. *Routed* adds the clock tree, the hold cells and the
spare cells, and equals the sign-off command's `placed_cells`. Synthesis
leaves the batch unit and the top's own logic below their estimates with the
function complete, as in earlier releases (`doc/release.rst`). The engine's
hold cells end mostly at register D pins (4,397, most of them the slices'
return-stream registers) and SRAM pins; `make cell-counts` writes the table.
Figures of one layout hold at both clocks where the table says "same".

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
machine's `signoff` command, which is the project's sign-off, and the four
tools that `tools/README.rst` lists with their versions and steps. Python 3
and GNU make run the rest.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: what CI runs on every landing (bench, mutants and coverage of every level at 889 ps, the design and bench checks of every level at 833 ps, the budget check, the slice flow through global placement with its floorplan check, the equivalence proof of that netlist, and the early sign-off of every level at 833 ps); 8 to 10 minutes in a clean clone with an empty HOME (commits 58c898b and 10da0aa) |
| `make synth` | Synthesizes every level |
| `make place` | Runs every level through global placement |
| `make flow` | Runs every level to GDS and writes the partition views |
| `make handoff` | Builds the hand-off package in `build/handoff/`: every level's GDS, LEF, Liberty at three corners, netlist, SPEF, scan chain order and spare cell list, its sign-off reports and resolved SDCs at 833 and 889 ps, the budgets, pin plans and flat timing of both periods, and cell counts, with a checked manifest that names the six sign-off runs given in `HANDOFF_RUNS` |
| `make equivalence` | Proves the main partition's placed netlist equal to the RTL |
| `make cell-counts` | Counts each level's cells after synthesis, placement and routing, its hold buffers by the end of their chains, and its spare cells by type |
| `make hold-measure` | Runs the clock tree and global route stages again to just before their hold repair, splits every endpoint below the flow's margin by class and cause, compares the flow's hold slack with sign-off's, and groups sign-off's power (`build/checks/hold_measure/`) |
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
