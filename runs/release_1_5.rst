Release 1.5: power recovery on the 1.25 GHz grade
==================================================

Release 1.5 is release 1.4's function, RTL, period, outline and pins with the
standard cells' power on the workload cut by more than a tenth. Only the
standard cells' share is the block's to recover: the chip budgets the
memories with its own compiled SRAMs. Sign-off therefore carries a goal of
the project's own, ``cell_power_mw = power_mw - macro_power_mw`` at most
25.0 mW, beside ``period_ns`` at most 0.800 (release 1.4: 27.8 mW).

Where the power went before anything changed is recorded in
``runs/power_1_4.rst`` (run R41, commit 4fc6806): the clock tree drew 9.3 mW
of the standard cells' 27.8, 7.2 of it in buffers that never stop, and the
gates 1.4 mW; 1,157 gates that synthesis had inferred drove four to seven
registers each, and behind 873 of them the tree builder had put a BUFx24 of
its own. That record ranks the levers by their bounds, and every change
below cites its row.

P1: synthesis with a weight on power (trial)
--------------------------------------------

Row 1 of the record (gates toward the root and shared by enable, bound
7.3 mW) asked for fewer, larger gates. Synthesis with a weight on power
(1% of power worth 1% of area, ``tools/synth.tcl``) puts the registers of one
enable behind one gate: 67 inferred gates for 7,889 register bits, where 1.4
had 1,157 for 7,916, next to the RTL's 275 gates. The netlist has 45,071
cells against 46,358 at the same settings without the weight, with the same
18,039 registers and the same estimated slack (-51.3 ps against -52.3 ps
before layout). A work tree built the layout with it (release 1.4's flow
otherwise) and ran sign-off's power group alone on that layout:

.. list-table:: Standard cells by class, 1.4 (R41) against trial P1, mW
   :header-rows: 1

   * - Class
     - 1.4 (R41)
     - P1
   * - Tree buffers (always on; behind gates)
     - 9.284 (7.219; 2.065)
     - 5.908 (4.937; 0.971)
   * - Clock gates
     - 1.441 (1,432 gates)
     - 0.195 (342 gates)
   * - Registers
     - 10.278
     - 10.157
   * - Combinational logic
     - 4.046
     - 3.887
   * - Repair cells
     - 1.980
     - 1.705
   * - Hold buffers
     - 0.669 (5,825)
     - 0.804 (6,088)
   * - Spare cells
     - 0.101
     - 0.098
   * - Standard cells (``cell_power_mw``)
     - 27.799
     - 22.754

The tree builder made 976 clock buffers for ``clk`` (1,616 in 1.4), with
40,432 um of clock wire (52,393), and a latency of 327.9 to 345.8 ps in its
own estimate (326.4 to 344.0). The flow's own timing after the ECO round
read +21.4 ps of setup and +8.2 ps of hold.

R42: first sign-off of the change
---------------------------------

Commit 1559a90 (synthesis with the weight, the SLVT step's round 0 mended,
the goal ``cell_power_mw``) ran ``make signoff SIGNOFF_ARGS=--record`` in the
main build. Sign-off passed (``SIGNOFF PASS mvr: 29 passed``, ``lock``
against the locked bench, ``frozen`` 4/4, both goals met) with 22.72 mW of
standard cells, setup +23.7 ps and hold +6.1 ps, and the final netlist was
proved equal to the RTL at 2,189 compare points. Two of the project's own
checks then showed what the change had moved:

- ``check-outline`` failed: ``starting utilization 53.3% (target 54%) ...
  off by more than 0.5 points``. The netlist, with fewer gates and buffers,
  starts smaller in the outline that was frozen for the first netlist
  (53.9%). CI on the same commit failed the floorplan check for the same
  reason. Both checks now fail only a netlist more than half a point over
  the target, and the outline check also holds the die to the frozen
  settings (commits b749f42 and 0d2cbd9; each was seen failing on a copy with
  the target at 52%, and the outline check on a die 1.08 um taller).
- ``check-clock-tree`` passed with 349 ps of insertion (limit 350) and 72 ps
  of skew at SS. The latest sink was the backward bank 0's SRAM clock pin:
  with the gates nearer the root the ungated tree has fewer buffers, and
  within 40 um of that pin the only tap left (each tap served one SRAM) was
  312.3 ps late in the builder's estimate, 38 ps after its aim. This is the
  review's finding DR41 met in practice.

P2 and P3: the SRAMs' taps (trials)
-----------------------------------

