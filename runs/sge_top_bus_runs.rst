Top: clock aim, budgets with sign-off parasitics, and the bus runs
==================================================================

Runs 30 to 32 were the first ``make signoff`` from a clean build (commit
65a7e84). Every level gave ``SIGNOFF PASS``, but flat timing with the sign-off
command's parasitics missed two boundary budgets, and the changes that followed
made the top's global routing fail. Runs 33 to 38 found the causes.

Clock aim (runs 30 to 32)
-------------------------

Before run 30 the top aimed its own registers at the partitions' insertion
delay as their Liberty views give it, the clock tree path of the view divided
by the late derate. That path lies 5 to 12 ps above the mean arrival at the
partitions' registers (slice 231.2 against 223.1 ps at SS, batch unit 276.0
against 263.8 ps), so the top's registers came out that much late. Each view
session now records the mean beside the view, and the top aims at it. With the
layout flow's parasitics, the levels' mean arrivals lay 6.0 ps apart at SS
(run 27: 11.5 ps with the sign-off parasitics) and every boundary met its
budget, the least by 7 ps.

Budgets with the sign-off parasitics (run 32)
---------------------------------------------

The sign-off command's extraction told another story. On the same layout it
put up to 24 ps more on the return streams' M7 runs than the layout flow's
extraction, and ``u_slice0``'s registers 11 ps later.

.. code-block:: text

   flow parasitics      rr_valid and 2 more  u_slice3  in  506  492   14
   sign-off parasitics  rr_valid and 2 more  u_slice3  in  506  516  -10
   sign-off parasitics  rr_valid and 2 more  u_slice2  in  506  507   -1
   sign-off parasitics  wq_ready             u_slice1  out 650  649    1
   sign-off parasitics  wr_ready             u_batch   in  384  382    2
   flat_timing: func SS clock: levels' means 441.9 to 458.1 ps apart by 16.1 ps

The paths themselves had 86 to 160 ps of flat setup slack, so the partitions
held spare time on them. The four routes gave the top 25 ps (return streams to
the upper slices), 30 ps split with the slice (top logic to the far slice), and
15 ps each (north edge to the batch unit, east edge to the batch unit) more,
and the partitions were rebuilt to their new budgets (runs 33 and 34).

Bus runs over the partitions (runs 35 to 38)
--------------------------------------------

Run 35, the top on runs 33 and 34, stopped in global routing with 3,342 tracks
of overflow and stopped on congestion. Nearly every marker lay on ``rr2_data`` and
``rr3_data`` over the lower slices, in columns at the M9 straps. Run 32 had
ended the same global routing with one edge over, so the top had been on the
edge all along.

Every M9 strap over a partition stacks vias down to the partition's M6 pins,
and global routing counts each stack as an M7 blockage. Over a partition a bus
wire cannot step round one, since M6 belongs to the partition and M8 to the
supply. With the wide and the narrow pairs stacked, about 40% of the M7 tracks
in a bus range were blocked, and the 524 wires of a stream had about 510 free tracks
under the slice's 50 um pin range. A script meant to take the wide straps'
stacks out tested the via's width, which for a stack is the 0.51 um cut array,
and never matched.

.. list-table::
   :header-rows: 1

   * - Run
     - Stacks in the bus runs
     - First-route overflow (tracks)
     - End of global route
     - Top IR drop, VDD / VSS
     - Flat budgets
   * - 35
     - all
     - 16,332
     - 3,342 tracks, failed
     - not reached
     - not reached
   * - 36
     - none
     - 4,690
     - routed
     - 2.68% / 2.64% (over 2.2%)
     - met, least margin 10 ps
   * - 37
     - all, narrowed to 0.6 um under the wide straps
     - 16,332
     - 3,342 tracks, failed
     - not reached
     - not reached
   * - 38
     - stacking pairs only
     - 9,663
     - routed, two edges over
     - 2.02% / 1.87%
     - met, least margin 4 ps

Run 36 moved the worst IR drop from the batch unit into the lower slices (18.8
mV at ``u_slice1``), because the analysis draws each partition row's current at
the row's middle, inside the bus range. Run 37 changed nothing, because global
routing counts a stack by its cuts, which the narrow stack shares. Run 38 keeps
the stacking pairs in the bus ranges and takes the wide pairs' stacks out; the
worst IR point stays over the batch unit.

Runs 33, 34 and 38 are built by the committed scripts (commit dc9b98e). Their
sign-off figures come from the clean ``make signoff`` of that commit, in the
table of runs.
