Novaculite-MVR integration notes
================================

Novaculite-MVR is a flat hard macro, ``mvr``, for the ASAP7 kit, running at
1.25 GHz from release 1.4 (1.125 GHz in releases 1.0 to 1.3). It takes
block descriptors from the decoder, reference luma and
vector fields from the frame-store DMA, and sends refined vectors to the
encoder side. Firmware programs it over APB. The port and register behaviour
is specified in the Novaculite-MVR interface, and the reasons behind the
figures below are in the Novaculite-MVR design plan. The derivative
``mvr_c`` is the same macro in a smaller outline (see Derivative mvr_c), and
``mvr_c64`` is that macro with each luma bank in two 256x64 SRAMs (see
Derivative mvr_c64).

Placement
---------

Release 1.6, ``mvr_c`` 1.1 and ``mvr_c64`` 1.1 mend three faults at the ports
of the RTL that all three levels share, and each level is implemented anew
with a faster clock tree. The faults were:

- The window fill could stop for good, or overwrite columns that a later
  picture's blocks still needed, once the intake and the fill were a picture
  or more apart on the column ring (a picture whose blocks all pass through,
  a picture cut after a few columns). Those blocks now wait or are refined
  as the interface specifies (section Column release).
- A packet after skipped columns could stop the fill while it waited for its
  slot, because the skipped columns did not yet count as gone.
- At the first ``clk`` edge with ``rst_n`` low, ``desc_tready``,
  ``pix_tready`` and ``vec_tvalid`` still held their values, so a transfer
  could be taken in reset. All three now fall as ``rst_n`` falls.

Each level keeps its outline, ports, pins, pin order and pin shapes, and its
LEF abstract is byte for byte that of its previous release (``make checks``,
``check-abstract``). The netlist, timing models, parasitics, scan chain list
and spare list are new, and so are the scan chains, so earlier scan patterns
no longer apply. Latency in cycles is unchanged.

Release 1.5 was release 1.4 with the standard cells' power on the workload cut
from 27.8 to 22.65 mW: the same function, RTL, period (800 ps), size, ports,
pins, pin order and pin shapes, implemented anew with synthesis weighted for
power, so that the registers of one enable share one clock gate. Sign-off's
``frozen`` check holds the ports, pins, pin order and outline against the
pins of release 1.0, and ``make checks`` fails unless the LEF abstract is byte
for byte 1.3's (``check-abstract``, SHA-256 ``7cd52cd5...``); both passed on
release 1.5, so the chip keeps its abstract. The netlist, timing models,
parasitics, scan chain list and spare list are new (see Hand-off views), and
the chains are stitched anew, so 1.4's scan patterns no longer apply. Latency
and the ports' behaviour are unchanged: a block takes the same number of core
cycles, one block every 8, and an APB access the same number of ``clk`` and
``pclk`` cycles.

Release 1.4 was the 1.25 GHz grade of release 1.3: the same function and
RTL, implemented anew at 800 ps on the same floorplan, with the size, ports,
pins, pin order and pin shapes of releases 1.0 to 1.3. Sign-off's ``frozen``
check holds the ports, pins, pin order and outline against the pins of
release 1.0, and ``make checks`` fails unless the views' LEF abstract is byte
for byte 1.3's (``check-abstract``, SHA-256 ``7cd52cd5...``), so its size,
pins and obstructions are unchanged and the chip keeps its abstract. The
placement, clock tree, scan chains and routing are new, and so are the
netlist, timing models, parasitics, scan chain list and spare list (see
Hand-off views). Test patterns made for 1.3's scan chains no longer apply
(see Scan). No latency changes in cycles: a block still takes the pipeline's
fixed number of core cycles, one block every 8, and an APB access the same
number of ``clk`` and ``pclk`` cycles as in 1.3.

