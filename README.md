# Dammam-SGE

Dammam-SGE is the sparse-vector gather-compaction engine of a DDR5 RDIMM
buffer chip. It takes four streams of 64-byte lines from the DRAM
controller, keeps the 32-bit elements that a per-line 16-bit mask selects,
packs them into dense 64-byte lines and writes them back through one write
port. It is built in ASAP7 at 1.125 GHz (889 ps) as a top level, `sge_top`,
with four select slices (`sge_slice`) and one batch unit (`sge_batch`) as
hardened partitions, and 21 SRAM macros.

![Top-level floorplan: the four slices, the batch unit, the top's own cells in green and the keep-out](runs/sge_top_layout_small.png)

## Release 1.0

Release 1.0 is the build of commit 7ca79f3 by `make signoff` from a clean
checkout (runs 47 to 49 in `runs/runs.rst`), with the release runs of the
sign-off command on the same layouts (runs 50 to 52). Every figure below
comes from those runs. The commits after 7ca79f3 change documents, run
records and the comments of the hand-off scripts, and add a count of the nets
across the batch unit's staging files (`make cut-classes`) and floorplan
options for the fifth and sixth attempts at its 53% utilization. The options
are off by default: `make signoff` of commit 1e125a3 from a clean build
(runs 58 to 60) gave the same verdicts, figures and GDS of every level as
the release build. Commits ee95edb and a243cfb change the layout flow, which
now stitches the scan chains again after the clock tree, with the flops of
one clock leaf together. That takes the routed hold buffers from 26,582 to
16,124 (runs 61 to 65 in `runs/runs.rst`). The new layouts passed the
sign-off command's slack, clocks and electrical checks, flat timing and the
scan shift check, but no whole sign-off run, so the figures below remain
those of the release build.
`doc/release.rst` lists
what is closed, what is open, what was not run and the known weaknesses, each
with its run, and `make handoff` builds the package for chip integration
that `doc/integration.rst` describes. From a clean checkout it builds and
signs off every level first (56 minutes here), and the package came out the
same as the release build's but for dates and the order of two lines.

| Level | Verdict | Open item |
|---|---|---|
| `sge_slice` | `SIGNOFF PASS` (run 47): signed off | none |
| `sge_batch` | `SIGNOFF OPEN` (run 48): not signed off | outline 9,846 um2 against the 9,130 um2 goal |
| `sge_top` | `SIGNOFF OPEN` (run 49): not signed off | its levels check reads the batch unit's OPEN run |

The design is therefore **not signed off**. Its one missed target is the
batch unit's starting utilization, 48.9% against 53%, which sets the
outline goal that the locked limits now hold. Four attempts at 53% failed in
global routing (three before the RTL freeze, run 39 with the frozen
netlist) and in pin access (run 43, staging files turned). A count of the
nets across the staging files then showed why (run 53): one slice column's
lines and the line itself cross the standing files in any arrangement, about
1,085 nets where the router counts 866 tracks at 53%, and a fifth attempt
that held the registers to that arrangement failed as well (run 54). A sixth
attempt kept the released height and took the 53% in width (runs 55 to 57).
It routed globally, but detailed routing stopped at 1,476 violations under
the first staging file, where the traffic through the files turns into a
logic region 15.5 um narrower, with or without hold buffers.
Release 1.0 stands. Every other check of all three levels passed, and so did
every project check (port budgets, scan shift, four-state reset, flat timing
with every boundary in its budget, clock slew, SLVT, channels, keep-out and
the floorplan of every level).
The release runs (`signoff run ... --release`, on which an open item fails)
gave `SIGNOFF PASS` for the slice (run 50) and `SIGNOFF FAIL` for the batch
unit (run 51, its outline goal) and the top (run 52, its levels item), with
the same figures and nothing else failed.

Open, unchecked or weak, with the details in `doc/release.rst`:

- The batch unit's starting utilization and outline, as above.
- DRC ran on a sample of windows, as the sign-off command draws them (36 of
  168 in the slice, 36 of 105 in the batch unit and 218 of 1,089 in the top),
  with four more draws of each level on the same layouts passed. The windows
  outside the draws were not checked.
- The top's IR figure rests on the bump map that the specification assumes,
  and the SRAM power and timing on typical-only views (estimates). The top's
  IR margin is 0.18%.
- Flat timing leaves 4 ps on the slices' `wq_ready` budget and 9 ps on the
  batch unit's `wr_ready`.
- The top's global routing ends with two edges over capacity on the M7 buses,
  which detailed routing clears.
- Seven mutants survive the sign-off command's default draws; none can be
  shown at the engine's ports by inputs that the specification allows
  (testbench guide, Mutant survivors).
- Hold buffers are 17% of the routed cells (26,582 of 160,552). In the slice,
  most chains of them end at scan inputs (run record on the clock spread
  inside the partitions). The scan order by clock leaf of commits ee95edb and
  a243cfb removes most of those, and is not yet signed off.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, setup at SS, 5% OCV | 889 ps, slack >= 0 | slice +40.6 ps, batch +20.9 ps, top +24.0 ps, flat +22.4 ps | sign-off, runs 47, 48, 49; flat timing of run 49 |
| Hold at SS and FF | slack >= 0 | slice +7.6 ps, batch +18.1 ps, top +11.9 ps, flat +9.9 ps | sign-off, runs 47, 48, 49; flat timing of run 49 |
| Boundary budgets, flat | each path within its budget | every boundary met, least margin 4 ps (`u_slice1` `wq_ready`); listing in `runs/sge_top_flat_timing.txt` | flat timing of run 49 |
| Throughput (`bench_in_lines_per_cycle`) | >= 4.0 | 4.000 | testbench `+test=workload` |
| Latency (`bench_latency_cycles`) | <= 15 | 11 | testbench `+test=latency` |
| Uneven and clustered selection | recorded | 4.000 and 4.000 | testbench `+test=uneven`, `+test=clustered` |
| Cells as placed, slice (estimate) | ~23,000 | 24,969 synthesized (`OPEN_BATCHES` = 2), 26,248 placed, 31,774 routed with 329 clock-tree cells | cell counts, run 47 |
| Cells as placed, batch unit (estimate) | ~18,000 | 11,775 synthesized, 16,783 placed, 21,651 routed with 205 clock-tree cells | cell counts, run 48 |
| Cells as placed, top's own (estimate) | ~12,000 | 2,673 synthesized, 9,091 placed, 11,805 routed with 125 clock-tree cells | cell counts, run 49 |
| Cells as placed, engine (estimate) | ~122,000 | 114,324 synthesized, 130,866 placed, 160,552 routed with the clock tree | cell counts, runs 47 to 49 |
| SRAM macros | 21 | 21 | RTL |
| Starting utilization | slice 52%, batch 53% | slice 51.9% planned, 52.8% placed; batch 48.9% planned (miss) | floorplan check, runs 47 and 48 |
| Outline | near-square, wider along the south edge | 327.2 x 320.1 um | run 49 |
| SLVT share | <= 25% per level | slice 0.8%, batch 17.3%, top 1.3% | own target check, runs 47 to 49 |
| Static IR drop | 0.8% per partition, 2.2% top | slice 0.37%, batch 0.66%, top 2.02% VDD, 1.87% VSS (estimate: assumed bump map, SRAMs at 2.0 mW) | sign-off, runs 47 to 49 |
| Channels between partitions | <= 12 um | 10.12 to 10.15 um | own target check, run 49 |
| DRC | none | slice 0, batch 0, top 0 (218 of 1,089 windows) | sign-off, runs 47 to 49 |
| Coverage, lines and branches | >= 90% | 100%, 100% at every level | sign-off, runs 47 to 49 |
| Mutants caught, all / control | >= 85% / 70% | top 86.7% / 100%, slice 93.3% / 95%, batch 100% / 100% | sign-off, runs 47 to 49 |

Cell counts leave out taps (16,399 in the engine) and fill and decap
(288,424). *Placed* is the legal placement before the clock tree, with the
port and repair buffers. *Routed* adds the clock tree and the hold buffers
(5,217 in each slice, 3,662 in the batch unit, 2,052 in the top), and equals
the sign-off command's `placed_cells`. Synthesis leaves the batch unit and the
top's own logic below their estimates with the function complete: the batch
unit keeps its staging data in the eight register files and its addresses are
made as lines leave, so it holds 2,975 flops where the estimate assumed about
4,500, and the top decodes descriptors and builds completions in 947 flops.
Placement adds the port buffers of the wide buses (2,751 in the batch unit),
and the top's bus repeaters (4,186) and port buffers, which bring the placed
top to 9,091. `make cell-counts` writes the table.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
machine's `signoff` command, which is the project's sign-off, and the four
tools that `tools/README.rst` lists with their versions and steps. Python 3
and GNU make run the rest.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: what CI runs on every landing (bench, mutants and coverage of every level, the budget check, the slice flow through global placement with its floorplan check, the equivalence proof of that netlist, and the early sign-off of every level); 8 minutes in a clean clone |
| `make synth` | Synthesizes every level |
| `make place` | Runs every level through global placement |
| `make flow` | Runs every level to GDS and writes the partition views |
| `make handoff` | Builds the hand-off package in `build/handoff/`: every level's GDS, LEF, Liberty at three corners, netlist, SPEF and resolved SDCs, the budgets, pin plans, flat timing and cell counts, with a checked manifest |
| `make equivalence` | Proves the main partition's placed netlist equal to the RTL |
| `make cell-counts` | Counts each level's cells after synthesis, placement and routing |
| `make cut-classes` | Counts the nets across the batch unit's staging files by class, on its legal placement (`CUT_DEF`, `CUT_OUT`) |
| `make signoff` | Rebuilds every level from a clean checkout and runs the sign-off command and the project's own checks |
| `make checks` | The project's own checks (port budgets, scan shift, four-state reset, flat timing with each level's clock skew and insertion delay, clock slew, SLVT share, channels, keep-out, floorplan of every level) |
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
| `flow/` | Floorplan, pin plan, power grid, scan, clock-tree and routing scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and limits by level, and the pending list |
| `doc/` | Design specification, interface specification, design review, integration guide, testbench guide, release notes |
| `runs/` | Table of runs, run records, layout pictures and report excerpts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
