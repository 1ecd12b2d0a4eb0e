Hold repair for release 1.1
===========================

Release 1.0 held 26,582 hold buffers in the routed engine, 2,133 um2 of
BUFx2 and BUFx4. The measurement of its layouts (run 61, `record
<hold_measurement.rst>`__) showed where they come from: scan inputs whose
neighbours hang on other clock leaves, input ports whose minimum delay of 0
counts from the mean clock arrival, SRAM pins, and a repair that padded well
past its margin. The runs below took each cause in turn. Each changed the
layout flow only: the RTL, the outlines, the floorplans and the placement of
every level stay as released.

Kit's hold cells (run 62)
-------------------------

The don't-use list bars every ``*xp*`` cell, and with it the kit's hold cells
``HB1xp67`` to ``HB4xp67``. Timing repair now runs in two passes after the
clock tree and after global routing: setup first, with the hold cells barred,
then hold with the RVT hold cells free and nothing else changed
(``flow/repair_passes.tcl``). The slice went from 5,217 to 3,909 hold cells
and the batch unit from 3,662 to 2,878. Most of them are ``HB1xp67``, which
is smaller than ``BUFx2``.

The top then stopped at fill on one overlap: its retuning of the partition
clock branches after global routing had sized a delay buffer up in place. The
retuning is now legalized, which moves nothing where nothing overlaps.

Margins from correlation (runs 63 to 65)
----------------------------------------

After global routing the repair had padded 1,001 cells in the slice for 135
endpoints, and the top's repair left 1,382 of its 1,509 hold cells on paths
with 15 ps or more to spare. The layout tool pads ends that meet the margin
narrowly and aims past it unless told otherwise, so the hold pass now pads only
the ends that miss, and aims at the margin (``tools/flow_tools.mk``). The
slice fell to 2,981 cells, and its repair after global routing to 133.

Run 61 put the flow's hold slack after global routing up to 10.9, 8.1 and
10.4 ps above sign-off's on sign-off's 200 worst endpoints at FF (slice, batch
unit, top), and 5.6, 7.3 and 4.8 ps with wires estimated from the extraction
rules. The hold pass now estimates that way, and each level's margin is that
figure plus 3 ps: 9, 11 and 8 ps in place of 10, 20 and 10 ps. Run 64 used the
extraction rules for the setup pass too, and the slice's setup slack at
sign-off fell to +29.9 ps, so setup repair keeps the platform's estimates.

Run 65 then put a 77 ps ``HB3xp67`` on the slice's worst path, from
``wq_valid`` through the work-queue logic, and its setup slack fell to
+14.9 ps in the flow. Hold repair may now not take a path below 27 ps of
setup slack, the setup uncertainty (36 ps in the slice, its release slack less
5 ps, after run 67), and ``make check-hold-cells`` holds every level's final
netlist to that.

Top branches and partition ports (runs 66 to 68)
------------------------------------------------

Run 66 met every target but one: the top missed hold by 0.4 ps at FF on seven
of ``u_slice1``'s return-stream pins, because the retuning of the partition
branches ran after the repair and made the slice's branch 5 ps later. The top
now retunes between the setup and the hold pass.

Run 67 gave the partitions' inputs minimum delays from their earliest arrival
in flat timing of release 1.0, less 20 ps (`record
<minimum_delays_flat.rst>`__). The batch unit's hold cells fell from 1,120 to
548, but its timing-driven placement and clock tree came out otherwise: its
grant registers were clocked 42 ps before the mean arrival, and the slices'
lines into them kept 2.3 ps of setup slack. The batch unit keeps its minimums
at 0 (run 68), and the slice keeps its own, which removed 44 cells.

.. code-block:: text

   run 67, sign-off of the batch unit, func at SS
   setup  0.002305  u_grant.grant_q[0]$_DFF_P_/D      ol1_last
   setup  0.002827  u_grant.pointer_q[1]$_DFFE_PP_/D  ol1_last

Scan chains by clock leaf (runs 69 to 74)
-----------------------------------------

The chains are stitched again after the clock tree, with the flops of one
clock leaf together (`record <scan_leaf_order.rst>`__). On the release flow
alone this took the engine from 26,582 to 16,124 hold buffers (runs 69 to 73).
With every fix above (run 74) the slices' scan inputs need 79 hold cells
where they needed 2,349, and the engine needs 5,503.

