Dammam-SGE testbench guide
==========================

The testbench (``tb/sge_tb.sv``) drives ``sge_top`` at its ports only. It
models the DRAM controller's four return streams, the descriptor source, and
the write and completion sinks, each with its own backpressure. What it sends
and what it expects come from case files in ``tests/cases/``, which the
Python reference model writes (``model/make_cases.py``). Every run is
self-checking and ends with ``BENCH PASS`` or a ``BENCH FAIL`` line that gives
the cycle, the program step and the state of every stream.

The same bench signs off all three levels at both clocks. The sign-off
command builds it once for each level and runs it with the partition under
test in place (``u_slice0`` to ``u_slice3`` or ``u_batch``), so every level is
judged at the engine's ports. Each level has a configuration at the
requirements' 889 ps and one at the speed grade's 833 ps (``sge_slice_1200``,
``sge_batch_1200`` and ``sge_top_1200``), and the design files of each give
its clock period (0.889 or 0.833 ns). The sign-off command passes that period
to every run as ``+period_ns``, and the bench clocks the engine at the period
that it is given, 889 ps when none is given. The bench counts in cycles, so
its checks and its figures (lines a cycle, latency in cycles) mean the same at
either clock. Only the power window, which it prints in ns
(``window_start_ns`` and ``window_end_ns``), scales with the period.

Checks
------

The bench holds the engine to the Dammam-SGE interface specification with
the order freedom that it grants. Every run applies these checks:

- Each write falls in the area of a batch opened in the current reset epoch,
  no line address is written twice, and none is written after its batch's
  close completion.
- At each close completion the record equals the model's. Each full line of
  the batch is the next full line of some slice, the slices in any order.
  The tail holds each slice's remaining elements together and in order, the
  slices in any order, then zero elements up to the recorded pad.
- Descriptor error and slice error records match the expected ones, in any
  order against close records.
- A stream gets no credit beyond the lines dispatched to it and never holds
  more than 64, and no credit is left unused at the end.
- ``wr_valid``, ``wr_addr``, ``wr_data``, ``cpl_valid`` and ``cpl_data`` hold
  while the sink is not ready.
- From 4 cycles after ``rst_n`` falls until 4 cycles after it rises,
  ``rr_credit``, ``wr_valid``, ``cpl_valid`` and ``dsc_ready`` are low, and
  none of them is unknown once the first reset has acted. A descriptor offered
  as ``rst_n`` rises is taken exactly 5 cycles later.
- No write, completion or credit follows the last expected completion in a
  64-cycle drain.

A run also fails at its case's cycle limit and after 4,000 cycles without a
line, credit, write or completion.

Running the bench
-----------------

Run the bench through the sign-off command, one level and clock at a time,
for example:

.. code-block:: shell

   signoff run signoff/sge_top.toml --only bench
   signoff run signoff/sge_top_1200.toml --only bench
   signoff run signoff/sge_slice.toml --only bench,coverage,mutants

``make bench`` runs the first of these with the lock and design checks. CI
runs the lock, design, bench, mutants and coverage checks of every level at
889 ps, and the lock, design and bench checks of every level at 833 ps. It
keeps mutants and coverage to the 889 ps configurations, to stay short. In
release 1.2 the twelve runs took about 3.3 s of simulation together, 2.8 s of
it in the reuse run, and the build about 15 s. The sign-off command accepts at most twelve runs and
the bench uses all of them, so a new test must go into an existing run's case.

After you change ``model/make_cases.py`` or the model, regenerate the case
files and run the model's self-test with ``make cases``. The self-test fails if
a committed case file differs from the one the generator writes.

Runs
----

