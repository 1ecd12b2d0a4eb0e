Hold repair on the release layouts
==================================

The release layouts (runs 47 to 49) hold 26,582 hold buffers in the routed
engine, 17% of its 160,552 routed cells: 5,217 in each slice, 3,662 in the
batch unit and 2,052 in the top. They are chains of BUFx2 and BUFx4, because
the flow's don't-use list also drops the kit's hold cells. The flow repairs
hold twice, after the clock tree and after global routing, to a margin of
10 ps (20 ps in the batch unit) on top of the constraints' 8 ps hold
uncertainty. This record, run 61 of the runs table, measures what each repair faces and why. You can
repeat every figure below with ``make hold-measure``, which writes its tables
to ``build/checks/hold_measure/``.

Method
------

The clock tree and global route stages of each level were run again on the
release build's placement and tree, each in a folder of its own, with a hook
that saves the database and the wire estimates just before the stage's repair
(``flow/hooks/repair_snapshot.tcl``). Both runs then repaired as the release
did, with the same counts as the release logs: 4,420, 2,566 and 340 hold
buffers after the tree, 797, 1,217 and 1,712 after global routing (slice,
batch unit, top).

On each snapshot the timer read the level's SDC in func and in shift mode, at
FF and at SS, one session a mode and corner, and split every endpoint whose
hold slack is below the flow's margin. Its shortfall (the margin less the
slack) is the sum of four parts, less what the data path gives back:

* skew, the capture leaf's clock arrival less the launch leaf's, timed again
  with every derate at 1.0,
* derate, what the early and late derates add to that skew on the tree's
  uncommon part, after the reconvergence credit,
* the 8 ps uncertainty,
* the flow's margin.

The data path's part is its delay (derated early, as the constraints say)
less the library hold time. A path from an input starts at the reference pin
of its input delay, the register nearest the mean arrival, and gets no
reconvergence credit. At the top a partition's leaf is its clock pin plus its
registers' mean insertion from the view's record, as the top's clock balancing
counts it. A path to or from an SRAM or a partition counts in that class
first, then a path from or to a port, then the pin where it ends.

Func and shift listed the same endpoints with the same split in every
session. Only three of the slice's endpoints, each with over 30 ps of slack,
differ between them, by up to 3.5 ps. The two modes differ in setup budgets and
in the value held on ``scan_en``, and no hold check of a scan flop depends on
that value. The tables show func.

Before repair
-------------

Each cell gives the sum over the endpoints and, in brackets, the worst, in
ps. Uncertainty and margin add 8 ps and the margin to every endpoint, so the
shortfall is skew + derate + 8 ps + margin less the data path. The last
column counts the endpoints below 0 ps, which would fail with no margin.

.. list-table:: Select slice (margin 10 ps)
   :header-rows: 1

   * - Stage, corner, class
     - Endpoints
     - Shortfall
     - Skew
     - Derate
     - Data path
     - Below 0 ps
   * - Tree, FF, SRAM pin
     - 445
     - 3,374 (20.9)
     - 3,874 (11.4)
     - 2,775 (6.5)
     - 11,285 (33.3)
     - 104
   * - Tree, FF, port
     - 556
     - 18,235 (41.7)
     - 5,066 (13.9)
     - 7,786 (14.2)
     - 4,625 (39.1)
     - 552
   * - Tree, FF, scan input
     - 1,761
     - 6,787 (15.7)
     - 15,722 (16.0)
     - 12,960 (10.0)
     - 53,593 (38.6)
     - 78
   * - Tree, FF, register D
     - 2
     - 1 (0.4)
     - 32 (16.2)
     - 13 (6.5)
     - 81 (40.4)
     - 0
   * - Tree, FF, all
     - 2,764
     - 28,397 (41.7)
     - 24,695 (16.2)
     - 23,534 (14.2)
     - 69,584 (40.4)
     - 734
   * - Tree, SS, all (556 ports, 14 scan inputs)
     - 570
     - 22,253 (53.3)
     - 10,374 (23.3)
     - 14,696 (26.4)
     - 13,077 (66.5)
     - 550
   * - Route, FF, port
     - 61
     - 61 (8.6)
     - 622 (15.3)
     - 852 (14.2)
     - 2,510 (46.5)
     - 0
   * - Route, FF, scan input
     - 154
     - 171 (4.5)
     - 1,594 (17.9)
     - 1,020 (9.6)
     - 5,215 (42.7)
     - 0
   * - Route, FF, all (with 6 register D)
     - 221
     - 237 (8.6)
     - 2,316 (17.9)
     - 1,914 (14.2)
     - 7,971 (46.5)
     - 0

