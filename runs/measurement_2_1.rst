Release 2.0 measured for release 2.1
====================================

This record measures release 2.0's build (make signoff of 7d22633, runs 140 to
145) at the layout clock of 833 ps. It compares the hold timing that the
flow's last repair sees with sign-off's, counts the hold cells by the paths
they serve, and splits sign-off's power so that the clock network stands
apart. You can repeat it on any build with these commands, which write to
``build/checks/measure/``::

   make hold-correlation MEASURE_BUILD=/var/cache/sge-20-rel
   make clock-power MEASURE_BUILD=/var/cache/sge-20-rel

The hold correlation ran 24 timer sessions, four at a time, in 42 s.

Method
------

The flow's view is each level's ``5_1_grt.odb``, estimated from its global
routes with the extraction rules, as the last hold repair does it. Sign-off's
view is ``6_final.odb`` with sign-off's SPEF for that corner. Each view is
timed at SS and FF, in func and in shift mode, and the top reads the
partitions' slow and fast views. An endpoint is compared where its hold slack
is below the level's flow margin in either view (12 ps in the slice, 11 ps in
the batch unit, 8 ps in the top). The gap is sign-off's slack less the
flow's, so a negative gap means that sign-off is worse.

The gap is split into the launch clock arrival, the capture clock arrival and
the data path. Each stage on those paths (a driver's arc and the net it
drives) is then charged to its net, classed as clock, port, macro pin or
register to register, and placed on the layer that carries most of the net's
routed length in the final DEF. Where the two views pick a different
reference register for an input's delay, the launch gap goes to its own row.

Note that sign-off writes one SPEF for all corners, so SS, FF and TT are the
same file. Shift gave the same endpoints and figures as func in every level,
and only func is shown.

Correlation
-----------

No endpoint is inside its margin at SS in either view, at any level. The
gaps below are at FF.

.. list-table:: Hold slack gap at FF, func
   :header-rows: 1

   * - Level
     - Endpoints inside the margin
     - Sign-off worse
     - Largest shortfall (ps)
     - 99th percentile (ps)
     - Mean gap (ps)
     - Mean launch, capture, data gap (ps)
   * - Slice
     - 574
     - 521
     - 5.9 at ``u_output.u_fifo_low.u_macro/wd_in[181]``
     - 4.3
     - -1.04
     - -0.21, +0.10, -0.77
   * - Batch unit
     - 11
     - 11
     - 12.3 at ``u_stage.g_lane[1].u_regfile.u_macro/raddr_in[2]``
     - 12.3
     - -6.25
     - -1.32, +0.10, -4.64
   * - Top
     - 1
     - 1
     - 1.1 at ``u_complete.g_error[1].entry_q[38]$_DFF_P_/SI``
     - 1.1
     - -1.07
     - -0.90, -0.10, -0.20

The batch unit's largest gap exceeds its 11 ps margin. Its three worst
endpoints are the offset table's read addresses from the ports (12.3, 11.0
and 10.3 ps), and 8 to 11 ps of each comes from the data path. One
register-to-register net of 115 um on M6 on that path is 5.5 ps slower in the
flow's view, where its estimate gives 20.6 fF and 2,462 ohm against
sign-off's 17.0 fF and 1,999 ohm.

.. list-table:: Gap summed over the endpoints inside the margin, by net class, at FF (ps)
   :header-rows: 1

   * - Class
     - Slice
     - Batch unit
     - Top
   * - Register to register
     - -358.9 (M3 -173.6, M2 -129.5, M5 -51.2)
     - -32.8 (M6 -22.0, M3 -8.8)
     - -0.1
   * - Clock
     - -140.4 (M6 -431.8 and M5 -73.0, offset by M3 and M4)
     - -9.2
     - -0.8
   * - Input reference register
     - -111.4
     - -8.4
     - none
   * - Macro pin
     - -22.6 (M3 -14.5)
     - -8.8 (M5 -5.4)
     - none
   * - Port
     - -8.6
     - -0.5
     - none

The flow's estimate puts more capacitance on signal nets than sign-off
extracts, so the flow's data paths are slower and its hold slack optimistic.
Resistance agrees within about 10% on most groups. The table gives sign-off's
wire capacitance over the estimate's, summed over the nets on those paths.

.. list-table:: Wire capacitance, sign-off over the flow's estimate, at FF
   :header-rows: 1

   * - Layer
     - Slice signal nets
     - Slice clock nets
     - Batch unit signal nets
     - Batch unit clock nets
   * - M2
     - 0.79 (615 nets)
     - 0.73 (1)
     - 0.79 (3)
     - 0.90 (4)
   * - M3
     - 0.83 (891), ports 0.74 (194)
     - 0.86 (17)
     - 0.84 (11)
     - 0.80 (5)
   * - M4
     - 0.83 (9), ports 0.89 (60)
     - 0.86 (13)
     - 0.82 (1)
     - 0.83 (10)
   * - M5
     - 0.84 (125), ports 0.90 (250)
     - 0.95 (15)
     - 0.90 (1)
     - 0.96 (5)
   * - M6
     - 0.85 (1)
     - 1.02 (8)
     - 0.83 (1)
     - 1.01 (15)

