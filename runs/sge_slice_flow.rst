Select slice: port buffers and the scan enable budget
=====================================================

The select slice was synthesized from the current RTL (``OPEN_BATCHES`` = 2,
24,801 cells, 7,344 flops) and taken to GDS in one run.

Two faults of the earlier layout were fixed first. Sign-off's electrical check
had failed because ``ol_grant`` reached logic with no port buffer. The flow
buffers the ports in the global placement hook, but timing-driven global
placement then removes every buffer, those at the ports included
(1,101 buffers removed in its log). The partitions now set
``DONT_BUFFER_PORTS = 0``, so that the flow's own step buffers every port
after that removal.

All setup violators of the earlier layout ran from ``scan_en`` into clock-gate
and flop ``SE`` pins. In the flow ``scan_en`` is left free, and its 563 ps
budget counts from the registers' mean clock arrival, while the clock gates
are clocked about 180 ps earlier, near the root of the tree. The flow now gives
``scan_en`` 563 - 180 = 383 ps. Sign-off never times it at the core clock,
because ``func`` holds it at 0 and ``shift`` runs at 10 ns, so the budgets
that sign-off reads are unchanged.

The log of this run shows 559 input buffers inserted by the hook, 1,101
buffers removed by timing-driven placement, and the 559 input buffers inserted
again by the flow's port buffering step.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Earlier layout
     - This run
   * - Utilization
     - 57%
     - 53.5%
   * - Worst setup, flow (ps)
     - -12.7
     - +33.2
   * - Worst setup, sign-off SS (ps)
     - not run
     - +36.1
   * - Worst hold, sign-off FF (ps)
     - not run
     - +9.4
   * - Global route overflow (tracks)
     - not recorded
     - 41, none short
   * - Router violations
     - 0
     - 0
   * - Ports meeting logic unbuffered
     - 1 (``ol_grant``)
     - 0

The utilization fell mainly because the current RTL holds two open batches
and 484 fewer flops. The clock tree spans 263 to 273 ps at the slow corner
(9.6 ps of skew), and the clock slew at the registers is 26 ps at the
typical corner.

The outline is still the one sized from the synthesis with three open batches
(7,828 flops), so the legal placement stands at 50.4%, just under the
floorplan check's lower bound of 50.5%. A second run on an outline sized from
the current synthesis (138.5 x 115.8 um) reached GDS with +29.4 ps of setup,
+8.1 ps of hold and 56.2% utilization in the flow. It was not kept, because
the narrower slice also narrows the batch unit and the die, and the batch unit
missed timing on that outline (see its closure record).
