Boundary budgets from flat timing
=================================

Flat timing of run 13 (the first functional top) met setup and hold in every
mode at SS and FF, but missed 31 boundary budgets. Flat timing of run 21, after
the budget and layout changes below, missed four.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Run 13 margin (ps)
     - Cause
     - Change
     - Run 21 margin (ps)
   * - Batch ``wr_*`` out
     - -180
     - output buffers 160 um from their pins
     - buffers on the pins (run 14)
     - -28
   * - Slice ``wq_ready`` out
     - -10 to -37
     - captured at a clock-gate enable clocked about 110 ps early
     - capture need 220 ps
     - +11 to +58
   * - Slice ``rr_*`` in, upper slices
     - -40 and -46
     - port buffers drive up to 190 um of M7 alone
     - route estimate +50 ps
     - +23 and +11
   * - Batch ``scan_in``
     - -11
     - hold buffers the top adds on the scan inputs
     - route estimate +15 ps
     - -27
   * - Shift, every port-facing pin
     - -38 to -252
     - partition budget equal to the port's own 3 ns
     - 3 ns plus the top's share
     - met but for the two above

Run 21's two remaining misses both lie outside the batch unit, where the top
used more than the estimate: 101 ps against 72 on the write port, and 152 ps
against 110 on the scan inputs. The batch unit's own sign-off timing had 74 ps
of slack on ``wr_*`` and 214 ps on ``scan_in``, so the write port's route
carries 35 ps and the scan route 50 ps of measured difference (run 22).

.. code-block:: text

   boundary             instance  dir  budget  used SS  margin SS  setup SS
   wr_valid and 2 more  u_batch   out  429     457      -28        40
   scan_in              u_batch   in   436     463      -27        190
   flat_timing: func SS setup: worst slack 40.4 ps, total negative 0.0 ps
   flat_timing: func FF hold: worst slack 8.7 ps, total negative 0.0 ps

Run 27 and after
----------------

With those changes flat timing of run 27 (each level's sign-off parasitics)
met every budget but the return streams to the upper slices, which the top
reached in 198 ps against the 195 ps that the budgets carry: 3 ps over at
``u_slice2`` and 2 ps at ``u_slice3``, with 80 ps of flat setup slack on those
paths. Runs 28 and 29 gave that route 10 ps more. Its misses closed, but the
rebuilt top missed ``wq_ready`` at ``u_slice1`` by 12 ps and the batch unit's
``scan_in`` by 3 ps, so those scripts were not kept.

.. code-block:: text

   run 27  rr_valid and 2 more  u_slice2  in  506  509  -3
   run 29  wq_ready             u_slice1  out 650  662  -12
   run 29  scan_in              u_batch   in  471  474  -3
   run 29  flat_timing: func SS clock: levels' means 449.3 to 462.4 ps apart by 13.1 ps

The cause is the clock balance between the levels. Flat timing puts the top's
own registers 13 to 18 ps after the partitions' mean arrival, and the budgets
allow 10 ps for it. Every boundary with the top on one side then moves by that
much from one top run to the next, and the boundaries with the least margin
(``wq_ready``, ``scan_in``, ``wr_ready`` and the return streams, 7 to 30 ps)
take turns to miss.

Runs 30 to 38
-------------

Two causes were found and fixed (see `the bus runs record
<sge_top_bus_runs.rst>`_). The top's tree aimed at the partitions' views'
clock tree path, 5 to 12 ps above their registers' mean arrival, and now aims
at the mean that each view session records. The sign-off command's extraction
puts up to 24 ps more on the top's M7 runs than the layout flow's, which the
top's own runs do not see, so four routes now carry the measured difference.
Flat timing of run 38 with the sign-off parasitics meets every budget.

