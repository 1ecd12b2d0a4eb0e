Batch unit at 53%, attempt 5: registers held to the data flow
=============================================================

The count of nets across the staging files (`record
<sge_batch_cut_count.rst>`__) found that the placer spreads the merge output
register over the west half of the files and the write register along the
strip under them, so that merge logic, merge output and the write register's
outputs all cross the same cuts. It also found a least load for any
arrangement: one column's lines and the line itself, about 1,085 nets on a
cut between the columns. This attempt holds the registers to the arrangement
that gives that least load, to measure how close the placement comes and
whether global routing follows.

Two groups of registers are held in fenced regions from the floorplan on
(``floorplan.py --set BATCH_UTILIZATION=0.53 --set DATAPATH_REGIONS=1``):

- the merge output register (``u_merge.merge_data_q``, 512 flops) in a band
  8.64 um wide against the west side of the files, so that each line bit
  crosses the span once, as merge output on its way to its file;
- each pair's 128 bits of the write register (``u_stage.wr_data_q``) in a
  band 4.32 um high just under that pair, where the file's read data and the
  merge output for the same lane arrive.

The third attempt once pulled the input register toward the files with a
region (77,475 tracks of overflow). This one leaves the input register to the
placer and holds the two groups that the count finds spread over the span.
The regions are fences in the placer: no other cell enters them, so each is
sized for its registers alone. The scan swap now keeps an instance's region
when it builds the scan flop anew, without which the regions stayed empty.
With the option off, the plan files and the placement are the same as
before, byte for byte.

Result
------

The registers landed where they were held (picture below: held registers in
magenta). The merge output and write register flows came down to what the
arrangement predicts (512, 385, 257 and 128 nets of merge output at the four
cuts). The totals did not fall, because the east column's two slices still
reach their select logic as separate nets (607 at x = 150.5 um) and the
write register's outputs now cross every cut east of their lane (436 at x =
177.2 um).

.. list-table:: Nets across each cut (``sge_batch_cuts_run54.txt``)
   :header-rows: 1

   * - Layout
     - x = 97.0
     - x = 123.7
     - x = 150.5
     - x = 177.2
   * - Run 53, 53%, placer's choice
     - 1,141
     - 1,162
     - 1,208
     - 982
   * - Run 54, 53%, registers held
     - 1,203
     - 1,185
     - 1,257
     - 887

Global routing failed again. It ended with fewer edges short of tracks but
more overflow, and it moved the tightest area to the offset table's
south-west corner, where 348 pins of the west column's lines enter under the
table (at 53% the table stands 0.36 um above the core's lower edge). There
the demand reached 183% of what detailed routing can fill, and across x =
152.8 um the router counted 1,261 nets on 834 tracks.

.. list-table:: Global routing at 53%
   :header-rows: 1

   * - Figure
     - Run 53, placer's choice
     - Run 54, registers held
   * - Outline (um)
     - 204.876 x 44.550
     - 204.876 x 44.550
   * - Worst setup slack after placement, flow (ps)
     - -22.3
     - -80.2
   * - Total negative slack after placement, flow (ps)
     - -59
     - -177
   * - Total overflow (tracks)
     - 41,817
     - 44,505
   * - Gcell edges short of tracks
     - 9,549
     - 1,554
   * - M6 demand (% of resource)
     - 100.4
     - 101.7
   * - M4 demand (% of resource)
     - 81.2
     - 81.7
   * - Nets and router's tracks across x = 152.8 um
     - 1,214 on 866
     - 1,261 on 834
   * - Tightest area
     - 196% at (147.1, 38.8) um, over the files
     - 183% at (27.4, 1.1) um, at the offset table

The worst path after placement runs from ``u_stage.read_pointer_q[3]`` to
``u_offset.close_valid_q``, since the fences pull the stage control apart
from the offset logic.

.. image:: sge_batch_attempt5_placement.png

Cause
-----

Holding the registers gives the least load that the count allows on the
merge output and write register flows, and the cut still carries 1,257 nets
against 834 tracks. Even with the east column's lines joined at their pins,
the cut would carry about 1,170, and the arrangement's floor of 1,085 is 30%
above what the router counts, where the released 48.9% layout routes at
about 15% above. The standing files leave too little room across the span at
53% for the line to pass it once and one column's lines to pass it once,
which no placement avoids. No further attempt was run: joining the east
column's lines at their pins is the one step left toward the floor, and it
leaves the cut 40% over the router's count. The option stays in the
floorplan script, off by default, and the 48.9% floorplan stays.

``sge_batch_53_placement.png`` shows run 53's placement with the same
registers marked, for comparison. Not run: detailed routing and every
sign-off check of this outline, since global routing failed.
