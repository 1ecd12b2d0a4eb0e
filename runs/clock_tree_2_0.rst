Clock distribution for release 2.0
==================================

Release 2.0 closes every level at 833 ps. The clock of release 1.2 reached
the registers about 445 ps after the port at SS, and the 5% derates on that
insertion cost setup on every path that crosses a level. These runs rebuild the
partitions' trees and the top's distribution for a lower insertion. Each
attempt was judged at the clock-tree stage and after global routing, and then
routed in detail for flat timing. All runs start from one synthesis of the
main branch at 833 ps, and the top's global routing ran with congestion
allowed (see the end of this record).

Cause
-----

The stock runs, with the main branch's settings at 833 ps and the same
netlists, show where the time goes. Each partition's tree was built by the
tree builder from its first threshold, so every clock buffer was RVT, and the
slice's tree reached its registers 264 to 273 ps after the clock pin at the
tree stage (295 to 317 ps in the batch unit). The top gave each partition a branch of ``BUFx16f_ASAP7_75t_R`` stages,
and through the farthest, about 350 um from the port to ``u_slice1``'s pin,
the clock reached that slice's registers 441 ps after the port. Every other
branch and the top's own tree were delayed to meet it, so all levels landed
near 446 ps after global routing.

Fix
---

The partitions' trees and the top's own tree now use SLVT ``BUFx12``,
``BUFx16f`` and ``BUFx24``, leaves of up to 64 registers at a 50 ps slew aim,
and a skew bound (20 ps in the partitions, 15 ps at the top). The top's root
and branch stages are ``BUFx24_ASAP7_75t_SL`` on M6 and M7, under a rule of
double width and spacing that the detailed router does not keep. These lines of the top's log give the stock branches at the
tree stage first, and then the balance of T6 after global routing:

.. code-block:: text

   Clock: u_slice1 branch of 3 stages reaches the registers at 440.7 (slow), 263.4 (fast) ps
   Clock: 12 buffers delay the top's own tree to 450.1 (slow), 253.8 (fast) ps

   Clock: 21 delay buffers taken out, 6 delay the top's own tree toward 342.1 (slow), 237.9 (fast) ps
   Clock: on the global routes the top registers are at 344.8 (slow), 224.6 (fast) ps

The balance weighs a miss at FF at a third, because a branch that is mostly
wire slows less from FF to SS than the delay buffers do. Held to 4 ps at both
corners, the top's registers came out 11 ps after ``u_slice1``'s at SS after
global routing. The placement estimates at the tree stage put ``u_slice1``
late, so the top's own tree was delayed too far there, and the top now takes
all delay buffers out on the global routes and balances once more from the
start, on estimates without the branches' wide rule (T6).

Results
-------

Attempts P1 and P2 change only the partitions, T1 to T3 the top on P2's
partitions, T4 the partitions again under T2's top, and T5 to T7 the top's
balance. The view's mean is the partition's own record of its registers'
mean arrival at SS for a sharp edge at its clock pin. Flat timing is at SS in the functional mode, from the flow's
parasitics. Insertion is the mean over a level's registers of the middle of
early and late arrival, skew is the spread of late arrivals, and the range
runs from the earliest early to the latest late arrival. Slack is the worst
setup slack at SS and hold slack at FF.

The figures are of two kinds. The tree stage latencies, the means from the
views, the flow's slacks and the balance offsets come from the layout flow's
logs, and the latencies, skews, slacks and slews of the ``slack`` and
``clocks`` checks come from sign-off runs. The flat figures came from a driver
kept outside the repository (see near the end of Open), and the attempt
layouts that it timed (stock, P1, P2 and T1 to T7) were not kept. They are
marked as not rebuildable, because neither the layout nor the driver exists to
time again. That covers the table of flat timing below and every mean
insertion, spread of means, late-arrival skew, early-to-late range, routed
arrival and flat slack quoted from it.

.. list-table:: Partition trees (tree stage latency from the clock pin, slack from the flow)
   :header-rows: 1

   * - Attempt
     - Level
     - Tree stage (ps)
     - Mean at SS from the view (ps)
     - Global route setup, hold (ps)
     - Final setup, hold (ps)
   * - Stock
     - slice
     - 263.7 to 272.9
     - 217.9
     - -3.0, +0.8
     - -1.5, -1.0
   * - Stock
     - batch
     - 295.2 to 316.6
     - 262.2
     - -51.8, +9.4
     - -44.8, +8.0
   * - P1: LVT ``BUFx12`` to ``BUFx24``, skew 20 ps
     - slice
     - 257.3 to 264.0
     - 206.9
     - +7.9, +3.0
     - +9.0, +1.8
   * - P1
     - batch
     - 235.3 to 249.6
     - 201.9
     - -49.3, +11.0
     - -37.9, +7.5
   * - P2: SLVT, 64 registers a leaf, 50 ps slew
     - slice
     - 217.5 to 226.6
     - 180.3
     - +19.6, +2.3
     - +20.3, +3.8
   * - P2
     - batch
     - 223.1 to 237.1
     - 193.6
     - -9.9, +6.3
     - +22.0, +8.8

