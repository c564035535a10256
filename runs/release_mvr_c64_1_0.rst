mvr_c64 1.0: mvr_c with each luma bank in two 256x64 macros
===========================================================

``mvr_c64`` is ``mvr_c`` 1.0 (commit 5bd04d0) with each of the eight luma
banks built from two ``fakeram_256x64`` macros: the same function, ports,
pins, die (251.10 x 125.55 um), period (800 ps) and goals, and 18 SRAMs where
``mvr_c`` has ten. The split bank wrapper came first, with its own simulation
beside the 256x128 bank; then the budget (``mvr_c64_area_budget.rst``) and
three arrangements of the halves, judged at placement and global route
(``mvr_c64_floorplan.rst``). This record covers the closure of the chosen
arrangement (stacked halves, row in the middle of the free height) and its
sign-off runs, against ``mvr_c``'s run C3.

Budget against what was built
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Built (H13)
     - mvr_c (C3)
   * - Starting utilization
     - 67.1%
     - 67.1% (outline check)
     - 67.1%
   * - Cells with taps at global placement
     - 10,392 um2, 60.1% of the free area
     - 10,392 um2, 60.1% (recounted on H13's ``3_3_place_gp``)
     - 10,377 um2, 59.5%
   * - Cells with taps at the end
     - about 11,300 um2, 65%
     - 11,507 um2, 66.5%
     - 11,208 um2, 64.2%
   * - West strip, channels, east region at the end
     - near ``mvr_c``'s 71%
     - 82.4%, 73.9%, 75.0%
     - about 71%
   * - Hold buffers
     - as in ``mvr_c``
     - 667 um2
     - 409 um2
   * - Final utilization (cells and macros over the core)
     -
     - 77.0%
     - 75.5%
   * - Supply drop, worst rail
     - 2.7% to 3.0%
     - 2.27% (VSS), 2.23% (VDD)
     - 2.08% (VDD)
   * - Sign-off's total power
     - about 145 mW
     - 147.0 mW
     - 111.35 mW

The cells came to 300 um2 more than the budget: the ECO round's 7 ps hold
margin doubled the hold buffers' area and power against ``mvr_c``, and the
west strip, where the pixel inputs' hold buffers stand, is the fullest
region. The supply drop peaked where the budget expected it on VDD, at a
tree buffer in the first luma channel (15.6 mV at (30.1, 72.1) um) that
feeds three SRAM clock buffers, and on VSS at a leaf in the south-west
corner (15.9 mV), both well under the budget's scaling.

Closure
-------

The first routed layouts met timing over our own extraction, and the work
went into the ECO round's hold margin and the clock tree. Each run took the
whole flow (``make flow-final LEVEL=mvr_c64``, about five minutes at four
threads) and was judged by sign-off's ``slack`` group and the project's
clock checks (``make check-clock-tree check-clock-slew LEVEL=mvr_c64``).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Result
   * - H1
     - Arrangement C with the halves abutting
     - 8 M4 spacing faults at the stack joints; ``power`` and ``ir`` on
       this layout: 146.4 mW, 1.90% VDD, 2.22% VSS
   * - H2
     - Halves 1.08 um apart (``MACRO_STACK_GAP``)
     - Router clean; sign-off +20.9 ps setup, +4.3 ps hold (pixel inputs'
       registers), ``clocks`` passed
   * - H3
     - ECO round on sign-off's parasitics of the unrepaired layout
     - +19.6 ps setup, +1.6 ps hold: repairing on a layout that the round
       then changes gained nothing
   * - H4
     - Hold margin 7 ps at the tree stage and in the ECO round
     - The whole layout moved: +6.6 ps setup, +3.9 ps hold
   * - H5
     - The platform's cut resistances in the round's own extraction
     - Layout byte for byte H2's, so the gap to sign-off's hold is not the
       cut resistances; not kept
   * - H7
     - Hold margin 7 ps in the ECO round alone (``ECO_HOLD_MARGIN``)
     - +19.4 ps setup, +5.1 ps hold; the tree check failed: a low half's
       clock pin at 401 ps at SS, its buffer on a tap 67 ps late
   * - H8
     - Three SRAM buffers to a tap
     - The same late tap for the same half
   * - H9
     - SRAM buffers may reach 60 um for a tap
     - Every SRAM on an early tap, but the long stubs made a spare flop the
       latest sink (358 ps)
   * - H10
     - Far SRAM buffers stand at their tap
     - Aligner flops at 354 ps
   * - H11
     - Every SRAM buffer at its tap
     - Aligner flops still at 354 ps; the tree's mean arrival 25 ps later
       than C3's, behind a root buffer 49 um up a channel
   * - H6
     - H11's settings with the row at three fifths (arrangement A)
     - An SRAM at 368 ps and 94 ps of skew; A stays out
   * - H12
     - Root buffer at the clk pin (``CLOCK_ROOT_AT_PIN``)
     - 336 ps and 38 ps skew at SS, 209 and 28 ps at FF; sign-off +12.7 ps
       setup, +7.8 ps hold

The hold gap is between our extraction and sign-off's reading of the pixel
inputs' registers, which take their data straight from the ports at the
minimum budget of 0. The round's own margin covers it, and the tree stage
keeps ``mvr_c``'s 5 ps, since raising both moved every cell (H4).

The clock tree was the larger piece of work. ``mvr_c``'s ten SRAMs each
found a tap within 40 um at about 55 ps ahead of their drivers. Eight of
the sixteen halves now have their clock pins at mid-height in the channels
(the low halves' pins are at their tops), where the leaves come late. The
settings let each buffer reach 60 um for a tap, let three share one, and put
the buffer at the tap so that the long wire is the SRAM's own and the tap's
flops keep their arrival. The last 18 ps came from the root: the tree
builder placed it in a channel 49 um from the clk pin (27 um in ``mvr_c``),
so the port's driver took 24.9 ps over that wire where C3's took 15.3 ps,
and the levels below it drove longer nets. The root now stands at the foot
of the core above the pin. All four settings live in ``flow/mvr_c64.mk``,
and ``flow/cts_finish.tcl`` keeps ``mvr``'s behaviour without them.

H13: mvr_c64 recorded
---------------------

Commit 3150b83 ran ``make signoff LEVEL=mvr_c64 SIGNOFF_ARGS=--record`` in
the main build (layout byte for byte H12's, DEF ``8a93635f...``). Every check
passed but ``frozen``, which could not read its reference: the rebuilt pins
of ``mvr_c`` 1.0 still held its eight 256x128 macros, which have no view in
``mvr_c64``'s set.

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 180 s
           error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell
           referenced (fakeram_256x128) for instance (u_cache.u_ref0_bank\[0\].u_macro)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 317 s
   PASS  clocks       16 of 16 items passed, 1407 s
   PASS  ir           2 of 2 items passed, 1524 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mvr_c64 (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

Commit fc8c4e3 drops those macros and their connections from the reference
(``flow/def_drop_cells.py``), and ``frozen`` alone then passed on the same
layout (``PASS frozen 2 of 2 items passed``, pins and outline). The rows of
H13 went into commit 810fdbf, which is the release commit; the stop of
``make signoff`` at the failed sign-off left the proof and the project's
checks to the commands that ran them by hand on the same build folder:

.. code-block:: text

   flow-equivalence-final: PASS, 2277 compare points proved in 18 s
   PASS sram-models: 9 checks on fakeram_256x128, fakeram_256x64 and fakeram7_256x32
   PASS sram-halves: kit models, read data equal in all 4257 cycles (1650 fully known, 2607 with the sa ...
   PASS reset-x-rtl: control outputs known in all 1327 samples for 1000 ns after both resets (20 ns)
   PASS reset-x-netlist: control outputs known in all 1327 samples for 1000 ns after both resets (20 ns)
   PASS scan-shift: 16 chains, 18035 flops, every pattern out after exactly its chain length (up to 120 ...
   PASS clock-tree: clk over 18059 sinks, 336 ps insertion and 38 ps skew at slow, 209 ps insertion and ...
   PASS clock-slew: every clock pin within its limit; worst clock-pin slew 64.7 ps (slow, func) over 6 ...
   PASS slvt-share: 4.1% of 59883 cells are SLVT (limit 32%; LVT 57423, RVT 0, SLVT 2460)
   PASS outline: die 251.100 x 125.550 um (2.0000:1), starting utilization 67.1% (target 67%), final 76.5%
   PASS pin-edges: all 913 ports on their edges (north 131, west 532, east 131, south 119)
   PASS views: 30 ports of 913 bits alike in the abstract, both models and the netlist, every pin on it ...
   PASS abstract-layout: 251.100 x 125.550 um, 913 pins, each with the layout's shapes
   PASS abstract: the 915 pins of mvr.lef are mvr_c 1.0's byte for byte

H14: the release run
--------------------

A clean clone of commit 810fdbf, which records H13's rows, ran ``make signoff
LEVEL=mvr_c64 SIGNOFF_ARGS=--release`` with an empty HOME. It rebuilt
``mvr_c`` 1.0's pins from commit 5bd04d0, the layout and its views, and
signed off under the release bars; the final DEF came out byte for byte H13's
(``8a93635f...``) and the LEF byte for byte ``mvr_c`` 1.0's (``ee4432cb...``).

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 190 s
   PASS  slack        42 of 42 items passed, 215 s
   PASS  clocks       16 of 16 items passed, 1218 s
   PASS  ir           2 of 2 items passed, 1664 s
   PASS  mutants      2 of 2 items passed, 1691 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mvr_c64: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The proof and the project's checks on the release layout, each once:

.. code-block:: text

   flow-equivalence-final: PASS, 2277 compare points proved in 25 s
   PASS sram-models: 9 checks on fakeram_256x128, fakeram_256x64 and fakeram7_256x32
   PASS sram-halves: kit models, read data equal in all 4257 cycles (1650 fully known, 2607 with the sa ...
   PASS reset-x-rtl: control outputs known in all 1327 samples for 1000 ns after both resets (20 ns)
   PASS reset-x-netlist: control outputs known in all 1327 samples for 1000 ns after both resets (20 ns)
   PASS scan-shift: 16 chains, 18035 flops, every pattern out after exactly its chain length (up to 120 ...
   PASS clock-tree: clk over 18059 sinks, 336 ps insertion and 38 ps skew at slow, 209 ps insertion and ...
   PASS clock-slew: every clock pin within its limit; worst clock-pin slew 64.7 ps (slow, func) over 6 ...
   PASS slvt-share: 4.1% of 59883 cells are SLVT (limit 32%; LVT 57423, RVT 0, SLVT 2460)
   PASS outline: die 251.100 x 125.550 um (2.0000:1), starting utilization 67.1% (target 67%), final 76.5%
   PASS pin-edges: all 913 ports on their edges (north 131, west 532, east 131, south 119)
   PASS views: 30 ports of 913 bits alike in the abstract, both models and the netlist, every pin on it ...
   PASS abstract-layout: 251.100 x 125.550 um, 913 pins, each with the layout's shapes
   PASS abstract: the 915 pins of mvr.lef are mvr_c 1.0's byte for byte

The run took 52 minutes (3,116 s) from an empty build folder, with CI and
run H15 beside it for most of that time.

H15: the release commit recorded beside the locked files
---------------------------------------------------------

The release run's clone stands outside the folder of the locked files, so
``lock`` can't apply there. Commit 810fdbf in a work tree beside them ran
``make signoff LEVEL=mvr_c64 SIGNOFF_ARGS=--record`` from an empty build
folder. The layout is H13's again, ``lock`` passed, and the recorded figures
left ``runs/signoff.csv`` unchanged:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 255 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvr_c64: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The proof passed (2,277 compare points), and so did every own check, the
abstract's byte-for-byte comparison among them. The final DEF is H13's
(``8a93635f...``). The run took 46 minutes (2,739 s), beside CI and the end
of H14.

R47 and C6: the other levels on the release commit
---------------------------------------------------

The shared scripts changed for ``mvr_c64`` (the level's macros, the SRAM
derate's pattern, the arrangement, the SRAM clock taps, the root buffer and
the ECO round's margin, each with ``mvr``'s behaviour as default), so
``mvr``'s and ``mvr_c``'s layouts must not move. Commit 810fdbf in two work
trees beside the locked files ran ``make signoff`` (R47) and ``make signoff
LEVEL=mvr_c`` (C6) from empty build folders:

.. code-block:: text

   R47  SIGNOFF PASS mvr: 30 passed; not applicable: antenna, rebuilt, levels, faults
        PASS  lock 3 of 3, frozen 4 of 4, goals 5 of 5, record 17 of 17 (R43's rows)
        flow-equivalence-final: PASS, 2189 compare points proved in 18 s
        PASS abstract: mvr.lef is release 1.3's (SHA-256 7cd52cd5...)
   C6   SIGNOFF PASS mvr_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
        PASS  lock 3 of 3, frozen 1 of 1, goals 6 of 6, record 18 of 18 (C3's rows)

R47's final DEF is R43's byte for byte (``d51f24aa...``) and its LEF 1.3's;
every own check passed, and the run took 39 minutes (2,357 s). C6's final
DEF is C3's byte for byte (``3169c640...``) and its LEF C3's (``ee4432cb...``);
the proof (2,189 compare points) and every own check passed, and the run
took 35 minutes (2,113 s).



Figures against mvr_c
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - mvr_c64 (H13)
     - mvr_c (C3)
   * - Setup at SS, ``func`` / ``shift``
     - +12.7 / +137.7 ps
     - +32.6 / +140.1 ps
   * - Hold at FF
     - +7.8 ps
     - +6.3 ps
   * - Endpoints under 50 / 25 / 10 ps of setup at SS
     - 60 / 1 / 0
     - 62 / 0 / 0
   * - Endpoints under 50 / 25 / 10 ps of hold at FF
     - 26,989 / 18,048 / 16
     - 27,900 / 18,741 / 74
   * - Insertion and skew at SS, FF
     - 336 and 38 ps, 209 and 28 ps
     - 330 and 39 ps, 199 and 23 ps
   * - Mean clock arrival at SS
     - 311.4 ps
     - 305.5 ps
   * - SRAM leads at SS, luma / field
     - 0.2 to 17.4 ps / 19.0 and 19.7 ps
     - 15.1 to 20.4 ps / 16.6 and 18.7 ps
   * - Worst clock-pin slew at SS
     - 64.7 ps
     - 56.1 ps
   * - Overflow after global route, router faults
     - 1 track (M2), 0
     - 1 track, 0
   * - SLVT share
     - 4.1% (2,460 cells)
     - 5.4% (3,020)
   * - IR drop VDD / VSS
     - 2.23% / 2.27%
     - 2.08% / 1.96%
   * - Wire length
     - 683,267 um
     - 664,058 um

The setup histogram by unit (``mvr_c64_1_0/timing/histogram_50_SS.txt``,
``make timing-grade`` with ``GRADE_SLACK_MAX=50``) puts 53 of the 60 endpoints
under 50 ps in the window fill, as in ``mvr_c`` (54 of 62); the worst, at
12.7 ps, is a fill register. The hop takes two cycles, with +64.0 ps on cycle
1 at SS with the field macros' lead as built (``hop_SS.txt``).

Power by class on the workload at TT (``mvr_c64_1_0/power``, from sign-off's
own table by ``scripts/power_breakdown.py``):

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - mvr_c64 (H13)
     - mvr_c (C3)
   * - Tree buffers
     - 6.15 (1,130 cells)
     - 5.60 (1,117)
   * - Clock gates
     - 0.20
     - 0.21
   * - Registers
     - 10.36
     - 10.32
   * - Combinational
     - 4.26
     - 4.11
   * - Repair cells
     - 2.26 (5,165)
     - 1.91 (4,498)
   * - Hold buffers
     - 1.29 (8,213)
     - 0.66 (5,080)
   * - Spare cells
     - 0.10
     - 0.10
   * - Standard cells (``cell_power_mw``)
     - 24.61
     - 22.90
   * - SRAM model, clock-pin energy
     - 63.98 (18 macros)
     - 36.44 (10)
   * - SRAM estimate
     - 58.40
     - 52.00
   * - Total
     - 147.00
     - 111.35

The standard cells rose by 1.71 mW, 0.63 mW of it hold buffers (the round's
7 ps margin) and 0.55 mW the tree, whose 18 SRAM buffers drive wires of up
to 59 um. They stay under the 25.0 mW goal by 0.39 mW, the tightest margin
of any ``mvr_c64`` target. Each half takes its bank's 4.00 reads and 2.18
writes a block (``sram_accesses.txt``).

What went unchecked
-------------------

- ``lock`` is judged only where the locked files stand beside the project:
  by H13 and H15, not by the release run's clone.
- Sign-off's DRC ran on a sample of windows, as for the other levels, and
  ASAP7 has no LVS deck beyond tracing metal and vias to the cells' pins.
- The SRAMs are the kit's abstracts: timing, power and the supply drop over
  them rest on their typical-only models and the estimate.
- The cause of the 1.3 ps hold gap between our extraction and sign-off's on
  the pixel inputs' registers was not found.
- Runs H3 to H11 were judged by sign-off's ``slack`` group and the project's
  clock checks only, not by whole sign-offs.

