R24 to R30: release 1.2
=======================

Release 1.2 implements the block again on the floorplan of release 1.1, from
sources that hold 1.1's change (DR28), the fix of DR24 and spare cells. The
ports, pins, pin order and outline are those of release 1.0, which 1.1 kept;
placement, scan chains, clock tree and routing are new. R24 to R28 were runs
in the main build, R29 ran the new bench on release 1.1's RTL, and R30 is
the release run in a clean clone.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - What it was
   * - R24
     - 0372e5d
     - Sources of 1.1 with every pin placed from the pin list: layout, and
       sign-off's ``slack`` and ``clocks``
   * - R25
     - 665f5ac
     - DR24's fix: layout, and sign-off's ``slack`` and ``frozen``
   * - R26
     - 815a8b4
     - Spare cells as sinks of the tree builder: whole sign-off with
       ``--record`` and the project's checks
   * - R27
     - 815a8b4
     - The same without the spare-cell step, for the spares' cost: layout,
       clock checks and sign-off's ``slack``
   * - R28
     - a196a98
     - Spare flops hung on the tree after it is built: whole sign-off with
       ``--record``, the final netlist's proof and the project's checks
   * - R29
     - a196a98
     - The bench of 1.2 on release 1.1's RTL (``rtl/`` of e0b5014)
   * - R30
     - 7bfb104
     - Release run in a clean clone

Sources
-------

Commit e0b5014 applied release 1.1's RTL, constraint and bench patches to
``rtl/``, ``constraints/`` and ``tb/``, and took the functional ECO out of
``make ci`` and ``make signoff``; its scripts stay in commit 45ff189. CI of
commit 6cffa8e passed in a fresh clone (``.ci/run`` with an empty HOME, 574
s).

DR24
----

Column k of a picture now lies in slot (f + k) mod 16, where f, the
picture's first slot, moves on by the picture's column count S W mod 16. The
intake and the fill each keep f in a 4-bit register that changes once a
picture. The intake loads it into its stripe base as it takes the picture's
register set, and the fill adds it to the packet's column into a register
beside the stripe product, so the add in front of the fill's column-order
compare and the intake's stripe walk keep two operands each. The ECO trial
of DR24 on release 1.0, which put f into that add, missed setup by 148.5 ps
at ``u_fill.earlier``; in R28 no endpoint of the fill or the intake is among
the worst paths.

