Dammam-SGE release notes
========================

Release 2.2
-----------

Release 2.2 mends three faults of release 2.1 and is laid out and signed off
again: a line that arrives in the cycle before its credit pulse took that
credit, four-line gathers ran at 1.4 lines a cycle at the stated
credit-to-line delay, and no sign-off mode timed ``scan_en``. The slice's RTL
and every level's constraints changed, every level was laid out again at
833 ps, and the one layout is signed off under the speed grade's
configurations (``signoff/sge_*_1200.toml``) and the requirements' own
(``signoff/sge_*.toml``, 889 ps). It is built by ``make signoff`` from a clean
checkout of commit 9ca26a6, whose six sign-off runs are runs 183 to 188 in the
table of runs, and the release 2.2 run record gives their figures and the
faults' tests before and after. The die, outlines, pins, macro places, port
budgets, minimum delays, clock distribution and limits are release 2.1's.
Releases 2.1 (commit 5099635, built from 1da19cc), 2.0 (4cd2244), 1.2
(ddc8434), 1.1 (ec6beca) and 1.0 (7ca79f3) stay buildable from their commits.

What changed
~~~~~~~~~~~~

* The slice judges an arriving line, and the line-without-credit error,
  against the credits whose pulses have reached ``rr_credit`` (the pulses sent
  less the lines that used one), so a line in the cycle before a pulse is a
  line without a credit (Dammam-SGE interface specification, Return streams).
  The 64-credit limit stays on the grants.
* The slice's work queue holds 32 work items, not 8, so that 64 credits cover
  a 57-cycle credit-to-line delay at one line a cycle on a stream whose
  gathers are three lines long or longer. Four-line gathers on the four
  streams now run at 4.000 lines a cycle at that delay (1.431 before). The
  slice grows by 589 flops and 2,413 synthesized cells on its frozen outline.
* The shift mode leaves ``scan_en`` free, so sign-off and flat timing time it
  into every scan flop and clock gate at 10 ns against its shift budgets. The
  integration guide gives the time that ``scan_en`` must settle before a
  clock edge. The flow's own ``scan_en`` delays follow the current budgets
  (392 ps in the slice, 313 ps in the batch unit), the budget check holds
  them, and the top's flow times ``scan_en`` at 225 ps, so that its tree is
  built within its share of each partition's budget.
* The testbench's errors run sends lines one and three cycles ahead of a
  credit pulse, and its clustered run measures four-line gathers at a 57-cycle
  credit-to-line delay (``bench_short_gather_lines_per_cycle``, held to 4.0).
  Both fail on release 2.1's RTL.
* The interface specification states seven rules that a reader had to guess:
  line addresses wrap at 2^34, one slice's full lines of a batch take
  ascending addresses, each of the two slice errors sends one record, the
  cycle from which code 7 applies, when a credit is outstanding, what a line
  does at the end of a reset, and the rate of a run of base sets and opens.
* The top's sign-off lists the reset port's crossing in shift as well, since
  the shift mode's crossing search now covers the functional paths.
* The top settings hold the partitions at 2.2's power (24.0 and 36.1 mW at
  833 ps, 22.8 and 35.0 mW at 889 ps).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - 833 ps (speed grade)
     - 889 ps (requirements)
     - Setup / hold at SS / FF (ps), 833 and 889 ps
   * - ``sge_slice``
     - ``SIGNOFF PASS`` (run 183)
     - ``SIGNOFF PASS`` (run 185)
     - +34.0 / +3.7, +69.0 / +3.7
   * - ``sge_batch``
     - ``SIGNOFF OPEN`` (run 184), goals
     - ``SIGNOFF OPEN`` (run 186), goals
     - +39.1 / +13.1, +67.1 / +13.1
   * - ``sge_top``
     - ``SIGNOFF OPEN`` (run 187), levels
     - ``SIGNOFF OPEN`` (run 188), levels
     - +18.2 / +6.2, +74.2 / +6.2
   * - Flat timing
     - every boundary within budget
     - every boundary within budget
     - +25.7 / +4.2, +81.7 / +4.2

The verdicts are release 2.1's: the batch unit's only open item is its
outline goal, and the top's only open item is its levels check, which reads
the batch unit's OPEN runs. Hold is met at SS and FF in both modes. A first
``make signoff`` of commit aaf6d68 gave the same partition verdicts and was
stopped in the top's run at 833 ps, whose crossings check failed on the reset
port in shift (runs 178 to 182).

Release runs
~~~~~~~~~~~~

After ``make signoff``, the release runs of the sign-off command
(``--release``, each into a folder of its own) on the same build gave:

* ``sge_slice_1200``: ``SIGNOFF PASS``.
* ``sge_slice``: ``SIGNOFF PASS``.
* ``sge_batch_1200``: ``SIGNOFF FAIL`` on the outline goal alone, which a
  release run does not accept as listed.
* ``sge_batch``: ``SIGNOFF FAIL`` on the outline goal alone.

The top's two release runs were not made on this build. Their levels check
reads the batch unit's OPEN runs, on which both failed in release 2.1.

