Batch unit at 53%, attempt 4: turned staging files
==================================================

The earlier attempts left the staging files standing, 28 um tall at the north
edge, so that every vertical cut through their 103 um span keeps only the
strip under them for M2 and M4 and M6 over them. At 53% that strip is 14.4 um,
and in run 39 the router counted 866 tracks for 1,214 nets across the cut at
x = 152.8 um. No other arrangement of standing files changes that figure,
because a file blocks M1 to M4 over its whole height wherever it stands.

This attempt turned the files a quarter (R90), so that each one is 28.0 x
8.36 um with its pins on the south edge, facing the logic. The eight files
stand abutted in two rows of four at the east end of the north edge (x = 83.8
to 195.8 um), with 0.5 um between the rows, lanes 0 to 3 below. The strip
under them grew to 25.1 um. The upper row's pins are reached on M5 over the
lower row, which the files leave free. Turned, a file's M4 supply bars run
north to south beside the M5 straps, so a macro grid for turned SRAMs joins
them to the M6 straps that cross them (15 to 17 stacks per supply net and
file). The origins are snapped so that the pins land on M4 and M5 tracks.

The plan takes ``--set FILE_ARRANGEMENT=turned`` with
``BATCH_UTILIZATION=0.53``, which gives run 39's outline of 204.876 x 44.550
um. The default stays ``pairs``, and the default plan files are the same byte
for byte as the current build's. The grid script adds the turned grid only
where a block is turned.

Result
------

Floorplan, placement and clock tree ran. Global routing stopped in its pin
access step, before any route. It found 28,350 access points and none for
784 macro pins, the first of them ``rdata_out[1]`` of the second file.

The list names 196 of a file's 208 signal pins. The 12 that were reached are
the first and last pin of each group (``rdata_out[0]`` and ``[63]``,
``wdata_in[0]`` and ``[63]``, and so on). A turned file has all its pins on
one M4 track along its south edge, 0.096 um apart, with the file's M4
blockage 0.1 um inside the edge. An end pin can leave sideways along that
track, and the others cannot. It found no more access points with the supply
grid removed, so the grid is not the cause.

The kit's M4 rules explain the rest. A via from M5 leaves an M4 pad of 0.046
x 0.024 um (0.0011 um2), under the layer's least area of 0.002 um2, and M4
takes only rectangles in its own, horizontal direction. A pad that meets the
area is at least 0.084 um long along the edge, so two neighbours 0.096 um
apart come 0.012 um apart, under the 0.024 um spacing. Only the end pins have
room to grow outward. No placement or orientation of a turned file changes
this, since the pin pitch along the edge is the file's own. (This paragraph
was added after the count of the nets across the standing files, `record
<sge_batch_cut_count.rst>`__.)

To see whether the turned files would relieve the congestion, the clock
tree's database was routed globally by hand without the pin access step, with
the flow's layer adjustments of 25% and 30 extra iterations. The router then
reached the pins' shapes directly. It ended with 20,235 tracks of overflow
on 17,741 gcell edges, 13 of them short of tracks, with M4 at 85.0% and M6 at
94.5% of their resources. The tightest area, (25.1, 1.1) to (27.4, 3.4) um,
asked for 141% of what detailed routing can fill, and 49.2% of the unit was
above 100%.

.. list-table:: The batch unit at 48.9% and at 53%
   :header-rows: 1

   * - Figure
     - Run 34, 48.9%, pairs
     - Run 39, 53%, pairs
     - 53%, turned
   * - Outline (um)
     - 204.876 x 48.060
     - 204.876 x 44.550
     - 204.876 x 44.550
   * - Strip under the files (um)
     - 17.9
     - 14.4
     - 25.1
   * - Worst setup slack after placement, flow (ps)
     - -5.6
     - -22.3
     - -17.3
   * - Total negative slack after placement, flow (ps)
     - -5.6
     - -59
     - -33
   * - Pins without access
     - 0
     - 0
     - 784
   * - Total overflow (tracks)
     - 12,224
     - 41,817
     - 20,235 (by hand, no pin access)
   * - Gcell edges short of tracks
     - 2
     - 9,549
     - 13 (by hand, no pin access)
   * - M6 demand (% of resource)
     - 84.8
     - 100.4
     - 94.5 (by hand)
   * - M4 demand (% of resource)
     - 71.7
     - 81.2
     - 85.0 (by hand)
   * - Tightest area
     - not read
     - 196% at (147.1, 38.8) um, over the files
     - 141% at (25.1, 1.1) um, at the offset table

Run 34's total negative slack is read from the current build, which gives run
34's layout. The worst path after placement ran from ``u_grant.grant_q[0]``
to ``u_merge.input_data_q[445]``.

With the files turned, global routing comes close to what routes at 48.9%:
13 short edges against run 39's 9,549, and the tightest area moves from the
files to the offset table's south-west corner. The turned files cannot be
wired with this register file's view, however, since its pins sit on a
horizontal edge only in M4. No second run was made, because no placement of a
turned file gives the router more than its end pins, and a standing file
blocks 28 um wherever it stands.

Not run: the flow's global routing with pin access (it stopped there),
detailed routing, the final stage and every sign-off check. The IR drop of the
turned grid was not checked. The hand routing is no flow result and is given
only as a measure of the congestion.