The gap is carried by register-to-register nets on M2, M3 and M5 and by the
slice's clock tree, where the M5 and M6 nets delay the capture leaf more in
sign-off's view. The correction that these ratios propose is a scale of about
0.82 on the extraction rules' estimated capacitance of signal nets on M2 to
M6, and of about 0.85 on clock nets on M3 and M4, with clock nets on M5 and
above and every resistance left as they are. The remaining gap after that
correction was not computed, because no session timed the flow's view again
with the scaled estimate.

Fitted estimate
---------------

The extraction rules' estimate cannot be scaled by layer or by net class with
per-layer or per-class wire values. While the rules are in force, the
estimate after global routing ignored every such value. Marking layer values
as fitted, crowding factors and clock wire values left a 115 um M6 net of the
batch unit at 20.6 fF. Any layer value given without the fitted mark ends the
rules for every net, and clock wire values are ignored by the global-route
estimate with or without rules. The estimate does follow a scaled copy of the
rules, so the fit is written as one. Halving the M6 capacitance rows in the
copy took that net to 15.9 fF and its hold path from 14.8 to 12.1 ps. The
nearest equivalent without rules, per-layer values in the model that ignores
them, scaled linearly (20.9, 16.3 and 11.7 fF for the platform's M6 value,
half and zero) but was not fitted or timed over the levels.

Clock and signal nets share one scale per layer, because no estimate here
separates them. M2 to M5 take the signal nets' ratio, which the clock nets
match within 0.04, and M5 and M6 are held near the clock nets' ratio. The
fit scales the coupling and fringe columns of the rules and keeps their
resistance.

.. list-table:: Capacitance scale of the fit, and sign-off over the estimate on the hold paths at FF (slice and batch unit)
   :header-rows: 1

   * - Layer
     - Scale
     - Signal nets, before and after
     - Clock nets, before and after
   * - M2
     - 0.83
     - 0.83, 0.97
     - 0.84, 1.00
   * - M3
     - 0.85
     - 0.84, 0.99
     - 0.87, 1.02
   * - M4
     - 0.88
     - 0.91, 1.01
     - 0.86, 0.98
   * - M5
     - 0.92
     - 0.90, 1.02
     - 0.93, 1.01
   * - M6
     - 1.00
     - 0.87, 0.94
     - 1.03, 1.06

The file is ``tools/estimate_fit.tcl``. It writes the scaled copy to the path
in ``ESTIMATE_FIT_RULES`` and reads it as the rules. In the flow it would be
sourced in the hold pass of ``flow/repair_passes.tcl``, right after the
extraction rules are read and before ``estimate_parasitics``, with
``ESTIMATE_FIT_RULES`` in the level's results folder. It is not wired in.

The measurement was repeated with the fit, at the current flow margins (19 ps
in the batch unit), which move the batch unit's figures away from the table
above. No endpoint is inside its margin at SS in either view. Shift gave the
same figures as func.

.. list-table:: Hold slack gap at FF, func, before and after the fit
   :header-rows: 1

   * - Level
     - Endpoints inside the margin
     - Sign-off worse
     - Largest shortfall (ps)
     - 99th percentile (ps)
     - Mean launch, capture, data gap (ps)
   * - Slice, rules
     - 574
     - 521
     - 5.9
     - 4.3
     - -0.21, +0.10, -0.77
   * - Slice, fitted
     - 593
     - 522
     - 4.0 at ``u_output.u_fifo_low.u_macro/wd_in[181]``
     - 2.6
     - +0.55, +1.38, -0.02
   * - Batch unit, rules
     - 170
     - 149
     - 13.1
     - 13.0
     - -0.90, +0.22, -2.13
   * - Batch unit, fitted
     - 174
     - 118
     - 7.9 at ``u_stage.g_lane[5].u_regfile.u_macro/raddr_in[2]``
     - 7.8
     - +0.66, +1.28, -0.45
   * - Top, rules
     - 1
     - 1
     - 1.1
     - 1.1
     - -0.90, -0.10, -0.20
   * - Top, fitted
     - 1
     - 1
     - 0.5
     - 0.5
     - -0.40, +0.40, +0.30

The data path gap is nearly gone. What remains is in the clock paths, where
sign-off's capture leaf arrives later than the fitted estimate's. Summed over
the endpoints inside the margin, the slice's clock nets go from -140 to
-797 ps and its register-to-register nets from -359 to -75 ps, with +276 ps
from the input reference registers. In the batch unit the register-to-register
nets give -122 ps and the clock nets -111 ps. A scale by net class on the
clock nets would be the next step, and no estimate here can apply it.

Setup was compared over the 100 worst endpoints of each view at SS. A
positive optimism means that the flow's slack is above sign-off's.

.. list-table:: Setup slack at SS, func, flow's estimate against sign-off (ps)
   :header-rows: 1

   * - Level
     - Sign-off worst
     - Flow worst, rules
     - Flow worst, fitted
     - Largest optimism, rules
     - Largest optimism, fitted
     - Mean gap, rules
     - Mean gap, fitted
   * - Slice
     - 16.2
     - 12.0
     - 13.6
     - 1.4
     - 2.7
     - +6.3
     - +5.5
   * - Batch unit
     - 18.3
     - -13.8
     - -4.1
     - 27.1
     - 39.9
     - +13.7
     - +3.1
   * - Top
     - 34.3
     - 32.3
     - 34.6
     - 48.7
     - 49.7
     - +1.2
     - -3.4