P2 widened the SRAM taps' reach to 60 um and priced the wire from the tap:
the bank stayed on its late tap, others took taps that were too early, and
the skew went to 83 ps at SS (``check-clock-tree`` failed). A list of the
ungated buffers around the bank showed ``clknet_7_1_0_clk`` 29.4 um away at
the right arrival, taken by the forward bank 0. P3 let a tap serve two SRAM
buffers (``flow/cts_finish.tcl``, commit 46267d3): every tap then arrives at
261 to 281 ps in the builder's estimate, and the tree measured 340 ps of
insertion and 55 ps of skew at SS, 215 and 35 ps at FF, with setup +35.1 ps
and hold +8.8 ps in the flow's own timing.

R43: release 1.5 signed off and recorded
----------------------------------------

Commit 46267d3 ran ``make signoff SIGNOFF_ARGS=--record`` in the main build
and exited 0 after 2,339 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 202 s
   PASS  slack        42 of 42 items passed, 208 s
   PASS  power        4 of 4 items passed, 1095 s
   PASS  mutants      2 of 2 items passed, 1470 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mvr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   flow-equivalence-final: PASS, 2189 compare points proved in 19 s
   PASS clock-tree: clk over 18043 sinks, 340 ps insertion and 55 ps skew at slow, 215 ps insertion and 35 ps skew at fast (limits 350 ps, 80 ps)
   PASS clock-slew: every clock pin within its limit; worst clock-pin slew 57.4 ps (slow, func) over 6 corners and modes
   PASS slvt-share: 0.9% of 56913 cells are SLVT (limit 32%; LVT 56380, RVT 0, SLVT 533)
   PASS abstract: mvr.lef is release 1.3's (SHA-256 7cd52cd5...)

Every other own check passed too: SRAM models, four-state reset on the RTL
and on the final netlist with the new gates, scan shift through all 16
chains (18,035 flops, up to 1,199 on a chain), outline, pin edges and views.
The goals were ``period_ns`` at most 0.800 and ``cell_power_mw`` at most 25.0:
22.65 mW. The final DEF's SHA-256 begins ``d51f24aa``.

Power, before and after
~~~~~~~~~~~~~~~~~~~~~~~

``runs/power_1_5/`` holds the same tables as ``runs/power_1_4/``, made by
``scripts/power_breakdown.py`` from R43's power group.

.. list-table:: Sign-off's power on the workload at TT, mW
   :header-rows: 1

   * - Class
     - 1.4 (R41)
     - 1.5 (R43)
     - Change
   * - Tree buffers: always on
     - 7.219
     - 4.922
     - -2.297
   * - Tree buffers: behind gates
     - 2.065
     - 0.969
     - -1.096
   * - Clock gates
     - 1.441 (1,432)
     - 0.195 (342)
     - -1.246
   * - Registers
     - 10.278
     - 10.147
     - -0.131
   * - Combinational logic
     - 4.046
     - 3.886
     - -0.160
   * - Repair cells
     - 1.980 (4,927)
     - 1.671 (4,416)
     - -0.309
   * - Hold buffers
     - 0.669 (5,825)
     - 0.760 (5,973)
     - +0.091
   * - Spare cells
     - 0.101 (608)
     - 0.098 (589)
     - -0.003
   * - **Standard cells** (``cell_power_mw``)
     - **27.799**
     - **22.647**
     - **-5.152 (-18.5%)**
   * - SRAM model (clock-pin energy)
     - 36.401
     - 36.433
     - +0.032
   * - SRAM estimate (specification, 1.125 GHz, not scaled)
     - 52.000
     - 52.000
     -
   * - Total (``power_mw``)
     - 116.200
     - 111.081
     - -5.119

By unit (``by_unit.txt``): the shared clock trunk fell from 4.62 to 2.72
mW, the aligners from 3.87 and 3.86 to 2.80 and 2.90 mW (their tree buffers
from 0.98 and 0.85 to 0.30 and 0.31 mW, their gates from 0.25 to 0.01 mW
each), the fill from 2.57 to 1.93 mW and the cache from 5.54 to 4.72 mW.
``u_regs`` rose from 0.81 to 1.08 mW: its 256 factor-table gates, which stay
closed on the workload, are still sinks of the always-on tree, and more of
its buffers now count to the unit alone (0.52 to 0.80 mW of tree). The
pixel intake's hold buffers grew from 1,866 to 2,269 (0.357 to 0.425 mW);
the scan shift path's fell from 1,978 to 1,461.

