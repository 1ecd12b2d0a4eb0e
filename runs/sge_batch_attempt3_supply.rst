Batch unit at 53%, attempt 3: M6 supply straps
==============================================

After attempt 1, M6 carried 101% of its resource and was the layer that
overflowed most. It is the only horizontal layer over the staging files, and
the partition's supply straps (0.288 um pairs every 5.4 um) take about 13% of
its tracks.

The trial set the M6 straps of the batch unit 10.8 um apart, with the
``PDN_M6_PITCH`` setting that the power grid script now reads. A second trial
also lowered the placement density target by 0.15 (``PLACE_DENSITY_LB_ADDON =
0.05``), so that fewer cells crowd the strip under the files.

.. list-table:: Global routing at 53%
   :header-rows: 1

   * - Figure
     - 5.4 um straps
     - 10.8 um straps
     - 10.8 um straps, lower density
     - 5.4 um straps, lower density
   * - Total overflow (tracks)
     - 40,204
     - 35,239
     - 38,841
     - 38,868
   * - Gcell edges short of tracks
     - 945
     - 6,249
     - 560
     - 2,809

No variant routed. The wider straps also move the wrong way for the static
IR drop, which the staging files already break (see the batch unit's closure
record), so they were not kept.

Cause of the miss
-----------------

At 53% the core is 42.4 um high and the staging files, 28 um high, fill the
east half of it. Across a cut at x = 130 um the placed design has 1,361 nets:
the east column's 523 lines on their way west to the input register, the
merge output on its way to the files and the output register, the files' read
data and the write port's 548 wires to the east edge. The strip under the
files and M6 over them offer about 1,000 tracks there. The east column's
lines must cross that region wherever the two columns meet, because their
pins lie under the files. Moving the row of files west or to the middle of
the unit made it worse (85,264 and 109,438 tracks), and so did a placement
region that pulled the input register toward the files (77,475).

A later count by class on run 39's outline (run 53, `record
<sge_batch_cut_count.rst>`__) traced each net to the registers and ports at
its ends. It found 1,141 to 1,208 nets across the middles of files 0, 2 and
4, and showed that any arrangement of standing files carries at least about
1,085 nets across them, against the router's 866 tracks.
