Batch unit at 53%, attempt 6: a narrower unit at the released height
=====================================================================

The count of nets across the staging files (`record
<sge_batch_cut_count.rst>`__) shows that the cut through the files routes at
the released height of 48.060 um and not at 44.550 um, where the strip under
the files is 3.5 um lower. The 53% outline at the full width loses its area in
height. This attempt loses it in width instead and keeps the released height,
so that the strip under the files stays 17.9 um high.

Outline
-------

At 48.060 um the unit is 53% full at a width of 189.324 um (``floorplan.py
--set BATCH_UTILIZATION=0.53 --set BATCH_NARROW=15.5``): 9,098.9 um2 against
the goal of 9,130 um2, 52.99% planned, as run 39's 53% was 52.97%. The die
outline and the slice stay as released. The unit keeps its west edge, and its
east edge moves 15.5 um west, which leaves the top a strip 23.5 um wide beside
the die's east edge for the write port.

The slices' output pins span 198.8 um, more than the unit is wide. The east
column's lines would therefore land 15.5 um west of the slices' pins (at 136.1
to 186.3 um in the unit in place of 151.7 to 201.9 um), and the top would jog
its 1,046 wires in the 10 um channel under the unit. At any point of the jog
about 320 of them run side by side, against about 480 tracks on M2, M4 and M6
in the channel after derating. The top was not run, since the unit itself did
not route.

Result
------

Global routing passed. Its last pass left 20,382 tracks over the derated
capacity on 14,916 gcell edges, 35 of them short of tracks, and its repair of
single nets left none short, as in the released layout (12,224 tracks and 2
edges, then none). The files' cut carries about what it carries at 48.9%
(``sge_batch_cuts_run55.txt``, cuts through the middles of files 0, 2, 4 and
6):

.. list-table:: Nets across each cut
   :header-rows: 1

   * - Layout
     - File 0
     - File 2
     - File 4
     - File 6
   * - Run 48, 48.9%, 204.876 x 48.060 um (routes)
     - 1,168
     - 1,127
     - 1,161
     - 883
   * - Run 55, 53%, 189.324 x 48.060 um
     - 1,330
     - 1,136
     - 1,201
     - 957

Detailed routing did not close. It fell from 13,931 violations to 1,476 in
seven iterations and stopped there, since the count fell too slowly, and
1,200 s more of routing left the same 1,476. 1,080 of them lie at x = 70 to
90 um, below and beside file 0, where the traffic of the strip and of M6 over
the files turns into the logic, and 323 at x = 20 to 40 um, at the offset
table's south-east corner, where the west column's lines come out from under
the table. The cut at file 0 is the highest of the four, 1,330 nets.

The cause is the room for the logic west of the files. That region is 43.4
um wide in place of 59.0 um, and its cells fill 60% of it against 50% in the
released layout. At the mouth of the strip (x = 74 to 90 um) the cells fill
32% against 23%, among them 334 of the five-input gates that select the east
column's lines, against 99. At the table's corner they fill 27% against 22%,
mostly the port buffers of the west column's lines. These figures are of the
legal placement. The hold buffers come later and add to the same region: the
clock tree stage inserted 2,930 (238 um2), 1,476 of them at x = 25 to 75 um,
and the repair after global routing 1,430 more.

.. image:: sge_batch_attempt6_placement.png

Changes tried on this outline
-----------------------------

Each change followed from the reading above and was judged at global routing,
which had passed before it. The figures are those of the main global route,
before the repairs that follow it.

.. list-table:: Global routing of the 189.324 x 48.060 um outline
   :header-rows: 1

   * - Change
     - Edges short of free tracks at the end
     - Tightest area
     - Worst setup slack after placement (ps)
   * - None (run 55)
     - 0
     - 137% at (80.9, 43.3) um
     - -1.3
   * - Cell density held to 50% at the mouth and under the table during
       global placement (``MOUTH_DENSITY=50``)
     - 300
     - 155% at (77.5, 37.6) um
     - -32.3
   * - Lower density target, 0.587 in place of 0.634
     - 117
     - 152% at (77.5, 43.3) um
     - -2.1
   * - Merge output register held west of the files (``DATAPATH_REGIONS=1
       WRITE_BAND=0``)
     - 3,352
     - 202% at (78.7, 38.8) um
     - -97.3
   * - Merge output and write registers held, as in the fifth attempt
     - 3,238
     - 192% at (109.4, 38.8) um
     - not read

Every change that moved cells away from the mouth moved them beside file 0's
west side, higher up, and the crowding followed. The router's option to let
wires leave the tracks gave the same 1,476 violations.

To learn whether the hold buffers cause the crowding, one run left out hold
repair altogether (``HOLD_SLACK_MARGIN = -1000``, a probe and no usable
layout). It had no hold buffer, routed globally with no edge short, and
detailed routing stopped at 1,880 violations, 1,650 of them at x = 70 to 92
um: under file 0 on M2 and M4 across the whole strip, and over it on M6. The
table's corner was clear. The blocker is therefore the traffic through the
strip under the first file, which carries the most nets of any cut (1,330),
and not the hold buffers.

Not run: the top's jog, the final stage, the partition views and every
sign-off check of this outline. The options stay in the floorplan script, off
by default. The density limits are dropped after global placement, since
legalization refuses fixed taps under them.

At 53%, then, the batch unit either has too few tracks across its staging
files (full width, runs 53 and 54) or too little room for its logic west of
them (this outline), and the 48.9% floorplan stays.
