Speed grade: closing at 833 ps
==============================

Runs 122 to 133 take the failing classes of the first layout at 833 ps
(`measurement record <speed_grade_measurement.rst>`_) one cause at a time. Each
level was laid out to GDS and timed with ``signoff run ... --only slack`` on
sign-off's own extraction, and the top and flat timing followed once the
partitions passed. The clock distribution that runs 124 onwards carry is
recorded apart (`clock distribution <clock_tree_2_0.rst>`_).

Budgets and minimum delays
--------------------------

The batch unit's failing classes at 833 ps ended at register files, the offset
table and the grant registers, and every one of those paths carried hold cells
on its setup side. With a minimum input delay of 0 at ``wr_ready`` and
``cp_ready``, the unit's hold repair had too little room on the short paths
into the register files' and the offset table's 50 ps hold windows, and padded
the shared part of the paths. The budgets also gave the batch unit's input mux
and grant 200 ps, against the 217 to 228 ps that they needed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Batch unit setup / hold (ps)
     - Worst path
   * - 119
     - none (release 1.2's budgets at 833 ps)
     - -44.5 / +8.7
     - ``wr_ready`` to a staging file's read address
   * - 122
     - input mux 250 ps, ``bc_ready`` captured as a clock-gate enable,
       ``wr_ready`` minimum -23 ps
     - -5.6 / +6.8
     - ``ol3_last`` to the grant pointer
   * - 123
     - input mux 280 ps
     - -18.5 / +4.2
     - ``cp_ready`` to the offset table, five hold cells on the path
   * - 124
     - partition clock trees of release 2.0
     - -5.8 / +2.2
     - ``cp_ready`` to the offset table
   * - 127
     - every batch input at its rule minimum (``cp_ready`` 27 ps)
     - +20.7 / +0.2
     - ``wr_ready`` to the output register's clock gate

The slice passed setup from run 124 on, with the new clock tree, and failed
hold on its return-stream inputs by 0.2 to 1.1 ps (runs 124 and 129), where
sign-off's hold slack fell up to 10.1 ps below the flow's estimate. Its hold
margin went from 9 to 12 ps (run 132: +38.5 / +1.2 ps).

The batch unit's ``wr_ready`` logic was then restructured in the RTL so that
the port only selects between outcomes computed from registers, and the output
register got one clock gate per 64-bit lane. Under a ``wr_ready`` minimum of
-23 ps the flow's hold repair put three hold cells on the port's shared stem
and the unit missed by 66.2 ps (run 129). With the minimum that flat timing of
the new clock distribution gave, 2 ps, the same RTL passed with +19.3 / +4.4
ps, against +12.6 / +7.2 ps for the old RTL under the old minimum (runs 130 and
131).

Under the minimum delays of runs 125 and 133 (``wr_ready`` at -13 ps), the
restructured RTL kept +5.6 ps of setup with ``wr_ready`` into a register
file's read address still the worst path (run 134), while release 1.2's RTL
kept +18.4 ps with the slices' lines into the grant as its worst path (run
135). The restructure did not cut the class in the layout, because the hold
cells that the port's paths need stand on the stem that the select shares,
so the RTL went back to release 1.2's.

The minimum delays now follow one rule at every level: the least earliest
arrival over the layouts with the new clock distribution (runs 125 and 133),
less 20 ps, or 10 ps at a die port. The batch unit gave up its minimum of 0,
which release 1.1 had kept for a trade that ran the other way at 889 ps.

The top's global routing
------------------------

Every top run from run 120 on stopped in global routing with ``GRT-0116``,
over two or three gcell edges, while detailed routing of the same results,
with congestion allowed, finished with no violation (runs 121 and 125). The
edges lay inside a partition, on a horizontal layer that the partitions block,
and each held one net of a bus whose cells stand a micron or so off its
partition pins: a return-stream net over ``u_slice1`` (run 127) or an output
line over ``u_slice2`` (run 132). The router had moved that hop out of the
channel, where its tracks were spent.

.. list-table::
   :header-rows: 1

   * - Run
     - M2 to M6 held back
     - M7 held back
     - Clock layers
     - Result
   * - 124
     - 25%
     - 10%
     - M6 to M7
     - 2 edges without a free track
   * - 126
     - 25%
     - 10%
     - M4 to M7
     - passed
   * - 127
     - 25%
     - 10%
     - M4 to M7
     - 2 edges without a free track
   * - 128
     - 25%
     - 0%
     - M4 to M7
     - passed, detailed routing clean
   * - 132
     - 25%
     - 0%
     - M4 to M7
     - 2 edges without a free track
   * - 133
     - 15%
     - 0%
     - M4 to M7
     - no edge over capacity, detailed routing clean

The M7 buses over the partitions run straight, so they need no reserve beyond
the supply stacks that the router already takes off, and the bus cells' hops
in the channels need more of the lower layers than the 25% reserve left them.
With 15% below M7 and none on M7, global routing ends with no edge over the
derated capacity, so no edge short of a free track, and that is the figure
that holds: an edge over the derated capacity that still has free tracks, as
in release 1.2 (833 edges, run 106), is a planning margin, not an overflow.
The die and the supply mesh are unchanged.

Flat timing of run 133
----------------------

With the partitions of run 132 and the top of run 133, flat timing at 833 ps
gave +16.3 ps of setup at SS and +4.1 ps of hold at FF. Two boundaries missed:
``u_slice0``'s ``wq_ready``, 9 ps over its budget, where that slice's
registers came out 18 ps later than the others, and ``wr_ready``, whose
earliest arrival, 3 ps before the batch unit's mean clock arrival, fell under
the 2 ps minimum taken from run 125. The route to the far slice got 10 ps more,
and the minimum delays took the least of runs 125 and 133.

The clock balance at FF
-----------------------

The top balances each partition's branch against its own registers. Counting
a miss at FF at a third, as the distribution first did, left ``u_slice1``'s
registers 22 ps after the top's at FF (run 136). The die ports' return streams
into ``u_slice1`` then missed hold by 4.3 ps at the top's sign-off, and flat
timing missed hold by 2.7 ps at the completion port, because the top's own
registers came out 33 ps before the slices' at FF (run 137). A larger hold
margin in the top added 107 hold cells, took setup to +6.3 ps and still missed
hold by 6.9 ps (run 138). Counting FF as fully as SS leaves ``u_slice1`` 15 ps
early at SS and 11 ps late at FF, and the top passes with +26.5 / +6.0 ps, flat
timing with +31.7 / +5.9 ps and every boundary within its 833 ps budget (run
139). The levels' means then lie 16.1 ps apart at SS and 12.1 ps at FF, over
the 10 ps aim.

.. list-table::
   :header-rows: 1

   * - Run
     - FF counted
     - Top setup / hold (ps)
     - Flat setup / hold (ps)
     - ``u_slice1`` against the top, SS / FF (ps)
   * - 136
     - a third
     - +24.4 / -4.3
     - +9.3 / -2.7
     - +3.9 / +22.2
   * - 139
     - fully
     - +26.5 / +6.0
     - +31.7 / +5.9
     - -15.3 / +11.0
