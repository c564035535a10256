mvr_c 1.0: release 1.5 in an outline a fifth smaller
=====================================================

``mvr_c`` is release 1.5's RTL, netlist, constraints, ports and period
(800 ps) in a die of 251.10 x 125.55 um (31,526 um2), four fifths of 1.5's
39,576 um2 and exactly twice as wide as tall. The budget came first
(``mvr_c_area_budget.rst``), then three heights of the luma row were judged
at placement and global route (``mvr_c_floorplan.rst``). This record covers
the sign-off runs of the chosen arrangement and compares the result with
release 1.5 (R43).

Budget against what was built
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Built (C3)
   * - Starting utilization
     - 67.1%
     - 67.1% (outline check)
   * - Cells with taps at global placement
     - about 10,360 um2, 59.4% of the free area
     - 10,377 um2, 59.5% (CA)
   * - Cells with taps at the end
     - about 11,270 um2, 64.6%
     - 11,208 um2, 64.2%
   * - Final utilization (cells and macros over the core)
     -
     - 75.5% (1.5: 60.1%)
   * - East region at the end
     - 83% with 1.5's placement, to be spread
     - 71.4%
   * - Southern strip at the end
     - 73% with 1.5's placement
     - 53.9%
   * - M4 use of the southern strip's tracks
     - 57%
     - 53.4% (C1)
   * - Clock insertion at SS
     - 305 to 325 ps
     - 330 ps (mean arrival 305.5 ps)

The flow added about what it added in 1.5. Repair cells came to 310 um2
(1.5: 312), hold buffers to 409 um2 (481), and the clock tree and gates to
384 um2 (362). The tree builder made 1,095 buffers for ``clk`` where 1.5
made 976. Spares
follow 1.2's plan: 608 cells in 32 groups (1.1% of the cells), every logic
cell within 27.1 um of a group.

The insertion came out 5 ps over the budget's range, whose estimate scaled
the distance alone. It is 20 ps under the 350 ps limit.

C2: the first whole sign-off
----------------------------

Commit 2b93b5e ran ``make signoff LEVEL=mvr_c SIGNOFF_ARGS=--record`` in the
main build. Every check passed except ``ir``, which stopped on VSS:

.. code-block:: text

   ERROR ir           1 of 2 items passed, 1371 s
   drop/VDD  2.0763 % (at most 3), 14.5 mV at clkbuf_leaf_48_clk (76.788, 66.15)
   drop/VSS  power.sources: ['M9', 29.16, 116.0] lies on no wire of VSS

In the smaller die the grid's M9 straps stop at y = 115.28 um (VSS) and
117.88 um (VDD), while the bump rule of ``flow/ir_estimate.tcl`` only kept the
points 2 um under the die's top. The top VSS bumps' upper points (y = 116 um)
fell off their straps. The rule now keeps every point half a micron inside
its strap's ends (commit d39b2e7), which moves those six points to
114.78 um and leaves ``mvr``'s list unchanged.

C3: mvr_c recorded
------------------

Commit d39b2e7 ran ``make signoff LEVEL=mvr_c SIGNOFF_ARGS=--record`` in the
main build and exited 0 after 1,957 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       1 of 1 items passed
   PASS  ir           2 of 2 items passed, 1205 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... die_area_um2=31526 ... cell_area_um2=11046 wire_length_um=6.6406e+05 power_mw=111.35
     period_ns=0.8 setup_slack_ns=0.032619 hold_slack_ns=0.006344 ... cell_power_mw=22.903
     die_width_less_twice_height_um=0
   SIGNOFF PASS mvr_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   flow-equivalence-final: PASS, 2189 compare points proved in 17 s
   PASS clock-tree: clk over 18045 sinks, 330 ps insertion and 39 ps skew at slow, 199 ps insertion
     and 23 ps skew at fast (limits 350 ps, 80 ps)
   PASS clock-slew: every clock pin within its limit; worst clock-pin slew 56.1 ps (slow, func)
   PASS slvt-share: 5.4% of 56185 cells are SLVT (limit 32%; LVT 53165, RVT 0, SLVT 3020)
   PASS outline: die 251.100 x 125.550 um (2.0000:1), starting utilization 67.1% (target 67%), final 75.5%
   PASS views: ... model slack -1.8 ps from flat at worst for setup at SS and +0.4 ps for hold at FF
     after common offsets of 16.4 (clk), 8.6 (pclk) ps at SS and -6.8 (clk), -4.1 (pclk) ps at FF
   PASS abstract-layout: 251.100 x 125.550 um, 913 pins, each with the layout's shapes