Run 74 left the slice at +31.7 ps of setup slack at sign-off, on a counter
path with no hold cell (``u_credit.credit_left[0]`` to ``credit_left[8]``).
The flow's estimate after global routing had put the worst path near +20 ps
in runs 47, 68 and 74, and sign-off read +40.6, +38.9 and +31.7 ps, so the
slice's setup repair now aims at 30 ps, as the batch unit's does (run 75).

Results
-------

.. list-table:: Hold cells and sign-off slack (ps) by run
   :header-rows: 1

   * - Run
     - Hold cells, slice / batch / top
     - Engine
     - Setup, slice / batch / top
     - Hold, slice / batch / top
   * - 47 to 49 (1.0)
     - 5,217 / 3,662 / 2,052
     - 26,582 (2,133 um2)
     - +40.6 / +20.9 / +24.0
     - +7.6 / +18.1 / +11.9
   * - 66
     - 2,722 / 1,120 / 207
     - 12,215 (844 um2)
     - +37.4 / +37.0 / +29.2
     - +5.8 / +4.4 / -0.4
   * - 68
     - 2,702 / 1,120 / 178
     - 12,106 (833 um2)
     - +38.9 / +37.0 / +52.3
     - +5.6 / +4.4 / +5.5
   * - 74
     - 1,131 / 763 / 216
     - 5,503 (446 um2)
     - +31.7 / +41.0 / +44.8
     - +7.2 / +5.8 / +5.7

   * - 75 and 76 to 78 (1.1)
     - 1,126 / 763 / 757
     - 6,024 (490 um2)
     - +40.5 / +41.0 / +43.1
     - +6.7 / +5.8 / +5.5

Runs 62 to 75 ran the layout flow and the sign-off command's slack check
(``--only slack``), and runs 68 and 75 flat timing and the project checks as
well. Runs 76 to 78, ``make signoff`` of commit ec6beca, rebuilt the layouts
of run 75 from a clean build and are release 1.1 (`record
<release_1.1.rst>`__).

Power and the gap to sign-off after the changes
-----------------------------------------------

``make hold-measure`` on the build of runs 76 to 78 grouped sign-off's power
as run 61 did on release 1.0. Hold cells draw 1.36 mW in the engine against
6.76 mW, and the other groups are within 0.3 mW of their 1.0 figures. The
activity is sign-off's simulation of the workload test on each final
netlist, 442.7 to 1,554.0 ns at the typical corner in func mode. The top's
macros are the partitions at the fixed figures of its sign-off settings
(22.7 mW a slice, 34.9 mW for the batch unit) with no SRAM of its own.

.. list-table:: Power by group in the workload run, release 1.0 and 1.1 (mW, estimate)
   :header-rows: 1

   * - Group
     - Slice
     - Batch unit
     - Top
   * - Registers
     - 8.95 and 8.99
     - 4.27 and 4.27
     - 0.48 and 0.48
   * - Combinational logic
     - 3.13 and 3.15
     - 9.52 and 9.26
     - 0.03 and 0.03
   * - Clock network
     - 3.13 and 3.13
     - 1.89 and 1.88
     - 0.61 and 0.56
   * - Macros
     - 15.48 and 15.48
     - 70.62 and 70.62
     - 125.70 and 125.70
   * - Hold cells
     - 1.27 and 0.23
     - 0.89 and 0.17
     - 0.79 and 0.27
   * - Port buffers, and the top's bus buffers
     - 0.48 and 0.49
     - 0.85 and 0.86
     - 3.78 and 3.60
   * - ``power_mw``
     - 32.44 and 31.47
     - 88.03 and 87.05
     - 131.40 and 130.64

On the new layouts the flow's hold slack after global routing, estimated
from the extraction rules, came within 4.0 ps of sign-off's in the slice,
13.8 ps in the batch unit (at the staging files' write data) and 8.7 ps in
the top (at ``u_slice0``'s return streams), on sign-off's 200 worst endpoints
at FF. The batch unit's and the top's gaps are wider than those of release
1.0 from which their margins were set (7.3 and 4.8 ps). Sign-off's hold
slack stays positive at every level (+5.8 and +5.5 ps), because the ends
with the widest gap are not the flow's worst, but the margins rest on one
measurement and leave little beyond it.

The setup pass also repairs the hold misses that it finds itself, with
``BUFx2`` and ``BUFx4`` and without the hold pass's options, before the hold
pass runs. In the top after global routing it inserted 532 cells, most of
the 581 buffers among the top's 757 hold cells, at the lower slices'
return-stream pins before the branches were retuned. Keeping the setup pass
from that, or retuning ahead of it, was not tried.