A run is named by its plusargs. The ``+seed`` argument changes only the
bench's own random choices (credit delays, ready and send decisions, and
descriptor gaps), not the case.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``test=workload``
     - Sustained throughput with both slots open and four of sixteen
       elements selected in every line, with refills of groups that the
       gathers two steps later read. It must measure 4.0 lines in a cycle,
       and its window gives the activity for power.
   * - ``test=latency``
     - One fully selected line at a time on each slice, through an empty
       engine. The latency must stay within 15 cycles (11 expected).
   * - ``test=uneven``
     - Stream 0 fully selected and the others not at all, with the rate
       recorded. Four dense streams then share the write port, and a stream
       that is owed credits must get one within 64 cycles.
   * - ``test=clustered``
     - Every element of the first 32 lines in each 128 selected, with the
       rate recorded. Then 2,048 gathers of four lines go to the slices in
       turn, one offered in every cycle, with every mask 0 and a batch open
       in each slot. The controller sends each line 57 cycles after its
       credit. All four streams must take a line in every cycle of a second
       window, whose rate is printed as ``short_gather_lines_per_cycle``.
   * - ``test=reuse``
     - Closes while a slice still has most of its lines queued, a slot
       reused at once, a batch reopened in another slot, repeated closes
       with partial lines, and one batch carried past 2\ :sup:`22` elements
       across a reopen, with its record's line count wrapping.
   * - ``test=backpressure``
     - Back-to-back closes under a write port ready 30% of the time, a slice
       FIFO filled behind a stalled port, a full work queue, closes with the
       completion port held, closes whose only line holds 1 to 16 elements,
       and 64 rounds that fill every entry of the staging buffer, each entry
       once at the head.
   * - ``test=errors``
     - Every descriptor error code and their precedence, discarded fills
       and gathers, wrong tags in gathers and fills, and lines without a
       credit, with traffic going on around them. In the last epoch a line
       without a credit arrives one cycle before the first credit pulse of a
       four-line gather on an idle stream, with a wrong tag on slice 1 and
       with the gather's first tag on slice 3, and three cycles before it on
       slice 2. Each must give the line-without-credit record alone, and the
       gather's lines are then sent against their own pulses and written.
       The bench times the line from the same gather sent just before, and
       fails the run if the pulse does not follow the line by the set number
       of cycles.
   * - ``test=refill``
     - Refills of a group that the kept mask word or a running gather
       reads, restarts at tags 0 and 2, and tags that wrap past 1023.
   * - ``test=reset``
     - Resets of 5 and 6 cycles with lines in every pipeline stage, in
       mid-traffic with elements held in every slot, while idle with work
       offered at once, and while completions or writes wait at their ports.
   * - ``test=reset_sweep``
     - 28 resets of 5 to 7 cycles, started 0 to 7 cycles after a descriptor,
       a line or a write and 0 to 3 after a completion, then an epoch that
       must complete.
   * - ``test=random,seed=1``
     - A random mix of every descriptor kind, errors, wrong tags, lines
       without a credit and one reset in mid-traffic, under random
       backpressure.
   * - ``test=random,seed=2``
     - The same case with other credit delays, ready levels and gaps.

Mutant survivors
----------------

