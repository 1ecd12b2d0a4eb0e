Dammam-SGE design review
========================

The plan was reviewed twice before design work by reviewers who had no part in
it. They worked concrete cases through it and reported the faults they could
show. The table keeps
every fault found, its severity, the fix now in the Dammam-SGE design
specification and the Dammam-SGE interface specification, and the testbench
run or flow run that covers it. Bench runs are named by their ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Batch 5 closes in slot 0 while slice 3 still has 190 of its lines
       queued, and batch 12 opens in slot 0 at once. Lines of both batches
       carry slot 0 and are written to the wrong addresses. Reopening batch 5
       in another slot reads its offset entry before the close has stored it.
     - high
     - A slot is free only once its close completion has been sent, and an
       open or base set of a batch waits until an earlier close of that batch
       has stored its entry. The top holds the descriptor, and the close
       already queued in every slice ends the wait.
     - ``+test=reuse``
   * - R2
     - Three slots close back to back while the next gather's lines arrive
       every cycle. Each close needs a flush line through Pack and a FIFO
       entry, but the credits went to the following lines, so a line is lost
       or a credited stream must stall.
     - high
     - A close is an item in the credit order. The slice grants nothing past
       it until every earlier line has arrived, reserves one FIFO entry, and
       sends the flush line in the cycle after the last line, which no line
       can occupy.
     - ``+test=backpressure``, with east-port backpressure and assertions that no
       line is dropped and no FIFO overflows
   * - R3
     - Reset arrives while slot 1 holds 9 elements and no line for slot 1
       comes during reset, so its clock gate stays off and the residual
       survives into the next batch. At power-up the flops behind the gate
       stay unknown.
     - high
     - The clock-gate wrapper opens the gate while the reset is low.
     - ``+test=reset``, and the four-state simulation in which no control
       output is unknown after reset
   * - R4
     - The engine is reset alone while the controller holds 24 credits. After
       reset the engine grants 64 more, the controller holds 88, and old lines
       are packed into the new gather.
     - high
     - The controller's return streams are reset by ``rst_n`` and hold no
       credits while it is low. A line without a credit is dropped and sets a
       sticky error. The minimum length of ``rst_n`` is derived from the
       synchronizer, the distribution registers and the gate enables.
     - ``+test=reset`` (minimum length, mid-traffic, an access in the first
       cycle after reset), ``+test=reset_sweep`` (each cycle of a transfer), ``+test=errors``
       (line without a credit)
   * - R5
     - Batch 7 collects 40 elements and closes, writing 8 elements and 8 pad
       elements in its third line. On reopen, either the next elements start
       after the pad while the count disagrees, or the padded line is
       rewritten and 8 elements are lost.
     - high
     - A close pads its last line, stores the address of the next whole line,
       and its completion gives the elements, lines and pad.
     - ``+test=reuse``, with repeated reopens after partial closes, checked
       against the reference model
   * - R6
     - A gather with tags 0 to 3 leaves bank word 0 in the kept register. A
       fill rewrites group 0, and the next gather from tag 0 or tag 2 takes
       the old masks.
     - high
     - A fill clears the kept word when it enters the one-line fill buffer,
       and a data line whose group is in the buffer takes its mask from it.
     - ``+test=refill``, restarting at tag 0 and at tag 2
   * - R7
     - All slots are open and "open D" comes before "close A". If the top
       waits, the descriptor stream never moves, and if it drops the open,
       nothing reports it. A fill with a wrong tag, a gather for a closed slot
       and an open of a batch with no base have no report either.
     - medium
     - The top discards a bad descriptor and sends an error completion naming
       it. Slices keep sticky errors. A set bit for each batch, set by a base
       set, guards opens.
     - ``+test=errors``, one case of each kind, with traffic on other slots
       going on
   * - R8
     - Every stream runs 32 fully selected lines and then 96 empty ones, a
       quarter in total. The single-port FIFOs are busy writing and the batch
       unit idles, so the input falls to about 3.4 lines a cycle.
     - medium
     - Reads go before writes when an output register needs a line, an empty
       FIFO is passed through, and the throughput rule is stated per stream
       over every run of 16 lines. The required 64x256 pair moves 512 bits a
       cycle, so clustered selection beyond the rule runs at the FIFO's rate.
     - ``+test=workload`` (``in_lines_per_cycle`` at least 4.0),
       ``+test=clustered`` (rate printed and recorded)
   * - R9
     - ``ol_ready`` leaves a register in the batch unit and enters one in the
       slice, so the loop takes three cycles, and a two-entry skid settles at
       two lines in three cycles.
     - medium
     - The skid became a grant from a register in the batch unit that loads
       the slice's output register directly. With R12, one slice can deliver
       a line every cycle.
     - ``+test=workload``, asserting a grant in every cycle in which a slice
       is eligible, and ``+test=uneven``
   * - R10
     - At 209 x 50 um and 53%, the batch unit has 2,964 um2 for cells, while
       the skids, stored addresses and output register need 7,075 scan flops
       (2,579 um2) on their own.
     - medium
     - Addresses are given as lines leave the staging buffer and the skids
       are gone. The outlines are derived from the flop count at the scan-flop
       area and computed again from the first synthesis.
     - First synthesis of each level, which reports cells, flops and area
   * - R11
     - A slice packs a full line every cycle while its FIFO holds lines.
       Reads go first whenever an output register needs a line, so the full
       holding register can still be waiting for a free SRAM cycle when the
       packer emits the next line, which then has nowhere to go.
     - high
     - When the holding register is full and Pack emits a line, the SRAM
       writes the holding register first and the read waits. Each line in the
       FIFO holds a credit, so a read waits for at most 64 lines.
     - ``+test=uneven``, and ``+test=workload`` with east-port backpressure
   * - R12
     - Stream 0 selects every element and the other streams none. Slice 0
       makes a line every cycle, but with one output register it could hand
       over only one line every two cycles, so four lines in a cycle are
       missed.
     - medium
     - Fixed in part. Each slice has a second output register and shows
       ``ol_more``, so the batch unit can grant one slice in consecutive
       cycles, and a slice whose FIFO is empty delivers a line every cycle.
       The output FIFO stays the required single-port pair of 64x256 SRAMs,
       which passes one line every two cycles once it holds lines. A burst
       that the write port cannot take at once therefore still lowers that
       slice's rate until its FIFO drains. This is a stated limitation.
     - ``+test=uneven``, which prints its rate
   * - R13
     - Batch 4 is opened in slot 0 and again in slot 1 before any close, or
       gets a base set while it is open. Two slots then write the same
       addresses, or the base moves under an open batch.
     - high
     - Both are error 6 (batch open), and the descriptor is discarded.
     - ``+test=errors``
   * - R14
     - A gather is discarded for an error, but the controller still returns
       its lines, which the slice takes as the lines of its next item. Every
       later line of that stream is then out of step.
     - high
     - A discarded fill or gather goes to its slice as a discard item whose
       lines are credited and taken but change nothing.
     - ``+test=errors``
   * - R15
     - One line arrives with a wrong tag and is dropped without using its
       credit. The slice waits for the expected tag, which never comes, and
       the stream hangs.
     - high
     - A credited line counts as arrived whatever its tag. It uses its credit
       and advances the expected tag, and only its contents are dropped. A
       line without a credit changes nothing but its error bit.
     - ``+test=errors``


