R31 to R35: release 1.3
=======================

Release 1.3 makes one change of function, STATUS.POS_ERR (DR29), as a
metal-only ECO on the rebuilt layout of release 1.2, with the spare cells
that 1.2 placed (``eco/README.rst``). R31 ran the new bench on the RTL of
1.2 and 1.1, R32 was the first route of the ECO, R33 the sign-off of the ECO
layout with ``--record`` in the main build, R34 the further DRC draws, and
R35 the release run in a clean clone.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - What it was
   * - R31
     - 5689ce6
     - The patched bench on 1.2's RTL (run ``packet_faults,pos_err``) and on
       1.1's RTL (run ``basic,picture_wait``)
   * - R32
     - afaf85f
     - First route of the ECO in the main build, with the route stage that
       8243b25 committed and the patch stage before its fix: the compare
       step failed
   * - R33
     - 155d7b7
     - ECO layout: whole sign-off under ``signoff/mvr_eco.toml`` with
       ``--record``, the project's checks, the floorplan check and the
       final-netlist proof
   * - R34
     - 5689ce6
     - Sign-off's DRC on the ECO layout with seeds 12, 23, 30, 1 and 35
   * - R35
     - cbbe1e2
     - Release run in a clean clone

The change and its test
-----------------------

A descriptor outside the picture now sets STATUS.POS_ERR (bit 3) and no
longer ORDER_ERR. The case ``pos_err``, added to the ``packet_faults`` run,
sends a block at WIDTH and one at HEIGHT, an order fault, a clear of bit 3
alone, a clear in the very cycle of a new set (placed by measuring, at the
ports, the last read that misses the set), a core reset, and a read as soon
as the reset lets one complete. On 1.2's RTL it failed (R31, 12 errors):

.. code-block:: text

   ERROR: 51369.037 ns, cycle 57783: block (16,3) at WIDTH: STATUS.POS_ERR reads 0,
   expected 1 (STATUS 00000001)

On the patched RTL it passes, with the other eleven runs (R33: ``bench`` 16
of 16 items). ``picture_wait`` now also streams pictures of 480 x 8, 90 x 8
and 480 x 16 blocks after its five 90-wide pictures. A change between 480-wide
pictures alone would move no window slot, since 480 is 0 mod 16, so the
90-wide picture sits between them. On 1.1's RTL (``rtl/`` of e0b5014) the run
failed (R31), and on the patched RTL every change took the 8-cycle slot:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change, blocks
     - 1.1's RTL (R31)
     - 1.3 (R33)
   * - 90 x 8 to 90 x 8, 90 x 8 to 90 x 16
     - 40 cycles
     - 8 cycles
   * - 90 x 16 to 90 x 16, 90 x 16 to 90 x 8
     - 264 cycles
     - 8 cycles
   * - 90 x 8 to 480 x 8
     - 40 cycles
     - 8 cycles
   * - 480 x 8 to 90 x 8
     - 8 cycles
     - 8 cycles
   * - 90 x 8 to 480 x 16
     - 40 cycles
     - 8 cycles

The case ``pos_err`` also failed on a scratch RTL in which a clear wins over
a set in the same cycle, and on a scratch bench that aimed its writes one
cycle late. It rests on one reading of the interface, which the bench
README lists: a read in the cycle of a set returns the value from before it.

Mutants and coverage were drawn on the patched RTL (R33): 30 of 30 caught
and 20 of 20 in control logic, with 8, 17 and 19 set aside by sign-off's
rule and redrawn, as in CI. No mutant of this draw fell in the new logic of
the intake or the STATUS register, so ``pos_err`` and the three failing
inputs above are its only evidence of strength. Coverage: 100% of lines and
99.47% of branches, the same two unreachable fill branches as in 1.2.

The patch
---------

