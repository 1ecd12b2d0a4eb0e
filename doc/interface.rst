Dammam-SGE interface specification
==================================

Dammam-SGE takes four streams of 64-byte lines from the DRAM controller,
keeps the 32-bit elements that a per-line 16-bit mask selects, packs them
into dense 64-byte lines and writes them through one write port. Software
drives it with a descriptor stream and reads a completion stream. This
document gives what is seen at the ports and in the visible registers, fully
enough to verify from. The design plan (Dammam-SGE design specification)
gives the units, pipeline, floorplan and clocking.

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.
A transfer on a valid/ready pair happens in a cycle in which both are high.
While ``valid`` is high and ``ready`` is low, the sender holds its data.

Terms
-----

Element
   A 32-bit word. Element *i* of a line is bits ``32*i+31 : 32*i``.

Line
   512 bits, 16 elements. A line address counts lines (byte address / 64).

Mask
   16 bits. Element *i* is selected when bit *i* is 1.

Mask index
   0 to 1023. Each slice keeps 1,024 masks in its bitmap bank.

Batch
   A destination array, named by an 8-bit batch ID.

Slot
   One of ``OPEN_BATCHES`` places in which a batch is open, numbered from 0.
   ``OPEN_BATCHES`` is 2 in this release (see `Parameters`_).

Slice
   Select slice *n* (0 to 3) serves return stream *n*.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 1.2 GHz (833 ps) in the speed grade of release 2.0, 1.125 GHz
       (889 ps) otherwise
   * - ``rst_n``
     - in
     - 1
     - north
     - Reset, active low, asynchronous at the port
   * - ``rrN_valid``
     - in
     - 1
     - south
     - Return stream *N* (0 to 3) carries a line
   * - ``rrN_data``
     - in
     - 512
     - south
     - Line data
   * - ``rrN_tag``
     - in
     - 10
     - south
     - Line tag (mask index)
   * - ``rrN_credit``
     - out
     - 1
     - south
     - One-cycle pulse: one more line may be sent on stream *N*
   * - ``wr_valid``
     - out
     - 1
     - east
     - Write request
   * - ``wr_ready``
     - in
     - 1
     - east
     - Write accepted
   * - ``wr_data``
     - out
     - 512
     - east
     - Line to write
   * - ``wr_addr``
     - out
     - 34
     - east
     - Line address
   * - ``dsc_valid``
     - in
     - 1
     - north
     - Descriptor offered
   * - ``dsc_ready``
     - out
     - 1
     - north
     - Descriptor taken
   * - ``dsc_data``
     - in
     - 128
     - north
     - Descriptor
   * - ``cpl_valid``
     - out
     - 1
     - north
     - Completion record offered
   * - ``cpl_ready``
     - in
     - 1
     - north
     - Completion record taken
   * - ``cpl_data``
     - out
     - 64
     - north
     - Completion record
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - north
     - Scan chain outputs

Normal operation
----------------

A typical session is:

#. A base set gives batch *B* its first destination line address.
#. An open puts batch *B* into a free slot *S*.
#. Fills load the masks of each slice's bitmap bank, 32 masks a line.
#. Gathers name a slice, the slot and a run of mask indices. The
   controller returns the matching data lines on that slice's stream. The
   slice keeps the selected elements and packs them into the slot's
   partial line. Every full line is written to the next line address of the
   batch.
#. A close of slot *S* writes the elements still held in the four slices'
   partial lines as dense lines, the last one padded with zero elements,
   stores the batch's next address and element count, and sends a close
   completion. The slot is then free.

Descriptors
-----------

Every descriptor is 128 bits. Fields that a kind does not use are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Used by
   * - 127:124
     - kind: 1 base set, 2 open, 3 fill, 4 gather, 5 close
     - all
   * - 123:122
     - slice
     - fill, gather
   * - 121:120
     - slot
     - open, gather, close
   * - 119:112
     - batch
     - base set, open
   * - 111:78
     - base line address (34 bits)
     - base set
   * - 73:64
     - tag: first mask index
     - fill, gather
   * - 9:0
     - count: number of lines less one (1 to 1,024 lines)
     - gather

Base set
   Stores the base address as batch *B*'s next line address, sets its
   element count to 0, and marks *B* as set.

Open
   Loads batch *B*'s next address and count into slot *S*. Lines packed in
   slot *S* are written from that address on.

Fill
   One line on the named slice's stream. Its tag must be the fill's tag,
   a multiple of 32. Bits ``16*j+15 : 16*j`` of the line become mask
   ``tag + j`` for *j* from 0 to 31. The new masks apply to every data line
   that arrives on that stream after the fill line.

Gather
   ``count + 1`` data lines on the named slice's stream, with tags ``tag``,
   ``tag + 1`` and so on, modulo 1,024. Data line *t* uses mask *t*.

