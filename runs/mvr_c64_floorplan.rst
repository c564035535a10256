mvr_c64 floorplan
=================

``mvr_c64`` keeps ``mvr_c`` 1.0's die, pins and field pair, so the floorplan
question is where the 16 luma halves go. The area budget
(``mvr_c64_area_budget.rst``) rules none of the candidates out, so we tried
three arrangements that it supports, each at placement and global route
(``make flow-place flow-congestion LEVEL=mvr_c64``, four threads), and took
the better two on through the tree and a global route of the whole design.
The arrangement is a flow setting (``MACRO_LUMA_ARRANGEMENT`` with
``MACRO_ROW_SOUTH_SHARE``, ``MACRO_ROW_BAND`` and ``MACRO_STACK_GAP``) that
``flow/macro_place.tcl`` and the floorplan check both read.

A. Stacked halves in ``mvr_c``'s row: each bank's slot holds its low half under
   its high half, both facing the bank's channel (four halves, 556 pins,
   12.31 um), with three fifths of the free height below the row as in
   ``mvr_c``.

B. Two rows of eight halves: the forward reference's halves in a row under the
   backward reference's, each bank's two halves facing each other across a
   6.16 um channel, and a 24 um band between the rows for the aligners and the
   SAD array. The lower row is flipped (R180 and MX) so that both rows' read
   data face the band. The rows end at x = 173.8 um, which leaves the east
   region 75 um wide.

C. A with the row in the middle of the free height (19.4 um below, 20.0 um
   above), since the high halves' read data leave the row 43 um above its foot
   and need the southern strip less. The halves stand 1.08 um apart (see
   below).

The timing figures are setup at SS in ``func`` with the full constraints
(30 ps uncertainty, 5% OCV), scan flops and clock gates in place and ideal
clocks; the congestion map counts the global router's guides per gcell against
the tracks left after the reserve (``scripts/congestion_map.py``).

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
   * - Setup after placement (ps)
     - +8.4
     - +32.1
     - -26.6
   * - Setup over global routes (ps)
     - +0.6
     - +10.5
     - -8.9
   * - Overflow, M2 / M4 / M6 (tracks)
     - 0 / 1 / 0
     - 3 / 0 / 0
     - 0 / 0 / 0
   * - Die above what detailed routing can fill
     - 2.1%
     - 3.3%
     - 1.3%
   * - Gcells over 80%, horizontal / vertical
     - 5.8% / 1.5%
     - 9.5% / 3.8%
     - 5.6% / 1.5%
   * - Worst region (gcells over 100%)
     - north, 0.8%
     - channels and band, 1.6%; north, 1.6%
     - north, 0.6%
   * - Wire length (um)
     - 768,392
     - 876,516
     - 776,360

.. figure:: mvr_c64_floorplan/arrangement_A.png

   Arrangement A: placement (top) and congestion map (bottom), blue empty,
   red full, magenta over.

.. figure:: mvr_c64_floorplan/arrangement_B.png

   Arrangement B.

.. figure:: mvr_c64_floorplan/arrangement_C.png

   Arrangement C.

B gives the aligners a band of their own and its setup is the best at
placement, but its wire is 14% longer, the band and the channels are the
hottest region (20% of their gcells over 80%), the north strip above the upper
row is only 7.8 um high, and it ends with 3 tracks of overflow. We took it no
further.

A and C differ only in the row's height. The placement timing of both moves by
tens of picoseconds between runs that differ little (C without the gap gave
+48.4 ps after placement and +26.1 ps over global routes), so we judged them
on through the clock tree, the SLVT step and repair, and a global route of the
whole design (``make flow-grt``):

.. list-table::
   :header-rows: 1

   * - After the tree, the SLVT step and repair
     - A
     - C without the gap
     - C
   * - Worst setup after repair (ps)
     - -73.7
     - +22.8
     - -19.6
   * - SLVT share
     - 1.6%
     - 0.6%
     - 3.9%
   * - Overflow after global route (tracks)
     - 1
     - 5
     - 2
   * - Wire length after global route (um)
     - 814,069
     - 817,045
     - 821,916

A's worst path after repair runs from the ``vec_tready`` port to a clock
gate's enable, 98 ps short before repair. C with the gap ends the tree
stage 19.6 ps short, which the ECO round on the routed layout recovered
(below).

First routed layouts
--------------------

C without the gap went through the whole flow (``make flow-final
LEVEL=mvr_c64``, run H1). The ECO round ended at +29.8 ps setup and +8.6 ps
hold over our own extraction, but the router left 8 M4 spacing faults, one at
each stack's joint: the high half's first read pin lies 0.05 um above its
foot, and its wire came too close to the low half's obstruction, which
abutted. ``MACRO_STACK_GAP = 1.08`` (``flow/mvr_c64.mk``) parts the halves by
the width of their two halos, so no row is gained or lost between them. C with
the gap (run H2) routed with no fault, and its ECO round ended at +17.3 ps
setup and +5.6 ps hold.

Sign-off's ``power`` and ``ir`` groups ran on H1's layout before any closure
work, since the supply drop is the target this change moves most:

.. code-block:: text

   PASS  power        4 of 4 items passed, 660 s
   PASS  ir           2 of 2 items passed, 756 s
   drop/VDD  1.9026 % (at most 3), 13.3 mV at clkbuf_sram_13 (133.758, 61.29)
   drop/VSS  2.2163 % (at most 3), 15.5 mV at clkbuf_leaf_53_clk (8.802, 4.32)
   figures: power_mw=146.43

The whole power is 146.4 mW, as the budget expected (about 145 mW), but the
drop stays under C3's on VDD (1.90% against 2.08%) and rises to 2.22% on VSS,
well inside 3%. The VDD peak is where the budget put it, at an SRAM clock
buffer in the channel of bank 2 beside the low halves' clock pins, between the
two read bands. The VSS peak is a leaf clock buffer in the south-west corner,
outside the row. Both peaks are at clock buffers, as C3's was, and the
budget's scaling with the row's power (about 3.0%) overstated them. We did
not trace the drop over the macros themselves. No strap below M8 needed
strengthening.

We chose C.
