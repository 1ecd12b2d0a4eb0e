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

Missed targets
--------------

Release 1.2 missed four of the targets that it was built to. None of them is
a limit of the sign-off command, so the verdicts above stand.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2
     - Run
   * - Base top's setup slack at SS within 5 ps of release 1.1's +43.1 ps
     - +26.8 ps, and +26.5 ps flat against +37.3 ps
     - 106
   * - Hold cells in the routed engine within 2% of release 1.1's 6,024
     - 7,218, which is 19.8% more
     - 104 to 106
   * - ECO'd top's setup slack at SS within 5 ps of the base top's +26.8 ps
     - +8.1 ps, and +0.9 ps flat
     - 117
   * - The release built by one clean ``make signoff``
     - edits made by ``make eco`` at commit 09402ba on the build of 3bdba3b,
       and no ``--release`` run
     - 115 to 117

Base top's setup slack
~~~~~~~~~~~~~~~~~~~~~~

The base top's worst setup path, in its own run and in flat timing, lies in
the top's completion logic. It starts at ``u_complete.sent_q[4]`` and ends at
the data input of ``u_complete.cpl_data_q[59]``, and no partition pin is on
it. Release 1.1 had +260.0 ps on the same pair. Release 1.1's own worst path,
from ``dsc_valid`` to the enable of ``u_decode.u_tail_gate``, has +41.1 ps in
run 106.

The time went on the net of the OR2 ``_05202_``, which feeds the next value of
the completion data registers. In release 1.1 the OA331 in front of
``cpl_data_q[59]`` read that net straight from an OR2x6. In run 106 it reads it
through three BUFx3 in series, and an AND2 (``_05192_``) that release 1.1's
layout took out after placement is still on the path:

.. code-block:: text

   flat timing of run 106, func SS (fF, ps)
     3    1.7   16.8   40.4  855.9 v _05191_/Y (AND2x2_ASAP7_75t_R)
     1    0.6   11.5   31.4  887.3 v _05192_/Y (AND2x2_ASAP7_75t_R)
     3    2.6   34.2   56.6  944.0 v _05195_/Y (AO332x1_ASAP7_75t_L)
     3    1.7   18.9   46.1  990.1 v _05200_/Y (OR2x2_ASAP7_75t_R)
    12    7.2   35.1   36.2 1026.3 v _05202_/Y (OR2x2_ASAP7_75t_SL)
    16    9.6   41.9   53.4 1079.7 v load_slew4301/Y (BUFx3_ASAP7_75t_R)
     8    8.2   30.2   44.0 1123.7 v rebuffer3081/Y (BUFx3_ASAP7_75t_L)
    12   12.5   51.1   56.9 1180.6 v load_slew4303/Y (BUFx3_ASAP7_75t_R)
     1    0.6   22.7   64.2 1244.8 v _05366_/Y (OA331x1_ASAP7_75t_R)
                             26.5   slack (MET)

The three buffers take 154 ps and the AND2 31 ps of the 233 ps that the pair
lost in the top's own run. The rest lies in the path's gates, several of which are smaller or at a
slower threshold than in release 1.1 (both AO332 are of drive 1 at the regular
and low thresholds, against drive 2 at the super-low one). Release 1.1's path
was not reported stage by stage, so that part is not split further.

The two buffers named ``load_slew`` came in after global routing. At the end
of the clock tree stage the flow reports the path from ``sent_q[4]`` into
``cpl_data_q[20]`` with ``rebuffer3081`` alone behind the OR2, at +63.2 ps on
placement parasitics. After global routing the repair of slew and load put
the two buffers on either side of it, and the setup repair that follows
changed no cell. On its own estimate its worst endpoint was ``u_slice2``'s
``rr_data[250]`` at +16.4 ps, its sizing pass took that to -51.9 ps, and the
pass was taken back. In release 1.1 the same step started from one endpoint at
-18.6 ps and kept 252 cells resized, 118 of them larger and 130 at another
threshold.

The return-stream pins are where the slice's new views meet the top. The
slice now pads each ``rr_*`` bit with two hold cells, and its slow view asks
42 to 73 ps more setup time at the 512 ``rr_data`` pins, taking the later edge
at 20 ps of clock and data slew (+18.2 against -43.0 ps at ``rr_data[250]``).
Sign-off gives ``u_slice2`` ``rr_data[250]`` +145.8 ps, so only the repair's
estimate puts it first. Neither change alone put the completion path last.
With the spare cells alone (run 84) the pair kept +204.4 ps, with the OA331 on
the OR2 itself, and with the new slice views alone (run 92) +166.2 ps, with one
buffer between. The new views alone still took the top's worst slack down by
10 ps, to +32.8 ps in run 92, on the path from ``cpl_ready`` into
``u_complete.error_count_q[1]``, which had +46.0 ps in release 1.1. Both
changes together first gave +26.8 ps in run 95. This account
rests on the flow's logs and reports and the final netlists of these runs. No
run isolated the cause further, and none tried to win the slack back.

Hold cells
~~~~~~~~~~

The routed engine holds 7,218 hold cells against 6,024 in release 1.1. The
return streams' minimum input delay of -26 ps moves their padding into the
slice, which now holds 1,601 hold cells against 1,126, and most of each bit's
padding comes from the early and late clock arrivals at FF rather than from
the port (run record "Return-stream minimum delay", Cost in the slice). The
four slices' 1,900 more outweigh the top's 598 fewer (159 against 757) and the
batch unit's 108 fewer (655 against 763, since the spare cells moved its
placement).

ECO'd top's setup slack
~~~~~~~~~~~~~~~~~~~~~~~

The ECO'd top's worst path runs from the stored descriptor bit
``u_decode.decode_q[68]`` through the decode into the spare AOI21 and inverter
that form the new error flag (``spare_04_aoi21_0`` and ``spare_04_inv_1``),
then through the accept logic to the enable of
``u_decode.g_queue[2].u_item_gate``, where the base had +72.9 ps. The two spare
gates take 55 ps, and a metal-only change can neither size them nor move them
nearer. The five changes to the edits of runs 110 to 114 raised the first
edits' -30.5 ps to +8.1 ps and no further. Flat timing ends on the same enable
at +0.9 ps.

Release build
~~~~~~~~~~~~~

Release 1.2 is not the result of one clean ``make signoff``. The ``make
signoff`` of commit 3bdba3b built the base and made the ECO with the first
edits, which missed setup (run 109). The edits that the release holds were
made afterwards by ``make eco``, ``make eco-signoff`` and ``make eco-checks``
at commit 09402ba on that build (runs 115 to 117), and no clean ``make
signoff`` of 09402ba followed. The sign-off command's release runs
(``--release``) were made on no level.

Not run
-------

The release runs (``--release``) of the sign-off command, which would fail
on the listed batch unit items, were not run on release 1.2. No DRC draws
beyond the sign-off command's own were run.