Synthesis gave 46,898 cells (sign-off's ``synth_cells``, R28), against
46,401 for release 1.1's ECO netlist; 18 registers were added. The intake and
the fill synthesized alone grew by 8.7 um2 and shrank by 5.1 um2, so most of
the difference in the whole design is synthesis mapping it otherwise.

``picture_wait`` (in the ``basic`` run) streams five pictures 90 blocks wide,
8, 8, 16, 16 and 8 block rows high, and fails any gap between outputs over
the 8-cycle block slot:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change, block rows
     - Release 1.1's RTL (R29)
     - Release 1.2 (R28)
   * - 8 to 8
     - 40 cycles
     - 8 cycles
   * - 8 to 16
     - 40 cycles
     - 8 cycles
   * - 16 to 16
     - 264 cycles
     - 8 cycles
   * - 16 to 8
     - 264 cycles
     - 8 cycles

The case also fails when a picture's register set is committed after the
picture before it has ended, since that wait is the firmware's and not the
ring's. ``workload`` stays at 8 cycles per block.

Bench, mutants and coverage
---------------------------

R28's bench passed its 12 runs (16 of 16 items). The simulations took 6.4 s
together, 0.7 s of it ``basic,picture_wait`` and 1.5 s
``pictures,factor_reads``; sign-off's bench item took 976 s with the
simulator's build, beside the other checks.

Mutants: 30 of 30 caught and 20 of 20 in control logic (R28). Of the two
survivors of release 1.1, both in the intake's release-point choice
(``u_desc_in.earliest``), 29 (``first.index < second.index`` stuck at 1) is
caught by the new case ``column_release`` (in the ``edges`` run): three
blocks read the top band of the column four left of theirs while the next
packet for that column's slot waits, and a wrong choice releases the slot
early and changes their results. Sign-off now proves 19 equivalent: it
forces the valid bit of a candidate that is invalid only before the first
block after a core reset, when the other candidate is invalid too. 8 and 17
were set aside by sign-off's rule, as before. The RTL change redrew the
mutants, and the new draw left no survivor. Coverage: 100% of lines, 99.47%
of branches (the two fill branches that ``tb/README.rst`` gives as
unreachable).

Pins
----

``flow/pins.csv`` lists all 913 pins with layer and rectangle. It is written
by ``flow/pin_list.py`` from the global placement of release 1.0, which
``flow/reference.mk`` rebuilds from commit 1ba5869 under
``build/reference/1_0``, and the flow places every pin from it; the pin placer
finds nothing left to place. Sign-off's ``frozen`` check holds ports, pins,
pin order and outline to that rebuilt DEF: 0 changes in R25, R26 and R28. It
failed on a pin moved by one track, on two pins swapped and on a missing
reference.

Spare cells
-----------

608 spares in 32 groups of 19 (26 on a 46 x 35 um grid, one added where a
logic cell was out of reach, and five beside the SAD array, both aligners,
the fill and the chain unit), every logic cell within 28.5 um of a group.
The plan derives the mix and gives what they cost (R27 against R28): 85.9
um2 of cells (0.73%), 6.9 uW of leakage at SS (0.3%), 64 more clock pins.

R26 gave the spare flops to the tree builder as sinks. Sign-off passed, but
the builder made 2,044 clock buffers for ``clk`` against 1,711 without
spares, about 250 of them a leaf buffer in front of a single clock gate, and
the clock buffers took 11.0 mW on the workload against 8.4 mW in release 1.1
(total 112.6 mW). Two trials that stopped after the tree placed the cause:
without the spare clock gates the builder made 2,010 buffers, without the
spare flops 1,742. In R28 placement leaves the spare flops' clock pins on
their group's tie net and the tree's finishing step hangs each on the
nearest leaf of ``clk`` that clocks flops: 1,652 buffers from the builder,
1,704 clock buffers in the final layout (1.1: 1,745), 8.96 mW in the clock
buffers (10.2 mW with the clock gates, against 9.7 mW in 1.1) and 110.6 mW in
all. The spare flops arrive at 296 to 316 ps at SS.

R26 also failed the project's views check, on the APB interface: the check
took one common offset between the models and flat timing over both
clocks, where each clock's budgets count from its own origin. It now takes
the offset clock by clock (commit 06ebf94), and passed on R26's views and on
R28's. Where a clock has only two figures, as ``pclk`` with the APB inputs
and outputs, the offset is their mean, so an error on one side shows at half
its size on each; this is listed as a weakness.

Timing and the clock tree
-------------------------

Sign-off's figures (R28) against release 1.1 (R23) and the layouts before
the spares:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - 1.1 (R23)
     - R24
     - R25 / R27
     - 1.2 (R28)
   * - Setup at SS, ``func``
     - +54.9 ps
     - +59.4 ps
     - +57.7 ps
     - +47.6 ps
   * - Hold at FF
     - +4.6 ps
     - +8.6 ps
     - +7.0 ps
     - +8.5 ps
   * - Setup at SS, ``shift``
     - +237.3 ps
     -
     -
     - +226.4 ps
   * - Clock insertion and skew at SS (own check)
     - 334 ps, 49 ps
     -
     - 326 ps, 42 ps
     - 316 ps, 59 ps
   * - Clock insertion and skew at FF (own check)
     - 208 ps, 30 ps
     -
     - 205 ps, 28 ps
     - 202 ps, 37 ps
   * - Clock-pin slew at SS (own check), at TT (sign-off)
     - 62.1 ps, 40.3 ps
     -
     - 65.5 ps at SS
     - 66.2 ps, 45.2 ps
   * - Port registers against the mean arrival, SS
     - 12.0 ps
     -
     -
     - 9.3 ps
   * - Static IR drop, worst rail
     - 1.40%
     -
     -
     - 1.60% (VSS)
   * - Power on the workload, TT
     - 109.8 mW
     -
     -
     - 110.6 mW
   * - Cell area
     - 11,664 um2
     -
     - 11,760 um2
     - 11,793 um2
   * - Cells placed (without taps and fill)
     - 59,315
     -
     - 60,469
     - 60,557

What moved, and why:

- Setup, -7.3 ps against 1.1. The worst path of R28 runs from the chain
  unit's ``accumulator_x[3]`` into the address of the field SRAM
  ``u_chain.u_field0`` through three hold buffers (111 ps) that the SRAM's
  50 ps hold time takes at FF; the SRAM is clocked 55 ps ahead of its driving
  flops by design, and its timing view is typical only. In R27, without
  spares, the same start reached the other field SRAM at +58.1 ps. The chain
  unit's spare group sits at its hop logic beside the field SRAMs, and the
  cells around it moved. 1.1's worst path, in the scaler's multipliers, is at
  +56.5 ps in R28.
- Hold, +3.9 ps. 1.1's worst hold path, the window input ``pix_tdata[472]``,
  is not among R28's ten worst; the worst is now a scan path inside the
  backward aligner (+8.5 ps), and every hold endpoint at FF is above the
  flow's 5 ps margin.
- Shift setup, -10.9 ps: the worst shift path is now an APB address bit into
  the response register, with 2.5 ns budgets at a 10 ns period.
- Insertion, -18 ps, and skew, +10 ps at SS. The new tree reaches the
  registers sooner; the earliest sink is a field SRAM's clock pin at 257 ps,
  clocked ahead on purpose, and the latest other sink is an aligner flop at
  315 ps. The spare flops add about 1 ps.
- Clock-pin slew, +4.1 ps at SS, at ``u_scaler.lookup_index[1]``, within the
  70 ps limit.
- IR drop, +0.2 points, at a clock gate in the west of the core; power +0.8
  mW, of it 0.6 mW in the clock network and 0.09 mW in the spares.

Exceptions are unchanged from 1.1: 8, reaching 16,860 endpoints over both
modes and corners (R28), and sign-off's ``crossings`` passes.

R28
---

``make signoff SIGNOFF_ARGS="--record -j 12"`` in the main build, 1,986 s::

   SIGNOFF PASS mvr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed
   flow-equivalence-final: PASS, 2189 compare points proved in 16 s

The project's checks all passed: SRAM models, four-state reset of the RTL
and the netlist, scan shift through 16 chains (18,033 flops, up to 1,199 a
chain), the clock tree (18,043 sinks), clock-pin slew (66.2 ps at SS), SLVT
(0%), outline (final utilization 61.8%), pin edges and the views (model
within -0.8 ps of flat for setup at SS and +1.1 ps for hold at FF, after
offsets of 9.0 ps (``clk``) and 7.8 ps (``pclk``) at SS). Global routing
left an overflow of 2 tracks on 2 gcell edges; the detailed router left no
violation. The final DEF has SHA-256 ``80d5e775...``.

R29
---

The bench of commit a196a98 with ``rtl/`` of commit e0b5014 (release 1.1's
RTL), ``signoff run signoff/mvr.toml --only design,bench``::

   FAIL  bench        15 of 16 items passed, 334 s
   picture_wait: change 1 (8 to 8 block rows), 40 cycles from the last block to the next
   picture_wait: change 2 (8 to 16 block rows), 40 cycles from the last block to the next
   picture_wait: change 3 (16 to 16 block rows), 264 cycles from the last block to the next
   picture_wait: change 4 (16 to 8 block rows), 264 cycles from the last block to the next

Every other run passed, ``workload`` at 8 cycles per block.

R30
---

R30 cloned commit 7bfb104, the release, into an empty folder and ran ``make
signoff SIGNOFF_ARGS=--release`` with an empty HOME (exit 0 after 2,155 s).
It rebuilt the reference of release 1.0's pins from commit 1ba5869 (SHA-256
``f44348af...``, as in the main build), implemented 1.2, and::

   SIGNOFF PASS mvr: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   flow-equivalence-final: PASS, 2189 compare points proved in 16 s

The final DEF is byte for byte that of R28 (``80d5e775...``), and every
figure equals R28's. The project's checks all passed, with the figures of
R28: scan shift through 16 chains, clock tree 316 ps and 59 ps at SS, clock-pin
slew 66.2 ps, SLVT 0%, outline, pin edges and the views.

CI (``.ci/run`` with an empty HOME, which runs ``make ci``) passed in a fresh
clone of 7bfb104 in 624 s, beside R30. Its mutants check set mutant 19 aside
by rule without proof, where R28 and R30 proved it equivalent; the scores
were 100% either way.

What went unchecked
-------------------

- ``lock`` did not apply in the clean clones, which stand outside the folder
  of the locked files; R28 compared it.
- Sign-off's DRC ran on 87 of 435 windows, LVS extracts no devices, the SRAM
  views are typical only, and power leaves out glitches, as for 1.0 and 1.1.
- ``rtl`` rests 17 of 55,475 compare points on random simulation; the proof
  of the final netlist covers them.
- No ECO was made with the spares; that they serve one rests on the plan's
  reasoning and the hand-off list, not on a trial.
- ``picture_wait`` covers 90-block-wide pictures of 8 and 16 block rows;
  ``column_release`` checks early release only.
