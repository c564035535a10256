Trial placement at 889 ps
=========================

The first netlist of the whole RTL was synthesized flat with every register
kept (46,261 cells, 18,007 registers, 8,726 um2 of cells) and placed in the
frozen outline with scan flops swapped in, clock gates, 5% OCV and the
specification's uncertainty. Timing was read at SS in ``func`` with ideal
clocks.

The worst path ran from ``pix_tlast`` through the fill's packet checks into
``u_fill.holding`` (+54.3 ps). Then came the SAD sums into best select
(+57 ps), the scaler's partial products (+57 to +69 ps) and the hop loop,
from the field macro's read data through the add, saturation and bypass into
``u_chain.accumulator_x`` (+61.7 ps, -48 ps before repair). Every path met
the goal of the trial (no worse than -44 ps) with margin, so no RTL path was
changed for timing.

Global routing over the placement left 185 overflow tracks, all in the strip
under the macro row (y 17 to 28 um). The read pins take the lower 37 um of
each macro's pin edge, so tile reads leave the channels southward and both
aligners and the SAD array crowd into that 27 um strip (58% dense against
38% north of the row). The next runs raised the row, put a 40% partial
blockage in a band under it and reserved more of M2 to M4 for global routing.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Overflow
     - WNS at global route (ps)
   * - v0
     - as placed
     - 185
     - +52.5
   * - v1
     - 40% blockage in a 6.5 um band under the row
     - 87
     - +46.6
   * - v2
     - row raised, 3/5 of the free height below it
     - 111
     - +50.2
   * - v3
     - v1 and v2
     - 54
     - +26.7
   * - v4
     - v3, a 4.3 um band above the row, routability target 0.9
     - 50
     - +59.4
   * - v4 + reserve
     - layer reserve M2 0.45, M3 0.35, M4 0.25, M5 to M7 0.15
     - 33
     - +58.3

Hold at FF read -19.3 ps (TNS -1,254 ps), every path into the macros'
address and data pins, as the design review's DR15 predicted. It was left to
the clock-tree stage.
