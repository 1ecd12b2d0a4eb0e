Dammam-SGE design specification
===============================

Dammam-SGE is the gather-compaction engine of the buffer chip on a quad-rank
DDR5 RDIMM. It takes four streams of 64-byte lines from the DRAM controller,
keeps the 32-bit elements that a per-line 16-bit mask selects, packs them into
dense 64-byte lines and writes them back through one write port. It is built
in ASAP7 at 1.125 GHz (889 ps) as a top level with two hardened partition
types. What you see at the ports, the descriptor and completion formats, the
error codes and the ordering rules are given in the Dammam-SGE interface
specification, and this document does not repeat them.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Macros
   * - Select slice
     - ``sge_slice``
     - ``u_slice0`` to ``u_slice3``
     - 23,000 each
     - 1 x ``fakeram_256x64``, 2 x ``fakeram7_64x256``
   * - Batch unit
     - ``sge_batch``
     - ``u_batch``
     - 18,000
     - 1 x ``fakeram_256x64``, 8 x ``fakeregfile_64x64``
   * - Top
     - ``sge_top``
     - one
     - 12,000 of its own
     - none

The engine holds about 122,000 cells and 21 macros. There is one clock,
``clk``, and one reset, ``rst_n``. The modes are ``func`` (889 ps) and
``shift`` (10 ns, with ``scan_en`` timed into the scan flops and clock gates). The sizing parameter ``OPEN_BATCHES`` is
set in ``rtl/sge_pkg.sv`` and is 2 in this release (3 is accepted). The
first synthesis gave 27,399 slice cells with 3 and 24,801 with 2, so 2 comes
nearest the estimate of 23,000.

Data flow
---------

Stream *n* feeds slice *n* and nothing else. A slice filters each line through
its mask, compacts the selected elements and packs them into the partial line
of the line's slot. Each full line goes to the batch unit, which queues the
lines of all four slices and gives each one its destination address as it
leaves for the write port. The top decodes the descriptor stream, keeps the
state of the slots and batches, dispatches work items to the slices and batch
commands to the batch unit, and turns close records and errors into
completions.

The controller returns each stream's lines in the order of the work items that
the top has dispatched to that slice, and sends a line only against a credit.
This contract is what lets a slice run without stalls. A slice turns each
input line into at most one full line, and a close into one flush line in a
cycle that it keeps free, so its pipeline never stops once a line has been
credited.

Select slice
------------

.. list-table:: Slice pipeline
   :header-rows: 1

   * - Stage
     - Ends in cycle
     - Work
   * - Input
     - 1
     - Registers ``rr_valid``, ``rr_tag`` and ``rr_data`` at the south edge,
       matches the line against its credit and expected tag, and starts the
       bank read.
   * - Mask
     - 2
     - The bank word arrives, or the kept word or the fill buffer supplies the
       mask. The line waits in a register beside the SRAM.
   * - Prefix
     - 3
     - Selects the 16-bit mask (``tag[1:0]`` picks one of the four in the
       word), forms each element's destination index and the count *k*.
   * - Compact
     - 5
     - Moves the selected elements down through four shift levels of 1, 2, 4
       and 8 elements, two levels a cycle.
   * - Pack
     - 6
     - Rotates the compacted line by the slot's residual count *r*, merges it
       into the slot's partial line, and emits a full line when
       *r* + *k* >= 16.
   * - Output
     - 7
     - Loads the full line into the output registers, or into the holding
       register of the output FIFO when the FIFO is not empty.

A line valid at the ``rr`` port in cycle 0 is valid at ``ol`` in cycle 7 when
the FIFO is empty.

Bitmap bank and fill buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bitmap bank is one single-port 256x64 SRAM. Word *w* holds masks 4\ *w* to
4\ *w* + 3, mask 4\ *w* + *i* in bits 16\ *i* + 15 to 16\ *i*. A data line with
tag *t* reads word ``t[9:2]``. Consecutive tags share a word, so the slice
keeps the last word read in a register with its address and reads the bank at
most once in four data lines while tags run in order.

A fill line goes into a one-line fill buffer, with its group (``tag[9:5]``),
and is written to the bank as eight words in cycles in which no data line
needs a read. Reads need at most one cycle in four, so a fill is written
within about eleven cycles. The credit for the next fill waits until the
buffer is free. A data line whose group is in the fill buffer takes its mask
from the buffer.

A fill clears the kept word when it enters the fill buffer, so a refilled
group is never read from a stale word. The buffer must become visible to data
lines only from the line after the fill line, because a data line ahead of the
fill selects its mask in the same cycle in which the fill line enters the
buffer, and it must see the old masks.

Compaction and packing
~~~~~~~~~~~~~~~~~~~~~~

Element *i* moves down by the number of unselected elements below it, a 4-bit
amount that the Prefix stage computes. Pack takes one cycle, so back-to-back
lines of one slot never bubble. The residual *r* of the line entering Pack is
prepared a cycle ahead, from the slot's stored residual or, when the line
before was of the same slot, from the (*r* + *k*) mod 16 that Pack is forming.
It drives a 512-bit rotate and merge, so it is held in eight copies, each
steering 64 bits (four bits of every element), and no copy drives more than 64
mux bits. The copies must be kept
through synthesis.

Output FIFO and output registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output FIFO holds 64 lines in two single-port 64x256 SRAMs side by side,
used as one 512-bit array, so in each cycle it is either written or read. The
slot, count and last flag of each entry are kept in flops beside it. Two
output registers sit behind the FIFO. ``ol_valid`` shows that the first holds a
line and ``ol_more`` that the second does.

.. list-table:: Output stage rules
   :header-rows: 1

   * - Condition
     - Action
   * - FIFO empty, an output register free
     - The packed line goes straight to the output registers.
   * - FIFO not empty
     - The packed line goes to the holding register, which is written to the
       SRAM in a cycle with no read.
   * - An output register free, FIFO holds lines
     - The SRAM is read first.
   * - Holding register full
     - The SRAM writes the holding register first and a read waits, so a
       line that Pack emits in the same cycle always finds the holding
       register free.

Every line in the FIFO holds a credit, so a read can be put off by at most 64
writes. A line that passes through the SRAMs costs a write and a read, so once
the FIFO holds lines it passes at most one line every two cycles.

Credits
~~~~~~~

Each slice's work queue holds 32 work items of 24 bits (kind 2, slot 2, tag 10
and count 10). ``wq_ready`` stays high while at most 29 items are held, the
input register counted.

A slice pulses ``rr_credit`` once for each line it can take, in work-item
order, one item at a time, and only for dispatched items. A data line's credit
reserves one FIFO entry. The entry is freed at Pack when the line makes no full
line, or when its full line is granted from the output registers. At most 64
credits are outstanding. A fill line's credit waits for the fill buffer. A
discard item is credited like a gather, and its lines are taken and dropped.

At a close the slice grants nothing further until every line before the close
has arrived. It then reserves one entry and sends the flush line (the slot's
partial line with ``ol_last``, empty if the slot holds no element) in the
cycle after the last line leaves Pack, which no line can occupy. A close costs
one credit round trip.

Arriving lines are judged against the credits whose pulses have reached the
port (the pulses sent less the lines that used one), while the limit of 64
credits is kept on the grant side. A credited line counts as arrived whatever
its tag. It uses its credit and advances the expected tag, and when the tag is
wrong only its contents are dropped and ``st_tag_error`` is set. A line that
arrives without a credit changes nothing but ``st_credit_error``.

