Release 2.2 build and sign-off runs
===================================

Release 2.2 mends three faults of release 2.1: the slice's credit check, the
throughput of short gathers at a long credit-to-line delay, and the timing of
``scan_en``. The slice's RTL and every level's constraints changed, and every
level was laid out again at 833 ps (runs 173 to 177). It is the build of
commit 9ca26a6 by ``make signoff`` from a clean build, signed off under the
speed grade's configurations and under the requirements' own at 889 ps, the
partitions before their top (runs 183 to 188), followed by the project's checks
at both periods and the cell counts.

A line one cycle ahead of its credit pulse
------------------------------------------

The slice judged an arriving line against its count of credits granted. A
grant reaches ``rr_credit`` one cycle later through the credit register, while
the line has already passed the slice's input register, so a line at the port
in cycle *P* was judged against the grants of cycle *P*, whose pulses appear
in cycle *P* + 1. A line that arrived in the cycle before a pulse therefore
took that credit and advanced the expected tag. The gather's own lines then
came out of step, and the slice reported a wrong tag (kind 9, code 1) where a
line without a credit (code 2) was due. With the stray line carrying the
gather's first tag, its elements were packed as the gather's first line.

The slice now keeps a second count, of the pulses sent less the lines that
used one, and judges lines and the line-without-credit error against it. The
64-credit limit stays on the count of grants. The errors run has a new epoch
that sends such a line one cycle ahead of the pulse on three idle streams (two
of them one cycle ahead, one three cycles ahead as a control):

.. code-block:: text

   unmended:  phase: stream 1 line with tag 142 and no credit sent at cycle 683, 1 ahead of the expected pulse
              phase: stream 1 pulse at cycle 684, 1 after the early line
              BENCH FAIL: cycle 687 (610.7 ns): slice error record 9104000000000000 not expected
   mended:    phase: stream 1 pulse at cycle 684, 1 after the early line
              BENCH PASS

Four-line gathers at a 57-cycle credit-to-line delay
----------------------------------------------------

Credits go only to items in the slice's work queue, and an item leaves it when
its last line has arrived. The queue held 8 items and took a new one while it
held at most 5, so with gathers of four lines about 24 lines were ever on
credit, against the 64 that a loop of 57 cycles in the controller and about 7
in the slice needs. The clustered run has a new segment: 2,048 four-line
gathers, one offered in every cycle to the slices in turn, every mask 0, and
every line sent 57 cycles after its credit.

.. list-table:: Lines taken a cycle on the four streams, ``short_gather_lines_per_cycle``
   :header-rows: 1

   * - Work queue
     - Rate
   * - 8 items (release 2.1)
     - 1.431 (``BENCH FAIL``: 8,052 lines in 5,625 cycles)
   * - 32 items
     - 4.000 (8,052 lines in 2,013 cycles)

With 32 items, the same segment with shorter gathers on a single stream gave
0.485, 0.923 and 1.000 lines a cycle for gathers of one, two and three lines,
and 1.000 for four and eight (a scratch copy of the bench, not a committed
run). The interface specification therefore names three-line gathers as the
shortest that the 64 credits cover at 57 cycles. On four streams, gathers of
one to three lines are held back by the descriptor port, which takes one
descriptor a cycle.

The 24 more items cost the slice 589 flops and 2,413 synthesized cells
(24,925 to 27,338 with two open batches), and its placed cell area rose from
4,568 to 4,954 um2 on the frozen outline. The floorplan check reads 55.6% of
the core placed, within its band of 50.5% to 58.0% around the planned 52%.

Timing ``scan_en``
------------------

Every level's shift mode held ``scan_en`` at 1 by case analysis, and the
functional mode at 0, so no mode timed a path from ``scan_en``, and its shift
budgets (slice 3,257 ps, batch unit 3,182 ps) were never used. The shift mode
now leaves ``scan_en`` free, and sign-off times its paths into the scan flops
and the clock gates at 10 ns. The flow, which times ``scan_en`` at the
functional clock only to size its tree, gives each partition its budget less
the lead of its clock gates (392 ps in the slice and 313 ps in the batch unit,
against 390 and 291 ps worked from an earlier floorplan), and the budget check
now holds those two lines to the budgets. The top false-pathed the setup of
``scan_en`` in the flow, so its tree was never sized for a delay.

The first top layout with ``scan_en`` timed in the flow (run 175) gave it
131 ps, the partitions' flow delays less the top's shares. Flat timing in
shift then put ``scan_en`` 46 ps over the batch unit's budget and 7 ps over
``u_slice1``'s. The partitions' views left 70 to 185 ps of slack on their own
``scan_en`` paths, which the top's hold repair spent on a 59 ps hold cell in
the trunk (``hold4289``, ``HB2xp67``):