The mutants check of the sign-off command (default draw) left the survivors
below before the staging buffer rounds were added to the backpressure run.
Each is answered with the run that now catches it, or with the reason that
no legal input sequence can show it at the engine's ports. The minimum reset
length is the one in the Dammam-SGE interface specification, Reset.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Level
     - Mutant
     - Answer
   * - ``sge_slice``
     - 14 (all): rtl/sge_slice_pack.sv:174: u_pack.pack_valid stuck at 1 in
       'pack_valid && pack_slot == SLOT_BITS'(s)', in the logic of
       u_pack.slot_residual
     - No test. The pack registers load without a valid line only while the
       reset is low, and after four reset cycles they hold a residual of 0,
       which the mutant then writes. It shows only after a reset of 3 cycles
       or less, below the minimum of 5.
   * - ``sge_slice``
     - 25 (all): rtl/sge_slice_output.sv:191: u_output.second_valid stuck at
       1 in 'second_valid || incoming', in the logic of u_output.out_load
     - No test. The output registers reload when a grant takes the last line,
       so ``ol_data``, ``ol_slot``, ``ol_count`` and ``ol_last`` change while
       ``ol_valid`` is low. The specification leaves them free then, and the
       batch unit reads them only with ``ol_valid`` or in a granted cycle.
   * - ``sge_slice``
     - 92 (control): rtl/sge_slice_mask.sv:113:
       u_pack.g_slot[0].u_partial_gate.rst_n stuck at 1 in 'if (!rst_n)
       begin', in the logic of u_mask.kept_valid
     - No test. The kept mask word stays valid across a reset, but every fill
       clears it, so it can only supply masks that have not been filled since
       the reset. The Dammam-SGE interface specification, Descriptors, gives
       those no defined value.
   * - ``sge_batch``
     - 107 (control): rtl/sge_batch_stage.sv:134: u_stage.file_write stuck at
       1 in 'file_write & (write_pointer_q == 6'(entry))', in the logic of
       u_stage.g_side[57].u_side_gate.en
     - Caught by ``test=backpressure``. While the buffer is full the entry at
       the write pointer is the head, and its rewritten slot sends a line to
       the other batch, which fails the close record.
   * - ``sge_top``
     - 8 (all): rtl/sge_slice_pack.sv:88: u_slice1.reset_n stuck at 1 in
       'pack_valid <= 1'b0;', in the logic of u_slice1.u_pack.pack_valid
     - No test. The second reset cycle clears the bit from the stage before
       it, and every register it feeds is in reset too. It shows only after a
       reset of a single cycle.
   * - ``sge_top``
     - 25 (all): rtl/sge_slice_credit.sv:187: u_slice0.u_credit.credit_load
       stuck at 1 as the condition of 'if (credit_load) begin', in the logic
       of u_slice0.u_credit.credit_kind
     - No test. While an item is being credited the kind is read again from
       its own queue entry, which the ``wq_ready`` handshake never lets the
       top overwrite. While no item is being credited the kind is not used.
   * - ``sge_top``
     - 29 (all): rtl/sge_slice_pack.sv:211: u_slice2.u_pack.u_emit_gate.en
       stuck at 1
     - No test. Slice 2's emit registers then load in every cycle, but the
       output stage reads them only while their valid bit is high.
   * - ``sge_top``
     - 31 (all): rtl/sge_slice_output.sv:169: u_slice0.u_output.hold_slot[1]
       stuck at 0 (Yosys's $dff, pin Q, bit 1 of 2)
     - No test. With ``OPEN_BATCHES`` at 2, every line that a slice emits
       belongs to slot 0 or 1, because a gather or close that names slot 2 or
       3 is discarded with error 2. The bit can only be 1 with
       ``OPEN_BATCHES`` at 3.

To repeat one mutant's run, give the level's mutants check its own output
folder and run the ``.cmd`` file beside the mutant's log:

.. code-block:: shell

   signoff run signoff/sge_batch.toml --only bench,mutants --out build/signoff/batch-mutants
   sh build/signoff/batch-mutants/mutants/runs/107.log.cmd

Descriptor error 7
------------------

Error code 7 (slice failed) is tested in the errors and reset runs like every
other code, and their case files come from the case generator with the rest.
Release 1.2 carried the code as a metal-only ECO of the top, and from release
2.0 it is in the RTL.

The model refuses a fill or gather as soon as an earlier line of its slice has
failed, because it takes a descriptor's lines at once. The engine is held to
code 7 only for those taken in or after the cycle in which the slice's first
error record is taken, as the Dammam-SGE interface specification states under
Checks, waits and errors. The case generator therefore puts a barrier (every
record so far received) in front of the first fill or gather on a slice that
has failed since the last barrier. One gather in the errors run is kept before
the record on purpose: slice 3's gather right after its wrong-tag fill. Its
code 7 record may or may not be sent, and the bench passes over it when a
later descriptor error record arrives first. The masks that the gather reads
were filled empty beforehand, so the writes are the same either way, and a
gather that used the failed fill's masks would add elements and fail the close
record. In every run so far the record was not sent, because the engine took
the gather before the fill's line arrived.

Cases
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Code 7 cases
   * - ``test=errors``
     - A wrong tag on every slice (slice 1 in a gather, slice 3 in a fill,
       slices 0 and 2 in gathers whose every line is wrong). Then, on every
       slice, a fill and a gather refused with code 7, a fill tag off its
       group (code 2), a gather to a slot past the last (code 2) and a gather
       to a free slot (code 4). A reset then clears the failures, and the
       closing traffic in slot 0 and the last slot is taken and written.
   * - ``test=reset``
     - A line without a credit on every slice in the third epoch, with a base
       set, open and close that name failed slices and pass, then the same
       refusals as in the errors run. After the next reset the same fills and
       gathers are taken and their elements written.

A change of the code 7 logic shows in these runs. When the bench was run
against hand-made changes of it, the errors run alone caught one that ignores
wrong tags, and the reset, reset_sweep and random runs caught one that
ignores lines without a credit. Each slice's failure bit held at 0, code 7 on
fills only or on gathers only, code 7 on every kind, code 7 for any failed
slice, and code 7 ahead of code 2 or code 4 were each caught by the errors and
reset runs.

Changed case words
~~~~~~~~~~~~~~~~~~

Four runs expect other words than in release 1.1. Every fill or gather on a
failed slice is a code 7 discard now, and barriers are added in front of the
first of them.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What changed
   * - ``test=errors``
     - Slice 1's gather after its wrong tag, and the gathers on slices 1
       and 3 whose every line is wrong, are refused. Slice 3's group 2 is
       filled empty before its wrong-tag fill. The refusals above are added,
       and batch 1 is closed before the reset that precedes the closing
       traffic.
   * - ``test=reset``
     - In the third epoch slice 3's fill and gathers after its line without a
       credit are refused, and in the last epoch slice 0's. The refusals above
       and the epoch after them are added.
   * - ``test=reset_sweep``
     - Slice 2's fill and gather in the last epoch, after its line without a
       credit, are refused.
   * - ``test=random``
     - Fills and gathers now go to a slice that has not failed nine times in
       ten, and the engine is reset once all four slices have failed, because
       only a reset clears a slice error. Without this, code 7 halved the
       gathers taken.

The case generator's own figures for the four runs, in release 1.1 and with
code 7:

.. list-table::
   :header-rows: 1

   * - Run
     - Epochs, 1.1
     - Epochs, code 7
     - Error records, 1.1
     - Error records, code 7
     - Code 7 records
     - Gathers taken, 1.1
     - Gathers taken, code 7
   * - ``test=errors``
     - 1
     - 2
     - 27
     - 51
     - 12
     - 20
     - 16
   * - ``test=reset``
     - 6
     - 7
     - 8
     - 35
     - 13
     - 33
     - 34
   * - ``test=reset_sweep``
     - 29
     - 29
     - 1
     - 3
     - 2
     - 60
     - 59
   * - ``test=random``
     - 2
     - 4
     - 34
     - 79
     - 19
     - 172
     - 195

The code 7 count of the errors run includes the record that may or may not be
sent. The errors run's last epoch, with its three line-without-credit
records, came later and is not counted here. The four gathers that the errors run no longer takes are those on slices
1 and 3 after their wrong tags. The twelve runs still take about 3.3 s of
simulation together. The random run grew most, from 1,577 to
3,419 cycles (seed 1).

With code 7 in the RTL and the bench, the top's mutants check caught 26 of 30
(86.7%), and 20 of 20 in control logic, and coverage reached 100% of the
lines (795) and branches (350), the percentages of release 1.1. These figures
come from release 1.2's sign-off of the same bench (run 117), whose RTL
differs from release 2.0's only in the top's descriptor port stage and its
third queue entry. The figures of release 2.0 are given in its release notes.
No mutant of the default draw falls in the code 7 logic, which is why the
hand-made changes above were run.

Project checks
--------------

Beside the bench, ``make checks`` runs the project's own checks. Among them,
two simulate without cell delays, and three time the engine once at each
period, each into its own folder (``build/checks/flat_833``, ``flat_889`` and
so on).

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Check
     - Periods
     - What it checks
   * - Scan shift
     - not timed
     - A pattern shifted through every chain of every level's final netlist,
       the top's through the partitions' netlists
   * - Four-state reset
     - not timed
     - After a reset of the minimum length, from an unknown state, no
       handshake output or ``scan_out`` of the top is unknown, on the RTL and
       on the synthesized netlists
   * - Flat timing
     - 833 and 889 ps
     - Every mode at SS and FF across the hierarchy, each boundary against
       its budget at that period and its earliest arrival against its
       minimum delay, and the worst setup path of each path class
   * - Clock slew
     - 833 and 889 ps
     - Clock slew on the final layout wherever an SDC limits it
   * - Hold cells against setup
     - 833 and 889 ps
     - No hold cell on a path with less setup slack at SS than the 27 ps
       setup uncertainty

The path classes divide the engine's paths into groups, from the return
streams into the slices to the completion port, each given in
``scripts/flat_path_classes.txt`` by a name and the timer's path options in
flat names. In ``func`` at each corner the listing gives the worst setup path
of every class with its slack, start and end. A class that matches no path
fails the run, so a renamed register cannot drop a class from the listing
unseen, and ``make case-flat-classes`` shows the failure with a class whose
pins no level has.