The changes, each with the record's row that asked for it:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Change
     - Row
     - Gain
   * - Synthesis with a weight on power: one gate for the registers of one
       enable, a tree behind each gate (``tools/synth.tcl``, commit d7a76d4)
     - 1
     - -5.05 mW in trial P1, -5.15 mW in R43: 1,090 fewer gates as sinks of
       the always-on tree, no BUFx24 behind small gates, 640 fewer clock
       buffers and 23% less clock wire
   * - A tap of the ungated tree serves two SRAM clock buffers
       (``flow/cts_finish.tcl``, commit 46267d3)
     - 1 (its tree figures), DR41
     - no power; the SRAM leads and the tree's insertion back in line
   * - The SLVT step's round 0 takes what it names (commit b91980e)
     - a weakness of release 1.4
     - none asked; 218 cells taken first, the 32 accumulator flops among them

The other rows were not taken: the goal was met by row 1 with 2.35 mW to
spare, and each would have changed the RTL or the repair for a bound of at
most 1.6 mW. They stay open as levers, with the record's bounds: gates for
the 595 registers whose enable stayed a multiplexer (0.9 mW), data gating of
the pipelines outside the block stream (about 1.6 mW), sizing by the
repair's power recovery (not bounded), the pixel intake's hold buffers
(0.43 mW), and one gate per set above the factor tables' 256 (their branch
of the always-on tree, about 0.8 mW in R43's ``u_regs``).

Timing, before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: R43 against release 1.4 (R38), sign-off unless marked
   :header-rows: 1

   * - Figure
     - 1.4 (R38)
     - 1.5 (R43)
   * - Setup, ``func`` at SS
     - +19.2 ps (``pix_tdata[344]`` into the fill)
     - +32.7 ps (``pix_tdata[128]`` into the fill)
   * - Hold at FF (``func`` and ``shift``)
     - +8.8 ps
     - +5.2 ps (``u_cache.bank_wdata[406]`` into backward bank 3)
   * - Setup, ``shift`` at SS
     - +180.9 ps
     - +192.4 ps
   * - Endpoints failing, by unit (grade report, SS and FF)
     - none
     - none (``runs/r43_timing/histogram_*.txt``)
   * - Hop cycle 1 and 2 at SS, lead as built / at zero (grade report)
     - +98.9 / +120.7 and +133.0 / +103.8 ps
     - +61.8 / +92.9 and +156.2 / +105.8 ps
   * - Mean ``clk`` arrival at SS
     - 317 ps
     - 321 ps
   * - Insertion and skew with the macros, SS (``make checks``)
     - 337 and 49 ps
     - 340 and 55 ps
   * - Insertion and skew with the macros, FF (``make checks``)
     - 209 and 33 ps
     - 215 and 35 ps
   * - Clock-pin slew, SS (``make checks``) and TT (sign-off)
     - 65.9 and 44.4 ps
     - 57.4 and 41.8 ps
   * - Port registers against the mean arrival
     - 8.4 ps
     - 8.3 ps
   * - SLVT cells (share of the final layout)
     - 443 (0.7%)
     - 533 (0.9%): 234 in ``u_chain``, 112 in ``u_sad``, 79 in ``u_scaler``
   * - SLVT leakage at TT (SS), of the standard cells'
     - 7 of 132 uW (41 of 1,261)
     - 9 of 118 uW (53 of 1,117)
   * - Static IR drop (worst rail)
     - 1.51%
     - 1.49% (10.4 mV)
   * - Cells: synthesized, placed; cell area; wire
     - 46,348, 60,164; 11,764 um2; 681,245 um
     - 45,061, 56,913; 11,106 um2; 636,707 um
   * - Mutants; coverage of lines and branches
     - 100% and 100%; 100% and 99.47%
     - 100% and 100%; 100% and 99.47%

The hold margin is the flow's 5 ps plus 0.2 ps, on an SRAM input whose clock
leads by 21.5 ps at SS. The hop's cycle 1 lost setup slack with the lead as
built (the field macros' lead is now 40.8 ps at SS, against 25 to 27 ps in
1.4) and its hold at FF with the lead at zero reads -1.6 ps (1.4: +14.3 ps);
at zero lead that figure is a what-if, and as built its hold is +30.2 ps.

The tree and its gates
~~~~~~~~~~~~~~~~~~~~~~

