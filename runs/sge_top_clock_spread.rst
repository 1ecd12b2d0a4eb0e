Clock spread inside the partitions
==================================

Flat timing of run 42 listed each level's registers from the earliest early
clock arrival to the latest late one, and called that range skew. At SS it
read 88 to 90 ps in the slices and 96 ps in the batch unit, whose tree the
flow bounds to 30 ps, on an insertion delay of about 445 ps. This record splits
that range on the build of ``make signoff`` at commit c0817a1 (runs 40 to 42).
No layout was rebuilt.

Cause
-----

The range is not skew. It sets one register's early arrival against another's
late arrival, and early and late differ on every register by two things that
are no skew of the tree:

* the derates of every level's constraints (0.95 early, 1.05 late), about
  44 ps at SS on the whole insertion,
* the pin capacitance ranges of the kit's libraries, whose low end loads the
  early analysis (1.54 against 2.18 fF at a ``BUFx16f_ASAP7_75t_R`` input),
  19 to 31 ps at SS.

The late arrivals alone span 14.5 ps in each slice and 27.8 ps in the batch
unit at SS, inside the batch unit's bound. With neither derates nor ranges,
early and late arrivals are equal and span 13.8 and 26.4 ps. A timing check
does not see the whole range, because clock reconvergence pessimism removal
credits back the early-to-late difference of the shared part of the tree. The
setup check from ``u_credit.credit_left[0]`` to ``u_credit.credit_slot[0]``
in ``u_slice0`` gets 39.1 ps back, the difference down to the slice's first
tree buffer.

These lines of the SS path reports give the top's root buffer with its load
(fF), slew, delay and arrival (ps), first in the early clock and then in the
late one, and the credit of that setup check.

.. code-block:: text

   28.11   38.48   28.56   31.29 ^ clock_root/Y (BUFx16f_ASAP7_75t_R)
   30.41   41.11   32.54   36.68 ^ clock_root/Y (BUFx16f_ASAP7_75t_R)
                   39.05 1310.90   clock reconvergence pessimism

.. list-table:: Early-to-late range of the registers' clock arrivals, split (ps)
   :header-rows: 1

   * - Level
     - Corner
     - Listed range
     - Derates
     - Capacitance ranges
     - Skew without either
     - Late arrivals' skew
   * - ``sge_top``
     - SS
     - 78.8
     - 44.6
     - 19.4
     - 14.8
     - 15.6
   * - ``u_batch``
     - SS
     - 95.9
     - 43.9
     - 25.6
     - 26.4
     - 27.8
   * - ``u_slice0`` to ``u_slice3``
     - SS
     - 87.7 to 89.9
     - 44.3 to 45.0
     - 29.6 to 31.3
     - 13.8
     - 14.5
   * - ``sge_top``
     - FF
     - 45.3
     - 25.5
     - 8.6
     - 11.2
     - 11.8
   * - ``u_batch``
     - FF
     - 55.9
     - 25.5
     - 13.0
     - 17.4
     - 18.3
   * - ``u_slice0`` to ``u_slice3``
     - FF
     - 50.8 to 52.5
     - 25.4 to 26.2
     - 13.3 to 14.2
     - 12.1
     - 12.7

The three middle columns add up to the listed range. The last column is the
late arrivals' span with the derates applied, as sign-off times them.

Where the late skew lies
------------------------

The top adds the same delay to every register of a partition, so it adds
nothing to the late skew. At SS it brings each partition's clock pin 220 to
248 ps late and 31 to 35 ps earlier in the early analysis, which is that much
of the listed range. The partitions' own trees give late latencies of 234.1 to
248.6 ps from the clock pin in every slice and 239.7 to 267.5 ps in the batch
unit. During clock tree synthesis the flow reported 11.3 ps of skew for the
slice and 21.8 ps for the batch unit on placement parasitics.