Close
   Ends the batch in slot *S*. It takes effect in every slice after all the
   work that was dispatched to that slice before it.

A mask that has not been filled since reset has no defined value, because
the bitmap bank is not cleared by reset.

Checks, waits and errors
~~~~~~~~~~~~~~~~~~~~~~~~

The engine takes descriptors in order, at most one a cycle, into a short
queue. A run of base sets and opens is taken at one every two cycles on
average. The descriptor at its head first waits while a wait rule below
applies; the engine then takes at most three more descriptors behind it and
lowers ``dsc_ready``. After
that the first error that applies, in the order of the table, discards it,
and the engine sends an error completion. A discarded fill or gather is still
passed to its slice as a discard item, whose lines are taken on the stream
and credited like those of a gather but change nothing. The controller
cannot know that a descriptor was discarded, so this keeps its lines in step
with the slice's work.

A slot is *open* from its open until its close is taken, *closing* from then
until its close completion has been handed to the completion stream, and
*free* otherwise. A slot becomes free in the cycle after the batch unit
reports its close done; the close record is then queued for the completion
stream. A batch is *open* while a slot holds it open, and
*closing* while a slot holding it is closing.

.. list-table:: Waits
   :header-rows: 1

   * - Kind
     - Waits while
   * - open
     - slot *S* is closing, or batch *B* is closing
   * - base set
     - batch *B* is closing
   * - fill, gather, close
     - the target slice's work queue (every slice's for a close) is full

.. list-table:: Errors, in order of precedence
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - kind
     - kind is not 1 to 5
   * - 2
     - field
     - slot is ``OPEN_BATCHES`` or more (open, gather, close); fill tag
       not a multiple of 32
   * - 3
     - slot busy
     - open into a slot that is open
   * - 4
     - slot not open
     - gather or close for a slot that is free or closing
   * - 5
     - batch not set
     - open of a batch with no base set since reset
   * - 6
     - batch open
     - open or base set of a batch that is open
   * - 7
     - slice failed
     - fill or gather for a slice with a slice error set (wrong tag or line
       without a credit)

Release 1.2 added code 7 by a metal-only ECO of the top, and from release 2.0
it is in the RTL. Releases 1.0 and 1.1 never send it. Once a slice has seen a
wrong tag or a line without a credit, its stream is out of step with its work
and nothing that it packs after that can be trusted, so the controller sees
every later fill or gather for it refused. The slice error and the descriptor
meet inside the engine, at a time that the ports do not show. A fill or gather
that is taken in the cycle in which the slice's first error record (kind 9) is
taken at the completion port, or later, is discarded with code 7, unless an
earlier code applies. One taken before that cycle may be discarded with code 7
or carried out. The state is cleared by reset, together with the slice errors.

Both waits end without further descriptors, because the close that ends each
is already in the slices' work queues.

Completions
-----------

Every completion record is 64 bits. Close records keep the order of their
closes, and descriptor error records the order of their descriptors. The order between close records,
descriptor errors and slice errors is free.

.. list-table:: Close completion, kind 1
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 1
   * - 59:58
     - slot
   * - 57:50
     - batch
   * - 49:46
     - pad: zero elements in the last line written by this close (0 to 15)
   * - 45:30
     - lines written for the batch since its open, modulo 65,536
   * - 29:0
     - the batch's element count after the close, modulo 2\ :sup:`30`

A descriptor error record copies the descriptor's slice, slot, batch, tag
and count fields as they stand, whatever its kind.

.. list-table:: Descriptor error, kind 8
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 8
   * - 59:56
     - error code
   * - 55:52
     - descriptor kind
   * - 51:50
     - slice
   * - 49:48
     - slot
   * - 47:40
     - batch
   * - 39:30
     - tag
   * - 29:20
     - count
   * - 19:0
     - 0

.. list-table:: Slice error, kind 9
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 9
   * - 59:56
     - 1 wrong tag, 2 line without a credit
   * - 55:52
     - 0
   * - 51:50
     - slice
   * - 49:0
     - 0

A slice has two sticky errors, wrong tag and line without a credit. Each sends
its record once, when it is first seen after reset.

A close completion is sent only after the last line of its batch has been
taken at the write port and the batch's entry has been stored, so a base set
or open that follows it reads the stored entry.

Return streams
--------------

Stream *N* feeds slice *N* alone.

Credits
   ``rrN_credit`` is high for one cycle for each line that the slice can
   take. The controller sends a line only against a credit that it has not
   used. A slice grants credits in the order of its work items, one item at
   a time, and only for dispatched items. It has at most 64 credits
   outstanding, which cover a credit-to-line delay of the controller of up
   to 57 cycles at one line a cycle while the stream's gathers are three
   lines long or longer: 47.5 ns at 833 ps, 51 ns at 889 ps.
   The delay counts cycles from the credit pulse to the line, so 1 is the
   next cycle. A credit is outstanding from the cycle of its pulse until a
   line uses it.