Release 1.3 was a metal-only change of release 1.2. Every cell, filler and
tap stands where 1.2 put it, so the base layers are those of 1.2, and only
M1 to M5 and V1 to V4 change; M6 to M9 and V5 to V8 keep every shape of 1.2.
Sign-off's ``frozen`` check compared the 1.3 layout with 1.2's rebuilt
routed DEF and found no change in the base layers, the clock tree, the
ports, pins, pin order and outline, or those eight masks. The LEF abstract
that 1.3's views write is byte for byte 1.2's (compared by hand in R33 and
R35, and by the ECO's own make from commit 7497c7d on), so the chip kept
1.2's abstract. STATUS bit 3 is new in 1.3 (see Firmware).

Release 1.2 was a new implementation of the macro on the floorplan of
releases 1.0 and 1.1, with their size, ports, pins, pin order and pin
shapes. APB timing is as in 1.1.

The macro is 281.34 x 140.67 um and is placed upright (R0), with the
descriptor pins facing north. The pin edges and the direction of each pin
layer assume that orientation, so the macro must not be rotated or mirrored.
Its origin must lie on a multiple of 1.728 um in x and 8.64 um in y. Those are
the least common multiples of the site width (0.054 um) and row height
(0.27 um) with the 0.048 um and 0.064 um track pitches of M4 to M7, so that
the macro's rows and pin tracks continue the chip's. Routing inside the macro
uses M1 to M7, and the abstract blocks those layers over the whole die. The
chip may route over the macro on M8 and M9 only where its own supply mesh
leaves room, because the macro's mesh occupies both.

Derivative mvr_c
----------------

``mvr_c`` 1.0 is release 1.5 in a die a fifth smaller, for the cost-down
transcoder's slot: 251.10 x 125.55 um (31,526 um2), twice as wide as tall,
against 1.5's 281.34 x 140.67 um. Its function, RTL, latency, ports, clocks
(``clk`` at 800 ps, ``pclk`` at 5 ns) and interface budgets are 1.5's, and
so is everything in this document that the sections below don't state for
it. It is the same top module and macro, ``mvr``, since the testbench and
the chip instantiate that name. A library therefore holds either release
1.5's views or ``mvr_c``'s, never both.

What differs from 1.5 is the outline, the pin positions, the layout inside,
and the views made from it. Every pin keeps its edge, layer and shape, and
each edge keeps 1.5's order (sign-off's ``frozen`` check holds the order
against release 1.0's pins, which 1.5 keeps). Positions along each edge are
1.5's scaled by 0.8925, the ratio of the two dies, on the nearest track:

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 25 25

   * - Interface
     - Edge
     - Pins
     - mvr_c span (um)
     - 1.5 span (um)
   * - Window stream (``pix_``)
     - west
     - 532
     - y 1.02 to 124.37
     - y 1.12 to 139.54
   * - Descriptors (``desc_``)
     - north
     - 131
     - x 176.72 to 247.64
     - x 197.97 to 277.88
   * - Vectors (``vec_``)
     - east
     - 131
     - y 30.97 to 124.81
     - y 34.72 to 139.93
   * - Scan (``scan_``)
     - south
     - 34
     - x 9.32 to 239.96
     - x 10.43 to 268.86
   * - ``clk``, ``rst_n``, ``presetn``, ``pclk``
     - south
     - 4
     - x 125.24 to 130.00
     - x 140.32 to 145.62
   * - APB (``apb_``)
     - south
     - 81
     - x 134.51 to 241.04
     - x 150.68 to 271.31

``flow/mvr_c_pins.csv`` gives every pin's rectangle. The placement rules of
the section above apply unchanged (upright, R0, origin on 1.728 um in x and
8.64 um in y). The scan chains are stitched anew, 16 chains over the same
18,035 flops, so 1.5's scan patterns don't apply; the views' chain list
gives the new order. The spare cells are new too (608 in 32 groups).

The bumps over the smaller die follow the same 43.2 x 40 um staggered pitch,
six columns of each rail: VDD at x = 10.16 + 43.2k um with rows about 10, 50
and 90 um, and VSS at x = 29.16 + 43.2k um with rows about 30, 70 and 110 um,
54 points each in ``signoff/mvr_c.toml``. The M9 straps stop at y = 117.88 um
(VDD) and 115.28 um (VSS), so the top VSS pads feed them below that.

The figures below are those of ``mvr_c`` 1.0 against release 1.5; ``mvr_c``
1.1's are in the README's targets table.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - mvr_c 1.0 (C3)
     - 1.5 (R43)
   * - Setup slack, ``func`` at SS, 800 ps
     - +32.6 ps
     - +32.7 ps
   * - Hold slack at FF
     - +6.3 ps
     - +5.2 ps
   * - Setup slack, ``shift`` at SS
     - +140.1 ps
     - +192.4 ps
   * - Mean ``clk`` arrival at SS / TT / FF
     - 305.5 / 228.1 / 184.7 ps
     - 321 / 245 / 202 ps
   * - Insertion and skew with the macros, SS, without OCV
     - 330 ps and 39 ps
     - 340 ps and 55 ps
   * - Insertion and skew with the macros, FF, without OCV
     - 199 ps and 23 ps
     - 215 ps and 35 ps
   * - SRAM clock leads at SS
     - 15.1 to 20.4 ps (luma), 16.6 and 18.7 ps (field)
     - 18.4 to 21.5 ps, 40.7 and 40.8 ps
   * - Worst clock-pin slew at SS
     - 56.1 ps
     - 57.4 ps
   * - Static IR drop, VDD / VSS
     - 2.08% / 1.96%
     - 1.49% (worst rail)
   * - Standard cells' power on the workload (``cell_power_mw``)
     - 22.90 mW
     - 22.65 mW
   * - of which the clock network (tree buffers and gates)
     - 5.81 mW
     - 6.09 mW
   * - SRAMs: the kit model's clock-pin energy
     - 36.44 mW
     - 36.43 mW
   * - SRAMs: the specification's estimate, not scaled
     - 52.00 mW
     - 52.00 mW
   * - Sign-off's total power at 1.25 GHz, TT
     - 111.35 mW
     - 111.08 mW
   * - SLVT share
     - 5.4% (3,020 cells)
     - 0.9% (533 cells)

As for 1.5, only the standard cells' power is the macro's own, and the SRAM
figures rest on the kit's abstracts. ``make signoff LEVEL=mvr_c`` builds the
derivative's views into ``build/mvr_c/views``, the same set of files as
1.5's. Its LEF is new, with the new size and pin positions, and is checked
pin by pin against the final layout (``check-abstract``). The views check
found the models within 1.8 ps less and 0.4 ps more slack than flat timing,
after offsets of 16.4 ps (``clk``) and 8.6 ps (``pclk``) at SS. The record
of the derivative is ``runs/release_mvr_c_1_0.rst``.

Derivative mvr_c64
------------------

``mvr_c64`` 1.0 is ``mvr_c`` 1.0 for a chip whose memory set offers the
256-word window macro only 64 bits wide: each of the eight luma banks is two
``fakeram_256x64`` macros (16.72 x 42 um) at one address, ``u_low`` with bits
63 to 0 of the word and ``u_high`` with bits 127 to 64, so the block holds 18
SRAMs where ``mvr_c`` holds ten. Its function, RTL above the bank wrapper,
latency, ports, clocks, interface budgets, outline (251.10 x 125.55 um) and
pins are ``mvr_c`` 1.0's: sign-off's ``frozen`` check holds the pins and the
outline against ``mvr_c`` 1.0's, and ``make checks`` fails unless the PIN
sections of its LEF, the signal pins and the M8 and M9 supply mesh, are
``mvr_c`` 1.0's byte for byte (``check-abstract``). Everything in the section
above holds for it unless stated here. It is the same top module ``mvr``, so
a library holds one level's views only: release 1.5's, ``mvr_c``'s or
``mvr_c64``'s.

What differs is inside. The halves of each bank stand stacked in the slot of
``mvr_c``'s bank, 1.08 um apart. The LEF's obstructions cover the whole die on
M1 to M7, so the whole LEF came out byte for byte ``mvr_c`` 1.0's (SHA-256
``ee4432cb...``), and the chip keeps its abstract. The placement, tree,
scan chains, spares and routing are new, and so are the netlist, timing
models, parasitics and the chain and spare lists. The chains are stitched
anew, 16 chains over the same 18,035 flops, so ``mvr_c``'s scan patterns
don't apply. The chip replaces each kit abstract with its own compiled
256x64 memory, 16 of them where ``mvr_c`` takes eight 256x128 memories.

