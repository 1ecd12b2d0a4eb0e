Dammam-SGE release 1.0
======================

Release 1.0 is Dammam-SGE as built by ``make signoff`` from a clean checkout
of commit 7ca79f3: the top level ``sge_top`` with four select slices
(``sge_slice``) and one batch unit (``sge_batch``) as hardened partitions and
21 SRAM macros, in ASAP7 at 1.125 GHz. The sign-off runs of that build are
runs 47 (``sge_slice``), 48 (``sge_batch``) and 49 (``sge_top``) in the table
of runs. Runs 50 to 52 are ``signoff run signoff/NAME.toml --release`` on the
same layouts, which applies the release bars and fails on any open item. You
build the hand-off package with ``make handoff``, and the integration guide
tells you how to use it.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - make signoff
     - Release run
     - Open items
   * - ``sge_slice``
     - ``SIGNOFF PASS`` (run 47)
     - ``SIGNOFF PASS`` (run 50)
     - none
   * - ``sge_batch``
     - ``SIGNOFF OPEN`` (run 48)
     - ``SIGNOFF FAIL`` (run 51)
     - ``goals:die_area_um2``, 9,846 um2 against 9,130
   * - ``sge_top``
     - ``SIGNOFF OPEN`` (run 49)
     - ``SIGNOFF FAIL`` (run 52)
     - ``levels:sge_batch``, the batch unit's run is OPEN

The release runs apply the release bars, under which a listed item fails
instead of leaving the run open. The slice passed them. The batch unit failed
on its outline goal alone and the top on its levels item alone, since the
batch unit's release run is not PASS. Every other check passed in all three,
with the figures of runs 47 to 49. The report lines are in the run record of
the release build.

The slice is signed off. The batch unit and the top are not, and the design
is not signed off against every target, because of the one miss below.

Closed
------

Every check of the sign-off command passed at every level in runs 47 to 49,
apart from the two open items above, and every project check of ``make
signoff`` passed.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Setup at SS, 5% OCV, every mode
     - slice +40.6 ps, batch unit +20.9 ps, top +24.0 ps, flat +22.4 ps
     - 47, 48, 49, flat timing of 49
   * - Hold at SS and FF
     - slice +7.6 ps, batch unit +18.1 ps, top +11.9 ps, flat +9.9 ps
     - 47, 48, 49, flat timing of 49
   * - Boundary budgets, flat
     - every boundary within its budget, least margin 4 ps (``u_slice1``
       ``wq_ready``)
     - flat timing of 49
   * - Static IR drop (estimate)
     - slice 0.37%, batch unit 0.66%, top 2.02% VDD and 1.87% VSS, within
       0.8% and 2.2%
     - 47, 48, 49
   * - DRC and LVS
     - no DRC marker in the sampled windows (beyond the rules that stock
       blocks break too), and every pin and port on its net when the GDS's
       metal and vias are traced to the cells' pins (the kit has no device
       extraction)
     - 47, 48, 49
   * - Throughput and latency
     - 4.000 lines a cycle, 11 cycles against 15
     - testbench in 47 to 49
   * - Coverage and mutants
     - 100% lines and branches, mutants 93.3% / 95% (slice), 100% / 100%
       (batch unit), 86.7% / 100% (top)
     - 47, 48, 49
   * - SLVT share, channels, keep-out, floorplan, scan shift, four-state
       reset, clock slew
     - all within their targets
     - project checks of the build
   * - Hand-off package
     - every item present and equal to its manifest, resolved SDCs within
       0.000 ps of the project's
     - ``make handoff`` of the build

Open
----

The batch unit starts at 48.9% utilization against the requirements' 53%,
so its outline (204.876 x 48.060 um, 9,846 um2) misses the 9,130 um2 goal of
the locked limits. At 53% the outline is 204.876 x 44.550 um. Three attempts
before the RTL freeze (macro halos, a pin channel for each staging file, M6
supply straps) and run 39 with the frozen netlist failed in global routing,
with 35,000 to 47,000 tracks of overflow over the staging files. Run 43
turned the staging files on their side, which would relieve the routing
(13 edges short in a global route by hand), but the router then reached only
12 of each file's 208 pins, because the kit's M4 area and spacing rules
leave room for a via only at the ends of a row of pins 0.096 um apart.

