Scan chains stitched by clock leaf
==================================

Runs 69 to 73 took every level through the layout flow with the scan chains
stitched a second time after the clock tree (commits ee95edb and a243cfb), on
four cores in a build of their own. A rebuild of the release scripts on four
cores first gave the same final netlists as release 1.0, so the release
figures below are the baseline.

Cause
-----

Release 1.0 stitches the chains once, after the first global placement, in
eight bands of rows by position. The clock tree does not exist then, so
neighbours in a chain often hang on different leaf buffers. In the routed
slice 3,898 of the links between two flops joined different leaves, and 2,325
of those scan inputs got hold buffers. No link within one leaf got any. The
batch unit had 1,268 such links, with buffers on 881.

Fix
---

The clock tree hook now takes each level's scan flops again, grouped by the
net on their clock pin, and stitches them in one order that is cut into eight
chains of 918 flops in the slice, 371 or 372 in the batch unit and 118 or 119
at the top, as before. The order runs through one group after another, each
group from the flop nearest the one before, and writes ``scan_order.txt``
among the flow's reports.

Run 69 took the groups along a serpentine over the whole level, so a chain
could start and end anywhere on it. The slice took 2,727 and 531 hold buffers
at the two stages. In the batch unit, whose scan ports stand on the west edge
of a 204.9 um wide outline, setup slack after global routing fell to
-47.2 ps (-8.4 in the release), and the final worst setup path ran from
``u_merge.merge_data_q[479]`` to ``scan_out[2]``, at +11.5 ps against
+23.2. Runs 70 to 73 therefore deal the groups by flop count into two bands
a chain along the port edge, out on one and back on the next, so that every
chain starts and ends near its ports.

Run 72, the first top, put ``reset_distribution_q[5]`` behind the reset
synchronizer's first stage, which must feed its second stage alone. The
second stage takes its D through an inverter, since a scan flop has an
inverted output only, and the search for the second stage looked for a D on
the first stage's own net and found none. The placement stitch had kept the
two stages together by position alone. The search now follows buffers and
inverters, and stops the flow where it finds no second stage. With that fix
the three levels ran again (run 73). The slice's and the batch unit's final
netlists came out the same as in runs 70 and 71, and the top's placement the
same as in run 72. The hook printed:

.. code-block:: text

   Scan restitch: 7344 flops on 255 clock leaves, ports on the west edge, 254 leaf changes (3898 before), 12716 um of scan wire between flops (12542 um before)
   Scan restitch: 2975 flops on 141 clock leaves, ports on the west edge, 140 leaf changes (1280 before), 7095 um of scan wire between flops (9129 um before)
   Scan restitch: 947 flops on 52 clock leaves, ports on the north edge, 50 leaf changes (180 before), 2742 um of scan wire between flops (4387 um before)

A chain changes leaf 29 to 35 times in the slice, 10 to 32 times in the batch
unit and 5 to 11 times at the top.

Results
-------

Hold buffers are the instances named ``hold`` and a number. The clock tree
figures come from the stage's database with placement parasitics, those after
global routing from the flow's metrics, and the final ones from the flow's
report on the routed layout. Sign-off figures come from ``signoff run ...
--only slack,clocks,electrical`` on runs 70, 71 and 73, which passed all
three checks at every level.

.. list-table:: Release 1.0 (runs 47 to 49) against runs 70, 71 and 73
   :header-rows: 1

   * - Figure
     - Slice
     - Batch unit
     - Top
   * - Hold buffers, clock tree stage
     - 4,420 to 2,722
     - 2,566 to 1,732
     - 340 to 309
   * - Hold buffers added after global routing
     - 797 to 435
     - 1,217 to 1,130
     - 1,712 to 375
   * - Hold buffers, routed
     - 5,217 to 3,157
     - 3,662 to 2,812
     - 2,052 to 684
   * - Of those, in chains that end at a scan input
     - 2,357 to 152
     - 1,150 to 144
     - 18 to 11
   * - Setup slack, clock tree stage (ps)
     - +35.4 to +27.7
     - +31.5 to +32.1
     - +8.5 to +27.6
   * - Hold slack, clock tree stage (ps)
     - +9.9 to +10.3
     - +20.0 to +20.0
     - +10.4 to +10.2
   * - Setup slack, global routing (ps)
     - +18.8 to +19.7
     - -8.4 to +7.0
     - +17.1 to +20.2
   * - Hold slack, global routing (ps)
     - +10.3 to +10.8
     - +18.4 to +12.1
     - +15.0 to +13.3
   * - Setup slack, routed, flow (ps)
     - +40.9 to +28.4
     - +23.2 to +21.9
     - +21.0 to +32.0
   * - Hold slack, routed, flow (ps)
     - +5.0 to +11.0
     - +19.2 to +14.1
     - +11.2 to +11.5
   * - Setup slack at SS, sign-off (ps)
     - +40.6 to +28.8
     - +20.9 to +23.2
     - +24.0 to +33.0
   * - Hold slack, sign-off (ps)
     - +7.6 to +10.6
     - +18.1 to +14.9
     - +11.9 to +5.5
   * - Cell area, routed (um2)
     - 8,723 to 8,589
     - 5,446 to 5,369
     - 75,626 to 75,479

The engine's routed hold buffers fall from 26,582 to 16,124. Detailed routing
ended with no violation at every level. Flat timing with the parasitics of
these sign-off runs passed in both modes at SS and FF, with +28.4 ps of setup
at SS and +8.3 ps of hold at FF (release +22.4 and +9.9), and every boundary
within its budget, the least margin 13 ps on ``u_slice1``'s ``wq_ready``
(release 4 ps) and 14 ps on the batch unit's ``wr_ready`` (release 9 ps).

The scan shift check passed at every level on the final netlists, with the
release's chain lengths (top chains of 4,161 to 4,163 flops) and
polarities. The floorplan check passed on the slice's and the top's placement
and on the top's final layout. On the batch unit it failed only on the
required utilization (48.9% against 53%), as on the release layout, and
passed with the pending list. The hand-off package's order check passed on a
package assembled from this build and refused the case with two flops
swapped.

Open points
-----------

- The top's fall in hold buffers comes mostly from the slices' return data
  inputs, not from its own chains. In the release 1,494 of its hold buffers
  end at ``rr_data`` pins, and here 196. The largest hold requirement of each
  ``rr_data`` pin in the new slice view at FF is on average 1.3 ps lower
  (97.7 against 99.0 ps). That so small a shift removed so many buffers shows
  that these paths sit near the margin, so the count can swing back with the
  next slice layout.
- The top's hold slack at sign-off fell from +11.9 to +5.5 ps, and the
  batch unit's from +18.1 to +14.9 ps. Both are met, and their paths were
  not analysed.
- About half of the leaf changes still get a hold buffer (132 of the slice's
  254). Taking the groups from later to earlier clock arrivals was not tried.
- The slice's setup slack fell by about 12 ps at sign-off. The flow's worst
  path now runs from ``wq_valid`` to ``u_credit.item_kind[1]`` and touches
  no chain. It was not analysed further.
- No whole sign-off run was made, so DRC, LVS, equivalence, the gate-level
  testbench, IR drop and the levels check are unchecked on these layouts.
  ``make handoff`` was not run whole, since the build's sign-off reports are
  the release's and its package check refuses them.