.. code-block:: text

   scan_en  u_batch   in   3182    -     3228     -46        6369      194
   scan_en  u_slice1  in   3257    -     3264     -7         6411      229
   flat_timing: miss: shift SS: u_batch scan_en over its budget -46 ps
   flat_timing: miss: shift SS: u_slice1 scan_en over its budget -7 ps

At 225 ps (run 176) the flow sized the tree to the shares, and flat timing
put every partition's ``scan_en`` within its budget. In the released build the
worst ``scan_en`` path, into a clock gate of ``u_slice1``, leaves 6,448 ps of
setup slack at SS against the 3.0 ns input delay, so ``scan_en`` must settle at
the pin 0.22 ns before the next rising edge of ``clk`` at the pin (integration
guide, Constraints). With the layout's own clock, the reset port's crossing
into the synchronizer showed up in the shift mode's crossing search, which now
covers the functional paths, and the top's sign-off lists it there too.

Setup at the top
----------------

The top's setup at 833 ps fell from +57.9 ps in release 2.1 to +18.2 ps at
sign-off, on ``cpl_ready`` into the completion logic, as in 2.1's first build.
The flow repairs setup to 40 ps at the top, but after global routing its
repair stops when it judges its worst end out of reach, a return stream into
``u_slice2`` that its M7 route binds, and leaves the other ends:

.. code-block:: text

   repair_timing -setup_margin 40 -hold_margin 7 -repair_tns 100 -setup -verbose
       0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -30.832 |     -193.4 |     10 | u_slice2/rr_data[234]
   final |      22 |     219 |        0 |      0 |     0 |    -0.0% |  -30.832 |      -30.8 |      1 | u_slice2/rr_data[234]

Run 177 told the repair to go on to the other ends, and its top came out
worse (+15.4 ps in the flow, +22.2 ps flat), so it was not kept. The released
top is run 176's flow on a netlist synthesized without the partitions' timing
views, which a clean build does not have yet when it synthesizes the top (3,008
cells against 3,000 in the trials), and sign-off read +18.2 ps on it, against
+27.2 ps on run 176's.

Runs 173 to 177
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Result
   * - 173
     - slice
     - The mended RTL (27,338 cells), flow-only ``scan_en`` delay 392 ps
     - GDS, +25.1 ps flow. A trial sign-off at 833 ps gave +34.0 / +3.7 ps
       and every check passed but the bench, mutants and gate-level runs,
       whose testbench files changed during the run, and the record check,
       whose figures the change had moved
   * - 174
     - batch unit
     - Flow-only ``scan_en`` delay 313 ps
     - GDS, +22.3 ps flow
   * - 175
     - top
     - ``scan_en`` timed in the flow at 131 ps, its setup false path gone
     - GDS, +34.0 ps flow; flat timing in shift 46 ps over the batch unit's
       ``scan_en`` budget and 7 ps over ``u_slice1``'s
   * - 176
     - top
     - ``scan_en`` at 225 ps in the flow
     - GDS, +21.6 ps flow; flat timing passed at 833 and 889 ps with every
       boundary within its budget
   * - 177
     - top
     - Run 176 with the setup repair told to go on past an end out of reach
     - GDS, +15.4 ps flow, +22.2 ps flat: not kept

Before ``make signoff``, ``runs/signoff.csv`` was renewed from sign-off's
bench, size, placement, routing, power, slack, constrained and exceptions
checks (``--only ... --record``) on runs 173, 174 and 176, whose inputs
``make signoff`` rebuilds, and the top settings took the partitions' power
from those runs.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup at SS / hold at FF (ps)
     - IR drop
     - Power (mW)
   * - 183
     - ``sge_slice_1200``
     - ``SIGNOFF PASS``
     - +34.0 / +3.7
     - 0.47%
     - 34.1
   * - 184
     - ``sge_batch_1200``
     - ``SIGNOFF OPEN`` (goals)
     - +39.1 / +13.1
     - 0.65%
     - 92.1
   * - 185
     - ``sge_slice``
     - ``SIGNOFF PASS``
     - +69.0 / +3.7
     - 0.44%
     - 32.3
   * - 186
     - ``sge_batch``
     - ``SIGNOFF OPEN`` (goals)
     - +67.1 / +13.1
     - 0.61%
     - 87.6
   * - 187
     - ``sge_top_1200``
     - ``SIGNOFF OPEN`` (levels)
     - +18.2 / +6.2
     - 2.09%
     - 137.7
   * - 188
     - ``sge_top``
     - ``SIGNOFF OPEN`` (levels)
     - +74.2 / +6.2
     - 2.02%
     - 131.5