Targets of the release
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Release 2.1
     - Release 2.2
   * - A line one cycle ahead of its credit pulse gives code 2 (errors run)
     - code 1 record, ``BENCH FAIL``
     - code 2 record, ``BENCH PASS``
   * - Four-line gathers at a 57-cycle delay, four lines a cycle
     - 1.431 lines a cycle
     - 4.000 lines a cycle
   * - ``scan_en`` timed in shift against its budget, flat
     - not timed in any mode
     - every partition's ``scan_en`` within its budget, by 25 to 71 ps at SS
   * - Setup at SS, 833 ps (slice, batch unit, top, flat)
     - +35.8, +42.8, +57.9, +57.1 ps
     - +34.0, +39.1, +18.2, +25.7 ps
   * - Late-arrival skew in each level, at most 20 ps (flat, SS)
     - slices 16.7, top 18.9, batch unit 33.4 ps
     - slices 12.9, top 16.0, batch unit 20.7 ps
   * - Levels' means within 10 ps, SS and FF
     - 6.6 and 10.7 ps
     - 13.7 and 9.6 ps
   * - Hold cells in the engine
     - 5,669
     - 5,508
   * - Top power, 833 and 889 ps
     - 132.9 and 127.1 mW
     - 137.7 and 131.5 mW
   * - Top IR drop, 833 and 889 ps
     - 2.10% and 2.04%
     - 2.09% and 2.02%

Latency (11 cycles), throughput (4.000 lines a cycle), coverage (100%),
mutants (slice 93.3% / 95%, batch unit 100% / 100%, top 86.7% / 100%), DRC,
LVS, channels and keep-out are as in release 2.1. The slice synthesizes to
27,338 cells (24,925) and the engine to 124,042 (114,488). The top's global
route ended with no gcell edge over capacity before detailed routing.

Closed
~~~~~~

Every check of the sign-off command passed in all six runs but the batch
unit's outline goal and the top's levels check. The project's own checks
passed at both periods: port budgets (with the flow's ``scan_en`` delays),
scan shift through every chain, four-state reset, flat timing with every
boundary within its budget and every input's earliest arrival above its
minimum delay, ``scan_en`` in shift among them, the hold-cell check, SLVT
share, channels, keep-out, the floorplan of every level (but the batch unit's
listed utilization) and the partition power. ``make handoff`` of the release
build passed its check on 96 items with its six bad-input cases, and every
resolved SDC timed within 1 ps of the project's. CI passed in a clean clone
with an empty HOME at commit 9ca26a6 (12 steps in 9 minutes).

Open
~~~~

The batch unit starts at 48.9% utilization against the requirements' 53%, and
its outline misses the locked goal of 9,130 um2 (9,846 um2). The pending list
names this at both clocks, and the top's levels check at both clocks.

Not run
~~~~~~~

* The top's release runs (``--release``) on this build.
* DRC on every window: the sign-off command ran its deck on sampled windows.
* The hold correlation and clock measurements of release 2.1 (``make
  hold-correlation``, ``make clock-leaves``, ``make clock-power``) on this
  build.

Known weaknesses
~~~~~~~~~~~~~~~~

* Setup at the top at 833 ps is +18.2 ps (+57.9 ps in 2.1; flat +25.7 ps),
  on ``cpl_ready`` into the completion logic. The top's setup repair after
  global routing stops at a return-stream path into ``u_slice2``, bound by
  its M7 route, that its 40 ps margin cannot reach, and leaves the
  completion port's paths where they are. A trial with the repair told to go
  on past that end (run 177) came out 6 ps worse in the flow.
* The levels' means lie 13.7 ps apart at SS (6.6 ps in 2.1; ``u_slice1`` at
  303.0 ps, the top's own registers at 316.8 ps) and the batch unit's late
  arrivals spread 20.7 ps, two clock aims of release 2.1. The top's branches
  were not balanced again for the new slice.
* The top's synthesis reads the partitions' timing views when they exist. A
  build that lays out the partitions before it synthesizes the top (as the
  trials of runs 175 to 177 did) gives a top of 3,000 cells, and ``make
  signoff`` from a clean build one of 3,008, so a trial's top is not the
  released one.
* The hold-cell check finds hold cells by their master (the ``HB`` delay
  cells), so the engine's 782 hold cells that are buffers (``BUFx2`` and
  ``BUFx4``, 768 of them in the slices) are not held to its 27 ps rule.
* The top's flow-only ``scan_en`` delay rests on the partitions' views of this
  layout: a new partition layout whose own ``scan_en`` paths are slower leaves
  the top's tree less room, which flat timing would show.
* The top's IR figure rests on the assumed bump map, and the SRAMs' power and
  timing on typical-only views (estimates).

History
-------

Release 2.1
~~~~~~~~~~~

Release 2.1 is release 2.0's engine with its clock trees balanced again and
its hold repair fitted to sign-off: the same RTL, die, outlines, macro places,
pins, modes, limits and port budgets at both clocks, every level laid out again
at 833 ps, and one layout signed off under the speed grade's configurations
(``signoff/sge_*_1200.toml``) and the requirements' own (``signoff/sge_*.toml``,
889 ps). It is built by ``make signoff`` from a clean checkout of commit
1da19cc, whose six sign-off runs are runs 167 to 172 in the table of runs, and
the release 2.1 run record gives their figures. You build the hand-off package
with ``make handoff``. Releases 2.0 (commit 4cd2244, built from 7d22633), 1.2
(ddc8434), 1.1 (ec6beca) and 1.0 (7ca79f3) stay buildable from their commits.

