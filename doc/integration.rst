Dammam-SGE integration guide
============================

Dammam-SGE is delivered as one hard block, ``sge_top``, of 327.168 x
320.064 um in ASAP7, which runs at 1.125 GHz (889 ps). It contains four select
slices (``u_slice0`` to ``u_slice3``) and one batch unit (``u_batch``) as
hardened partitions, the 21 SRAM macros inside them, and the top's own logic.
You place it once on the buffer chip, with its south edge toward the DRAM
controller's read-return streams, its east edge toward the controller's write
port and its north edge toward the descriptor source and the completion sink.
The block has no parameter to set, because ``OPEN_BATCHES`` is fixed at 2 and
every view is built for that value.

What the ports do, and the contract that the controller must keep, are given
in the Dammam-SGE interface specification. The floorplan and the budgets are
derived in the Dammam-SGE design specification. This guide gives what you need
beside the views to place, clock, reset, feed and test the block.

The figures of release 1.2 come from runs 104, 105 and 106 (slice, batch unit
and the base top, the ``make signoff`` of commit 3bdba3b in the table of runs)
and run 117 (the ECO'd top that release 1.2's package carried). From release
2.0 descriptor error 7 is in the RTL, and the package's top comes from the
base layout. The floorplan, pins, clock structure and supply are those of
release 1.1, so the layout figures of the top's final DEF of run 78 still hold
and keep that run's name. A later sign-off replaces them run by run. A figure marked *estimate* rests on the SRAMs' typical-only timing and
power views (their timing carries a 10% derate at every corner), on a
partition's abstract, or on the assumed bump map.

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

``clk`` is the single clock, 889 ps in ``func`` and 10 ns (at most 100 MHz) in
``shift``. It drives one ``BUFx16f_ASAP7_75t_R`` beside the pin
(``clock_root``), from which the tree of the top's own registers and a branch
to each partition start. The top balances its registers against the
partitions' insertion delay, so every level sees the clock at about the same
mean time. The constraints drive ``clk``, like every input, from a
``BUFx4_ASAP7_75t_L``.

The port delays count from the mean clock arrival at the top's registers, not
from the ``clk`` pin (see `Port budgets`_). Clock the registers of yours that
face the engine's ports at that mean arrival. Your clock must therefore reach
``clk`` earlier than those registers by the insertion delay in the table
below, and any difference comes out of your side of the budget. The spread
inside the engine is closed by its own timing and needs nothing from you. Your
clock's jitter must fit in the uncertainty that the constraints set, 27 ps for
setup and 8 ps for hold.

.. list-table:: Clock arrival after the clk pin, flat timing of run 78 (ps)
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
partitions"). The flat timing takes every level's sign-off parasitics. SS is 0.63 V and
100 C, FF 0.77 V and 0 C. The SRAMs' clock pins load the partitions' trees
with the capacitance of their typical views. The typical corner (0.70 V,
25 C) was not timed flat.

Each partition's timing model carries its own insertion delay, which the
package keeps beside it. It matters only if you time the engine from the
partitions' views.

.. list-table:: Mean clock arrival inside a partition, from its clk pin (ps, estimate)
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

These figures are for a clock edge of zero slew at the partition's pin, with
the layout flow's parasitics. With the sign-off parasitics of run 78 the
slices' registers sit up to 5 ps after the top's at SS and up to 13 ps at FF.

Port budgets
------------

Each port delay is counted from the reference edge, the mean clock arrival at
the top's registers. An input delay is what your side may take from that edge
to the pin, and an output delay what your side needs from the pin to the setup
of your register. Setup is checked at SS, and hold at SS and FF, with extracted
parasitics.

.. list-table:: Constraints by mode
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
   * - ``clk`` period
     - 889 ps
     - 10 ns
   * - ``scan_en`` (case analysis)
     - 0
     - 1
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
     - at most 889 ps, no hold check
     - at most 889 ps, no hold check

The minimum delays of 0 mean that the engine's hold checks take your side to
change nothing before the reference edge. ``scan_en`` is held constant in each
mode and its path from the pin is not timed, so treat it as a static signal.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. It passes two
synchronizer flops and a distribution register in the top, then one register at
each partition's edge (the top's own registers take one more register to
match), and every register uses it as a synchronous reset. ``clk`` must
therefore run while ``rst_n`` is low. Hold ``rst_n`` low for at least 5 cycles
of ``clk`` (4.45 ns at 889 ps), the minimum that the Dammam-SGE interface
specification, Reset, derives. Because the pin reaches only the synchronizer,
you can drive it from any clock domain.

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
is outside it.

.. list-table:: Static IR drop (estimate)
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
once for each flop, and a chain of odd length returns every bit inverted. A
full load takes 4,163 cycles, 41.6 us at 10 ns. Each level's scan order file
in the hand-off package lists every chain flop by flop from its ``scan_in``,
with the clock net of each flop.

