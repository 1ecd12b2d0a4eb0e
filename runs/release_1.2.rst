Release 1.2 build, ECO and release runs
=======================================

Release 1.2 is the build of commit 3bdba3b by ``make signoff`` from a clean
build. The base is release 1.1's RTL with spare cells in every level, the
slice's return streams at a minimum input delay of -26 ps and sized
repeaters on each slice's ``wq_ready`` in the top (runs 104 to 106). The same
``make signoff`` then made the late change, descriptor error 7, as a
metal-only ECO of the base top and signed off the slice, the batch unit and
the ECO'd top in the patched copy of the project (runs 107 to 109). The
layouts of runs 104 to 106 equal those of runs 99 to 101 in the slice and the
batch unit (the same final DEF) and differ in the top by the repeaters alone.

Base with spare cells
---------------------

Runs 82 to 84 put spare cells into every level (`record <spare_cells.rst>`__)
and runs 89 to 94 gave the slice's return streams a minimum input delay from
flat arrivals (`record <return_stream_minimum.rst>`__). Run 95 put both
together. Flat timing of run 95 then showed one new miss: the top's share of
``u_slice1``'s ``wq_ready`` took 679 ps of its 665 ps budget at SS on the
flow's parasitics, and 685 ps on sign-off's (run 101). The whole path kept
+47 ps of setup slack in the top, so the repair left its four repeaters small
(BUFx12f, BUFx2, BUFx5, BUFx6f against three BUFx12f in release 1.1), and the
flat check holds each side of a boundary to its own budget. A higher setup
margin for the whole top (50 ps, run 97) overflowed global routing, which has
little room left in the top. The fix sizes only the repeaters that carry each
slice's ``wq_ready`` to the decoder, after global routing: run 103 took
``u_slice1``'s share to 646 ps on the flow's parasitics with the same setup
slack, and run 106 confirms it on sign-off's.

The batch unit's ``wr_ready`` keeps its minimum of 0 and its pending row. The
rule that gives the return streams -26 ps gives it -12 ps, and the released
layout meets that with 22 ps of hold slack, but laid out again with it the
batch unit comes out otherwise: the floorplan stage's repair adds one hold
buffer on ``wr_ready`` and every later stage moves. With the spare cells in,
the flow's own setup slack fell from +30.5 to +10.9 ps on ``ol3_last`` into
the grant registers (run 96), after 19.6 ps short at sign-off and a 2.7 ps
hold miss in runs 90 and 91.

The ECO
-------

The patch, its edits and the stage are described in the Dammam-SGE
metal-only ECO guide. Three layouts shaped the edits:

- Run 88 tried the stage on release 1.1's top with a trial edit file, and
  found that the router must be kept from every other net and from M5 and
  above by holding them as special wiring and blocking V4 around the touched
  nets (`record <sge_top_eco_trial.rst>`__).
- Run 98 made the change on run 95's top. Moving the loads of the old code
  bits to the new gates removed the M5 trunk of one code bit, because that
  trunk led only to the moved loads, and the wiring check failed on 2 V4
  cuts and 1 M5 wire. Moving the old drivers instead removed both code bits'
  trunks, which run from the driver to the error queue's entries. The edits
  now give a changed net its new gate as driver and keep its wiring to the
  loads, and a code bit wired above M4 keeps its net and driver while the new
  term joins the driver at the inputs that force its output high: the B input
  of code bit 1's AO21 (an XOR2), and the A1 and B inputs of code bit 2's
  OA21 (an XOR2, and a NOR2 with an inverter, since B and the term can both
  be high). That takes 15 spare gates.
- Run 102 (in the ``make signoff`` of commit 2fe763c) gave the same edits on
  that build, and the ECO'd netlist was proved equal to the patched RTL.

make signoff
------------

The build ran with ``--record`` (``make signoff SIGNOFF_FLAGS=--record``),
since the recorded figures of every level had moved, and took 92 min 23 s.
The base gave the verdicts of runs 99 to 101 with the top's share of
``wq_ready`` back within its budget, and every project check passed. In the
patched copy the slice and the batch unit gave the same verdicts on the
patched RTL and bench (runs 107 and 108). The ECO'd top failed its slack check
(run 109), and with it flat timing:

.. code-block:: text

   SIGNOFF PASS sge_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sge_batch (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sge_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing: PASS every mode at SS, FF meets setup and hold flat, and every boundary its budget but 4 listed as pending
   checks: PASS
   eco: PASS 15 spares connected, 2 nets given a new driver, 3 driver inputs moved
   Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS sge_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sge_batch (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.03052 ns (at least 0), u_decode.decode_q[64]$_DFF_P_/QN to u_decode.g_queue[3].u_item_gate.u_icg/ENA; 5 of 6286 endpoints miss
   SIGNOFF FAIL sge_top_eco (not signed off): 27 passed; failed: slack; open: levels; not applicable: lock, antenna, rebuilt, faults, record

The lock check has no locked copy to compare in the patched copy, which
stands outside the checkout, so it is not applicable there. It passed in runs
104 to 106 on the same limits files.

Timing of the patch
-------------------

The failing path of run 109 ran from a slice bit of the stored descriptor
through the new select into the error flag and on to the work-queue clock
gates. The edits had tapped the slice bits at the flop's output and its
inverter, which already drove six loads each, and the spare select gates stood
in two clusters 21 um apart, so the flop's output took 150 ps and the
inverter 104 ps. Five changes to the edits, each judged by the sign-off
command's ``slack`` check and the proof on the same base, closed it:

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the edits
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 109
     - as run 102
     - -30.5
     - +6.0
   * - 110
     - each slice bit from its least loaded copy (a buffer of the flop's
       output with one load), the true polarity from a spare inverter, and
       the gates of the late path given the nearest spares first
     - -12.9
     - +6.7
   * - 111
     - each gate placed near the patch's gates that it feeds or reads as well
     - -1.3
     - +6.8
   * - 112
     - the flag's complement driven by the AOI21 in place of the inverter
       pair: not equivalent, since the old complement gate also read a net
       that is not part of the flag on every state, and dropped
     - +2.4
     - +6.1
   * - 113
     - the term formed by a NAND2 of its own, so that the new flag's AOI21
       drives only the flag
     - +2.5
     - +6.8
   * - 114
     - a gate that reads only the design's nets placed by them, which keeps
       the stubs on the slice errors' register outputs short (the worst path
       of run 113 ran from ``status_q[4]`` into the completion data)
     - +8.1
     - +6.8

The edits of run 114 take 18 spare gates. ``make eco``, ``make eco-signoff``
and ``make eco-checks`` then ran again on the build of runs 104 to 106 at
commit 09402ba, whose base files equal those of 3bdba3b (runs 115 to 117).

Release runs 115 to 117
-----------------------

The run of ``make eco``, ``make eco-signoff SIGNOFF_FLAGS=--record`` and
``make eco-checks`` took 48 min. The ECO stage passed its wiring check, and
the proof and the sign-off command's checks of the ECO'd top passed but for
its levels item:

.. code-block:: text

   eco: PASS 18 spares connected, 2 nets given a new driver, 3 driver inputs moved
   Result: PASS
   Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS sge_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sge_batch (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 44 s
   PASS  frozen       19 of 19 items passed, 70 s
   SIGNOFF OPEN sge_top_eco (not signed off): 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record
   flat_timing: func SS setup: worst slack 0.9 ps, total negative 0.0 ps, 0 failing endpoints
   flat_timing: PASS every mode at SS, FF meets setup and hold flat, and every boundary its budget but 4 listed as pending
   checks: PASS

.. list-table:: Base top against the ECO'd top
   :header-rows: 1

   * - Figure
     - Run 106
     - Run 117
   * - Setup at SS, top and flat (ps)
     - +26.8, +26.5
     - +8.1, +0.9
   * - Hold at FF, top and flat (ps)
     - +6.1, +6.2
     - +6.8, +6.2
   * - Cells (``placed_cells``)
     - 9,932
     - 9,932
   * - Cells added, moved, removed, resized
     - not applicable
     - 0, 0, 0, 0
   * - Nets rerouted
     - not applicable
     - 40
   * - Shapes on V1, M2, V2, M3, V3, M4 (base to ECO)
     - 26,875, 30,142, 45,069, 43,052, 36,130, 22,290
     - 26,892, 30,180, 45,148, 43,132, 36,204, 22,328, every base shape kept
       on V3 and M4
   * - Shapes on V4 to Pad
     - 33,642 on V4, 24,408 on M5 and the rest
     - unchanged shape for shape
   * - Power in the workload run (mW, estimate)
     - 130.45
     - 130.45
   * - IR drop, VDD (estimate)
     - 2.02%
     - 2.02%

The ECO'd top's worst paths run from the stored descriptor's kind and slice
bits through the patch into the work-queue clock gates: +8.1 ps in the top's
own run and +0.9 ps flat, where the base had +26.8 and +26.5 ps. The flat
figure is lower because flat timing gives the top's paths the partitions'
clock arrivals; every boundary stays within its budget.

Hand-off
--------

``make handoff`` built the package from this build with the ECO'd top, the
partitions of runs 104 and 105, every level's sign-off report of runs 115 to
117 and the flat timing of run 117, in 5 min 52 s. Its check first failed on
one item: it looked for the top's GDS under ``build/sge_top/final`` in the
ECO'd top's report, which reads ``build/sge_top_eco/final``. The check now
matches a report's views to the package by file name (commit bbb7f44), and on
the same package it passed its 71 items, with the four bad-input cases
failing as they must (``runs/handoff_manifest.txt``). A report with its GDS
renamed was seen to fail it.

Not run
-------

The release runs (``--release``) of the sign-off command, which would fail
on the listed batch unit items, were not run on release 1.2. No DRC draws
beyond the sign-off command's own were run.