The figures below are those of ``mvr_c64`` 1.0 against ``mvr_c`` 1.0;
``mvr_c64`` 1.1's are in the README's targets table.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - mvr_c64 1.0 (H13)
     - mvr_c 1.0 (C3)
   * - Setup slack, ``func`` at SS, 800 ps
     - +12.7 ps
     - +32.6 ps
   * - Hold slack at FF
     - +7.8 ps
     - +6.3 ps
   * - Setup slack, ``shift`` at SS
     - +137.7 ps
     - +140.1 ps
   * - Mean ``clk`` arrival at SS / TT / FF
     - 311.4 / 235.4 / 192.3 ps
     - 305.5 / 228.1 / 184.7 ps
   * - Insertion and skew with the macros, SS, without OCV
     - 336 ps and 38 ps
     - 330 ps and 39 ps
   * - Insertion and skew with the macros, FF, without OCV
     - 209 ps and 28 ps
     - 199 ps and 23 ps
   * - SRAM clock leads at SS
     - 0.2 to 17.4 ps (luma), 19.0 and 19.7 ps (field)
     - 15.1 to 20.4 ps (luma), 16.6 and 18.7 ps (field)
   * - Worst clock-pin slew at SS
     - 64.7 ps
     - 56.1 ps
   * - Static IR drop, VDD / VSS
     - 2.23% (VDD), 2.27% (VSS)
     - 2.08% / 1.96%
   * - Standard cells' power on the workload (``cell_power_mw``)
     - 24.61 mW
     - 22.90 mW
   * - SRAMs: the kit model's clock-pin energy
     - 63.98 mW (18 macros)
     - 36.44 mW (10 macros)
   * - SRAMs: the specification's estimate, not scaled
     - 58.40 mW (16 x 3.4, 2 x 2.0)
     - 52.00 mW (8 x 6.0, 2 x 2.0)
   * - Sign-off's total power at 1.25 GHz, TT
     - 147.00 mW
     - 111.35 mW
   * - SLVT share
     - 4.1% (2,460 cells)
     - 5.4% (3,020 cells)

The SRAM power rests on the kit's abstracts. The kit's 256x64 model charges
its clock pin with the same energy as its 256x128 model, so each half draws
about a whole bank's clock energy and the model part nearly doubles, which
a compiled memory of half the width would not.
The estimate follows the specification's two figures, 6 mW for a 32 Kb
macro and 2 mW for an 8 Kb one, on a line through them: 3.4 mW for 16 Kb.
Neither enters ``cell_power_mw``. On the workload each half takes exactly
its bank's accesses, 4.00 reads and 2.18 writes a block.

The bumps and supply straps are ``mvr_c``'s (54 points each rail in
``signoff/mvr_c64.toml``), and no strap was strengthened. Each SRAM has its
own clock buffer, standing at its tap of the tree and driving the wire to
the SRAM's clock pin, and the tree's root buffer stands at the ``clk`` pin.
``make signoff LEVEL=mvr_c64`` builds the views into ``build/mvr_c64/views``,
the same set of files as ``mvr_c``'s. The record of the derivative is
``runs/release_mvr_c64_1_0.rst``.