Each credit is busy for the controller's credit-to-line delay *D* plus about 7
cycles in the slice (the trip to Pack and the credit register). One line a
cycle on a stream therefore needs *D* + 7 + *F* <= 64, where *F* is the number
of full lines that wait for the batch unit. With an empty FIFO, *D* may be up
to 57 cycles (51 ns at 889 ps, 47.5 ns at the speed grade's 833 ps). At the
DRAM rate of 51.2 GB/s a stream, 0.71 lines a cycle, 64 credits cover a loop of
90 cycles, and *D* may be up to about 80 cycles (71 ns at 889 ps, 67 ns at
833 ps). These figures are estimates until the slice's pipeline is
measured in the testbench.

Credits go only to items in the work queue, and an item leaves the queue when
its last line has arrived, so every item with lines on credit holds an entry.
With gathers of *L* lines, (*D* + 7) / *L* items are on credit at one line a
cycle: 22 at *D* = 57 with three-line gathers, within the 29 that the queue
holds before ``wq_ready`` falls. The clustered run's short-gather segment
holds four-line gathers at *D* = 57 to four lines a cycle on the four streams.
The same segment with one-line and two-line gathers on one stream gave 0.49
and 0.92 lines a cycle, which the 32 items limit; those two figures are not a
committed run.

Batch unit
----------

.. list-table:: Batch unit pipeline
   :header-rows: 1

   * - Stage
     - Ends in cycle
     - Work
   * - Grant
     - 8
     - Round-robin over the eligible slices, one grant a cycle, from a
       register.
   * - Input
     - 9
     - Captures the granted slice's line through a 4:1 mux into one register.
   * - Merge
     - 10
     - Passes full lines on, and merges a closing slot's partial lines into
       dense lines.
   * - Stage
     - 11
     - Writes the line, its slot, count and last flag into the staging buffer,
       or passes it on when the buffer is empty.
   * - Address
     - 12
     - Takes the slot's next address and element count as the line leaves,
       and advances them.
   * - Output
     - 13
     - Drives ``wr_valid``, ``wr_data`` and ``wr_addr`` from a register and
       holds them until ``wr_ready``.

The cycle numbers continue from the slice, with the line shown on ``ol`` in
cycle 7. A slice is eligible in a cycle when in the cycle before it showed
``ol_valid`` and either was not granted or also showed ``ol_more``. The grant
loads the slice's output registers directly. One slice can therefore deliver
a line every cycle while it has two lines ready. The batch unit grants only
while the staging buffer has room for every line already granted.

The staging buffer holds 64 lines in eight two-port 64x64 register files, one
per 64-bit lane, with the slot, count and last flag in flops beside them.
Addresses are given as lines leave, in staging order, so they need no storage.
A register file word is never read in the cycle it is written. The logic
forwards the line instead. Every merged line is written into the files and
its side entry, even one that passes an empty buffer straight on. It then
lands in the free entry at the write pointer, which does not advance, so the
next line overwrites it. This keeps ``wr_ready`` out of the write enables,
which are clock-gate enables clocked about 130 ps ahead of the registers.

The offset table (256x64) holds for each batch ID the next line address (34
bits) and the element count (30 bits). An open reads the entry into the
slot's working entry in flops, and each line then updates the working entry in
one cycle. Consecutive lines of one batch from different slices therefore need
no read-modify-write of the SRAM. The table has one port, so an open's read
and a close's write-back take turns.

When a slot closes, every slice sends its partial line for that slot with
``ol_last``. The batch unit handles one close at a time. It merges the four
partial lines into dense lines, each slice's elements together and in order,
pads only the last line with zero elements, writes the entry back with the
address of the next whole line, and pushes the close record on ``cp_`` once
the last line has been taken at the write port and the entry is stored. A line
with ``ol_last`` of a later close waits in its slice. Every slice sends closes
in the same order, so this cannot deadlock.

Top
---

The top registers ``dsc_data`` at the north edge, checks the descriptor
against the slot states and batch set bits, and either holds it (a wait),
discards it with an error record, or dispatches it. A fill or gather goes to
its slice's work queue. A discarded fill or gather goes there as a discard
item, so that the controller's lines stay in step. A close goes to every
slice's work queue behind that slice's earlier items. Base sets and opens go
to the batch unit on ``bc_``. The top keeps the slot states, a set bit for each
of the 256 batches (cleared by reset, set by a base set), and the batch held by
each closing slot, which the wait rules need.

A descriptor is first registered at the port in a stage that loads in every
cycle, has no clock gate and feeds nothing but the queue. The queue's gated
registers load from it one cycle later, so no path from ``dsc_valid`` or
``dsc_data`` ends at a clock-gate enable. With the enables at the port, the
path from ``dsc_valid`` through three gates to the enable of
``u_decode.u_head_gate`` missed setup at 833 ps by 0.6 ps in the top's
sign-off and by 3.1 ps in flat timing (runs 121 and 125). The clock tree
places the gated branch's insertion delay below the gate, so the gate is
clocked about 120 ps before the registers' mean arrival, from which the
489 ps input delay counts, and its setup time is 66 ps. The stage adds one
cycle of descriptor latency, which lies outside the 15-cycle line latency.

Because ``dsc_ready`` is a register that does not see ``dsc_valid``, the
queue behind the port stage holds three entries (head, middle and tail).
Behind a stalled decoder they must hold the head, the descriptor in the port
stage and the one taken in the cycle in which ``dsc_ready`` falls, and while
the decoder accepts in every cycle, one descriptor a cycle still flows in.
With two entries, ``dsc_ready`` would be low in one cycle of three.

The completion side merges close records from ``cp_``, descriptor errors and
slice error records into one queue that drives ``cpl_valid`` and
``cpl_data``. Each slice has two sticky errors (``st_tag_error`` and
``st_credit_error``), and each sends one record, when it is first seen after
reset. A descriptor that needs an error record waits until the queue has room.

The top also holds the reset synchronizer, the clock root, the port buffers
and the scan links, and carries the buses between the partitions. It adds no
register on the data path from the ``rr`` ports to the write port.

Throughput
----------

The four input streams carry 4 x 64 B x 1.125 GHz = 288 GB/s, against
204.8 GB/s from eight DDR5-6400 rank streams. The write port carries one line
a cycle (72 GB/s). If at most a quarter of the elements are selected, four
input lines make at most one output line, so the write port keeps up.

Four lines in a cycle hold while every stream selects at most a quarter of its
elements in every run of 16 consecutive lines. Each slice then makes at most
one full line in four cycles on average, the batch unit receives at most one
line a cycle, and a FIFO that holds lines needs at most half of its SRAM
cycles. Short clusters beyond the rule are absorbed by the two output
registers and the FIFO. A slice whose FIFO is empty can also deliver one line a
cycle, so uneven selection (stream 0 fully selected, the others not at all)
still runs at four lines in as long as the batch unit and the write port take
every line of that slice as it comes.

Two limits remain and are stated in the Dammam-SGE interface specification,
Throughput and latency. Above a quarter in total, the write port limits the
engine to one output line a cycle. A burst from one slice that the write port
cannot take at once fills that slice's FIFO, which then passes one line every
two cycles until it drains. Its stream is held to that rate by its credits.

The workload run of the testbench selects four elements of every line at
random positions and must measure 4.0 lines in a cycle. The uneven and
clustered runs print their own rates, which are recorded and not held to 4.0.

Latency
-------

Latency is counted from the cycle in which a line is valid at an ``rr`` port
to the cycle in which its output line is valid at ``wr_*``, with an empty
engine. The FIFO and the staging buffer are passed through when empty, so no
SRAM is read on the way.

.. list-table:: Latency budget
   :header-rows: 1

   * - Section
     - Cycles
   * - Slice: Input, Mask, Prefix, Compact (2), Pack, Output
     - 7
   * - Top wiring
     - 0
   * - Batch unit: Grant, Input, Merge, Output (staging buffer passed through)
     - 4
   * - Total
     - 11
   * - Limit
     - 15

The latency run of the testbench measures 11 cycles. The four cycles of margin allow a register stage to be added on a long route
if timing closure needs one (see `Timing budgets`_).

Memories
--------

.. list-table:: Macros
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
     - Ports
     - Wrapper
   * - Bitmap bank
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 4
     - one read or write
     - ``sge_sram_256x64``
   * - Output FIFO
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 8
     - one read or write
     - ``sge_sram_64x256``
   * - Offset table
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 1
     - one read or write
     - ``sge_sram_256x64``
   * - Staging buffer
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 8
     - one read and one write
     - ``sge_regfile_64x64``

Read data is valid in the cycle after the read and holds until the next access.
The macros' timing views are typical only, so their timing carries a 10% derate
and their clock to output becomes about 240 ps. Each SRAM output therefore goes
straight to a register through no more than about 450 ps of logic (240 + 450 +
30 ps of setup = 720 ps of 862). Their signal pins are on M4 along one vertical
side, so each macro is placed with that side toward the logic it serves, and is
never turned by 90 degrees. The shipped models of ``fakeram7_64x256`` and
``fakeregfile_64x64`` are empty or have other ports, so the project's own
models in ``sim/`` are used. Each macro counts as 2.0 mW in the IR analysis.

Clock and reset
---------------

``clk`` enters at the north edge beside the top logic. A root buffer beside
the port drives one branch to each partition's ``clk`` pin and one more to the
root of the top's own tree, and each partition builds its own tree from its
pin. Every branch is made of the same stages, so that the levels keep one mean
arrival at SS and at FF alike. The top then pads the branches that arrive
early with delay buffers until the registers of every level see the clock at
one mean time. Clock gates are ICG cells behind ``sge_clock_gate``, with the
test enable on ``scan_en``. They gate the partial lines, the pipeline
registers, the output registers and the staging side flops.

The flops stay RVT. Every clock buffer that the tree builder or the top adds
is SLVT, the fastest threshold, and so is every partition clock gate: the RTL
instantiates ``ICGx1_ASAP7_75t_R``, and the flow sizes each gate to
``ICGx4_ASAP7_75t_SL`` before the tree is built. The RVT ``ICGx1`` drove its
branch's first buffer with a 40 to 55 ps edge at SS, and the registers behind
it arrived up to 20 ps after the ungated ones. The clock cells are about 1% of
a level's cells, far inside the 25% SLVT limit.

.. list-table:: Clock distribution
   :header-rows: 1

   * - Part
     - Cells
     - Wires
     - Target
   * - Partition trees and the top's own tree
     - ``BUFx12``, ``BUFx16f`` and ``BUFx24`` (root), SLVT, at most 64
       registers on a leaf; partition clock gates ``ICGx4`` SLVT
     - M4 to M6 in a partition, M4 to M7 at the top
     - 50 ps slew at SS, skew within 20 ps (15 ps at the top)
   * - Branch stages, to every partition pin and to the top's own tree
     - ``BUFx24_ASAP7_75t_SL``, evenly spaced and at most 160 um apart along
       the branch
     - M4 to M7 under a rule of double width and spacing (``CLOCK_2W2S``),
       which the detailed router writes at the least width
     - Same stage cell, stride and layers on every branch
   * - Delay buffers
     - ``BUFx2`` to ``BUFx4f`` in RVT, LVT and SLVT, ahead of a branch's last
       stage
     - Beside the stage they feed
     - Each level's mean within 4 ps of the latest branch, a miss at FF
       counting as fully as one at SS

.. list-table:: Branches
   :header-rows: 1

   * - Branch
     - Way from the port
     - Length (um)
     - Stages
   * - ``u_batch``
     - East along the top logic to the batch unit's west edge
     - about 100
     - 1
   * - ``u_slice2``
     - Down the west column
     - about 130
     - 1
   * - Top's own tree
     - Down the west column to a turn at (20, 160) um and back to the tree's
       root in the top logic
     - about 370
     - 3, the last the tree's root
   * - ``u_slice3``
     - Through the north channel and down the middle channel
     - about 225
     - 2
   * - ``u_slice0``
     - Down the west column
     - about 255
     - 2
   * - ``u_slice1``
     - Through the north channel and down the middle channel
     - about 350
     - 3

The top's own registers lie beside the port. Fed straight from the root
through delay buffers, as in release 2.0, their clock slowed from FF to SS by
more than the partitions' wire-heavy branches did, so a balance at SS missed
at FF (``u_slice1`` 17 ps early at SS and 12 ps late at FF). Their branch now
carries as much wire in the same stages as the longer partition branches.

A partition's tree is built without the top's wire in view, so the session
that writes a partition's timing view at a corner also writes the mean clock
arrival at its registers beside it (a file ``NAME_CORNER.insertion``), and the
top aims at that mean. The view's clock tree path alone lies 5 to 12 ps above
the mean, which would clock the top's registers that much after the
partitions', against the 10 ps that the port budgets allow.

The partition branches follow the shortest way through the channels and the
west column, and ``u_slice1``'s branch of three stages sets the common
insertion. On the global routes the top takes every delay buffer out again,
delays its own tree to the latest branch and pads the other branches to it,
and then counts the port budgets from the new mean arrival. These estimates
leave the wide rule out, since the routed wires keep the least width. A
shared trunk would save little, because no data path runs between two slices,
and an H-tree centred between the slices would make every slice's branch
about 400 um long.

The slices' ``clk`` pin stays on the west edge, 76.5 um up the 115.8 um edge,
and the batch unit's stays on its west edge. Moving a pin along the edge
toward the port would only move wire from the top's wide branch into the
partition's narrower tree.

The targets are a mean insertion of at most 350 ps at SS at every level,
measured flat from the port, late arrivals within 20 ps of each other in each
level, and the levels' means within 10 ps of each other. Early and late
arrivals at one register differ further by the 5% derates and the Liberty pin
capacitance ranges on the part of the tree that two levels do not share, which
the setup and hold checks pay at every boundary.

``rst_n`` is asynchronous at the port. A two-flop synchronizer and a
distribution register in the top drive each partition's ``rst_n``, and each
partition registers it once at its edge and fans out from that register. Every
register with a reset uses a synchronous reset, because the ASAP7 scan flops
have no asynchronous one. The clock-gate wrapper opens the gate while the
reset is low, so registers behind a gate that is off see the reset too. SRAM
contents are not cleared, so the bitmap banks must be filled again after a
reset.

The top's own registers take one more register after the distribution
register, so that every level enters and leaves reset in the same cycle. Each
level ANDs its handshake outputs (``rr_credit``, ``dsc_ready``, ``cpl_valid``,
``wr_valid``) with its edge reset register, so they are low from the first
cycle in which the reset reaches that level.

.. list-table:: Minimum low time of ``rst_n``
   :header-rows: 1

   * - Item
     - Cycles
   * - The fall comes just after an edge, which misses it
     - 1
   * - The next edge may find the first stage metastable
     - 1
   * - Second synchronizer stage
     - 1
   * - Distribution register
     - 1
   * - Partition edge register, after which the ports are quiet
     - 1
   * - Minimum
     - 5 (4.45 ns)

Once one clean low sample is in the first stage, it passes the three
registers behind it whatever ``rst_n`` does next, and the partition's edge
register drives both the synchronous resets and the gate enables, so a single
low cycle there resets every register. The pipelines, credits and handshakes
need nothing more, because every valid bit is cleared on that edge. The length
is set by the ports rather than by the registers: with five cycles the reset
has reached every level before ``rst_n`` rises, so a descriptor offered in the
first cycle after the rise is never taken by logic that is about to be reset.

Scan
----

Every level has eight chains, ``scan_in[7:0]`` and ``scan_out[7:0]``, with
``scan_en``, declared in the RTL. The flops are scan flops (``SDFHx1``).
``SDFHx1`` has only an inverted output, so a chain inverts once for each flop.

The top links chain *n* of each partition into its own chain *n*, which runs
from ``scan_in[n]`` through ``u_batch``, ``u_slice3``, ``u_slice1``,
``u_slice0`` and ``u_slice2``, then through the top's own flops to
``scan_out[n]``. The RTL links the partitions in that order. The layout flow
stitches the top's flops behind the last partition, because stitching them
ahead would move the first partition's ``scan_in`` from the port to a top
flop, and sign-off compares the partitions' connections with the synthesized
netlist. No chain ends on the first stage of the reset synchronizer, which
feeds only the second stage in functional mode.

The layout flow stitches the chains twice. After the first global placement it
stitches them by position, so that placement and the clock tree see the scan
nets. Once the clock tree is built, it stitches each level's flops again,
grouped by the leaf net that clocks them, because neighbours on different
leaves see the skew between the leaves and needed hold buffers on about half
of the scan inputs. The groups are taken out from the scan ports and back, two
bands to a chain, the flops of a group follow one another by position, and the
one order is cut into eight chains whose lengths differ by at most one flop.
Each chain therefore starts and ends near the scan ports and changes leaf
about once for each group that it passes. The flow writes the order, with each
flop's clock net, to ``scan_order.txt`` among the clock tree stage's reports,
and the hand-off package carries it.

.. list-table:: Scan chain lengths
   :header-rows: 1

   * - Segment
     - Flops in one chain (estimate)
     - Measured
   * - Slice
     - 990
     - 920 (7,344 flops and 16 spare flops over eight chains)
   * - Batch unit
     - 560
     - 373 to 374 (2,975 flops and 11 spare flops over eight chains)
   * - Top's own
     - 190
     - 119 to 120 (947 flops and 6 spare flops over eight chains)
   * - Top chain, all segments
     - 4,710
     - 4,172 to 4,174

At 10 ns a chain of 4,710 flops (the estimate) loads in about 47 us, and the
4,174 flops of the longest built chain in about 41.7 us. Links between partitions are short and
have no lockup latch, so their hold is met with buffers in the channels at the
fast corner.

Spare cells
-----------

Every level carries spare cells, so that a later change of function can be
made in the metal layers alone, without moving a placed cell. They make up
about 1% of each level's placed cells and stand in clusters of 16 cells of the
kit's regular threshold (``_ASAP7_75t_R``). Thirteen cells of a cluster are
logic gates, which is enough for a small patch in one place. An OR or AND
function is built from a NOR2 or NAND2 and an inverter.

.. list-table:: One spare cluster
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 2 each
     - tied high
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - tied high
   * - ``XOR2x1``, ``BUFx2``
     - 1 each
     - tied low
   * - ``XNOR2x1``
     - 1
     - A tied low, B tied high
   * - ``SDFHx1``
     - 1
     - D tied low, SE on ``scan_en``, SI in a scan chain, CLK on the root
       clock net
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - They drive every tied input of the cluster.

Each input is tied so that the gate's output rests low, and every gate
output is left open. The spare flop's QN feeds the next flop's scan input
and nothing else. It is clocked from the level's root clock net, never behind
a clock gate, so that a patch that uses it changes no clock net. It stays in
the scan chains, so the level keeps full scan.

The clusters stand on a grid over the core, whose first point lies half a
pitch in from the core's lower left corner. A point takes a cluster only where
the cluster's two rows and a 1 um margin around them lie on free rows, clear
of macros, partitions, placement blockages and the keep-out. More clusters
stand around the control logic, where a functional fix is most likely. The
layout flow finds those registers by name, takes their mean position, and
puts the clusters on the free points of an 8 um grid around it, nearest
first. The top's four clusters around the descriptor decoder hold 52 logic
gates, against the 15 to 20 gates that a patch of the decoder is expected to
need. Each lies within 9 um of the mean position of the decoder registers and
within 5 um of the nearest one.

.. list-table:: Spare clusters by level
   :header-rows: 1

   * - Level
     - Grid pitch (um)
     - On the grid
     - Around control logic
     - Spare cells
   * - ``sge_slice``
     - 30 x 30
     - 11
     - 5 at the work queue and credit registers (``u_credit.*``)
     - 256, 0.98% of 26,248 placed
   * - ``sge_batch``
     - 34 x 23
     - 7
     - 2 at the grant registers (``u_grant.*``) and 2 at the offset table
       logic (``u_offset.*``)
     - 176, 1.05% of 16,787 placed
   * - ``sge_top``
     - 80 x 80
     - 1, in the top logic
     - 4 at the descriptor decoder (``u_decode.*``) and 1 at the completion
       logic (``u_complete.*``)
     - 96, 1.06% of 9,070 placed

The flow creates the clusters after the last global placement, before it
writes the placed netlist, and detailed placement legalizes them. They are
then fixed, so that no later stage moves them. The spare gates, the tie cells
and the tie nets are marked don't-touch, so timing repair neither sizes,
removes nor rewires them. The spare flops are not, because the stitch by
clock leaf after the clock tree rewires their scan pins, and the layout
database refuses to disconnect a pin of a don't-touch cell. The don't-use
list bars every ``SDF`` cell, so repair cannot size them either. The cell
counts fail where a spare cell's master or place differs between the legal
placement and the final layout.

Each spare flop is hung in the chain behind the nearest scan flop when the
cluster is created. The stitch by clock leaf after the clock tree then takes
it in with the other flops, so the chains stay within one flop of each other.

A spare cell is named ``spare_CLUSTER_TYPE_N``, for example
``spare_03_nand2_1``. The clusters on the grid are numbered first, from the
south-west corner row by row, and those around the control logic follow in
the order that the level's settings list them. The names stay the same from
run to run while the floorplan does. The hand-off package lists each level's
spare cells with their cell, place and orientation.

Floorplan
---------

Over a partition the top can route only on M7, which is vertical. The buses
between partitions therefore run north and south, and the floorplan stacks the
data flow from the south edge to the north.

.. code-block:: text

    y   north edge: clk, rst_n, dsc_*, cpl_*, scan
    ^  +------------+------------------------------------------+
    |  | top logic  |  u_batch                                 |-> east edge: wr_*
    |  +------------+------------------------------------------+
    |  |    | u_slice2             |ch| u_slice3               |
    |  |    |                      |  |                        |
    |  |    +----------------------+  +------------------------+
    |  |    | u_slice0             |ch| u_slice1               |
    |  | KO |                      |  |                        |
    |  +----+----------------------+--+------------------------+
        south edge: rr0 and rr2 under u_slice0, rr1 and rr3 under u_slice1

All four slices use one abstract in orientation R0. Its ``rr_*`` pins lie on
the south edge and its ``ol_*`` pins on the north edge, in x ranges that do
not overlap, so that in the channel between two slices the stream that ends
and the bus that starts use different tracks. Its ``wq_*``, ``st_*``, scan,
reset and clock pins lie on the west edge. Streams 2 and 3 run on M7 over
``u_slice0`` and ``u_slice1`` to the upper slices. The lines of the lower
slices run on M7 over the upper slices to the batch unit's south edge. The
batch unit spans both columns' output ranges and reaches the east edge, where
its ``wr_*`` pins face the die's. The top logic sits in the north-west corner
beside the north pins and the batch unit's west edge. The slices stand
2.064 um east of the keep-out, which leaves a 32.064 um west column under the
top logic for the wires to the slices' west pins and their repeaters. The port
buffers stand in strips along the south edge (12.096 um deep), the east edge
(8.040 um beside the slices, 8.052 um beside the batch unit) and the north
edge (8.004 um). The estimate in `Die and channels`_ takes 5 um strips.

Partition outlines
~~~~~~~~~~~~~~~~~~

Scan flops (``SDFHx1``, 1.35 x 0.27 um = 0.3645 um2) make up about a third
of the cells and two thirds of the standard-cell area, which puts an average
other cell at about 0.091 um2. The outlines therefore follow from the flop
count. Utilization here is standard cells and macros over the core area.

.. list-table:: Slice registers (estimate, ``OPEN_BATCHES`` = 3)
   :header-rows: 1

   * - Group
     - Flops
   * - Input register and ``rr_credit``
     - 524
   * - Mask stage line, tag and slot
     - 526
   * - Kept word and its address
     - 73
   * - Fill buffer, group and write count
     - 521
   * - Prefix stage (line, mask, destination indices, count)
     - 602
   * - Two Compact stages
     - 1,088
   * - Partial lines (3 x 512)
     - 1,536
   * - Residuals, their copies and merge masks
     - 128
   * - Pack output
     - 521
   * - FIFO holding register
     - 521
   * - Two output registers
     - 1,042
   * - FIFO slot, count and last flags (64 x 8), pointers
     - 542
   * - Work queue (32 x 24), credit and tag control, errors
     - 868
   * - Total
     - about 8,500

.. list-table:: Batch unit registers (estimate)
   :header-rows: 1

   * - Group
     - Flops
   * - Grant and round-robin state
     - 16
   * - Input register
     - 523
   * - Merge (closing line, residual copies, output)
     - 1,067
   * - Staging slot, count and last flags (64 x 8), pointers
     - 532
   * - Stage register
     - 523
   * - Working entries (3 x address, count, lines)
     - 240
   * - Address stage register
     - 547
   * - Write port register
     - 547
   * - Offset table read and write-back
     - 72
   * - Command and completion queues
     - 420
   * - Close control
     - 50
   * - Total
     - about 4,500

The core area is the standard cells and macros over the starting
utilization. The slice's core is 1.2 times as wide as it is high, and at least
tall enough for its two FIFO SRAMs stacked with 2 um halos (2 x 46.8 + 3 x 2 =
99.6 um). The batch unit's width is set by the top, from the first column's
output pins to the east strip, and its height by its area, at least the
offset table's 42 um. Cores are snapped to the site (0.054 um) and row
(0.27 um) grids, and each partition adds 1.08 um on every side (20 sites and 4
rows) for pin access.

.. list-table:: Partition outlines
   :header-rows: 1

   * - Figure
     - Slice (estimate)
     - Batch unit (estimate)
     - Measured
   * - Flops
     - 7,900
     - 4,500
     - slice 7,344, batch unit 2,975
   * - Other cells
     - 15,100
     - 13,500
     - slice 17,658, batch unit 8,830
   * - Standard-cell area (um2)
     - 7,900 x 0.3645 + 15,100 x 0.091 = 4,254
     - 4,500 x 0.3645 + 13,500 x 0.091 = 2,869
     - slice 3,695, batch unit 1,758
   * - Macro area (um2)
     - 702 + 2 x 1,556 = 3,814
     - 702 + 8 x 234 = 2,575
     - from the LEF
   * - Core area at 52% and 53% (um2)
     - 8,068 / 0.52 = 15,515
     - 5,444 / 0.53 = 10,272
     - slice 15,493, batch unit 9,305 (sign-off)
   * - Core (um)
     - 136.46 x 113.94 (51.9%)
     - 203.04 x 50.76 (52.8%)
     - slice 136.3 x 113.7, batch unit 202.7 x 45.9
   * - Outline (um)
     - 138.62 x 116.10
     - 205.20 x 52.92
     - slice 138.5 x 115.8, batch unit 204.9 x 48.1

In the slice, the bitmap bank sits in the south-west corner with its pins
toward the input stage, and the two FIFO SRAMs are stacked against the east
edge under the output pins. In the batch unit, the offset table sits at the
west end near the batch control pins and the eight register files in a row
toward the east. ``OPEN_BATCHES`` = 2 would save about 550 flops in each
slice.

The estimate columns use no synthesis result. The outlines were computed again
from the first synthesis, with ``OPEN_BATCHES`` chosen to bring the slice
nearest 23,000 cells, and fixed at RTL freeze. The measured column gives them.

Die and channels
~~~~~~~~~~~~~~~~

.. list-table:: Die (estimate before rounding to the 0.192 um grid, and as built)
   :header-rows: 1

   * - Direction
     - Sum, estimate
     - Size (um)
     - Sum, as built
     - Size (um)
   * - Width
     - keep-out 30 + gap 2 + slice 138.6 + channel 10 + slice 138.6 + strip 5
     - 324.7
     - keep-out 30 + gap 2.064 + slice 138.456 + channel 10.152 + slice
       138.456 + strip 8.040
     - 327.168
   * - Height
     - strip 5 + slice 116.1 + channel 10 + slice 116.1 + channel 10 +
       batch unit 52.9 + strip 5
     - 315.5
     - strip 12.096 + slice 115.830 + channel 10.122 + slice 115.830 +
       channel 10.122 + batch unit 48.060 + strip 8.004
     - 320.064

The estimate gives a die of 324.7 x 315.5 um (0.102 mm2). As built the die is
327.168 x 320.064 um (0.105 mm2), near-square and wider along the south edge.
The top logic region is 104 x 58 um by the estimate and 104.240 x 56.064 um as
built (x 0 to 104.240, y 264.000 to the north edge), in the north-west corner
beside the batch unit across a 10 um channel. The top's standard cells need
about 1,500 um2 (1,500 flops and 10,500 other cells, estimate), which fits in
that region and the west column. As built, 844 of the top's 947 flops stand in
that region, and the rest in the west column and the channels.

.. list-table:: Placement (lower-left corners in um, every partition in R0)
   :header-rows: 1

   * - Instance
     - x, estimate
     - y, estimate
     - x, as built
     - y, as built
   * - ``u_slice0``
     - 32.064
     - 5.184
     - 32.064
     - 12.096
   * - ``u_slice1``
     - 180.864
     - 5.184
     - 180.672
     - 12.096
   * - ``u_slice2``
     - 32.064
     - 131.328
     - 32.064
     - 138.048
   * - ``u_slice3``
     - 180.864
     - 131.328
     - 180.672
     - 138.048
   * - ``u_batch``
     - 114.432
     - 257.472
     - 114.240
     - 264.000

Each partition's origin lies on a multiple of 0.192 um in x and y, which is a
multiple of the M4, M5 and M6 pitches, so that its pins fall on the top's
tracks. The channels are 10 um wide before that rounding, and after it the
vertical channel is 10.152 um wide (x 170.520 to 180.672) and the two
horizontal channels are 10.122 um high (y 127.926 to 138.048 and 253.878 to
264.000), against the limit of 12 um.

The horizontal channel between the slice rows carries the 47 west-pin wires of
``u_slice1`` (``wq_*``, ``st_*``, ``clk``, ``rst_n`` and scan) on M4, which take
47 x 0.048 = 2.3 um. The plan had the streams to the upper slices drop from M7
to their M5 pins within 2 um of the upper slices' south edge, and the lower
slices' lines rise from M5 to M7 within 2 um of their north edge, so that the
middle of the channel stays free for the M4 and M6 wires. As built, each of
these wires is buffered in the channels. A stream to an upper slice ends on a
landing buffer within 3 um of that slice's south edge, and a line of a lower
slice starts at a launch buffer within 3 um of its slice's north edge and ends
on a landing buffer within 3 um of the batch unit's south edge. The router
changes their layers at any height in the channel (the streams to the upper
slices leave M7 between y 128.1 and 137.6 um). With a row band for repeaters and
clock buffers and the channel's own power straps, a channel needs about 8 um,
and the other 2 um are kept for hold buffers on the scan links. The upper
channel does the same for ``u_slice3``, and the vertical channel carries at
most 47 wires on M5 (2.3 um) beside each right-hand slice. Repeaters on the M7
routes over the slices can stand only in the channels and strips.

Pin plan
~~~~~~~~

The south edge carries 4 x (512 + 10 + 2) = 2,096 pins (data, tag, valid and
credit of each stream). By the estimate it is 324.7 um long, less 30 um of
keep-out, which leaves 294.7 um. Pins on a horizontal edge use the vertical
layers, M5 with tracks every 0.048 um and M7 every 0.064 um. The plan put the
return streams on M5 alone, with one pin on every track, which gives the edge
294.7 / 0.048 = 6,139 places, of which the pins use 34%, and kept M7's
294.7 / 0.064 = 4,604 places in reserve. As built, the edge is 327.168 um long
(297.168 um past the keep-out), and its 2,096 pins are split between M5 and M7,
1,048 on each.

.. list-table:: Pin groups (in um, as built and as estimated)
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Layer and pitch
     - Range as built
     - Estimate
   * - Slice south
     - ``rr_*``
     - 524
     - M5, 0.096
     - x 20.844 to 71.052 in the slice
     - x 20.8 to 71.1
   * - Slice north
     - ``ol_*``
     - 523
     - M5, 0.096
     - x 85.260 to 135.372 in the slice
     - x 85.4 to 135.5
   * - Slice west
     - ``wq_*``, ``st_*``, ``clk``, ``rst_n``, scan
     - 47
     - M4, 0.192
     - y 76.524 to 85.356 in the slice
     - y 76.7 to 85.5
   * - Die south
     - ``rr0_*``
     - 524
     - M5, 0.096
     - x 52.908 to 103.116
     - x 52.9 to 103.2 on M5 at 0.048, shared with ``rr2_*``
   * - Die south
     - ``rr2_*``
     - 524
     - M7, 0.064
     - x 61.328 to 94.800
     - as ``rr0_*``
   * - Die south
     - ``rr1_*``
     - 524
     - M5, 0.096
     - x 201.516 to 251.724
     - x 201.7 to 252.0 on M5 at 0.048, shared with ``rr3_*``
   * - Die south
     - ``rr3_*``
     - 524
     - M7, 0.064
     - x 209.936 to 243.408
     - as ``rr1_*``
   * - Batch south
     - ``ol2_*`` and ``ol0_*``
     - 2 x 523
     - M5, 0.096 each, interleaved at 0.048
     - x 3.084 to 53.244 in the batch unit
     - under the column's ``ol`` range
   * - Batch south
     - ``ol3_*`` and ``ol1_*``
     - 2 x 523
     - M5, 0.096 each, interleaved at 0.048
     - x 151.692 to 201.852 in the batch unit
     - under the column's ``ol`` range
   * - Batch and die east
     - ``wr_*``
     - 548
     - M4, 0.048
     - y 10.908 to 37.164 in the batch unit, die y 274.908 to 301.164
     - die y 270.8 to 297.1
   * - Batch west
     - ``bc_*``, ``cp_*``, ``clk``, ``rst_n``, scan
     - 128
     - M4, 0.192
     - y 11.868 to 36.252 in the batch unit
     - y 14.3 to 38.7
   * - Die north
     - ``clk``, ``rst_n``, ``dsc_*``, ``cpl_*``, scan
     - 215
     - M5, 0.192
     - x 31.596 to 72.684
     - x 31.7 to 72.8

The return streams and the output lines run from west to east with the data
bus first, then the narrower buses and the single pins, each bus from bit 0.
The slice's south edge has ``rr_data``, ``rr_tag``, ``rr_valid`` and
``rr_credit`` in that order, and its north edge ``ol_data``, ``ol_slot``,
``ol_count``, ``ol_last``, ``ol_valid``, ``ol_more`` and ``ol_grant``. The die
and the batch unit repeat the order of the slice they face, and ``wr_*`` runs
from south to north in the same way. The die's north pins run ``dsc_valid``,
``dsc_ready``, ``dsc_data``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,
``scan_out``, ``cpl_valid``, ``cpl_ready`` and ``cpl_data`` from west to east.

Under each column, the lower slice's stream has its die pins on M5 at exactly
the x of the slice's ``rr`` pins, and its port and hold buffers stand in the
south strip. The upper slice's stream has its die pins on M7, one on every
track in a 33.472 um run centred under the same range, because it crosses the
lower slice on M7, the only layer that the top can route over a partition. Its
wires run from the pins on M7, with no buffer in the south strip, to the
landing buffers under the upper slice. The plan had this stream on the odd M5
tracks between the lower stream's pins, rising to M7 in the strip. At the
batch unit's south edge, the upper slice's lines have their pins at exactly
the x of that slice's ``ol`` pins and the lower slice's lines one M5 track
(0.048 um) east of them.

Over a slice, one bus of 524 wires uses 24% of the 2,163 M7 tracks. The
stacked power vias from M9 to the partitions' M6 pins take M7 tracks that the
bus wires cannot step round over a partition, so inside a bus range only the
narrow stacking pairs keep their stacks, and the wide pairs' stacks are taken
out (run 38). Between the die edge and the first partition, where a bus takes
every M7 track, no stack is left.
The east edge of the batch unit takes ``wr_*`` on every M4 track, 26.3 um of
its 45.9 um core height (50.8 um by the estimate). The slice's west pins sit
more than 25 um above its south edge, so that in ``u_slice0`` they clear the
keep-out.

Layers, power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Layers
   :header-rows: 1

   * - Use
     - Partitions
     - Top
   * - Signals
     - M2 to M6
     - M2 to M7
   * - Power
     - M1, M2, M5, M6, pins on M6
     - M8 and M9 mesh, stacked vias through M7 to the partitions' M6 pins,
       and M1, M2, M5 and M6 in its own regions

The keep-out (30 x 30 um at the south-west corner) holds no cell, pin or M1 to
M7 wire. The M8 and M9 mesh may cross it.

Global routing of the top holds back no M7 track beyond what the supply stacks
take, because the buses over the partitions run straight, and 15% of the
tracks below M7, where the bus cells' short hops to their partition pins run
in the channels. With 10% held back on M7 and 25% below, the router moved two
or three of those hops through a partition's edge, where the lower layers have
no track, and stopped (runs 120, 124, 127 and 132). The top's detailed routing
starts only from a global route with no gcell edge over capacity.

The static IR drop limit of 3% per rail is split between the levels, because
their drops add: 2.2% for the top, from the feed points to the partitions' M6
pins, and 0.8% inside each partition, from its M6 pins to its cells. At the
0.7 V of the typical corner these are 15.4 mV and 5.6 mV. The requirements
give no bump map for the buffer chip, so the analysis assumes one. The bumps
stand in columns 50 um apart, and along a column VDD and VSS alternate every
25 um, so each rail's bumps are 50 um apart in both directions. One column
runs through the batch unit's middle, with a VDD bump 12.5 um below it and a
VSS bump 12.5 um above it. Each bump is a 16 um pad, and the top is fed at the
M9 straps under each pad. The chip team must confirm the map before the top's
figure is final.

The 21 macros count 2.0 mW each, 42 mW in all, and the workload run gives the
rest of the power. A partition's own IR analysis takes its SRAMs at their
Liberty figures, which are higher (5.2 mW for a 256x64 and 8.2 mW for a
staging file in the workload). The top counts each partition at its own run's
power with the SRAMs at 2.0 mW: 34.9 mW for the batch unit and 22.7 mW for a
slice, from runs 22 and 24.

The analysis draws a partition's current at the middle of each of its M6 pin
rows. The batch unit draws the most, so the top's grid centres a run of seven
narrow M9 pairs, 2.4 um apart, on its middle, and their stacks take each row's
current within a few microns. The run's stacks stand only over the batch unit,
because over the slices they would take the buses' M7 tracks.

Timing budgets
--------------

Every signal that crosses a partition edge leaves a register and enters a
register after little logic. Each boundary gets a budget, so that the
launching side, the top's share and the capturing side sum to the period less
the setup uncertainty: 833 - 27 = 806 ps at the speed grade's period, at which
every level is laid out, and 889 - 27 = 862 ps at the requirements' own. Port
delays count from the mean clock arrival at the registers, as at sign-off.
``constraints/budgets.py`` computes both sets from the floorplan script's
outline, with the period as its only parameter, and the partitions' SDCs hold
one port delay for each period (``sge_budget {889 X 833 Y}``), which the
environment variable ``SGE_PERIOD`` selects. The budgets follow the outline when
it changes, and one set of clock estimates and minimum delays serves both.

The top's share is the delay of its wire on the worst instance of the route,
with the late 5% derate, plus a clock allowance. The allowance is 5% of the
clock path below the common root on both sides, plus 10 ps left by balancing.
The clock distribution of release 2.0 shares only the port and the root buffer
(about 20 ps) between levels. With a partition tree of 225 ps, a top branch of
75 ps and a tree of 300 ps to the top's own registers, which the distribution
delays to the partitions' (runs 124 and 127), it is 0.05 x (300 + 300) + 10 =
40 ps between partitions and between the top and a partition.

.. list-table:: Routes (longest instance, estimate)
   :header-rows: 1

   * - Route
     - Length (um)
     - Wire delay (ps)
   * - South edge to upper slice, with 75 ps measured flat
     - 138
     - 181
   * - Lower slice to batch
     - 136
     - 88
   * - Top logic to far slice, with 40 ps measured flat
     - 328
     - 248
   * - North edge to far slice
     - 335
     - 217
   * - Top logic to batch
     - 90
     - 53
   * - North edge to batch, with 70 ps measured flat
     - 50
     - 142
   * - Batch to east edge, with 15 ps measured flat
     - 8
     - 49
   * - Write port to east edge, with 35 ps measured flat
     - 8
     - 69

The wire delays take a port buffer or repeater at the start of each wire and
M7 at 0.0125 kOhm and 0.147 fF a micron. The routes over the slices have one
repeater in the channel they cross, and the long routes through the channels
have as many repeaters as make them fastest. Flat timing of the routed top
(runs 13 and 21) put the return streams' share at up to 191 ps, because the
port buffers' slew into the parallel M7 wires and the jog in the channel are
not in the estimate, the batch unit's scan inputs at up to 152 ps, with the
hold buffers that the top adds on them, and its write port at up to 101 ps.
Flat timing of top run 32 with the sign-off command's parasitics then left the
return streams 10 ps over their budget and ``wq_ready``, ``wr_ready`` and the
batch unit's scan inputs 1 to 2 ps inside theirs. That extraction puts up to
24 ps more on the return streams' M7 runs than the layout flow's, and the top's
share moves by about 10 ps from one top run to the next. The routes carry
these measured differences (``ROUTE_EXTRA``). The top's timing repair sizes a
path only while the whole path misses, so after global routing the top sizes
the repeaters that carry each slice's ``wq_ready`` to the decoder to BUFx12f,
which keeps the top's share of that boundary within its budget (``u_slice1``'s
far route took 20 ps over it with the repair's own sizes, run 101).

Each end first gets what it needs: 110 ps to launch (clock to output and an
output buffer), and 60 ps to capture into a plain register, 110 ps after some
logic, 280 ps through the batch unit's 4:1 input mux and round-robin grant,
whose inputs enter up to 100 um apart (at 833 ps the grant needed 217 to 228 ps
from the port, runs 119 and 122), 200 ps for a scan enable, 300 ps for a
clock-gate enable in the top (``wq_ready`` and ``bc_ready``, which reach the
work-queue gates through the decoder's accept), whose gate is clocked about
110 ps ahead of the registers and is reached after about a dozen logic levels,
225 ps for a load enable of about a thousand flops (``ol_grant`` and
``wr_ready``) and 300 ps for the offset table's write port (``cp_ready``),
whose pins need about 50 ps of hold buffering. At a die port the outside
keeps its delay (311 ps in, 356 ps out) and the partition gets the rest.
Between two ends inside the engine the spare time is split equally.
``python3 constraints/budgets.py --update`` writes the partition delays and
the minimum delays into the partitions' SDCs and sign-off settings, ``--check``
fails where one differs, and ``--rst`` prints the two tables above.

.. list-table:: Boundary budgets at 833 ps (ps, estimate)
   :header-rows: 1

   * - Partition ports
     - Launch
     - Top
     - Capture
     - Partition delay
     - Shift
     - Minimum
   * - Slice ``rr_valid``, ``rr_data``, ``rr_tag`` in
     - outside 311
     - 222
     - slice 273
     - 533
     - 3222
     - -27
   * - Slice ``rr_credit`` out
     - slice 228
     - 222
     - outside 356
     - 578
     - 3222
     - 0
   * - Slice ``wq_valid``, ``wq_kind``, ``wq_slot``, ``wq_tag``, ``wq_count`` in
     - top 258
     - 289
     - slice 259
     - 547
     - 3000
     - 0
   * - Slice ``wq_ready`` out
     - slice 163
     - 289
     - top 354
     - 643
     - 3000
     - 0
   * - Slice ``st_tag_error``, ``st_credit_error`` out
     - slice 258
     - 289
     - top 259
     - 548
     - 3000
     - 0
   * - Slice ``ol_valid``, ``ol_more``, ``ol_data``, ``ol_slot``, ``ol_count``, ``ol_last`` out
     - slice 253
     - 129
     - batch 424
     - 553
     - 3000
     - 0
   * - Slice ``ol_grant`` in
     - batch 281
     - 129
     - slice 396
     - 410
     - 3000
     - 59
   * - Slice ``rst_n`` in
     - top 283
     - 289
     - slice 234
     - 572
     - 3000
     - 27
   * - Slice ``scan_en`` in
     - outside 311
     - 257
     - slice 238
     - 568
     - 3257
     - 0
   * - Slice ``scan_in`` in
     - outside 311
     - 257
     - slice 238
     - 568
     - 3257
     - 53
   * - Slice ``scan_out`` out
     - slice 193
     - 257
     - outside 356
     - 613
     - 3257
     - 0
   * - Batch ``ol*_valid``, ``ol*_more``, ``ol*_data``, ``ol*_slot``, ``ol*_count``, ``ol*_last`` in
     - slice 253
     - 129
     - batch 424
     - 382
     - 3000
     - 33
   * - Batch ``ol*_grant`` out
     - batch 281
     - 129
     - slice 396
     - 525
     - 3000
     - 0
   * - Batch ``wr_valid``, ``wr_data``, ``wr_addr`` out
     - batch 340
     - 110
     - outside 356
     - 466
     - 3110
     - 0
   * - Batch ``wr_ready`` in
     - outside 311
     - 90
     - batch 405
     - 401
     - 3090
     - -13
   * - Batch ``bc_valid``, ``bc_kind``, ``bc_batch``, ``bc_slot``, ``bc_base`` in
     - top 356
     - 94
     - batch 356
     - 450
     - 3000
     - 0
   * - Batch ``bc_ready`` out
     - batch 261
     - 94
     - top 451
     - 545
     - 3000
     - 0
   * - Batch ``cp_valid``, ``cp_slot``, ``cp_batch``, ``cp_pad``, ``cp_lines``, ``cp_elements`` out
     - batch 356
     - 94
     - top 356
     - 450
     - 3000
     - 0
   * - Batch ``cp_ready`` in
     - top 261
     - 94
     - batch 451
     - 355
     - 3000
     - 27
   * - Batch ``rst_n`` in
     - top 381
     - 94
     - batch 331
     - 475
     - 3000
     - 12
   * - Batch ``scan_en`` in
     - outside 311
     - 182
     - batch 313
     - 493
     - 3182
     - 0
   * - Batch ``scan_in`` in
     - outside 311
     - 182
     - batch 313
     - 493
     - 3182
     - 1
   * - Batch ``scan_out`` out
     - batch 268
     - 182
     - outside 356
     - 538
     - 3182
     - 0

.. list-table:: Boundary budgets at 889 ps (ps, estimate)
   :header-rows: 1

   * - Partition ports
     - Launch
     - Top
     - Capture
     - Partition delay
     - Shift
     - Minimum
   * - Slice ``rr_valid``, ``rr_data``, ``rr_tag`` in
     - outside 311
     - 222
     - slice 329
     - 533
     - 3222
     - -27
   * - Slice ``rr_credit`` out
     - slice 284
     - 222
     - outside 356
     - 578
     - 3222
     - 0
   * - Slice ``wq_valid``, ``wq_kind``, ``wq_slot``, ``wq_tag``, ``wq_count`` in
     - top 286
     - 289
     - slice 287
     - 575
     - 3000
     - 0
   * - Slice ``wq_ready`` out
     - slice 191
     - 289
     - top 382
     - 671
     - 3000
     - 0
   * - Slice ``st_tag_error``, ``st_credit_error`` out
     - slice 286
     - 289
     - top 287
     - 576
     - 3000
     - 0
   * - Slice ``ol_valid``, ``ol_more``, ``ol_data``, ``ol_slot``, ``ol_count``, ``ol_last`` out
     - slice 281
     - 129
     - batch 452
     - 581
     - 3000
     - 0
   * - Slice ``ol_grant`` in
     - batch 309
     - 129
     - slice 424
     - 438
     - 3000
     - 59
   * - Slice ``rst_n`` in
     - top 311
     - 289
     - slice 262
     - 600
     - 3000
     - 27
   * - Slice ``scan_en`` in
     - outside 311
     - 257
     - slice 294
     - 568
     - 3257
     - 0
   * - Slice ``scan_in`` in
     - outside 311
     - 257
     - slice 294
     - 568
     - 3257
     - 53
   * - Slice ``scan_out`` out
     - slice 249
     - 257
     - outside 356
     - 613
     - 3257
     - 0
   * - Batch ``ol*_valid``, ``ol*_more``, ``ol*_data``, ``ol*_slot``, ``ol*_count``, ``ol*_last`` in
     - slice 281
     - 129
     - batch 452
     - 410
     - 3000
     - 33
   * - Batch ``ol*_grant`` out
     - batch 309
     - 129
     - slice 424
     - 553
     - 3000
     - 0
   * - Batch ``wr_valid``, ``wr_data``, ``wr_addr`` out
     - batch 396
     - 110
     - outside 356
     - 466
     - 3110
     - 0
   * - Batch ``wr_ready`` in
     - outside 311
     - 90
     - batch 461
     - 401
     - 3090
     - -13
   * - Batch ``bc_valid``, ``bc_kind``, ``bc_batch``, ``bc_slot``, ``bc_base`` in
     - top 384
     - 94
     - batch 384
     - 478
     - 3000
     - 0
   * - Batch ``bc_ready`` out
     - batch 289
     - 94
     - top 479
     - 573
     - 3000
     - 0
   * - Batch ``cp_valid``, ``cp_slot``, ``cp_batch``, ``cp_pad``, ``cp_lines``, ``cp_elements`` out
     - batch 384
     - 94
     - top 384
     - 478
     - 3000
     - 0
   * - Batch ``cp_ready`` in
     - top 289
     - 94
     - batch 479
     - 383
     - 3000
     - 27
   * - Batch ``rst_n`` in
     - top 409
     - 94
     - batch 359
     - 503
     - 3000
     - 12
   * - Batch ``scan_en`` in
     - outside 311
     - 182
     - batch 369
     - 493
     - 3182
     - 0
   * - Batch ``scan_in`` in
     - outside 311
     - 182
     - batch 369
     - 493
     - 3182
     - 1
   * - Batch ``scan_out`` out
     - batch 324
     - 182
     - outside 356
     - 538
     - 3182
     - 0

Every row sums to the period less 27 ps. The partition delay is the port delay in that
partition's SDC, launch plus top for an input and top plus capture for an
output, with 27 ps of uncertainty also set. Partition inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs loaded with 4 fF, because the top starts
each long wire with its own repeater. In ``shift`` a die port has 3.0 ns
outside, so a partition port that faces one takes 3.0 ns plus the top's share,
and every other partition port 3.0 ns.

The descriptor and completion ports end at registers in the top logic beside
the north pins. ``dsc_valid``, ``dsc_data`` and ``cpl_ready`` leave the top
806 - 489 = 317 ps at 833 ps (373 ps at 889 ps), and ``dsc_ready``,
``cpl_valid`` and ``cpl_data`` 806 - 444 = 362 ps (418 ps).

The paths to watch inside the partitions are the residual fanout in Pack, the
SRAM read into the Prefix stage, the grant fanout in the slice and the 4:1
input mux in the batch unit. Cells are LVT by default. SLVT may be used on at
most 25% of the cells of each level. The flat timing run lists each boundary's
worst path against its budget, and ``runs/`` keeps that listing.

Minimum delays
~~~~~~~~~~~~~~

The Minimum column above is the partition's minimum port delay, the same in
every mode and at both periods. It tells the partition how soon after its mean
clock arrival the data at an input can change, so that its hold repair pads
only what the top does not already delay. For an input it is the earliest
arrival at the partition pin in flat timing of runs 125 and 133, the layouts
with release 2.0's clock distribution, counted from the partition's mean clock
arrival with the early derate, less 20 ps, rounded down and never below 0. The
earliest arrival is the least over the instances, SS and FF and both modes,
with the delay of every hold buffer set to 0, because the next layouts need not
put their hold buffers on the same paths. One abstract serves all four slices,
so a slice input takes the least over the four positions. The clock
distribution moved these arrivals by up to 25 ps against the layout before it
(run 121), so the figures of earlier releases no longer apply.

The die's ports are the exception. They reach the slices' ``rr_*`` and the
batch unit's ``wr_ready`` from the top's own minimum port delay of 0, which
counts from the top's mean clock arrival with the early derate, so the data
can reach a partition before its mean arrival. Their minimum is the least
arrival less 10 ps, which may be negative: -27 ps for the return streams and
-13 ps for ``wr_ready``. A negative minimum is legal SDC and tells the slice
that its data may change before the mean clock edge. The slice then pads these
paths in its own layout, in every position, and the top does not pad about a
thousand return-stream bits of the lower slices. The 10 ps cover the top's
share of these routes, which moves by about 10 ps from one top run to the
next. The top balances the partitions' clock insertion against its own, so no
partition layout moves these arrivals.

The 20 ps cover two changes from one top run to the next. One level's mean
clock arrival can move by about 10 ps against another's, and the top's share
of a route moves by about 10 ps as its wires and buffers change.

.. list-table:: Earliest arrivals at the partition inputs (ps after the mean clock arrival, runs 125 and 133)
   :header-rows: 1

   * - Partition ports
     - As timed
     - Without hold buffers
     - Where
     - Minimum
   * - Slice ``rr_*`` in
     - -17.0
     - -17.0
     - ``u_slice0`` at FF, run 133
     - -27
   * - Slice ``wq_*`` in
     - 14.0
     - 14.0
     - ``u_slice3`` at FF, run 125
     - 0
   * - Slice ``ol_grant`` in
     - 79.0
     - 79.0
     - ``u_slice2`` at FF, run 125
     - 59
   * - Slice ``rst_n`` in
     - 47.0
     - 47.0
     - ``u_slice0`` at FF, run 125
     - 27
   * - Slice ``scan_en`` in
     - not timed
     - not timed
     - held constant
     - 0
   * - Slice ``scan_in`` in
     - 73.0
     - 73.0
     - ``u_slice1`` at FF, run 133
     - 53
   * - Batch ``ol*_valid`` and the rest of the slices' lines in
     - 53.0
     - 53.0
     - ``ol2_*`` at FF, run 125
     - 33
   * - Batch ``wr_ready`` in
     - -3.0
     - -3.0
     - SS, run 133
     - -13
   * - Batch ``bc_*`` in
     - 14.0
     - 14.0
     - FF, run 125
     - 0
   * - Batch ``cp_ready`` in
     - 47.0
     - 47.0
     - FF, run 125
     - 27
   * - Batch ``rst_n`` in
     - 32.0
     - 32.0
     - FF, run 125
     - 12
   * - Batch ``scan_en`` in
     - not timed
     - not timed
     - held constant
     - 0
   * - Batch ``scan_in`` in
     - 21.0
     - 21.0
     - FF, run 133
     - 1

Every level follows the rule. Releases 1.1 and 1.2 kept the batch unit's
inputs at 0, because with minimums its layout at 889 ps traded hold cells for
setup on the grant (run 67). At 833 ps the trade runs the other way: with 0 at
``cp_ready`` and ``wr_ready``, the unit's hold repair padded their paths into
the offset table and the staging files on the setup side, which then missed by
18.5 and 44.5 ps (runs 119 and 123).

``scan_en`` is held at 0 in ``func`` and timed only in ``shift``, where its
earliest arrivals lie far above 0, so it keeps 0.

The layout flow has one mode, with ``scan_en`` left free, and times
``scan_en`` at the functional clock only to size its tree. Each partition
gives it its functional budget less the lead of the clock gates that it
reaches, which are clocked about 176 ps (slice) and 180 ps (batch unit) ahead
of the registers' mean: 392 ps and 313 ps at 833 ps. The top gives it 225 ps,
so that the top's tree stays within its share of each partition's budget
(257 ps to a slice, 182 ps to the batch unit), which flat timing checks in
``shift``. The partitions' views leave 70 to 185 ps of slack on their own
``scan_en`` paths, which a smaller figure lets the top spend in its trunk. The slices' ``scan_in`` come from the other
partitions' ``scan_out`` in the present chain order. A new chain order that
feeds a slice from a die port would need that minimum lowered.

Every output keeps a minimum of 0. No partition output has a hold buffer on
its earliest path, so a larger minimum would remove none. Flat timing notes
where the outside's own hold checks amount to a lower minimum output delay
(the batch unit's ``wr_*`` and ``cp_*``), which the partition's own earliest
arrival there then meets.

The flat timing run lists each boundary's earliest arrival, as timed and
without hold buffers, against the partition's minimum delay, and fails where an
input's falls below it.

Hold repair margins
-------------------

The flow repairs hold after the clock tree and again after global routing, on
wire estimates from the extraction rules with their capacitance scaled by
layer to sign-off's extraction (M2 0.83, M3 0.85, M4 0.88, M5 0.92, M6 1.00).
Setup repair keeps the platform's heavier wire values, because the scaled
estimate reads setup up to 40 ps better than sign-off does on single
endpoints. Each level's margin is the largest shortfall of sign-off's hold
slack at FF against that estimate, over every endpoint inside the margin, plus
the largest growth of that shortfall seen from one layout to the next, at
least 6 ps.

.. list-table:: Hold repair margins
   :header-rows: 1

   * - Level
     - Shortfall on release 2.0's layout (ps)
     - Growth allowed (ps)
     - Margin (ps)
   * - slice
     - 4.0
     - 6
     - 10
   * - batch unit
     - 7.9
     - 6.5
     - 15
   * - top
     - 0.5
     - 6
     - 7

Hold repair never pads a path whose setup slack would fall below 27 ps, or the
level's setup repair margin where that is larger (36 ps in the slice, 30 ps in
the batch unit and 40 ps at the top), so that no hold cell sits on a
setup-critical path.

First synthesis
---------------

The figures below rest on the estimates above. The measured column gives the
synthesis of the current RTL with ``OPEN_BATCHES`` = 2 and the layouts listed
in the table of runs. The outlines are computed again from these figures with
the same rules and are fixed at RTL freeze.

.. list-table:: Sizes to confirm
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
   * - Slice cells
     - 23,000
     - 25,002
   * - Slice flops
     - 7,900
     - 7,344
   * - Slice standard-cell area (um2)
     - 4,254
     - 3,695
   * - Batch unit cells
     - 18,000
     - 11,805
   * - Batch unit flops
     - 4,500
     - 2,975
   * - Batch unit standard-cell area (um2)
     - 2,869
     - 1,758
   * - Top cells of its own
     - 12,000
     - 2,675
   * - Slice outline (um)
     - 138.6 x 116.1
     - 138.5 x 115.8
   * - Batch unit outline (um)
     - 205.2 x 52.9
     - 204.9 x 48.1, 49% at the start
   * - Die (um)
     - 324.7 x 315.5
     - 327.2 x 320.1
   * - Clock tree inside a partition (ps)
     - 260
     - slice 238 (sign-off, SS), batch unit 274 to 291 (tree builder)
   * - Top branch to a partition's ``clk`` pin (ps)
     - 120
     - not measured yet

RTL freeze
----------

The RTL is frozen at commit b7da950, the last that changes ``rtl/``. Its
synthesis gives the outlines below, computed by the floorplan script from the
flop count and the other cells' area with the rules above, and fixed from this
commit on. The batch unit starts at 49%, not 53%, for the reason that the
table of runs records. One slice column's lines must reach the other's in the
input register, and every line bit must then pass its staging file on the way
to the write port on the east edge. Any arrangement of the standing files
therefore puts about 1,085 nets on a cut through them, and at 53% the router
counts 866 tracks there. A 53% outline of the released height, 15.5 um
narrower, keeps those tracks but leaves the logic west of the files too
little room to route.

Release 2.2 changes the slice's work queue and credit check after the freeze
(Select slice, Credits), and the outlines stay as they are. The slice then
synthesizes to 27,338 cells and 7,933 flops (24,925 and 7,344 frozen), its
cell area at sign-off rises from 4,568 to 4,954 um2, and its cells and macros
cover 56.9% of its core. The planned figures in the table below are the frozen
RTL's.

.. list-table:: Frozen outlines (um)
   :header-rows: 1

   * - Level
     - Width
     - Height
     - Starting utilization
   * - ``sge_slice``
     - 138.456
     - 115.830
     - 51.9% planned, 52.8% placed
   * - ``sge_batch``
     - 204.876
     - 48.060
     - 48.9% planned, 52.8% placed
   * - ``sge_top`` (die)
     - 327.168
     - 320.064
     - partitions at fixed origins

