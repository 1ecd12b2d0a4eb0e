Top: metal-only ECO trial on release 1.1
========================================

Run 88 tried the top's metal-only ECO stage on release 1.1's routed top (run
78: 105,576 instances with fill, 15,507 nets). Release 1.1 has no spare cells,
so the trial's edit file moves 17 input pins of the descriptor decoder between
10 nearby nets. It swaps the set-register inputs of four ``OA332x1`` gates and
moves two inverter inputs. The function is wrong, which does not matter to
routing.

Holding the other wiring
------------------------

The router, left to itself, kept the touched nets' sound wiring and added
what the new pins needed, but it also moved three neighbours. Marking every
other net dont_touch changed nothing. A limit of M4 on the routing layers,
for the touched nets or for the design, made the router route afresh
``_00797_``, the one touched net with wiring above M4 (an M5 jog and two V4
cuts), and that wiring was lost. With the jog copied into special wiring of
its own net and taken out of the net's wire, the router did not join the M4
wires below it, and two minimum-area faults on M4 stayed under the V4 cuts.

The stage therefore holds every other net as special wiring for the session,
with no layer limit, and blocks V4 in a window 10 um around the touched nets
but for an opening one track wide around each cut already there. New wiring
cannot leave M4, while ``_00797_`` keeps its jog. Blocking every layer above
M4 instead left 1,459 faults between the blockage and the held wiring. The
first V4 blockage left two cut-spacing faults at the window's edge, against
cuts just outside it, so cuts within two tracks of the window now get their
openings too. The router's lines of these tries are among the tools README's
log excerpts.

.. list-table::
   :header-rows: 1

   * - Method
     - Other nets rerouted
     - Upper layers
     - Router faults
   * - Incremental global route, touched nets' wires removed
     - 0
     - ``_00797_``'s M5 wire and 2 V4 cuts lost
     - 0
   * - Detailed route alone, touched nets keep their wires
     - 3 (``_00816_``, ``_00822_``, ``_04067_``)
     - as the base
     - 0
   * - As above, with M4 the touched nets' top layer
     - 3
     - M5 wire and 2 V4 cuts lost
     - 0
   * - Other nets held as special wiring, routing layers up to M4
     - 0
     - M5 wire and 2 V4 cuts lost
     - 0
   * - Held, ``_00797_``'s upper wiring as special wiring of its own net
     - not compared
     - not compared
     - 2 (minimum area on M4)
   * - Held, every layer above M4 blocked in the window
     - not written
     - not written
     - 1,459
   * - Held, V4 blocked in the window but at its cuts (the stage)
     - 0
     - as the base
     - 0

Result
------

The stage's report gives the touched nets' routed length and the shapes per
layer. Every one of the 10 touched nets kept its wiring that still served, and
``_00796_``, which lost a pin, kept 13 shapes and gained none. No other net
changed any shape, on any layer.

.. code-block:: text

   net      pins before  pins after  M2 um  M3 um  M4 um  M5 um  vias  kept shapes  new shapes
   _00790_            5           5  1.368  4.194  0.756  0.000    15           17          11
   _00795_            5           6  0.612  0.936  4.212  0.000    17           12          23
   _00796_            4           3  0.648  1.182  3.132  0.000     7           13           0
   _00797_            4           5  0.504  0.546  5.796  0.096    14           19           8

   layer  before  after  unchanged  frozen    GDS
   M2      31721  31727      31698      no  31727
   V3      36554  36560      36554      no  36560
   M4      22860  22864      22859      no  22864
   V4      33816  33816      33816     yes  33816
   M5      24595  24595      24595     yes  24595
   M7       6388   6388       6388     yes   6388

The sign-off command ran ``--only frozen,routing,antenna,drc,lvs`` with
``-j 4`` on the ECO'd DEF and GDS, with a scratch configuration that includes
the top's limits and holds base layers, placement, pins, pin order, outline,
ports, clock tree and every layer from V4 to ``Pad`` against release 1.1's
final DEF.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - PASS, 19 of 19 items with 0 changes; ``cells_added``,
       ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0,
       ``nets_rerouted`` 10
   * - routing
     - PASS, 6 of 6, router violations 0
   * - antenna
     - N/A, the kit has no antenna rules
   * - drc
     - PASS, 0 violations on 218 of 1,089 windows, nine of which cover the
       touched nets; 93,565 stock markers, as in run 78
   * - lvs
     - PASS, 7 of 7

The stage took 37 s from ``make layout-sge_top-eco`` to the report: about 2 s
for the edits, the holding and the route (1.0 s routing), 3.3 s for the final
report, 13.3 s for the GDS merge and 10 s for the wiring report. Two runs gave
the same DEF, GDS and netlist. The sign-off checks took 47 minutes, the time
of drc, with the other checks beside it. The flow's final report reads 38.0 ps of setup slack and 6.6 ps of
hold slack, as on the base.

Checks seen to fail
-------------------

Each check of the stage was run once on a bad input:

- An edit file that moves one gate by a site stopped the stage after the
  edits, and one that names no touched net stopped it at once.
- The wiring check on the edited database before routing found 59 faults.
- The wiring report failed on the base's GDS against the ECO'd DEF (five
  layers differ), on the incremental route's DEF (V4 and M5 differ), on the
  plain route's DEF with a report of one router fault (three other nets
  rerouted, one fault), on a DEF with an M5 wire added to ``_00795_`` (new
  wiring on M5, and M5 differs), and on a DEF cut short (no ``NETS``
  section).

Not checked
-----------

The antenna check has never failed, because the kit has no antenna rules,
and the stop for a touched net with no wire was not reached. Sign-off's
timing, equivalence and structure checks were not run on the trial, whose
function is wrong on purpose. DRC ran only in the sign-off command's 218
windows. The late change's own edit file needs spare cells, which release
1.1 lacks, so it has not been through the stage.
