Batch unit at the frozen outline
================================

The outlines were computed again from the synthesis with two open batches
(runs 15 and 16). The slice shrank to 138.5 x 115.8 um, and the batch unit,
which spans the slice columns, to 204.9 um wide at the same 48.1 um height.
The batch unit then missed setup, and four runs closed it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst path
     - Flow WNS (ps)
     - Flow TNS (ps)
   * - 16
     - narrower outline
     - ``cp_ready`` to the offset table's ``wd_in``, through three hold buffers
     - -31.3
     - -621
   * - 17
     - ``cp_ready`` budget 382 ps in place of 476
     - ``ol1_data`` through the 4:1 input mux
     - -20.4
     - -121
   * - 18
     - setup repair margin 30 ps in place of 10
     - ``wr_ready`` to a staging side entry's clock-gate enable
     - -8.7
     - -10
   * - 19
     - staging-file writes no longer wait for ``wr_ready`` (RTL)
     - ``ol3_valid`` through the input mux
     - +6.4
     - 0
   * - 20
     - input mux budget 454 ps in place of 480
     - ``ol1_data`` through the input mux
     - +8.3
     - 0

Run 16's worst path:

.. code-block:: text

   Startpoint: cp_ready (input port clocked by clk)
   Endpoint: u_offset.u_table.u_macro
     hold15491/Y (BUFx2_ASAP7_75t_R)      873.25
     hold14707/Y (BUFx2_ASAP7_75t_R)      958.08
     hold14708/Y (BUFx4_ASAP7_75t_R)      998.30
     hold14709/Y (BUFx4_ASAP7_75t_R)     1039.34
     u_offset.u_table.u_macro/wd_in[27]  1088.02
   worst slack max -31.28

The offset table's pins need about 50 ps of hold at every corner, and
``cp_ready`` reached them through the hold buffers with only the 110 ps that
the budgets gave a capture after logic. Flat timing of run 13 showed the top
driving ``cp_ready`` 250 ps inside its budget, so the budget now gives the
SRAM capture 300 ps.

Run 18's worst path ran from ``wr_ready`` through the bypass decision to the
enables of the 64 side-entry clock gates, which are clocked about 130 ps ahead
of the registers. The RTL now writes every merged line into the staging files
and its side entry, and a line that passes an empty buffer lands in a free
entry that the pointers skip (``rtl/sge_batch_stage.sv``). The testbench
passes all twelve runs on it.

The input mux paths take a 4:1 mux of lines that enter the south edge up to
100 um apart, and the slice's ``ol_*`` outputs had 118 ps of slack at its own
sign-off, so the mux's capture budget rose from 150 to 200 ps.

Sign-off's timing of run 20 read +17.5 ps setup and +8.1 ps hold. Not checked
here: the whole sign-off of run 20, which the later budget change of run 22
replaced.
