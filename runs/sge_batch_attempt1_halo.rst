Batch unit at 53%, attempt 1: macro halos
=========================================

The batch unit (11,853 cells, 2,975 flops, nine macros) failed global routing
at its 53% target, on an outline of 208.3 x 44.6 um. The congestion map put
the overflow over the offset table and the staging files and in the strip
under the files. The placement picture showed why: every cell stood in the
50 um between the offset table and the files, or in a strip 4 um high along
the south edge, and nothing stood within 10 um of a macro.

The flow's macro placement step gives each macro the platform's halo of
10 um, as soft blockages. The offset table fills the core's height and the
files two thirds of it, so the halos took the strip under the files and
37 um around the table. Global placement had 2,485 um2 of free area for
2,308 um2 of cells, and 4,414 um2 once the halos were 2 um.

The batch unit now sets ``MACRO_PLACE_HALO = 2 2``, the 2 um that the floorplan
already keeps around its macros.

.. code-block:: text

   - PLACEMENT + SOFT + COMPONENT u_offset.u_table.u_macro RECT ( 3122 -8560 ) ( 39842 53440 ) ;
   - PLACEMENT + SOFT + COMPONENT u_stage.g_lane\[0\].u_regfile.u_macro RECT ( 86282 5456 ) ( 114642 53456 ) ;

Global routing with 2 um halos still ended with 40,355 tracks of overflow on
20,511 gcell edges, 945 of them short of tracks, and stopped on congestion.

.. list-table:: Global routing at 53%
   :header-rows: 1

   * - Figure
     - 10 um halos
     - 2 um halos
   * - Total overflow (tracks)
     - 65,536
     - 40,204
   * - Gcell edges short of tracks
     - 14,066
     - 945
   * - Horizontal demand, M2/M4/M6 (% of resource)
     - 87
     - 82
   * - Vertical demand, M3/M5 (% of resource)
     - 70
     - 61
   * - M6 demand (% of resource)
     - 106
     - 101
   * - Result
     - fails
     - fails

The fix is kept. Global routing still fails, so nothing after it was run.