The reviewers also named points that they could not show as faults. Each is
settled in the specifications:

- The 30-bit element count at wrap-around and a close of a batch that holds no
  element (Dammam-SGE interface specification, Completions and Write port).
- The SRAM read into the prefix sum at the slow corner (Dammam-SGE design
  specification, Memories).
- The top's IR drop, which depends on its feed points (Dammam-SGE design
  specification, Layers, power and IR drop).
- The share of each boundary budget that the top's clock branches and their
  5% OCV take (Dammam-SGE design specification, Timing budgets).
- The longest credit-to-line delay of the controller that 64 credits can cover
  (Dammam-SGE design specification, Credits).

Late change of release 1.2
--------------------------

The plan of the late change (descriptor error 7 as a metal-only ECO on a base
with spare cells) was reviewed in the same way before the work began, by one
reader who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The partitions' sign-off runs read the top's RTL and testbench as bench
       files. Signing off only the ECO'd top on the patched copy fails its
       levels check, because the partitions' passing runs were made on the
       unpatched files.
     - high
     - The slice and the batch unit are signed off again on the patched copy,
       with their layouts unchanged, before the ECO'd top.
     - The ECO's sign-off of all three levels (``make eco-signoff``)
   * - E2
     - A gather sent right after a fill with a wrong tag always sees the slice
       error in the reference model, which takes a descriptor's lines at once,
       while in the RTL it depends on queueing and credits.
     - medium
     - The rule is stated at the ports: a fill or gather taken in or after
       the cycle in which the slice's first kind 9 record is taken is refused
       with code 7, and one taken before it may be refused or not. The cases
       send follow-ups after the record or accept either outcome.
     - Patched ``+test=errors`` and ``+test=reset``
   * - E3
     - Re-implementing the changed registers' fan-in cones takes most of the
       decoder, since the error flag feeds the accept logic and through it the
       queue pointers, the ready, the clock-gate enables and the work-queue
       pushes. That is far more than 1% of spare cells, and sweeping the dead
       gates would count as removed cells.
     - high
     - The patch builds only the difference: the new term is ORed into the
       error flag and the code bits, whose loads move to the new nets, and
       gates left without loads stay in place.
     - The ECO's frozen check and its goals of no added, moved, removed or
       resized cell
   * - E4
     - Padding the lower slices' early return-stream bits in the top adds on
       the order of a thousand hold cells.
     - medium
     - The slice's minimum input delay on ``rr_*`` comes from the earliest
       flat arrival over the four positions, without hold cells, less a
       margin, so that the slice's own layout meets it.
     - Flat timing's minimum-delay check
   * - E5
     - The top's testbench already has the twelve runs that sign-off allows,
       so a new run for code 7 fails the design check.
     - medium
     - The cases go into the existing errors and reset runs, within their
       40 s.
     - The ECO's design and bench checks in CI (``make eco-bench``)

