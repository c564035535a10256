mvr_c floorplan
===============

The area budget (``mvr_c_area_budget.rst``) leaves one open choice: the height
of the luma row, which splits 39.4 um of free height between the strip south
of the row and the one north of it. The aligners and the SAD array need the
southern strip, because the banks' read data leave the channels southward.
The descriptor intake, the chain unit and the vector output used the northern
strip in 1.5. We tried three heights, each with everything else the same: the
pins of ``flow/mvr_c_pins.csv``, the field pair under the north edge, the
target density of 0.68, and the keep-out bands of 1.5 where a strip is left.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - A
     - B
     - C
   * - Row
     - raised, 3/5 of the free height below (as 1.5)
     - at the top, all of it below
     - centred
   * - Setting ``MACRO_ROW_SOUTH_SHARE``
     - 0.6
     - 0.97
     - 0.5
   * - Row bottom (um)
     - 24.84
     - 39.42
     - 20.52
   * - Strip south / north (um)
     - 23.8 / 15.6
     - 38.3 / 1.1
     - 19.4 / 20.0

Each ran ``make flow-congestion flow-picture LEVEL=mvr_c`` to detailed
placement, then a global route of the placed design (``flow/congestion.tcl``)
with the flow's layer reserve. Timing is at SS in ``func`` with the layout
constraints (30 ps uncertainty, 5% OCV), scan flops and clock gates in place
and ideal clocks. The map counts the global router's guides per gcell against
the tracks left after the reserve (``scripts/congestion_map.py``).

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
     - 1.5 (R43 build)
   * - Setup after placement (ps)
     - +18.3
     - +48.3
     - +41.9
     - +15.9
   * - Setup over global routes (ps)
     - +1.1
     - -1.6
     - +14.8
     - +52.5
   * - Overflow, M2 / M4 / M6 (tracks)
     - 0 / 0 / 0
     - 11 / 5 / 1
     - 2 / 1 / 1
     - 185 in all
   * - Die above what detailed routing can fill
     - 1.3%
     - 6.5%
     - 4.5%
     - 0.1%
   * - Gcells over 80%, horizontal / vertical
     - 5.3% / 1.0%
     - 9.1% / 0.5%
     - 9.8% / 2.6%
     - 1.8% / 0.2%
   * - Worst region (gcells over 100%)
     - north, 0.2%
     - north, 48.3%
     - north, 1.0%
     - south, 0.1%
   * - Wire length (um)
     - 770,078
     - 721,030
     - 809,326
     - 769,985

.. figure:: mvr_c_floorplan/arrangement_A.png

   Arrangement A: placement (top) and congestion map (bottom), blue empty,
   red full, magenta over.

.. figure:: mvr_c_floorplan/arrangement_B.png

   Arrangement B.

.. figure:: mvr_c_floorplan/arrangement_C.png

   Arrangement C.

B gives the aligners and the SAD array one strip of 38 um, and it has the
shortest wire. But the nets that run east and west along the north edge (the
field beat from the fill to the chain unit, the descriptor fields) then have
only the 1.1 um above the row and the M5 to M7 tracks over it. Half of the
gcells in that band are over capacity, the global router ends with 17 tracks
of overflow, and setup over the global routes is already 1.6 ps short. C
gives both strips about 20 um. Its timing is best, but both strips are
crowded (15% of their gcells over 80%), it overflows by 4 tracks, and its
wire is 5% longer than A's.

A keeps 1.5's proportions. It is the only one of the three with no overflow,
has the fewest hot gcells, and meets setup over global routes with 1.1 ps to
spare before the tree, the SLVT step and repair. Its worst paths run from the
banks' read data into the aligners' window registers. We chose A, and it is what ``flow/mvr_c.mk``
sets.

First layout of A
-----------------

Run C1 took A through the whole flow (``make flow-final LEVEL=mvr_c``, about
five minutes at four threads) and sign-off's timing groups on the result
(``make flow-signoff-timing LEVEL=mvr_c``).

.. code-block:: text

   [INFO FLW-0982] SLVT swap: 3785 cells swapped, 7.0% of 54039 standard cells SLVT.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0971] ECO: after  setup    39.4 ps (TNS      0.0), hold     8.1 ps (TNS      0.0).
   PASS  electrical   13 of 13 items passed, 243 s
   PASS  slack        42 of 42 items passed, 244 s
   PASS  clocks       16 of 16 items passed, 1145 s
   figures: period_ns=0.8 setup_slack_ns=0.03217 hold_slack_ns=0.007267

Setup met with 32.2 ps to spare and hold with 7.3 ps (1.5: +32.7 and +5.2).
The router left no violation. The SLVT step took 3,785 cells where 1.5 took
534, because after the tree 3,539 cells were on paths short of its 30 ps
margin. That is 7.0% of the cells, against the 32% limit.

By region the final cells fill the west strip to 71%, the southern strip to
54%, the channels to 71%, the northern strip to 54% and the east region to
71% of their free area (64.0% overall, ``scripts/area_budget.tcl``). The
placer moved about 670 um2 out of the east region, less than the 1,000 um2
that the budget's even spread would take: the chain unit and the search now
sit largely in the channels and the north, part of the backward aligner in
the channels, and part of the forward aligner in the west strip. The
registers, the descriptor intake and the scaler stay east. The
southern strip's routed wire takes 53.4% of the M4 tracks there (57%
foreseen), 9.5% of them for the read data and 5.0% for the candidates.

In C1 one east pin sat 0.01 um under the die's top edge, where the scaled
order had piled the top pins of that edge into the corner, and the router
warned of metal by the edge (DRT-9970). ``flow/pin_scale.py`` now pushes such
a pile back so that the last pin keeps 1.0's distance from the corner
(0.74 um), and later runs use that list.