``frozen`` held each edge's pin order to release 1.0's pins (``pin_order``,
0 changes). Every goal was met: the die (31,526 um2, at most 31,660), its
shape (width less twice the height 0), ``cell_power_mw`` (22.90 mW, at most
25.0), ``bench_cycles_per_block`` (8) and ``period_ns`` (0.800). The SRAM
models, the four-state reset on the RTL and the final netlist, the scan
shift through all 16 chains (18,035 flops), the pin edges and the abstract
against the layout passed too. The final DEF has SHA-256 ``3169c640...``.

C4: the release run
-------------------

A clean clone of commit 5bd04d0, which records C3's rows, ran ``make signoff
LEVEL=mvr_c SIGNOFF_ARGS=--release`` with an empty HOME and exited 0 after
2,220 s, with CI beside it (``make ci`` passed in 689 s):

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 186 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mvr_c: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   flow-equivalence-final: PASS, 2189 compare points proved in 15 s

It rebuilt release 1.0's pins from commit 1ba5869 and judged ``frozen``
against them, compared every figure with C3's rows (``record``) and met every
goal. The final netlist was proved equal to the RTL, and every own check
passed, with the figures of C3. The final DEF is byte for byte C3's (SHA-256
``3169c640...``), and so is the LEF (``ee4432cb...``).

C5: the release commit recorded beside the locked files
-------------------------------------------------------

C3 ran on the sources of commit d39b2e7, and its rows were committed in
5bd04d0. That commit, in a work tree beside the locked files, then ran
``make signoff LEVEL=mvr_c SIGNOFF_ARGS=--record`` from an empty build folder,
after R46, and exited 0 after 2,311 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvr_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures that it wrote left ``runs/signoff.csv`` unchanged, the DEF is
C3's, and the proof and every own check passed again.

R46: release 1.5 on the same commit
-----------------------------------

The two levels share the flow's scripts, and ``mvr``'s layout must not move.
Commit 5bd04d0 in a work tree beside the locked files ran ``make signoff``
(``mvr``, the default level) from an empty build folder and exited 0 after
2,137 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 149 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mvr: 30 passed; not applicable: antenna, rebuilt, levels, faults
   flow-equivalence-final: PASS, 2189 compare points proved in 16 s
   PASS abstract-layout: 281.340 x 140.670 um, 913 pins, each with the layout's shapes
   PASS abstract: mvr.lef is release 1.3's (SHA-256 7cd52cd5...)

Its final DEF is byte for byte R43's (``d51f24aa...``), its LEF 1.3's,
``record`` passed against R43's rows, and every own check passed with R43's
figures. Before the first commit of the two levels, the same scripts had
built ``mvr`` from scratch to the same DEF.

Timing against 1.5
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - mvr_c (C3)
     - 1.5 (R43)
   * - Setup at SS, ``func``
     - +32.6 ps, ``pix_tdata[97]`` into the fill
     - +32.7 ps, ``pix_tdata[128]`` into the fill
   * - Hold at FF
     - +6.3 ps, cache write data into backward bank 3
     - +5.2 ps, cache write data into backward bank 3
   * - Setup at SS, ``shift``
     - +140.1 ps
     - +192.4 ps
   * - Failing endpoints by unit, SS and FF (grade report)
     - none
     - none
   * - Hop cycle 1 / 2 at SS, lead as built
     - +49.2 / +111.5 ps
     - +61.8 / +156.2 ps
   * - Hop cycle 1 at FF, field lead at zero
     - +31.8 ps (built +40.2)
     - -1.6 ps (built +30.2)
   * - SLVT cells
     - 3,020 (5.4%)
     - 533 (0.9%)

Setup and hold both come from the same paths as in 1.5, with the same
margins to within a picosecond. What the smaller die cost is visible in the
SLVT step: after the tree 2,795 cells were short of its 30 ps margin
(FLW-0981), where 1.5 had 316, and the step took 3,020 cells. They leak
43 uW of the standard cells' 148 uW at TT (1.5: 9 of 118 uW,
``scripts/slvt_leakage.py``). The grade report's histograms
(``mvr_c_1_0/timing``) are empty at both corners, as in 1.5.

