Clock tree, hold and the first routed layouts
=============================================

The first tree (BUFx12 buffers, SRAM clock pins hung on the nearest register
leaves, hold margin 10 ps) reached 298.7 to 340.1 ps of insertion at SS with
41.4 ps of skew. Four macros could share one leaf up to 56 um away, and their
25 fF clock pins made those leaves 100 ps late (440 ps at
``u_ref1_bank[1]``), so the write data into them missed hold by 112 ps and
repair took 11,749 hold buffers. With the scan enable left free in the layout
constraints, 8,224 of the 10,640 endpoints under 10 ps of hold slack were
scan inputs.

We then gave each macro a leaf of its own, one BUFx4 on a tap chosen so that
the macro's clock arrives about 55 ps ahead of the flops that drive it, built
the tree from BUFx12, BUFx16f and BUFx24 with a skew bound of 30 ps, and
ordered each scan chain by clock leaf with a nearest-neighbour walk inside
each leaf. Shift paths within one leaf rose from 5,311 to 14,858, and hold
buffers fell to 4,470.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion SS (ps)
     - Skew (ps)
     - Hold buffers
     - GR overflow
     - Router violations
   * - R1
     - 298.7 to 340.1
     - 41.4
     - 11,749
     - not routed
     -
   * - R2
     - 296 to 362
     -
     - 9,347
     - 48
     -
   * - R4
     - 301.7 to 319.4
     - 17.6
     - 3,976
     - 95
     - 0
   * - R5
     - 301.7 to 319.4
     - 17.6
     - 4,470
     - 52
     - 0
   * - R7
     - 283.2 to 301.4
     - 18.2
     - 4,505
     - 2 edges, 0 on every layer
     - 0

R4's grouped scan order lengthened the shift wires from 48.8 to 76.0 mm and
raised overflow to 95; R5's walk inside each leaf brought them back to
55.5 mm.

The remaining overflow always sat on columns of M5 straps (x = 4.86 + 5.4k
um), where the supply via stacks from M2 to M5 take M4 tracks. More
congestion rounds changed nothing. A per-layer reserve of M2 0.40, M3 0.30,
M4 0.25 and M5 to M7 0.10 took overflow from 42 to 2 edges, because M5 to M7
were only 15 to 36% used and carry long runs with few vias. Drawing the
stacks' M3 and M4 pieces at minimum width on the tracks then added about 26k
M3 and 13k M4 capacity and cleared the last edge.

Sign-off's timing checks on R5 (``--only slack,electrical,clocks``) passed:
setup in ``func`` at SS +44.8 ps (scaler multiplier into ``product_low``),
hold at FF +3.4 ps, ``shift`` setup +118.5 ps, mean insertion 288.6 ps,
skew 21.2 ps, port skew 9.2 ps and clock-pin slew 43.2 ps at TT.