Sign-off's ``slack`` and ``clocks`` checks on P2 passed at both levels. The
slice read a clock latency of 200.6 ps, 15.1 ps of skew, setup +21.4 ps and
hold +3.2 ps. The batch unit read 218.1 ps, 24.8 ps of skew, setup +23.2 ps
and hold +5.5 ps. Release 1.2 read 244.4 and 284.2 ps of latency, and 13.5
and 40.0 ps of skew, at 889 ps. The largest clock slew that the check read
at TT was 30.9 ps in the slice and 37.0 ps in the batch unit, against the
60 ps limit. SLVT cells make up 3.8% of the slice's cells and 19.5% of the
batch unit's in P2's layouts, and 2.3% of the top's in T6 (2.1%, 16.0% and
2.4% in the stock runs).

.. list-table:: Flat timing of the engine at SS, flow's parasitics (not rebuildable)
   :header-rows: 1

   * - Attempt
     - Mean insertion (ps)
     - Means apart (ps)
     - Late-arrival skew (ps)
     - Early to late (ps)
     - Setup, hold at FF (ps)
   * - Stock
     - 441.5 to 447.9
     - 6.4
     - top 27.3, batch 34.4, slices 20.8
     - 86.3 to 102.7
     - -4.7, +4.7
   * - T1: SLVT branch stages on M6 and M7, top tree SLVT
     - 331.7 to 341.7
     - 10.0
     - top 23.0, batch 20.5, slices 21.0
     - 66.4 to 71.8
     - +4.2, +0.2
   * - T2: FF weighed at a third, top tree bound 15 ps
     - 325.4 to 341.6
     - 16.2
     - top 13.8, batch 20.5, slices 21.0
     - 57.9 to 71.3
     - +24.1, +7.7
   * - T3: T2 without the double-width rule
     - 356.2 to 363.8
     - 7.6
     - top 13.7, batch 20.5, slices 21.0
     - 61.9 to 73.8
     - +17.0, +7.7
   * - T4: T2 with the partitions' trees evened again on the global routes
     - 318.8 to 337.4
     - 18.6
     - top 13.9, batch 21.6, slices 19.5
     - 56.1 to 71.3
     - -5.7, +7.2
   * - T5: T2 balanced on estimates without the wide rule
     - 357.3 to 363.4
     - 6.1
     - top 14.1, batch 20.5, slices 21.0
     - 62.0 to 73.8
     - +20.7, +7.7
   * - T6: T5 with the whole balance made again on the global routes
     - 335.7 to 346.0
     - 10.3
     - top 14.1, batch 20.5, slices 21.0
     - 60.3 to 72.8
     - +28.4, +7.7
   * - T7: T6 with a balance tolerance of 2 ps
     - 338.8 to 350.7
     - 11.9
     - top 13.7, batch 20.5, slices 21.0
     - 60.5 to 71.8
     - +21.8, +7.7

The flow's own slack of the top was -1.3 ps setup and +8.1 ps hold after
global routing in the stock run, +13.3 and +8.1 in T1, +30.9 and +8.1 in T2,
+17.7 and +6.0 in T3, +18.7 and +4.2 in T5, and +20.9 and +5.3 in T6 (+21.9
and +7.6 at the end). Sign-off's ``slack`` and ``clocks`` checks passed on
the tops of T2 and T6, which they time from the partitions' views rather than
flat. T6's top read a clock latency of 347.4 ps, 12.2 ps of skew, setup
+24.8 ps, hold +7.6 ps and a largest clock slew of 30.5 ps at TT (T2: 326.2 ps,
11.6 ps, +33.6 ps and +6.5 ps), against 449.7 ps, 17.4 ps, +26.8 ps and
+6.1 ps for release 1.2 at 889 ps.

T6 is the layout that the branch keeps. T3 took the double-width rule off the
branch stages, because the routed DEF writes every segment of those nets as
``TAPER``: the detailed router keeps the least width on M2 to M7, whose width
tables lack the double width, and leaves the rule's spacing out too. The
estimates with the rule had taken the branches to be faster than they are.
Without the rule, and equally in T5, where the rule stays but the balance is
made on estimates without it, the estimates matched the routed layout within
7 ps, but every level came out at about 360 ps (both not rebuildable). The
tree stage had put ``u_slice1``'s branch at 358.7 ps against about 342 ps on the global routes, so the top's own tree and every other branch were delayed to meet a
branch that was not that late. T6 balances once more on the global routes
from the start, and lands every level within 346 ps (not rebuildable).