Ports and edges
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 10 30

   * - Interface
     - Ports
     - Edge
     - Budget outside the macro
   * - Descriptors (AXI4-Stream sink, 128 bits)
     - ``desc_tvalid``, ``desc_tready``, ``desc_tdata``, ``desc_tlast``
     - North
     - 355 ps in and out
   * - Window stream (AXI4-Stream sink, 512 bits)
     - ``pix_tvalid``, ``pix_tready``, ``pix_tdata``, ``pix_tdest``,
       ``pix_tuser``, ``pix_tlast``
     - West
     - 480 ps in and out
   * - Refined vectors (AXI4-Stream source, 128 bits)
     - ``vec_tvalid``, ``vec_tready``, ``vec_tdata``, ``vec_tlast``
     - East
     - 400 ps in and out
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - South
     - 2.5 ns of the 5 ns period, in and out
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - South
     - 2 ns of the 10 ns shift period
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - South
     -

Pins on the west and east edges are on M4 and M6, those on the north and
south edges on M5 and M7. The window-stream pins are spread along the whole
west edge, M4 and M6 in turn. The LEF gives every pin's position and layer. Each port is registered next to its
pin, except ``vec_tready``, which drives the load enable of the output
register at the east pins. The budgets are the time the chip may use outside
the macro, and the drive and load at every port are a BUFx2_ASAP7_75t_L and
10 fF.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Port
     - Functional
     - Scan shift
     - Note
   * - ``clk``
     - 800 ps (1.25 GHz) from release 1.4; 1.125 GHz in 1.0 to 1.3
     - 10 ns
     - Core clock of all three streams
   * - ``pclk``
     - 5 ns (200 MHz)
     - 10 ns
     - APB clock, asynchronous to ``clk`` in both modes

The macro's core clock tree has at most 350 ps of insertion delay and at most
80 ps of skew over its registers and SRAM clock pins. The decoder and encoder
blocks work to the same insertion cap. Port budgets count from the mean clock
arrival at the registers, and our port registers are placed at that mean, so
insertion cancels between the blocks. The chip's clock tree must therefore
deliver ``clk`` to the clock pins of ``mvr``, the decoder and the encoder with
matched arrival. The timing model states the macro's own insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (R49, release 1.6)
     - SS
     - TT
     - FF
   * - Mean ``clk`` arrival at the registers (sign-off)
     - 300 ps
     - 228 ps
     - 187 ps
   * - Latest ``clk`` arrival over registers and SRAM clock pins, with the
       5% OCV
     - 341 ps
     -
     - 215 ps
   * - Skew over registers and SRAM clock pins
     - 68 ps
     -
     - 45 ps
   * - Port registers against the mean arrival, worst (sign-off)
     - 9.8 ps
     -
     -
   * - Mean ``pclk`` arrival at the registers (sign-off)
     - 199 ps
     - 152 ps
     - 126 ps

Each SRAM's clock pin has a buffer of its own on a tap of the tree, chosen
to clock it ahead of the flops that drive it. In R49 the luma macros come
from 53 ps before the registers' mean to 5 ps after it, and the field macros
16 ps before it, at SS with the 5% OCV. For the luma macros the lead pays
part of their inputs' hold time; for the two field macros it serves the
chain unit's loop, the read in one cycle and the add into the accumulator in
the next. Most registers sit behind clock gates of the macro's own (ICGx1)
with a tree behind each; the trees are balanced against the ungated
registers, so the chip sees only the macro's insertion. The worst clock-pin
transition is 65.5 ps at SS against the constraints' 70 ps clock-path limit,
and 44.1 ps at the register pins at TT against sign-off's 60 ps.

Streams
-------

Descriptors must come in stripe-column order, stripe by stripe (eight block
rows) and within a stripe column by column, top to bottom. ``desc_tlast``
must mark the last descriptor of each picture and no other, because the
intake counts pictures by it. A descriptor out of this order is either
refined or passed through unrefined with STATUS.ORDER_ERR set, depending on
how far the window stream has run ahead. It never hangs the macro, but those
blocks may lose their refinement.

The DMA must send one packet for every column of every stripe, in the same
order, including the top and bottom stripes whose windows reach outside the
picture. A packet has exactly 34 beats, the forward and backward luma groups
interleaved (``pix_tdest`` 0 and 1, 16 of each), then one beat of field 0
(``pix_tdest`` 2) and one of field 1 (``pix_tdest`` 3) with ``pix_tlast``.
``pix_tuser`` carries the column as {stripe, block column} on every beat. The
interface specification gives the sample and field layout of each beat. Rows
and columns outside the picture may hold any value.

