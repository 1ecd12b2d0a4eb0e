Runs
====

Each row is a layout run that decided something, failed ones included. Slack
is the worst setup slack at SS and hold at FF. Figures marked *flow* are the
layout flow's own report with typical-only SRAM views; figures marked
*sign-off* come from the ``signoff`` command's whole run on that layout.
Overflow is global-route overflow in tracks. Area is the die.

.. list-table::
   :header-rows: 1
   :widths: 4 12 22 12 10 8 10 8 14

   * - No.
     - Level
     - Input and change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC, area (um)
   * - 1
     - slice
     - First netlist (22,546 cells, three open batches)
     - GDS
     - +1.4 flow
     - 0
     - +5.4 flow
     - none
     - 0, 138.4 x 115.8
   * - 2
     - slice
     - Netlist with kept registers (27,399 cells, three open batches)
     - GDS
     - -12.7 flow
     - -139
     - not read
     - none
     - 0, 141.8 x 118.5
   * - 3
     - slice
     - Two open batches, ports buffered after placement, ``scan_en``
       budget 383 ps in the flow (record: `Select slice: port buffers and
       the scan enable budget <sge_slice_flow.rst>`_)
     - GDS, SIGNOFF PASS
     - +36.1 sign-off
     - 0
     - +9.4 sign-off
     - 41
     - 0, 141.8 x 118.5
   * - 4
     - batch
     - First netlist at 53% (208.3 x 44.6)
     - global route
     - -7.8 flow (placed)
     - not read
     - not read
     - 123,000
     - none, 204.8 x 45.4
   * - 5
     - batch
     - Input lines merged by slice column, 53%
     - global route
     - not read
     - not read
     - not read
     - 46,000
     - none
   * - 6
     - batch
     - 2 um macro halos, 53% (`attempt 1 <sge_batch_attempt1_halo.rst>`_)
     - global route
     - not read
     - not read
     - not read
     - 40,355
     - none
   * - 7
     - batch
     - A pin channel for each staging file, 53% (`attempt 2
       <sge_batch_attempt2_channels.rst>`_)
     - global route
     - not read
     - not read
     - not read
     - see record
     - none
   * - 8
     - batch
     - M6 straps 10.8 um apart, 53% (`attempt 3
       <sge_batch_attempt3_supply.rst>`_)
     - global route
     - not read
     - not read
     - not read
     - 35,239
     - none
   * - 9
     - batch
     - 49% at the start, the highest that routes
     - GDS, SIGNOFF PASS
     - +1.0 sign-off
     - 0
     - +4.6 sign-off
     - 13,825, no edge short
     - 0, 208.3 x 48.1
   * - 10
     - top
     - Partition views from placement
     - final report
     - -117.5 flow
     - not read
     - not read
     - none
     - not read
   * - 11
     - top
     - Partition views after their clock trees, buses held on M7
     - GDS (no batch GDS)
     - -68.8 flow
     - -640
     - clean flow
     - none
     - 0 router
   * - 12
     - top
     - Routed partition views, own tree balanced against the partitions'
       insertion delay
     - GDS, SIGNOFF FAIL
     - +28.8 sign-off
     - 0
     - -0.8 sign-off
     - none
     - 3,603 DRC markers (M7.W.2, V6.S.1-2-3), 333.9 x 325.4

Run 12 is not functional: the buffers that land the held bus wires at the
partitions' pins leave 1,046 slice inputs undriven, so the final netlist fails
every testbench run and both equivalence checks (see ``signoff/pending``).

The sign-off excerpts of runs 3 and 9 are in ``excerpts/``. The pictures
``sge_slice_layout.png``, ``sge_batch_layout.png`` and
``sge_top_layout.png`` show the layouts of runs 3, 9 and 12.