The synthesis of the patched RTL has 46,697 cells (sign-off's
``synth_cells``). The patch stage found by simulation that two registers of
1.2 take a new next state (``u_desc_in.order_err`` and
``u_regs.response_data[3]``) and that two are new (``u_desc_in.pos_err`` and
``u_regs.status[3]``), and nothing else on 8,192 patterns. It took 11
spares in five groups:

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 40 16

   * - Spare
     - Kind
     - Group
     - Role
     - Mean distance to the pins it joins
   * - ``spare_r3c3_sdff0``
     - SDFHx1
     - r3c3
     - register ``pos_err``
     - 23.2 um
   * - ``spare_r3c3_mux0``
     - AO22x1
     - r3c3
     - ``pos_err`` data: the old error pulse with the head outside the
       picture
     - 16.8 um
   * - ``spare_r3c4_mux0``
     - AO22x1
     - r3c4
     - ``order_err`` data: the old error pulse with the head inside the
       picture
     - 28.0 um
   * - ``spare_r3c4_buf0``
     - BUFx2
     - r3c4
     - ``pos_err`` out to the STATUS logic (45 um)
     - 36.8 um
   * - ``spare_chain_sdff1``
     - SDFHx1
     - chain
     - register ``status[3]``
     - 8.2 um
   * - ``spare_chain_oai0``
     - OAI22x1
     - chain
     - ``status[3]`` data, last gate (hold or set)
     - 13.0 um
   * - ``spare_r2c5_oai0``
     - OAI22x1
     - r2c5
     - ``status[3]`` data, clear by write data bit 3 and the core reset
     - 24.5 um
   * - ``spare_r2c5_buf3``
     - BUFx2
     - r2c5
     - ``status[3]`` out to the read logic
     - 28.5 um
   * - ``spare_r1c5_nor0``
     - NOR2x1
     - r1c5
     - ``response_data[3]``: a STATUS read with ``status[3]``
     - 32.0 um
   * - ``spare_r1c5_inv1``
     - INVx2
     - r1c5
     - ``response_data[3]``, between the NOR and the last gate
     - 1.1 um
   * - ``spare_r1c5_oai0``
     - OAI22x1
     - r1c5
     - ``response_data[3]`` data, last gate, with the old data
     - 15.9 um

The unused inputs of the AO22s and of two OAI22s stay on their tie nets.
The old inverter that drove ``response_data[3]``'s data pin stays in place
with its output open (its net ``_043001_`` is gone). Each new flop went into
the nearest ``clk`` chain between two flops on its own leaf (chain 6 after
``u_search.since[4]``, chain 9 after ``u_chain.previous_y[2]``), with the
scan enable of those flops, and needed no scan buffer. Chains 6 and 9 grew
from 1,197 to 1,198 flops (18,035 in all), and both now invert no more, so
1.2's scan patterns no longer apply. The patched netlist matched the
synthesis at 18,039 flops, 1,198 macro pins and 166 output ports on 8,192
patterns, and no spare left alone changed.

Route
-----

R32 routed the 30 changed nets on M2 to M5 with every other wire held. Its
compare step failed:

.. code-block:: text

   M6   wires +0 -8, vias +0 -14  FROZEN
   M7   wires +0 -1, vias +0 -2  FROZEN
   FAIL: frozen masks changed: M6, M7, V5, V6