On average the stream is busy in 53% of the core cycles, and 71% in the 48-row
last stripe of a 2160p picture. For eighteen 2160p60 channels, the load of the
1.25 GHz grade, that is 38.4 GB/s. The macro accepts up to seven columns
beyond those that the next block needs, and holds ``pix_tready`` low past
that. A pause of the window stream of up to 355 core cycles (284 ns at 800 ps)
costs no block slot in a stripe of eight block rows. A malformed packet is
dropped and costs its own column only. The macro then resynchronizes on the
next well-formed packet, and the blocks that needed the lost column leave
unrefined.

The vector sink receives one refined vector for each accepted descriptor, in
descriptor order, with ``vec_tlast`` copied from ``desc_tlast``. It may hold
``vec_tready`` low at any time. Back-pressure stops blocks at the intake, so
it costs throughput but never data.

At 1.25 GHz the macro takes 156.25 M blocks a second, 11.6% more than
eighteen 2160p60 channels need (140.0 M). Each picture then has 120,607 core
cycles (96.5 us) to spare, and every stall that the neighbours cause in that
picture comes out of them: gaps in the descriptor stream, ``vec_tready`` held
low, window columns later than the macro's look-ahead of seven columns, and a
late register commit. A picture whose stalls add up to more falls behind by
the difference.

A picture change costs no block slot from release 1.2 on, whatever the pictures'
column counts, provided that the next picture's set is committed before the
fill takes the old picture's last packet (DR24 in the review table). In 1.0 and
1.1 the first block of a picture whose predecessor's column count was not a
multiple of 16 waited, 264 cycles for 720 x 128 pictures.

After a core reset both streams must resume in the same picture, for example
both at the start of the next picture. The macro numbers pictures from zero
after the reset on each stream separately, so a stream that resumed one picture
later than the other would pair every later picture with the wrong windows.

Firmware
--------

The per-picture registers (PIC_SIZE, LIMITS and the factor table) come in two
sets that are used in turn. Firmware writes the write set and commits it with
CTRL.COMMIT, and the macro takes each committed set for the next picture on
both streams. A set is committed for every picture, also when nothing has
changed. The normal factor table is FACTOR[n] = (16384 + (n >> 1)) / n for n
from 1 to 128, which gives HEVC's scaling.

Start-up after a core reset:

#. Write FACTOR[1] to FACTOR[128], PIC_SIZE and LIMITS for the first picture.
#. Write CTRL = 0x3, which commits set 0 and sets ENABLE.
#. Write the registers of the second picture into set 1 and write CTRL = 0x3.

For every later picture:

#. Poll CTRL until COMMIT reads 0, which means the older set is free.
#. Write every register that differs from what that set last held. With the
   normal factors in both sets, this is usually PIC_SIZE and LIMITS alone.
#. Write CTRL = 0x3.

The window stream is held off at the start of each picture until its set is
committed, and the intake waits likewise, so a late commit stalls the
macro but loses nothing. A write to a set register, or to CTRL.COMMIT, while
COMMIT reads 1 completes with PSLVERR and no effect. STATUS holds four sticky
error bits (ORDER_ERR, PKT_DROP, COL_SKIP and, from release 1.3, POS_ERR in
bit 3), each cleared by writing 1 to it. POS_ERR reports a descriptor whose
block lies outside the picture (a decoder fault), which up to release 1.2
set ORDER_ERR and read 0 in bit 3; ORDER_ERR now reports only a descriptor
whose columns could no longer arrive (a window stream that ran ahead).
Firmware that tested ORDER_ERR for both must test bit 3 as well. An APB
access takes several ``pclk`` cycles, because it is carried into the core
domain by a handshake. In release 1.1 the core takes one cycle more for each
access than in 1.0, since a factor read now takes its entry index into a core
register first; a read of a FACTOR entry returns that entry whatever lookups
are under way. Releases 1.2 to 1.4 keep that timing in cycles.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB front end. Both are active
low, may be asserted at any time, and are released inside the macro through
synchronizers. Each domain can be reset alone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Value
   * - Minimum low time of ``rst_n`` and ``presetn``
     - 20 ns, with both clocks running
   * - Core out of reset
     - Up to 4 ``clk`` cycles after ``rst_n`` rises
   * - APB accesses after ``rst_n`` rises
     - An access that starts within the time that the interface specification
       gives (section Resets) may complete with PSLVERR and no effect
   * - APB accesses after ``presetn`` rises
     - The first access completes normally
   * - Streams during a core reset
     - ``desc_tready``, ``pix_tready`` and ``vec_tvalid`` low. Blocks in flight
       are lost
   * - APB during a core reset
     - Every access completes with PSLVERR and no effect
   * - Set registers after a core reset
     - Contents kept, but nothing committed and ENABLE cleared

Both resets must be applied once after power-up, in either order or
together, and until then every output is undefined. The minimum length comes
from a core reset reaching the APB front end through two flops on ``pclk``.
After a core reset ENABLE is 0 and no set is committed, so firmware must run
the start-up sequence again.
``scan_mode`` holds both internal resets inactive during scan shift.

Scan
----