What changed
^^^^^^^^^^^^

* Every partition clock gate is sized to SLVT ``ICGx4`` before the tree is
  built. The RTL's RVT ``ICGx1`` gave its branch a 40 to 55 ps edge, and the
  slice's gated registers arrived up to 20 ps after its ungated ones. The
  slice's late arrivals now spread 16.7 ps (29.9 ps in 2.0), and the
  partitions' insertion fell by about 40 ps.
* The top's own registers are fed through a branch of the same ``BUFx24``
  stages as the partitions', out along the west strip and back, in place of
  delay buffers at the port (Dammam-SGE design specification, Clock and
  reset). The levels' means now lie 6.6 ps apart at SS (17.6 ps in 2.0).
* Hold repair estimates with the extraction rules' capacitance scaled by
  layer to sign-off's extraction, and each level's hold margin is the gap that
  remains plus the largest growth of that gap between layouts: 10 ps in the
  slice, 15 ps in the batch unit and 7 ps at the top (12, 11 and 8 before).
  Setup repair keeps the platform's wire values, since the fit made them
  optimistic.
* The top repairs setup to 40 ps, release 2.0's 34.3 ps plus 5 ps. Repaired to
  0 ps, the first ``make signoff`` of 2.1 read +32.8 ps at the top (run 165).
* The top settings hold the partitions at 2.1's power (22.8 and 36.3 mW at
  833 ps, 21.7 and 35.2 mW at 889 ps).
* New measurement scripts run on any build: ``make hold-correlation`` (the
  flow's hold estimate against sign-off's, by class and layer, with the
  hold cells by class and cause), ``make clock-leaves`` (clock arrivals by
  clock gate and leaf at the tree stage, after global routing and at
  sign-off) and ``make clock-power`` (the clock network's share of sign-off's
  power). The hand-off manifest names each sign-off run, and its SPEF items
  say that the kit's one set of RC rules makes SS, TT and FF one extraction.

Verdicts
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Level
     - 833 ps (speed grade)
     - 889 ps (requirements)
     - Setup / hold at SS / FF (ps), 833 and 889 ps
   * - ``sge_slice``
     - ``SIGNOFF PASS`` (run 167)
     - ``SIGNOFF PASS`` (run 169)
     - +35.8 / +4.9, +68.8 / +4.9
   * - ``sge_batch``
     - ``SIGNOFF OPEN`` (run 168), goals
     - ``SIGNOFF OPEN`` (run 170), goals
     - +42.8 / +11.8, +70.8 / +11.8
   * - ``sge_top``
     - ``SIGNOFF OPEN`` (run 171), levels
     - ``SIGNOFF OPEN`` (run 172), levels
     - +57.9 / +5.0, +113.9 / +5.0
   * - Flat timing
     - every boundary within budget
     - every boundary within budget
     - +57.1 / +7.1, +113.1 / +7.1

The verdicts are release 2.0's: the batch unit's only open item is its
outline goal, and the top's only open item is its levels check, which reads
the batch unit's OPEN runs. Setup is above release 2.0's at every level and
flat at both clocks, and hold is met at SS and FF in both modes.

Release runs
^^^^^^^^^^^^

After ``make signoff``, the release runs of the sign-off command
(``--release``, each into a folder of its own) on the same build gave:

* ``sge_slice_1200``: ``SIGNOFF PASS``.
* ``sge_slice``: ``SIGNOFF PASS``.
* ``sge_top_1200``: ``SIGNOFF FAIL`` on the levels check alone, which reads the batch unit's OPEN run.
* ``sge_top``: ``SIGNOFF FAIL`` on the levels check alone.
* ``sge_batch_1200``: ``SIGNOFF FAIL`` on the outline goal alone, which a release run does not accept as listed.
* ``sge_batch``: ``SIGNOFF FAIL`` on the outline goal alone.

All six release runs were made, the top's at 889 ps among them, which release
2.0 had not run.

Targets of the release
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - Release 2.0
     - Release 2.1
   * - Late-arrival skew in each level, at most 20 ps (flat, SS)
     - 12.1 (top) to 29.9 ps
     - slices 16.7, top 18.9, batch unit 33.4 ps: missed in the batch unit
   * - Levels' means within 10 ps, SS and FF
     - 17.6 and 10.9 ps
     - 6.6 and 10.7 ps: missed at FF by 0.7 ps
   * - Mean insertion at most 350 ps (SS)
     - 332.0 to 349.6 ps
     - 309.4 to 316.0 ps
   * - Early to late (recorded)
     - 60.7 to 82.0 ps
     - 58.8 to 78.1 ps
   * - Hold cells at most 6,480; outside the return streams below 2.0's
     - 6,480; 2,304
     - 5,669; 1,513
   * - No hold cell on a path under 27 ps of setup slack
     - 18 at 833 ps
     - none at either clock
   * - Top power at most 2.0's
     - 133.1 and 127.6 mW
     - 132.9 and 127.1 mW
   * - Clock network power (slice, batch unit, top), 833 ps
     - 3.11, 2.39, 0.77 mW
     - 3.08, 2.24, 0.85 mW
   * - Clock network power, 889 ps
     - 2.92, 2.24, 0.72 mW
     - 2.89, 2.10, 0.80 mW
   * - Top IR drop, 833 and 889 ps
     - 2.11% and 2.05%
     - 2.10% and 2.04%