.. list-table:: Batch unit (margin 20 ps)
   :header-rows: 1

   * - Stage, corner, class
     - Endpoints
     - Shortfall
     - Skew
     - Derate
     - Data path
     - Below 0 ps
   * - Tree, FF, SRAM pin
     - 320
     - 4,546 (37.7)
     - 3,273 (17.2)
     - 3,170 (15.2)
     - 10,858 (51.9)
     - 75
   * - Tree, FF, port
     - 618
     - 14,922 (54.4)
     - 5,527 (15.8)
     - 9,535 (15.8)
     - 17,445 (57.4)
     - 364
   * - Tree, FF, scan input
     - 860
     - 6,720 (24.5)
     - 7,554 (17.6)
     - 3,223 (9.7)
     - 28,137 (52.3)
     - 9
   * - Tree, FF, register D
     - 11
     - 39 (5.4)
     - 163 (17.1)
     - 95 (9.3)
     - 527 (49.3)
     - 0
   * - Tree, FF, all
     - 1,809
     - 26,226 (54.4)
     - 16,517 (17.6)
     - 16,023 (15.8)
     - 56,966 (57.4)
     - 448
   * - Tree, SS, all (461 ports, 1 scan input)
     - 462
     - 9,361 (64.3)
     - 7,316 (29.4)
     - 12,880 (28.3)
     - 23,771 (72.8)
     - 160
   * - Route, FF, port
     - 197
     - 507 (12.2)
     - 2,549 (25.1)
     - 3,452 (18.1)
     - 11,010 (68.9)
     - 0
   * - Route, FF, scan input
     - 137
     - 422 (9.6)
     - 2,065 (25.4)
     - 928 (11.2)
     - 6,407 (62.2)
     - 0
   * - Route, FF, all (with 3 SRAM pins and 9 register D)
     - 346
     - 950 (12.2)
     - 4,776 (25.4)
     - 4,508 (18.1)
     - 18,022 (68.9)
     - 0

.. list-table:: Top (margin 10 ps)
   :header-rows: 1

   * - Stage, corner, class
     - Endpoints
     - Shortfall
     - Skew
     - Derate
     - Data path
     - Below 0 ps
   * - Tree, FF, port
     - 142
     - 4,857 (49.0)
     - 1,517 (12.0)
     - 3,669 (25.9)
     - 2,885 (44.7)
     - 141
   * - Tree, FF, all (with 4 scan inputs)
     - 146
     - 4,863 (49.0)
     - 1,563 (13.0)
     - 3,688 (25.9)
     - 3,016 (44.7)
     - 141
   * - Tree, SS, port
     - 141
     - 7,384 (74.8)
     - 3,698 (28.7)
     - 6,410 (45.6)
     - 5,262 (64.8)
     - 141
   * - Route, FF, partition pin
     - 773
     - 5,376 (14.4)
     - 18,026 (26.4)
     - 20,733 (27.0)
     - 47,297 (70.8)
     - 250
   * - Route, FF, all (with 4 ports)
     - 777
     - 5,381 (14.4)
     - 18,067 (26.4)
     - 20,838 (27.0)
     - 47,509 (70.8)
     - 250

No level has an endpoint below its margin at SS after global routing.

Ports carry most of the shortfall after the tree: 18,235 of 28,397 ps in the
slice, 14,922 of 26,226 ps in the batch unit and nearly all of the top's. Every
input's minimum delay is 0 ps from the register nearest the mean arrival, so
a capture register later than the mean fails by its skew. With no
reconvergence credit the whole tree's early and late derates come in, 14 ps on
average in the slice, whose tree is about 140 ps deep at FF, and 26 ps in the
top's tree of about 260 ps. The data path from a port gives back only 8 ps on
average in the slice and 20 ps at the top.

Scan inputs are the most endpoints, 1,761 in the slice and 860 in the batch
unit, but each falls short by only 3.9 and 7.8 ps on average. Only 78 and 9 of
them are below 0 ps, so the flow's margin alone puts the rest in the repair.
Most SRAM pins are the same, with only 104 of the slice's 445 and 75 of the
batch unit's 320 below 0 ps. Across the slice, 2,030 of the 2,764 endpoints
after the tree fail only by the margin.

After global routing neither partition has an endpoint below 0 ps, so every
one of their endpoints there is in the repair for the margin alone. The top's
773 endpoints are the slices' return-stream inputs from the die's ports
(``rr0_data`` to ``rr3_data``), 250 of them below 0 ps. At nominal the slices'
registers stood 23 ps later than the ports' reference register on average.
The stage repairs before its post-route hook
evens out the partitions' branches (which then found the slices up to 10 ps
off), and it estimates the wires with the platform's values, where the
branches were balanced with the extraction rules. The same snapshot, estimated
again from its routes and timed in func at FF, gave these endpoints below the
margin. Estimated again with the platform's values, the top gives 795 where
the stage's own estimates gave 777.

.. list-table:: Global route snapshot, estimated again
   :header-rows: 1

   * - Level
     - Platform's wire values
     - Extraction rules
   * - Slice
     - 221, shortfall 237 ps, worst 8.6 ps
     - 130, shortfall 141 ps, worst 8.6 ps
   * - Batch unit
     - 333, shortfall 967 ps, worst 12.4 ps
     - 83, shortfall 127 ps, worst 5.1 ps
   * - Top
     - 795, shortfall 5,459 ps, worst 14.4 ps
     - 297, shortfall 338 ps, worst 3.5 ps

