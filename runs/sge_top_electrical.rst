Top: slew at the partitions' facing pins
========================================

Run 13's electrical check failed on 429 ps of slew at the top's port buffers on
``wr_addr``, against 320 ps: the batch unit's output buffers stood beside their
registers, 160 um from the east-edge pins, and drove the held wire alone. Run
14 put every output buffer of the batch unit on its pin, and run 25's check
found no slew miss on the write port.

Run 25 failed the same check elsewhere:

.. code-block:: text

   fail slew/func/SS: 10 pins over; worst u_batch/ol3_count[3] 0.3921 ns (at most 0.2289),
     u_batch/ol3_slot[0] 0.3489 ns (at most 0.1947)

The net runs 10 um across the channel, from ``u_slice3``'s ``ol_count[3]`` pin
to the batch unit's ``ol3_count[3]`` pin directly above it. The slew comes
from inside the slice, whose output buffers for the last pins of its north
edge stand by their registers, west of the FIFO SRAM that lies under those
pins. The batch unit's input pin allows 229 ps.

Run 26 tried the batch unit's fix in the slice and put every output buffer on
its pin. The pins above the FIFO leave no room for cells, so legalization
crowded the buffers into the corner west of the SRAM, and detailed routing
left 294 violations there (106 end-of-line keep-out, 69 shorts). It was not
taken.

Run 27 keeps the slice as signed off and lands each line between facing
partition pins (the upper slices' lines to the batch unit and its grants to
them) on a top cell beside the load pin, as the top already did for the lines
that cross a partition: 1,046 nets, ``BUFx4_ASAP7_75t_L`` in the channel.
