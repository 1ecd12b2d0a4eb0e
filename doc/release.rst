Dammam-SGE release 1.1
======================

Release 1.1 is Dammam-SGE as built by ``make signoff`` from a clean checkout
of commit ec6beca: the top level ``sge_top`` with four select slices
(``sge_slice``) and one batch unit (``sge_batch``) as hardened partitions and
21 SRAM macros, in ASAP7 at 1.125 GHz. The sign-off runs of that build are
runs 76 (``sge_slice``), 77 (``sge_batch``) and 78 (``sge_top``) in the table
of runs, and runs 79 to 81 are ``signoff run signoff/NAME.toml --release`` on
the same layouts. You build the hand-off package with ``make handoff``, and
the integration guide tells you how to use it.

Release 1.1 spends far less on hold repair than release 1.0 (commit 7ca79f3,
runs 47 to 49), which stays buildable from its commit. The RTL, the
testbench, the die outline, every partition outline, the floorplans, the pins
and the power grid are those of 1.0. What changed is the layout flow and the
slice's constraints:

* Hold repair runs as a pass of its own after the setup pass and may use the
  kit's hold cells ``HB1xp67`` to ``HB4xp67`` (RVT), which setup repair and
  sizing may not. It pads only the ends that miss its margin, estimates wires
  from the extraction rules, and keeps off paths with less setup slack than
  the setup uncertainty (36 ps in the slice).
* Each level's hold margin is the largest gap between the flow's hold slack
  after global routing and sign-off's, measured on the 1.0 layouts (run 61),
  plus 3 ps: 9 ps in the slice, 11 ps in the batch unit and 8 ps in the top.
* The scan chains are stitched again after the clock tree, with the flops of
  one clock leaf together, still eight chains per level of the 1.0 lengths.
  The hand-off package carries each level's chain order.
* The slice's inputs from the other partitions and the top have minimum
  delays from their earliest arrivals in flat timing, and flat timing checks
  them. The batch unit keeps 0 (run 67).
* The top retunes its partition clock branches before its hold repair after
  global routing, and the slice's setup repair aims at 30 ps.

The records ``runs/hold_measurement.rst``, ``runs/hold_recovery.rst``,
``runs/scan_leaf_order.rst`` and ``runs/minimum_delays_flat.rst`` give the
measurement and each change with its runs.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - make signoff
     - Release run
     - Open items
   * - ``sge_slice``
     - ``SIGNOFF PASS`` (run 76)
     - ``SIGNOFF PASS`` (run 79)
     - none
   * - ``sge_batch``
     - ``SIGNOFF OPEN`` (run 77)
     - ``SIGNOFF FAIL`` (run 80)
     - ``goals:die_area_um2``, 9,846 um2 against 9,130
   * - ``sge_top``
     - ``SIGNOFF OPEN`` (run 78)
     - ``SIGNOFF FAIL`` (run 81)
     - ``levels:sge_batch``, the batch unit's run is OPEN

The verdicts are those of release 1.0. The release runs apply the release
bars, under which a listed item fails instead of leaving the run open: the
batch unit failed on its outline goal alone and the top on its levels item
alone, and every other check passed in all three, with the figures of runs 76
to 78. The slice is signed off. The batch
unit and the top are not, and the design is not signed off against every
target, because of the batch unit's starting utilization (see Open).

Targets of release 1.1
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0 (runs 47 to 49)
     - Release 1.1 (runs 76 to 78)
   * - Hold cells in the routed engine, at most half of 1.0's
     - 26,582 (2,133 um2)
     - 6,024 (490 um2): slice 1,126, batch unit 763, top 757
   * - Routed cells with the clock tree (``placed_cells``), lower at every
       level
     - slice 31,774, batch unit 21,651, top 11,805, engine 160,552
     - slice 27,727, batch unit 18,745, top 10,511, engine 140,164
   * - Cell area (``cell_area_um2``), lower at every level
     - slice 4,860.5, batch unit 2,810.3, top 1,404.1 um2
     - slice 4,547.0, batch unit 2,539.8, top 1,259.3 um2
   * - Power in the workload run (``power_mw``), no higher at any level, lower
       for the engine (estimate)
     - slice 32.44, batch unit 88.03, top 131.40 mW; engine 223.50 mW
     - slice 31.47, batch unit 87.05, top 130.64 mW; engine 217.89 mW
   * - Setup at SS, 5% OCV, 27 ps uncertainty, within 5 ps of 1.0's or better
     - slice +40.6, batch unit +20.9, top +24.0, flat +22.4 ps
     - slice +40.5, batch unit +41.0, top +43.1, flat +37.3 ps
   * - Hold at SS and FF, both modes
     - slice +7.6, batch unit +18.1, top +11.9, flat +9.9 ps
     - slice +6.7, batch unit +5.8, top +5.5, flat +6.5 ps
   * - Boundary budgets, flat
     - every boundary within its budget
     - every boundary within its budget, but the minimum delays of the lower
       slices' ``rr_*`` and the batch unit's ``wr_ready`` (pending)
   * - SLVT share, at most 25% per level
     - slice 0.8%, batch unit 17.3%, top 1.3%
     - slice 1.6%, batch unit 21.8%, top 1.4%
   * - Static IR drop, 0.8% per partition and 2.2% at the top (estimate)
     - slice 0.37%, batch unit 0.66%, top 2.02% VDD and 1.87% VSS
     - slice 0.32%, batch unit 0.77%, top 2.02% VDD and 1.87% VSS
   * - DRC, channels, keep-out, coverage, mutants
     - all met
     - all met, with the figures of 1.0