Three existing nets that the patch had taken as inputs (``_010103_``,
``_022232_`` and ``net7635``) had wire on M6 and M7 in 1.2, and the router,
held to M5, laid them again there. The patch now takes a net with wire on
M6 or M7 only when no net of either polarity avoids them. It then chose
``_022239_``, ``_023130_`` and ``net5358``, and built the read of bit 3 with
a NOR and an inverter in place of one AOI22. In R33 the route gave:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (R33)
     - Value
   * - Nets rerouted (sign-off's ``nets_rerouted``)
     - 31: 30 with new wiring and one removed; none released
   * - Held nets and clock nets identical to 1.2
     - 63,476 of 63,476, and 3,138 of 3,138
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Opens, router rule violations
     - 0, 0
   * - Wire length
     - 667,705 um (1.2: 667,208)

The 31 nets are 15 nets of 1.2 that gained or lost a pin (``_005592_`` and
``_005990_``, the scan links cut for the new flops; ``_010149_``,
``_022239_``, ``_022527_``, ``_023130_``, ``_023131_``, ``_040686_``,
``_043000_``, ``net5224``, ``net5345`` and ``net5358``, the patch's inputs;
``net6325`` and ``net6917``, the scan enables; and ``_043001_``, the old
data net of ``response_data[3]``, now gone), the 11 output nets of the
taken spares, and the tie nets of the five groups, which lost the pins that
the patch took.

Masks, counting a via on its cut and on both metals:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Mask
     - Wires added, removed
     - Vias added, removed
   * - M1
     - 0, 0
     - 110, 107
   * - M2
     - 220, 269
     - 317, 325
   * - M3
     - 292, 223
     - 409, 273
   * - M4
     - 277, 39
     - 423, 63
   * - M5
     - 132, 6
     - 221, 8
   * - V1, V2, V3, V4
     -
     - 110/107, 207/218, 202/55, 221/8

M6 to M9, V5 to V8 and every base layer are unchanged, which sign-off's
``frozen`` confirms item by item (0 changes in ``base_layers``,
``clock_tree``, ``ports``, ``pins``, ``pin_order``, ``outline`` and each
frozen layer). The masks that change are M1 to M5 and V1 to V4. M1 changes
only by the vias' landing pads.

Timing and the clock tree
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.2 (R28)
     - 1.3 (R33)
   * - Setup at SS, ``func``
     - +47.6 ps
     - +46.8 ps
   * - Hold at FF
     - +8.5 ps
     - +8.5 ps
   * - Setup at SS, ``shift``
     - +226.4 ps
     - +226.7 ps
   * - Through the taken spares (ECO timing), setup and hold
     -
     - +53.2 ps, +23.6 ps
   * - Clock insertion and skew at SS (own check)
     - 316 ps, 59 ps
     - 316 ps, 59 ps
   * - Clock insertion and skew at FF (own check)
     - 202 ps, 37 ps
     - 202 ps, 37 ps
   * - Worst clock-pin slew at SS (own check, limit 70 ps)
     - 66.2 ps
     - 66.2 ps
   * - Port-register skew at SS
     - 9.3 ps
     - 9.3 ps
   * - Static IR drop, worst rail
     - 1.60%
     - 1.60%
   * - Power on the workload, TT
     - 110.6 mW
     - 110.6 mW

The worst setup path is 1.2's, from ``u_chain.accumulator_x[3]`` to the
address of field SRAM 0. Of its 0.8 ps, 0.7 ps arise at the launching
flop's output, whose net now runs beside new wiring of the chain group; the
cells are the same. Hold stays at or above the flow's 5 ps margin at every
endpoint. The clock tree keeps its cells and sinks, and its figures did not
move.

Checks on the ECO layout
------------------------

Sign-off with ``--record`` (R33) ended ``SIGNOFF PASS mvr-eco: 29 passed;
not applicable: antenna, rebuilt, levels, faults, record`` (``record`` had
no rows of ``mvr-eco`` before this run). The own checks all passed on the
ECO layout: SRAM models, the four-state reset simulation on the RTL, on the
synthesis and on the ECO layout's netlist, scan shift through all 16 chains
(18,035 flops, up to 1,199 a chain), clock tree, clock-pin slew, SLVT,
outline, pin edges and views. The floorplan and scan-target check passed
with 18,035 flops on 16 chains and 62 untouched spare flops on none. The
final netlist was proved equal to the patched RTL at 2,189 compare points in
23 s, with no reset assumed. With the spare flops under their own names the
checker found no partner for them and ended with no answer after 1,188 s,
which fails; a planted wrong input on ``spare_r3c4_mux0`` failed too.

The LEF abstract that the ECO's views write is byte for byte 1.2's. The
spare list holds 598 lines against 609, and the groups r1c5 (15 left), r2c5,
r3c3, r3c4 and chain (16 left) lost the taken spares.

DRC windows
-----------

Sign-off's DRC draws 87 of the die's 435 windows of about 10 um, and no
report names them: each drawn window is a file of the cut layout. The ECO's
new wiring touches 43 windows. To find seeds whose draws hold them, we
started DRC runs on 1.2's layout with seeds 1 to 41 and stopped each once it
had cut its windows, and read the windows from the files. The draw did not
depend on the layout: R34's runs on the ECO layout cut the same windows as
those screens. The default draw and five seeds cover all 43 windows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Run
     - Seed
     - Windows with new wiring that it drew first
   * - R33
     - sign-off's own draw
     - 13
   * - R34
     - 12
     - 14
   * - R34
     - 23
     - 8
   * - R34
     - 1
     - 3
   * - R34
     - 35
     - 3
   * - R34
     - 30
     - 2: (16, 12) and (17, 12)

Each run passed ``drc`` with 0 violations beyond the stock rules, and
``make eco-drc-windows`` with the six folders finds every one of the 43
windows drawn (``eco/drc_windows.py``; it failed with seed 30 left out, on
those two windows). Windows without new wiring were checked only as far as
the six draws reach. The ECO removed wiring in some windows that hold no new
wiring; a removal cannot narrow a spacing, and those windows were not all
drawn.

CI and the release run
----------------------

CI of commit b90de43 passed in a fresh clone (``.ci/run`` with an empty
HOME) in 765 s, with R35 and the DRC run of seed 30 beside it. It ran the
checks of the sources of 1.2 (mutants 711 s) and of the patched copy of 1.3
under ``signoff/mvr_eco.toml`` (``design``, ``bench``, ``mutants`` and
``coverage``, 761 s) beside the flow to global placement, and then the
placed design's checks, its equivalence with the RTL and sign-off's early
check.

R35 cloned commit cbbe1e2 into an empty folder and ran ``make signoff
SIGNOFF_ARGS=--release`` with an empty HOME. It exited 0 after 2,776 s. It
rebuilt the reference of 1.0's pins and 1.2's layout, whose routed DEF
matched the released one (``eco-start-check``), made the ECO, and signed it
off:

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 239 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mvr-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS scan-shift: 16 chains, 18035 flops, every pattern out after exactly its chain length (up to 1199) with the traced polarity
   PASS eco-floorplan-check
   eco-equivalence: PASS, 2189 compare points proved in 19 s

Every own check passed, the four-state reset on the ECO layout's netlist
among them. The ECO layout's DEF is byte for byte R33's (SHA-256
``9cff1d89...``), and its LEF byte for byte 1.2's.

What went unchecked
-------------------

- The mutant draw on the patched RTL put no mutant into the new logic of
  POS_ERR; ``pos_err`` was seen failing on 1.2's RTL and on two scratch
  copies instead.
- ``pos_err`` places the clear in the cycle of the set by reading STATUS at
  the ports, and takes a read in the cycle of a set to return the value from
  before it, which the interface does not state.
- The patch's simulation treated input combinations never seen in its
  patterns as free (2 of 32 for ``status[3]``, 6 of 16 for
  ``response_data[3]``). The final-netlist proof shows the netlist equal to
  the patched RTL, so they are not open, but the choice rests on the proof.
- No held net had to be released for a spare's pin, and the guard that
  refuses to release a clock net was not triggered in this release.
- The ECO's own timing reads the worst setup path 7.7 ps lower than
  sign-off; sign-off's ``slack`` is the judge.
- DRC covered the windows with new wiring; the rest of the die as far as six
  draws reach. LVS extracts no devices, and the SRAM views are typical only.
- CI of release 1.2's commits ran without sign-off's early check: the rule
  behind ``ci-early`` had been lost when the ECO of 1.1 left main
  (e0b5014), and ``make`` took the empty target as done. It is back
  (0d5338f), and passed on 1.2's placed DEF.