The fit makes the flow's setup view more optimistic at every level. The
top's flow worst slack rises above sign-off's, and the batch unit's largest
optimism grows by 12.8 ps, at ``u_merge.input_data_q[161]``. The fit must
therefore go into hold repair's estimate only. Setup repair keeps the
platform's wire values, which this comparison did not time.

You can repeat the fitted run with::

   make hold-correlation MEASURE_BUILD=/var/cache/sge-20-rel HOLD_FIT=tools/estimate_fit.tcl \
     MEASURE_OUT=build/checks/measure_fit

It ran 24 timer sessions, four at a time, in 50 s. ``make
case-hold-correlation-fit MEASURE_BUILD=/var/cache/sge-20-rel`` gives the
batch unit a fit that scales a layer M12, and the run stops with "no
capacitance rows for M12" from the timer. It was seen to fail on that input.

Hold cells by class and cause
-----------------------------

The hold cells are the instances named ``hold`` and a number, as in the cell
counts. Each is classed by the worst hold path through it in sign-off's view
at FF, func: a path from a return-stream input (``rr_*``) first, then from or
to another port, then to or from an SRAM, then by the pin where it ends. The
cause is what that path would lack without the chain (the shortfall against
the margin). Its parts are the input's minimum delay, taken as a shortfall
where it is negative, the nominal skew, the derate on the clock paths less the
reconvergence credit, the uncertainty, the margin and the library hold time,
less what the data path gives back. The columns are means per cell in ps.

.. list-table:: Hold cells at FF, func
   :header-rows: 1

   * - Level, class
     - Cells
     - Chain delay
     - Shortfall
     - Input delay
     - Skew
     - Derate
     - Uncertainty
     - Margin
     - Hold time
     - Data path
   * - Slice, return stream
     - 1,044
     - 55.4
     - 63.6
     - 26.3
     - 9.7
     - 12.9
     - 8.0
     - 12.0
     - 7.9
     - -13.2
   * - Slice, other port
     - 26
     - 29.4
     - 22.7
     - -1.0
     - 6.8
     - 12.7
     - 8.0
     - 12.0
     - 8.0
     - -23.9
   * - Slice, SRAM pin
     - 340
     - 38.3
     - 14.2
     - 0.0
     - 5.5
     - 17.2
     - -1.0
     - 12.0
     - 50.0
     - -69.5
   * - Slice, scan input
     - 48
     - 15.7
     - 6.1
     - 0.0
     - 8.4
     - 19.2
     - -4.9
     - 12.0
     - 9.4
     - -37.9
   * - Batch unit, other port
     - 70
     - 30.5
     - 22.4
     - -4.9
     - 7.7
     - 15.0
     - 8.0
     - 11.0
     - 10.4
     - -24.9
   * - Batch unit, SRAM pin
     - 365
     - 44.4
     - 19.5
     - 0.0
     - 17.2
     - 26.0
     - -13.0
     - 11.0
     - 50.0
     - -71.7
   * - Batch unit, scan input
     - 23
     - 28.8
     - 14.1
     - 0.0
     - 15.4
     - 21.5
     - -4.4
     - 11.0
     - 7.7
     - -37.2
   * - Batch unit, register D
     - 32
     - 24.5
     - -4.0
     - 0.0
     - 26.0
     - 21.2
     - -3.0
     - 11.0
     - 4.3
     - -63.4
   * - Top, other port
     - 141
     - 53.2
     - 47.9
     - -0.6
     - 13.5
     - 22.8
     - 8.0
     - 8.0
     - 7.1
     - -10.9
   * - Top, scan input
     - 3
     - 17.1
     - 9.0
     - 0.0
     - 16.7
     - 40.6
     - -28.4
     - 8.0
     - 9.7
     - -37.6

The total of 6,480 holds. The final DEFs hold 1,458 hold cells in the slice,
501 in the batch unit and 147 in the top. Every one of the slice's cells has a
hold path through it. Eleven of the batch unit's cells and three of the top's
have none and are left out of the table. Over the engine the classes give
4,176 cells on the return streams, 315 on other ports, 1,725 on SRAM pins, 218
on scan inputs and 32 on register D, with 14 on no hold path.

The return streams take 72% of the slice's cells and 64% of the engine's.
Their cause is the 27 ps allowed by their minimum input delay of -27 ps, with
skew, derate, uncertainty and margin on top, and a short data path that gives
back only 13 ps. Without their chains all 1,044 would fail at 0 ps. SRAM pins
come second. Their chains cover the macros' 50 ps hold time, and only 225 of
the slice's 340 and 275 of the batch unit's 365 would fail at 0 ps without
them. The rest are in the repair for the margin. The batch unit's register D
cells cover no shortfall at FF, since their chains were placed for other
endpoints of the same nets.

The uncertainty column reads below 8 ps for SRAM pins and scan inputs because
it also takes in the SRAMs' own cell derate and the clock paths' slew change,
which this split does not separate.