The engine's power counts four slices, the batch unit and the top's own
cells. The top's ``power_mw`` holds the partitions as fixed figures of earlier
runs (22.7 mW a slice and 34.9 mW for the batch unit) and its own cells at
this run's activity, 4.94 mW against 5.70 mW in 1.0. The workload run's
activity drives every figure (the testbench's sustained workload, 442.7 to
1,554.0 ns, at the typical corner). The power split by group before and after
is in ``runs/hold_recovery.rst``.

Hold cells are every cell that the hold repair inserted, in chains of the
kit's hold cells and a few buffers. The repair also sized 458 of the batch
unit's input port buffers and 5 of each slice's to hold cells instead of
adding cells. ``make cell-counts`` gives these apart, and every count by level
and class. ``make check-hold-cells`` found no hold cell on a path with less
than 27 ps of setup slack at SS.

Closed
------

Every check of the sign-off command passed at every level in runs 76 to 78,
apart from the two open items above, and every project check of ``make
signoff`` passed (budgets, scan shift through every chain at 100 MHz,
four-state reset, flat timing, clock slew, hold cells against setup, SLVT
share, channels, keep-out and the floorplan of every level). Equivalence of
every level's final netlist with the RTL, the testbench on RTL and netlists,
coverage and mutants are sign-off checks and passed. Throughput is 4.000 lines
a cycle and latency 11 cycles, as in 1.0.

Open
----

The batch unit starts at 48.9% utilization against the requirements' 53%,
so its outline (204.876 x 48.060 um, 9,846 um2) misses the 9,130 um2 goal of
the locked limits, and the top's levels item reads the batch unit's OPEN run.
Six attempts at 53% failed (runs 6 to 8, 39, 43 and 53 to 57), in global
routing over the staging files, in pin access with the files turned, and in
detailed routing at the released height. A count of the nets across the
files (run 53) put about 1,085 nets on a cut where the router counts 866
tracks. The records are in ``runs/``, and ``signoff/pending`` lists the miss
with its cause. Release 1.1 did not take the item up again.

Flat timing lists two minimum delays as pending, both at inputs that the
die's ports reach through the top. The lower slices' return streams reach the
slice up to 15 ps before its mean clock arrival at SS (14 ps at FF), and the
batch unit's ``wr_ready`` 1.3 ps before, where both minimums are 0. The die
ports' minimum delay of 0 counts from the top's mean arrival, and the top now
pads these paths only as far as the partitions' views ask. Their flat hold
slack is 11 ps or more at FF.

Not run
-------

- DRC outside the windows that the sign-off command draws (36 of 168 in the
  slice, 36 of 105 in the batch unit, 218 of 1,089 in the top). Unlike 1.0,
  no further draws were run on these layouts.
- DRC and LVS inside the SRAM macros, which the kit gives as abstracts only.
- Timing at the typical corner in flat timing.
- A scan order that puts leaves in order of their clock arrival, and hold
  repair after the routed layout.

Known weaknesses
----------------

.. list-table::
   :header-rows: 1

   * - Weakness
     - Run
   * - The batch unit's IR drop is 0.77% against its 0.8% share (0.66% in
       1.0), and the top's leaves 0.18% of margin on the assumed bump map.
       The batch unit's SLVT share rose from 17.3% to 21.8% of its cells
       against the 25% limit, with its setup slack from +20.9 to +41.0 ps.
     - 77, 78
   * - Hold slack is smaller than in 1.0 at every level (+5.5 to +6.7 ps at
       FF), since the margins now follow the measured gap to sign-off.
     - 76 to 78
   * - The top's own registers see 28.5 ps of skew at SS (15.5 ps in 1.0),
       and the slices' registers sit up to 13 ps after the top's at FF, more
       than the 10 ps that the port budgets allow for the levels' means.
       Flat timing meets every budget.
     - flat timing of 78
   * - The setup slack of a level moves by up to 9 ps between layouts with
       the same flow estimate (slice runs 47, 68, 74 and 75). The slice's
       setup repair aims at 30 ps for that reason.
     - 68 to 75
   * - Every timing and power figure uses the SRAMs' typical-only views with
       a 10% derate (estimates), and the top's power and IR hold the
       partitions at fixed figures of earlier runs.
     - 76 to 78
   * - The setup pass of the timing repair inserts hold buffers of its own
       (532 of the top's 757 hold cells, after global routing), without the
       kit's hold cells or the hold pass's options.
     - 78
   * - Seven mutants survive the default draws (slice 3, top 4), as in 1.0
       (testbench guide, Mutant survivors).
     - 76, 78
   * - The resolved SDCs are checked in a plain timer with the kit's
       sequential Liberty mended at the clock gates, as in 1.0.
     - ``make handoff``
