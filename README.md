# Dammam-SGE

Dammam-SGE is the sparse-vector gather-compaction engine of a DDR5 RDIMM
buffer chip. It takes four streams of 64-byte lines from the DRAM
controller, keeps the 32-bit elements that a per-line 16-bit mask selects,
packs them into dense 64-byte lines and writes them back through one write
port. It is built in ASAP7 at 1.125 GHz (889 ps) as a top level, `sge_top`,
with four select slices (`sge_slice`) and one batch unit (`sge_batch`) as
hardened partitions, and 21 SRAM macros.

![Top-level layout](runs/sge_top_layout.png)

## Status

`make signoff` from a clean build of commit c0817a1 rebuilt every level to
GDS and gave `SIGNOFF PASS` for `sge_slice` (run 40), `sge_batch` (run 41)
and `sge_top` (run 42), the top with the partitions' GDS merged and its levels
check passed. Every project check of that run passed (`make checks`: port
budgets, scan shift, four-state reset, flat timing with every boundary in its
budget, clock slew, SLVT, channels, keep-out and the floorplan of every
level), with the one listed miss below. The run repeated the figures of the
earlier clean build of commit dc9b98e (runs 33, 34 and 38) exactly. The
batch unit rebuilt alone in a scratch checkout gave the same GDS, DEF,
netlist and SPEF as the signed-off one, so the top's levels check accepts a
rebuilt partition.

One target of the requirements is missed and listed in `signoff/pending`, so
the design is **not signed off** against every target: the batch unit starts
at 48.9% utilization against 53%. Three recorded attempts at 53% failed
global routing, and so did the frozen netlist at 53% (run 39, 41,817 tracks
over). Every other limit in the table below is met. The cell counts are the
requirements' estimates, and the batch unit (11,775) and the top's own logic
(2,673) come out well below theirs with the logic that their function needs.

The RTL is frozen at commit b7da950, and the outlines are fixed from its
synthesis: slice 138.456 x 115.830 um, batch unit 204.876 x 48.060 um, die
327.168 x 320.064 um (design specification, RTL freeze). The figures below
come from the `make signoff` run of commit c0817a1, listed in
`runs/runs.rst` with sign-off excerpts in `runs/excerpts/` and flat timing in
`runs/sge_top_flat_timing.txt`. The commits after it change only the README
and the run records.

Open, unchecked or weak:

- The batch unit's starting utilization, as above.
- DRC ran on a sample of windows, as the sign-off command draws them: 36 of
  168 in the slice, 36 of 105 in the batch unit and 218 of 1,089 in the top.
  Four more draws on each layout passed too (`--only drc --seed 2` and
  `--seed 3` on runs 33, 34 and 38, whose figures runs 40 to 42 repeat, and
  `--seed 4` and `--seed 5` on runs 40 to 42). How far the draws overlap was
  not counted, and the windows outside them were not checked.
- The IR figure of the top rests on the bump map that the specification
  assumes, and the SRAM power on typical-only views (estimates). The top's
  IR margin is 0.18%.
- Flat timing leaves 4 ps on the slices' `wq_ready` budget and 9 ps on the
  batch unit's `wr_ready`; the top's share of a boundary moves by about 10 ps
  between top runs.
- The partitions record their clock insertion with the layout flow's
  parasitics. With the sign-off parasitics the slices' registers sit up to
  4 ps after the top's at SS and up to 9 ps at FF, inside the 10 ps that the
  budgets allow.
- The top's global routing ends with two edges over capacity on the M7 buses,
  which detailed routing clears; it failed outright before the supply grid was
  thinned in the bus runs (`runs/sge_top_bus_runs.rst`).
- Seven mutants survive the sign-off command's default draws (slice 3, top
  4). None can be shown at the engine's ports by inputs that the
  specification allows: two need a reset shorter than its minimum, and the
  rest change only values that no output uses or that the specification
  leaves free (testbench guide, Mutant survivors). One of them exists
  because the slot fields keep two bits with two open batches, so bit 1 of
  every slot is always 0.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, setup at SS, 5% OCV | 889 ps, slack >= 0 | slice +40.6 ps, batch +20.9 ps, top +24.0 ps, flat +22.4 ps | sign-off, runs 40, 41, 42; flat timing |
| Hold at SS and FF | slack >= 0 | slice +7.6 ps, batch +18.1 ps, top +11.9 ps, flat +9.9 ps | sign-off, runs 40, 41, 42; flat timing |
| Boundary budgets, flat | each path within its budget | every boundary met, least margin 4 ps (`u_slice1` `wq_ready`); listing in `runs/sge_top_flat_timing.txt` | `make checks`, flat timing |
| Throughput (`bench_in_lines_per_cycle`) | >= 4.0 | 4.000 | testbench `+test=workload` |
| Latency (`bench_latency_cycles`) | <= 15 | 11 | testbench `+test=latency` |
| Uneven and clustered selection | recorded | 4.000 and 4.000 | testbench `+test=uneven`, `+test=clustered` |
| Cells, slice (estimate) | ~23,000 | 24,969 (synthesis, `OPEN_BATCHES` = 2) | synthesis of the frozen RTL |
| Cells, batch unit (estimate) | ~18,000 | 11,775 | synthesis |
| Cells, top's own (estimate) | ~12,000 | 2,673 | synthesis |
| Cells, engine (estimate) | ~122,000 | 114,324 (4 x 24,969 + 11,775 + 2,673) | synthesis |
| SRAM macros | 21 | 21 | RTL |
| Starting utilization | slice 52%, batch 53% | slice 51.9% planned, 52.8% placed; batch 48.9% planned (miss) | floorplan check, runs 40 and 41 |
| Outline | near-square, wider along the south edge | 327.2 x 320.1 um | run 42 |
| SLVT share | <= 25% per level | slice 0.8%, batch 17.3%, top 1.3% | own target check, final netlists |
| Static IR drop | 0.8% per partition, 2.2% top | slice 0.37%, batch 0.66%, top 2.02% VDD, 1.87% VSS (estimate: assumed bump map, SRAMs at 2.0 mW) | sign-off |
| Channels between partitions | <= 12 um | 10.12 to 10.15 um | own target check |
| DRC | none | slice 0, batch 0, top 0 (218 of 1,089 windows) | sign-off |
| Coverage, lines and branches | >= 90% | 100%, 100% at every level | sign-off coverage |
| Mutants caught, all / control | >= 85% / 70% | top 86.7% / 100%, slice 93.3% / 95%, batch 100% / 100% | sign-off mutants |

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
| `make handoff` | Collects the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff/` |
| `make signoff` | Rebuilds every level from a clean checkout and runs the sign-off command and the project's own checks |
| `make checks` | The project's own checks (port budgets, scan shift, four-state reset, flat timing with each level's clock skew and insertion delay, clock slew, SLVT share, channels, keep-out, floorplan of every level) |
| `make layout-pictures` | Draws the layout pictures of `runs/` from the finished levels |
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
| `doc/` | Design specification, interface specification, design review, integration notes, testbench guide |
| `runs/` | Table of runs, run records, layout pictures and report excerpts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