Speed grade of release 2.0
--------------------------

The plan of the speed grade (833 ps on the same die, descriptor error 7 folded
into the RTL, and one layout signed off at 833 and at 889 ps) was reviewed in
the same way before the work began, by one reader who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At 833 ps every top path needs 56 ps more, the port paths too, since
       the external delays stay in ps. A 50 ps setup margin at 889 ps already
       stopped the top in global routing, the die has 5.3 um2 to spare, and
       freeing M7 by moving the supply stacks raised the top's IR drop to
       2.68%. A plan that puts RTL changes last stalls in global routing.
     - high
     - Measure every level at 833 ps first and split the failing paths by
       class. Cut logic depth in the RTL where it is depth and not wire.
     - The measurement at 833 ps (runs 118 to 121) and the top's global
       route before each detailed route
   * - S2
     - Keeping the 889 ps budget set while the tree estimates and minimum
       delays change for 833 ps leaves one layout with two sets of minimum
       delays that disagree. The budget check then fails on the stale set,
       and ``wr_ready`` at 0 in the old set cannot close its row.
     - high
     - The period is the budget script's only parameter. One set of tree
       estimates and minimum delays, from the new layout's flat arrivals,
       gives both sets, and the budget check checks both.
     - The budget check, and flat timing at both periods
   * - S3
     - The testbench runs at the period that it is given (889 ps unless told),
       the top's setting holds the partitions at release 1.1's power, and a
       top's ``levels`` check finds the partitions' runs by macro name. The
       speed grade's power, IR drop and levels verdict would then be the
       889 ps ones.
     - high
     - The speed grade's design files pass 833 ps to every run within the
       twelve-run limit. Each top setting takes the partitions' power from
       that clock's runs, which a check compares, and its ``levels`` check
       reads that clock's partition runs.
     - The speed grade's whole sign-off runs, and the partition power check
   * - S4
     - The early-to-late range within a level is mostly the derates and the
       Liberty pin-capacitance ranges on the unshared insertion, so 60 ps at
       350 ps of insertion cannot be met, and timing credits the shared part
       back.
     - medium
     - Aim at the insertion, the late-arrival skew in each level and the
       levels' means, and only record the early-to-late range.
     - Flat timing's clock listing
   * - S5
     - CI's ECO bench check, ``make signoff``'s ECO and the hand-off's sources
       all read the error 7 patch and the ECO'd top. Removing the patch from
       main breaks CI and the hand-off and leaves the ECO'd top's setting and
       pending row behind.
     - high
     - Retire them with the patch, take the hand-off's top from the base
       layout and each clock's sign-off, and keep the ECO stage and its guide.
     - CI in a clean clone and ``make handoff`` of the release build