Clock network power
-------------------

The clock network is every buffer and inverter that drives a net marked as
clock in the final DEF, and the clock gates. The grouping agrees with the
``clock_power_mw`` that sign-off writes in its report at every level and
clock. Partitions stand in the top as sign-off's fixed figures.

.. list-table:: Power in mW, and share of the level's total
   :header-rows: 1

   * - Level, clock
     - Clock network
     - Registers
     - SRAMs or partitions
     - Rest
     - Total
   * - Slice, 833 ps
     - 3.11 (9.4%)
     - 9.51 (28.9%)
     - 16.09 (48.9%)
     - 4.20 (12.8%)
     - 32.91
   * - Slice, 889 ps
     - 2.92 (9.3%)
     - 8.92 (28.5%)
     - 15.48 (49.5%)
     - 3.94 (12.6%)
     - 31.25
   * - Batch unit, 833 ps
     - 2.39 (2.6%)
     - 4.74 (5.1%)
     - 74.04 (80.0%)
     - 11.38 (12.3%)
     - 92.55
   * - Batch unit, 889 ps
     - 2.24 (2.5%)
     - 4.44 (5.0%)
     - 70.62 (80.3%)
     - 10.67 (12.1%)
     - 87.97
   * - Top, 833 ps
     - 0.77 (0.6%)
     - 0.67 (0.5%)
     - 127.70 (96.0%)
     - 3.92 (2.9%)
     - 133.06
   * - Top, 889 ps
     - 0.72 (0.6%)
     - 0.63 (0.5%)
     - 122.60 (96.1%)
     - 3.67 (2.9%)
     - 127.63

The clock network has 194 cells in the slice, 269 in the batch unit and 106
in the top. Its power scales with the clock, by 6.6% from 889 to 833 ps.

Clock arrivals by leaf
----------------------

The clock arrival of every register is measured on release 2.0's build (make
signoff of 7d22633) at SS in func mode, at three stages of each level: the
tree stage (``4_1_cts.odb`` with the placement estimate from the extraction
rules), after global routing (``5_1_grt.odb`` with the global-route
estimate) and at sign-off (``6_final.odb`` with sign-off's SS SPEF of the
833 ps configuration). The top is measured on its own registers, with the
partitions read as their slow views. You can repeat it on any build with this
command, which writes to ``build/checks/clock_leaves/``::

   make clock-leaves MEASURE_BUILD=/var/cache/sge-20-rel

The measurement ran nine timer sessions, two at a time, in 19 s.

Each register is placed in the group of the first clock gate above it, or
among the ungated registers. The late arrival is the rising edge at the
register's clock pin with the constraints' derate, and the skew is the range
of late arrivals over the level. A gate's distance is taken from its centre to
the mean of its registers' centres along the two axes. Its branch is every net
from its output down through the buffers to its registers, with the routed
length from the final DEF. The change of a group's mean arrival between two
stages is split into the change at the gate's clock pin (above the gate), the
change of the gate's own delay (in the gate), and the rest, which is the
buffers and nets below it.

.. table:: Late clock arrival at SS, func

   ==========  =============  =========  =================  =========  =========
   Level       Stage          Registers  Late arrival (ps)  Skew (ps)  Mean (ps)
   ==========  =============  =========  =================  =========  =========
   Slice       Tree stage     7360       195.4 to 227.9     32.5       217.2
   Slice       Global routes  7360       195.4 to 227.1     31.7       216.6
   Slice       Sign-off       7360       195.5 to 225.4     29.9       216.0
   Batch unit  Tree stage     2986       231.4 to 249.1     17.6       242.1
   Batch unit  Global routes  2986       246.8 to 271.8     25.0       256.6
   Batch unit  Sign-off       2986       245.4 to 275.0     29.7       255.4
   Top         Tree stage     1094       384.2 to 398.3     14.1       391.8
   Top         Global routes  1094       367.6 to 381.0     13.4       375.7
   Top         Sign-off       1094       367.0 to 379.0     12.1       374.3
   ==========  =============  =========  =================  =========  =========


In the slice, every clock gate is an RVT ICGx1 that drives one BUFx24, with a
gated edge of 39.5 to 55.4 ps at SS. The 813 ungated registers arrive at
206.9 ps on average and the gated groups at 213.3 to 219.5 ps. The late
arrivals are 32.5 ps apart at the tree stage and 29.9 ps at sign-off, while
the tree builder reported 19.4 ps of skew for the same tree. The gated
registers alone span 21.5 ps at the tree stage (206.4 to 227.9 ps), so the
early ungated registers widen the range by 11 ps. Note that from the tree
stage to sign-off no group's mean moves by more than 3.2 ps, so the slice's
spread is set when the tree is built.

