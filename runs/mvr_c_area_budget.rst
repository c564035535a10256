mvr_c area budget
=================

The derivative ``mvr_c`` takes release 1.5's netlist into a die of at most
31,660 um2, twice as wide as tall. Before any layout of it we counted what
release 1.5 needs and set that against what the smaller outline offers. The
figures of release 1.5 come from its layout as recorded by R43 (final DEF
``d51f24aa...``, rebuilt in the main build), counted by
``scripts/area_budget.tcl``. Those of the new outline come from its floorplan
(the tap-cell stage of ``make flow-floorplan LEVEL=mvr_c``), which places the
macros and taps and nothing else.

How the flow counts
-------------------

Utilization is the area of the standard cells and the macros over the core,
as ``flow/floorplan.tcl`` sizes an outline and as the outline and floorplan
checks read it. Both checks take the cells from the synthesized netlist, so
the figure is the starting utilization. The free area is different: it is the
row area that the macros and their 0.54 um halos leave, which is where the
placer spreads cells against its target density (``PLACE_DENSITY``). The
scan swap (about 1,330 um2, since every flop becomes ``SDFHx1``) and the tap
cells come after the starting figure but before placement, so the density
budget counts them.

Release 1.5
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (R43)
   * - Die, core
     - 281.34 x 140.67 um (39,576 um2), core 277.02 x 138.51 um (38,370 um2)
   * - Macros
     - 11,938.1 um2 (eight 16.72 x 84 um luma banks, two 8.36 x 42 um field macros)
   * - Synthesized cells
     - 8,503.2 um2 (45,061 cells)
   * - Starting utilization
     - 53.3% (target 54%)
   * - Final utilization
     - 60.1%
   * - Free area
     - 25,371 um2
   * - Cells after scan swap and taps
     - 10,020 um2, 39.5% of the free area
   * - Cells at global placement
     - 10,382 um2, 40.9% (target density 0.62)
   * - Cells at the end
     - 11,291 um2, 44.5%

The units at the end, with what the flow added (um2, counted by
``area_budget.tcl``, which gives the numbered logic of synthesis to the unit
of most of its named neighbours):

.. list-table::
   :header-rows: 1

   * - Unit
     - Area
     - Unit
     - Area
   * - u_regs
     - 1,815
     - u_vec_out
     - 435
   * - u_fwd_aligner
     - 1,628
     - u_scaler
     - 403
   * - u_bwd_aligner
     - 1,613
     - u_search
     - 332
   * - u_cache
     - 757
     - others (APB, best, resets)
     - 95
   * - u_fill
     - 741
     - hold buffers
     - 481
   * - u_desc_in
     - 682
     - clock tree and gates
     - 362
   * - u_sad
     - 674
     - repair buffers
     - 312
   * - u_chain
     - 621
     - taps, spares, port buffers
     - 321

From the floorplan to the end the flow added 1,271 um2 (13%): repair, hold
buffers, the tree and the spares. Hold buffers are the largest share, and
most of them sit at the SRAM inputs and the pixel intake.

The new outline
---------------

The largest die twice as wide as tall within 31,660 um2, on whole rows of
0.27 um and sites of 0.054 um, is 465 rows by 4,650 sites: 251.10 x 125.55 um
(31,526 um2). With release 1.5's margins (2.16 um at the sides, 1.08 um at top
and bottom) the core is 246.78 x 123.39 um (30,450 um2), also exactly 2:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - mvr_c
     - Against 1.5
   * - Starting utilization, 1.5's netlist
     - 67.1%
     - +13.8 points
   * - Free area
     - 17,452 um2
     - -31%
   * - Cells after scan swap and taps
     - 9,997 um2, 57.3%
     - +17.8 points
   * - Expected at global placement
     - about 10,360 um2, 59.4%
     - +18.5 points
   * - Expected at the end
     - about 11,270 um2, 64.6%
     - +20.1 points

The starting figure, 67.1%, is what the outline checks hold ``mvr_c`` to, one
way, so that a netlist which grows by more than half a point is caught. The
expected end figure assumes that the flow adds what it added in 1.5, less the
23 um2 of taps that the smaller core drops.

The target density cannot stay at 0.62, which is barely over the 59.4% mean
that placement must reach. We set 0.68, which leaves the placer 8.6 points
over the mean to even out hot spots. In 1.5 the margin was 21 points, so this is
the tightest figure of the budget.

Macros
------

``flow/macro_place.tcl`` sizes each channel so that every signal pin on the
two facing edges gets one vertical track of M3, M5 and M7 with 30% left for
the channel's own wiring: 534 pins give 11.88 um between luma banks, and 148
give 3.29 um between the field macros. A pair (two banks, one channel, one
halo each side) is 46.40 um wide, so the row of four pairs spans 184.5 um,
from x = 12.16 um behind the 10 um window-stream strip to x = 196.68 um. It is
84 um tall and is the one row that fits, since the core is 123.39 um tall.
That leaves 39.4 um of free height to share between the strips below and
above the row (1.5 had 54.5 um). The field pair, 20.0 um wide, stays under the
north edge 4 um below the core, centred east of the row at x = 212.80 um.

Regions
-------

The row splits the free area into five regions. The table sets the area each
offers against what 1.5 put in the same region. Release 1.5 raised its row to
leave three fifths of the free height below it, and the figures assume the
same here (a southern strip of 23.2 um and a northern one of 15.1 um).