Latency (11 cycles), throughput (4.000 lines a cycle), the bench, coverage
(100%), mutants (slice 93.3% / 95%, batch unit 100% / 100%, top 86.7% /
100%), synthesized cells (24,925, 11,778 and 3,010), spares (1,296), DRC,
LVS, channels and keep-out are as in release 2.0. The top's global route
ended with no gcell edge over capacity before detailed routing. The engine's
clock network takes 15.4 mW at 833 ps, against 15.6 mW in 2.0: the partitions'
trees draw less, and the top's own branch adds about 0.08 mW.

Hold margins on the new layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On 2.1's layouts, sign-off's hold slack at FF fell at most 3.2 ps below the
flow's fitted estimate in the slice (191 endpoints inside its 10 ps margin),
1.7 ps in the batch unit (4 inside 15 ps) and 3.2 ps at the top (13 inside
7 ps), the same in func and shift. At SS no endpoint lies inside a margin.
Every gap lies inside its margin. The top's grew from 0.5 ps on 2.0's layout
to 3.2 ps, within the 6 ps that its margin allows for growth.

Missed targets
^^^^^^^^^^^^^^

* The batch unit's late-arrival skew: 33.4 ps in flat timing against 20 ps
  (29.7 ps in 2.0). Its two wide gated branches (546 registers over 198 um and
  512 over 130 um) arrive 13 to 24 ps later at sign-off than the tree stage's
  estimate, on which the tree builder balances them. Five attempts in the
  batch unit (runs 147 and 152 to 156: the builder's own repair judged by slack
  and by skew, the gates moved to their registers, a tighter bound, delay
  buffers on the early leaves, copied gates) came out at 28.2 to 33.9 ps or
  made no change, and the best trial reached 26.6 ps (run 146). The clock
  balance record gives them.
* The levels' means at FF: 10.7 ps apart against 10 ps. ``u_slice1``, the
  farthest slice, whose branch carries the most wire, came out 7.5 ps after
  the top's own registers at FF on the global routes (3.2 ps before them at
  SS), and 10.7 ps after ``u_slice2`` in flat timing. At SS the means lie
  6.6 ps apart. Branch stages 80 um apart in place of 160 um (run 150) and
  delay buffers of one threshold (run 157) did not take the swing out, and
  the top's own branch (kept) brought it from 30 to about 11 ps.
* The batch unit's outline goal, as in every release.

Closed
^^^^^^

Every check of the sign-off command passed in all six runs but the batch
unit's outline goal and the top's levels check. The project's own checks
passed at both periods: port budgets, scan shift through every chain,
four-state reset, flat timing with every boundary within its budget and every
input's earliest arrival above its minimum delay, the hold-cell check, SLVT
share, channels, keep-out, the floorplan of every level (but the batch unit's
listed utilization) and the partition power. The hold-cell check's pending
row is closed. CI passed in a clean clone with an empty HOME at commits 1da19cc
(12 steps in 11 minutes) and 598f243 (12 minutes, beside a release run).

Open
^^^^

The batch unit starts at 48.9% utilization against the requirements' 53%, and
its outline misses the locked goal of 9,130 um2 (9,846 um2). The pending list
names this at both clocks, and the top's levels check at both clocks.

Not run
^^^^^^^

* DRC on every window: the sign-off command ran its deck on sampled windows.
* The clock leaf measurement at FF and in shift mode (SS in func only).

Known weaknesses
^^^^^^^^^^^^^^^^

* The batch unit's tree depends on its placement: its spread moved between
  26.6 and 33.9 ps over the trials with no change to its tree settings.
* The top's power at 833 ps is 0.2 mW under 2.0's 133.1 mW, a narrow
  margin for any later change.
* The flow's estimate remains optimistic for setup in the batch unit (up to
  36 ps on single endpoints), which its 30 ps setup repair margin covers.
* The top's IR figure rests on the assumed bump map, and the SRAMs' power and
  timing on typical-only views (estimates).

Release 2.0
~~~~~~~~~~~

Release 2.0 is Dammam-SGE at the 1.2 GHz speed grade: every level is laid out
once at 833 ps on release 1.2's die, with descriptor error 7 in the RTL, and
that one layout is signed off under the speed grade's configurations
(``signoff/sge_*_1200.toml``, 833 ps) and under the requirements' own
(``signoff/sge_*.toml``, 889 ps). It is built by ``make signoff`` from a clean
checkout of commit 7d22633, whose six sign-off runs are runs 140 to 145 in the
table of runs, and the release 2.0 run record gives their figures. You build the
hand-off package with ``make handoff``, and the integration guide tells you how
to use it. Releases 1.2 (commit ddc8434), 1.1 (ec6beca) and 1.0 (7ca79f3) stay
buildable from their commits.

What changed
^^^^^^^^^^^^

* Descriptor error 7 is in the RTL of the decoder and the completion logic,
  with the model, case generator, cases and testbench of release 1.2's patch
  (Dammam-SGE interface specification, Error codes). The patch, its edit
  script, the ECO'd top and its sign-off setting left main, and commit ddc8434
  keeps them. The metal-only ECO stage and its guide stay for the next late
  change.
