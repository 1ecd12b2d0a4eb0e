Minimum delays from flat timing
===============================

Every partition input of release 1.0 had a minimum delay of 0, so each
partition's hold repair padded its input paths as if the data could change at
its mean clock arrival. Flat timing of the release layouts (runs 47 to 49,
each level's sign-off parasitics, ``func`` and ``shift`` at SS and FF) shows
that most boundaries change much later. The slice's ``scan_in[0]`` at
``u_slice1`` comes from ``u_slice3``'s scan output 77 ps after the slice's mean
arrival at FF, and the slice still puts three hold buffers (40 ps) behind its
input buffer:

.. code-block:: text

   u_slice3/u_mask.kept_word[53]$_DFF_P_/QN 278.8
   u_slice1/input1620/Y 386.8
   u_slice1/hold5115/Y 399.9
   u_slice1/hold5116/Y 415.9
   u_slice1/hold8475/Y 428.1
   u_slice1/input_data[0]$_DFF_P_/SI 428.2

Flat timing now reads each partition pin's earliest arrival twice, as timed and
with every hold buffer's own delay set to 0, and the least of each budget row
over the instances and corners gives the minimum input delays (design
specification, Timing budgets). At the inputs the two readings differ only on
the lower slices' return streams, where the top has hold buffers of its own
(``hold5995`` on ``rr0_valid``, 12 ps at FF).

.. code-block:: text

   flat_timing: func: least of each budget row over the instances and corners, in ps
     level      boundary      dir  early  bare   bare at
     sge_batch  olN_valid     in   53.5   53.5   u_batch FF
     sge_batch  wr_ready      in   -3.0   -3.0   u_batch SS
     sge_batch  cp_valid      out  -34.6  -42.3  u_batch SS
     sge_slice  rr_valid      in   3.3    -15.7  u_slice0 SS
     sge_slice  ol_grant      in   95.6   95.6   u_slice2 FF
     sge_slice  scan_in       in   77.2   77.2   u_slice1 FF

.. list-table:: Minimum input delays and the least flat margin to them (ps)
   :header-rows: 1

   * - Partition ports
     - Before
     - After
     - Least margin after, as timed
   * - Slice ``rr_*``
     - 0
     - 0
     - 3 (``u_slice1`` at FF)
   * - Slice ``wq_*``
     - 0
     - 10
     - 21 (``u_slice3`` at FF)
   * - Slice ``ol_grant``
     - 0
     - 75
     - 21 (``u_slice2`` at FF)
   * - Slice ``rst_n``
     - 0
     - 25
     - 20 (``u_slice2`` at FF)
   * - Slice ``scan_in``
     - 0
     - 57
     - 20 (``u_slice1`` at FF)
   * - Batch ``ol*_`` lines
     - 0
     - 33
     - 20 (``ol2_*`` at FF)
   * - Batch ``wr_ready``
     - 0
     - 0
     - -3 at SS, pending
   * - Batch ``bc_*``
     - 0
     - 11
     - 20 (FF)
   * - Batch ``cp_ready``
     - 0
     - 37
     - 21 (FF)
   * - Batch ``rst_n``
     - 0
     - 34
     - 20 (FF)
   * - Batch ``scan_in``
     - 0
     - 0
     - 12 (FF)
   * - ``scan_en`` of both
     - 0
     - 0
     - not timed, held constant

With the new constraints ``make check-budgets`` passed, and ``make check-flat``
on the release layouts passed with the batch unit's ``wr_ready`` listed as
pending in both modes at SS. That boundary was 3 ps under its minimum of 0
before the change as well, and no partition minimum goes below 0. The sign-off
command's ``sdc`` check passed on both partitions with the new SDCs and
settings. The bad-input cases ``case-budgets-minimum``, ``case-flat-minimum``
and ``case-flat-pending`` failed as they must.

No output has a hold buffer on its earliest path, so every minimum output
delay stays 0. The outside's hold checks at the batch unit's ``cp_*`` amount to
-35 ps at SS, and flat timing notes this with the unit's own earliest arrival
there, 90 ps.

Not run: no level was laid out again with the new minimum delays, so how many
hold buffers the partitions drop, and whether the top then adds its own on
these paths, was not measured. Flat timing at the typical corner was not run.
