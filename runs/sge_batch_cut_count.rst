Batch unit at 53%: nets across the staging files
================================================

The attempts at the batch unit's 53% starting utilization all ended in
global routing over the staging files. This record counts, on run 39's
outline (204.876 x 44.550 um), the nets that cross the files' span, by what
drives them and what they reach, to find out which arrangement could route.

Run 53 is run 39 again with the current flow (``floorplan.py --set
BATCH_UTILIZATION=0.53``). Its global route is the same as run 39's: 41,817
tracks of overflow on 32,957 gcell edges, 9,549 of them short of tracks, M6
at 100.4% of its resource. The router names the cut itself: 1,214 nets must
cross x = 152.8 um, where it counts 866 tracks at its settings.

How the count is made
---------------------

``scripts/cut_classes.py`` (``make cut-classes``) reads the legal placement
and counts each signal net whose pins lie on both sides of a vertical cut,
with macro pins taken where they lie on the macro. It follows every such net
back through logic to the registers, ports and macro pins that start its
paths and forward to those that end them, and names the net by their groups
(``scripts/batch_cut_classes.txt``). The cuts run through the middle of files
0, 2, 4 and 6, where only the strip under the files and M6 over them are
free. The full lists are in ``sge_batch_cuts_run48.txt`` (the released 48.9%
layout), ``sge_batch_cuts_run53.txt`` and ``sge_batch_cuts_run54.txt`` (the
fifth attempt).

.. list-table:: Nets across each cut, run 53 (53%) and run 48 (48.9%, routes)
   :header-rows: 1

   * - Flow
     - x = 97.0
     - x = 123.7
     - x = 150.5
     - x = 177.2
   * - East column's lines to the input register
     - 527 / 526
     - 533 / 529
     - 590 / 563
     - 376 / 290
   * - Merge output to the files and write register
     - 367 / 310
     - 319 / 319
     - 231 / 230
     - 116 / 122
   * - Merge logic to the merge output register
     - 154 / 216
     - 65 / 66
     - 26 / 26
     - 15 / 6
   * - File read data to the write register
     - 0 / 5
     - 21 / 94
     - 33 / 161
     - 125 / 209
   * - Write register to the write port
     - 43 / 43
     - 161 / 70
     - 272 / 137
     - 302 / 215
   * - West column's lines, control, scan and other
     - 50 / 68
     - 63 / 49
     - 56 / 44
     - 48 / 41
   * - Total
     - 1,141 / 1,168
     - 1,162 / 1,127
     - 1,208 / 1,161
     - 982 / 883

Both layouts place the input register next to the west column's pins (x =
33 to 64 um), west of the files. Every bit of the east column's lines
(slices 1 and 3) therefore crosses the span twice: west as a line to the
input register, about 530 nets at every cut west of the east column's pins,
and east again as merge output or merge logic on its way to its file and the
write register (384 nets at x = 123.7 um in run 53). Where both slices of
the east column reach the select logic separately, a bit crosses as two nets
(590 at x = 150.5 um against 523 pins). The west column's bits cross once, as
merge output. The tie cells of the files' write masks sit beside their pins
and cross nothing.

What any arrangement must carry
-------------------------------

Two flows cross the files wherever the logic stands. The two columns' lines
must meet in the input register, so one column's 523 wires cross every cut
between the columns' pin ranges (x = 53 to 152 um). Every line bit must then
travel from there to its file and on to the write port on the east edge,
which puts 512 wires on every cut between the input register and the port.
A file that stands on the far side of the input register from the port adds
128 wires (its write data out and its read data back). A cut through the
files between the columns therefore carries at least 1,035 nets, and about
50 more for control and scan. The files fill 103 um of the 151 um between
the west column's pins and the east edge, so no arrangement keeps them out
of that stretch.

The router counts 866 tracks across x = 152.8 um at 53%, after its 25%
derating. At 48.9% the strip under the files is 17.9 um high in place of
14.4 um, about 170 more tracks on M2 and M4 before derating (about 130
after), so the same cut there has about 1,000 derated tracks. It carries
1,127 to 1,168 nets, about 15% more, and routes, because global routing may
use part of what the derating holds back. At 53% the least that any
arrangement must carry, about 1,085 nets, is 25% above the router's count,
beyond what has routed here. This is an estimate, not a proof, since the
router gives no track count where it succeeds. The fifth attempt (`record
<sge_batch_attempt5_regions.rst>`__) held the registers to that arrangement
and measured how close it comes.

Other candidates, counted
-------------------------

The hold buffers change no cut. At the clock tree stage of run 53 there are
2,513 of them (203 um2, 2.4% of the core), 574 east of x = 100 um, and a
chain of them along one connection crosses a cut once, as the connection
does. A scan order along the clock tree's leaves and port delays from the
top's minimum arrivals would free area, but area is not what fails, so
neither was run.

A taller, narrower unit needs a shorter span of slice output pins. With the
four slices in R0, the span is the column pitch (slice width 138.456 um plus
the 10 um channel) plus one column's pin range (523 pins at 0.096 um, 50.1
um): 198.8 um of the unit's 204.876 um. Neither can change without changing
the slice, and the die's height leaves the unit no more than its released
48.060 um. A unit narrower than the span at that height needs the top to jog
one column's lines in the channel below it, which the sixth attempt (`record
<sge_batch_attempt6_narrow.rst>`__) tried.