Clock balance and hold recovery of release 2.1
----------------------------------------------

The plan of release 2.1 (the partitions' trees balanced through their clock
gates, the top's branches built alike, the flow's parasitics fitted to
sign-off's and fewer hold cells, on the same RTL, die and budgets) was reviewed
in the same way before the work began, by one reader who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Re-deriving the minimum delays from layouts that were repaired to
       2.0's minimums goes in a circle. ``u_slice1``'s ``scan_in`` arrives at
       FF 8 ps above its 53 ps minimum, and 2.0's last clock change moved such
       arrivals by up to 25 ps. A lowered minimum would sign the slice off
       against an SDC that it was never repaired to.
     - high
     - 2.0's budgets, clock estimates and minimum delays stay the contract,
       and flat timing checks the new arrivals against them. A minimum changes
       only with a new layout of that partition, at most once.
     - Flat timing's minimum-delay check at 833 and 889 ps
   * - H2
     - A hold margin set to the gap that remains after the fit, measured on
       2.0's layouts, leaves FF hold exposed once 2.1 changes the nets that
       the fit describes. After the same step in 1.1 the gaps grew (batch unit
       7.3 to 13.8 ps, top 4.8 to 8.7 ps), and the slice keeps only +1.0 ps
       at FF.
     - high
     - Margin = remaining gap plus the largest growth of that gap seen from
       one layout to the next, at least 6 ps, confirmed on the new layout at
       SS and FF, in both modes, over every endpoint inside the margin.
     - The hold correlation on 2.0's layouts and again on 2.1's
   * - H3
     - Building only the five partition branches alike leaves the top's own
       registers, which set every die-port budget and the return streams'
       minimum, on delay buffers with no long wire. ``u_slice1``'s wire-heavy
       branch swung 25 ps against the top from SS to FF, and at a third of FF
       weight the top ran 33 ps early and hold failed.
     - high
     - The top's own registers are fed through a branch built like the
       others, and the 10 ps aim spans all six levels at SS and at FF.
     - Flat timing's clock listing at SS and FF
   * - H4
     - At their -27 ps minimum the return-stream inputs need about 47 ps plus
       the margin at FF, more than the largest hold cell gives, so about two
       cells a bit (about 4,200 in the engine) at any margin. 6,024, release
       1.1's count, was taken while that boundary was still open.
     - medium
     - Hold cells are judged by class: at most 6,480 in all, the class outside
       the return streams below 2.0's, and no hold cell on a path under 27 ps
       of setup slack at either clock.
     - ``make cell-counts`` by class and the hold-cell check at 833 and
       889 ps
   * - H5
     - Both top settings hold the partitions at 2.0's power, and the partition
       power check allows 0.5 mW, about what a new partition layout moves.
       Sign-off reports no clock-network figure that the plan can compare
       with 2.0's.
     - medium
     - Each top setting takes the partitions' figures from 2.1's partition
       runs at its own clock. The clock network's power comes from the
       project's grouping of sign-off's instance power, measured on 2.0's
       layouts at both clocks first. That grouping equals the clock figure
       that sign-off's report does carry.
     - The partition power check, and ``make clock-power`` at both clocks
