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

## Release 2.2

Release 2.2 mends three faults of release 2.1 and is laid out and signed off
again on the same die, outlines, pins, port budgets and limits: the slice now
judges an arriving line against the credits whose pulses have reached
`rrN_credit` (a line in the cycle before its pulse took that credit), its work
queue holds 32 items (four-line gathers ran at 1.4 lines a cycle at a 57-cycle
credit-to-line delay), and the shift mode times `scan_en` (no mode did). The
interface specification also states seven rules that a reader had to guess.
Every level is laid out again at 833 ps and the one layout is signed off under
the speed grade's configurations (`signoff/sge_*_1200.toml`) and the
requirements' own (`signoff/sge_*.toml`, 889 ps). It is the build of commit
9ca26a6 by `make signoff` from a clean checkout, runs 183 to 188 in
`runs/runs.rst`, with the project's checks at both periods. `doc/release.rst`
lists what changed, what is closed and open, and what was not run;
`runs/release_2.2.rst` records the faults' tests before and after and the
runs. Releases 2.1 (commit 5099635), 2.0 (4cd2244), 1.2 (ddc8434), 1.1
(ec6beca) and 1.0 (7ca79f3) stay buildable from their commits. Release 2.2
needs no ECO: the metal-only ECO stage (`make layout-sge_top-eco`) and its
guide stay in the tree outside `make signoff` and CI, and the release 1.2 ECO
that used it runs at commit ddc8434.

| Level | 833 ps (speed grade) | 889 ps (requirements) | Open item |
|---|---|---|---|
| `sge_slice` | `SIGNOFF PASS` (run 183): signed off | `SIGNOFF PASS` (run 185): signed off | none |
| `sge_batch` | `SIGNOFF OPEN` (run 184): not signed off | `SIGNOFF OPEN` (run 186): not signed off | outline 9,846 um2 against the 9,130 um2 goal |
| `sge_top` | `SIGNOFF OPEN` (run 187): not signed off | `SIGNOFF OPEN` (run 188): not signed off | its levels check reads the batch unit's OPEN runs |

The design is therefore **not signed off**. What keeps it open is still the
batch unit's starting utilization, 48.9% against 53%, which sets the outline
goal that the locked limits hold (six attempts failed, runs 6 to 8, 39, 43 and
53 to 57). Every other check of all six runs passed, and every project check
passed at both periods: port budgets, scan shift through every chain,
four-state reset, SLVT share, channels, keep-out, the floorplan of every level
(but the batch unit's listed utilization), partition power, the hold-cell
check, and flat timing with every boundary, `scan_en` in shift among them,
within its budget and minimum.

Open, unchecked or weak, with the details in `doc/release.rst`:

- The batch unit's outline, as above.
- Setup at the top at 833 ps fell from +57.9 ps to +18.2 ps (flat +25.7 ps),
  on `cpl_ready` into the completion logic; the top's setup repair stops at a
  return-stream path into `u_slice2` that its margin cannot reach.
- Clock aims: the levels' means lie 13.7 ps apart at SS against 10 ps (9.6 ps
  at FF), and the batch unit's late arrivals spread 20.7 ps against 20 ps.
- The slices' 32-item work queues raise the top's power at 833 ps to
  137.7 mW (132.9 mW in 2.1).
- The release runs of the sign-off command (`--release`): the slice passes at
  both clocks and the batch unit fails on its outline goal at both clocks; the
  top's two were not made on this build. DRC ran on the sign-off command's
  sampled windows.
- The top's IR figure rests on the assumed bump map, and the SRAM power and
  timing on typical-only views (estimates).
- Mutants that survive the sign-off command's default draws are listed in the
  testbench guide (Mutant survivors).

## Targets and results