* The functional period is a parameter. Every SDC reads it from
  ``SGE_PERIOD``, the partition SDCs hold one port budget for each period, and
  ``constraints/budgets.py`` derives both sets from the floorplan with one set
  of clock estimates and minimum delays. The speed grade's design files pass
  833 ps to every testbench run, and each top setting reads its partitions'
  runs and power at its own clock.
* The clock distribution is designed for a lower insertion: SLVT clock
  buffers, partition trees with leaves of 64 registers and a 20 ps skew bound,
  and root and branch stages of ``BUFx24`` in the top, balanced at SS and FF
  alike (Dammam-SGE design specification, Clock and reset, and the clock
  distribution record). Every level's registers now sit 332 to 350 ps after
  the clock port at SS, against about 445 ps in release 1.2.
* The top registers the descriptor port in a stage of its own before the
  descriptor queue, which now holds three entries, so that no path from
  ``dsc_valid`` or ``dsc_data`` reaches a clock-gate enable. This costs 141
  flops and one cycle of descriptor latency, outside the 15-cycle line latency.
* The budgets give the batch unit's input mux and grant 280 ps, capture
  ``bc_ready`` in the top as a clock-gate enable, and take the top's measured
  route delays and the new clock estimates (40 ps of clock allowance on every
  boundary). Every partition input's minimum delay follows one rule from flat
  timing of the new layouts, the batch unit's inputs too, and the ``wr_ready``
  row left the pending list.
* The top's global routing holds back no track on M7 and 15% below it, and
  its clock nets may use M4 to M7, so global routing ends with no gcell edge
  over capacity before detailed routing. The slice repairs hold to 12 ps.
* Flat timing, clock slew and the hold-cell check run at both periods, flat
  timing lists the worst path of each path class, a check compares each top
  setting's partition power with the partitions' runs, and CI runs the design
  and bench checks at both clocks.

Verdicts
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Level
     - 833 ps (speed grade)
     - 889 ps (requirements)
     - Setup / hold at SS / FF (ps), 833 and 889 ps
   * - ``sge_slice``
     - ``SIGNOFF PASS`` (run 140)
     - ``SIGNOFF PASS`` (run 142)
     - +23.7 / +1.0, +62.6 / +1.0
   * - ``sge_batch``
     - ``SIGNOFF OPEN`` (run 141), goals
     - ``SIGNOFF OPEN`` (run 143), goals
     - +18.4 / +5.8, +46.4 / +5.8
   * - ``sge_top``
     - ``SIGNOFF OPEN`` (run 144), levels
     - ``SIGNOFF OPEN`` (run 145), levels
     - +34.3 / +7.3, +90.3 / +7.3
   * - Flat timing
     - every boundary within budget
     - every boundary within budget
     - +35.6 / +5.9, +91.6 / +5.9

The batch unit's only open item is its outline goal, the same at both clocks
because the layout is the same, and the top's only open item is its levels
check, which reads the batch unit's OPEN runs.

Release runs
^^^^^^^^^^^^

After ``make signoff``, the release runs of the sign-off command
(``--release``, each into a folder of its own) gave:

* ``sge_slice_1200``: ``SIGNOFF PASS``.
* ``sge_batch_1200``: ``SIGNOFF FAIL`` on the outline goal alone, which a release run does not accept as listed.
* ``sge_top_1200``: ``SIGNOFF FAIL`` on the levels check alone, which reads the batch unit's OPEN run.
* ``sge_slice``: ``SIGNOFF PASS``.
* ``sge_batch``: ``SIGNOFF FAIL`` on the outline goal alone.
* ``sge_top``: not run, for lack of time before the landing.

Missed targets
^^^^^^^^^^^^^^

* The clock distribution's aims: every level's mean insertion at SS is at most
  350 ps (332.0 to 349.6 ps), but the levels' means lie 17.6 ps apart against 10 ps,
  and the late-arrival skew inside a partition is 29.6 to 29.9 ps in flat timing
  against 20 ps. The balance counts FF as fully as SS, which keeps hold at the
  top and flat, and leaves ``u_slice1`` early at SS (its branch is mostly wire
  and slows less from FF to SS than the others' delay buffers). Inside a
  partition, the registers behind clock gates arrive about 20 ps after the
  others once routed.
* Hold cells: 6,480 in the engine, under release 1.2's 7,218 but above
  release 1.1's 6,024 that the plan aimed at. The slice repairs hold to 12 ps
  (9 before), because its return-stream inputs fell up to 10 ps below the
  flow's estimate at sign-off.
* The project's hold-cell check at 833 ps: 18 of the slice's hold cells lie on
  paths with less than 27 ps of setup slack (worst 24.1 ps). It passes at
  889 ps.
* The release runs (``--release``): the batch unit's fail on its outline goal
  and the top's on its levels check, and the top's at 889 ps was not run.
* The batch unit's outline goal, as in every release.

Closed
^^^^^^

Every check of the sign-off command passed in all six runs but the batch
unit's outline goal and the top's levels check, which reads the batch unit's
OPEN runs. Setup at 889 ps is above release 1.2's base at every level (slice
+62.6 against +53.4 ps, batch unit +46.4 against +36.1, top +90.3 against
+26.8, flat +91.6 against +26.5). The project's own checks passed at both
periods: port budgets, scan shift through every chain, four-state reset, flat
timing with every boundary within its budget (``wr_ready``'s minimum met, so
its pending row is closed), SLVT share (slice 2.9%, batch unit 18.8%, top
3.6%), channels, keep-out, the floorplan of every level (but the batch unit's
listed utilization) and the partition power in each top setting; the hold-cell
check missed at 833 ps alone (below). The top's global route ended with no edge
over capacity. The top's IR drop is 2.11% at 833 ps against its 2.2% share
(2.05% at 889 ps). Throughput is 4.000 lines a cycle and latency 11 cycles.
CI passed in a clean clone with an empty HOME at commits 58c898b (8 minutes)
and 10da0aa (10 minutes, with other runs beside it). ``make handoff`` built
the package of both clocks, whose check passed on 96 items with its five
bad-input cases, after commit a021f53 took the scan order's clock nets from
the final layout: repair after the tree had moved 4 of the slice's flops to a
neighbouring clock leaf after the chains were stitched, and the first package
was refused on them. The layout is unchanged by that commit.

