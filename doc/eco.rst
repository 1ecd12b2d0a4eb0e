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
the top's own build in ``build/sge_top/flow`` and reads the edit file
``build/sge_top_eco/edits.tcl``, where a change's edit script is expected to
write it. The variables below point it elsewhere.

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

Example: descriptor error 7 in release 1.2
------------------------------------------

Release 1.2 made one late change in this way: a fill or gather whose slice
has a slice error set is refused with error code 7 (Dammam-SGE interface
specification, Error codes). From release 2.0 the change is in the RTL, the
model, the cases and the testbench, and the top is laid out with it, so no
metal-only change carries it. The release 1.2 files of the ECO are kept at
commit ddc8434 and are not in the current tree:

.. list-table::
   :header-rows: 1

   * - File at ddc8434
     - Contents
   * - ``eco/descriptor_error_7.patch``
     - RTL, model, case generator, case files and testbench changes
   * - ``eco/descriptor_error_7.py``, ``scripts/eco_logic.py``
     - Edit script, and the gate-level netlist functions that it uses
   * - ``eco/eco.mk``
     - ``make eco``, ``eco-tree``, ``eco-synth``, ``eco-edits``,
       ``eco-prove``, ``eco-bench``, ``eco-signoff`` and ``eco-checks``
   * - ``signoff/sge_top_eco.toml``
     - Sign-off settings of the ECO'd top, with its frozen table and goals

The frozen design's files had to stay as they were, so the patch was applied
to a copy of the project in ``build/eco/tree``. ``make eco`` synthesized the
patched top as the reference, wrote the edit file from the base top's routed
netlist and DEF, ran the stage above and proved the ECO'd netlist equal to the
patched RTL with scan held off. ``make eco-signoff`` signed off the slice and
the batch unit again in the patched copy, whose bench files they read, and
then the ECO'd top, whose frozen table held V4 to Pad against the base top.
``make eco-checks`` ran the project's own checks on the ECO'd top.

In the RTL the new term (a fill or gather, its slice's error state, and no
earlier code) is ORed into the error code and the error flag. The error flag
feeds the accept logic, so the new flag had to drive every load of the old
one. The edit script built only that difference:

#. It found the code bits at the D pins of the error queue's entry registers,
   and the error flag, the fill-or-gather decode and the slice bits by their
   function on 4,096 random vectors of every register and input.
#. It built the change from 18 gates and checked it against the same function
   written from the registers.
#. A changed net kept its wiring to its loads and took its new gate as
   driver, and its old driver moved to a new net that the patch reads (the
   error flag and code bit 0).
#. A code bit whose wiring climbs to M5 kept its net and driver, and the term
   joined the driver at the inputs that force its output high (code bits 1
   and 2). No wire on M5 or above then changed.
#. Each gate took the nearest free spare of its type, the late path's gates
   first. A gate stood near the cells and the patch's gates that it joins,
   but a gate that reads only the design's nets stayed by them, which keeps
   the stubs on those nets short.

Nothing was removed, so the decoder's old flag logic stays in the layout of
release 1.2. The first edits missed setup by 30.5 ps, because they tapped the
slice bits at outputs that already drove six loads each and the select gates
stood 21 um apart. Taking each slice bit from its least loaded copy and
placing the gates by each other and by the nets that they read brought the
ECO'd top to +8.1 ps (run record "Release 1.2 build, ECO and release runs",
Timing of the patch). A later change needs its own patch, edit script and
sign-off settings, for which the files at ddc8434 are a model.
