# Dammam-SGE

Dammam-SGE is the sparse-vector gather-compaction engine of a DDR5 RDIMM
buffer chip. It takes four streams of 64-byte lines from the DRAM
controller, keeps the 32-bit elements that a per-line 16-bit mask selects,
packs them into dense 64-byte lines and writes them back through one write
port. It is built in ASAP7 at 1.125 GHz (889 ps) as a top level, `sge_top`,
with four select slices (`sge_slice`) and one batch unit (`sge_batch`) as
hardened partitions, and 21 SRAM macros.

![Top-level floorplan: the four slices, the batch unit, the top's own cells in green and the keep-out](runs/sge_top_layout_small.png)

## Release 1.2

Release 1.2 adds a late change, descriptor error 7, to the engine as a
metal-only ECO of the top on a base that carries spare cells in every level.
The base is the build of commit 3bdba3b by `make signoff` from a clean
checkout (runs 104 to 106 in `runs/runs.rst`): release 1.1's RTL with about
1% spare cells in each level, the slice's return streams at a minimum input
delay of -26 ps taken from flat arrivals, and sized repeaters on each slice's
`wq_ready` in the top. The ECO refuses a fill or gather whose slice has
failed with error code 7. Its RTL, model, case and testbench changes are a
patch in `eco/` that `make` applies to a copy of the project, and its netlist
patch connects 18 spare gates of the top in the masks of M1 to M4 only
(`doc/eco.rst`). The ECO'd top and the partitions, signed off again on the
patched copy, are runs 115 to 117 (`make eco`, `make eco-signoff` and
`make eco-checks` at commit 09402ba on the same base). The first edits of
that `make signoff` missed setup by 30.5 ps (run 109) and were mended by
placing and sourcing the spare gates better (runs 110 to 114,
`runs/release_1.2.rst`). `doc/release.rst` lists what changed, what is
closed and open, what was not run and the known weaknesses, and `make
handoff` builds the package for chip integration that `doc/integration.rst`
describes. Releases 1.1 (ec6beca) and 1.0 (7ca79f3) stay buildable from their
commits.

| Level | Base | ECO, patched copy | Open item |
|---|---|---|---|
| `sge_slice` | `SIGNOFF PASS` (run 104): signed off | `SIGNOFF PASS`: signed off (run 115) | none |
| `sge_batch` | `SIGNOFF OPEN` (run 105): not signed off | `SIGNOFF OPEN`: not signed off (run 116) | outline 9,846 um2 against the 9,130 um2 goal |
| `sge_top` | `SIGNOFF OPEN` (run 106): not signed off | `SIGNOFF OPEN`: not signed off (run 117, ECO'd top) | its levels check reads the batch unit's OPEN run |

The design is therefore **not signed off**. Its one missed target is still
the batch unit's starting utilization, 48.9% against 53%, which sets the
outline goal that the locked limits hold (six attempts failed, runs 6 to 8,
39, 43 and 53 to 57). Every other check of all three levels passed,
on the base and on the patched copy, and so did every project check on both (port budgets, scan shift,
four-state reset, flat timing with every boundary in its budget but the
batch unit's `wr_ready` minimum below, hold cells against setup, clock slew,
SLVT, channels, keep-out and the floorplan of every level). The ECO'd top
passed the frozen check with no cell added, moved, removed or resized and
V4 to Pad unchanged, its equivalence and RTL checks against the patched
design, and the patched testbench; it keeps +8.1 ps of setup and +6.8 ps
of hold slack, and flat timing +0.9 and +6.2 ps.

Open, unchecked or weak, with the details in `doc/release.rst`:

- The batch unit's outline, as above.
- The batch unit's `wr_ready` reaches it 5 ps before its mean clock arrival
  under a minimum delay of 0, listed as pending: the -12 ps that the return
  streams' rule gives moves the whole layout of the batch unit, which then
  missed setup or hold (runs 90, 91 and 96). Its flat hold slack is 32 ps at FF.
- DRC ran on the sign-off command's sampled windows (36 of 168 in the slice,
  36 of 105 in the batch unit and 218 of 1,089 in the top).
- The top's IR figure rests on the assumed bump map, and the SRAM power and
  timing on typical-only views (estimates).
- The ECO'd top keeps +8.1 ps of setup slack at SS, and flat timing +0.9 ps,
  on paths from the stored descriptor through the spare gates into the
  work-queue clock gates.
- The slice's return-stream minimum costs 475 more hold cells in each slice
  (1,601 against 1,126), while the top holds 159 against 757.
- The release runs of the sign-off command (`--release`) were not run on
  release 1.2.
- Seven mutants survive the sign-off command's default draws, as in 1.1
  (testbench guide, Mutant survivors).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, setup at SS, 5% OCV | 889 ps, slack >= 0 | slice +53.4 ps, batch +36.1 ps, top +26.8 ps, ECO'd top +8.1 ps, flat with the ECO'd top +0.9 ps | sign-off, runs 104, 105, 106, 117; flat timing of run 117 |
| Hold at SS and FF | slack >= 0 | slice +6.2 ps, batch +8.0 ps, top +6.1 ps, ECO'd top +6.8 ps, flat +6.2 ps | sign-off, runs 104, 105, 106, 117; flat timing of run 117 |
| Boundary budgets, flat | each path within its budget | every boundary met; the batch unit's `wr_ready` minimum pending; listing in `runs/sge_top_flat_timing.txt` | flat timing of run 117 |
| Metal-only ECO | no cell added, moved, removed or resized; M5 and above unchanged | 0, 0, 0, 0; V4 to Pad unchanged; 40 nets rerouted; 18 spare gates used | sign-off's frozen check, run 117 |
| Throughput (`bench_in_lines_per_cycle`) | >= 4.0 | 4.000 | testbench `+test=workload` |
| Latency (`bench_latency_cycles`) | <= 15 | 11 | testbench `+test=latency` |
| Uneven and clustered selection | recorded | 4.000 and 4.000 | testbench `+test=uneven`, `+test=clustered` |
| Cells as placed, slice (estimate) | ~23,000 | 24,969 synthesized (`OPEN_BATCHES` = 2), 26,248 placed, 28,502 routed with 321 clock-tree cells and 256 spares | cell counts, run 104 |
| Cells as placed, batch unit (estimate) | ~18,000 | 11,775 synthesized, 16,787 placed, 18,759 routed with 217 clock-tree cells and 176 spares | cell counts, run 105 |
| Cells as placed, top's own (estimate) | ~12,000 | 2,673 synthesized (2,740 with the ECO's RTL), 9,039 placed, 9,932 routed with 126 clock-tree cells and 96 spares | cell counts, run 106 |
| Cells as placed, engine (estimate) | ~122,000 | 114,324 synthesized, 130,818 placed, 142,699 routed with the clock tree and 1,296 spares | cell counts, runs 104 to 106 |
| SRAM macros | 21 | 21 | RTL |
| Starting utilization | slice 52%, batch 53% | slice 51.9% planned, 53.0% placed; batch 48.9% planned (miss) | floorplan check, runs 104 and 105 |
| Outline | near-square, wider along the south edge | 327.2 x 320.1 um | run 106 |
| SLVT share | <= 25% per level | slice 3.5%, batch 17.9%, top 1.2% | own target check, runs 104 to 106 and 117 |
| Static IR drop | 0.8% per partition, 2.2% top | slice 0.46%, batch 0.63%, top 2.02% VDD, 1.87% VSS (estimate: assumed bump map, SRAMs at 2.0 mW) | sign-off, runs 104 to 106 and 117 |
| Channels between partitions | <= 12 um | 10.12 to 10.15 um | own target check, run 106 |
| DRC | none | slice 0, batch 0, top 0, ECO'd top 0 (218 of 1,089 windows) | sign-off, runs 104 to 106 and 117 |
| Coverage, lines and branches | >= 90% | 100%, 100% at every level, base and patched | sign-off, runs 104 to 106 and 115 to 117 |
| Mutants caught, all / control | >= 85% / 70% | top 86.7% / 100% (base and ECO'd), slice 93.3% / 95%, batch 100% / 100% | sign-off, runs 104 to 106 and 115 to 117 |
| Power in the workload run (estimate) | none | slice 31.7 mW, batch 87.2 mW, top 130.4 mW, ECO'd top 130.4 mW with its partitions at fixed figures | sign-off, runs 104 to 106 and 117 |

Cell counts leave out taps (16,399 in the engine) and fill and decap
(287,371). *Placed* is the legal placement before the clock tree, with the
port and repair buffers. *Routed* adds the clock tree, the hold cells (1,601
in each slice, 655 in the batch unit, 159 in the top) and the spare cells
(256, 176 and 96), and equals the sign-off command's `placed_cells`. Synthesis
leaves the batch unit and the top's own logic below their estimates with the
function complete: the batch unit keeps its staging data in the eight
register files and its addresses are made as lines leave, so it holds 2,975
flops where the estimate assumed about 4,500, and the top decodes descriptors
and builds completions in 947 flops. Placement adds the port buffers of the
wide buses (2,751 in the batch unit), and the top's bus repeaters and port
buffers, which bring the placed top to 9,039. `make cell-counts` writes the
table, with the spare cells by level and type.

The same file gives the hold cells by the pins that their chains end at. A
chain starts at a hold cell that no other hold cell drives, and takes the
class of the first pins past it (past a port buffer, where the chain runs
into one): scan input, register D, port, SRAM pin, partition pin or other
logic, or mixed where these differ. Of the engine's 7,218 hold cells (602
um2, against 6,024 and 490 um2 in 1.1) 4,613 end at register D pins, most of
them the slices' return-stream registers, 1,880 at SRAM pins, 432 at other
logic and 293 at scan inputs; none now end at the top's partition pins (579
in 1.1). The file also counts the 579 input port buffers of the batch unit,
and 8 in each slice, that the hold repair sized to hold cells.

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
machine's `signoff` command, which is the project's sign-off, and the four
tools that `tools/README.rst` lists with their versions and steps. Python 3
and GNU make run the rest.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: what CI runs on every landing (bench, mutants and coverage of every level at 889 ps, the design and bench checks of every level at 833 ps, the budget check, the slice flow through global placement with its floorplan check, the equivalence proof of that netlist, and the early sign-off of every level at 833 ps); 11 minutes as `make ci THREADS=4` from a clean build |
| `make synth` | Synthesizes every level |
| `make place` | Runs every level through global placement |
| `make flow` | Runs every level to GDS and writes the partition views |
| `make handoff` | Builds the hand-off package in `build/handoff/`: every level's GDS, LEF, Liberty at three corners, netlist, SPEF, scan chain order and spare cell list, its sign-off reports and resolved SDCs at 833 and 889 ps, the budgets, pin plans and flat timing of both periods, and cell counts, with a checked manifest |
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
| `signoff/` | Sign-off configuration and limits by level, the ECO'd top's configuration, and the pending list |
| `eco/` | The late change as a patch of the RTL, model, cases and testbench, and the script that writes its netlist edits |
| `doc/` | Design specification, interface specification, design review, integration guide, metal-only ECO guide, testbench guide, release notes |
| `runs/` | Table of runs, run records, layout pictures and report excerpts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