Tags
   The slice expects the lines of each item in order: a fill's one line
   with the fill's tag, a gather's or discard item's lines with tags counting
   up from the first tag. A line that arrives against a credit counts as
   arrived whatever its tag: it uses the credit and advances the expected
   tag. If its tag differs from the expected one, its contents are dropped
   and the slice's wrong-tag error is set. A line that arrives with no credit
   outstanding changes nothing but the line-without-credit error.

Close
   When a close reaches the head of a slice's work, the slice grants no
   credit for later items until every line before the close has arrived,
   then sends its partial line for the slot to the batch unit, and goes on.

The controller's return streams are reset by ``rst_n`` too, and hold no
credits while it is low.

Write port
----------

``wr_valid``, ``wr_data`` and ``wr_addr`` come from registers and are held
until ``wr_ready``. The lines of a batch go to consecutive line addresses,
from the address that the open loaded. Line addresses wrap at 2\ :sup:`34`.
A full line packed in one slice holds elements of that slice only, in their
arrival order, and a slice's full lines of one batch take ascending addresses
in the order in which they are packed. Lines of one batch from
different slices are written in any order. After a close, the elements still
held in the four slices are written as dense lines that follow every full
line of that batch; each slice's elements stay together and in order, the
slices in any order, and only the last line is padded (with zero elements).
A close that finds no element held writes no line, and its pad is 0.

A batch's element count grows by the number of elements written for it,
pad elements excluded. Its next address after a close is the line after its
last written line, so a reopened batch starts on a whole line.

Ordering cases
--------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two slices write lines of one batch
     - Order free; addresses consecutive
   * - Close of slot *S*, then open of slot *S*
     - Open waits for the close completion
   * - Close of batch *B*, then open or base set of *B* (any slot)
     - Waits for the close completion
   * - Open or base set of *B* while *B* is open (no close taken)
     - Error 6
   * - Fill of group *G*, then a gather that reads group *G*
     - Gather sees the new masks
   * - Gather, then a fill of the group that the gather reads, same slice
     - Gather sees the old masks
   * - Two close records
     - In the order of their closes
   * - Close record and error record
     - Order free
   * - Slice error, then a fill or gather for that slice
     - Error 7 from the cycle in which the slice's first error record is
       taken; either outcome before that
   * - Reset during traffic
     - See `Reset`_

Reset
-----

``rst_n`` is asynchronous at the port. It goes through a two-flop
synchronizer and a distribution register in the top, and a register at each
partition's edge (the top's own registers take one more register, so that
every level leaves reset in the same cycle). The engine's registers see the
reset four or five cycles after the port, and the handshake outputs are low
from then on. Minimum length:

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - Fall just after an edge, first edge missed
     - 1
   * - Metastable first stage, one more edge
     - 1
   * - Second synchronizer stage
     - 1
   * - Distribution register
     - 1
   * - Partition edge register; the ports are quiet from the next cycle
     - 1
   * - Minimum low time of ``rst_n``
     - 5

With this length the reset has reached every register, behind open or closed
clock gates, before ``rst_n`` rises, so a descriptor offered in the first
cycle after the rise is never taken by logic that is about to be reset.

A reset clears every slot, every batch's set bit, every work queue, credit,
partial line, error bit and completion in flight, and the output FIFOs and
staging buffer. It does not clear the bitmap banks or the offset table. Lines
in flight are lost, and lines that arrive while the engine is in reset are
ignored. While the engine is in reset ``rrN_credit``, ``dsc_ready``,
``cpl_valid`` and ``wr_valid`` are low, and they stay low until the reset has
left every register. The engine takes a descriptor in the first cycle after
that. The engine leaves reset one cycle before ``dsc_ready`` rises, and a line
in that cycle counts as a line without a credit. Because the controller is
reset by the same ``rst_n`` and holds no credits, engine and controller leave
reset in step.

Throughput and latency
----------------------

Throughput
   Four lines in a cycle while every stream selects at most a quarter of
   its elements in every run of 16 lines, so that each slice makes at most
   one full line every four cycles on average. The write port limits the
   engine to one line a cycle. A slice's output FIFO is bypassed while
   empty; once it holds lines it passes at most one line every two cycles,
   because the required single-port SRAM pair moves one line a cycle in
   either direction. Selection that is clustered in time, or uneven across
   streams, is absorbed by the FIFOs up to their depth and then runs at the
   rate that the testbench's clustered and uneven runs measure. Because
   the engine takes at most one descriptor a cycle, four lines a cycle need
   gathers of four lines or more on average.

