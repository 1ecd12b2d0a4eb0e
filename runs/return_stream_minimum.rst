Return-stream minimum delay
===========================

The die's ports reach the lower slices' ``rr_*`` up to 15.6 ps before the
slice's mean clock arrival (run 78, ``u_slice0`` at SS, without hold buffers),
but the slice's minimum input delay there was 0. The slice's hold repair
padded these paths only for data that changes at the mean edge, the top padded
the lower slices' bits as far as the slice's view asked (579 hold cells on
partition pins), and flat timing listed the boundary as pending. The batch
unit's ``wr_ready`` had the same fault, 1.3 ps early under its 0.

The return streams now take the least flat arrival of release 1.1 less 10 ps,
-26 ps, and the minimum may go below 0 (design specification, Minimum delays).
Run 89 laid out the slice with it, and run 92 the top on the new slice views.
Runs 89 to 92 took the layout flow and the sign-off command's ``slack`` and
``parasitics`` checks, and run 92 every project check on sign-off's
parasitics.

Cost in the slice
-----------------

Every return-stream bit carried one ``HB4xp67`` and now carries two hold
cells, mostly two ``HB3xp67``. The other hold cells stay at 603.

.. list-table:: Hold cells of the slice by what drives their chain
   :header-rows: 1

   * - Chains from
     - Run 76 (release 1.1)
     - Run 89
   * - ``rr_*`` port buffers
     - 523 (53.2 um2)
     - 1,044 (92.3 um2)
   * - Other logic and ports
     - 603 (39.5 um2)
     - 603 (39.5 um2)
   * - All
     - 1,126 (92.7 um2)
     - 1,647 (131.9 um2)

Most of the padding comes from the clock, not from the port. The input delay
counts from a reference register at the mean, which launches on its early
arrival, while the ``rr_*`` registers capture on their late arrival. At FF the
two are 19.4 ps apart, about 13 ps of it from the 5% derates on some 130 ps of
insertion delay. The hold uncertainty adds 8 ps and the register's hold time
5.6 ps, and the port buffer takes back 12.7 ps. That is 20 ps at a minimum of
0 and 46 ps at -26 ps, and the flow's 9 ps hold margin makes it 55 ps, more
than the largest hold cell gives (41 ps at FF).

.. code-block:: text

   run 89, sign-off parasitics, FF, the slice alone
      0.48  121.26 ^ u_output.side[3][4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    -26.00   95.26 v input external delay
      0.59   95.85 v rr_data[200] (in)
     12.11  107.96 v input1207/Y (BUFx2_ASAP7_75t_R)
     29.98  137.94 v hold5286/Y (HB3xp67_ASAP7_75t_R)
     32.04  169.98 v hold5287/Y (HB3xp67_ASAP7_75t_R)
      1.71  140.70 ^ input_data[200]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.00  148.70   clock uncertainty
      5.55  154.25   library hold time
             15.77   slack (MET)

The top no longer pads these bits. Its hold cells fell from 757 to 158, none
of them on a partition pin, so the engine holds 7,509 hold cells where
release 1.1 held 6,024.

Flat timing
-----------

The return streams' earliest arrival is 3.6 ps above the new minimum at
``u_slice0`` at SS, and 13 ps or more at the other slices and at FF. It moved
by 6.8 ps from run 78, largely because the new top clocks ``u_slice0``
12.7 ps after its own registers at SS, against 5.3 ps in run 78.

.. code-block:: text

   flat_timing: func: least of each budget row over the instances and corners, in ps
     level      boundary      dir  early  bare   bare at
     sge_batch  wr_ready      in   -1.5   -1.5   u_batch SS
     sge_slice  rr_valid      in   -22.4  -22.4  u_slice0 SS
   flat_timing: listed: func SS: u_batch wr_ready earliest arrival 2 ps under its minimum input delay (sge_batch wr_ready minimum is pending)
   flat_timing: miss: func SS: u_batch scan_in over its budget -5 ps
   flat_timing: miss: shift SS: u_batch scan_in over its budget -5 ps

.. list-table:: Before and after (slack in ps)
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 76 to 78)
     - Runs 89 and 92
   * - Slice setup, hold in the flow's final report
     - +40.3, +7.5
     - +39.3, +7.8
   * - Slice setup, hold at sign-off
     - +40.5, +6.7
     - +38.0, +7.0
   * - Batch unit setup, hold at sign-off (the same layout)
     - +41.0, +5.8
     - +41.0, +5.8
   * - Top setup, hold in the flow's final report
     - +38.0, +6.6
     - +29.9, +7.7
   * - Top setup, hold at sign-off
     - +43.1, +5.5
     - +32.8, +7.7
   * - Flat setup at SS, hold at FF
     - +37.3, +6.5
     - +24.8, +6.6
   * - Hold cells, slice / batch / top
     - 1,126 / 763 / 757
     - 1,647 / 763 / 158
   * - Engine hold cells
     - 6,024 (489.7 um2)
     - 7,509 (598.2 um2)
   * - ``rr_*`` least arrival against the minimum
     - -15.6 against 0, pending
     - -22.4 against -26
   * - ``wr_ready`` least arrival against the minimum
     - -1.3 against 0, pending
     - -1.5 against 0, pending
   * - ``u_batch`` ``scan_in`` against its budget of 486
     - 460
     - 491