One project check missed at 833 ps: 18 of the slice's hold cells lie on paths
with less than the 27 ps of setup slack that the check asks at SS, the worst
at 24.1 ps, in a slice whose worst setup slack is 23.7 ps. The flow keeps hold
repair off paths under 36 ps of its own estimate, which sign-off's parasitics
put lower. The pending list names it.

Open
^^^^

The batch unit starts at 48.9% utilization against the requirements' 53%, and
its outline misses the locked goal of 9,130 um2 (9,846 um2). The pending list
names this at both clocks, and the top's levels check at both clocks.

Not run
^^^^^^^

* The release run of the sign-off command (``--release``) of ``sge_top`` at
  889 ps.
* DRC on every window: the sign-off command ran its deck on sampled windows.
* ``make hold-measure`` on the release layouts.

Known weaknesses
^^^^^^^^^^^^^^^^

* The batch unit's layout is sensitive: each change of its budgets or minimum
  delays moved its failing class (runs 119 to 135), and its margins at 833 ps
  are 18.4 ps of setup and 5.8 ps of hold.
* The slice keeps 1.0 ps of hold slack at sign-off on its return-stream
  inputs.
* The top's IR figure rests on the assumed bump map, and the SRAMs' power and
  timing on typical-only views (estimates).
* The top's own cells grew by 13% for the descriptor port stage.

Release 1.2
~~~~~~~~~~~