.. list-table:: Scan chains (final netlists of runs 76 to 78, scan shift check)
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

Sign-off figures
----------------

.. list-table:: Figures of runs 104 to 106 and 117
   :header-rows: 1

   * - Figure
     - Value
     - Run
     - Basis
   * - Die
     - 327.168 x 320.064 um (104,715 um2)
     - 117
     - layout
   * - Setup slack, ``func`` at SS, ECO'd top
     - +8.1 ps
     - 117
     - partitions as their abstracts, SRAMs from typical views (estimate)
   * - Hold slack at SS and FF, ECO'd top
     - +6.8 ps
     - 117
     - as above (estimate)
   * - Setup slack, ``func`` at SS, flat
     - +0.9 ps
     - flat timing of 117
     - every level's netlist and sign-off parasitics, SRAMs from typical
       views (estimate)
   * - Hold slack at FF, flat
     - +6.2 ps
     - flat timing of 117
     - as above (estimate)
   * - Power in the testbench's workload run, engine
     - 130.4 mW
     - 117
     - each partition at the fixed power of its earlier runs with every SRAM
       at 2.0 mW (estimate)
   * - Power in the workload run, one slice and the batch unit
     - 31.7 mW and 87.2 mW
     - 104 and 105
     - SRAMs at their typical Liberty power (estimate)
   * - Static IR drop
     - slice 0.46%, batch unit 0.63%, top 2.02%
     - 104, 105, 117
     - estimate, see `Supply`_
   * - DRC
     - 0 on 218 of the 1,089 windows
     - 117
     - sampled windows, and the SRAMs have no layout inside
   * - Channels between partitions
     - 10.122 to 10.152 um (limit 12 um)
     - 106
     - layout
   * - Spare cells
     - 256 a slice, 176 in the batch unit, 96 in the top, 18 of the top's
       taken by the descriptor error 7 ECO
     - 104 to 106, 117
     - ``LEVEL/LEVEL_spares.txt`` in the package

The PDK gives the 21 SRAM macros as abstracts only, so the GDS has no layout
inside them, and neither DRC nor LVS sees inside them. Their timing views are
typical only, and every timing view of the engine carries their 10% derate.

Hand-off package
----------------

``make handoff`` collects the views of every level in ``build/handoff/``,
one folder for each level (``LEVEL`` stands for ``sge_slice``, ``sge_batch``
or ``sge_top``). Every level, the top included, comes from the base layout of
the build, with that level's own sign-off report and the flat timing of the
same build. The package builds the layouts and the sign-off runs first where
the build has none, and it fails when the package misses an item or differs
from its manifest. Check every file against ``MANIFEST.txt`` before use. The
manifest gives the SHA-256 sum of each file, the commit that the layouts were
built from, and each level's sign-off verdict and run.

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
       with the mean clock insertion beside each
     - Timing of a level from its boundary (estimate).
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
     - Parasitics that sign-off extracted from the final layout
     - Flat timing with the final layout.
   * - ``LEVEL/LEVEL_MODE_CORNER.sdc``
     - Constraints for ``func`` and ``shift`` at SS and FF, resolved
     - They read in a plain timer without the project's environment. Each
       names the netlist, parasitics and Liberty that it pairs with.
   * - ``sdc_check.txt``
     - Worst setup and hold with each resolved SDC and with the project's own
     - Shows that the resolved SDCs give the same slack, within 1 ps.
   * - ``LEVEL/LEVEL_signoff.json``
     - Sign-off report of the level
     - Verdict, figures and the checksums of what it read.
   * - ``budgets.csv``
     - Port budgets of every boundary, launching side, top and capturing
       side, and their sum against 862 ps, with the partition's minimum delay
     - Each partition's share of every boundary.
   * - ``slice_pin_plan.csv``, ``die_pin_plan.csv``
     - Every pin of the slice abstract with its edge, layer and position, in
       the abstract and in each of the four slices, and every die pin with its
       edge, layer and position and the keep-out
     - Pin positions, as in `Pins`_.
   * - ``flat/listing.txt`` and ``flat/MODE_CORNER_setup.rpt``,
       ``_hold.rpt``
     - Flat timing of every mode and corner
     - Each boundary's worst path against its budget, its earliest arrival
       against its minimum delay, and the worst paths.
   * - ``cell_counts.txt``
     - Cells of each level after synthesis, placement and routing, the hold
       cells by the pins that their chains end at, with area and masters, and
       the other cells that hold repair sized to hold cells
     - Area and power planning.
   * - ``MANIFEST.txt``
     - Manifest
     - SHA-256 sum of every file, the commit and the sign-off runs.