The batch unit's ``wr_ready`` (runs 90 and 91)
----------------------------------------------

The same rule gives ``wr_ready`` -12 ps. No hold cell lies on ``wr_ready`` in
either layout, and the release layout of the unit already meets -12 ps with
22 ps of hold slack at FF. Laid out again with it (run 90), the unit came out
otherwise. Before the clock tree, the floorplan stage's repair added 2 hold
buffers where it had added 1, and placement went elsewhere from there. The
tree grew by 31 ps at SS and clocked the offset table 28 ps after the unit's
mean, against 7 ps in run 77, and the hold cells on its write data landed on
the path from ``cp_ready``.

.. code-block:: text

   run 90
   fail setup/func/SS: -0.019576 ns (at least 0), cp_ready to u_offset.u_table.u_macro/wd_in[36]; 7 of 6721 endpoints miss, by 0.08996 ns in all

Run 91 bound the unit's clock skew to 20 ps in place of 30 ps: setup passed
at +33.6 ps, but hold missed by 2.7 ps at FF (``ol0_data[244]``). A run with
the hold margin of the setup pass set below 0 gave run 90's layout unchanged.
With ``wr_ready`` back at 0 the flow rebuilt run 77's layout exactly (the same
DEF), so ``wr_ready`` keeps 0 and stays pending. Its flat hold slack is 69 ps
at SS and 37 ps at FF.

A 20 ps margin (run 93)
-----------------------

The 20 ps that the other minimums keep would give -36 ps. The slice then
holds 1,696 hold cells, 1,098 of them on ``rr_*``, at +33.5 ps of setup in the
flow, and the top on its views stopped in global routing with 2,008 tracks of
overflow (``GRT-0116``), where run 92 passed with about 1,900. The 10 ps margin
is kept, since the arrival moved by 6.8 ps in run 92.

Open
----

- ``u_batch`` ``scan_in`` is 5 ps over its budget at SS in both modes (491
  against 486 ps), with 160 ps of setup slack. The new top's slew buffer and
  port buffer on ``scan_in[5]`` take 48 and 42 ps. Giving the north edge's route
  to the batch unit 15 ps more (run 94) moves the unit's scan budgets to 501
  and 546 ps. The unit then came out otherwise again, at +16.1 ps of setup and
  +4.7 ps of hold at sign-off, and the top on its views stopped in global
  routing with 1,911 tracks of overflow.
- The top's global routing is near its limit: two of the three top runs after
  the change (runs 93 and 94) stopped there with 2,008 and 1,911 tracks of
  overflow, about as much as runs 78 and 85 finished with (1,937 and 1,902).
- The return streams keep only 3.6 ps above their minimum at ``u_slice0``.
- ``wr_ready`` stays pending, as above.
- Not run: the whole sign-off of any level, the typical corner, IR drop, DRC,
  LVS, equivalence and the bench on the new netlists, and the hand-off package.