Every check of the six runs passed but the batch unit's outline goal, which
the pending list names at both clocks, and the top's levels check, which reads
the batch unit's OPEN runs. The record check found every figure within 2% of
``runs/signoff.csv`` (2% of the period for a slack). DRC found no violation on
the sampled windows, LVS traced every net, coverage is 100% of lines and
branches at every level, and the mutants are caught at 93.3% / 95% in the
slice, 100% / 100% in the batch unit and 86.7% / 100% in the top (all /
control), with the survivors that the testbench guide lists. The top holds its
partitions at 24.0 and 36.1 mW at 833 ps and 22.8 and 35.0 mW at 889 ps,
within 0.5 mW of their runs. The excerpts of the six runs are in
``excerpts/``.

A first ``make signoff`` of commit aaf6d68 (runs 178 to 182) gave the same
partition verdicts. Its top's run at 833 ps failed the crossings check on the
reset port in shift and was stopped; commit 9ca26a6 lists that crossing.

Flat timing
-----------

Flat timing of the routed engine on each level's sign-off parasitics passed at
both periods, with every boundary within its budget and every input's earliest
arrival above its minimum delay (``sge_top_flat_timing.txt`` at 833 ps and
``sge_top_flat_timing_889.txt``): setup +25.7 ps at SS and hold +4.2 ps at FF
at 833 ps, +81.7 ps and +4.2 ps at 889 ps. In shift, ``scan_en`` reaches each
partition within its budget:

.. code-block:: text

   boundary  instance  dir  budget  plan  used SS  margin SS  setup SS  hold SS  used FF  margin FF  setup FF  hold FF
   scan_en   u_batch   in   3182    -     3119     63         6481      100      3075     107        6651      54
   scan_en   u_slice0  in   3257    -     3205     52         6463      181      3117     140        6655      98
   scan_en   u_slice1  in   3257    -     3232     25         6448      199      3127     130        6654      99
   scan_en   u_slice2  in   3257    -     3204     53         6487      160      3124     133        6666      87
   scan_en   u_slice3  in   3257    -     3186     71         6502      148      3117     140        6672      83

.. list-table:: Clock arrival at the registers, flat timing at SS (ps after the clock port)
   :header-rows: 1

   * - Level
     - Mean
     - Early to late
     - Late-arrival skew
     - Mean at FF
   * - top
     - 316.8
     - 58.4
     - 16.0
     - 219.5
   * - batch unit
     - 310.5
     - 66.0
     - 20.7
     - 214.5
   * - ``u_slice0``
     - 313.4
     - 59.3
     - 12.9
     - 221.9
   * - ``u_slice1``
     - 303.0
     - 57.9
     - 12.9
     - 222.6
   * - ``u_slice2``
     - 310.1
     - 59.3
     - 12.9
     - 213.0
   * - ``u_slice3``
     - 312.3
     - 60.1
     - 12.9
     - 216.1

Cells
-----

The routed engine holds 150,143 cells with the clock tree and the 1,296 spare
cells (140,358 in 2.1), and 5,508 hold cells (1,300 in each slice, 198 in the
batch unit and 110 in the top) against 2.1's 5,669. The hold-cell check found
no hold cell of the ``HB`` masters on a path with less than 27 ps of setup
slack at SS at either clock. The classes of release 2.1's hold correlation
were not measured on this build.

Hand-off and CI
---------------

``make handoff`` on the release build (``HANDOFF_RUNS`` naming runs 183 to 188)
wrote the package and its manifest (``handoff_manifest.txt``), whose check
passed on 96 items, and each of its six bad-input cases failed as planted. The
resolved SDCs of both clocks timed within 1 ps of the project's
(``handoff_sdc_check.txt``). CI passed in a clean clone of commit 9ca26a6 with
an empty HOME: 12 steps, 0 failed, in 524 s.

Release runs
------------

The release runs of the sign-off command (``--release``) ran after ``make
signoff`` on the same build, one at a time, each into a folder of its own:
``sge_slice_1200`` and ``sge_slice`` gave ``SIGNOFF PASS``, and
``sge_batch_1200`` and ``sge_batch`` ``SIGNOFF FAIL`` on the outline goal
alone (``die_area_um2``: 9846.3, at most 9130).

Not run
-------

The top's two release runs, ``make hold-correlation``, ``make clock-leaves``
and ``make clock-power`` on this build.
