Batch unit sign-off
===================

Four whole runs were made on the batch unit at 49%, in both modes and at
every corner.

The first run, on the layout of closure run 6, failed the static IR drop by
more than twice the limit. Every other check that judged the layout passed,
and the rest failed only on rows of the pending list under which nothing
failed.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 223 s
           fail drop/VDD: 1.8406 % (at most 0.8), 12.9 mV at u_stage.g_lane[4].u_regfile.u_macro (153.922, 32.88)
           fail drop/VSS: 1.7719 % (at most 0.8), 12.4 mV at u_stage.g_lane[6].u_regfile.u_macro (180.652, 32.88)

The second run, on closure run 8 with the denser M5 straps over the macros,
failed only on pending rows. Those rows were removed, and the third run, with
``--record``, passed. The unit was then rebuilt from its scripts once more,
which gave the same DEF and a newly written GDS, and the fourth run, again
with ``--record``, passed on that build with the same figures.

.. code-block:: text

   pass slack setup/func/SS 0.001015 ns (at least 0), ol1_data[37] to u_merge.input_data_q[37]$_DFF_P_/D
   pass slack hold/func/FF 0.004593 ns (at least 0), cp_ready to u_offset.u_table.u_macro/ce_in
   pass clocks slew/func/TT 36.309 ps (at most 60); 0 of 2975 pins over
   pass clocks port_skew/func/SS/clk 0.016364 ns (at most 0.04445); 0 of 1269 port registers over
   pass ir drop/VDD 0.57329 % (at most 0.8), 4.01 mV at u_stage.g_lane[0].u_regfile.u_macro
   SIGNOFF PASS sge_batch: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow corner
     - +1.0 ps
   * - Hold slack, func, fast corner
     - +4.6 ps
   * - Clock slew at the registers, typical corner
     - 36.3 ps (limit 60)
   * - Mean clock arrival, slow, typical and fast corner
     - 277, 197 and 151 ps
   * - Port register skew
     - 16.4 ps (limit 44.5)
   * - Static IR drop
     - 0.57% (limit 0.8%)
   * - Power, workload
     - 87.5 mW, of which 70.6 mW in the nine macros
   * - Utilization
     - 57.0%, on an outline planned at 49%
   * - DRC and router violations
     - 0 and 0

The unit misses its 53% utilization target, which stands on the pending list.
The macros' power comes from their Liberty views plus the 2.0 mW allowance,
so power and IR drop are estimates. The setup and hold margins are thin, and
both worst paths start at ports.
