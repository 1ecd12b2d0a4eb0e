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

The design is **not signed off**. Both partitions pass the whole sign-off
(`SIGNOFF PASS` for `sge_slice` and `sge_batch`). The top reaches GDS with
the partitions merged and its whole sign-off is OPEN: 26 checks pass (setup
+42.6 ps, hold +8.3 ps, 0 DRC), and four are open. Static IR drop reads
8.1% on VDD and 9.6% on VSS against 2.2%, at the batch unit. Ten port buffers
on `wr_addr` exceed the slew limit. The levels and record checks are open
too. Flat timing meets setup and hold in every mode, but 31 boundary paths
miss their budgets (`runs/sge_top_flat_timing.txt`). `signoff/pending` lists
every open item with its figure and cause. The batch unit routes only at 49%
starting utilization against the 53% target, after three recorded attempts
at 53% (see `runs/`). The RTL is not frozen yet, so the outlines are not
fixed and coverage is not in CI. The layout flow decides which stages to redo from
file dates, not from their contents, so a checkout that touches a script
redoes the stages behind it.

Partition figures come from commit 151a89c and top figures from the commit
that follows it with the top's sign-off; the runs are listed in
`runs/runs.rst`, with sign-off excerpts in `runs/excerpts/`.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, setup at SS, 5% OCV | 889 ps, slack >= 0 | slice +36.1 ps, batch +1.0 ps, top +42.6 ps | sign-off, runs 3, 9, 12 |
| Hold at SS and FF | slack >= 0 | slice +9.4 ps, batch +4.6 ps, top +8.3 ps | sign-off, runs 3, 9, 12 |
| Throughput (`bench_in_lines_per_cycle`) | >= 4.0 | 4.000 | testbench `+test=workload` |
| Latency (`bench_latency_cycles`) | <= 15 | 11 | testbench `+test=latency` |
| Uneven and clustered selection | recorded | 4.000 and 4.000 | testbench `+test=uneven`, `+test=clustered` |
| Cells, slice (estimate) | ~23,000 | 25,002 (synthesis, `OPEN_BATCHES` = 2) | first synthesis of the current RTL |
| Cells, batch unit (estimate) | ~18,000 | 11,838 | first synthesis |
| Cells, top's own (estimate) | ~12,000 | 2,675 | first synthesis |
| Cells, engine (estimate) | ~122,000 | 114,521 (4 x 25,002 + 11,838 + 2,675) | first synthesis |
| SRAM macros | 21 | 21 | RTL |
| Starting utilization | slice 52%, batch 53% | slice 50.4%, batch 49% (miss) | floorplan check, runs 3 and 9 |
| SLVT share | <= 25% per level | slice 2.8%, batch 2.6%, top 0.3% | synthesis |
| Static IR drop | 0.8% per partition, 2.2% top | slice 0.36%, batch 0.58%, top 8.1% VDD, 9.6% VSS (miss) | sign-off |
| Channels between partitions | <= 12 um | 10.07 to 10.11 um | own target check, placed top |
| DRC | none | slice 0, batch 0, top 0 | sign-off |
| Coverage, lines and branches | >= 90% | 100%, 100% | sign-off coverage |
| Mutants caught, all / control | >= 85% / 70% | top 86.7% / 100%, slice 93.3% / 95%, batch 100% / 100% | sign-off mutants, seed 1 |

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
machine's `signoff` command, which is the project's sign-off, and the four
tools that `tools/README.rst` lists with their versions and steps. Python 3
and GNU make run the rest.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: what CI runs on every landing (bench, mutants, the slice flow through global placement with its floorplan check, the equivalence proof of that netlist, and the early sign-off of every level) |
| `make synth` | Synthesizes every level |
| `make place` | Runs every level through global placement |
| `make flow` | Runs every level to GDS and writes the partition views |
| `make handoff` | Collects the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff/` |
| `make signoff` | Rebuilds every level from a clean checkout and runs the sign-off command and the project's own checks |
| `make checks` | The project's own checks (scan shift, four-state reset, flat timing, clock slew, SLVT share, channels, keep-out) |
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
| `doc/` | Design specification, interface specification, design review, integration notes |
| `runs/` | Table of runs, run records, layout pictures and report excerpts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
