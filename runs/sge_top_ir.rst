Top: static IR drop at the batch unit
=====================================

Run 13 passed every layout and timing check of the top but its static IR drop,
8.1% on VDD and 9.6% on VSS against the top's share of 2.2%. Both worst points
lay at the batch unit:

.. code-block:: text

   u_batch,VDD,M1,221.6700,292.9530,0.643445
   Worstcase IR drop: 5.65e-02 V
   Percentage drop  : 8.08 %
   Maximum current    : 1.34e-02 A

Diagnosis
---------

Three causes stood out in the sign-off's voltage and current files.

1. The top counted each partition at the power of its own whole run, which
   takes the SRAMs at their Liberty figures (8.2 mW for each staging file and
   5.2 mW for the offset table in the workload). The requirements fix 2.0 mW
   for each SRAM in the IR analysis. With it the batch unit draws 34.9 mW in
   place of 87.5 mW, and a slice 22.7 mW in place of 32.2 mW.
2. The analysis draws a partition's current at one point of each M6 pin row,
   the middle of the partition (x = 221.67 um for the batch unit). From there
   each row's 5 to 19 mA ran 2.5 um along the 0.288 um pin (3.3 ohm) to the
   nearest VDD stack, and 36 mV of the 57 mV fell on that stretch.
3. The VSS bumps of the assumed grid lay 22 and 28 um to either side of that
   point, so the VSS current crossed the batch unit on the M8 straps (14 mA in
   one strap segment).

Trials
------

Each trial rebuilt the top's grid on the floorplan of run 13 and ran the same
solver as the sign-off, with the sign-off's layer resistances, the partitions
at the powers of cause 1 and nothing else drawing current. The baseline
matches the sign-off's figures for that power on the routed top (3.23% and
3.82%) within 0.12%.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid over the batch unit
     - Bumps
     - VDD drop
     - VSS drop
   * - base
     - run 13
     - each rail on a 50 um grid, VDD from (25, 25), VSS from (50, 50)
     - 3.35%
     - 3.83%
   * - 1
     - one narrow pair 0.6 um either side of the middle
     - as base
     - 2.99%
     - 3.82%
   * - 2a
     - as 1
     - columns 50 um apart at x = 25 um, VDD and VSS alternating every 25 um
     - 2.99%
     - 2.30%
   * - 2b
     - as 1
     - columns through the middle, a VDD bump 12.5 um below and a VSS bump
       12.5 um above it
     - 2.37%
     - 2.32%
   * - 3
     - five narrow pairs 2.4 um apart on the middle
     - as base
     - 2.38%
     - 3.61%
   * - 3b
     - as 3
     - as 2b
     - 1.97%
     - 1.92%
   * - 4
     - seven narrow pairs
     - as 2b
     - 1.93%
     - 1.86%
   * - 5
     - five pairs, stacks at a 0.078 um cut pitch
     - as 2b
     - 1.82%
     - 1.81%

Fix
---

The top now takes trial 4. The grid script centres a run of seven narrow M9
pairs on the batch unit (``SUPPLY_CENTRE_INSTANCE``), the bump map that the
specification assumes puts a column of alternating VDD and VSS bumps through
the batch unit's middle, and the top's sign-off configuration counts each
partition at its own run's power with every SRAM at 2.0 mW. Trial 5 was not
taken, since the stacks keep the deck's V7 and V8 spacing only at the 0.114 um
pitch. A wider M8 over the partitions (2.0 um) left a slice's VDD pin without
a stack and was dropped.

The run's straps cross the slices below the batch unit too, and their stacks
there took the M7 tracks of the return stream to ``u_slice3``: the first top
with the run failed global routing with 1,796 tracks of M7 overflow at
(224.6, 17.1) um. The post-grid step now takes out the run's stacks outside
the batch unit (1,292 vias), and the same solver read 2.02% on VDD and 1.87% on
VSS on the routed top that followed, run 23.

The sign-off of run 27 passed the check with the same figures:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 453 s
         note: static, with ideal supplies: VDD at the 432 points of power.sources;
               VSS at the 418 points of power.sources
   ir_drop_pct=2.018 ir_drop_mv=14.125

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
   * - 13, partitions at their Liberty SRAM power
     - 8.08%
     - 9.56%
   * - 27, sign-off
     - 2.02%
     - 1.87%

The margin under 2.2% is about 0.25% on each rail, so the figure depends on
the bump map. The specification and the integration notes state the map, and
the chip team must confirm it.
