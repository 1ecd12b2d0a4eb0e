Speed grade: the first layout at 833 ps
=======================================

Runs 118 to 121 lay out every level of commit 612790d at the speed grade's
833 ps with release 1.2's floorplans and settings, and with descriptor error 7
folded into the RTL. Nothing else was changed first, so that the fixes could be
chosen from what failed. Each partition went to GDS and was timed by
``signoff run signoff/<level>_1200.toml --only slack`` (sign-off's own
extraction). The top stopped in global routing (run 120), so run 121 repeats it
with congestion allowed on the router's command line, for timing only. Flat
timing ran on the sign-off parasitics of runs 118, 119 and 121.

Synthesis at 833 ps gave 24,853 cells in the slice, 11,836 in the batch unit and
2,655 in the top (24,969, 11,775 and 2,673 at 889 ps in release 1.2).

Worst setup slack by class
--------------------------

The classes are the paths that the speed grade's plan names, each timed as the
worst path into or out of the named pins at SS in ``func``.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Slack (ps)
     - Worst path
   * - slice
     - return stream inputs
     - -2.3
     - ``rr_valid`` to the ``u_input_gate`` clock-gate enable
   * - slice
     - pack loop
     - +110.1
     - residual copy to a partial-line bit
   * - slice
     - mask read into the prefix sum
     - +64.5
     - kept mask word to ``prefix_low``
   * - slice
     - grant input
     - +23.2
     - ``ol_grant`` to the holding register's clock gate
   * - batch
     - ``wr_ready`` from the east edge
     - -44.5
     - ``wr_ready`` to a staging file's read address
   * - batch
     - slice lines into the grant
     - -17.2
     - ``ol0_valid`` to the grant pointer (``ol3_last``: -0.3)
   * - batch
     - slice lines into the merge input
     - -11.0
     - ``ol3_data`` to ``input_data_q``
   * - batch
     - write port outputs
     - +16.4
     - ``wr_addr_q`` to ``wr_addr``
   * - top
     - north descriptor inputs
     - -0.6
     - ``dsc_valid`` to the descriptor queue head's clock-gate enable
   * - top
     - decoder into the work-queue clock gates
     - +103.5
     - ``u_slice1`` ``wq_ready`` to ``g_queue[3].u_item_gate``
   * - top
     - completion logic
     - +12.8
     - ``cpl_ready`` to ``error_count_q``
   * - top
     - return streams through the top
     - +60.1
     - ``rr3_data`` to ``u_slice3``
   * - top
     - the batch unit's clock pin
     - -5.5
     - minimum period of the batch unit's view

The top's decoder into the work-queue clock gates, the worst path of the ECO'd
top of release 1.2 (+8.1 ps at 889 ps), has +103.5 ps once error 7 is
synthesized with the rest of the decoder. The slice's pack loop and mask read
keep their margin. Every failing class ends at a clock-gate enable, a register
file pin or a register behind a wide input mux, and starts at a port whose
budget the die's port delay and the top's wire fix (the return streams' 531 ps
and ``wr_ready``'s 399 ps outside the partition are the same at both periods).

Flat timing and boundaries
--------------------------

Flat setup at SS is -2.9 ps and hold passes. Four boundaries exceed their 833 ps
budgets: the lower slices' output lines (``u_slice0`` by 8 ps, ``u_slice1`` by
16 ps, where the batch unit's capture path needs 17 ps more than the plan's
200 ps for its input mux), ``bc_ready`` (15 ps, in the top's share) and the
batch unit's ``scan_in`` (2 ps). Flat setup on the lines themselves is +75 ps,
so the budget split, not the sum, is short. ``wr_ready`` reaches the batch unit
12.9 ps before its mean clock arrival at SS and 4 ps at FF.

The clock
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Mean insertion at SS (ps)
     - Early to late (ps)
     - Late-arrival skew (ps)
   * - top
     - 447.6
     - 89.1
     - 28.0
   * - batch
     - 444.6
     - 103.2
     - 34.9
   * - slices
     - 444.4 to 451.3
     - 86.9 to 88.7
     - 20.5

The levels' means lie within 6.9 ps of each other at SS and 13.7 ps at FF.

Global routing of the top
-------------------------

Run 120 stopped in global routing with ``GRT-0116``: after 16 extra
iterations, 2,039 tracks on 2,039 gcell edges were over the router's derated
capacity, and two gcell edges near (302.1, 137.9) um, in the channel between
``u_slice1`` and ``u_slice3``, had no free track left (104% of what detailed
routing can fill there). Release 1.2's top ended at 2,048 tracks over the
derated capacity with every edge still holding free tracks (run 106), which the
router accepts. The figure that holds is therefore the count of edges without a
free track, and it must be 0 before detailed routing. Run 121 routed the
congested result in detail with 0 violations, which shows how thin the miss is,
but it does not count as a start of detailed routing. The channel holds the
same 255 bus repeaters as in release 1.2.

Hold cells
----------

The layouts hold 1,543 hold cells in each slice, 1,136 in the batch unit and
175 in the top, 7,483 in the engine against 7,218 in release 1.2. The batch
unit's count grew from 655, most of it on the ``wr_ready`` paths into the
staging files, whose 50 ps hold time the minimum delay of 0 at that port
forces onto paths that setup also needs.

Fixes chosen
------------

From these runs: restructure the batch unit's ``wr_ready`` logic so that the
port enters last, redesign the clock distribution to cut the insertion and the
clock gates' lead on the registers, derive the budgets again from these flat
arrivals (the batch unit's input mux and the top's share on ``bc_ready``), give
``wr_ready`` its minimum delay by the return streams' rule, and clear the
channel before the top's detailed routing.
