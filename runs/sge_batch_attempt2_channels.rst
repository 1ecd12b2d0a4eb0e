Batch unit at 53%, attempt 2: a pin channel for each staging file
=================================================================

With 2 um halos the overflow stood in the strip under the staging files and
on M6 over them. Each pair of files shares a 6 um channel, which their pins
face. That channel offers about 220 vertical tracks to the 280 nets of the two
files. Behind the last file only 8 um remain for the write port, whose 415
pins above the files' lower edge must all be reached there or over the files.
Both shortfalls push wires onto M6 over the files, the one horizontal layer
there.

The trial turned every file to R0, with its pins in a 4.5 um channel of its
own on its west side, so that the first file's pins face the logic, and left
12 um behind the last file. The row of files kept its length of 103 um.

.. list-table:: Global routing at 53%
   :header-rows: 1

   * - Figure
     - Paired files
     - Own channels, 12 um gap
     - Own channels, 8 um gap
   * - Total overflow (tracks)
     - 40,204
     - 46,929
     - 43,130
   * - Gcell edges short of tracks
     - 945
     - 9,833
     - 9,388

Both variants were worse, so the paired files stay. The channels were not the
limit: the vertical layers stood at 61% of their resource.
