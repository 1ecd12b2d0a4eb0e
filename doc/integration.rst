Dammam-SGE integration guide
============================

Dammam-SGE is delivered as one hard block, ``sge_top``, of 327.168 x
320.064 um in ASAP7. Release 2.0 is the speed grade of 1.2 GHz (833 ps) on
the same die as release 1.2. Every level is laid out once at 833 ps, and that
layout is signed off both at 833 ps and at the 1.125 GHz (889 ps) that the
requirements set. The views therefore serve both clocks, and only the
constraints, the sign-off reports and the flat timing come once for each
clock. The block contains four select slices (``u_slice0`` to ``u_slice3``)
and one batch unit (``u_batch``) as hardened partitions, the 21 SRAM macros
inside them, and the top's own logic. You place it once on the buffer chip,
with its south edge toward the DRAM controller's read-return streams, its
east edge toward the controller's write port and its north edge toward the
descriptor source and the completion sink. The block has no parameter to set,
because ``OPEN_BATCHES`` is fixed at 2 and every view is built for that value.

What the ports do, and the contract that the controller must keep, are given
in the Dammam-SGE interface specification. The floorplan and the budgets are
derived in the Dammam-SGE design specification. This guide gives what you need
beside the views to place, clock, reset, feed and test the block at either
clock.

The floorplan, pins and supply are those of release 1.1, which releases 1.2
and 2.0 keep, so the layout figures of the top's final DEF of run 78 still
hold and keep that run's name. The figures of release 2.0 at each clock
(slack, clock arrival, power, IR drop and scan chain lengths) are given in the
README, Targets and results, and in the release notes of release 2.0. Where
this guide still gives a figure that release 2.0 does not keep, such as a
clock arrival, an IR drop or a chain length, its table or sentence is marked
*release 1.2* and names its run, and the figure does not describe the package
of release 2.0. A figure marked *estimate* rests on the
SRAMs' typical-only timing and power views (their timing carries a 10% derate
at every corner), on a partition's abstract, or on the assumed bump map.

Floorplan
---------

Place the engine in orientation R0 (N). The pin plan, the keep-out and the
bump map below are given for that orientation, with positions from the
lower-left corner of the outline.

The slices stand in two columns of two, the batch unit across the top of both
columns, and the top's own logic in the north-west corner beside the north
pins. All four slices are instances of one abstract in R0, and none is
mirrored, so the two columns are identical. Each slice has its return-stream
pins on its south edge, its output lines on its north edge and its clock,
reset, scan and work-queue pins on its west edge. The west pins of the east
column therefore face the vertical channel.

.. list-table:: Partition placement (run 78)
   :header-rows: 1

   * - Instance
     - Abstract
     - Origin x, y (um)
     - Size (um)
     - Orientation
   * - ``u_slice0``
     - ``sge_slice``
     - 32.064, 12.096
     - 138.456 x 115.830
     - R0
   * - ``u_slice1``
     - ``sge_slice``
     - 180.672, 12.096
     - 138.456 x 115.830
     - R0
   * - ``u_slice2``
     - ``sge_slice``
     - 32.064, 138.048
     - 138.456 x 115.830
     - R0
   * - ``u_slice3``
     - ``sge_slice``
     - 180.672, 138.048
     - 138.456 x 115.830
     - R0
   * - ``u_batch``
     - ``sge_batch``
     - 114.240, 264.000
     - 204.876 x 48.060
     - R0

The vertical channel between the columns is 10.152 um wide (x 170.520 to
180.672), and the channels above each slice row are 10.122 um high (y 127.926
to 138.048 and 253.878 to 264.000). The top's own logic takes x 0 to 104.240
and y 264.000 to 320.064. Port buffers stand in a 12.1 um strip along the
south edge and in strips of about 8 um along the east and north edges.

Signals use M2 to M7 at the top and M2 to M6 inside the partitions. M8 carries
supply over the partitions, and M9 is the supply mesh of the whole die. The
engine uses every layer up to M9 inside its outline, so route no chip wire
across it.

Pins
----

The die has 2,859 signal pins, and its supply pins ``VDD`` and ``VSS`` are its
M9 straps (see `Supply`_). The west edge has no pin. Each group runs from west
to east on the south and north edges and from south to north on the east edge,
in the order of the ports given, each bus from bit 0.

