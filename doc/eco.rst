Dammam-SGE metal-only ECO guide
===============================

A metal-only ECO changes the top's connections on its signed-off routed
database and nothing else. Every cell, filler included, keeps its master and
place, and only the masks of M1 to M4 and their vias V1 to V3 change. The
stage applies an edit file to the base top's final database, routes the nets
that the edits touched on M1 to M4, holds the wiring of every other net as it
was, and writes the ECO'd database, DEF, netlist, parasitics and GDS by the
same final stage and GDS merge as the base top. It then compares the wiring
with the base and stops on any difference that a metal-only change must not
have.

Running the stage
-----------------

You run the stage with ``make layout-sge_top-eco``. By default it starts from
the top's own build in ``build/sge_top/flow`` and reads the edit file that
the late change's rules write to ``build/sge_top_eco/edits.tcl``. The
variables below point it elsewhere.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``ECO_EDITS``
     - ``build/sge_top_eco/edits.tcl``
     - Edit file, sourced in the layout session
   * - ``LAYOUT_ECO_BASE``
     - ``build/sge_top/flow``
     - Flow folder of the base top: its ``base`` results give
       ``6_final.odb``, ``.def`` and ``.sdc``, and its ``plan`` folder the
       floorplan settings
   * - ``LAYOUT_ECO_VIEWS``
     - ``build``
     - Folder whose ``sge_slice/final`` and ``sge_batch/final`` hold the
       partitions' LEF, Liberty and GDS that the base top was built with
   * - ``LAYOUT_ECO_TOP_LAYER``
     - ``M4``
     - Highest layer of new wiring
   * - ``LAYOUT_ECO_FROZEN_LAYERS``
     - ``V4`` to ``M9``, ``V9`` and ``Pad``
     - Layers whose shapes must equal the base's, one by one
   * - ``LAYOUT_ECO_MARGIN``
     - 10
     - Margin in um around the touched nets in which the cut layer above the
       top layer is blocked
   * - ``LAYOUT_ECO_CORES``
     - 4
     - Threads of the layout session

To run it on another complete build, such as release 1.1's in a folder
``RELEASE``, you name that build's folders:

.. code-block:: text

   make layout-sge_top-eco ECO_EDITS=tests/cases/eco_trial_edits.tcl \
     LAYOUT_ECO_BASE=RELEASE/sge_top/flow LAYOUT_ECO_VIEWS=RELEASE

Edit file
---------

The edit file is Tcl, sourced after the base database is read. It changes
connections with plain database calls (``dbITerm`` ``connect`` and
``disconnect``, ``dbNet_create`` for a new net) and appends the name of every
net whose pins it changed to the global list ``::eco_touched_nets``, which the
stage empties before sourcing it. It must not create, remove, move or resize
an instance. Spare cells are already placed, so connecting one is an edit of
its pins. The stage stops when the list is empty, names a net that does not
exist, or when any instance differs from the base after the edits.

How the wiring is held
----------------------

A router that is free to do so moves neighbours of the nets it routes, and a
limit on its layers makes it route afresh every net that has wiring above the
limit. The stage therefore takes both choices away from it:

#. Every net that the edits did not touch becomes a special net for the
   session, with each shape of its wire copied into a special wire. Its own
   wire is set aside unchanged.
#. The touched nets keep their wiring. The router keeps what still connects
   their pins and removes what now leads to a pin that left the net. A
   touched net left with under two pins loses its wire.
#. The cut layer above the top layer (V4) is blocked in a window around the
   touched nets, but for an opening one track wide around each cut already
   there. New wiring cannot climb above M4, while the touched nets' own
   wiring above M4 stays as it is.
#. The router routes the touched nets. The blockages and special wires are
   then removed, and every set-aside wire is put back as it was.

A net's wire that is set aside and put back is the same object, so its shapes
are the base's exactly, on every layer.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``build/sge_top_eco/final/sge_top.odb``, ``.def``, ``.v``, ``.gds``
     - The ECO'd database, DEF, netlist and merged GDS (dates cleared)
   * - ``build/sge_top_eco/final/eco_report.txt``
     - Touched nets with their pins and routed length per layer, shapes per
       layer before and after, the GDS against the DEF, and the router's
       violation counts
   * - ``build/sge_top_eco/flow/results/asap7/sge_top/eco/``
     - The flow's files of the variant, with ``6_final.spef`` and the list of
       touched nets
   * - ``build/sge_top_eco/flow/reports/asap7/sge_top/eco/``
     - The router's violation reports, after routing and in the window with
       every wire back

Checks
------

