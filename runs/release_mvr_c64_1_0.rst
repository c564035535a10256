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

@BUDGET@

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

@RECORD@
