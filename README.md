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

Every level passes the whole sign-off: `SIGNOFF PASS` for `sge_slice`
(run 24), `sge_batch` (run 22) and `sge_top` (run 27), the top with the
partitions' GDS merged and its levels check passed. Of the project's own
checks (`make checks`), the scan shift, four-state reset, clock slew, SLVT,
channel, keep-out and budget checks pass. Flat timing meets setup and hold in
every mode at SS and FF, but two boundary budgets are missed by 2 and 3 ps, so
the design is **not signed off** yet (see below and `signoff/pending`).

The RTL is frozen at commit b7da950, and the outlines are fixed from its
synthesis: slice 138.456 x 115.830 um, batch unit 204.876 x 48.060 um, die
327.168 x 320.064 um (design specification, RTL freeze). The figures below
come from runs of the layout scripts and RTL of commit 97f082c, listed in
`runs/runs.rst` with sign-off excerpts in `runs/excerpts/`. The commits after
it set the top's sign-off settings to those runs' figures and change only
documents and CI.

Open or not done:

- The batch unit starts at 49% utilization against the 53% target, after
  three recorded attempts at 53% failed global routing (`runs/`).
- Flat timing: the return streams to the upper slices take 198 ps of the
  top's share against the 195 ps that the budgets carry, so `u_slice2` and
  `u_slice3` miss their `rr_*` budgets by 3 and 2 ps at SS, in both modes.
  The flat paths themselves have 80 ps of setup slack. The cause is the clock
  balance: flat timing puts the top's registers 13 to 18 ps after the
  partitions', against the 10 ps that the budgets allow, so the boundaries
  with the least margin take turns to miss between top runs (runs 28 and 29
  tried and were not kept; see `runs/budgets_flat.rst`).
- The top's DRC ran on 218 of the die's 1,089 windows, as the sign-off
  command samples them at this size; the other windows were not checked.
- `make signoff` from a clean checkout was not run end to end. Each level
  was rebuilt by the flow from the committed scripts and signed off in turn,
  and CI ran in a clean clone with an empty HOME.
- The layout flow decides which stages to redo from file dates, not from
  their contents. A partition's rebuilt GDS differs from the signed-off one
  in its time stamp alone, which the sign-off's levels check sees as a new
  file.
- The IR figure of the top rests on the bump map that the specification
  assumes, and the SRAM power on typical-only views (estimates).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, setup at SS, 5% OCV | 889 ps, slack >= 0 | slice +36.2 ps, batch +5.6 ps, top +37.6 ps, flat +46.4 ps | sign-off, runs 24, 22, 27; flat timing |
| Hold at SS and FF | slack >= 0 | slice +3.7 ps, batch +17.2 ps, top +10.5 ps, flat +8.9 ps | sign-off, runs 24, 22, 27; flat timing |
| Boundary budgets, flat | each path within its budget | every boundary but the upper slices' `rr_*` (-3 and -2 ps); listing in `runs/sge_top_flat_timing.txt` | `make checks`, flat timing |
| Throughput (`bench_in_lines_per_cycle`) | >= 4.0 | 4.000 | testbench `+test=workload` |
| Latency (`bench_latency_cycles`) | <= 15 | 11 | testbench `+test=latency` |
| Uneven and clustered selection | recorded | 4.000 and 4.000 | testbench `+test=uneven`, `+test=clustered` |
| Cells, slice (estimate) | ~23,000 | 25,002 (synthesis, `OPEN_BATCHES` = 2) | synthesis of the frozen RTL |
| Cells, batch unit (estimate) | ~18,000 | 11,805 | synthesis |
| Cells, top's own (estimate) | ~12,000 | 2,675 | synthesis |
| Cells, engine (estimate) | ~122,000 | 114,488 (4 x 25,002 + 11,805 + 2,675) | synthesis |
| SRAM macros | 21 | 21 | RTL |
| Starting utilization | slice 52%, batch 53% | slice 51.9% planned, 52.8% placed; batch 48.9% planned (miss) | floorplan check, runs 24 and 22 |
| Outline | near-square, wider along the south edge | 327.2 x 320.1 um | run 27 |
| SLVT share | <= 25% per level | slice 1.2%, batch 13.5%, top 1.6% | own target check, final netlists |
| Static IR drop | 0.8% per partition, 2.2% top | slice 0.37%, batch 0.59%, top 2.02% VDD, 1.87% VSS (estimate: assumed bump map, SRAMs at 2.0 mW) | sign-off |
| Channels between partitions | <= 12 um | 10.12 to 10.15 um | own target check |
| DRC | none | slice 0, batch 0, top 0 (218 of 1,089 windows) | sign-off |
| Coverage, lines and branches | >= 90% | 100%, 100% at every level | sign-off coverage |
| Mutants caught, all / control | >= 85% / 70% | top 86.7% / 100%, slice 93.3% / 95%, batch 100% / 95% | sign-off mutants |

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), the
machine's `signoff` command, which is the project's sign-off, and the four
tools that `tools/README.rst` lists with their versions and steps. Python 3
and GNU make run the rest.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: what CI runs on every landing (bench, mutants and coverage of every level, the budget check, the slice flow through global placement with its floorplan check, the equivalence proof of that netlist, and the early sign-off of every level); 9 minutes in a clean clone |
| `make synth` | Synthesizes every level |
| `make place` | Runs every level through global placement |
| `make flow` | Runs every level to GDS and writes the partition views |
| `make handoff` | Collects the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff/` |
| `make signoff` | Rebuilds every level from a clean checkout and runs the sign-off command and the project's own checks |
| `make checks` | The project's own checks (port budgets, scan shift, four-state reset, flat timing with each level's clock skew and insertion delay, clock slew, SLVT share, channels, keep-out) |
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