.. list-table:: Die pins by edge (run 78)
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Pitch (um)
     - Range (um)
   * - South
     - ``rr0_data``, ``rr0_tag``, ``rr0_valid``, ``rr0_credit``
     - 524
     - M5
     - 0.096
     - x 52.908 to 103.116
   * - South
     - ``rr2_data``, ``rr2_tag``, ``rr2_valid``, ``rr2_credit``
     - 524
     - M7
     - 0.064
     - x 61.328 to 94.800
   * - South
     - ``rr1_data``, ``rr1_tag``, ``rr1_valid``, ``rr1_credit``
     - 524
     - M5
     - 0.096
     - x 201.516 to 251.724
   * - South
     - ``rr3_data``, ``rr3_tag``, ``rr3_valid``, ``rr3_credit``
     - 524
     - M7
     - 0.064
     - x 209.936 to 243.408
   * - East
     - ``wr_data``, ``wr_addr``, ``wr_valid``, ``wr_ready``
     - 548
     - M4
     - 0.048
     - y 274.908 to 301.164
   * - North
     - ``dsc_valid``, ``dsc_ready``, ``dsc_data``, ``clk``, ``rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``cpl_valid``, ``cpl_ready``,
       ``cpl_data``
     - 215
     - M5
     - 0.192
     - x 31.596 to 72.684

Every pin touches the die edge. The shapes are 0.024 x 0.084 um on M5,
0.032 x 0.070 um on M7 and 0.084 x 0.024 um on M4. On the north edge ``clk``
is at x 56.556 um and ``rst_n`` at x 56.748 um.

Each return stream has its pins under its own slice column. The lower slice's
stream (0 or 1) is on M5 and runs straight up to its slice, and the upper
slice's stream (2 or 3) is on M7 in the same x range and crosses the lower
slice on M7. Bring each stream to the edge on its own layer at these
positions, so that no bus needs to be reordered at the edge. Connect stream
*N* to the controller's return stream whose gathers software sends to slice
*N*, because the streams are not interchangeable after layout.

Clock
-----

``clk`` is the single clock. Its period in ``func`` is 833 ps for the speed
grade and 889 ps for the requirements' clock, and in ``shift`` it is 10 ns (at
most 100 MHz). The pin drives a root buffer beside it (``clock_root``,
``BUFx24_ASAP7_75t_SL``). From the root a branch of ``BUFx24_ASAP7_75t_SL``
stages on M6 and M7 runs to each partition's ``clk`` pin, and a copy of the
root buffer (``clock_tree_root``) drives the tree of the top's own registers.
Each partition builds its own tree of SLVT buffers from its pin, with at most
64 registers on a leaf and a skew bound of 20 ps, and the top's own tree is
bounded to 15 ps. Delay buffers on the top's tree and on the shorter branches
bring the registers of every level to one mean arrival, balanced at SS and FF
alike. The constraints drive ``clk``, like every input, from a
``BUFx4_ASAP7_75t_L``.

The port delays count from the mean clock arrival at the top's registers, not
from the ``clk`` pin (see `Port budgets`_). Clock the registers of yours that
face the engine's ports at that mean arrival. Your clock must therefore reach
``clk`` earlier than those registers by the engine's insertion delay, and any
difference comes out of your side of the budget. The spread inside the engine
is closed by its own timing and needs nothing from you. Your clock's jitter
must fit in the uncertainty that the constraints set, 27 ps for setup and 8 ps
for hold.

