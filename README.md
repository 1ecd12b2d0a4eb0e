# Dammam-SGE

Dammam-SGE is the sparse-vector gather-compaction engine of a DDR5 RDIMM
buffer chip. It takes four streams of 64-byte lines from the DRAM
controller, keeps the 32-bit elements that a per-line 16-bit mask selects,
packs them into dense 64-byte lines and writes them back through one write
port. It is built in ASAP7 at 1.125 GHz (889 ps) as a top level, `sge_top`,
with four select slices (`sge_slice`) and one batch unit (`sge_batch`) as
hardened partitions, and 21 SRAM macros.

![Top-level floorplan: the four slices, the batch unit, the top's own cells in green and the keep-out](runs/sge_top_layout_small.png)

## Release 1.1

Release 1.1 is the build of commit ec6beca by `make signoff` from a clean
checkout (runs 76 to 78 in `runs/runs.rst`), with the release runs of the
sign-off command on the same layouts (runs 79 to 81). Every figure below
comes from those runs. It is release 1.0 (commit 7ca79f3, runs 47 to 49) with
a layout flow that spends far less on hold repair: 6,024 hold cells in the
routed engine against 26,582, and 140,164 routed cells against 160,552. The
RTL, the testbench, the outlines, floorplans, pins and power grid are those of
1.0. Hold repair now has a pass of its own with the kit's hold cells, margins
from the measured gap to sign-off and wire estimates from the extraction
rules, the scan chains are stitched again by clock leaf after the clock tree,
and the slice's inputs have minimum delays from flat timing
(`runs/hold_recovery.rst`). `doc/release.rst` lists what changed, what is
closed and open, what was not run and the known weaknesses, each with its
run, and `make handoff` builds the package for chip integration that
`doc/integration.rst` describes.

| Level | Verdict | Open item |
|---|---|---|
| `sge_slice` | `SIGNOFF PASS` (run 76): signed off | none |
| `sge_batch` | `SIGNOFF OPEN` (run 77): not signed off | outline 9,846 um2 against the 9,130 um2 goal |
| `sge_top` | `SIGNOFF OPEN` (run 78): not signed off | its levels check reads the batch unit's OPEN run |

The design is therefore **not signed off**. Its one missed target is the
batch unit's starting utilization, 48.9% against 53%, which sets the
outline goal that the locked limits hold. Six attempts at 53% failed (runs 6
to 8, 39, 43 and 53 to 57): one slice column's lines and the line itself
cross the standing staging files in any arrangement, about 1,085 nets where
the router counts 866 tracks (run 53). Every other check of all three levels
passed, and so did every project check (port budgets, scan shift, four-state
reset, flat timing with every boundary in its budget but the two minimum
delays below, hold cells against setup, clock slew, SLVT, channels, keep-out and the floorplan of every level).
The release runs (`signoff run ... --release`, on which an open item fails)
gave `SIGNOFF PASS` for the slice (run 79) and `SIGNOFF FAIL` for the batch
unit (run 80, its outline goal) and the top (run 81, its levels item), with
the same figures and nothing else failed.

Open, unchecked or weak, with the details in `doc/release.rst`:

- The batch unit's starting utilization and outline, as above.
- Flat timing lists two minimum delays as pending: the lower slices'
  return streams reach the slice up to 15 ps before its mean clock arrival,
  and the batch unit's `wr_ready` 1.3 ps before, under minimums of 0. Their
  flat hold slack is 11 ps or more at FF.
- DRC ran on a sample of windows, as the sign-off command draws them (36 of
  168 in the slice, 36 of 105 in the batch unit and 218 of 1,089 in the top).
  The windows outside the draws were not checked.
- The top's IR figure rests on the bump map that the specification assumes,
  and the SRAM power and timing on typical-only views (estimates). The
  batch unit's IR drop is 0.77% against its 0.8% share, and the top's margin
  is 0.18%. The batch unit's SLVT share is 21.8% against 25%.
- Hold slack is +5.5 to +6.7 ps at FF at every level, against +7.6 to +18.1
  ps in 1.0, since the margins now follow the measured gap to sign-off.
- The top's own registers see 28.5 ps of skew at SS (15.5 ps in 1.0).
- The setup pass of the timing repair inserts hold buffers of its own, 532
  of the top's 757 hold cells, without the kit's hold cells.
- Seven mutants survive the sign-off command's default draws; none can be
  shown at the engine's ports by inputs that the specification allows
  (testbench guide, Mutant survivors).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, setup at SS, 5% OCV | 889 ps, slack >= 0 | slice +40.5 ps, batch +41.0 ps, top +43.1 ps, flat +37.3 ps | sign-off, runs 76, 77, 78; flat timing of run 78 |
| Hold at SS and FF | slack >= 0 | slice +6.7 ps, batch +5.8 ps, top +5.5 ps, flat +6.5 ps | sign-off, runs 76, 77, 78; flat timing of run 78 |
| Boundary budgets, flat | each path within its budget | every boundary met, least margin 9 ps (`u_batch` `wr_ready`); two minimum delays pending; listing in `runs/sge_top_flat_timing.txt` | flat timing of run 78 |
| Throughput (`bench_in_lines_per_cycle`) | >= 4.0 | 4.000 | testbench `+test=workload` |
| Latency (`bench_latency_cycles`) | <= 15 | 11 | testbench `+test=latency` |
| Uneven and clustered selection | recorded | 4.000 and 4.000 | testbench `+test=uneven`, `+test=clustered` |
| Cells as placed, slice (estimate) | ~23,000 | 24,969 synthesized (`OPEN_BATCHES` = 2), 26,248 placed, 27,727 routed with 329 clock-tree cells | cell counts, run 76 |
| Cells as placed, batch unit (estimate) | ~18,000 | 11,775 synthesized, 16,783 placed, 18,745 routed with 205 clock-tree cells | cell counts, run 77 |
| Cells as placed, top's own (estimate) | ~12,000 | 2,673 synthesized, 9,038 placed, 10,511 routed with 135 clock-tree cells | cell counts, run 78 |
| Cells as placed, engine (estimate) | ~122,000 | 114,324 synthesized, 130,813 placed, 140,164 routed with the clock tree | cell counts, runs 76 to 78 |
| SRAM macros | 21 | 21 | RTL |
| Starting utilization | slice 52%, batch 53% | slice 51.9% planned, 52.8% placed; batch 48.9% planned (miss) | floorplan check, runs 76 and 77 |
| Outline | near-square, wider along the south edge | 327.2 x 320.1 um | run 78 |
| SLVT share | <= 25% per level | slice 1.6%, batch 21.8%, top 1.4% | own target check, runs 76 to 78 |
| Static IR drop | 0.8% per partition, 2.2% top | slice 0.32%, batch 0.77%, top 2.02% VDD, 1.87% VSS (estimate: assumed bump map, SRAMs at 2.0 mW) | sign-off, runs 76 to 78 |
| Channels between partitions | <= 12 um | 10.12 to 10.15 um | own target check, run 78 |
| DRC | none | slice 0, batch 0, top 0 (218 of 1,089 windows) | sign-off, runs 76 to 78 |
| Coverage, lines and branches | >= 90% | 100%, 100% at every level | sign-off, runs 76 to 78 |
| Mutants caught, all / control | >= 85% / 70% | top 86.7% / 100%, slice 93.3% / 95%, batch 100% / 100% | sign-off, runs 76 to 78 |
| Power in the workload run (estimate) | none | slice 31.5 mW, batch 87.1 mW, top 130.6 mW with its partitions at fixed figures | sign-off, runs 76 to 78 |

Cell counts leave out taps (16,399 in the engine) and fill and decap
(289,887). *Placed* is the legal placement before the clock tree, with the
port and repair buffers. *Routed* adds the clock tree and the hold cells
(1,126 in each slice, 763 in the batch unit, 757 in the top), and equals the
sign-off command's `placed_cells`. Synthesis leaves the batch unit and the
top's own logic below their estimates with the function complete: the batch
unit keeps its staging data in the eight register files and its addresses are
made as lines leave, so it holds 2,975 flops where the estimate assumed about
4,500, and the top decodes descriptors and builds completions in 947 flops.
Placement adds the port buffers of the wide buses (2,751 in the batch unit),
and the top's bus repeaters and port buffers, which bring the placed top to
9,038. `make cell-counts` writes the table.

The same file gives the hold cells by the pins that their chains end at. A
chain starts at a hold cell that no other hold cell drives, and takes the
class of the first pins past it (past a port buffer, where the chain runs
into one): scan input, register D, port, SRAM pin, partition pin or other
logic, or mixed where these differ. Of the engine's 6,024 hold cells (490
um2, against 26,582 and 2,133 um2 in 1.0) 2,578 end at register D pins, 2,134
at SRAM pins, 579 at partition pins in the top and 348 at scan inputs. The
file also counts the 458 input port buffers of the batch unit, and 5 in each
slice, that the hold repair sized to hold cells.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
machine's `signoff` command, which is the project's sign-off, and the four
tools that `tools/README.rst` lists with their versions and steps. Python 3
and GNU make run the rest.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: what CI runs on every landing (bench, mutants and coverage of every level, the budget check, the slice flow through global placement with its floorplan check, the equivalence proof of that netlist, the early sign-off of every level, and the design and bench checks of the descriptor error 7 ECO on its patched copy); 8 minutes in a clean clone |
| `make synth` | Synthesizes every level |
| `make place` | Runs every level through global placement |
| `make flow` | Runs every level to GDS and writes the partition views |
| `make handoff` | Builds the hand-off package in `build/handoff/`: every level's GDS, LEF, Liberty at three corners, netlist, SPEF and resolved SDCs, scan chain order, spare cell list, the budgets, pin plans, flat timing and cell counts, with a checked manifest |
| `make equivalence` | Proves the main partition's placed netlist equal to the RTL |
| `make cell-counts` | Counts each level's cells after synthesis, placement and routing, its hold buffers by the end of their chains, and its spare cells by type |
| `make hold-measure` | Runs the clock tree and global route stages again to just before their hold repair, splits every endpoint below the flow's margin by class and cause, compares the flow's hold slack with sign-off's, and groups sign-off's power (`build/checks/hold_measure/`) |
| `make cut-classes` | Counts the nets across the batch unit's staging files by class, on its legal placement (`CUT_DEF`, `CUT_OUT`) |
| `make signoff` | Rebuilds every level from a clean checkout, runs the sign-off command and the project's own checks, then the ECO and its sign-off |
| `make eco` | Makes the descriptor error 7 change as a metal-only ECO of the built top: patched copy, its synthesis, the spare-cell edits, the ECO stage and the proof against the patched RTL (`doc/eco.rst`) |
| `make eco-signoff`, `make eco-checks` | Sign-off of the slice, the batch unit and the ECO'd top in the patched copy, and the project's checks on the ECO'd top |
| `make eco-bench` | The ECO's design and bench checks in the patched copy (part of CI) |
| `make checks` | The project's own checks (port budgets, scan shift, four-state reset, flat timing with each level's clock skew and insertion delay and each input's earliest arrival against its minimum delay, clock slew, setup slack through the hold cells, SLVT share, channels, keep-out, floorplan of every level) |
| `make layout-sge_top-eco` | Applies the edit file `ECO_EDITS` to the top's routed database as a metal-only ECO, routes the touched nets on M1 to M4 with every other wire held, and writes the ECO'd database, DEF, netlist, GDS and a wiring report against the base to `build/sge_top_eco/final/` (metal-only ECO guide) |
| `make layout-pictures` | Draws the layout pictures of `runs/` from the finished levels |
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
| `signoff/` | Sign-off configuration and limits by level, the ECO'd top's configuration, and the pending list |
| `eco/` | The late change as a patch of the RTL, model, cases and testbench, and the script that writes its netlist edits |
| `doc/` | Design specification, interface specification, design review, integration guide, metal-only ECO guide, testbench guide, release notes |
| `runs/` | Table of runs, run records, layout pictures and report excerpts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