.. list-table:: Late clock arrivals at SS by kind of sink (ps, with the number of pins)
   :header-rows: 1

   * - Sinks
     - ``u_batch``
     - ``u_slice0``
     - ``sge_top``
   * - Every register
     - 460.1 to 487.9 (2975)
     - 481.7 to 496.2 (7344)
     - 470.4 to 486.0 (947)
   * - Ungated registers
     - 460.1 to 480.3 (79)
     - 481.7 to 488.4 (797)
     - 470.4 to 477.5 (331)
   * - Registers behind a clock gate
     - 466.9 to 487.9 (2896)
     - 482.2 to 496.2 (6547)
     - 476.4 to 486.0 (616)
   * - Registers at the partition's pins
     - 460.1 to 487.9 (1269)
     - 481.8 to 496.0 (1089)
     - not split
   * - Other registers
     - 460.1 to 485.8 (1706)
     - 481.7 to 496.2 (6255)
     - 470.4 to 486.0 (947)
   * - SRAM clock pins
     - 461.4 to 487.7 (9)
     - 480.8 to 491.2 (3)
     - none

In the slices the gated registers set the late end. The ungated ones span
6.7 ps, and the 64 registers behind ``u_mask.u_kept_gate`` are the latest
(493.8 to 496.2 ps). Without them the slice's late skew would be 1.4 ps less,
down to the registers behind ``u_mask.u_fill_gate``. In the batch unit the
ungated and the gated registers each span about 20 ps, and the
gated ones lie 6 ps later on average. Registers at the partitions' pins span
the same as the rest, except that the batch unit's output registers lie 8.5 ps
after its input registers on average (482.0 against 473.5 ps). The SRAM clock
pins, which flat timing leaves out, fall inside the registers' range but for
0.9 ps below the slices' earliest register. The clock gates themselves are
clocked 60 to 195 ps before their first register and are no sinks of the
range.

No single kind of sink makes the spread, and the batch unit's late skew stays
inside its 30 ps bound, so the tree was not changed. The least boundary
margins (4 ps at ``u_slice1`` ``wq_ready``, 9 ps at ``u_batch`` ``wr_ready``)
count from each level's mean arrival, not from its earliest or latest
register, so the listed range does not enter them.

Flat timing now gives both figures on each clock line, as in these lines of
run 42:

.. code-block:: text

   flat_timing: func SS clock: u_batch (sge_batch) registers from 392.1 to 487.8 ps, mean 441.3 ps, early to late 95.7 ps, late arrivals from 460.1 ps, skew 27.6 ps
   flat_timing: func SS clock: u_slice1 (sge_slice) registers from 399.4 to 487.1 ps, mean 441.7 ps, early to late 87.7 ps, late arrivals from 472.5 ps, skew 14.5 ps

Hold buffers
------------

The hold buffers were counted as the instances named ``hold`` and a number in
each level's final netlist (``grep -cE '^\s+\S+\s+hold[0-9]+\s*\('``). The
slice's and the top's counts equal the hold buffers that the flow's logs
report. The batch unit's logs report 3,784, and its netlist holds 122 fewer.
Each buffer is listed by what its output drives, where a buffer that drives
only further hold buffers is inside a chain. Three more of the batch unit's
buffers drive scan enables.

.. list-table:: Hold buffers in the final netlists
   :header-rows: 1

   * - Level
     - Hold buffers
     - At a scan input
     - At a register's data input
     - At an SRAM input
     - At other logic
     - Inside a chain
   * - ``sge_slice`` (each of four)
     - 5,217
     - 2,333
     - 594
     - 454
     - 119
     - 1,717
   * - ``sge_batch``
     - 3,662
     - 916
     - 570
     - 150
     - 763
     - 1,260
   * - ``sge_top``
     - 2,052
     - 18
     - 236
     - 0
     - 1,078
     - 720

Sources and method
------------------

Every figure comes from the build of ``make signoff`` at commit c0817a1
(runs 40 to 42): the three final netlists, the sign-off parasitics of each
level at SS and FF, the kit's libraries at each corner and the top's
constraints in the func mode, which sets the same clock arrivals as shift.
OpenSTA sessions (``sta``) loaded them as flat timing does and read the early
and late arrival of the rising edge at every register clock pin. The SS and FF
sessions ran three times: as signed off, with both derates set to 1.0, and
with both derates at 1.0 on copies of the libraries without their capacitance
ranges. Their registers' figures agree with flat timing's own sessions within
0.2 ps. A register is gated when the walk from its clock pin back through the
tree's buffers meets a clock gate before the partition's clock pin. A register
is at a partition's pins when it is an endpoint of the fan-out of an input pin
or a startpoint of the fan-in of an output pin. The sessions' scripts were
never committed and cannot be recovered, so the figures of this record cannot
be rebuilt from the repository. Shift mode and the typical corner were not
split.