.. table:: Slice: late arrival by group at SS

   ===================================  =========  ===============  =====  ==============  =====
   Group                                Registers  Tree stage (ps)  Mean   Sign-off (ps)   Mean
   ===================================  =========  ===============  =====  ==============  =====
   Ungated                              813        195.4 to 211.5   207.8  195.5 to 210.3  206.9
   ``u_pack.u_pack_gate``               685        206.4 to 219.4   214.7  206.0 to 216.1  213.3
   ``u_prefix.u_stage_gate``            611        214.7 to 226.2   219.8  214.3 to 222.7  218.4
   ``u_compact.u_half_gate``            569        213.4 to 224.0   217.8  212.5 to 221.7  216.8
   ``u_mask.u_stage_gate``              539        213.4 to 223.7   217.5  212.2 to 219.4  216.4
   ``u_input_gate``                     522        216.2 to 223.5   219.3  215.8 to 220.2  218.3
   ``u_output.u_hold_gate``             520        211.3 to 222.4   218.1  210.7 to 220.9  217.3
   ``u_output.u_out_gate``              520        218.0 to 227.9   222.7  215.7 to 222.3  219.5
   ``u_output.u_second_gate``           520        212.5 to 222.4   218.4  212.1 to 219.8  217.1
   ``u_pack.u_emit_gate``               520        212.3 to 226.2   219.4  212.5 to 225.4  219.2
   ``u_mask.u_fill_gate``               517        215.8 to 223.2   218.7  214.8 to 220.5  217.0
   ``u_pack.g_slot[0].u_partial_gate``  480        212.3 to 223.8   218.7  211.1 to 222.3  217.3
   ``u_pack.g_slot[1].u_partial_gate``  480        207.0 to 223.5   215.5  206.9 to 221.3  215.1
   ``u_mask.u_kept_gate``               64         216.3 to 222.0   219.5  216.6 to 219.8  218.8
   ===================================  =========  ===============  =====  ==============  =====


.. table:: Slice: clock gates at sign-off, SS

   ===================================  =========  ==============  ================  =========  ===========================  ======================  ===============  =================
   Gate                                 Registers  Clock pin (ps)  Gated clock (ps)  Edge (ps)  From registers' middle (um)  Registers' extent (um)  Output net (um)  Branch (um, nets)
   ===================================  =========  ==============  ================  =========  ===========================  ======================  ===============  =================
   ``u_pack.u_pack_gate``               685        94.0            128.1             41.0       3                            65 x 83                 0.7              989 (15)
   ``u_prefix.u_stage_gate``            611        102.3           139.4             41.0       2                            62 x 66                 0.8              858 (16)
   ``u_compact.u_half_gate``            569        102.0           139.0             40.9       2                            52 x 65                 0.7              649 (11)
   ``u_mask.u_stage_gate``              539        103.7           140.6             39.5       2                            56 x 66                 0.1              811 (11)
   ``u_input_gate``                     522        105.6           143.4             40.6       3                            55 x 37                 0.5              578 (11)
   ``u_output.u_hold_gate``             520        98.4            135.1             40.9       3                            62 x 85                 0.9              781 (12)
   ``u_output.u_out_gate``              520        97.7            140.5             55.4       2                            31 x 65                 6.8              681 (14)
   ``u_output.u_second_gate``           520        97.4            134.4             42.5       1                            32 x 72                 1.7              757 (14)
   ``u_pack.u_emit_gate``               520        99.0            137.4             44.8       3                            65 x 86                 2.6              860 (15)
   ``u_mask.u_fill_gate``               517        104.7           141.9             39.9       1                            60 x 45                 0.1              698 (14)
   ``u_pack.g_slot[0].u_partial_gate``  480        99.3            135.8             41.6       2                            68 x 87                 1.1              880 (13)
   ``u_pack.g_slot[1].u_partial_gate``  480        99.3            135.4             40.8       2                            68 x 87                 0.7              894 (10)
   ``u_mask.u_kept_gate``               64         138.6           177.9             44.3       1                            3 x 20                  2.5              56 (2)
   ===================================  =========  ==============  ================  =========  ===========================  ======================  ===============  =================


.. table:: Slice: change of mean late arrival from the tree stage to sign-off, SS

   ===================================  =========  ===========  ==============  ===========  ==============  ============
   Group                                Registers  Change (ps)  Above the gate  In the gate  Below the gate  Spread (ps)
   ===================================  =========  ===========  ==============  ===========  ==============  ============
   Ungated                              813        -0.9         0.0             0.0          -0.9            16.1 to 14.8
   ``u_pack.u_pack_gate``               685        -1.4         0.7             -0.2         -1.9            13.0 to 10.1
   ``u_prefix.u_stage_gate``            611        -1.4         0.5             -0.4         -1.6            11.5 to 8.4
   ``u_compact.u_half_gate``            569        -1.0         0.3             -0.3         -1.1            10.6 to 9.2
   ``u_mask.u_stage_gate``              539        -1.1         0.4             -0.2         -1.3            10.4 to 7.2
   ``u_input_gate``                     522        -1.0         0.1             -0.4         -0.6            7.3 to 4.4
   ``u_output.u_hold_gate``             520        -0.8         1.3             -0.3         -1.9            11.1 to 10.1
   ``u_output.u_out_gate``              520        -3.2         1.2             -1.4         -3.0            9.9 to 6.6
   ``u_output.u_second_gate``           520        -1.3         1.2             -0.5         -1.9            10.0 to 7.7
   ``u_pack.u_emit_gate``               520        -0.2         1.3             -0.3         -1.1            13.8 to 12.9
   ``u_mask.u_fill_gate``               517        -1.8         0.2             -0.4         -1.6            7.4 to 5.6
   ``u_pack.g_slot[0].u_partial_gate``  480        -1.4         0.8             -0.5         -1.7            11.5 to 11.3
   ``u_pack.g_slot[1].u_partial_gate``  480        -0.5         0.8             -0.4         -0.9            16.5 to 14.4
   ``u_mask.u_kept_gate``               64         -0.7         0.3             -0.4         -0.6            5.7 to 3.2
   ===================================  =========  ===========  ==============  ===========  ==============  ============


