Runs
====

Each row is a layout run that decided something, failed ones included. Slack
is the worst setup slack at SS and hold at FF. Figures marked *flow* are the
layout flow's own report with typical-only SRAM views; figures marked
*sign-off* come from the ``signoff`` command's whole run on that layout.
Overflow is what global routing leaves beyond the free tracks, in tracks or
gcell edges. Edges over the router's derated capacity that still have free
tracks are not counted. Area is the die.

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
   * - 13
     - top
     - Bus landing buffers driving the partitions' pins, functional netlist
     - GDS, SIGNOFF OPEN
     - +42.6 sign-off
     - 0
     - +8.3 sign-off
     - none
     - 0, 333.9 x 325.4; IR 8.1% VDD, 9.6% VSS (`record <sge_top_ir.rst>`__)
   * - 14
     - batch
     - Output buffers on their pins, 208.3 um wide
     - GDS
     - +9.6 flow
     - 0
     - not read
     - 12,253
     - 0, 208.3 x 48.1
   * - 15
     - slice
     - Outline from the two-open-batch synthesis, budgets from run 13's flat
       timing
     - GDS, SIGNOFF PASS
     - +26.3 sign-off
     - 0
     - +6.0 sign-off
     - none
     - 0, 138.5 x 115.8
   * - 16
     - batch
     - Narrower outline (204.9 um)
     - GDS
     - -31.3 flow
     - -621
     - not read
     - not read
     - 0, 204.9 x 48.1
   * - 17
     - batch
     - ``cp_ready`` captured at the offset table with 300 ps
     - GDS
     - -20.4 flow
     - -121
     - not read
     - not read
     - 0
   * - 18
     - batch
     - Setup repair margin 30 ps
     - GDS
     - -8.7 flow
     - -10
     - not read
     - not read
     - 0
   * - 19
     - batch
     - RTL: staging-file writes without ``wr_ready``
     - GDS
     - +6.4 flow
     - 0
     - not read
     - not read
     - 0
   * - 20
     - slice, batch
     - Input mux budget 200 ps
     - GDS, slice SIGNOFF PASS
     - slice +20.1 sign-off, batch +8.3 flow (+17.5 sign-off timing)
     - 0
     - slice +8.7, batch +8.1 sign-off
     - none
     - 0, 138.5 x 115.8 and 204.9 x 48.1
   * - 21
     - top
     - Run of M9 pairs on the batch unit, runs 20's partitions
     - GDS
     - +30.6 flow, +40.4 flat
     - 0
     - +8.7 flat
     - none
     - 0 router, 327.2 x 320.1; IR 2.01% VDD, 1.86% VSS (own trial)
   * - 22
     - batch
     - Write port and scan budgets from run 21's flat timing
     - GDS, SIGNOFF PASS
     - +5.6 sign-off
     - 0
     - +17.2 sign-off
     - none
     - 0, 204.9 x 48.1
   * - 23
     - top
     - Run 21 with the run's stacks only over the batch unit, run 22's batch
       unit
     - GDS
     - +32.3 flow, +40.4 flat
     - 0
     - +8.7 flat
     - none
     - 0 router; ``wq_ready`` 18 ps over its budget flat
   * - 24
     - slice
     - ``wq_ready`` output delay 650 ps
     - GDS, SIGNOFF PASS
     - +36.2 sign-off
     - 0
     - +3.7 sign-off
     - none
     - 0, 138.5 x 115.8
   * - 25
     - top
     - Runs 24 and 22
     - GDS, sign-off stopped at DRC
     - +27.2 flow, +40.0 flat
     - 0
     - +4.1 flat
     - none
     - IR 2.02% VDD, 1.87% VSS; slew 392 ps at ``u_batch/ol3_count[3]``
       against 229 ps
   * - 26
     - slice
     - Output buffers on their pins (rejected)
     - detailed route
     - not read
     - not read
     - not read
     - none
     - 294 router violations under the output pins, over the FIFO
   * - 27
     - top
     - A landing cell beside the load pin of each line between facing
       partitions
     - GDS, SIGNOFF PASS
     - +37.6 sign-off, +44.3 flat
     - 0
     - +10.5 sign-off, +8.9 flat
     - none
     - 0 on 218 of 1,089 windows, 327.2 x 320.1; IR 2.02% VDD, 1.87% VSS
   * - 28
     - slice
     - Return-stream budget 516 ps (rejected with run 29)
     - GDS, SIGNOFF PASS
     - +32.4 sign-off
     - 0
     - +3.5 sign-off
     - none
     - 0, 138.5 x 115.8
   * - 29
     - top
     - Runs 28 and 22 (rejected)
     - GDS, SIGNOFF PASS
     - +29.9 sign-off, +32.1 flat
     - 0
     - +14.3 sign-off, +8.9 flat
     - none
     - flat budget misses: ``u_slice1`` ``wq_ready`` -12 ps, ``u_batch``
       ``scan_in`` -3 ps
   * - 30
     - slice
     - First clean ``make signoff`` (commit 65a7e84)
     - GDS, SIGNOFF PASS
     - +33.8 sign-off
     - 0
     - +5.5 sign-off
     - none
     - 0 on 36 of 168 windows, 138.5 x 115.8; IR 0.40%
   * - 31
     - batch
     - As run 30
     - GDS, SIGNOFF PASS
     - +10.6 sign-off
     - 0
     - +17.0 sign-off
     - none
     - 0 on 36 of 105 windows, 204.9 x 48.1; IR 0.58%
   * - 32
     - top
     - As run 30, the tree aimed at the partitions' recorded mean insertion
     - GDS, SIGNOFF PASS
     - +42.7 sign-off, +36.9 flat
     - 0
     - +8.2 sign-off, +8.9 flat
     - 1 edge
     - flat budget misses: ``u_slice3`` ``rr_*`` -10 ps, ``u_slice2``
       ``rr_*`` -1 ps
   * - 33
     - slice
     - Budgets with the measured route shares (commit dc9b98e)
     - GDS, SIGNOFF PASS
     - +40.6 sign-off
     - 0
     - +7.6 sign-off
     - none
     - 0 on 36 of 168 windows, 138.5 x 115.8; IR 0.37%
   * - 34
     - batch
     - As run 33
     - GDS, SIGNOFF PASS
     - +20.9 sign-off
     - 0
     - +18.1 sign-off
     - none
     - 0 on 36 of 105 windows, 204.9 x 48.1; IR 0.66%
   * - 35
     - top
     - Runs 33 and 34, grid of run 32 (trial)
     - global route
     - not read
     - not read
     - not read
     - 3,342 (failed)
     - on ``rr2_data`` and ``rr3_data`` at the M9 straps
   * - 36
     - top
     - No stacked vias in the bus runs (trial)
     - GDS
     - +50.0 sign-off timing only
     - 0
     - +12.0 sign-off timing only
     - none
     - IR 2.68% VDD, 2.64% VSS (over 2.2%)
   * - 37
     - top
     - Narrow stacks under the wide straps in the bus runs (trial)
     - global route
     - not read
     - not read
     - not read
     - 3,342 (failed)
     - same overflow as run 35
   * - 38
     - top
     - Wide straps' stacks out of the bus runs (commit dc9b98e)
     - GDS, SIGNOFF PASS
     - +24.0 sign-off, +22.4 flat
     - 0
     - +11.9 sign-off, +9.9 flat
     - 2 edges
     - 0 on 218 of 1,089 windows, 327.2 x 320.1; IR 2.02% VDD, 1.87% VSS;
       every flat budget met
   * - 53
     - batch
     - Run 39's 53% floorplan again, nets across the staging files counted by class (`record <sge_batch_cut_count.rst>`__)
     - global route (failed, as run 39)
     - -22.3 flow (placed)
     - -59
     - not read
     - 41,817 tracks, 9,549 edges
     - none, 204.9 x 44.6
   * - 54
     - batch
     - 53%, merge output and write registers held in regions along the data flow (`record <sge_batch_attempt5_regions.rst>`__)
     - global route (failed)
     - -80.2 flow (placed)
     - -177
     - not read
     - 44,505 tracks, 1,554 edges
     - none, 204.9 x 44.6
   * - 55
     - batch
     - 53% on a narrower outline at the released height, east column's pins 15.5 um west (`record <sge_batch_attempt6_narrow.rst>`__)
     - detailed route (stopped with 1,476 violations)
     - -1.3 flow (placed)
     - -1
     - not read
     - 20,382 tracks, 35 edges, none after repair
     - 1,476 (router), 189.3 x 48.1
   * - 56
     - batch
     - As run 55 with four changes one at a time: density limits, a lower density target, the merge output register held, both register groups held
     - global route (failed in each)
     - -2.1 to -97.3 flow (placed)
     - not read
     - not read
     - 117 to 3,352 edges short at the end
     - none, 189.3 x 48.1
   * - 57
     - batch
     - As run 55 without hold repair, a probe of the hold buffers' share (no usable layout)
     - detailed route (stopped with 1,880 violations)
     - not read
     - not read
     - not repaired
     - none short at the end of global routing
     - 1,880 (router), 189.3 x 48.1
   * - 58
     - slice
     - ``make signoff`` of commit 1e125a3, with the options of runs 54 to 57 off
     - GDS, SIGNOFF PASS
     - +40.6 sign-off
     - 0
     - +7.6 sign-off
     - none
     - 0 on 36 of 168 windows, 138.5 x 115.8; IR 0.37%
   * - 59
     - batch
     - As run 58
     - GDS, SIGNOFF OPEN on the outline goal (9,846 um2 against 9,130)
     - +20.9 sign-off
     - 0
     - +18.1 sign-off
     - none
     - 0 on 36 of 105 windows, 204.9 x 48.1; IR 0.66%
   * - 60
     - top
     - As run 58
     - GDS, SIGNOFF OPEN on levels (the batch unit's run is OPEN)
     - +24.0 sign-off, +22.4 flat
     - 0
     - +11.9 sign-off, +9.9 flat
     - 2 edges
     - 0 on 218 of 1,089 windows, 327.2 x 320.1; IR 2.02% VDD, 1.87% VSS;
       every flat budget met
   * - 39
     - batch
     - Frozen netlist at 53% (`record <sge_batch_frozen_53.rst>`__)
     - global route
     - -22.3 flow (placed)
     - -59
     - not read
     - 41,817 (failed)
     - none, 204.9 x 44.6
   * - 40
     - slice
     - ``make signoff`` of commit c0817a1: final GDS without dates, longer
       backpressure run
     - GDS, SIGNOFF PASS
     - +40.6 sign-off
     - 0
     - +7.6 sign-off
     - none
     - 0 on 36 of 168 windows, 138.5 x 115.8; IR 0.37%
   * - 41
     - batch
     - As run 40
     - GDS, SIGNOFF PASS
     - +20.9 sign-off
     - 0
     - +18.1 sign-off
     - none
     - 0 on 36 of 105 windows, 204.9 x 48.1; IR 0.66%
   * - 42
     - top
     - As run 40
     - GDS, SIGNOFF PASS
     - +24.0 sign-off, +22.4 flat
     - 0
     - +11.9 sign-off, +9.9 flat
     - 2 edges
     - 0 on 218 of 1,089 windows, 327.2 x 320.1; IR 2.02% VDD, 1.87% VSS;
       every flat budget met
   * - 43
     - batch
     - Frozen netlist at 53%, staging files turned in two rows of four (`record <sge_batch_attempt4_turned.rst>`__)
     - global route (pin access failed for 784 file pins)
     - -17.3 flow (placed)
     - -33
     - not read
     - not reached (20,235 tracks, 13 edges by hand without pin access)
     - none, 204.9 x 44.6
   * - 44
     - slice
     - ``make signoff`` of commit e638f4a, with the locked outline goals
     - GDS, SIGNOFF PASS
     - +40.6 sign-off
     - 0
     - +7.6 sign-off
     - none
     - 0 on 36 of 168 windows, 138.5 x 115.8; IR 0.37%
   * - 45
     - batch
     - As run 44
     - GDS, SIGNOFF OPEN on the outline goal (9,846 um2 against 9,130)
     - +20.9 sign-off
     - 0
     - +18.1 sign-off
     - none
     - 0 on 36 of 105 windows, 204.9 x 48.1; IR 0.66%
   * - 46
     - top
     - As run 44
     - GDS, SIGNOFF OPEN on levels (the batch unit's run is OPEN)
     - +24.0 sign-off, +22.4 flat
     - 0
     - +11.9 sign-off, +9.9 flat
     - 2 edges
     - 0 on 218 of 1,089 windows, 327.2 x 320.1; IR 2.02% VDD, 1.87% VSS;
       every flat budget met
   * - 47
     - slice
     - ``make signoff`` of commit 7ca79f3, the release 1.0 build (`record <release_1.0.rst>`__)
     - GDS, SIGNOFF PASS
     - +40.6 sign-off
     - 0
     - +7.6 sign-off
     - none
     - 0 on 36 of 168 windows, 138.5 x 115.8; IR 0.37%
   * - 48
     - batch
     - As run 47
     - GDS, SIGNOFF OPEN on the outline goal (9,846 um2 against 9,130)
     - +20.9 sign-off
     - 0
     - +18.1 sign-off
     - none
     - 0 on 36 of 105 windows, 204.9 x 48.1; IR 0.66%
   * - 49
     - top
     - As run 47
     - GDS, SIGNOFF OPEN on levels (the batch unit's run is OPEN)
     - +24.0 sign-off, +22.4 flat
     - 0
     - +11.9 sign-off, +9.9 flat
     - 2 edges
     - 0 on 218 of 1,089 windows, 327.2 x 320.1; IR 2.02% VDD, 1.87% VSS;
       every flat budget met
   * - 61
     - every level
     - Hold measurement: the clock tree and global route stages of runs 47 to 49 again, to just before their repair (`record <hold_measurement.rst>`__); 4,420, 2,566, 340 and 797, 1,217, 1,712 hold buffers, as the release
     - tree and global route, not kept
     - as runs 47 to 49
     - 0
     - flow above sign-off at FF by up to 2.0, 3.1, 2.6 ps on the final layouts, 10.9, 8.1, 10.4 after global routing
     - as runs 47 to 49
     - not read, as runs 47 to 49
   * - 62
     - every level
     - Hold repair in a pass of its own with the kit's hold cells HB1xp67 to HB4xp67 (`record <hold_recovery.rst>`__); hold cells 3,909, 2,878, 1,509
     - GDS; the top first stopped at fill on an overlap after its clock retuning
     - slice +39.5, batch +30.0 sign-off; top +23.1 flow
     - 0
     - slice +4.6, batch +18.5 sign-off
     - not read
     - not read, as runs 47 to 49
   * - 63
     - slice, batch
     - As run 62, hold repair pads only ends that miss the margin and aims at it; hold cells 2,981, 2,340
     - GDS
     - slice +43.2, batch +21.6 flow
     - 0
     - not read
     - not read
     - not read, as runs 47 to 49
   * - 64
     - slice, batch
     - As run 63, both repair passes on extraction-rule estimates, hold margins 9 and 11 ps; setup lost: the rules kept for the hold pass alone
     - GDS
     - slice +29.9 sign-off
     - 0
     - slice +6.2 sign-off
     - not read
     - not read, as runs 47 to 49
   * - 65
     - slice, batch
     - Extraction-rule estimates for the hold pass alone; a 77 ps hold cell on the slice's worst path, from ``wq_valid``
     - GDS, top stopped
     - slice +14.9 flow
     - 0
     - not read
     - not read
     - not read, as runs 47 to 49
   * - 66
     - every level
     - Hold repair keeps 27 ps of setup slack; hold cells 2,722, 1,120, 207 (engine 12,215)
     - GDS; slack of sign-off
     - slice +37.4, batch +37.0, top +29.2 sign-off
     - 0
     - slice +5.8, batch +4.4, top -0.4 sign-off
     - not read
     - not read, as runs 47 to 49
   * - 67
     - every level
     - Minimum input delays of the partitions; the top retunes its branches before its hold repair; hold cells 2,678, 548, 177 (engine 11,437)
     - GDS; slack of sign-off
     - slice +32.8, batch +2.3, top +31.2 sign-off
     - 0
     - slice +5.7, batch +5.4, top +5.8 sign-off
     - not read
     - not read, as runs 47 to 49
   * - 68
     - every level
     - The batch unit's minimums back at 0, the slice's hold repair keeps 36 ps; hold cells 2,702, 1,120, 178 (engine 12,106)
     - GDS; slack of sign-off, flat timing
     - slice +38.9, batch +37.0, top +52.3 sign-off, +38.4 flat
     - 0
     - slice +5.6, batch +4.4, top +5.5 sign-off, +4.4 flat
     - not read
     - not read, as runs 47 to 49
   * - 69
     - batch
     - Scan chains stitched again after the clock tree by clock leaf, along a
       serpentine over the whole unit (`record <scan_leaf_order.rst>`__)
     - GDS, not kept
     - +11.5 flow, to ``scan_out[2]``
     - 0
     - +8.8 flow
     - not read
     - 0 in the router, 204.9 x 48.1
   * - 70
     - slice
     - Chains stitched by clock leaf in two bands a chain out from the scan
       ports and back (commit ee95edb)
     - GDS; slack, clocks and electrical of sign-off passed
     - +28.8 sign-off
     - 0
     - +10.6 sign-off
     - not read
     - 0 in the router, 138.5 x 115.8
   * - 71
     - batch
     - As run 70
     - GDS; slack, clocks and electrical of sign-off passed
     - +23.2 sign-off
     - 0
     - +14.9 sign-off
     - not read
     - 0 in the router, 204.9 x 48.1
   * - 72
     - top
     - As run 70, with the views of runs 70 and 71
     - GDS, not kept: the reset synchronizer's first stage also fed
       ``reset_distribution_q[5]``
     - +32.1 flow
     - 0
     - +11.5 flow
     - not read
     - 0 in the router, 327.2 x 320.1
   * - 73
     - top
     - As run 72, with the synchronizer's second stage found through its
       inverter (commit a243cfb); the partitions again gave runs 70 and 71
     - GDS; slack, clocks and electrical of sign-off passed
     - +33.0 sign-off, +28.4 flat
     - 0
     - +5.5 sign-off, +8.3 flat
     - not read
     - 0 in the router, 327.2 x 320.1; every flat budget met
   * - 74
     - every level
     - Runs 68 and 73 together: scan chains by clock leaf with every hold repair fix (`record <hold_recovery.rst>`__); hold cells 1,131, 763, 216 (engine 5,503)
     - GDS; slack of sign-off
     - slice +31.7, batch +41.0, top +44.8 sign-off
     - 0
     - slice +7.2, batch +5.8, top +5.7 sign-off
     - not read
     - not read, as runs 47 to 49
   * - 75
     - every level
     - As run 74, the slice's setup repair aims at 30 ps; hold cells 1,126, 763, 757 (engine 6,024)
     - GDS; slack of sign-off, every project check
     - slice +40.5, batch +41.0, top +43.1 sign-off, +37.3 flat
     - 0
     - slice +6.7, batch +5.8, top +5.5 sign-off, +6.5 flat
     - not read
     - not read, as runs 47 to 49
   * - 76
     - slice
     - ``make signoff`` of commit ec6beca from a clean build, release 1.1 (`record <release_1.1.rst>`__); 1,126 hold cells
     - GDS, ``SIGNOFF PASS``
     - +40.5 sign-off
     - 0
     - +6.7 sign-off
     - 0 in the router
     - 0 on 36 of 168 windows, 138.5 x 115.8; IR 0.32%
   * - 77
     - batch
     - As run 76; 763 hold cells
     - GDS, ``SIGNOFF OPEN`` (goals)
     - +41.0 sign-off
     - 0
     - +5.8 sign-off
     - 0 in the router
     - 0 on 36 of 105 windows, 204.9 x 48.1; IR 0.77%
   * - 78
     - top
     - As run 76, with the views of runs 76 and 77; 757 hold cells (engine 6,024)
     - GDS, ``SIGNOFF OPEN`` (levels)
     - +43.1 sign-off, +37.3 flat
     - 0
     - +5.5 sign-off, +6.5 flat
     - not read
     - 0 on 218 of 1,089 windows, 327.2 x 320.1; IR 2.02% VDD, 1.87% VSS; every flat budget met, two minimums pending
   * - 79
     - slice
     - ``signoff run --release`` on the layout of run 76
     - ``SIGNOFF PASS``
     - +40.5 sign-off
     - 0
     - +6.7 sign-off
     - as run 76
     - as run 76
   * - 80
     - batch
     - ``signoff run --release`` on the layout of run 77
     - ``SIGNOFF FAIL`` (goals)
     - +41.0 sign-off
     - 0
     - +5.8 sign-off
     - as run 77
     - as run 77
   * - 81
     - top
     - ``signoff run --release`` on the layout of run 78
     - ``SIGNOFF FAIL`` (levels)
     - +43.1 sign-off
     - 0
     - +5.5 sign-off
     - as run 78
     - as run 78
   * - 82
     - slice
     - Spare cells, 16 clusters (256 cells); 1,364 hold cells
     - GDS, sign-off ``slack``, ``electrical`` and ``logic`` only
     - +46.8 sign-off
     - 0
     - +6.6 sign-off
     - not read
     - 0 in the router, 138.5 x 115.8
   * - 83
     - batch
     - As run 82, 11 clusters (176 cells); 655 hold cells
     - GDS, sign-off ``slack``, ``electrical`` and ``logic`` only
     - +36.1 sign-off
     - 0
     - +8.0 sign-off
     - not read
     - 0 in the router, 204.9 x 48.1
   * - 84
     - top
     - As run 82, 6 clusters (96 cells), with the views of runs 82 and 83; 180 hold cells
     - GDS, sign-off ``slack``, ``electrical`` and ``logic`` only
     - +57.4 sign-off, +48.7 flat
     - 0
     - +5.0 sign-off, +6.0 flat
     - not read
     - 0 in the router, 327.2 x 320.1; every flat budget met, one more minimum pending
   * - 85
     - batch
     - Release 1.1 without spare cells, on four cores
     - GDS
     - +35.0 flow
     - 0
     - +9.0 flow
     - not read
     - the final DEF of run 77
   * - 86
     - batch
     - As run 83, clusters kept off the middle of their registers
     - GDS
     - +20.3 flow
     - 0
     - +2.2 flow
     - not read
     - not kept
   * - 87
     - slice
     - As run 82, spare flops marked don't-touch
     - clock tree, stopped at the scan stitch
     - not read
     - not read
     - not read
     - not read
     - not read
   * - 88
     - top
     - Metal-only ECO trial on run 78's layout: 17 pins of the descriptor
       decoder moved between 10 nets, routed on M1 to M4 with every other
       wire held (record: `Top: metal-only ECO trial on release 1.1
       <sge_top_eco_trial.rst>`_)
     - GDS; frozen, routing, drc and lvs pass
     - +38.0 flow, as run 78
     - 0
     - +6.6 flow, as run 78
     - none, global route not run
     - 0 on 218 of 1,089 windows, 327.2 x 320.1; 0 other nets rerouted, V4 to Pad unchanged
   * - 89
     - slice
     - As run 76, with the return streams' minimum input delay at -26 ps (`record <return_stream_minimum.rst>`__); 1,647 hold cells, 1,044 of them on ``rr_*``
     - GDS; slack of sign-off
     - +38.0 sign-off
     - 0
     - +7.0 sign-off
     - not read
     - not read
   * - 90
     - batch
     - As run 77, with the minimum of ``wr_ready`` at -12 ps; 809 hold cells, none on ``wr_ready``
     - GDS; slack of sign-off
     - -19.6 sign-off, ``cp_ready`` to the offset table
     - -90.0
     - +7.9 sign-off
     - not read
     - not read
   * - 91
     - batch
     - As run 90, with the clock tree's skew bound at 20 ps
     - GDS; slack of sign-off
     - +33.6 sign-off
     - 0
     - -2.7 sign-off, ``ol0_data[244]`` at FF
     - not read
     - not read
   * - 92
     - top
     - As run 78, with the views of run 89 and of the batch unit rebuilt as run 77 (the same DEF); 158 hold cells (engine 7,509)
     - GDS; slack of sign-off, every project check
     - +32.8 sign-off, +24.8 flat
     - 0
     - +7.7 sign-off, +6.6 flat
     - not read
     - not read; ``u_batch`` ``scan_in`` 5 ps over its flat budget, ``wr_ready`` minimum pending
   * - 93
     - slice, top
     - As runs 89 and 92, with the return streams' minimum at -36 ps; slice 1,696 hold cells
     - slice GDS; top stopped in global routing (``GRT-0116``)
     - slice +33.5 flow
     - 0
     - slice +6.5 flow
     - top 2,008 tracks
     - not read
   * - 94
     - batch, top
     - As runs 77 and 85, with 15 ps more on the north edge's route to the batch unit (its scan budgets 501 and 546 ps)
     - batch GDS, slack of sign-off; top stopped in global routing (``GRT-0116``)
     - batch +16.1 sign-off
     - 0
     - batch +4.7 sign-off
     - top 1,911 tracks
     - not read
   * - 95
     - slice, batch, top
     - Integration of runs 82 to 84 and 89: spare cells in every level and the return streams' minimum at -26 ps
     - GDS; sign-off ``slack`` and ``electrical``, flat timing on the flow's parasitics
     - slice +53.4, batch +36.1, top +26.8 sign-off
     - 0
     - slice +6.2, batch +8.0, top +6.8 sign-off
     - none
     - 0 in the router; flat: ``u_slice1`` ``wq_ready`` 14 ps over its budget at SS, ``wr_ready`` minimum missed by 5 ps (listed)
   * - 96
     - batch
     - As run 95, with the minimum of ``wr_ready`` at -12 ps
     - GDS
     - +10.9 flow (+30.5 in run 95)
     - 0
     - not read
     - none
     - 0 in the router; not kept
   * - 97
     - top
     - As run 95, with the top's setup repair margin at 50 ps to speed up ``u_slice1`` ``wq_ready``
     - stopped in global routing (``GRT-0116``)
     - not read
     - not read
     - not read
     - over capacity
     - not kept
   * - 98
     - top
     - Descriptor error 7 as a metal-only ECO on run 95's top: 15 spare gates, 2 nets given a new driver and 3 driver inputs moved (record: `Release 1.2 <release_1.2.rst>`__)
     - GDS; the ECO'd netlist proved equal to the patched RTL
     - not read
     - not read
     - not read
     - none, global route not run
     - 0 in the router; V4 to Pad unchanged shape for shape
   * - 99
     - slice
     - ``make signoff`` of commit 2fe763c, from a clean build: the layouts of run 95
     - GDS, whole sign-off
     - +53.4 sign-off
     - 0
     - +6.2 sign-off
     - none
     - 0, 138.5 x 115.8; ``SIGNOFF PASS``
   * - 100
     - batch
     - As run 99
     - GDS, whole sign-off
     - +36.1 sign-off
     - 0
     - +8.0 sign-off
     - none
     - 0, 204.9 x 48.1; ``SIGNOFF OPEN`` on the outline goal
   * - 101
     - top
     - As run 99
     - GDS, whole sign-off, project checks
     - +26.8 sign-off
     - 0
     - +6.8 sign-off
     - none
     - 0, 327.2 x 320.1; ``SIGNOFF OPEN`` on levels; flat: ``u_slice1`` ``wq_ready`` 20 ps over its budget at SS
   * - 102
     - top
     - Descriptor error 7 ECO of run 101's top, within the same ``make signoff``
     - GDS; the ECO'd netlist proved equal to the patched RTL; sign-off in the patched copy stopped by hand during the slice's run
     - not read
     - not read
     - not read
     - none, global route not run
     - 0 in the router; V4 to Pad unchanged
   * - 103
     - top
     - As run 101, with the repeaters of each slice's ``wq_ready`` sized to BUFx12f after global routing
     - GDS; sign-off ``slack`` and ``electrical``, flat timing on the flow's parasitics
     - +26.8 sign-off
     - 0
     - +6.1 sign-off
     - none
     - 0 in the router; flat: ``u_slice1`` ``wq_ready`` 19 ps within its budget (14 ps over in run 95 on the same parasitics)
   * - 104
     - slice
     - ``make signoff`` of commit 3bdba3b, from a clean build: the layouts of run 95 (record: `Release 1.2 <release_1.2.rst>`__)
     - GDS, whole sign-off
     - +53.4 sign-off
     - 0
     - +6.2 sign-off
     - none
     - 0, 138.5 x 115.8; ``SIGNOFF PASS``
   * - 105
     - batch
     - As run 104
     - GDS, whole sign-off
     - +36.1 sign-off
     - 0
     - +8.0 sign-off
     - none
     - 0, 204.9 x 48.1; ``SIGNOFF OPEN`` on the outline goal
   * - 106
     - top
     - As run 104: run 103's layout
     - GDS, whole sign-off, project checks
     - +26.8 sign-off, +26.5 flat
     - 0
     - +6.1 sign-off, +6.2 flat
     - none
     - 0, 327.2 x 320.1; ``SIGNOFF OPEN`` on levels; every project check passed, every flat budget met
   * - 107
     - slice
     - Patched copy within run 104's ``make signoff``: the layout of run 104 on the patched RTL and bench
     - whole sign-off
     - +53.4 sign-off
     - 0
     - +6.2 sign-off
     - none
     - ``SIGNOFF PASS``
   * - 108
     - batch
     - As run 107
     - whole sign-off
     - +36.1 sign-off
     - 0
     - +8.0 sign-off
     - none
     - ``SIGNOFF OPEN`` on the outline goal
   * - 109
     - top
     - ECO of run 106's top with the edits of run 102 (15 spares), signed off under ``signoff/sge_top_eco.toml``
     - GDS, whole sign-off, project checks
     - -30.5 sign-off
     - -72
     - +6.0 sign-off
     - none
     - 0; ``SIGNOFF FAIL`` on slack (``decode_q[64]`` to the work-queue gates), frozen passed with 38 nets rerouted
   * - 110
     - top
     - As run 109, slice bits from their least loaded copies with spare inverters, late gates first
     - GDS; sign-off ``slack``; proof
     - -12.9 sign-off
     - -25
     - +6.7 sign-off
     - none
     - not kept
   * - 111
     - top
     - As run 110, each gate placed near the patch's gates that it feeds or reads
     - GDS; sign-off ``slack``; proof
     - -1.3 sign-off
     - -1
     - +6.8 sign-off
     - none
     - not kept
   * - 112
     - top
     - As run 111, the flag's complement driven by the AOI21 in place of its inverter
     - GDS; the proof found the netlists not equivalent
     - +2.4 sign-off
     - 0
     - +6.1 sign-off
     - none
     - not kept: the old complement gate read a net beside the flag
   * - 113
     - top
     - As run 111, the term from a NAND2 of its own
     - GDS; sign-off ``slack``; proof
     - +2.5 sign-off
     - 0
     - +6.8 sign-off
     - none
     - not kept: a slice error's register output now drove a long stub
   * - 114
     - top
     - As run 113, a gate that reads only the design's nets placed by them (18 spares)
     - GDS; sign-off ``slack``; proof
     - +8.1 sign-off
     - 0
     - +6.8 sign-off
     - none
     - the edits of runs 115 to 117
   * - 115
     - slice
     - Patched copy of commit 09402ba on the build of runs 104 to 106 (``make eco-signoff``)
     - whole sign-off
     - +53.4 sign-off
     - 0
     - +6.2 sign-off
     - none
     - ``SIGNOFF PASS``
   * - 116
     - batch
     - As run 115
     - whole sign-off
     - +36.1 sign-off
     - 0
     - +8.0 sign-off
     - none
     - ``SIGNOFF OPEN`` on the outline goal
   * - 117
     - top
     - ECO of run 106's top with the edits of run 114 (18 spares, ``make eco``), signed off under ``signoff/sge_top_eco.toml`` (record: `Release 1.2 <release_1.2.rst>`__)
     - GDS, whole sign-off, project checks
     - +8.1 sign-off, +0.9 flat
     - 0
     - +6.8 sign-off, +6.2 flat
     - none, global route not run
     - 0 on 218 of 1,089 windows; ``SIGNOFF OPEN`` on levels; frozen passed, 40 nets rerouted, V4 to Pad unchanged; every project check passed
   * - 118
     - slice
     - Commit 612790d at 833 ps: release 1.2's floorplan and settings, error 7 in the RTL (record: `measurement at 833 ps <speed_grade_measurement.rst>`__)
     - GDS, sign-off slack
     - -2.3 sign-off
     - -2.3
     - +0.2 sign-off
     - none
     - 0
   * - 119
     - batch
     - As run 118
     - GDS, sign-off slack
     - -44.5 sign-off
     - -611.9
     - +8.7 sign-off
     - none
     - 0
   * - 120
     - top
     - As run 118
     - global route, stopped (``GRT-0116``)
     - -3.5 flow after the tree
     - 
     - 
     - 2 edges without a free track; 2,039 tracks over derated capacity
     - 
   * - 121
     - top
     - Run 120 with congestion allowed, for timing only
     - GDS, sign-off slack, flat timing
     - -0.6 sign-off, -2.9 flat
     - -0.6
     - +7.8 sign-off
     - as run 120
     - 0 after detailed routing; four boundaries over their 833 ps budgets
   * - 122
     - batch
     - Commit 3d86111: input mux 250 ps, ``bc_ready`` as a clock-gate capture, ``wr_ready`` minimum -23 ps (record: `closing at 833 ps <speed_grade_closure.rst>`__)
     - GDS, sign-off slack
     - -5.6 sign-off
     - 
     - +6.8 sign-off
     - none
     - 0; worst ``ol3_last`` to the grant
   * - 123
     - slice, batch
     - Commit 52b20a9: input mux 280 ps
     - GDS, sign-off slack
     - slice -2.6, batch -18.5 sign-off
     - 
     - slice -0.4, batch +4.2 sign-off
     - none
     - 0; batch worst ``cp_ready`` to the offset table through five hold cells
   * - 124
     - all
     - Commit ff4f8d1: partition clock trees of release 2.0 (record: `clock distribution <clock_tree_2_0.rst>`__)
     - partitions GDS, top global route (stopped)
     - slice +29.2, batch -5.8 sign-off
     - 
     - slice -0.2, batch +2.2 sign-off
     - top: 2 edges without a free track
     - 0
   * - 125
     - top
     - Run 124's top with congestion allowed, for timing only
     - GDS, sign-off slack, flat timing
     - +19.6 sign-off, -3.1 flat
     - 
     - -3.7 sign-off, -4.2 flat
     - as run 124
     - 0; levels' means 27.2 ps apart
   * - 126
     - top
     - Run 124's top with clock nets on M4 to M7
     - detailed route
     - +25.3 flow at global route
     - 
     - 
     - none
     - 0
   * - 127
     - all
     - Commit 1d9ca8a: every minimum delay by the rule, batch inputs too
     - partitions GDS, top global route (stopped)
     - slice +15.1, batch +20.7 sign-off
     - 
     - slice +1.4, batch +0.2 sign-off
     - top: 2 edges without a free track
     - 0
   * - 128
     - top
     - Run 127's top with M7 held back 0% (commit d4e1369)
     - GDS
     - +13.9 flow
     - 
     - 
     - none
     - 0
   * - 129
     - slice, batch
     - Commit 860476a: clock estimates, batch staging RTL restructured
     - GDS, sign-off slack
     - slice +39.2, batch -66.2 sign-off
     - 
     - slice -1.1, batch +6.1 sign-off
     - 
     - 0; batch worst ``wr_ready`` through three hold cells
   * - 130
     - batch
     - Run 129 with release 1.2's staging RTL
     - GDS, sign-off slack
     - +12.6 sign-off
     - 
     - +7.2 sign-off
     - 
     - 0
   * - 131
     - batch
     - Run 129 with a ``wr_ready`` minimum of 2 ps
     - GDS, sign-off slack
     - +19.3 sign-off
     - 
     - +4.4 sign-off
     - 
     - 0
   * - 132
     - all
     - Commit b4c8023: minimums from run 125, slice hold margin 12 ps, descriptor port stage in the top
     - partitions GDS, top global route (stopped)
     - slice +38.5, batch +20.0 sign-off
     - 
     - slice +1.2, batch +4.1 sign-off
     - top: 2 edges without a free track
     - 0
   * - 133
     - top
     - Run 132's top with 15% held back below M7 (commit 5370ace)
     - GDS, sign-off slack, flat timing
     - +27.0 sign-off, +16.3 flat
     - 
     - +0.9 sign-off, +4.1 flat
     - none
     - 0; ``u_slice0`` ``wq_ready`` 9 ps over its budget
   * - 134
     - slice, batch
     - Commit b24096d: minimums from runs 125 and 133
     - GDS, sign-off slack
     - slice +23.7, batch +5.6 sign-off
     - 
     - slice +1.0, batch +8.4 sign-off
     - 
     - 0
   * - 135
     - batch
     - Run 134 with release 1.2's staging RTL (commit cc16372)
     - GDS, sign-off slack
     - +18.4 sign-off
     - 
     - +5.8 sign-off
     - 
     - 0
   * - 136
     - top
     - Commit cc16372
     - GDS, sign-off slack
     - +24.4 sign-off
     - 
     - -4.3 sign-off
     - none
     - 0; return streams into ``u_slice1`` at FF
   * - 137
     - flat
     - Runs 134 to 136
     - flat timing at both periods
     - +9.3 flat
     - 
     - -2.7 flat
     - 
     - completion port at FF; levels' means 33 ps apart at FF
   * - 138
     - top
     - Run 136 with a hold margin of 20 ps
     - GDS, sign-off slack
     - +6.3 sign-off
     - 
     - -6.9 sign-off
     - none
     - 0
   * - 139
     - top
     - Run 136 balanced at FF as fully as at SS (commit 58c898b)
     - GDS, sign-off slack, flat timing
     - +26.5 sign-off, +31.7 flat
     - 
     - +6.0 sign-off, +5.9 flat
     - none
     - 0; every boundary within its 833 ps budget
   * - 140
     - slice
     - ``make signoff`` of commit 7d22633 from a clean build, at 833 ps (``sge_slice_1200``; record: `Release 2.0 <release_2.0.rst>`__)
     - GDS, whole sign-off
     - +23.7 sign-off
     - 0
     - +1.0 sign-off
     - none
     - 0 on 36 of 168 windows; ``SIGNOFF PASS``
   * - 141
     - batch
     - As run 140 (``sge_batch_1200``)
     - GDS, whole sign-off
     - +18.4 sign-off
     - 0
     - +5.8 sign-off
     - none
     - 0 on 36 of 105 windows; ``SIGNOFF OPEN`` on the outline goal
   * - 142
     - slice
     - Run 140's layout at 889 ps (``sge_slice``)
     - whole sign-off
     - +62.6 sign-off
     - 0
     - +1.0 sign-off
     - none
     - 0; ``SIGNOFF PASS``
   * - 143
     - batch
     - Run 141's layout at 889 ps (``sge_batch``)
     - whole sign-off
     - +46.4 sign-off
     - 0
     - +5.8 sign-off
     - none
     - 0; ``SIGNOFF OPEN`` on the outline goal
   * - 144
     - top
     - As run 140 (``sge_top_1200``)
     - GDS, whole sign-off, project checks
     - +34.3 sign-off, +35.6 flat
     - 0
     - +7.3 sign-off, +5.9 flat
     - none, no edge over capacity
     - 0; ``SIGNOFF OPEN`` on levels; every boundary within its 833 ps budget; hold-cell check missed (18 cells under 27 ps)
   * - 145
     - top
     - Run 144's layout at 889 ps (``sge_top``)
     - whole sign-off, project checks
     - +90.3 sign-off, +91.6 flat
     - 0
     - +7.3 sign-off, +5.9 flat
     - none
     - 0; ``SIGNOFF OPEN`` on levels; every project check passed at 889 ps

Runs 28 and 29 were not kept: they traded run 27's two flat budget misses of 2
and 3 ps for misses of 12 and 3 ps elsewhere. Runs 33, 34 and 38 were built by
``make signoff`` from a clean build of commit dc9b98e, which gave ``SIGNOFF
PASS`` at every level, and every own check passed (see `the bus runs record
<sge_top_bus_runs.rst>`_ for runs 30 to 38). Runs 35 to 37 and the trial build
of runs 33, 34 and 38 ran in a scratch checkout, and the clean build
reproduced the trial's layouts exactly (the same DEF files). Two more DRC
draws of each level (``--only drc --seed 2`` and ``--seed 3``: 36 windows
each of runs 33 and 34, 218 of run 38) passed.

Runs 40 to 42 are the hand-off. They were built by ``make signoff`` from a
clean build of commit c0817a1, which adds two changes to run 38's: the final
GDS of every level is written without dates, and the testbench's
backpressure run fills every staging entry (it now catches batch mutant 107,
see the testbench guide, Mutant survivors). Every level gave ``SIGNOFF PASS``
with the same figures as runs 33, 34 and 38, down to wire length and power,
and the record check compared them with ``signoff.csv`` and passed. The
layout pictures drawn from them are the same files byte for byte. Every own
check passed, with the batch unit's utilization as the listed miss, and flat
timing gave the same listing. The batch unit rebuilt alone in a scratch
checkout from the same netlist gave the same GDS, DEF, netlist and SPEF
(SHA-256), so a rebuilt partition no longer differs from the signed-off one.
Two more DRC draws of each level (``--only drc --seed 4`` and ``--seed 5``:
36 windows each of runs 40 and 41, 218 of run 42) passed.

Run 12 is not functional: the buffers that land the held bus wires at the
partitions' pins leave 1,046 slice inputs undriven, so the final netlist fails
every testbench run and both equivalence checks.

Runs 44 to 46 are ``make signoff`` of commit e638f4a, the first with the
locked outline goals. Runs 47 to 49 are the release 1.0 build, ``make
signoff`` of commit 7ca79f3, and runs 50 to 52 the release runs of the
sign-off command on its layouts (`record <release_1.0.rst>`__). Both builds
gave the layouts of runs 40 to 42 (the same GDS by SHA-256) and the same
figures. The slice passed, the batch unit was OPEN on its outline goal only,
and the top OPEN on its levels item only, both listed in
``signoff/pending``. Run 43 is the fourth attempt at the batch unit's 53%
(`record <sge_batch_attempt4_turned.rst>`__).

Runs 53 and 54 followed release 1.0. Run 53 counted the nets across the
staging files at 53% by what drives them and what they reach, and found that
any arrangement of standing files puts about 1,085 nets on a cut that the
router gives 866 tracks. Run 54, the fifth attempt, held the merge output and
write registers to the arrangement with that least load and failed global
routing with 1,261 nets on 834 tracks. The counts are in
``sge_batch_cuts_run48.txt``, ``sge_batch_cuts_run53.txt`` and
``sge_batch_cuts_run54.txt`` (``make cut-classes``), and their placements in
``sge_batch_53_placement.png`` and ``sge_batch_attempt5_placement.png`` (``make
layout-placement-picture``), with the merge output and write registers in
magenta. Run 55, the sixth attempt, kept the released
height and took the 53% in width, so that the top would jog the east
column's lines into a narrower unit. It routed globally and stopped in
detailed routing where the strip under the files opens into the logic, which
fills 60% of the narrower region west of the files against 50% at 48.9%. The
changes of run 56 each moved the crowding without clearing it, and run 57,
without any hold buffer, stopped under the same file
(``sge_batch_cuts_run55.txt``, ``sge_batch_attempt6_placement.png``).
Release 1.0 stands.

Runs 58 to 60 are ``make signoff`` of commit 1e125a3 from a clean build,
after the count and the options of the fifth and sixth attempts were added
to the scripts. They gave the verdicts of runs 47 to 49, the same GDS of
every level by SHA-256, the same flat timing listing and cell counts, and
every project check passed. The lock check now compares the locked testbench
and its 22 case files as well (26 files).

Runs 69 to 73 stitch the scan chains a second time, after the clock tree,
with the flops of one clock leaf together (`record <scan_leaf_order.rst>`__).
They ran the layout flow alone and three checks of the sign-off command, so
they are not signed off. The routed hold buffers of the engine fall from
26,582 to 16,124, those at scan inputs from 2,357 to 152 in each slice and
from 1,150 to 144 in the batch unit. Run 69 let the chains end far from the
batch unit's scan ports, and runs 70 to 73 keep both ends of every chain at
the port edge. Run 72 split the top's reset synchronizer, which run 73 keeps
together.

Runs 61 to 68 and 74 to 75 measured what the hold repair of release 1.0
costs and took each cause in turn (`record <hold_recovery.rst>`__). Runs 76
to 78 are ``make signoff`` of commit ec6beca from a clean build, release 1.1,
and runs 79 to 81 its release runs (`record <release_1.1.rst>`__). Its
layouts are those of run 75. The routed engine holds 6,024 hold cells where
release 1.0 held 26,582, with the verdicts of runs 47 to 49.

Runs 82 to 84 add spare cell clusters to every level for metal-only changes
(`record <spare_cells.rst>`__). They ran the layout flow and three groups of
the sign-off command, so they are not signed off. Run 85 rebuilt the batch
unit of release 1.1 on four cores and gave its final DEF exactly, run 86 moved
the clusters off the middle of their registers, which cost the batch unit
10 ps of setup and 6 ps of hold in the flow's figures, and run 87 showed that the scan stitch after the clock tree
stops on a don't-touch spare flop.

Runs 89 to 94 give the slice's return streams a minimum input delay below 0,
-26 ps, so that the slice pads them in its own layout and the top no longer
pads the lower slices' bits (`record <return_stream_minimum.rst>`__). Runs 89
to 92 ran the layout flow and the sign-off command's ``slack`` and
``parasitics`` checks, and run 92 every project check. The slice gains 521
hold cells and the top loses 599, the return streams meet their minimum in
flat timing, and the batch unit's ``wr_ready`` keeps 0, because the unit laid
out with -12 ps missed setup (runs 90 and 91). Flat timing of run 92 fails on
one budget, ``u_batch`` ``scan_in``, 5 ps over.

The sign-off excerpts of runs 76, 77 and 78 are in ``excerpts/``, flat
timing of run 78 is in ``sge_top_flat_timing.txt``, and the hand-off
package's manifest and resolved SDC check of that build are in
``handoff_manifest.txt`` and ``handoff_sdc_check.txt``. The pictures
``sge_slice_layout.png``, ``sge_batch_layout.png``, ``sge_top_layout.png``
and the small ``sge_top_layout_small.png`` show the layouts of runs 76 to
78 (``make layout-pictures``). Those of release 1.0 are in the history at
commit 7ca79f3. They draw the placement first: partitions and macros
named, the top's own cells, the keep-out and the channels. Records:
`IR drop at the top <sge_top_ir.rst>`_ (runs 13, 21, 23 and 25), `batch unit
at the frozen outline <sge_batch_outline.rst>`_ (runs 16 to 20) and `budgets
from flat timing <budgets_flat.rst>`_ (runs 13, 21, 23, 27 and 29), with `the top's
electrical check <sge_top_electrical.rst>`_ (runs 25 to 27), `the clock aim,
the budgets with sign-off parasitics and the bus runs <sge_top_bus_runs.rst>`_
(runs 30 to 38), `the clock spread inside the partitions
<sge_top_clock_spread.rst>`_ (runs 40 to 42), `the partitions' minimum
delays from flat timing <minimum_delays_flat.rst>`_ (runs 47 to 49) and `the
scan chains by clock leaf <scan_leaf_order.rst>`_ (runs 69 to 73).

Runs 104 to 117 are release 1.2 (`record <release_1.2.rst>`__). Runs 104 to
109 were built by ``make signoff`` from a clean build of commit 3bdba3b, and
its layouts equal those of runs 99 to 103 where their inputs agree. Runs 115
to 117 are ``make eco``, ``make eco-signoff`` and ``make eco-checks`` of
commit 09402ba on that build. The layout pictures of ``runs/`` now come from
runs 104 to 106, and ``sge_top_eco_spares.png`` shows the ECO'd top of run
117 around the decoder, with the 18 spare cells that the ECO took marked
(``make layout-eco-picture``).

Runs 118 to 145 are release 2.0: the measurement at 833 ps (runs 118 to 121,
`record <speed_grade_measurement.rst>`__), the closure (runs 122 to 139,
`record <speed_grade_closure.rst>`__, with the clock distribution's own
attempts in `their record <clock_tree_2_0.rst>`__, which are not numbered),
and the release runs 140 to 145, built by ``make signoff`` of commit 7d22633
(`record <release_2.0.rst>`__). A first ``make signoff`` of commit 58c898b
stopped in the top's run when the disk filled and is not numbered. The layout
pictures of ``runs/`` now come from runs 140, 141 and 144, the sign-off
excerpts in ``excerpts/`` from runs 140 to 145 (the ECO'd top's of release 1.2
stays), and flat timing from the same ``make signoff``
(``sge_top_flat_timing.txt`` at 833 ps, ``sge_top_flat_timing_889.txt``).