The stage fails on any of the following. The run record "Top: metal-only
ECO trial on release 1.1" gives the bad inputs on which each check was seen
to fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Instances after the edits and after routing
     - Any instance is added, removed, moved, resized or turned
   * - Touched nets
     - The edit file lists none or an unknown one, a net of two pins or more
       has no wire, or a touched net has new wiring above the top layer
   * - Other nets
     - A net that the edits did not touch changed its pins or any shape of
       its wiring
   * - Frozen layers
     - A frozen layer's shape count differs from the base, or any shape on
       it is not the base's
   * - Router violations
     - The route or the check in the window leaves any violation
   * - Antennas
     - A touched net breaks an antenna rule (the kit has none)
   * - Wiring
     - Any net has an open, a dead end, a ring or a joint
   * - GDS
     - The GDS's wires per metal layer or vias per cut layer differ from its
       DEF's, which catches a merge that lost its vias

Limits
------

The stage routes without timing and repairs none. The final stage's timing
report and parasitics are written as for the base, and sign-off judges the
slack. Antenna repair was never exercised, because the kit has no antenna
rules. The V4 blockage covers only the window around the touched nets, so a
net that the router led beyond it could climb to M5, which the wiring report
would then fail. The stage adds no fill, as the top has none beyond its
filler cells.

Descriptor error 7
------------------

Release 1.2 makes one change in this way: a fill or gather whose slice has a
slice error set is refused with error code 7 (Dammam-SGE interface
specification, Error codes). The RTL, model, case and testbench changes are a
patch, ``eco/descriptor_error_7.patch``, that ``make eco-tree`` applies to a
copy of the project in ``build/eco/tree``. The frozen design's files stay as
they are, so ``make flow`` still builds the base.

The netlist patch builds only the difference. In the RTL the new term (a fill
or gather, its slice's error state, and no earlier code) is ORed into the
error code and the error flag. The error flag feeds the accept logic, and
through it the queue pointers, ``dsc_ready``, the clock-gate enables and the
work-queue pushes, so the new flag drives the old flag's loads and every
one of those follows. ``eco/descriptor_error_7.py`` writes the edit file from
the base top's routed netlist and DEF:

#. It finds the code bits at the D pins of the error queue's entry registers,
   and the error flag as the nets that equal the OR of the code bits on 4,096
   random vectors of every register and input. The flag's root is the one
   whose driver reads no net of the same function. The fill-or-gather decode
   and the slice bits are found the same way, and the slice errors are the
   outputs of ``u_complete.status_q``.
#. It builds the change from 18 gates. Four NAND2 give each slice's error,
   two AOI22 and one OAI22 select the descriptor's slice, an AOI21 forms the
   complement of the new flag and an inverter the flag, and a NAND2 and a
   NOR2 form the new term (the term and the old code are never both set).
   The slice bits come from their least loaded copies, a buffer of each
   flop's output, and two spare inverters give their true polarity, since
   the flop's output and the design's own inverter already drive six loads
   each and the select is the patch's late input.
#. A changed net keeps its wiring to its loads and takes its new gate as
   driver, and its old driver moves to a new net that the patch reads. This
   is how the error flag and code bit 0 change. A code bit whose wiring
   climbs to M5 keeps its net and its driver, and the term joins the driver
   at the inputs that together force its output high: code bit 1's AO21 at
   B through an XOR2, and code bit 2's OA21 at A1 through an XOR2 and at B
   through a NOR2 and an inverter, since B and the term can both be high.
   No wire on M5 or above then changes.
#. It checks the patch against the same function written from the registers
   on the random vectors, and stops on any difference.
#. It takes for each gate the nearest free spare of its type (every input on
   a tie net, the output unloaded), the gates of the late path from the slice
   bits to the error flag first. A gate stands near the design's cells that
   it joins and near the patch's gates that it feeds or reads, but a gate
   that reads only the design's nets stays by them, which keeps the stubs on
   those nets short. It writes the moves and the spares' connections.

The gates that the old flag and code bits drove keep their place and now read
the new nets. Nothing is removed, so the decoder's old flag logic stays in the
layout. ``make eco`` runs the whole change: it synthesizes the patched top
(the sign-off reference of the ECO'd top), writes the edits, runs the stage
above, and proves the ECO'd netlist equal to the patched RTL with scan held
off. ``make eco-signoff`` signs off the slice and the batch unit again in the
patched copy, whose bench files they read, and then the ECO'd top under
``signoff/sge_top_eco.toml``, whose frozen table holds V4 to Pad against the
base top. ``make eco-checks`` runs the project's own checks on the ECO'd top.