In the batch unit, the spread grows from 17.6 ps at the tree stage to
25.0 ps on the global routes and 29.7 ps at sign-off. The whole tree arrives
about 11 ps later at sign-off, as the ungated registers (12.1 ps) and the
side gates (11.6 ps above the gate) show. Most of the growth beyond that is in
the two wide gated branches. ``u_stage.u_output_gate`` feeds 546 registers
over 198 um and is placed 28 um from their middle, and its mean arrival rises
by 23.5 ps, of which 14.6 ps is above the gate, 3.6 ps in the gate and 5.3 ps
below it. ``u_merge.u_merge_gate`` feeds 512 registers over 130 um, 15 um
from their middle, and rises by 13.1 ps (9.3 above, 0.0 in and 3.8 below the
gate). Their spreads grow from 9.0 to 15.6 ps and from 5.2 to 11.3 ps. Most
of the rise appears at global routing (23.8 and 14.4 ps), while the spread of
``u_stage.u_output_gate`` grows again at sign-off (11.2 to 15.6 ps).

The arrival in these two branches does not follow the distance from the gate.
In ``u_merge.u_merge_gate`` the leaves' mean arrivals at sign-off lie between
257.0 and 263.6 ps, and the latest leaves are 46 and 76 um from the gate
while the earliest are 50 and 66 um from it. In ``u_stage.u_output_gate``
the two far leaves (158 and 164 um) are the earliest at the tree stage
(235.4 ps against 238.3 to 242.5 ps) and arrive at 267.7 ps at sign-off,
while the latest leaves at sign-off are 24 and 40 um from the gate (272.4
and 273.6 ps). The per-leaf figures are in ``leaves.tsv``.

.. table:: Batch unit: late arrival by group at SS

   ================================================  =========  ===============  =====  ==============  =====
   Group                                             Registers  Tree stage (ps)  Mean   Sign-off (ps)   Mean
   ================================================  =========  ===============  =====  ==============  =====
   Ungated                                           90         231.4 to 239.7   237.2  247.3 to 255.8  249.3
   ``u_stage.u_output_gate``                         546        235.0 to 244.0   240.3  259.4 to 275.0  263.8
   ``u_merge.u_input_gate``                          520        238.0 to 243.3   240.3  249.6 to 254.7  251.6
   ``u_merge.u_merge_gate``                          512        243.8 to 249.1   246.2  256.3 to 267.6  259.3
   ``u_merge.u_buffer_gate``                         480        241.6 to 246.8   243.8  250.1 to 255.8  252.3
   ``u_offset.g_entry[0].u_entry_gate``              88         239.6 to 241.4   240.5  249.9 to 251.4  250.8
   ``u_offset.g_entry[1].u_entry_gate``              88         236.3 to 237.6   237.0  246.0 to 247.5  246.9
   ``u_offset.u_cp_gate``                            60         234.3 to 236.3   235.6  245.4 to 247.2  246.6
   ``u_offset.g_command[0].u_command_gate``          45         235.6 to 236.9   236.3  249.3 to 251.0  250.2
   ``u_offset.g_command[1].u_command_gate``          45         236.4 to 238.1   237.3  248.4 to 249.8  249.1
   ``u_stage.g_side[0..63].u_side_gate`` (64 gates)  512        239.6 to 248.2   243.6  250.2 to 259.9  254.6
   ================================================  =========  ===============  =====  ==============  =====


.. table:: Batch unit: clock gates at sign-off, SS

   ================================================  =========  ==============  ================  ============  ===========================  ======================  ===============  =================
   Gate                                              Registers  Clock pin (ps)  Gated clock (ps)  Edge (ps)     From registers' middle (um)  Registers' extent (um)  Output net (um)  Branch (um, nets)
   ================================================  =========  ==============  ================  ============  ===========================  ======================  ===============  =================
   ``u_stage.u_output_gate``                         546        90.6            132.9             41.4          28                           198 x 45                0.6              1020 (21)
   ``u_merge.u_input_gate``                          520        118.2           157.1             48.9          10                           66 x 44                 4.2              690 (19)
   ``u_merge.u_merge_gate``                          512        114.9           151.8             41.3          15                           130 x 45                0.9              1020 (18)
   ``u_merge.u_buffer_gate``                         480        115.4           155.7             48.9          5                            55 x 45                 4.3              843 (17)
   ``u_offset.g_entry[0].u_entry_gate``              88         148.2           188.1             44.1          2                            8 x 45                  1.9              173 (6)
   ``u_offset.g_entry[1].u_entry_gate``              88         148.2           186.8             41.3          2                            8 x 45                  0.9              155 (8)
   ``u_offset.u_cp_gate``                            60         148.3           192.2             53.4          4                            7 x 31                  6.8              90 (6)
   ``u_offset.g_command[0].u_command_gate``          45         148.1           190.9             50.7          3                            5 x 31                  3.6              89 (5)
   ``u_offset.g_command[1].u_command_gate``          45         148.1           190.4             49.4          2                            5 x 31                  4.0              85 (5)
   ``u_stage.g_side[0..63].u_side_gate`` (64 gates)  8 each     182.8 to 189.6  221.0 to 229.3    39.8 to 46.3  0 to 7                                               0.2 to 3.4       7 to 45
   ================================================  =========  ==============  ================  ============  ===========================  ======================  ===============  =================