Release 1.2 is Dammam-SGE with the late change of descriptor error 7, made as
a metal-only ECO of the top on a base that carries spare cells. It is built by
``make signoff`` from a clean checkout of commit 3bdba3b. The base's sign-off
runs are runs 104 (``sge_slice``), 105 (``sge_batch``) and 106 (``sge_top``)
in the table of runs. The same ``make signoff`` then makes the ECO and signs
off the slice, the batch unit and the ECO'd top again in the patched copy of
the project (runs 107, 108 and 109, the last under
``signoff/sge_top_eco.toml``). The ECO's first edits missed setup in run 109;
the edits that the release holds were made and signed off again on the same
base (runs 115, 116 and 117, from ``make eco``, ``make eco-signoff`` and
``make eco-checks`` at commit 09402ba, whose base files equal 3bdba3b's). You build the hand-off package
with ``make handoff``. It carries the ECO'd top on the base partitions, and
the integration guide tells you how to use it.

Releases 1.1 (commit ec6beca) and 1.0 (commit 7ca79f3) stay buildable from
their commits.

What changed
^^^^^^^^^^^^

The base keeps release 1.1's RTL, testbench, outlines, floorplans, pins and
power grid. Its layouts change in three ways:

* Every level carries spare cells, about 1% of its placed cells, in clusters
  of 16 (NAND2, NOR2 and inverters two each, AOI21, OAI21, AOI22, OAI22, XOR2,
  XNOR2, a buffer, a scan flop on the root clock, and a tie-high and tie-low
  cell), on a grid and denser at the control logic: 256 in each slice, 176 in
  the batch unit and 96 in the top, four of the top's six clusters at the
  descriptor decoder (Dammam-SGE design specification, Spare cells).
* The slice's return streams have a minimum input delay of -26 ps, their
  earliest flat arrival over the four positions without hold cells less
  10 ps, so the slice repairs their hold in its own layout and the top no
  longer pads the lower slices' streams. Each slice now holds 1,601 hold
  cells (1,126 in 1.1) and the top 159 (757).
* The top sizes the repeaters that carry each slice's ``wq_ready`` to the
  decoder after global routing, since the top's share of that boundary must
  stay within its budget (run 101 missed it by 20 ps).

The late change refuses a fill or gather whose slice has failed with error
code 7 (Dammam-SGE interface specification, Error codes). Its RTL, model,
case and testbench changes are the patch ``eco/descriptor_error_7.patch``,
which ``make`` applies to a copy of the project, so the frozen files stay as
they are. The netlist patch takes 18 spare gates of the top's decoder and
completion clusters, gives two nets a new driver and moves three driver
inputs, and connects spares and tie cells only (Dammam-SGE metal-only ECO
guide).

Verdicts
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Level
     - Base (make signoff)
     - Patched copy (make signoff)
     - Open items
   * - ``sge_slice``
     - ``SIGNOFF PASS`` (run 104)
     - ``SIGNOFF PASS`` (run 115)
     - none
   * - ``sge_batch``
     - ``SIGNOFF OPEN`` (run 105)
     - ``SIGNOFF OPEN`` (run 116)
     - ``goals:die_area_um2``, 9,846 um2 against 9,130
   * - ``sge_top``
     - ``SIGNOFF OPEN`` (run 106)
     - ``SIGNOFF OPEN`` (run 117, ECO'd top)
     - ``levels:sge_batch``, the batch unit's run is OPEN

The slice is signed off, on the base and again on the patched copy, whose
bench files it reads. The batch unit and the top stay open on the batch unit's
outline goal alone, as in 1.1, and the ECO'd top on the same levels item: every
other check of runs 115 to 117 passed, frozen included. Its goals of no added,
moved, removed or resized cell are met. The lock check is not applicable in the
patched copy, which stands outside the checkout; it passed in runs 104 to 106
on the same limits files. The design is not signed off against every target,
because of the batch unit's starting utilization (see Open).

The ECO
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Patch
     - ``eco/descriptor_error_7.patch``: RTL (decoder and completion logic), reference model, case generator, case files and testbench
   * - Spare gates taken
     - 18 of the top's 60 free logic spares: 4 NAND2, 2 AOI22, an OAI22, an AOI21 and an inverter for the flag, a NAND2 and a NOR2 for the term, 2 inverters for the slice bits, and 3 XOR2, a NOR2 and an inverter for the code bits
   * - Other edits
     - two nets given a new driver (the error flag and code bit 0, whose old drivers moved to new nets), three driver inputs moved (code bits 1 and 2, wired on M5, keep their nets)
   * - Cells added, moved, removed, resized
     - 0, 0, 0, 0 (sign-off's frozen check, goals of 0)
   * - Nets rerouted
     - 40 (the touched nets; every other net keeps its wiring shape for shape)
   * - Masks changed
     - V1, M2, V2, M3, V3 and M4; M1 and V4 to Pad are unchanged shape for shape
   * - Equivalence
     - the ECO'd netlist proved equal to the patched RTL (``make eco-prove``), and sign-off's ``equiv`` and ``rtl`` checks passed against the patched synthesis and RTL
   * - Bench
     - the patched testbench passed on RTL and netlist, coverage 100% of lines and branches, mutants 86.7% of all and 100% of control, as the top in 1.1
   * - Timing
     - setup +8.1 ps at SS, hold +6.8 ps at FF; flat +0.9 and +6.2 ps, every boundary within its budget

Targets
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1 (runs 76 to 78)
     - Release 1.2 base (runs 104 to 106)
     - ECO'd top (run 117)
   * - Setup at SS, 5% OCV, 27 ps uncertainty
     - slice +40.5, batch unit +41.0, top +43.1, flat +37.3 ps
     - slice +53.4, batch unit +36.1, top +26.8, flat +26.5 ps
     - +8.1 ps, flat +0.9 ps
   * - Hold at SS and FF, both modes
     - slice +6.7, batch unit +5.8, top +5.5, flat +6.5 ps
     - slice +6.2, batch unit +8.0, top +6.1, flat +6.2 ps
     - +6.8 ps, flat +6.2 ps
   * - Boundary budgets, flat
     - every boundary within its budget, two minimum delays pending
     - every boundary within its budget, the batch unit's ``wr_ready`` minimum pending
     - as the base
   * - Spare cells
     - none
     - 1,296: 256 a slice, 176 in the batch unit, 96 in the top
     - 18 of the top's taken
   * - Hold cells in the routed engine
     - 6,024 (490 um2)
     - 7,218 (602 um2): 1,601 a slice, 655 in the batch unit, 159 in the top
     - as the base
   * - Routed cells with the clock tree and spares (``placed_cells``)
     - slice 27,727, batch unit 18,745, top 10,511
     - slice 28,502, batch unit 18,759, top 9,932
     - 9,932
   * - Cell area (``cell_area_um2``)
     - slice 4,547.0, batch unit 2,539.8, top 1,259.3 um2
     - slice 4,626.8, batch unit 2,546.0, top 1,210.9 um2
     - 1,210.9 um2
   * - Power in the workload run (estimate)
     - slice 31.47, batch unit 87.05, top 130.64 mW
     - slice 31.74, batch unit 87.16, top 130.45 mW
     - 130.45 mW
   * - SLVT share, at most 25% per level
     - slice 1.6%, batch unit 21.8%, top 1.4%
     - slice 3.5%, batch unit 17.9%, top 1.2%
     - 1.2%
   * - Static IR drop, 0.8% per partition and 2.2% at the top (estimate)
     - slice 0.32%, batch unit 0.77%, top 2.02% VDD and 1.87% VSS
     - slice 0.46%, batch unit 0.63%, top 2.02% VDD and 1.87% VSS
     - 2.02%
   * - DRC, LVS, channels, keep-out, coverage, mutants
     - all met
     - all met
     - all met

The engine's power counts four slices, the batch unit and the top's own
cells, at the workload run's activity (442.7 to 1,554.0 ns, typical corner).
The top's ``power_mw`` holds the partitions at fixed figures of earlier runs
(22.7 mW a slice and 34.9 mW for the batch unit), as in 1.1.

Missed targets
^^^^^^^^^^^^^^

Release 1.2 missed four of its targets. The release run record gives each
cause in full (Release 1.2 build, ECO and release runs, Missed targets).

* The base top keeps +26.8 ps of setup slack at SS, and +26.5 ps flat, against
  +43.1 and +37.3 ps in release 1.1, where the target was to stay within 5 ps
  (run 106). Its worst path lies in the completion logic, from
  ``u_complete.sent_q[4]`` to ``u_complete.cpl_data_q[59]``, which had
  +260.0 ps in release 1.1. The term that the path carries now reaches its
  last gate through three buffers in series (154 ps), two of them added by the
  repair of slew and load after global routing. The setup repair that follows
  changed no cell, because on its own estimate its sizing would have made the
  paths into the slices' ``rr_data`` fail, where the slice's new views ask 42
  to 73 ps more setup time.
* The routed engine holds 7,218 hold cells against 6,024 in release 1.1,
  19.8% more where the target allowed 2% (runs 104 to 106). Each slice now
  pads its own return streams (1,601 hold cells against 1,126), which the top
  (159 against 757) and the batch unit (655 against 763) do not make up.
* The ECO'd top keeps +8.1 ps of setup slack at SS against the base's
  +26.8 ps, where the target was to stay within 5 ps, and +0.9 ps flat (run
  117). The patch's spare AOI21 and inverter put two stages (55 ps) between
  the stored descriptor and the work-queue clock-gate enables, and a
  metal-only change can neither size nor move them.
* The release is not one clean ``make signoff``. The edits that it holds were
  made by ``make eco`` at commit 09402ba on the build of commit 3bdba3b (runs
  115 to 117), and no release run (``--release``) of the sign-off command was
  made.

Closed
^^^^^^

Every check of the sign-off command passed at every level in runs 104 to
106 and 115 to 117, apart from the open items above, and every project check
passed on the base and on the ECO'd top (budgets, scan shift through every
chain, four-state reset, flat timing, clock slew, hold cells against setup,
SLVT share, channels, keep-out and the floorplan of every level). The spare
cells keep their masters and places from the legal placement to the final
layout at every level (``make cell-counts``). The return streams' minimum-delay
row of release 1.1 is closed: flat timing checks the -26 ps minimum and every
lower slice meets it. Throughput is 4.000 lines a cycle and latency 11
cycles, as in 1.1.

Open
^^^^

The batch unit starts at 48.9% utilization against the requirements' 53%,
so its outline (204.876 x 48.060 um, 9,846 um2) misses the 9,130 um2 goal of
the locked limits, and the top's levels item, and the ECO'd top's, read the
batch unit's OPEN run. Six attempts at 53% failed (runs 6 to 8, 39, 43 and 53
to 57). Release 1.2 did not take the item up again.

The batch unit's ``wr_ready`` minimum delay stays at 0 and its flat row stays
pending: the die's ``wr_ready`` reaches the unit 5 ps before its mean clock
arrival at SS and 2 ps at FF, with 32 ps of flat hold slack at FF (run 117). The -12 ps
that the return streams' rule gives lets the floorplan stage's repair add a
hold buffer on ``wr_ready``, after which every later stage of the batch unit
lands elsewhere. Three such layouts missed setup (runs 90 and 96) or hold
(run 91).

Not run
^^^^^^^

- The release runs of the sign-off command (``--release``) on runs 104 to
  106 and 115 to 117.
- DRC outside the windows that the sign-off command draws (36 of 168 in the
  slice, 36 of 105 in the batch unit, 218 of 1,089 in the top), and inside
  the SRAM macros, which the kit gives as abstracts only.
- Timing at the typical corner in flat timing.
- A second ECO on the remaining spares. The top keeps 60 free logic spares,
  47 of them in the five clusters at the decoder and the completion logic.

Known weaknesses
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Weakness
     - Run
   * - The ECO'd top keeps +8.1 ps of setup slack at SS, and flat timing
       +0.9 ps, on paths from the stored descriptor through the spare gates
       into the work-queue clock gates, against +26.8 and +26.5 ps in the
       base.
     - 117
   * - The first edits of the ``make signoff`` missed setup (run 109), and the
       edits of the release were made again on the same base by ``make eco``,
       not by a second clean ``make signoff``.
     - 109 to 117
   * - The edits find the error flag and the fill-or-gather decode by their
       function on 4,096 random vectors of every register and input. A match
       there is not a proof; the proof of the ECO'd netlist against the
       patched RTL is, and run 112 shows it catching a wrong match.
     - 112
   * - The slice's return-stream minimum costs 475 hold cells in each slice
       (1,601 against 1,126), while the top holds 159 against 757: the engine
       holds 7,218 hold cells against 6,024 in 1.1.
     - 104 to 106
   * - The batch unit's setup slack fell from +41.0 to +36.1 ps with the spare
       cells, since their clusters moved its placement.
     - 105
   * - Every timing and power figure uses the SRAMs' typical-only views with
       a 10% derate (estimates), and the top's power and IR hold the
       partitions at fixed figures of earlier runs.
     - 104 to 117
   * - Seven mutants survive the default draws (slice 3, top 4), as in 1.1
       (testbench guide, Mutant survivors).
     - 104, 106, 117