The repair itself times both corners at once in the flow's own mode, with
``scan_en`` free, and after global routing it reads the SDC that the tree
stage wrote, whose port budgets count from the reference registers chosen
then. Timed that way the snapshots give 2,764, 1,857 and 156 endpoints after
the tree and 355, 431 and 883 after global routing, where FF alone with the
SDC read afresh gave 221, 346 and 810 in that mode. The repair reported
2,765, 1,725 and 154, then 355, 619 and 884. The batch unit's differ because
its repair first mends setup in the same command, and at global routing its
5,960 resized cells raised the count from 431 to 619.

Flow against sign-off
---------------------

The flow's timer read each level's final layout with the flow's own
parasitics (``6_final.spef``) and the global-routed layout (``5_1_grt.odb``)
estimated from its routes, at FF with the flow's libraries. On sign-off's 200
worst hold endpoints of each mode, the gap is the flow's slack less sign-off's
(positive where sign-off is worse). Shift gave the same figures as func.

.. list-table:: Largest gap, and the mean over the 200 endpoints (ps)
   :header-rows: 1

   * - Level
     - Final layout
     - Global route, platform's wire values
     - Global route, extraction rules
   * - Slice
     - 2.0 at ``u_mask.mask_data[188]$_DFF_P_/SI``, mean 0.6
     - 10.9 at ``input_tag[8]$_DFF_P_/D``, mean 1.6
     - 5.6, mean 1.0
   * - Batch unit
     - 3.1 at ``u_stage.g_side[9].side_q[6]$_DFF_P_/SI``, mean 0.5
     - 8.1 at ``u_merge.merge_data_q[403]$_DFF_P_/SI``, mean 0.7
     - 7.3, mean 0.7
   * - Top
     - 2.6 at ``u_decode.decode_q[44]$_DFF_P_/D``, mean 0.2
     - 10.4 at ``u_decode.head_q[43]$_DFF_P_/D``, mean 1.2
     - 4.8, mean 0.4

At global routing, the last stage that repairs hold, the slice's largest gap
(10.9 ps at sign-off's worst endpoint) exceeds its 10 ps margin. On the final
layout the gap is at most 3.1 ps.

Power
-----

The split comes from sign-off's own power run (``instances.tsv``), grouped by
the final DEF. The clock network is every buffer and inverter that drives a
clock net, and the clock gates. Macros carry their Liberty power and the
2.0 mW for each SRAM that the limits add. The groups add up to sign-off's
``power_mw`` for every level.

.. list-table:: Power in mW, and share of the level's total
   :header-rows: 1

   * - Group
     - Slice
     - Batch unit
     - Top
   * - Registers
     - 8.95 (27.6%)
     - 4.27 (4.9%)
     - 0.48 (0.4%)
   * - Combinational logic
     - 3.13 (9.7%)
     - 9.52 (10.8%)
     - 0.03 (0.0%)
   * - Clock network
     - 3.13 (9.7%)
     - 1.89 (2.1%)
     - 0.61 (0.5%)
   * - Macros
     - 15.48 (47.7%)
     - 70.62 (80.2%)
     - 125.70 (95.7%)
   * - Hold cells
     - 1.27 (3.9%)
     - 0.89 (1.0%)
     - 0.79 (0.6%)
   * - Port buffers
     - 0.48 (1.5%)
     - 0.85 (1.0%)
     - 1.23 (0.9%)
   * - Bus buffers
     - none
     - none
     - 2.55 (1.9%)
   * - Total (``power_mw``)
     - 32.44
     - 88.03
     - 131.40

The activity is that of the workload test, simulated on the final netlist by
sign-off and counted over its steady window from 442.7 to 1,554.0 ns, at the
typical corner in func mode with typical parasitics. Every pin carries it.
The clock makes 2.25 x 10^9 transitions a second (1.125 GHz), and the other
pins toggle 0.22 to 0.24 times a cycle on average. The top's figure holds the
partitions as fixed figures and not as this run's power: 22.7 mW for each
slice and 34.9 mW for the batch unit, their earlier whole runs with 2.0 mW for
each SRAM. The engine's hold cells draw 6.76 mW (four slices, the batch unit
and the top).

Not measured
------------

* The hold cells of the final layouts by the class where their chain ends,
  with their count and area, come from ``make cell-counts`` and were not
  read for this record.
* The flow was compared with sign-off at FF only, on sign-off's 200 worst
  endpoints of each mode.
* The data path part holds the data path's own early derate, which was not
  split out.
* Inside a partition the split sees only the registers' mean insertion, not
  each register's arrival.
* The nominal skew leaves out the small reconvergence credit that remains at
  nominal slews (1.2 ps on the path that was checked by hand).
* Sign-off reads the kit's sequential libraries with the clock gates'
  ``when`` conditions removed, and the flow's timer read them as they are.
  The comparison does not separate this from the parasitics.