.. table:: Batch unit: change of mean late arrival from the tree stage to sign-off, SS

   =================================================  =========  ===========  ==============  ===========  ==============  ===========
   Group                                              Registers  Change (ps)  Above the gate  In the gate  Below the gate  Spread (ps)
   =================================================  =========  ===========  ==============  ===========  ==============  ===========
   Ungated                                            90         12.1         0.0             0.0          12.1            8.2 to 8.5
   ``u_stage.u_output_gate``                          546        23.5         14.6            3.6          5.3             9.0 to 15.6
   ``u_merge.u_input_gate``                           520        11.3         10.5            0.3          0.5             5.3 to 5.2
   ``u_merge.u_merge_gate``                           512        13.1         9.3             0.0          3.8             5.2 to 11.3
   ``u_merge.u_buffer_gate``                          480        8.5          9.2             -0.2         -0.6            5.2 to 5.7
   ``u_offset.g_entry[0].u_entry_gate``               88         10.3         11.3            -0.4         -0.6            1.9 to 1.5
   ``u_offset.g_entry[1].u_entry_gate``               88         9.9          11.3            -0.5         -0.9            1.3 to 1.5
   ``u_offset.u_cp_gate``                             60         10.9         11.3            0.1          -0.5            2.0 to 1.8
   ``u_offset.g_command[0].u_command_gate``           45         14.0         11.6            1.5          0.9             1.2 to 1.7
   ``u_offset.g_command[1].u_command_gate``           45         11.9         11.6            0.2          0.1             1.6 to 1.4
   ``u_stage.g_side[0..63].u_side_gate``, mean of 64  8 each     11.0         11.6            -0.4         -0.2            0.3 to 0.3
   =================================================  =========  ===========  ==============  ===========  ==============  ===========


In the top, the 14 clock gates are RVT ICGx1, 12 driving a BUFx24 and two
(``u_decode.u_bc_gate`` and ``u_decode.g_queue[0].u_item_gate``) a BUFx16f.
The spread falls from 14.1 ps at the tree stage to 12.1 ps at sign-off. Every
group arrives 14.8 to 18.4 ps earlier at sign-off than at the tree stage, and
16.6 to 17.5 ps of that is above the gates, so the change lies on the shared
path from the clock port. Most of it appears at global routing (391.8 to
375.7 ps on the mean).

.. table:: Top: late arrival by group at SS

   ======================================  =========  ===============  =====  ==============  =====
   Group                                   Registers  Tree stage (ps)  Mean   Sign-off (ps)   Mean
   ======================================  =========  ===============  =====  ==============  =====
   Ungated                                 408        384.2 to 394.9   391.1  367.0 to 375.7  373.5
   ``u_decode.u_decode_gate``              71         390.0 to 392.0   390.9  372.7 to 375.1  373.7
   ``u_decode.u_head_gate``                70         388.7 to 391.4   390.6  372.0 to 374.4  373.4
   ``u_decode.u_middle_gate``              70         390.1 to 392.6   391.7  372.6 to 375.0  374.0
   ``u_decode.u_tail_gate``                70         390.8 to 392.4   391.8  372.4 to 374.5  373.7
   ``u_complete.u_cpl_gate``               64         392.6 to 396.2   394.9  375.1 to 378.0  377.1
   ``u_complete.g_close[0].u_entry_gate``  60         393.3 to 398.3   395.8  375.8 to 378.9  378.0
   ``u_complete.g_close[1].u_entry_gate``  60         393.2 to 397.3   395.7  375.8 to 379.0  377.8
   ``u_decode.u_bc_gate``                  45         385.4 to 387.8   386.8  367.8 to 370.3  369.3
   ``u_complete.g_error[0].u_entry_gate``  40         391.8 to 396.0   394.2  374.8 to 376.9  375.8
   ``u_complete.g_error[1].u_entry_gate``  40         389.8 to 394.5   393.2  373.1 to 376.1  375.2
   ``u_decode.g_queue[0].u_item_gate``     24         385.6 to 390.7   388.6  370.4 to 376.0  373.7
   ``u_decode.g_queue[1].u_item_gate``     24         389.8 to 391.8   390.8  373.2 to 376.7  375.0
   ``u_decode.g_queue[2].u_item_gate``     24         389.0 to 390.5   389.9  371.9 to 373.7  372.9
   ``u_decode.g_queue[3].u_item_gate``     24         386.2 to 393.8   390.2  369.4 to 377.6  373.9
   ======================================  =========  ===============  =====  ==============  =====


