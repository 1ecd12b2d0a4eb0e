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
