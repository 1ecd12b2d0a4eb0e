Clock balance and hold recovery for release 2.1
===============================================

Release 2.1 lays out every level again at 833 ps on release 2.0's RTL, die,
outlines, pins, budgets and minimum delays, to balance the clock trees and to
repair hold on estimates that agree with sign-off. This record covers the
trial layouts (runs 146 to 160). The measurement of release 2.0 that chose the
fixes is in `the measurement record <measurement_2_1.rst>`_, and the release
runs are in `the release record <release_2.1.rst>`_.

The trial layouts ran in folders of their own from release 2.0's synthesis
and were not kept. Their figures come from the flow's own extraction
(``6_final.spef``) at SS in the functional mode, timed by the draft of the
leaf measurement that became ``make clock-leaves`` and by flat timing
(``make check-flat-833``) on the flow's parasitics, which reads up to a few
picoseconds away from sign-off's. Skew is the spread of late arrivals at a
level's registers and insertion their mean, for a partition alone from its
clock pin and in flat timing from the port.

Partition trees
---------------

Release 2.0's slice already spread its late arrivals over 32.5 ps at the tree
stage by the timer, while the tree builder reported 19.4 ps. Its 813 ungated
registers arrived at about 207 ps and the registers behind its 13 clock gates
at 213 to 223 ps. Every gate was the RTL's RVT ``ICGx1``, which drove its
branch's first ``BUFx24`` with a 40 to 55 ps edge at SS and took about 37 ps
from clock to gated clock. The batch unit spread 17.6 ps at the tree stage and
29.7 ps at sign-off, most of the growth at global routing. Most of it sat in
two wide gated branches: ``u_stage.u_output_gate`` (546 registers over 198 um,
28 um from the middle of its registers), whose mean rose 23.5 ps from the tree
stage to sign-off, 14.6 ps of it on the way from the root to the gate, and
whose own spread grew from 9.0 to 15.6 ps, and ``u_merge.u_merge_gate``
(512 registers over 130 um), which rose 13.1 ps and spread from 5.2 to
11.3 ps, against about 11 ps for the whole tree. Neither branch's late leaves
are simply its far ones.

The fix kept is to size every partition clock gate to SLVT ``ICGx4`` before
the tree is built (``CLOCK_GATE_CELL``). The cell has the same function and
pins, so the netlist stays equal to the RTL; sign-off's ``rtl`` check passed
on the sized slice. The slice's spread fell from 30.9 to 17.4 ps and its
insertion from 214 to 172 ps. The batch unit's insertion fell from 253 to
209 ps, but its spread stayed near 27 ps.

.. list-table:: Partition trees (flow parasitics, SS)
   :header-rows: 1

   * - Run
     - Change
     - Slice skew, insertion (ps)
     - Batch unit skew, insertion (ps)
   * - 2.0
     - Release 2.0's trees
     - 30.9, 213.7
     - 27.1, 252.9
   * - 146
     - Clock gates sized to SLVT ``ICGx4`` (kept)
     - 17.4, 172.1
     - 26.6, 209.0
   * - 147
     - 146 with the tree builder's own repair before each timing repair,
       judged by worst slack
     - 17.0, 172.1
     - 28.2, 210.3
   * - 148
     - The tree builder's repair alone, with the RTL's ``ICGx1``
     - 22.8, 208.6
     - 33.1, 258.4
   * - 152
     - 146 with each clock gate moved to the middle of its registers
     - not run
     - 31.8, 208.2
   * - 153
     - 146 with a tree skew bound of 10 ps in place of 20 ps
     - not run
     - 28.3, 230.4
   * - 154
     - 146 with the tree builder's repair at the tree stage judged by skew
     - not run
     - 29.7, 212.9
   * - 155
     - 146 with a delay buffer ahead of each leaf more than 8 ps early at the
       tree stage (36 buffers)
     - not run
     - 33.9, 215.8
   * - 156
     - 146 with clock gates free to be copied
     - not run
     - no copy made, tree as 146

The tree builder's repair (runs 147 and 154) kept no round that gained: judged
by slack it undid every round, and judged by skew it left 29.4 ps at 29.4 ps.
Moving the gates (run 152) lengthened the wires from the tree to the gates,
and the tighter bound (run 153) built a deeper tree. The leaf delays of
run 155 were chosen on the tree stage's estimate, which puts the wide branches
13 to 24 ps earlier than sign-off does, and they left the 64 staging side
gates, whose leaves are the gates themselves, early. The batch unit's
late arrivals therefore stay over the 20 ps aim. The cause is its two wide
gated branches, whose wires to the gates and below them the tree builder
balances on placement estimates that price them 13 to 24 ps low, and which
none of the builder's own options or the placement and padding attempts
corrected.

