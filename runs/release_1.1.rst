Release 1.1 build and release runs
==================================

Release 1.1 is the build of commit ec6beca by ``make signoff`` from a clean
build (runs 76 to 78), the hand-off package that ``make handoff`` made from
it, and one run of the sign-off command with ``--release`` on each level
(runs 79 to 81). The commit adds to release 1.0 the hold repair and scan
order of runs 61 to 75 (`record <hold_recovery.rst>`__) and the slice's
minimum input delays. The layouts equal those of run 75 (the same databases
stage by stage).

make signoff
------------

The build ran with ``--record`` (``make signoff SIGNOFF_FLAGS=--record``),
since the figures that the record check holds to ``signoff.csv`` had moved
with the hold cells, so each level's run rewrote its rows and the record check
was not judged in it. It took 51 min 28 s. The console log gave these lines,
and the full check lists are in ``excerpts/``. The top's DRC took 1,648 s on
218 windows.

.. code-block:: text

   SIGNOFF PASS sge_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail die_area_um2: 9846.3 (at most 9130) [open: 9,846 um2 against 9,130: ...]
   SIGNOFF OPEN sge_batch (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sge_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing: PASS every mode at SS, FF meets setup and hold flat, and every boundary its budget but 12 listed as pending
   hold_cells_setup: PASS no hold cell lies on a path with less than 27 ps of setup slack at SS
   checks: PASS
   cell_counts: engine: synthesis 114324, placed 130813, routed with the clock tree 140164, taps 16399 and fill 289887 left out
   cell_counts: engine: 6024 hold cells in 5536 chains, 489.71 um2, ...

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - Figure
     - Runs 47 to 49
     - Runs 76 to 78
   * - Hold cells, slice / batch unit / top / engine
     - 5,217 / 3,662 / 2,052 / 26,582
     - 1,126 / 763 / 757 / 6,024
   * - Hold cell area, engine
     - 2,132.65 um2
     - 489.71 um2
   * - Routed cells, slice / batch unit / top
     - 31,774 / 21,651 / 11,805
     - 27,727 / 18,745 / 10,511
   * - Cell area, slice / batch unit / top (um2)
     - 4,860.5 / 2,810.3 / 1,404.1
     - 4,547.0 / 2,539.8 / 1,259.3
   * - Power, slice / batch unit / top (mW, estimate)
     - 32.44 / 88.03 / 131.40
     - 31.47 / 87.05 / 130.64
   * - Setup at SS, slice / batch unit / top / flat (ps)
     - +40.6 / +20.9 / +24.0 / +22.4
     - +40.5 / +41.0 / +43.1 / +37.3
   * - Hold, slice / batch unit / top / flat (ps)
     - +7.6 / +18.1 / +11.9 / +9.9
     - +6.7 / +5.8 / +5.5 / +6.5
   * - SLVT share, slice / batch unit / top
     - 0.8% / 17.3% / 1.3%
     - 1.6% / 21.8% / 1.4%
   * - IR drop, slice / batch unit / top VDD, VSS
     - 0.37% / 0.66% / 2.02%, 1.87%
     - 0.32% / 0.77% / 2.02%, 1.87%

make handoff
------------

``make handoff`` of this build wrote the package with 68 items (the 65 of
1.0 and each level's scan order), checked its manifest and the scan orders
against the final netlists, and ran its three bad-input cases, in 6 min 54 s.
Each of the 12 resolved SDCs gave the same worst setup and hold in a bare
timer session as the project's SDC (``handoff_sdc_check.txt``). The final
GDS files equal, by SHA-256, those that sign-off read in runs 76 to 78.

.. code-block:: text

   check_handoff_sdc: PASS 12 resolved SDCs read alone and timed within 1 ps of the project's SDC
   handoff: wrote MANIFEST.txt with 68 items, commit ec6beca2d428641ccf867af43f1c4795ce1f5174
   handoff: sge_slice: scan order of 7344 entries read against 7344 in the netlist's chains
   handoff: sge_batch: scan order of 2975 entries read against 2975 in the netlist's chains
   handoff: sge_top: scan order of 987 entries read against 987 in the netlist's chains
   handoff: PASS 68 items checked, 0 faults
   case-handoff: PASS the check failed on the planted fault
   case-handoff-order: PASS the check failed on the planted fault
   case-handoff-sdc: PASS the check failed on the planted fault

Release runs
------------

Each level was run once more with ``--release``, on the same build and with
the same pending list, each into a folder of its own so that the reports of
runs 76 to 78 stayed in place. The release bars fail an open item instead of
leaving it open. The slice took 8 min 30 s, the batch unit 7 min 24 s and the
top 27 min 14 s. The record check, which the build had written, passed at
every level.

.. code-block:: text

   SIGNOFF PASS sge_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 9846.3 (at most 9130) [open: 9,846 um2 against 9,130: ...]
   SIGNOFF FAIL sge_batch (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  levels       1 of 2 items passed, 0 s
           fail sge_batch: .../sge_batch/report.json says FAIL [open: the batch unit's run is OPEN, ...]
   SIGNOFF FAIL sge_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Every release run read the same files as runs 76 to 78 (the input checksums
of the reports agree) and gave the same figures, apart from the time of the
RTL simulation.

.. list-table:: Verdicts of the release 1.1 build
   :header-rows: 1

   * - Level
     - make signoff
     - Release run
   * - ``sge_slice``
     - PASS (run 76)
     - PASS (run 79)
   * - ``sge_batch``
     - OPEN (run 77), goal ``die_area_um2``
     - FAIL, goal ``die_area_um2`` (run 80)
   * - ``sge_top``
     - OPEN (run 78), item ``levels:sge_batch``
     - FAIL, item ``levels:sge_batch`` (run 81)

Not run: DRC outside the sampled windows, further draws of the sampled
checks on these layouts, and ``make handoff`` in a clean clone.