Latency
   From the cycle in which a line is valid at an ``rrN`` port to the cycle
   in which its output line is valid at ``wr_*``, with an empty engine: at
   most 11 cycles (7 in the slice, 4 in the batch unit). The limit is 15.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Range
   * - ``OPEN_BATCHES``
     - 2
     - 2 to 3

Partition ports
---------------

The partitions' ports are internal to the engine. They are given here
because each partition is signed off on its own against them.

Select slice (``sge_slice``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - west
     - Clock; synchronous reset from the top, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - west
     - Scan
   * - ``rr_valid``, ``rr_data``, ``rr_tag``
     - in
     - 1, 512, 10
     - south
     - Return stream
   * - ``rr_credit``
     - out
     - 1
     - south
     - Credit pulse
   * - ``wq_valid``
     - in
     - 1
     - west
     - Work item push (one cycle)
   * - ``wq_kind``
     - in
     - 2
     - west
     - 0 gather, 1 fill, 2 discard, 3 close
   * - ``wq_slot``
     - in
     - 2
     - west
     - Slot (gather, close)
   * - ``wq_tag``
     - in
     - 10
     - west
     - First tag (gather, fill, discard)
   * - ``wq_count``
     - in
     - 10
     - west
     - Lines less one (gather, discard; 0 for a fill)
   * - ``wq_ready``
     - out
     - 1
     - west
     - Room for at least two more items
   * - ``ol_valid``
     - out
     - 1
     - north
     - Output register holds a line
   * - ``ol_more``
     - out
     - 1
     - north
     - A second line stands behind it
   * - ``ol_data``
     - out
     - 512
     - north
     - Line
   * - ``ol_slot``
     - out
     - 2
     - north
     - Slot of the line
   * - ``ol_count``
     - out
     - 5
     - north
     - Elements in the line (16 unless ``ol_last``)
   * - ``ol_last``
     - out
     - 1
     - north
     - The slot's partial line at a close
   * - ``ol_grant``
     - in
     - 1
     - north
     - The line in the output register is taken in this cycle
   * - ``st_tag_error``
     - out
     - 1
     - west
     - Sticky wrong-tag error
   * - ``st_credit_error``
     - out
     - 1
     - west
     - Sticky line-without-credit error

Batch unit (``sge_batch``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - west
     - Clock; synchronous reset from the top, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - west
     - Scan
   * - ``olN_valid``, ``olN_more``, ``olN_data``, ``olN_slot``,
       ``olN_count``, ``olN_last``
     - in
     - 1, 1, 512, 2, 5, 1
     - south
     - Output lines of slice *N*
   * - ``olN_grant``
     - out
     - 1
     - south
     - Grant to slice *N*
   * - ``wr_valid``, ``wr_data``, ``wr_addr``
     - out
     - 1, 512, 34
     - east
     - Write port
   * - ``wr_ready``
     - in
     - 1
     - east
     - Write port
   * - ``bc_valid``
     - in
     - 1
     - west
     - Batch command push (one cycle)
   * - ``bc_kind``
     - in
     - 1
     - west
     - 0 base set, 1 open
   * - ``bc_batch``, ``bc_slot``, ``bc_base``
     - in
     - 8, 2, 34
     - west
     - Command fields
   * - ``bc_ready``
     - out
     - 1
     - west
     - Room for at least two more commands
   * - ``cp_valid``
     - out
     - 1
     - west
     - Close completion push (one cycle)
   * - ``cp_slot``, ``cp_batch``, ``cp_pad``, ``cp_lines``, ``cp_elements``
     - out
     - 2, 8, 4, 16, 30
     - west
     - Close completion fields
   * - ``cp_ready``
     - in
     - 1
     - west
     - Room for at least two more completions

Partition handshakes
~~~~~~~~~~~~~~~~~~~~

Every partition port leaves a register and enters a register after little
logic.

Push interfaces (``wq``, ``bc``, ``cp``)
   The sender raises ``valid`` for one cycle for each item, at most one a
   cycle, and only in a cycle in which it sees ``ready`` high. ``ready`` is a
   register that is high when the receiver has room for at least two more
   items, which covers the item decided in the cycle before.

Grant (``ol``)
   ``olN_grant`` leaves a register in the batch unit. A line shown on
   ``ol_*`` with ``ol_valid`` is taken at the end of a cycle in which
   ``ol_grant`` is high. The batch unit grants a slice in a cycle only if, in
   the cycle before, the slice showed ``ol_valid``, and either it was not
   granted in that cycle or it also showed ``ol_more``. A slice that shows
   ``ol_more`` in a granted cycle shows its next line with ``ol_valid`` in the
   following cycle.
