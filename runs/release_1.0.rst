Release 1.0 build and release runs
==================================

Release 1.0 is the build of commit 7ca79f3 by ``make signoff`` from a clean
build (runs 47 to 49), the hand-off package that ``make handoff`` made from
it, and one run of the sign-off command with ``--release`` on each level
(runs 50 to 52). The commit adds to run 42's the locked outline goals, the
pending rows for the batch unit's outline and the top's levels item, the
top's own timing views, the hand-off package with its checks, and the cell
counts. None of it touches the RTL, the constraints or the layout scripts'
defaults, and the three GDS files are the same as those of runs 40 to 42
(SHA-256).

make signoff
------------

The console log of the build gave these verdicts and lines. The full check
lists are in ``excerpts/``. The top's DRC took 1,681 s on 218 windows.

.. code-block:: text

   SIGNOFF PASS sge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   fail die_area_um2: 9846.3 (at most 9130) [open: 9,846 um2 against 9,130: ...]
   SIGNOFF OPEN sge_batch (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   fail sge_batch: build/signoff/sge_batch/report.json says OPEN [open: the batch unit's run is OPEN, ...]
   SIGNOFF OPEN sge_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   checks: PASS
   cell_counts: engine: synthesis 114324, placed 130866, routed with the clock tree 160552, taps 16399 and fill 288424 left out

Every figure equals that of runs 44 to 46 (``make signoff`` of commit
e638f4a) and runs 40 to 42, and the record check passed at every level. The
flat timing listing and the cell counts of runs 46 and 49 are the same files.

make handoff
------------

``make handoff`` of this build wrote the package with 65 items, checked its
manifest, and ran both bad-input cases. Each of the 12 resolved SDCs (three
levels, two modes, SS and FF) gave the same worst setup and hold in a bare
timer session as the project's SDC, to 0.000 ps (``handoff_sdc_check.txt``).

.. code-block:: text

   check_handoff_sdc: PASS 12 resolved SDCs read alone and timed within 1 ps of the project's SDC
   handoff: wrote MANIFEST.txt with 65 items, commit 7ca79f3f3d7b7cc89a822a420173cd3f1008bd94
   handoff: PASS 65 items checked, 0 faults
   handoff: FAIL sge_batch/sge_batch_fast.lib is listed but missing
   case-handoff: PASS the check failed on the planted fault
   case-handoff-sdc: PASS the check failed on the planted fault

``make handoff`` was also run alone in a clean clone of commit da199d2 (the
release commit with its records), where it built every level, ran the
sign-off command on each (no lock there, since the clone has no locked
limits beside it) and wrote the package, in 55 min 42 s. Its manifest check
and both cases passed. Its 65 items equal this build's, except the sign-off
reports, the SPEF files, whose header carries the extraction date, and two
resolved SDCs of the batch unit, in which two derate lines of the register
files come in another order.

Release runs
------------

Each level was run once more with ``--release``, on the same build and with
the same pending list, each into a folder of its own so that the reports of
runs 47 to 49 stayed in place. The release bars fail an open item instead of
leaving it open. The slice took 7 min 50 s, the batch unit 7 min 18 s and the
top 27 min 23 s.

.. code-block:: text

   SIGNOFF PASS sge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 9846.3 (at most 9130) [open: 9,846 um2 against 9,130: ...]
   SIGNOFF FAIL sge_batch (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  levels       1 of 2 items passed, 0 s
           fail sge_batch: .../sge_batch/report.json says FAIL [open: the batch unit's run is OPEN, ...]
   SIGNOFF FAIL sge_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Setup, hold and IR drop in the release runs equal those of runs 47 to 49:
slice +40.6 / +7.6 ps and 0.37%, batch unit +20.9 / +18.1 ps and 0.66%, top
+24.0 / +11.9 ps and 2.02%.

.. list-table:: Verdicts of the release 1.0 build
   :header-rows: 1

   * - Level
     - make signoff
     - Release run
   * - ``sge_slice``
     - PASS (run 47)
     - PASS (run 50)
   * - ``sge_batch``
     - OPEN (run 48), goal ``die_area_um2``
     - FAIL, goal ``die_area_um2`` (run 51)
   * - ``sge_top``
     - OPEN (run 49), item ``levels:sge_batch``
     - FAIL, item ``levels:sge_batch`` (run 52)

Not run: DRC outside the sampled windows, and a release run on any other
draw of the sampled checks.