.. list-table::
   :header-rows: 1

   * - Region
     - 1.5 free (um2)
     - 1.5 cells (um2)
     - 1.5 density
     - mvr_c free (um2)
     - 1.5's cells there
   * - West strip
     - 1,338
     - 308
     - 23.0%
     - 1,187
     - 25.9%
   * - South of the row
     - 6,002
     - 3,135
     - 52.2%
     - 4,308
     - 72.8%
   * - Channels
     - 3,609
     - 1,803
     - 50.0%
     - 3,609
     - 50.0%
   * - North of the row
     - 3,871
     - 1,414
     - 36.5%
     - 2,775
     - 50.9%
   * - East of the row
     - 10,552
     - 4,632
     - 43.9%
     - 5,573
     - 83.1%
   * - All
     - 25,371
     - 11,291
     - 44.5%
     - 17,452
     - 64.7%

With 1.5's placement the east region would be 83% full and the southern
strip 73%, which we don't expect to route. Neither can hold its 1.5 units, so the
budget holds only if the placer moves about 1,000 um2 out of the east region
into the channels, the west strip and the north, and about 300 um2 out of the
south. The channels and the west strip then rise from 50% and 26% toward the
65% mean. That is a move the placer makes by itself once the target density
binds.

The aligners and the SAD array are the units that must stay south of the
row. Each bank's read data (its 128 ``rd_out`` pins) sits in the lower 37 um
of its pin edge, so the tile reads leave the channels to the south, and the
aligners that take them feed the SAD array beside them. In 1.5 they filled
2,684 um2 of the southern strip and 823 um2 of the channels. In a strip of
23.2 um they alone would fill 62% of it. So the southern strip can hold the
aligners' read side and the SAD array, but little else, and the part of the
cache that 1.5 put there (242 um2) must move into the channels.

Routing demand south of the row
-------------------------------

``scripts/route_demand.py`` counts the routed wire of 1.5's final DEF in the
southern strip (x from 12.16 to 196.68 um, y from 1.08 to 33.49 um) against
the tracks of each layer there. The read data are the nets driven by the luma
banks' ``rd_out`` pins, and the candidate broadcast the nets driven by the
aligners' window registers.

.. list-table::
   :header-rows: 1

   * - Layer
     - All nets
     - Read data
     - Candidates
     - Expected in 23.2 um
   * - M2 (horizontal)
     - 20.2%
     - 4.8%
     - 0.8%
     - 28%
   * - M3 (vertical)
     - 24.2%
     - 0.7%
     - 0.7%
     - 24%
   * - M4 (horizontal)
     - 41.0%
     - 8.4%
     - 2.9%
     - 57%
   * - M5 (vertical)
     - 16.6%
     - 1.5%
     - 0.8%
     - 17%
   * - M6 (horizontal)
     - 27.2%
     - 5.0%
     - 1.8%
     - 38%
   * - M7 (vertical)
     - 8.1%
     - 0.6%
     - 0.1%
     - 8%

Horizontal wires keep their length when the strip gets lower, so their share
of its tracks grows with 32.4/23.2 = 1.40, while vertical wires shrink with
the strip and keep their share. M4 then carries 57% of its tracks, under the
75% that the router's reserve leaves it (``flow/route_layers.tcl``). The
strip is therefore routable if its cells stay near 1.5's density. The read
data and the candidates together take about a quarter of the use of M4 and M6, so the
rest of the demand is the local wiring of the aligners and the SAD array.

Pins
----

Every pin keeps its edge, layer and shape, and each edge keeps release 1.0's
order (``flow/pin_scale.py`` writes ``flow/mvr_c_pins.csv`` from
``flow/pins.csv``). Positions scale with the edge, 0.8925 on every edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - 1.5 mean pitch (um)
     - mvr_c mean pitch (um)
     - mvr_c closest on one layer (um)
   * - West (pixel stream, window cache)
     - 532
     - 0.261
     - 0.233
     - 0.384 (M4), 0.448 (M6)
   * - East (vectors)
     - 131
     - 0.809
     - 0.727
     - 0.096 (M4), 0.128 (M6)
   * - North (descriptors)
     - 131
     - 0.615
     - 0.551
     - 0.096 (M5), 0.128 (M7)
   * - South (APB, clocks, resets, scan)
     - 119
     - 2.211
     - 1.974
     - 0.096 (M5), 0.128 (M7)

The shorter edges carry the densest edge, the west with 532 pins on M4 and M6.
Its closest pins on one layer stand 0.384 um apart (eight M4 tracks), well over
the two tracks that the pin placer keeps.

Clock tree
----------

The clock enters in the middle of the south edge. The farthest sink is a
corner of the core, 277 um of Manhattan distance away in 1.5 and 247 um in
the new outline. Had insertion grown with distance alone, 1.5's 340 ps over
277 um would give 37 ps less. The leaf levels behind the clock gates and the
SRAM clock buffers don't shrink with the die, so we expect 15 to 35 ps less,
about 305 to 325 ps at SS, with the skew near 1.5's 55 ps because the SRAMs
keep their clock buffers and leads.

Conclusion
----------

The outline holds release 1.5's netlist at a starting utilization of 67.1%
and an expected final density of about 65% of the free area. The budget
rules out 1.5's placement as it stands (the east region would be 83% full)
and leaves the southern strip room for the aligners and the SAD array alone.
It rules out no arrangement before a run, so the floorplan record tries three
with the row at different heights.