.. table:: Top: clock gates at sign-off, SS

   ======================================  =========  ==============  ================  =========  ===========================  ======================  ===============  =================
   Gate                                    Registers  Clock pin (ps)  Gated clock (ps)  Edge (ps)  From registers' middle (um)  Registers' extent (um)  Output net (um)  Branch (um, nets)
   ======================================  =========  ==============  ================  =========  ===========================  ======================  ===============  =================
   ``u_decode.u_decode_gate``              71         273.0           313.2             43.7       5                            52 x 22                 2.2              165 (7)
   ``u_decode.u_head_gate``                70         273.1           312.7             41.6       3                            52 x 23                 1.1              176 (6)
   ``u_decode.u_middle_gate``              70         273.0           312.4             45.7       3                            52 x 16                 3.2              169 (6)
   ``u_decode.u_tail_gate``                70         272.8           312.1             45.4       4                            52 x 15                 3.5              164 (7)
   ``u_complete.u_cpl_gate``               64         300.0           337.2             40.5       1                            12 x 12                 0.6              77 (2)
   ``u_complete.g_close[0].u_entry_gate``  60         301.1           338.2             39.5       0                            15 x 18                 0.1              101 (2)
   ``u_complete.g_close[1].u_entry_gate``  60         301.0           338.2             40.1       0                            14 x 17                 0.3              92 (2)
   ``u_decode.u_bc_gate``                  45         272.0           315.3             51.4       7                            45 x 11                 8.6              113 (6)
   ``u_complete.g_error[0].u_entry_gate``  40         301.2           339.1             41.6       1                            17 x 19                 1.4              64 (2)
   ``u_complete.g_error[1].u_entry_gate``  40         301.3           338.6             40.2       2                            15 x 20                 0.3              65 (2)
   ``u_decode.g_queue[0].u_item_gate``     24         274.8           317.2             51.2       20                           42 x 52                 5.5              146 (6)
   ``u_decode.g_queue[1].u_item_gate``     24         270.1           308.2             40.8       17                           101 x 44                0.6              245 (6)
   ``u_decode.g_queue[2].u_item_gate``     24         274.9           312.9             41.0       15                           43 x 46                 1.0              135 (4)
   ``u_decode.g_queue[3].u_item_gate``     24         269.8           307.7             40.7       28                           105 x 44                0.6              236 (5)
   ======================================  =========  ==============  ================  =========  ===========================  ======================  ===============  =================


Checks
------

``make case-hold-correlation`` cuts the slice's FF SPEF short after 20 MB, and
the measurement stops with "FF.spef ends inside the net _12395_" before any
timer session. ``make case-clock-power`` cuts one clock buffer's row in the
slice's power table at 889 ps, and the grouping stops with "unparsed row for
clkbuf_0__07921_". Both were seen to fail on the bad input.

``make case-clock-leaves`` cuts the batch unit's SS SPEF short after 20 MB,
and the clock measurement stops with "SS.spef ends inside the net _08211_"
before any timer session. ``make case-clock-leaves-stage`` puts the batch
unit's tree-stage database in place of its global routes, and the session
stops with "5_1_grt.odb holds no global routes". Both were seen to fail on the
bad input. The session's other two refusals were seen once by hand: a placed
database without a clock tree (``3_5_place_dp.odb``) and a global-routed one
given with sign-off's SPEF.

Not measured
------------

* The per-layer values of the model that ignores the rules were not fitted,
  and the platform's wire values that setup repair uses were not timed
  against sign-off.
* The fit was tried in layout runs after this record was written (clock
  balance record, runs 159 to 172); the release record gives its hold cells
  and the gaps on the new layouts.
* The top's return-stream paths (``rr0_data`` to ``rr3_data`` into the
  slices) hold no hold cells of the top under the class rule above, and the
  141 port cells of the top were not traced to their ports.
* Skew and derate in the hold cell split are the derated arrivals divided by
  the constraints' 0.95 and 1.05, not timed again without derates.
* The chain delay runs from the driver's output to the last hold cell's
  output, so the wire that would replace the chain is not credited.
* The flow's view used the kit's libraries as they are, while sign-off removes
  the clock gates' ``when`` conditions. The comparison does not separate this.
* Power was not split by the hold cells or the port buffers. The rest holds
  them.
* Release 2.1's arrivals by leaf are not in these tables. ``make clock-leaves
  MEASURE_BUILD=...`` on the build of 1da19cc gave late-arrival spreads at the
  tree stage, after global routing and at sign-off of 18.5, 19.1 and 16.7 ps
  in the slice, 24.5, 33.9 and 33.3 ps in the batch unit, and 18.3, 17.9 and
  19.0 ps at the top's own registers.
* Clock arrivals were measured at SS in func mode only.
* The arrival split puts the buffer below each gate, the tree's buffers and
  their nets together, and routed lengths come from the final DEF alone.
* The shift from the tree stage to sign-off on the shared clock path, about
  11 ps later in the batch unit and 17 ps earlier in the top, most of it at
  global routing, was not traced to its nets.
