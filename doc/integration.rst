Dammam-SGE integration notes
============================

Dammam-SGE is delivered as one hard block, ``sge_top``, that contains its four
select slices and its batch unit. You place it once on the buffer chip, with
its south edge toward the DRAM controller's read-return streams beside the
PHY, its east edge toward the controller's write port, and its north edge
toward the descriptor source and the completion sink. Its ports and their
behaviour are given in the Dammam-SGE interface specification, and its
floorplan and budgets in the Dammam-SGE design specification.

Instantiation
-------------

The block has no parameter to set. ``OPEN_BATCHES`` is fixed at 2 in the
package, and the abstract, Liberty and netlist are built for that value.

.. code-block:: systemverilog

   sge_top u_sge (
     .clk        (core_clk),
     .rst_n      (sge_rst_n),
     .rr0_valid  (rr0_valid),  .rr0_data (rr0_data),  .rr0_tag (rr0_tag),
     .rr0_credit (rr0_credit),
     .rr1_valid  (rr1_valid),  .rr1_data (rr1_data),  .rr1_tag (rr1_tag),
     .rr1_credit (rr1_credit),
     .rr2_valid  (rr2_valid),  .rr2_data (rr2_data),  .rr2_tag (rr2_tag),
     .rr2_credit (rr2_credit),
     .rr3_valid  (rr3_valid),  .rr3_data (rr3_data),  .rr3_tag (rr3_tag),
     .rr3_credit (rr3_credit),
     .wr_valid   (wr_valid),   .wr_ready (wr_ready),
     .wr_data    (wr_data),    .wr_addr  (wr_addr),
     .dsc_valid  (dsc_valid),  .dsc_ready (dsc_ready), .dsc_data (dsc_data),
     .cpl_valid  (cpl_valid),  .cpl_ready (cpl_ready), .cpl_data (cpl_data),
     .scan_en    (scan_en),    .scan_in  (scan_in),   .scan_out (scan_out)
   );

Each slice serves one rank pair. Connect stream *N* to the controller's
return stream for the rank pair whose gathers software sends to slice *N*.
The streams are not interchangeable after layout, because each has its own
pins under its own slice.

Clock
-----

``clk`` is the single core clock, 1.125 GHz (889 ps) in functional mode and
at most 100 MHz (10 ns) in scan shift. It enters on the north edge. The engine
builds its own tree. Flat timing of the routed engine (run 42, with extracted
parasitics) puts the mean clock arrival at its registers 441 to 450 ps after
the ``clk`` pin at SS and 252 to 262 ps at FF, depending on the level, with
392 to 496 ps and 228 to 290 ps between the earliest and the latest register.

The engine's port delays count from the mean clock arrival at its port
registers, not from the ``clk`` pin (see `Constraints by mode`_). Balance your
tree so that the controller's registers on these paths are clocked together
with the engine's port registers, which means the controller's clock must be
delayed by the engine's insertion delay.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. Inside, it passes a
two-flop synchronizer and a register stage to every register, all of which
use it as a synchronous reset. ``clk`` must therefore run while ``rst_n`` is
low. Hold ``rst_n`` low for at least 5 cycles of ``clk`` (4.45 ns at
1.125 GHz), as the Dammam-SGE interface specification, Reset, gives.

While the engine is in reset, ``rrN_credit``, ``dsc_ready``, ``cpl_valid`` and
``wr_valid`` are low. They stay low until the reset has left every register,
a few cycles after ``rst_n`` rises, and the first descriptor can be taken in
the cycle after that (Dammam-SGE interface specification, Reset).

The controller's return-stream logic must be reset by the same ``rst_n``, and
must drop every credit that it holds while ``rst_n`` is low. Engine and
controller then leave reset in step. If you reset the engine without the
controller, lines in flight are packed into the wrong work.

A reset clears every slot, batch set bit, work queue, credit, partial line,
error bit and completion in flight. It does not clear the bitmap banks or the
offset table, so after every reset you must set the base of each batch again
and fill the bitmap banks before any gather.

Controller contract
-------------------

The engine relies on the rules below. Breaking one loses or corrupts data,
and most breaks are reported only as a slice error record.

- Send a line on stream *N* only against a credit from ``rrN_credit`` that
  has not been used. Each credit pulse is worth one line.
- Return the lines of stream *N* in the order of the fills and gathers that
  the descriptor stream sent to slice *N*, including descriptors that the
  engine discards for an error. A fill returns one line, and a gather returns
  ``count + 1`` lines with tags counting up from its first tag, modulo 1,024.
- Put the line's mask index on ``rrN_tag``. A credited line with a wrong tag
  is taken and dropped, and sets the slice's wrong-tag error.
- Hold no credit across a reset, as described above.
- On the write port, ``wr_ready`` may be low in any cycle. The engine holds
  ``wr_valid``, ``wr_data`` and ``wr_addr`` until it is high. Lines of one
  batch from different slices come in any order, to consecutive addresses.

.. list-table:: Return-stream figures
   :header-rows: 1

   * - Figure
     - Value
   * - Credits outstanding on a stream
     - at most 64
   * - Credit-to-line delay for one line a cycle on a stream
     - at most 57 cycles, less the full lines waiting in the slice (estimate)
   * - Credit-to-line delay at the DRAM rate (0.71 lines a cycle a stream)
     - at most about 80 cycles (estimate)
   * - Cost of a close
     - one credit round trip on each stream, because a slice grants nothing
       past a close until every earlier line has arrived

