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

Checks
------

``make case-hold-correlation`` cuts the slice's FF SPEF short after 20 MB, and
the measurement stops with "FF.spef ends inside the net _12395_" before any
timer session. ``make case-clock-power`` cuts one clock buffer's row in the
slice's power table at 889 ps, and the grouping stops with "unparsed row for
clkbuf_0__07921_". Both were seen to fail on the bad input.

Not measured
------------

* The per-layer values of the model that ignores the rules were not fitted,
  and the platform's wire values that setup repair uses were not timed
  against sign-off.
* The fit was not tried in a layout run, so its effect on hold cells and on
  setup after repair is unknown.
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
