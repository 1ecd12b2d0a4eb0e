Spare cells
===========

Runs 82 to 84 took every level through the layout flow with the spare cell
clusters of commit 46201ca, on four cores, from the synthesis and floorplans of
release 1.1. The flow restarts at the floorplan, since the levels' settings
changed, and the top reads the new partition views. A second build, after
changes to the script's wording alone, gave the same final DEF of every level
by SHA-256. The design specification (Spare cells) gives the mix, the grid and
the density rule.

Change
------

The hook after the last global placement now adds 16 clusters to the slice,
11 to the batch unit and 6 to the top, and detailed placement legalizes them.
The hook after detailed placement checks their masters and fixes them. The
flow printed:

.. code-block:: text

   Spares: 256 cells in 16 clusters, 11 on the grid of 30 30 um
   Spares: 176 cells in 11 clusters, 7 on the grid of 34 23 um
   Spares: 96 cells in 6 clusters, 1 on the grid of 80 80 um
   Scan restitch: 7360 flops on 251 clock leaves, ports on the west edge, 249 leaf changes (3985 before), 12915 um of scan wire between flops (12558 um before)
   Scan restitch: 2986 flops on 143 clock leaves, ports on the west edge, 141 leaf changes (1312 before), 7208 um of scan wire between flops (9156 um before)
   Scan restitch: 953 flops on 77 clock leaves, ports on the north edge, 77 leaf changes (248 before), 2819 um of scan wire between flops (3982 um before)

Each spare flop sits in a chain after the stitch by clock leaf, and the chains
hold 920 flops in the slice, 373 or 374 in the batch unit and 119 or 120 at
the top. ``make cell-counts`` found every spare cell of the final layouts with
the master, place and orientation of the legal placement, so no repair after
placement sized, removed or moved one.

The top's clusters 01 to 04 stand around the descriptor decoder and 05 at the
completion logic. Distances are from the middle of a cluster's cells in the
final DEF to the decoder's registers (``u_decode.*``, 646 flops).

.. list-table:: The top's clusters at the decoder
   :header-rows: 1

   * - Cluster
     - Middle (um)
     - Nearest decoder register (um)
     - Mean of the decoder registers (um)
     - Decoder registers within 20 um
   * - ``spare_01``
     - 64.4, 276.8
     - 2.0
     - 1.2
     - 217
   * - ``spare_02``
     - 64.6, 268.8
     - 4.3
     - 8.9
     - 138
   * - ``spare_03``
     - 72.3, 276.9
     - 4.9
     - 7.2
     - 163
   * - ``spare_04``
     - 64.3, 285.0
     - 1.7
     - 7.4
     - 292

The four hold 52 logic gates. The grid cluster ``spare_00`` at (40.2, 280.9)
also lies 0.9 um from a decoder register, 25 um from their mean. The edit
script of the descriptor error 7 ECO (``eco/descriptor_error_7.py``), run on
the final top of run 84, found 60 free spare gates and took its 13 gates from
clusters 04, 05 and 01, each 0.3 to 20.7 um from the pins that it joins:

.. code-block:: text

   eco: 60 free spares: 12 nand2, 12 nor2, 12 inv, 6 aoi21, 6 aoi22, 6 oai22, 6 xor2
   eco: gate term: nor2 on spare_04_nor2_0 (NOR2x1_ASAP7_75t_R), 0.3 um from its pins
   eco: gate code2: xor2 on spare_01_xor2_0 (XOR2x1_ASAP7_75t_R), 20.7 um from its pins
   eco: PASS 13 spares connected, 4 nets' loads moved, edits in eco_edits.tcl

Results
-------

Sign-off figures come from ``signoff run ... --only slack,electrical`` on
each level, which passed both checks, and flat timing from the project's
check with that run's extraction. The release figures are those of runs 76 to
78.

.. list-table:: Release 1.1 against runs 82 to 84
   :header-rows: 1

   * - Figure
     - Slice
     - Batch unit
     - Top
   * - Spare cells (share of the placed cells)
     - 256 (0.98%)
     - 176 (1.05%)
     - 96 (1.06%)
   * - Placed cells, spares apart
     - 26,248 to 26,248
     - 16,783 to 16,787
     - 9,038 to 9,070
   * - Hold cells, routed
     - 1,126 to 1,364
     - 763 to 655
     - 757 to 180
   * - Setup slack, routed, flow (ps)
     - +40.3 to +43.4
     - +35.0 to +30.5
     - +38.0 to +48.4
   * - Hold slack, routed, flow (ps)
     - +7.5 to +7.6
     - +9.0 to +8.0
     - +6.6 to +8.8
   * - Setup slack at SS, sign-off (ps)
     - +40.5 to +46.8
     - +41.0 to +36.1
     - +43.1 to +57.4
   * - Hold slack, sign-off (ps)
     - +6.7 to +6.6
     - +5.8 to +8.0
     - +5.5 to +5.0

The batch unit's worst setup path now runs from ``ol3_last`` to
``u_grant.pointer_q[1]`` at +36.1 ps, where the release's ran from
``ol1_data[384]`` into the input register at +41.0 ps. It stays above the 30
ps that the batch unit's repair aims at. Run 85 built the batch unit of
release 1.1 again on four cores, without spare cells, and gave the release's
final DEF exactly, so the thread count plays no part and every change above
follows from the spare cells moving the placement. Run 86 left the middle of
each group of registers free and put the grant clusters a grid step away.
The batch unit's flow figures fell to +20.3 ps of setup and +2.2 ps of hold,
so the clusters stay on the middle.

Flat timing of the engine gives +48.7 ps of setup at SS and +6.0 ps of hold
at FF, against +37.3 and +6.5 ps. It met every budget, and missed one minimum
delay besides the two that the pending list already names. The grant that the batch
unit sends to ``u_slice2`` arrives 73 ps after the slice's mean clock arrival
at FF, 2 ps under the slice's minimum input delay of 75 ps, since the batch
unit's ``ol2_grant`` now leaves 56 ps after its own mean arrival, against
71 ps in the release. The boundary's flat hold slack at FF is 100 ps. The
pending list names it (``sge_slice ol_grant minimum``).

Checks
------

``make equivalence`` proved the slice's placed netlist, with its 256 spare
cells, equal to the RTL. ``signoff run ... --only equiv,rtl,logic`` passed at
every level: the structure check found no constant output, unread input or
undriven net among the spare cells, so sign-off needs no entry for them. Scan
shift passed through every chain of every level, and the four-state reset
check passed on the RTL and the synthesized netlists, which hold no spare
cells. Run on the final netlists, that check finds ``scan_out`` unknown after
reset, as it does on those of release 1.1, and every control output known.
The floorplan check passed
on each partition's legal placement and the top's final layout, with every
spare flop in a chain. The clock slew, hold cell and target checks passed.
Run 87 marked the slice's spare flops don't-touch before the clock tree: the
tree builder took all 7,363 sinks, and the stitch by clock leaf after it
stopped, because the layout database refuses to disconnect the scan input of
a don't-touch cell.

The spare list check of the hand-off package ran on a package of the three
final netlists and their lists, and failed, as it must, on a list with one
cell taken out. ``make handoff`` did not run, since it needs a whole sign-off
run of every level. Neither did DRC, LVS, routing, antenna, placement, power,
IR or the testbench checks of the sign-off command, so these layouts are not
signed off.