Top balance
-----------

With release 2.0's branches on run 146's partitions (run 149), the levels'
means lay 20.0 ps apart at SS and 10.6 ps at FF. Every partition came out
early at SS and late at FF against the top's own registers, so the outlier was
the top's own tree, which the top fed through delay buffers at the port while
every partition's branch carried 70 to 430 um of wire in ``BUFx24`` stages.
Shorter branch stages (run 150, 80 um in place of 160 um) and delay buffers of
SLVT alone (run 157) each left ``u_slice1`` 13 to 18 ps early at SS and 10 to
13 ps late at FF, and run 150 raised the top's insertion to 347 ps.

The fix kept feeds the top's own tree through a branch of the same
``BUFx24`` stages at the same stride, out along the west strip to a turn at
(20, 160) um and back to the tree's root, about 370 um (run 158). On the
global routes the partitions then came within -7.3 to +2.2 ps of the top at
SS and -3.0 to +3.1 ps at FF, and flat timing put the six levels' means 5.7 ps
apart at SS and 9.4 ps at FF (run 158), 9.4 and 7.4 ps on the integration
layouts (run 159).

Hold repair
-----------

The flow's last hold repair now estimates with the extraction rules'
capacitance scaled by layer (M2 0.83, M3 0.85, M4 0.88, M5 0.92, M6 1.00),
which took the largest shortfall of sign-off's hold slack against the flow's
on release 2.0's layout from 5.9, 13.1 and 1.1 ps to 4.0, 7.9 and 0.5 ps
(slice, batch unit, top). The fit makes setup estimates optimistic, so setup
repair keeps the platform's wire values. Each level's margin is the gap that
remains plus the largest growth of that gap seen from one layout to the next,
at least 6 ps: 10 ps in the slice, 15 ps in the batch unit (growth 6.5 ps) and
7 ps at the top. Run 151 had repaired the batch unit to 19 ps on the unfitted
estimate (332 hold cells, flow setup +25.7 ps) before the fit was ready.

.. list-table:: Integration layouts, run 159 (flow parasitics)
   :header-rows: 1

   * - Figure
     - Release 2.0 (runs 140 to 145)
     - Run 159
   * - Slice flow setup (ps)
     - +14.7
     - +30.2
   * - Batch unit flow setup (ps)
     - +22.8
     - +29.9
   * - Hold cells, slice, batch unit, top
     - 1,458, 501, 147
     - 1,316, 304, 141
   * - Flat setup at SS, hold at FF (ps)
     - +35.6, +5.9 (sign-off parasitics)
     - +37.3, +6.2
   * - Levels' means apart, SS and FF (ps)
     - 17.6, 10.9 (sign-off parasitics)
     - 9.4, 7.4

Run 159's flat timing found one boundary over its budget: the work-queue
inputs of ``u_slice1`` used 549 ps of their 547 ps. The launching register
(``u_decode.g_queue[1].count_q``) was placed in the top logic, 280 um from the
slice's pins behind ten ``BUFx2`` and ``BUFx3`` repeaters, where run 158 had
placed it in the channel beside the slice. Run 160 tried to repair the top to
every partition input budget with flow-only ``set_max_delay`` constraints,
but the router's timer adds the partition view's setup time and the capture
clock latency to such a constraint, so the repair chased the wrong bound and
flat setup fell to -9.5 ps (``cpl_ready`` into the completion logic). It was
not kept. The release layouts (runs 167 to 172), whose top repairs setup to
40 ps (run 166), met every boundary budget at both periods on sign-off's
parasitics, and the work-queue inputs of ``u_slice1`` came within budget.

Release layouts
---------------

On the layouts of ``make signoff`` of 1da19cc, flat timing on sign-off's
parasitics put the late arrivals of the slices 16.7 ps apart, the top's own
18.9 ps and the batch unit's 33.4 ps, the levels' means 6.6 ps apart at SS and
10.7 ps at FF, and every mean between 309.4 and 316.0 ps at SS (release
record). The batch unit's spread is wider than the best trial's 26.6 ps
(run 146) with no change to its tree settings: it follows its placement. Of
the aims, the batch unit's skew and the means at FF (by 0.7 ps) stay missed,
with the cause and attempts above.