On T2 the branches reached the partition pins later at SS in the routed
layout than in the estimate after global routing, on which the balance was
last made. The routed arrivals came from the driver, and the estimates need
T2's global-route layout, which was not kept either.

.. list-table:: Late arrival at the partition pins, T2 (ps, not rebuildable)
   :header-rows: 1

   * - Pin
     - Global route estimate
     - Routed
     - Later by
   * - ``u_batch/clk``
     - 141.2
     - 145.7
     - 4.5
   * - ``u_slice2/clk``
     - 155.8
     - 160.1
     - 4.3
   * - ``u_slice0/clk``
     - 153.4
     - 161.0
     - 7.6
   * - ``u_slice1/clk``
     - 149.5
     - 165.2
     - 15.7
   * - ``u_slice3/clk``
     - 153.5
     - 169.6
     - 16.1

T4 ran the tree builder's own tree repair on each partition after global
routing, by skew alone with a 10 ps aim, between the setup and the hold pass.
It took the slice's late arrivals from 21.0 to 19.5 ps apart and left the
batch unit's at 21.6 ps (not rebuildable). It cost setup. The batch unit's
flow slack after global routing fell from -9.9 to -23.5 ps, and flat timing
missed setup by 5.7 ps and the batch unit's ``bc_ready`` budget by 12 ps (not
rebuildable). It was not kept.

Open
----

The release 2.0 layout (runs 140, 141 and 144) is not T6. It was laid out
later from commit 7d22633, with that commit's RTL, budgets and top balance,
and the project's flat timing times it with sign-off's parasitics
(``make check-flat-833``, excerpt in ``runs/sge_top_flat_timing.txt``). That
timing was run again on the release build at 833 and 889 ps and gave the same
listings, so these figures can be rebuilt. Because the attempts were timed with
the flow's parasitics, the two sets are not directly comparable.

.. list-table:: Flat timing of the release 2.0 layout at 833 ps, sign-off's parasitics
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - Levels' mean insertion
     - 332.0 to 349.6
     - 225.2 to 236.1
   * - Means apart
     - 17.6
     - 10.9
   * - Late-arrival skew
     - top 12.1, batch 29.6, slices 29.9
     - top 15.3, batch 27.1, slices 15.8
   * - Early to late
     - top 60.7, batch 82.0, slices 73.3 to 77.8
     - top 44.6, batch 59.3, slices 48.0 to 49.1
   * - Worst setup, hold (functional mode)
     - +35.6, +27.4
     - +151.2, +5.9

Every level's mean insertion is within 350 ps at SS, but the means lie
17.6 ps apart, ``u_slice1`` earliest, against the 10 ps aim, and the late
arrivals in each partition spread 29.6 to 29.9 ps against 20 ps.

On T6 the driver had put every level's mean insertion within 350 ps (335.7 to
346.0 ps), the top's own late arrivals 14.1 ps apart and the levels' means
10.3 ps apart, 0.3 ps over the aim (all not rebuildable). The top's own
registers were the latest, because its delay buffers come in steps of a few
picoseconds and overshot the farthest branch (``u_slice1``, which has none) by
2.7 ps. The balance left every partition within 5.5 ps of the top at SS on the
global routes, and the routed layout moved them a further 2 to 6 ps earlier,
``u_slice0`` most (not rebuildable). A tolerance of 2 ps (T7) gave
``u_slice1`` a delay buffer as well, and the levels then spread 11.9 ps, up to
350.7 ps (not rebuildable).

On T6 the late arrivals in each partition spread 20.5 to 21.0 ps, over the
20 ps aim (not rebuildable). The earliest late arrivals are on ungated leaves
and the latest behind clock gates, about 20 ps apart after routing (not
rebuildable), although the tree stage saw 9.1 ps in the slice and 14.0 ps in
the batch unit, and a tighter skew bound built the same trees. Evening the
trees out again on the global routes (T4) cost more setup than it gained in
skew.

In the attempts the early-to-late range fell with the insertion (not
rebuildable). The derates (0.95 early, 1.05 late) on an unshared insertion of
about 340 ps still make up about 34 ps of each level's range, and the
capacitance ranges add most of the rest.

The project's flat timing script then stopped on main before it timed anything
(``budgets.split`` was called without the time available at the period). The
attempts' flat figures came from it with its budget loader replaced, in a
driver kept outside the repository, that gave ``split`` the period less the
setup uncertainty, as the committed script has done since commit d90cc4a. The
driver was not committed and the attempt layouts were not kept, so none of
those figures can be rebuilt. The driver's one fault from T1 on was the
pending list's ``sge_batch wr_ready minimum`` row, which no longer missed.

The top's global routing finished with congestion in the stock run, T2, T5
and T6, whose last incremental routes left 2 to 4 gcell edges with more wires
than free tracks, and without it in T1, T3 and T4. Detailed routing left no
violation in any of them. No whole sign-off was run, and the 889 ps
configurations were not run.