``runs/r43_timing/clock_gates_SS.txt`` lists the 342 gates of ``clk`` (67
inferred, 275 from the RTL), all ICGx1: their clock inputs arrive at 156.6 to
295.7 ps at SS, and each takes 19.8 to 34.1 ps (mean 25.5) to its output.
The trees behind them are balanced against the ungated registers: the 14,829
registers behind gates arrive at 311.1 to 329.6 ps, all 18,021 at 311.1 to
334.1 ps, so a level of gating costs no insertion at the registers; the
latest sinks are ungated. The CTS builder reaches a gate up to 178.8 ps
before its last register. Every SRAM clock buffer hangs on an ungated tap, at
most 31.7 um from its SRAM's pin, and every spare flop on an ungated leaf, at
most 63.0 um from its leaf buffer (72.1 um in 1.4; the hook has no reach
limit). Each SRAM's clock at SS, against the registers' mean arrival of
320.8 ps (``sram_clock_SS.txt``): the eight luma banks lead by 18.4 to 21.5
ps and the two field macros by 40.7 and 40.8 ps (1.4: 19.0 to 33.7 ps); at
FF by 12.6 to 14.7 and 25.6 ps.

The pixel intake's hold at FF, over its 531 inputs
(``runs/r43_timing/pixel_hold_FF.txt``): clock offset -7.4 to +5.5 ps, OCV
14.2 to 15.9 ps, uncertainty 8.0 ps, hold time 1.4 to 7.0 ps; the data take
36.7 to 69.2 ps against a need of 18.6 to 35.8 ps, 10.8 ps or more beyond it.

Spares: the plan's grid gave 31 groups and 589 cells, where 1.4's placement
added one patch group (608 cells); every logic cell lies within 29.6 um of a
group, and the 62 spare flops keep their clocks.

R44: the release run
--------------------

A clean clone of commit 1891a9e, which records R43's rows, ran ``make signoff
SIGNOFF_ARGS=--release`` with an empty HOME and exited 0 after 2,374 s, with
CI beside it (``make ci`` passed in 736 s):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 193 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mvr: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   flow-equivalence-final: PASS, 2189 compare points proved in 19 s
   PASS clock-tree: clk over 18043 sinks, 340 ps insertion and 55 ps skew at slow, 215 ps insertion and 35 ps skew at fast (limits 350 ps, 80 ps)
   PASS slvt-share: 0.9% of 56913 cells are SLVT (limit 32%; LVT 56380, RVT 0, SLVT 533)
   PASS abstract: mvr.lef is release 1.3's (SHA-256 7cd52cd5...)

It rebuilt release 1.0's pins from commit 1ba5869 and judged ``frozen``
against them, met both goals (``period_ns`` at most 0.800, ``cell_power_mw``
22.65 mW against at most 25.0), and found every one of R43's recorded figures
again. Every own check passed on the final layout: SRAM models, four-state
reset on the RTL and on the final netlist, scan shift through all 16 chains
(every gated flop shifts, so each gate opens on ``scan_en``), clock tree,
clock-pin slew, SLVT share, outline, pin edges, views and the LEF abstract.
The final DEF is byte for byte R43's (SHA-256 ``d51f24aa...``). ``lock`` does
not apply in a clone; R43 and R45 judged it.

R45: the release commit recorded beside the locked files
--------------------------------------------------------

R43 ran on the sources of commit 46267d3, and its rows were committed in
1891a9e with records and documents that sign-off does not read. So that the
release commit itself passes ``lock`` against the locked bench, a work tree of
commit 1891a9e beside the main checkout ran ``make signoff
SIGNOFF_ARGS=--record`` alone, after R44:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   flow-equivalence-final: PASS, 2189 compare points proved in 17 s

It exited 0 after 2,325 s. The figures that it wrote left ``runs/signoff.csv``
as 1891a9e has it, the DEF is R43's (``d51f24aa...``), and every own check
passed as in R44.

What went unchecked
-------------------

- Power is sign-off's, at TT on one workload run (seed 1), without glitches,
  since the activity comes from a simulation without cell delays. Clock
  gating changes little there, but the pipelines' logic may glitch more than
  the figure shows.
- The SRAM figure is the kit model's clock-pin energy and the
  specification's estimate for 1.125 GHz, not scaled to 1.25 GHz; their views
  are typical only and derated by 10%. Neither enters ``cell_power_mw``.
- The bounds of ``runs/power_1_4.rst`` count register bits, not the cycles in
  which a register's new value is needed, so the bounds of the rows not taken
  are upper bounds, not estimates.
- Synthesis chose its gates with inputs toggling at random, not on the
  workload's activity.
- Sign-off's DRC drew 87 of the die's 435 windows, and the markers of 12
  rules that stock blocks also break were not judged. ASAP7 has no LVS deck:
  the GDS's metal and vias were traced to the cells' pins, and no device was
  extracted.
- The RTL did not change, so no mutant fell in new logic; the bench is
  locked and keeps 1.3's known gaps (the README lists them).
- The spare flops hang on their nearest ungated leaf with no reach limit (the
  farthest is 63.0 um away).