After the release, the nets across the standing files were counted by class
on the 53% outline (run 53). One column's lines must reach the other's in the
input register, and every line bit must then pass its file on the way to the
write port on the east edge, so any arrangement puts about 1,085 nets on a
cut through the files, where the router counts 866 tracks. A fifth attempt
(run 54) held the merge output and write registers to that arrangement. It
brought those flows down to the count's least, and global routing still
failed with 1,261 nets on 834 tracks. A sixth attempt (runs 55 to 57) kept
the released height of 48.060 um, where the files' cut routes, and took the
53% in width (189.324 um), with the top to jog the east column's lines into
the narrower unit. Global routing passed, and detailed routing stopped at
1,476 violations where the strip under the files opens into the logic,
whose region west of the files is 15.5 um narrower and 60% full against 50%.
The records are in ``runs/`` (``sge_batch_cut_count.rst``,
``sge_batch_attempt5_regions.rst`` and ``sge_batch_attempt6_narrow.rst``).

Release 1.0 therefore stands. The miss is listed in ``signoff/pending`` under
the requirements' rule for a target that three well-founded attempts have
missed, with the count as its cause, and the top's levels item is listed with
it, since the top's run reads the batch unit's verdict.

Not run
-------

- DRC outside the windows that the sign-off command draws (36 of 168 in the
  slice, 36 of 105 in the batch unit, 218 of 1,089 in the top). Four more
  draws of each level (seeds 2 to 5) passed on layouts identical to these,
  runs 33, 34, 38 and 40 to 42. How far the draws overlap was not counted.
- DRC and LVS inside the SRAM macros, which the kit gives as abstracts only.
- Timing at the typical corner in flat timing, and the typical corner of the
  partitions' views beyond their writing.
- Sign-off of the batch unit at 53%, since no floorplan at 53% routed
  (runs 6 to 8, 39, 43 and 53 to 56), and the top's jog of the east column's
  lines that the sixth attempt would need.
- Fewer hold buffers by port delays from the top's minimum arrivals or a scan
  order along the clock tree's leaves. A probe without any hold repair (run
  57) stopped in detailed routing under the first staging file as run 55
  did, so they would not make the 53% outline route.

Known weaknesses
----------------

.. list-table::
   :header-rows: 1

   * - Weakness
     - Run
   * - The top's IR drop rests on the bump map that the specification assumes
       (7 columns at 50 um, 16 um pads) and leaves 0.18% of margin. The chip
       team must confirm the map.
     - 49
   * - Every timing and power figure uses the SRAMs' typical-only views with
       a 10% derate (estimates).
     - 47 to 49
   * - Flat timing leaves 4 ps on the slices' ``wq_ready`` budget and 9 ps on
       the batch unit's ``wr_ready``. The top's share of a boundary moves by
       about 10 ps from one top layout to the next.
     - flat timing of 49
   * - The partitions record their clock insertion with the layout flow's
       parasitics. With the sign-off parasitics the slices' registers sit up
       to 4 ps after the top's at SS and 9 ps at FF, inside the 10 ps that
       the budgets allow.
     - flat timing of 49
   * - The top's global routing ends with two edges over capacity on the M7
       buses, which detailed routing clears.
     - 49
   * - Hold buffers make up 17% of the routed cells (26,582 of 160,552).
     - 47 to 49
   * - Seven mutants survive the default draws (slice 3, top 4). Two need a
       reset shorter than the specification's minimum, and the rest change
       only values that no output reads or that the specification leaves
       free (testbench guide, Mutant survivors).
     - 47, 49
   * - The resolved SDCs are checked in a plain timer with the kit's
       sequential Liberty mended at the clock gates (the file headers say
       how), because the stock view leaves gated registers unclocked in
       ``shift`` there.
     - ``make handoff``