The field macros' clock lead came out at 17 and 19 ps, where 1.5 had 41 ps;
we did not trace why. Cycle 1 of the hop, which the lead helps at FF, reads
+31.8 ps even with the lead taken to zero, so the negative reading that 1.5
had there does not arise in ``mvr_c``.

The tree
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - mvr_c (C3)
     - 1.5 (R43)
   * - Insertion and skew at SS, with the macros
     - 330 ps and 39 ps
     - 340 ps and 55 ps
   * - Insertion and skew at FF, with the macros
     - 199 ps and 23 ps
     - 215 ps and 35 ps
   * - Mean ``clk`` arrival at SS / TT / FF
     - 305.5 / 228.1 / 184.7 ps
     - 321 / 245 / 202 ps
   * - Luma SRAM leads at SS
     - 15.1 to 20.4 ps
     - 18.4 to 21.5 ps
   * - Field SRAM leads at SS
     - 16.6 and 18.7 ps
     - 40.7 and 40.8 ps
   * - Worst clock-pin slew, SS / TT
     - 56.1 / 44.1 ps
     - 57.4 / 41.8 ps
   * - Port registers against the mean arrival
     - 9.9 ps
     - 8.3 ps

``mvr_c_1_0/timing/sram_clock_SS.txt`` lists each SRAM's arrival and lead.

Congestion before detailed routing
----------------------------------

Arrangement A had no overflow at placement (run CA, and 1.3% of the die over
what detailed routing can fill). The flow's global route after the tree
(``5_1_grt``) also ended with no overflow on any layer, with 1.2% of the die
over 100% and 802,734 um of wire (1.5: 0.1% and 770,715 um). Detailed
routing left no violation, and sign-off's routing check passed.

IR drop
-------

The drop is 2.08% on VDD (14.5 mV) and 1.96% on VSS (13.7 mV), against 1.49%
in 1.5. The grid is the same M8 and M9 mesh, but the smaller die sits under
fewer bumps: 18 VDD and 18 VSS pads (54 points each), where 1.5 had 28 VDD
pads. The worst drop of both rails is at one clock-tree leaf buffer at
(76.8, 66.2) um, between four VDD bumps.

Power against 1.5
-----------------

``scripts/power_breakdown.py`` groups sign-off's own per-instance power of
the workload at TT (``mvr_c_1_0/power``).

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - mvr_c (C3)
     - 1.5 (R43)
   * - Tree buffers
     - 5.598 (4.510 always on)
     - 5.891 (4.922 always on)
   * - Clock gates
     - 0.208
     - 0.195
   * - Registers
     - 10.321
     - 10.147
   * - Combinational
     - 4.106
     - 3.886
   * - Repair cells
     - 1.910
     - 1.671
   * - Hold buffers
     - 0.658
     - 0.760
   * - Spare cells
     - 0.102
     - 0.098
   * - Standard cells (``cell_power_mw``)
     - 22.903
     - 22.647
   * - SRAM model (clock-pin energy)
     - 36.443
     - 36.433
   * - SRAM estimate (specification)
     - 52.000
     - 52.000
   * - Sign-off total
     - 111.345
     - 111.081

The standard cells draw 0.26 mW more than in 1.5, 2.1 mW under the goal.
The shorter tree saves 0.29 mW, and the pixel intake needs fewer hold
buffers. The SLVT cells and the extra repair and logic drive cost more: the
combinational and repair classes together rise by 0.46 mW, and leakage by
29 uW.

What went unchecked
-------------------

- ``lock`` does not apply in the release run's clone, which stands outside
  the folder of the locked files; the ``--record`` runs in the main build
  (C3) and of the release commit in a work tree (C5) judged it and passed.
- Sign-off's DRC ran on a sample of the die's windows, as for ``mvr``, and
  the markers of the rules that stock blocks also break were not judged.
- ASAP7 has no LVS deck: metal and vias were traced to the cells' pins, and
  no device was extracted.
- The SRAMs are typical-only abstracts, so every path through them, the
  SRAM power and the IR drop are estimates. Power is at TT on one workload
  run, without glitches.
- ``rtl`` rests 19 of 55,481 compare points on random cycles; the final
  netlist's proof covers them.
- The congestion map counts guides, not routed wire, and is a ranking, not a
  measure of what detailed routing can fill.
