Select slice sign-off
=====================

Two whole runs were made on the routed slice (53.5%, 31,214 placed cells),
in both modes and at every corner.

The first run failed only on rows of the pending list under which nothing
failed any more: coverage, mutants, gate simulation, equivalence, RTL match,
power, IR drop, DRC, LVS and the slice's electrical row. Every check that
judged the layout passed.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 97 s
           fail pending/*: nothing fails under the pending row sge_slice:electrical: remove the row
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sge_slice: run once with --record, and commit it
   SIGNOFF FAIL sge_slice (not signed off): 17 passed; failed: coverage, mutants, gatesim, equiv, rtl,
     power, ir, drc, lvs, electrical; open: record

The rows were narrowed to the top, and the second run, with ``--record``,
wrote the slice's figures to ``runs/signoff.csv``.

.. code-block:: text

   pass slack setup/func/SS 0.036083 ns (at least 0), ol_grant to u_output.u_hold_gate.u_icg/ENA
   pass slack hold/func/FF 0.009413 ns (at least 0), u_mask.mask_data[290]$_DFF_P_/QN to u_prefix.prefix_data[171]$_DFF_P_/SI
   pass clocks slew/func/TT 26.226 ps (at most 60); 0 of 7344 pins over
   pass clocks port_skew/func/SS/clk 0.0096959 ns (at most 0.04445); 0 of 1091 port registers over
   pass ir drop/VDD 0.33986 % (at most 0.8), 2.38 mV
   pass electrical port_buffers 0 ports meet logic with no buffer or pad between
   SIGNOFF PASS sge_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow corner
     - +36.1 ps
   * - Hold slack, func, fast corner
     - +9.4 ps
   * - Clock slew at the registers, typical corner
     - 26.2 ps (limit 60)
   * - Mean clock arrival, slow, typical and fast corner
     - 238, 168 and 128 ps
   * - Port register skew
     - 9.7 ps (limit 44.5)
   * - Static IR drop
     - 0.36% on VSS, 0.34% on VDD (limit 0.8%)
   * - Power, workload
     - 32.2 mW
   * - Utilization
     - 53.5%
   * - DRC and router violations
     - 0 and 0

The IR drop and power rest on the SRAMs' typical-only views and the 2.0 mW
allowance for each, so they are estimates. The project's own floorplan check
still fails on the slice (see the pending list), because its legal placement
stands at 50.4% against a lower bound of 50.5%.
