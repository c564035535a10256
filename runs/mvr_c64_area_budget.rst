mvr_c64 area and pin budget
===========================

``mvr_c64`` is ``mvr_c`` 1.0 with each of the eight 256x128 luma banks built
from two ``fakeram_256x64`` macros, in ``mvr_c``'s outline and on its pins.
Before laying it out we set what the memories change against ``mvr_c``'s own
budget and floorplan records (``mvr_c_area_budget.rst``,
``mvr_c_floorplan.rst``) and against its release run C3. The new figures come
from ``mvr_c64``'s synthesized netlist and from its floorplan, counted by
``scripts/area_budget.tcl`` on the tap-cell stage of
``make flow-floorplan LEVEL=mvr_c64`` with the arrangement that
``flow/mvr_c64.mk`` sets (stacked halves, row in the middle of the free
height, 1.08 um between the halves; ``mvr_c64_floorplan.rst`` says why).

Macros
------

A 256x64 half is 16.72 x 42 um with its 139 signal pins on one long edge, so
two halves cover exactly the 16.72 x 84 um of one 256x128 bank, whose edge
carries 267 signal pins. The pins sit in the same order, read data at the
foot of the edge:

.. list-table::
   :header-rows: 1

   * - Pins (um above the foot)
     - 256x128 bank
     - 256x64 half
   * - Read data
     - 0.05 to 36.6 (128)
     - 0.05 to 18.2 (64)
   * - Write data
     - 39.2 to 75.8 (128)
     - 19.1 to 37.2 (64)
   * - Address, enables, clock
     - 78.4 to 83.6
     - 38.2 to 41.7

.. list-table::
   :header-rows: 1

   * - Figure
     - mvr_c (8 banks)
     - mvr_c64 (16 halves)
   * - Luma macro area
     - 11,235.8 um2
     - 11,235.8 um2
   * - All macros with the field pair
     - 11,938.1 um2
     - 11,938.1 um2
   * - Synthesized cells
     - 8,503.2 um2 (45,061)
     - 8,480.0 um2 (44,982)
   * - Starting utilization
     - 67.1%
     - 67.1%
   * - Signal pins facing one luma channel
     - 534 (two banks)
     - 556 (four halves, stacked); 278 (two halves, in two rows)
   * - Luma channel width
     - 11.88 um
     - 12.31 um (stacked); 6.16 um (two rows)

``flow/macro_place.tcl`` gives every signal pin that faces a channel one
vertical track of M3, M5 and M7 (64.2 tracks per um together) and keeps 30% of
them for the channel's own wiring, so the width is the pin count over 44.9
tracks per um. Stacked halves put four halves on each channel, 22 pins more
than two banks, which widens each channel by 0.43 um and the row by 1.7 um.
Two rows of eight halves put two halves on each channel and halve the
width, but they need a second row of halos and a band between the rows.

The halves of a stacked pair stand 1.08 um apart, which their two 0.54 um
halos close to rows, so each stack takes one ring of halos as a bank did,
plus the gap. The gap and the wider channels take 155 um2 of free area.

Free area and density
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - mvr_c (C3 floorplan)
     - mvr_c64 floorplan
   * - Free area
     - 17,452 um2
     - 17,297 um2
   * - Cells after scan swap and taps
     - 9,997 um2, 57.3%
     - 9,971 um2, 57.6%
   * - At global placement
     - about 10,360 um2, 59.4%
     - 10,392 um2, 60.1% (flow to ``3_3_place_gp``)
   * - At the end
     - 64% (C3)
     - about 11,300 um2, 65%

The end figure assumes the flow adds what it added to ``mvr_c``. The regions
around the row:

.. list-table::
   :header-rows: 1

   * - Region
     - Free (um2)
     - Cells at global placement (um2)
     - Density
   * - West strip
     - 1,186
     - 795
     - 67.0%
   * - South of the row (19.4 um)
     - 3,444
     - 1,681
     - 48.8%
   * - Channels
     - 3,803
     - 2,487
     - 65.4%
   * - North of the row (20.0 um)
     - 3,506
     - 1,742
     - 49.7%
   * - East of the row
     - 5,359
     - 3,687
     - 68.8%

The west strip, the channels and the east region already sit near
``mvr_c``'s 71% at the end, so they take the flow's additions with the least
room. The target density stays ``mvr_c``'s 0.68.

Read data
---------

The 16 halves give the same 1,024 read-data nets as the 8 banks, but in two
bands per slot: the low half's at 0 to 18 um above the row's foot, and the
high half's at 43 to 61 um. In ``mvr_c`` all of them left within 37 um of the
foot. The high halves' 256 read nets in each channel must come down past the
low halves' write data to the tile registers and on to the aligners, south of
the row, on vertical tracks. A 12.31 um channel has about 790 vertical tracks
on M3, M5 and M7. The tile registers' 256 outputs per channel already used
them in ``mvr_c``, so the channel's vertical demand about doubles between the
two read bands. That is the band where we expect congestion, and it is the
reason the row may be lowered from three fifths of the free height to the
middle: fewer nets need the southern strip alone.

Clock sinks
-----------

Each macro has its own clock buffer (``MACRO_CLOCK_BUFFER``, BUFx12) and lead
(55 ps, ``flow/config.mk``), so the tree gets 18 SRAM taps instead of 10. Each
half's clock pin is 25 fF, as a bank's is, so the SRAM clock load grows from
250 to 450 fF. The 8 added taps stand in the channels beside the existing
ones, and we expect insertion and skew near ``mvr_c``'s (330 ps, 39 ps at SS).

Supply drop
-----------

The kit's 256x64 model has the same clock-pin energy and leakage as its
256x128 model, so each half draws about a whole bank's model power. Sign-off
counts each macro's model power and adds the limit's estimate (3.4 mW a half,
2.0 mW a field macro).

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - C3
     - mvr_c64, expected
   * - Standard cells
     - 22.9
     - about 23
   * - SRAM models
     - 36.4 (3.5 to 3.9 a bank)
     - about 64 (16 x 3.6, fields 7.0)
   * - SRAM estimates
     - 52.0 (8 x 6, 2 x 2)
     - 58.4 (16 x 3.4, 2 x 2)
   * - Total
     - 111.35
     - about 145
   * - In the luma row
     - about 77
     - about 112

C3's worst drop, 2.08% of VDD (14.5 mV), was at a leaf clock buffer in the
channel of bank 1, at mid-height of the row. Scaling the whole drop with the
whole power gives about 2.7%, and scaling it with the row's power about 3.0%,
at the limit. We therefore expect the drop to peak again in the channels at
mid-height, now between the two read bands, where the current of the four
halves and the channel's cells meets. The macros' current enters their M4
stripes and climbs through the SRAM grid's M5 straps (2.16 um pitch) to the
core grid's M6 (5.4 um), M7 (10.8 um) and the M8 and M9 mesh (10.8 um), which
the bumps feed on M9. M8 and M9 and the bumps are fixed by the chip, so the
levers are the straps below M8: a finer M6 or M7 pitch over the row, at the
cost of routing tracks over the macros. Sign-off's ``power`` and ``ir`` groups
run on the first routed layout, before any closure work, to see how much of
the margin is left.