| Target | Limit | Measured at 833 ps | Measured at 889 ps | Source |
|---|---|---|---|---|
| Clock, setup at SS, 5% OCV | slack >= 0 | slice +34.0 ps, batch +39.1 ps, top +18.2 ps, flat +25.7 ps | slice +69.0 ps, batch +67.1 ps, top +74.2 ps, flat +81.7 ps | sign-off, runs 183 to 188; flat timing |
| Hold at SS and FF | slack >= 0 | slice +3.7 ps, batch +13.1 ps, top +6.2 ps, flat +4.2 ps | the same | sign-off, runs 183 to 188; flat timing |
| Boundary budgets, flat | each path within its budget | every boundary met, minimums too, `scan_en` in shift by 25 ps or more (`runs/sge_top_flat_timing.txt`) | every boundary met (`runs/sge_top_flat_timing_889.txt`) | flat timing of make signoff |
| Top global route before detailed routing | no edge over capacity | 0 edges over capacity | same layout | layout flow, run 187 |
| Throughput (`bench_in_lines_per_cycle`) | >= 4.0 | 4.000 | 4.000 | testbench `+test=workload` |
| Latency (`bench_latency_cycles`) | <= 15 | 11 | 11 | testbench `+test=latency` |
| Uneven and clustered selection | recorded | 4.000 and 4.000 | 4.000 and 4.000 | testbench `+test=uneven`, `+test=clustered` |
| Four-line gathers at a 57-cycle credit-to-line delay (`bench_short_gather_lines_per_cycle`) | >= 4.0 | 4.000 | 4.000 | testbench `+test=clustered` |
| Cells as placed, slice (estimate) | ~23,000 | 27,338 synthesized (`OPEN_BATCHES` = 2), 28,738 placed, 30,445 routed with 168 clock-tree cells and 256 spares | same layout | cell counts, run 183 |
| Cells as placed, batch unit (estimate) | ~18,000 | 11,682 synthesized, 16,729 placed, 18,130 routed with 93 clock-tree cells and 176 spares | same layout | cell counts, run 184 |
| Cells as placed, top's own (estimate) | ~12,000 | 3,008 synthesized, 9,382 placed, 10,233 routed with 102 clock-tree cells and 96 spares | same layout | cell counts, run 187 |
| Cells as placed, engine (estimate) | ~122,000 | 124,042 synthesized, 141,063 placed, 150,143 routed with the clock tree and 1,296 spares | same layout | cell counts |
| Hold cells, engine | at most 6,480 (release 2.0) | 5,508 (1,300 in each slice, 198 in the batch unit, 110 in the top); none on a path under 27 ps of setup slack | same layout; none under 27 ps | cell counts; hold-cell check |
| SRAM macros | 21 | 21 | 21 | RTL |
| Starting utilization | slice 52%, batch 53% | slice 51.9% planned (frozen RTL), 55.6% placed; batch 48.9% planned (miss) | same | floorplan check |
| Outline | near-square, wider along the south edge | 327.2 x 320.1 um | same | run 187 |
| SLVT share | <= 25% per level | slice 2.9%, batch 18.1%, top 2.8% | same | own target check |
| Static IR drop | 0.8% per partition, 2.2% top | slice 0.47%, batch 0.65%, top 2.09% (estimate: assumed bump map, SRAMs at 2.0 mW) | slice 0.44%, batch 0.61%, top 2.02% | sign-off, runs 183 to 188 |
| Power in the workload run (estimate) | recorded | slice 34.1 mW, batch 92.1 mW, top 137.7 mW with its partitions at 24.0 and 36.1 mW; clock network 3.40, 2.17 and 0.85 mW | slice 32.3 mW, batch 87.6 mW, top 131.5 mW with its partitions at 22.8 and 35.0 mW; clock network 3.19, 2.04 and 0.79 mW | sign-off, runs 183 to 188 |
| Clock insertion, flat | aims: mean <= 350 ps at SS, late-arrival skew <= 20 ps, means within 10 ps at SS and FF | means 303.0 to 316.8 ps at SS; late-arrival skew top 16.0, slices 12.9, batch 20.7 ps (miss); means 13.7 ps apart at SS (miss) and 9.6 ps at FF; early to late 57.9 to 66.0 ps | same layout | flat timing |
| Channels between partitions | <= 12 um | 10.12 to 10.15 um | same | own target check |
| DRC | none | 0 at every level (sampled windows) | 0 | sign-off, runs 183 to 188 |
| Coverage, lines and branches | >= 90% | 100%, 100% at every level | same | sign-off |
| Mutants caught, all / control | >= 85% / 70% | top 86.7% / 100%, slice 93.3% / 95%, batch 100% / 100% | same | sign-off |

Cell counts leave out taps (16,399 in the engine) and fill and decap
(289,897). *Placed* is the legal placement before the clock tree, with the
port and repair buffers. *Routed* adds the clock tree, the hold cells and the
spare cells, and equals the sign-off command's `placed_cells`. Synthesis
leaves the batch unit and the top's own logic below their estimates with the
function complete, as in earlier releases (`doc/release.rst`). The engine's
hold cells end mostly at register D pins (4,414, most of them the slices'
return-stream registers) and SRAM pins; `make cell-counts` writes the table.
Figures of one layout hold at both clocks where the table says "same".

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
machine's `signoff` command, which is the project's sign-off, and the four
tools that `tools/README.rst` lists with their versions and steps. Python 3
and GNU make run the rest.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: what CI runs on every landing (bench, mutants and coverage of every level at 889 ps, the design and bench checks of every level at 833 ps, the budget check, the slice flow through global placement with its floorplan check, the equivalence proof of that netlist, and the early sign-off of every level at 833 ps); 12 steps in 9 minutes in a clean clone with an empty HOME (commit 9ca26a6) |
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
