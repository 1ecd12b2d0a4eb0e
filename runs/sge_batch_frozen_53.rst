Batch unit at 53% with the frozen netlist
=========================================

The three attempts at the batch unit's 53% starting utilization (runs 6 to 8)
ran on the netlist before the RTL freeze, on an outline 208.3 um wide. Run 39
repeated the plain 53% floorplan once with the frozen netlist (2,975 flops, as
before) and the frozen width of 204.876 um, to learn whether the miss still
stands. Only the utilization changed (``floorplan.py --set
BATCH_UTILIZATION=0.53``), which gives an outline of 204.876 x 44.550 um and a
core 42.39 um high. The staging files keep their 28 um at the north edge.

Global routing failed as before. The router put the worst demand over the
third pair of staging files, where the east column's lines, the files' data
and the write port cross on M6. It ended with 41,817 tracks of overflow on
32,957 gcell edges, 9,549 of them short of tracks, and stopped on congestion.
In 53% of the unit the demand exceeded what detailed routing can fill, up to
196% near (147.1, 38.8) um.

.. list-table:: Global routing of the frozen netlist
   :header-rows: 1

   * - Figure
     - 48.9% (run 34)
     - 53% (run 39)
   * - Outline (um)
     - 204.876 x 48.060
     - 204.876 x 44.550
   * - Total overflow (tracks)
     - 12,224
     - 41,817
   * - Gcell edges short of tracks
     - 2
     - 9,549
   * - M6 demand (% of resource)
     - 84.8
     - 100.4
   * - M4 demand (% of resource)
     - 71.7
     - 81.2
   * - Worst setup slack after placement, flow (ps)
     - -5.6
     - -22.3

The overflow figures are the router's last pass before its repair of single
nets. In run 34 that repair then cleared the two short edges, and every edge
left above the derated capacity had free tracks. Run 39 stopped before it.

The cause is the one that the third attempt's record gives: the horizontal
layers left beside and over the files cannot carry the nets that cross the
east half of the unit, and the frozen netlist crosses there with as many.
Nothing was changed, and the miss stays listed at 48.9%. Not run: detailed
routing and any sign-off check of this outline, since global routing failed.

Run 53 repeated this floorplan with the current flow and gave the same global
route. Its count of the nets across the files by class, and the least load
that any arrangement of standing files carries (about 1,085 nets against the
router's 866 tracks), are in the `record <sge_batch_cut_count.rst>`__.