Throughput is four lines in a cycle (288 GB/s) while every stream selects at
most a quarter of its elements in every run of 16 lines, and the write port
takes a line every cycle. A stall on the write port lowers the rate of a slice
that has lines waiting to one line every two cycles until its FIFO drains.

Filling the bitmap banks
------------------------

Each slice filters its stream with the 1,024 masks in its own bitmap bank.
The bank is not cleared by reset, and a mask that has not been filled has no
defined value. Before a gather, fill every group of 32 masks that it will read
on that slice.

A fill is a descriptor of kind 3 that names the slice and a first mask index
that is a multiple of 32. The controller returns one line for it on that
slice's stream, tagged with that index, and bits ``16*j+15 : 16*j`` of the
line become mask ``tag + j``. Thirty-two fills load a whole bank. A fill takes
effect for every data line that arrives after the fill line, so send the fill
descriptor ahead of the gathers that need it. For example, a gather of 100
lines from mask index 64 on slice 2 reads masks 64 to 163, so it needs fills
of groups 64, 96, 128 and 160 on slice 2 first.

Scan
----

The engine has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, on
the north edge. Set ``scan_en`` high to shift, at most 100 MHz, and keep it
low in functional operation. Each chain runs through the top's own flops, the
batch unit and the four slices, about 4,710 flops (an estimate until the first
synthesis), so a load takes about 47 us at 10 ns.

Every scan flop has an inverted output only, so each chain inverts once for
every flop. The test program must count the inversions from the netlist. The
clock gates are open while ``scan_en`` is high. After scan, reset the engine
for at least the minimum length before functional use.

Hand-off views
--------------

The repository's Makefile builds every view from a clean checkout (see the
README).

.. list-table:: Views of ``sge_top``
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout of the top with both partition types merged in. The PDK gives
       the 21 SRAM macros as abstracts only, so they have no layout inside.
   * - LEF
     - Abstract with the outline, the pins and the obstructions, and the
       power pins on M9
   * - Liberty
     - Timing model at the slow corner (SS, 0.63 V, 100 C) and the fast
       corner (FF)
   * - Netlist
     - Gate-level Verilog of the top and both partitions, with scan
   * - SPEF
     - Extracted parasitics for each corner
   * - SDC
     - Constraints for ``func`` and ``shift``, as listed below

The SRAM views are typical only, and their timing carries a 10% derate in
every view.

Keep-out
--------

A 30 x 30 um region at the south-west corner of the engine's outline is kept
for the chip's process and thermal monitor beside the PHY. The engine puts no
cell, pin or M1 to M7 wire there. Its M8 and M9 power mesh crosses the region.
The LEF outline is the full rectangle, with no obstruction on M1 to M7 inside
the region, so you place the monitor there as an instance that overlaps the
engine's outline and route to it from the south or west, below M8. The
nearest engine pins are about 23 um east of the region on the south edge, and
the west edge has no pins.

Pin plan
--------

The figures below come from the floorplan estimate (a die of 324.7 x 315.5 um)
and are fixed at RTL freeze. Positions are from the lower-left corner of the
outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer and pitch
     - Position (estimate)
   * - South
     - ``rr0_*`` and ``rr2_*``
     - 1,048
     - M5, 0.048 um
     - x 52.9 to 103.2 um
   * - South
     - ``rr1_*`` and ``rr3_*``
     - 1,048
     - M5, 0.048 um
     - x 201.7 to 252.0 um
   * - East
     - ``wr_valid``, ``wr_ready``, ``wr_data``, ``wr_addr``
     - 548
     - M4, 0.048 um
     - y 270.8 to 297.1 um
   * - North
     - ``clk``, ``rst_n``, ``dsc_*``, ``cpl_*``, ``scan_*``
     - 215
     - M5, 0.192 um
     - x 31.7 to 72.8 um
   * - West
     - none
     - 0
     -
     -

On the south edge the two streams under each slice column share one x range.
The lower slice's stream (0 or 1) takes the even M5 tracks and the upper
slice's stream (2 or 3) the odd tracks between them. Within a stream the pins
run from west to east in the order data, tag, valid and credit, each bus from
bit 0. The controller's return wires should reach the edge on M5 at these
positions, so that no bus needs to be reordered at the edge.

Power
-----

``VDD`` and ``VSS`` are fed on the M9 straps of the engine's M8 and M9 mesh.
The static IR drop inside the engine is held to 3% of the supply, 2.2% from the
feed points to the partitions and 0.8% inside them. The analysis takes each
rail's bumps 50 um apart, in columns 50 um apart in which VDD and VSS alternate
every 25 um, with 16 um pads and one column through the batch unit's middle.
The requirements give no bump map, so you must confirm this one or give the
real one. Drop in the
package and bumps above M9 is outside the engine's 3%. The engine uses every
layer up to M9, so no chip wire crosses it.

Constraints by mode
-------------------

.. list-table::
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
     - 27 ps, 8 ps
     - 27 ps, 8 ps
   * - Derates on cells and nets, early and late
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

Delays count from the mean clock arrival at the port registers. ``rst_n`` is
asynchronous and reaches only the reset synchronizer, so it has no input delay.
Its path into the first stage is held to one period and has no hold check.
Setup is checked at the slow corner, and hold at the slow and fast corners,
with extracted parasitics.
