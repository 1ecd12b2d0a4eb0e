Release 2.0 build and sign-off runs
===================================

Release 2.0 is the build of commit 7d22633 by ``make signoff`` from a clean
build: every level laid out once at the speed grade's 833 ps, then signed off
under the grade's configurations and under the requirements' own at 889 ps,
the partitions before their top (runs 140 to 145), followed by the project's
checks at both periods and the cell counts. The layouts equal those of the
closure runs where their inputs agree: the slice of run 134, the batch unit of
run 135, and a top that differs from run 139's by the top's synthesis, which
read the batch unit's RTL as restored in commit cc16372.

A first ``make signoff`` of commit 58c898b stopped in the top's run at 833 ps
when the build disk filled (``No space left on device`` while compiling the
coverage bench); its four partition runs had given the same figures as runs
140 to 143. The disk was cleared of earlier builds and the whole ``make
signoff`` ran again from a clean build at 7d22633, whose commits after
58c898b touch documents alone.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup at SS / hold at FF (ps)
     - IR drop
     - Power (mW)
   * - 140
     - ``sge_slice_1200``
     - ``SIGNOFF PASS``
     - +23.7 / +1.0
     - 0.42%
     - 32.9
   * - 141
     - ``sge_batch_1200``
     - ``SIGNOFF OPEN`` (goals)
     - +18.4 / +5.8
     - 0.62%
     - 92.6
   * - 142
     - ``sge_slice``
     - ``SIGNOFF PASS``
     - +62.6 / +1.0
     - 0.39%
     - 31.3
   * - 143
     - ``sge_batch``
     - ``SIGNOFF OPEN`` (goals)
     - +46.4 / +5.8
     - 0.58%
     - 88.0
   * - 144
     - ``sge_top_1200``
     - ``SIGNOFF OPEN`` (levels)
     - +34.3 / +7.3
     - 2.11%
     - 133.1
   * - 145
     - ``sge_top``
     - ``SIGNOFF OPEN`` (levels)
     - +90.3 / +7.3
     - 2.05%
     - 127.6

Every check of the six runs passed but the batch unit's outline goal, which
the pending list names at both clocks, and the top's levels check, which
reads the batch unit's OPEN runs. DRC found no violation on the sampled
windows, LVS traced every net, coverage is 100% of lines and branches at every
level, and the mutants are caught at 93.3% / 95% in the slice, 100% / 100% in
the batch unit and 86.7% / 100% in the top (all / control). The top holds its
partitions at 22.8 and 36.5 mW at 833 ps and 21.8 and 35.4 mW at 889 ps, and
the partition power check found every figure within 0.5 mW of the
partitions' runs. The excerpts of the six runs are in ``excerpts/``.

Flat timing
-----------

Flat timing of the routed engine on each level's sign-off parasitics passed at
both periods, with every boundary within its budget and every input's earliest
arrival above its minimum delay (``sge_top_flat_timing.txt`` at 833 ps and
``sge_top_flat_timing_889.txt``):

.. list-table::
   :header-rows: 1

   * - Period
     - Setup at SS
     - Hold at FF
     - Hold at SS
   * - 833 ps
     - +35.6 ps
     - +5.9 ps
     - +27.4 ps
   * - 889 ps
     - +91.6 ps
     - +5.9 ps
     - +27.4 ps

The worst path of each class at 833 ps: the top's completion logic and north
descriptor inputs +35.6 ps (``cpl_ready``), the slice's pack loop +67.7 ps,
``wr_ready`` into the batch unit +65.4 ps, the write port +69.0 ps, the return
streams +74.9 ps, the batch unit's merge +74.9 ps, the mask read into the
prefix sum +81.1 ps, the decoder into the work-queue clock gates +91.9 ps, the
credits +94.6 ps, the batch unit's grant +107.5 ps and the slices' lines into
the batch unit +125.5 ps. The project's hold-cell check found 18 of the
slice's hold cells on paths with 24.1 to 27 ps of setup slack at 833 ps, under
its 27 ps bar (none at 889 ps), which the pending list names.

The clock
---------

.. list-table:: Clock arrival at the registers, flat timing at SS (ps after the clock port)
   :header-rows: 1

   * - Level
     - Mean
     - Early to late
     - Late-arrival skew
   * - top
     - 349.0
     - 60.7
     - 12.1
   * - batch unit
     - 346.1
     - 82.0
     - 29.6
   * - ``u_slice0``
     - 349.6
     - 75.5
     - 29.9
   * - ``u_slice1``
     - 332.0
     - 73.3
     - 29.9
   * - ``u_slice2``
     - 349.5
     - 77.8
     - 29.9
   * - ``u_slice3``
     - 344.7
     - 76.1
     - 29.9

Every level's mean insertion meets the aim of 350 ps (445 ps in release 1.2).
The levels' means lie 17.6 ps apart at SS (10.9 ps at FF) against the aim of
10 ps, because the top balances SS and FF alike and ``u_slice1``'s branch,
which is mostly wire, then comes out 15 ps early at SS. The late-arrival skew
inside the partitions is 29.6 to 29.9 ps against the aim of 20 ps: the
registers behind clock gates arrive about 20 ps after the others once routed,
though the tree stage saw 9 to 14 ps (clock distribution record).

Cells and hold cells
--------------------

Synthesis gave 24,925 cells in the slice, 11,778 in the batch unit and 3,010
in the top (release 1.2: 24,969, 11,775 and 2,673; the top's 13% is the
descriptor port stage). The routed engine holds 141,129 cells with the clock
tree and 1,296 spare cells, and 6,480 hold cells (1,458 in each slice, 501 in
the batch unit and 147 in the top), against release 1.2's 7,218 and release
1.1's 6,024.

Hand-off
--------

``make handoff`` on the release build first refused the package: the slice's
scan order gave another clock net than the final netlist for 4 of its 7,344
flops, one in each of chains 3, 5, 6 and 7 (for example ``reset_n`` on
``clknet_leaf_18_clk`` against ``clknet_leaf_19_clk``). The order is written
when the chains are stitched by clock leaf after the tree, and repair after
that moved these flops to a neighbouring leaf. The chain orders matched. From
commit a021f53 the hand-off takes a scan order that carries each entry's
clock net from the final layout (4 moved in the slice, none in the batch unit
or the top), and the package of 96 items passed its check and its five
bad-input cases (``handoff_manifest.txt``, ``handoff_sdc_check.txt``).

Not run
-------

The release runs of the sign-off command (``--release``) ran after ``make
signoff`` on the same build, each into a folder of its own:

* ``sge_slice_1200``: ``SIGNOFF PASS``.
* ``sge_batch_1200``: ``SIGNOFF FAIL`` on the outline goal alone, which a release run does not accept as listed.
* ``sge_top_1200``: ``SIGNOFF FAIL`` on the levels check alone, which reads the batch unit's OPEN run.
* ``sge_slice``: ``SIGNOFF PASS``.
* ``sge_batch``: ``SIGNOFF FAIL`` on the outline goal alone.
* ``sge_top``: not run, for lack of time before the landing.

DRC ran on the command's sampled windows.