The macro has full scan with 16 chains, ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 14 hold the core flops and chain 15 the APB flops, because no
chain mixes clocks. In shift, ``scan_en`` and ``scan_mode`` are both 1 and both
clock ports run at 10 ns. In functional operation both are 0. Clock gates take
``scan_en`` as their test enable, so every gated flop shifts. The chains are
inserted by the layout flow. ``mvr_scan_chains.txt`` in the views lists each
chain (ports, clock, length and whether it inverts) and every cell in shift
order with its polarity, for pattern generation. Releases 1.4 and 1.5 stitch every
chain anew from their own placement, so the patterns of 1.3 (whose chains 6
and 9 took the ECO's two flops) and of 1.4 no longer apply and must be
generated again from 1.5's chain list. Scan flops shift out of their
inverting output, so a chain inverts where its count of inversions is odd;
the file gives the result for each chain.

To shift, hold ``scan_mode`` and ``scan_en`` at 1 and pulse both clocks at up
to 100 MHz, with each ``scan_in`` settled 2 ns before the rising edge and each
``scan_out`` sampled no earlier than 2 ns before the next one. ``scan_mode``
keeps both internal resets inactive. The project's own check shifts a pattern
through every chain of the routed netlist and sees it leave after exactly the
chain's length with the listed polarity. Timing is signed off in the
functional and shift modes only, so capture at speed is not covered.

Spare cells
-----------

The layout holds 589 spare cells in 31 groups for metal-only changes after
tape-out, placed by the same plan as in 1.2 (whose grid 1.4's placement had
patched with a 32nd group, 608 cells) and all free in release 1.5 (release 1.3
had used 11 of 1.2's for its change, which 1.4 and 1.5 carry in their RTL). The groups hold scan flops, clock gates, buffers,
inverters, NAND, NOR, AOI22, OAI22, AO22 (a multiplexer with an inverter on its select), XOR and full
adders, with a tie cell in each group. Every logic cell of the macro has a
group within 30 um. ``mvr_spares.csv`` in the views lists each spare that is
still free (inputs on its group's tie net, output open), and the tie cells,
with name, master, group, location (lower-left corner, um) and orientation;
the build checks that no spare is in use, since no ECO has taken any.
``mvr_spares_left.txt`` gives the count left in each group. The names follow
``spare_<group>_<kind><n>``.

Spare gates have every input tied low to the tie cell of their group and
their output open. Spare flops are clocked from the nearest leaf of the
``clk`` tree, with D, SI and SE tied low, and sit on no scan chain, so they
do not change the chain list or the shift patterns. A spare clock gate has its clock pin tied too and must
be joined to a leaf net when it is used. The spares appear in ``mvr.v`` like
any other cell, and the chip's LVS sees them. They start and end no data
path and need no constraint of their own.

Power
-----

There is one power domain, with the supply nets VDD and VSS and no power
switches. The corners are SS at 0.63 V and 100 C for setup, and FF at 0.77 V
and 0 C for hold.

The mesh has straps of 1.6 um on M8 and M9 at a 10.8 um pitch, VDD and VSS in
turn, joined through M7 (0.544 um), M6 and M5 straps to the M1 and M2 rails.
The LEF gives the M8 and M9 straps as the supply pins. The IR analysis feeds
the mesh at stated points on M9 that stand for the chip's flip-chip bumps,
each rail on a 43.2 x 40 um staggered pitch with the two rails offset:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Rail
     - Bump columns (x, um)
     - Bump rows (y, um)
   * - VDD
     - 10.16 + 43.2k, k = 0 to 6
     - about 10, 50, 90 and 130
   * - VSS
     - 29.16 + 43.2k, k = 0 to 5
     - about 30, 70 and 110

Each bump feeds its strap at three points across its 16 um pad (84 points for
VDD and 54 for VSS, listed in the sign-off configuration). The chip must
connect its grid to the macro's straps at those bumps or more densely. The
static drop inside the macro is then at most 1.42% (9.9 mV, R49; 1.49% in
1.5, 1.51% in 1.4, 1.60% in 1.2 and 1.3), within the 3% that is
the macro's share of the chip's budget; the chip's own drop up to the bumps
adds to it.

The power on the workload run of the testbench (one block every 8 cycles,
both clocks at speed, ``clk`` at 1.25 GHz) is 110.6 mW at TT in release 1.6
(R49), 22.18 mW of it the standard cells. In 1.5 it was 111.1 mW (R43;
116.2 mW in 1.4, 110.6 mW at 1.125 GHz in 1.2 and 1.3), which split as
follows:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - 1.5 (R43)
     - 1.4 (R38)
   * - Standard cells (the macro's own logic, clock tree and gates)
     - 22.65 mW
     - 27.80 mW
   * - of which the clock network (tree buffers and gates)
     - 6.09 mW
     - 10.73 mW
   * - of which leakage
     - 0.10 mW
     - 0.12 mW
   * - SRAMs: the kit model's clock-pin energy (10 macros)
     - 36.43 mW
     - 36.40 mW
   * - SRAMs: the specification's estimate, given for 1.125 GHz, not scaled
     - 52.00 mW
     - 52.00 mW

Only the first line is the macro's: the chip replaces the SRAM abstracts
with its own compiled memories and budgets their power from their accesses.
The kit's model charges its clock pin on every edge whatever the chip
enable, where compiled memories gate themselves on it, so the SRAMs' clock
pins are left ungated here. On the workload each of the eight 256x128 window
banks takes 4.00 reads and 2.18 writes of 128 bits a block, and each of the
two 256x32 field macros 2.00 reads and 2.18 writes of 32 bits a block, all of
them accesses that the function needs (``runs/power_1_4.rst``); at one block
every 8 cycles that is 1.25 GHz / 8 = 156.25 M blocks a second at most.
The figure leaves out glitches, since the activity comes from a simulation
without cell delays. Leakage at SS is several times that at TT. The 533
SLVT cells of 1.5 leak 9 uW of the standard cells' 118 uW at TT
(``scripts/slvt_leakage.py``).

The SRAM power is estimated at 6 mW for each of the eight 256x128 macros and
2 mW for each of the two 256x32 macros, 52 mW in all. The cell power comes
from the sign-off power analysis on the workload run of the testbench.

The SRAMs are the kit's fakeram abstracts. Their timing model is typical only
and is derated by 10%, and their GDS is an abstract, so the chip must replace
them with real SRAM views before tape-out. Every figure that rests on them is
an estimate.

Hand-off views
--------------

``make signoff`` builds the views of release 1.5 into
``build/flow/views``. The release views come from run R44, ``make signoff``
in a clean clone of release 1.5. None of them is kept in the repository. The
LEF is byte for byte 1.3's and 1.2's (``check-abstract``), whose size, pins
and pin shapes are those of releases 1.0 and 1.1. The GDS, netlist, chain
list, spare list, SPEF, Liberty and SDC are new: the Liberty models are timed
at 800 ps from release 1.5's layout, and its clock gates and SLVT cells stand
in the netlist. The SDC set the
core clock from one period, 800 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content and how it is made
   * - ``mvr.gds``
     - The final GDS, with the SRAM abstracts as empty cells
   * - ``mvr.lef``
     - Abstract written by the router: size, pins on their edges and layers
       (``clk`` and ``pclk`` as clock pins), the M8 and M9 straps as the
       supply pins, and obstructions over the die on M1 to M7
   * - ``mvr_ss.lib``, ``mvr_ff.lib``
     - Timing models of the functional mode, libraries
       ``mvr_ss_0p63v_100c`` and ``mvr_ff_0p77v_0c``. Each is written in a
       session with only its corner loaded, from the constraints without
       their port drivers and loads, which stay with the integrator
   * - ``mvr.v``, ``mvr_scan_chains.txt``
     - Scan-inserted netlist without taps, fill and decap cells, and the
       chains traced in the routed layout
   * - ``mvr_spares.csv``, ``mvr_spares_left.txt``
     - The free spare cells and the tie cells, checked against the list that
       placement made and the ECO's list of spares taken, and the count left
       in each group
   * - ``mvr_ss.spef``, ``mvr_ff.spef``
     - Parasitics extracted as sign-off extracts them (the kit's rules and
       the platform's cut resistances). The kit has one set of rules, so
       both files hold the same values, named for the corner that reads them
   * - ``mvr_func.sdc``, ``mvr_shift.sdc``
     - Constraints written resolved, with each budget's reference register
       named. Each is read back alone at SS and FF with the netlist, the
       kit's Liberty and the SPEF, and the build fails if it does not read
       cleanly or leaves an endpoint unconstrained
   * - ``README.txt``
     - What each file is, and the read-back results

The project's views check (``make checks``) reads the LEF, both models and
the netlist together and holds them to one port list, with every pin on the
edge that the interface gives it. It then times each model with the
specification's budgets and compares each interface's worst boundary slack
with flat timing of the netlist and SPEF, setup at SS and hold at FF. On the
layout of release 1.6 (R49) the models show at most 0.5 ps less slack than
flat timing (setup at SS) and 0.4 ps more (hold at FF) once a common offset
is taken out for each clock: 7.6 ps for ``clk`` and 9.9 ps for ``pclk`` at
SS; on release 1.5 (R43) 0.6 and 3.0 ps with offsets of 9.2 and 7.6 ps; on
release 1.4 (R38) 0.5 and 0.5 ps with offsets
of 18.5 and 7.6 ps at SS, -7.5 ps and -3.6 ps at FF, within the limit of 5% of the core period
(40 ps). On release 1.2 (R28) the figures were 0.8 and 1.1 ps, with offsets
of 9.0 and 7.8 ps at SS. That offset moves every input of its clock
one way and every output the other: the model counts the budgets from its
clock pin, and the flat timing from the register nearest the mean clock
arrival. Treat the models' arcs like those of any cell, derates included.

In shift mode the kit's stock Liberty leaves most endpoints unconstrained in
OpenSTA, because of the ``when`` conditions on the clock-gate arcs; the
read-back uses a run-time copy of the library without them, and the
views' README says how.

Sign-off figures
----------------

Release 1.6 (commit f094d1e) is signed off by the release run R49 in a clean
clone of its commit, and ``mvr_c64`` 1.1 (commit 57c2384) by H17
(``runs/repair_1_6.rst``). ``mvr_c`` 1.1 (commit 24cc703) is not signed off,
because its clock insertion of 354 ps misses the 350 ps target
(``signoff/pending``); its release run C8 passed every other check. The
README's targets tables hold their figures. Release 1.5 (commit 1891a9e)
was signed off by the release run R44, whose layout equals that of the
``--record`` run R43 (``runs/release_1_5.rst``). Release 1.4 (commit
9d611d7) was signed off by R39. Release 1.3 (commit cbbe1e2) was signed off
by R35, release 1.2 (commit 7bfb104) by R30, release 1.1 (commit 45ff189) by
R23, and release 1.0 (commit 1ba5869) by R17. Releases 1.0 to 1.3 run the
core clock at 1.125 GHz, and 1.4 and 1.5 at 1.25 GHz. The derivative
``mvr_c`` 1.0 (commit 5bd04d0) is signed off by the release run C4, whose
layout equals that of the ``--record`` run C3; its figures are in the
section Derivative mvr_c. The derivative ``mvr_c64`` 1.0 (commit 810fdbf) is
signed off by the release run H14, whose layout equals that of the
``--record`` runs H13 and H15; its figures are in the section Derivative
mvr_c64. The README holds the targets
table; ``runs/`` holds the record of each run.

.. list-table::
   :header-rows: 1
   :widths: 20 12 11 11 11 11 12 12

   * - Figure
     - Target
     - 1.0 (R17)
     - 1.1 (R23)
     - 1.2 (R28)
     - 1.3 (R33)
     - 1.4 (R38)
     - 1.5 (R43)
   * - Setup slack, ``func`` at SS
     - at least 0
     - +54.9 ps
     - +54.9 ps
     - +47.6 ps
     - +46.8 ps
     - +19.2 ps at 800 ps
     - +32.7 ps at 800 ps
   * - Hold slack, ``func`` and ``shift`` at FF
     - at least 0
     - +5.0 ps
     - +4.6 ps
     - +8.5 ps
     - +8.5 ps
     - +8.8 ps
     - +5.2 ps
   * - Setup slack, ``shift`` at SS
     - at least 0
     - +155.6 ps
     - +237.3 ps
     - +226.4 ps
     - +226.7 ps
     - +180.9 ps
     - +192.4 ps
   * - Clock insertion and skew at SS, measured without the OCV up to 1.5
     - at most 350 ps and 80 ps, with 5% OCV
     - 334 ps and 49 ps
     - 334 ps and 49 ps
     - 316 ps and 59 ps
     - 316 ps and 59 ps
     - 337 ps and 49 ps
     - 340 ps and 55 ps
   * - Cycles per block on the workload
     - at most 8
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
   * - Static IR drop per rail
     - at most 3%
     - 1.40%
     - 1.40% (9.8 mV, VSS; VDD 1.38%)
     - 1.60% (11.2 mV, VSS)
     - 1.60% (11.2 mV, VSS)
     - 1.51% (10.6 mV, VSS; VDD 1.42%)
     - 1.49% (10.4 mV)
   * - Power on the workload, TT
     - recorded
     - 109.8 mW
     - 109.8 mW
     - 110.6 mW
     - 110.6 mW
     - 116.2 mW at 1.25 GHz
     - 111.1 mW at 1.25 GHz, 22.65 mW of it standard cells
   * - Cells after synthesis
     - about 50,000
     - 46,470
     - 46,401
     - 46,898
     - 46,697 (patched RTL; the layout keeps 1.2's cells)
     - 46,348 (synthesized at 800 ps)
     - 45,061 (synthesized with a weight on power)
   * - SLVT share
     - at most 32%
     - 0%
     - 0%
     - 0%
     - 0%
     - 0.7%
     - 0.9%
   * - DRC, LVS, routing
     - clean
     - clean
     - clean (with the scope below)
     - clean (with the scope below)
     - clean (with the scope below)
     - clean (with the scope below)
     - clean (with the scope below)

Known weaknesses
----------------

- The SRAMs are the kit's fakeram abstracts with typical-only timing and
  estimated power. Every figure on a path through a macro is an estimate.
- Setup at SS is met by +25.1 ps at 800 ps and hold at FF by +4.1 ps in
  the worst case (R49), under the flow's own 5 ps margin.
- DRC ran on 87 of the die's 435 windows of 10 um in each sign-off run.
  ASAP7 has no LVS deck: metal and vias were traced to the cells' pins, and
  no device was extracted.
- Power leaves out glitches, is counted at TT on one workload run, and its
  SRAM part is the kit model's and the specification's estimate.
- ``pix_tvalid`` and ``pix_tlast`` reach the ready flop of the window fill
  through three gates in the final netlist (DR26), since ``pix_tready`` must fall in the cycle after
  a full FIFO or a picture's last beat.
- The timing models cover the functional mode only; shift is timed from the
  netlist and the shift SDC.
- A spare clock gate has its clock pin tied and must be hung on a leaf net of
  the tree by the ECO that uses it; the tree has 9 ps of its 350 ps
  insertion left at SS with the 5% OCV (R49). All 608 spares of release 1.6
  are free.
- The fill beside SLVT cells is SLVT (two filler cells), since the filler
  placement gives a gap the implant of the cells beside it.