The clock arrivals are the same at both clocks, because the layout and its
parasitics are. Each flat timing listing in the package
(``flat/PERIOD/listing.txt``) gives, for every mode and corner, the earliest,
latest and mean register arrival of every level after the ``clk`` pin, with
the skew inside each level and the spread of the levels' means. Take the
insertion delay of the release that you take from there or from the release
notes (in release 2.1 the levels' means lie between 309.4 and 316.0 ps at SS).
Release 1.2 had another distribution, so its figures below do not apply to the
packages of releases 2.0 and 2.1.

.. list-table:: Clock arrival after the clk pin, release 1.2, flat timing of run 78 (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Mean arrival at the top's own registers, from which the port delays
       count
     - 447.0
     - 252.6
   * - Mean arrival of each level (top, batch unit, four slices)
     - 444.5 to 452.3
     - 252.6 to 265.7
   * - Earliest early arrival and latest late arrival of a register
     - 393.9 and 498.5
     - 228.3 and 293.6
   * - Spread across the engine, early against late
     - 104.6
     - 65.3
   * - Skew across the engine, late arrivals alone
     - 36.4
     - 31.4
   * - Skew inside a level, late arrivals alone (top, batch unit, slice)
     - 28.5, 28.3, 14.4
     - 21.3, 18.0, 13.3

The spread of early against late arrivals is mostly the 5% derates and the
cells' input capacitance ranges, which the timer applies in opposite directions
to the two arrivals, and not skew (run record "Clock spread inside the
partitions"). The flat timing takes every level's sign-off parasitics. SS is
0.63 V and 100 C, FF 0.77 V and 0 C. The SRAMs' clock pins load the
partitions' trees with the capacitance of their typical views. The typical
corner (0.70 V, 25 C) is not timed flat.

Each partition's timing view gives its clock tree path at its corner, and the
``.insertion`` file beside it gives the mean arrival at the partition's
registers for the clock slew at the pin that the file records. The top
balances its branches against both (see `Rebuilding the top`_). You need them
only if you time the engine from the partitions' views or rebuild the top.

.. list-table:: Mean clock arrival inside a partition from its clk pin, release 1.2 (ps, estimate)
   :header-rows: 1

   * - Partition
     - Run
     - Slow
     - Typical
     - Fast
   * - ``sge_slice``
     - 76
     - 219.46
     - 156.66
     - 121.37
   * - ``sge_batch``
     - 77
     - 238.81
     - 174.02
     - 136.55

Release 1.2's figures are for a clock edge of zero slew at the partition's
pin, with the layout flow's parasitics.

Port budgets
------------

Each port delay is counted from the reference edge, the mean clock arrival at
the top's registers. An input delay is what your side may take from that edge
to the pin, and an output delay what your side needs from the pin to the setup
of your register. Setup is checked at SS, and hold at SS and FF, with extracted
parasitics.

Every SDC of the engine reads its functional period in ps from the environment
variable ``SGE_PERIOD`` and stops with an error when it is not set. Set
``SGE_PERIOD=833`` to time the speed grade and ``SGE_PERIOD=889`` to time the
requirements' clock. The die's port delays below are the same at both periods,
so your side keeps the same budget at either clock, and only the engine's own
share is shorter at 833 ps. The resolved SDCs in the package need no variable,
because each is written at one period, which its name carries.

.. list-table:: Constraints by mode
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
   * - ``clk`` period
     - 833 ps or 889 ps, from ``SGE_PERIOD``
     - 10 ns
   * - ``scan_en``
     - 0 (case analysis)
     - timed, 3.0 ns input delay
   * - Setup and hold uncertainty
     - 27 ps and 8 ps
     - 27 ps and 8 ps
   * - Derate on cells and nets, early and late
     - 5%, and 10% on the SRAM macros
     - 5%, and 10% on the SRAM macros
   * - Input delay of ``rrN_valid``, ``rrN_data``, ``rrN_tag``, ``wr_ready``,
       ``scan_in``
     - 311 ps
     - 3.0 ns
   * - Output delay of ``rrN_credit``, ``wr_valid``, ``wr_data``, ``wr_addr``,
       ``scan_out``
     - 356 ps
     - 3.0 ns
   * - Input delay of ``dsc_valid``, ``dsc_data``, ``cpl_ready``
     - 489 ps
     - 3.0 ns
   * - Output delay of ``dsc_ready``, ``cpl_valid``, ``cpl_data``
     - 444 ps
     - 3.0 ns
   * - Minimum input and output delay
     - 0
     - 0
   * - Input driver
     - ``BUFx4_ASAP7_75t_L``
     - ``BUFx4_ASAP7_75t_L``
   * - Output load
     - 4 fF
     - 4 fF
   * - ``rst_n`` to the first synchronizer stage
     - at most one functional period, no hold check
     - at most one functional period, no hold check

The minimum delays of 0 mean that the engine's hold checks take your side to
change nothing before the reference edge.

``scan_en`` is held at 0 in ``func``. In ``shift`` it is timed from the pin
into every scan flop and clock gate at 10 ns, flat across the levels: its
worst path, into a clock gate of ``u_slice1``, leaves 6,448 ps of setup slack
at SS against the 3.0 ns input delay, which counts from the registers' mean
clock arrival (334 ps after the edge at the ``clk`` pin on that path). Make
``scan_en`` settle at the pin at least 0.22 ns before the rising edge of
``clk`` at the pin that shifts or captures with its new value (10 ns less
0.334 ns, 3.0 ns and 6.448 ns), and change it no earlier than the minimum
delay of 0 allows (flat timing of make signoff at commit 9ca26a6, runs 183 to
188). The figure does not depend on the functional period.

Partition budgets
~~~~~~~~~~~~~~~~~

The partitions' port budgets are internal to the engine, but you need them if
you time the engine from the partitions' views or rebuild the top. Each
boundary of a partition is split into the launching side, the top's share and
the capturing side, which together must fit in the period less the 27 ps
setup uncertainty (806 ps at 833 ps and 862 ps at 889 ps). The budget script
derives both sets from the floorplan with the period as its only parameter, as
the Dammam-SGE design specification, Timing budgets, describes. Each
partition's SDC holds one port delay for each period
(``sge_budget {889 X 833 Y}``), and ``SGE_PERIOD`` picks one of them. A
partition's SDC refuses a functional period for which it holds no budget.

``budgets.csv`` in the package holds both sets, one row for each boundary and
period, with these columns:

.. list-table:: Columns of budgets.csv
   :header-rows: 1

   * - Column
     - Meaning
   * - ``period_ps``
     - Functional period of the row, 833 or 889
   * - ``level``, ``ports``, ``direction``
     - Partition, its ports at the boundary, and whether they are inputs or
       outputs of the partition
   * - ``launch_from``, ``capture_in``
     - Launching and capturing end (``port``, ``top``, ``slice`` or
       ``batch``)
   * - ``route``, ``route_um``
     - The top's route and its length on the worst instance
   * - ``launch_ps``, ``top_ps``, ``capture_ps``, ``sum_ps``
     - The three shares and their sum
   * - ``available_ps``
     - Period less the setup uncertainty, which the sum must not exceed
   * - ``port_delay_ps``
     - Input or output delay in the partition's SDC at that period
   * - ``shift_port_delay_ps``
     - Port delay in ``shift``
   * - ``min_port_delay_ps``
     - Minimum port delay, the same at both periods

Minimum delays
~~~~~~~~~~~~~~

Each partition input has a minimum input delay, which tells the partition's
hold repair how soon after its mean clock arrival the data can change. It is
the earliest arrival at the partition pin in flat timing, with the delay of
the hold buffers taken out, less 20 ps, rounded down and never below 0. The
inputs that the die's ports reach through the top's port buffers (the slices'
``rr_*`` and the batch unit's ``wr_ready``) take their earliest arrival less
10 ps, which can be negative. Every partition output keeps 0. The minimums are
the same in every mode and at both periods. From release 2.0 the batch unit's
inputs follow the same rule, where release 1.2 kept them at 0. The figures are
in ``budgets.csv`` and derived in the Dammam-SGE design specification, Minimum
delays.

The negative minimums count on the die's own minimum input delay of 0 above,
because these paths are padded inside the partitions and not in the top.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. It passes two
synchronizer flops and a distribution register in the top, then one register at
each partition's edge (the top's own registers take one more register to
match), and every register uses it as a synchronous reset. ``clk`` must
therefore run while ``rst_n`` is low. Hold ``rst_n`` low for at least 5 cycles
of ``clk`` (4.17 ns at 833 ps, 4.45 ns at 889 ps), the minimum that the
Dammam-SGE interface specification, Reset, derives. Because the pin reaches
only the synchronizer, you can drive it from any clock domain.

The handshake outputs go low from the fourth rising edge of ``clk`` after
``rst_n`` falls, and ``dsc_ready`` rises after the fifth rising edge after
``rst_n`` rises. Each count grows by one edge when the first synchronizer stage
goes metastable. These counts come from an RTL simulation of the reset path.
Before the first reset the outputs are unknown, as the four-state reset check
of the netlist shows.

.. list-table:: Ports during and after reset
   :header-rows: 1

   * - Port
     - Dir
     - While the reset holds the engine
     - After the release
   * - ``rrN_credit``
     - out
     - low
     - pulses once the slice holds a dispatched fill, gather or discard item
   * - ``dsc_ready``
     - out
     - low
     - high after the fifth edge, and a descriptor is taken from then on
   * - ``cpl_valid``
     - out
     - low
     - low until the first completion
   * - ``wr_valid``
     - out
     - low
     - low until the first packed line
   * - ``wr_data``, ``wr_addr``, ``cpl_data``
     - out
     - no meaning while their valid is low
     - no meaning while their valid is low
   * - ``scan_out``
     - out
     - the last flop of each chain, with no meaning outside ``shift``
     - as before
   * - ``rrN_valid``, ``rrN_data``, ``rrN_tag``
     - in
     - no line, because the controller holds no credit
     - lines only against credits
   * - ``dsc_valid``, ``dsc_data``
     - in
     - ignored, because ``dsc_ready`` is low
     - taken while ``dsc_ready`` is high
   * - ``wr_ready``, ``cpl_ready``
     - in
     - any value
     - any value
   * - ``scan_en``
     - in
     - low
     - low in functional operation

Reset the controller's return-stream logic with the same ``rst_n``, and make it
drop every credit that it holds while ``rst_n`` is low, so that engine and
controller leave reset in step. A reset clears every slot, batch set bit, work
queue, credit, partial line, error bit and completion in flight, and lines in
flight are lost. It does not clear the bitmap banks or the offset table, so
after every reset software must set the base of each batch again and fill the
bitmap banks before any gather.

Supply
------

The engine is fed on M9 only. Its ``VDD`` and ``VSS`` pins are its M9 straps,
which run north and south from y 1.071 to 318.879 um. Wide straps (1.6 um)
carry most of the current from the bumps, and narrow straps (0.6 um) reach the
partitions' M6 pins by stacked vias. A run of narrow pairs stands over the
batch unit's middle, which draws the most current.

.. list-table:: M9 supply straps (run 78, x of the strap centres in um)
   :header-rows: 1

   * - x range
     - Straps
     - Pattern
   * - 2.680 to 203.480
     - 19 wide and 18 narrow pairs
     - Every 11.0 um from x = 2.680, ``VSS`` 1.6 um wide at x, ``VDD``
       1.6 um at x + 2.8, ``VSS`` 0.6 um at x + 6.3 and ``VDD`` 0.6 um at
       x + 7.5. The last period has its wide pair only.
   * - 208.878 to 224.478
     - 7 narrow pairs
     - ``VSS`` at 208.878 + 2.4\ *k* and ``VDD`` at 210.078 + 2.4\ *k* for
       *k* = 0 to 6, over ``u_batch``
   * - 227.478 to 322.978
     - 9 wide and 9 narrow pairs
     - A narrow pair at 227.478 (``VSS``) and 228.678 (``VDD``), then the
       pattern of the first row every 11.0 um from x = 232.178. The last
       period has its wide pair only.

That makes 62 straps of each rail, 28 wide and 34 narrow. The engine's own M8
runs east and west over the partitions only, 1.6 um wide at a pitch of 10.8 um
for each rail, and spreads their current across the M9 straps. It has no pin.

Connect your supply to the M9 straps only. Put your bumps on them, or continue
your M9 straps onto their ends at the north and south edges at the same x and
width, and keep your M8 outside the outline. The IR figures below hold only
for a feed through the bump map that follows. A feed from the strap ends alone
was not analysed.

.. list-table:: Bump map assumed by the IR analysis (estimate)
   :header-rows: 1

   * - Item
     - Value
   * - Columns
     - 7, at x = 16.678 + 50\ *k* um for *k* = 0 to 6, one through the
       middle of ``u_batch`` (x 216.678)
   * - ``VDD`` bumps
     - 42, at y = 25.53 + 50\ *k* um for *k* = 0 to 5 in every column
   * - ``VSS`` bumps
     - 49, at y = 0.53 + 50\ *k* um for *k* = 0 to 6 in every column
   * - Spacing
     - 50 um between bumps of one rail in x and y, ``VDD`` and ``VSS``
       alternating every 25 um along a column
   * - Pad
     - 16 um
   * - Feed points
     - every M9 strap of the pad's rail that lies under the pad, at the
       bump's y and 5 um either side, as ideal supplies (432 ``VDD`` and 418
       ``VSS`` points)

The middle of ``u_batch`` (216.678, 288.030) lies between a ``VDD`` bump
12.5 um below and a ``VSS`` bump 12.5 um above. The bottom row of ``VSS``
bumps is centred 0.53 um above the south edge, so nearly half of each of those
pads lies outside the outline, and the bumps at (16.678, 0.53) and (16.678,
25.53) lie over the keep-out. The requirements give no bump map. The chip team
must confirm this one or give the real one, and the IR figures stay estimates
until then.

The static IR drop limit of 3% of each rail is split between the levels,
because their drops add. Drop in the bumps, the package and anything above M9
is outside it. The top's analysis at each clock takes every partition at the
power that the partition's own sign-off run measured at that clock, with every
SRAM at 2.0 mW, and a project check holds the top's settings to those runs.
The figures of release 2.0 are in the release notes. Release 1.2 took each
partition at a fixed power, as the table below gives.

.. list-table:: Static IR drop, release 1.2 (estimate)
   :header-rows: 1

   * - Level
     - Run
     - Worst drop
     - Limit
     - Basis
   * - Top, from the feed points to the partitions' M6 pins
     - 78
     - 2.02% on ``VDD``, 1.87% on ``VSS``
     - 2.2% (15.4 mV at 0.7 V)
     - assumed bump map, each partition at the fixed power of its earlier
       runs with every SRAM at 2.0 mW (slice 22.7 mW, batch unit 34.9 mW),
       drawn at the middle of each of its M6 pin rows
   * - Slice, from its M6 pins to its cells
     - 76
     - 0.32%
     - 0.8% (5.6 mV)
     - SRAMs at their typical Liberty power
   * - Batch unit, from its M6 pins to its cells
     - 77
     - 0.77%
     - 0.8% (5.6 mV)
     - SRAMs at their typical Liberty power

Keep-out
--------

A 30 x 30 um region at the south-west corner (x 0 to 30, y 0 to 30 um) is kept
for the chip's process and thermal monitor beside the PHY. The engine puts no
cell, pin or M1 to M8 shape there, and its DEF marks the region with a
placement blockage. Only M9 straps cross it, ``VSS`` at x 2.68, 13.68 and
24.68 um (1.6 um) and 8.98 and 19.98 um (0.6 um), and ``VDD`` at x 5.48, 16.48
and 27.48 um (1.6 um) and 10.18 and 21.18 um (0.6 um).

Place the monitor as an instance that overlaps the engine's outline in the
region, and route to it from the south or the west below M9. Its supply can
come from the straps above it. If the abstract that you place the engine by
blocks its whole outline, cut the region out of it below M9. The nearest pins
are about 22.9 um east of the region on the south edge
(``rr0_data[0]`` at x 52.908 um), and the top's M6 straps stop at x 30.089 um.

Scan
----

The engine has eight scan chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``
on the north edge. Set ``scan_en`` high to shift, at most 100 MHz, and keep it
low in functional operation. The clock gates are open while ``scan_en`` is
high. Each chain runs from its ``scan_in`` pin through ``u_batch``,
``u_slice3``, ``u_slice1``, ``u_slice0`` and ``u_slice2``, then through the
top's own flops to its ``scan_out`` pin. The links between partitions have no
lockup latch.

Every scan flop (``SDFHx1``) has an inverted output only, so a chain inverts
once for each flop, and a chain of odd length returns every bit inverted. Each
level's scan order file in the hand-off package lists every chain flop by flop
from its ``scan_in``, with the clock net of each flop. The top of release 2.0
holds more flops than the table below counts, because its descriptor port is
registered and its descriptor queue has a third entry, so its chains are
longer. Take the lengths from the scan order files or the release notes. In
release 1.2 a full load took 4,163 cycles, 41.6 us at 10 ns.

.. list-table:: Scan chains, release 1.2 (final netlists of runs 76 to 78, scan shift check)
   :header-rows: 1

   * - Chain
     - ``u_batch``
     - Each slice
     - Top
     - Length
     - Output inverted
   * - 0
     - 371
     - 918
     - 118
     - 4,161
     - yes
   * - 1
     - 372
     - 918
     - 118
     - 4,162
     - no
   * - 2
     - 372
     - 918
     - 119
     - 4,163
     - yes
   * - 3
     - 372
     - 918
     - 118
     - 4,162
     - no
   * - 4
     - 372
     - 918
     - 118
     - 4,162
     - no
   * - 5
     - 372
     - 918
     - 119
     - 4,163
     - yes
   * - 6
     - 372
     - 918
     - 118
     - 4,162
     - no
   * - 7
     - 372
     - 918
     - 119
     - 4,163
     - yes

You can take each chain to the chip's scan ports on its own, or link it in
series with one of your chains. The first and last flops of a chain are clocked
at the insertion delay given in `Clock`_, and the ``shift`` constraints give
your side 3.0 ns for setup at each scan port and count hold from the reference
edge with a minimum delay of 0. The flop of yours that drives ``scan_in[n]``
or takes ``scan_out[n]`` must therefore be clocked with the engine's
registers, as for the functional ports, or you must put a lockup latch at that
junction. After scan, reset the engine for at least the minimum length before
functional use.

Sign-off at two clocks
----------------------

Each level has one sign-off configuration for each clock, and both read the
same layout. A configuration's design file gives the clock period that the
sign-off command and the testbench take, and its modes pass the same period to
the SDCs in ``SGE_PERIOD``. The top's configuration at a clock reads the
partitions' own runs at that clock, and its power analysis takes each
partition at the power that its run measured at that clock, with every SRAM at
2.0 mW.

.. list-table:: Sign-off configurations
   :header-rows: 1

   * - Clock
     - Configurations
     - Period in the design files and SDCs
     - Reports in the package
   * - Speed grade, 1.2 GHz
     - ``sge_slice_1200``, ``sge_batch_1200``, ``sge_top_1200``
     - 0.833 ns, ``SGE_PERIOD=833``
     - ``LEVEL/LEVEL_833_signoff.json``
   * - Requirements, 1.125 GHz
     - ``sge_slice``, ``sge_batch``, ``sge_top``
     - 0.889 ns, ``SGE_PERIOD=889``
     - ``LEVEL/LEVEL_889_signoff.json``

``make signoff`` rebuilds every level from a clean checkout and runs the six
configurations one at a time, each partition at both clocks before the top at
each clock. It then runs the project's own checks, which time the engine flat
at both periods. The verdicts and figures of release 2.0 are given in the
README, Targets and results, and in the release notes of release 2.0. Release
1.2's figures, of runs 104 to 106 and of the ECO'd top of run 117, stay in the
guide of release 1.2 at commit ddc8434 and do not describe this package.

The PDK gives the 21 SRAM macros as abstracts only, so the GDS has no layout
inside them, and neither DRC nor LVS sees inside them. Their timing views are
typical only, and every timing view of the engine carries their 10% derate.

Hand-off package
----------------

``make handoff`` collects the package in ``build/handoff/``, with one folder
for each level. ``LEVEL`` below stands for ``sge_slice``, ``sge_batch`` or
``sge_top``, ``PERIOD`` for 833 or 889, and ``MODE`` for ``func`` or
``shift``. Every level, the top included, comes from the one base layout of
the build, laid out at 833 ps. Release 1.2's package carried a top that a
metal-only ECO had changed for descriptor error 7. From release 2.0 that code
is in the RTL, so the ECO'd top is no longer part of the package. The
metal-only ECO stage stays for a later change (Dammam-SGE metal-only ECO
guide).

The views of a level (GDS, LEF, Liberty, netlist, parasitics, scan order and
spare list) come once, because they serve both clocks. The parasitics are
those that sign-off extracted in the runs at 833 ps, and they do not depend on
the period. The kit has one set of RC rules, so a level's SS, TT and FF files
are one extraction written three times, with one checksum in the manifest. The
sign-off reports, the resolved SDCs with their timing check, and the flat timing
come once for each period.

``make handoff`` first builds what the build lacks of the layouts, the six
sign-off runs, the flat timing at each period and the cell counts. It then
resolves the SDCs at both periods and times them, assembles the package,
checks it, and shows on five damaged copies that its checks refuse each of
them. Check every file against ``MANIFEST.txt`` before use. The manifest gives
the SHA-256 sum of each file, the commit that the layouts were built from, and
for each of the six configurations its verdict, the sign-off command's version
and its run number in the table of runs. You give the six run numbers to
``make handoff`` in ``HANDOFF_RUNS``, as pairs such as ``sge_top=145``.
Assembly stops before it copies anything if a configuration has no run
number, and a sixth case shows it refusing a list without ``sge_top``. The
package check refuses a manifest whose sign-off lines name no run.

.. list-table:: What the package holds
   :header-rows: 1

   * - File
     - Item
     - Use
   * - ``LEVEL/LEVEL.gds``
     - Layout of each level
     - The top's has both partition types merged in, with the SRAMs empty.
   * - ``LEVEL/LEVEL.lef``
     - Abstract of each level
     - Outline, pins and obstructions for placement. The partitions' are the
       ones that the top was built with.
   * - ``LEVEL/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib`` and
       ``LEVEL/LEVEL_CORNER.insertion``
     - Timing models at three corners, each written in a session of its own,
       with the mean clock insertion and the clock slew that it was taken at
       beside each
     - Timing of a level from its boundary at either clock (estimate), and
       the clock balance of a rebuilt top.
   * - ``LEVEL/LEVEL.v``
     - Final netlist
     - Gate-level simulation, equivalence and flat timing, with scan.
   * - ``LEVEL/LEVEL_scan_order.txt``
     - Order of each scan chain: chain, position, instance and the net on its
       clock pin
     - Pattern generation and diagnosis. The top's lists the partitions of each
       chain ahead of its own flops. The package check holds it to the final
       netlists.
   * - ``LEVEL/LEVEL_spares.txt``
     - Spare cells of the final layout: instance, cell, place of the cell's
       origin in um, orientation and state, as the final DEF gives them. A
       logic spare is ``used`` once its output drives a net, a spare flop once
       its D input leaves its tie net, and tie cells are listed as ``tie``
     - Metal-only changes. A list marks any spares that such a change has
       taken. The package check holds the names and cells to the final
       netlists.
   * - ``LEVEL/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics that sign-off extracted from the final layout in the run at
       833 ps, the same extraction in all three files
     - Flat timing with the final layout, at either period.
   * - ``LEVEL/LEVEL_PERIOD_signoff.json``
     - Sign-off report of the level at each period (see `Sign-off at two
       clocks`_)
     - Verdict, figures and the checksums of what it read.
   * - ``LEVEL/LEVEL_PERIOD_MODE_CORNER.sdc``, or
       ``LEVEL/LEVEL_PERIOD_MODE.sdc`` where SS and FF resolve alike
     - Constraints of every level, period and mode, resolved at SS and FF
     - They read in a plain timer without ``SGE_PERIOD`` or the project's
       environment. Each names the netlist, parasitics and Liberty that it
       pairs with.
   * - ``sdc_check_833.txt``, ``sdc_check_889.txt``
     - Worst setup and hold at that period with each resolved SDC in a bare
       timer session, with the project's own SDC, and from the sign-off
       report at that period
     - Shows that the resolved SDCs give the same slack, within 1 ps.
   * - ``budgets.csv``
     - Port budgets of every boundary at both periods (see `Partition
       budgets`_)
     - Each partition's share of every boundary, and its minimum delay.
   * - ``slice_pin_plan.csv``, ``die_pin_plan.csv``
     - Every pin of the slice abstract with its edge, layer and position, in
       the abstract and in each of the four slices, and every die pin with its
       edge, layer and position and the keep-out
     - Pin positions, as in `Pins`_.
   * - ``flat/PERIOD/listing.txt`` and ``flat/PERIOD/MODE_CORNER_setup.rpt``,
       ``_hold.rpt``
     - Flat timing of every mode and corner at each period
     - Every level's clock arrivals, each boundary's worst path against its
       budget at that period and its earliest arrival against its minimum
       delay, the worst setup path of each path class, and the worst paths.
   * - ``cell_counts.txt``
     - Cells of each level after synthesis, placement and routing, the hold
       cells by the pins that their chains end at, with area and masters, and
       the other cells that hold repair sized to hold cells
     - Area and power planning.
   * - ``MANIFEST.txt``
     - Manifest
     - SHA-256 sum of every file, the commit and the sign-off runs.

The package check fails when any of these holds:

- An expected file is missing from the manifest, a listed file is missing or
  differs from its checksum, or the package holds a file that is not listed.
- The manifest names no clean commit, or a configuration's verdict is other
  than ``PASS`` or ``OPEN``.
- A sign-off report is not its own configuration's run at its period, by the
  report's name and clock period, or it read another GDS or view of a level
  than the package holds.
- A scan order differs from the chains of its level's netlist, or a spare list
  from the netlist's spare cells.

A verdict of ``SIGNOFF OPEN`` means that every failed item of that run is on
the project's pending list, which the release notes explain.

Rebuilding the top
------------------

You can use the package as it is at either clock. If you rebuild the top, for
example to change its own logic or to place it with partitions laid out again,
you must keep two things that the partitions' layouts rely on.

The first is the clock balance. The top delays its own tree and the branches
to the partitions until the registers of every level see the clock at one mean
time, at SS and at FF alike, and from release 2.1 feeds its own registers'
tree through a branch of the same stages as the partitions'. It takes each
partition's insertion from the
views that it places. The ``.insertion`` file gives the mean arrival at the
partition's registers for the recorded clock slew at its pin, and the clock
tree path of the timing view gives only how that arrival moves when the slew
at the pin differs. The path alone lies above the registers' mean, and a top
balanced on it clocks its own registers late against the partitions'. Keep the
root and branch stages of ``BUFx24_ASAP7_75t_SL`` on M6 and M7, and balance
the top again whenever a branch or a partition's view changes. The port
delays then count from the new mean arrival at the top's registers.

The second is the partitions' minimum input delays. They were taken from flat
timing of the present top, and a new top moves the arrivals at the partition
pins. Time the rebuilt engine flat at both periods. Its listing gives each
boundary's earliest arrival against the partition's minimum delay, and the
run fails where an input's arrival falls below it. Such an input must then be
delayed in the top, or the partition laid out again under a lower minimum. A
new scan chain order that feeds a slice's ``scan_in`` from a die port needs
that minimum lowered too.
