Novaculite-MVR interface
========================

Novaculite-MVR takes one descriptor for each decoded 8x8 block, rescales the
block's two quarter-sample vectors to the new frame timing, follows each of
them through up to two intermediate vector fields, and refines the pair with a
bilateral SAD search over nine integer offsets. Reference luma and the two
vector fields arrive on their own stream, one window column at a time. The
refined pair leaves on a third stream, in descriptor order. Firmware sets the
per-picture factors, the picture size and the hop limit over APB.

This page gives everything that is seen at the ports and registers. All
numbers are two's complement unless a field is called unsigned. Bit ranges are
``[high:low]``.

Terms
-----

Block (bx, by)
   The 8x8 block in block column bx and block row by of the picture, covering
   samples x = 8bx to 8bx + 7 and y = 8by to 8by + 7.

Stripe
   Eight block rows (64 sample rows). Block row by lies in stripe s = by >> 3.
   A picture of H block rows has S = ceil(H / 8) stripes. A 2160-line picture
   has 270 block rows and 34 stripes, the last one 48 rows high.

Column
   One block column of one stripe, named (s, c). Columns are ordered by their
   linear index k = s * W + c, where W is the picture width in blocks. This is
   stripe-column order, the order of both streams.

Window of a block
   For block (bx, by) in stripe s, block columns max(0, bx - 4) to
   min(W - 1, bx + 4) and block rows max(0, 8s - 4) to min(H - 1, 8s + 11).
   In samples, the window is columns xlo = 8 max(0, bx - 4) to
   xhi = 8 min(W - 1, bx + 4) + 7, and rows ylo = 8 max(0, 8s - 4) to
   yhi = 8 min(H - 1, 8s + 11) + 7. Nothing outside its window is ever read
   for a block.

Register set
   The per-picture registers (picture size, limits and factor table). There
   are two sets, used in turn, see `Register sets`_.

Ports
-----

All ports but ``pclk`` and the APB group belong to the core clock ``clk``.
Every stream follows AXI4-Stream: a transfer takes place on a rising edge of
``clk`` where TVALID and TREADY are both high, and a source holds its payload
stable while TVALID is high and TREADY is low.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock, 1.25 GHz (800 ps) from release 1.4
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``desc_tvalid``, ``desc_tready``
     - in, out
     - 1, 1
     - Descriptor handshake
   * - ``desc_tdata``
     - in
     - 128
     - Descriptor, see `Descriptor`_
   * - ``desc_tlast``
     - in
     - 1
     - Marks the last block of a picture
   * - ``pix_tvalid``, ``pix_tready``
     - in, out
     - 1, 1
     - Window stream handshake
   * - ``pix_tdata``
     - in
     - 512
     - One beat of a window packet, see `Window packet`_
   * - ``pix_tdest``
     - in
     - 2
     - Target of the beat: 0 forward luma, 1 backward luma, 2 field 0, 3 field 1
   * - ``pix_tuser``
     - in
     - 15
     - Column of the packet: stripe in [14:9], block column in [8:0]
   * - ``pix_tlast``
     - in
     - 1
     - Last beat of a packet
   * - ``vec_tvalid``, ``vec_tready``
     - out, in
     - 1, 1
     - Vector output handshake
   * - ``vec_tdata``
     - out
     - 128
     - Refined pair, see `Refined vector`_
   * - ``vec_tlast``
     - out
     - 1
     - ``desc_tlast`` of the block
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control, on ``pclk``
   * - ``apb_paddr``
     - in
     - 12
     - Byte address; bits [1:0] are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - Write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - Transfer end and error
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - Scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains; ``scan_out`` is 0 until the chains are inserted

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``mv0_x``
     - Vector 0 (forward reference), x, quarter samples
   * - [31:16]
     - ``mv0_y``
     - Vector 0, y
   * - [47:32]
     - ``mv1_x``
     - Vector 1 (backward reference), x
   * - [63:48]
     - ``mv1_y``
     - Vector 1, y
   * - [73:64]
     - ``old_dist0``
     - Vector 0's reference distance at the old frame rate (td), 10 bits
   * - [83:74]
     - ``new_dist0``
     - Vector 0's reference distance at the new frame rate (tb), 10 bits
   * - [93:84]
     - ``old_dist1``
     - Vector 1's td
   * - [103:94]
     - ``new_dist1``
     - Vector 1's tb
   * - [105:104]
     - ``hops0``
     - Hops asked for vector 0, unsigned; 3 acts as 2
   * - [107:106]
     - ``hops1``
     - Hops asked for vector 1
   * - [116:108]
     - ``block_x``
     - bx, unsigned
   * - [125:117]
     - ``block_y``
     - by, unsigned
   * - [127:126]
     - reserved
     - Ignored

Descriptors of a picture must arrive in stripe-column order: stripe by stripe,
and within a stripe column by column, top to bottom. A picture's descriptors
may leave out blocks, and those that are sent keep this order. ``desc_tlast``
must be set on the picture's last descriptor and on no other. A missing or extra
``desc_tlast`` puts the intake's picture count out of step with the fill's,
so later blocks are flagged or searched in the wrong picture until the next
core reset. A descriptor outside the order is handled as
`Descriptors against the window`_ says.

Window packet
-------------

The DMA sends one packet for each column (s, c), in stripe-column order. A
packet has exactly 34 beats, all with the same ``pix_tuser`` = {s, c}:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Beat
     - ``pix_tdest``
     - Payload
   * - 2g, g = 0 to 15
     - 0
     - Forward luma, sample group g
   * - 2g + 1
     - 1
     - Backward luma, sample group g
   * - 32
     - 2
     - Field 0, entries 0 to 15
   * - 33
     - 3
     - Field 1, entries 0 to 15; ``pix_tlast`` = 1

Sample group g holds the 8x8 samples at sample rows 64s - 32 + 8g + i and
sample columns 8c + j, for i and j from 0 to 7. Sample (i, j) is the unsigned
byte ``pix_tdata[64i + 8j + 7 : 64i + 8j]``. Field entry e holds the stored
vector of block (c, 8s - 4 + e) as ``pix_tdata[32e + 15 : 32e]`` (x) and
``pix_tdata[32e + 31 : 32e + 16]`` (y), in quarter samples. Groups and entries
that lie outside the picture are never read, so their contents are free.

A packet is well formed when its beats follow the table, ``pix_tlast`` is set
on beat 33 and no other, ``pix_tuser`` does not change inside it, and s < S
and c < W for the fill's current register set. See `Window stream rules`_ for
what the fill does with each packet.

Refined vector
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``out0_x``
     - Refined vector 0, x, quarter samples
   * - [31:16]
     - ``out0_y``
     - Refined vector 0, y
   * - [47:32]
     - ``out1_x``
     - Refined vector 1, x
   * - [63:48]
     - ``out1_y``
     - Refined vector 1, y
   * - [79:64]
     - ``best_sad``
     - SAD of the chosen candidate, unsigned, at most 16,320
   * - [88:80]
     - ``block_x``
     - From the descriptor
   * - [97:89]
     - ``block_y``
     - From the descriptor
   * - [101:98]
     - ``best_index``
     - Chosen candidate, 3(dy + 1) + (dx + 1); the center is 4
   * - [102]
     - ``unrefined``
     - The block passed through unrefined, see `Descriptors against the window`_
   * - [103]
     - ``hop_clamped``
     - A hop of either vector was clamped to the window
   * - [104]
     - ``search_clamped``
     - A sample of either search region was replaced by the nearest sample in the window
   * - [127:105]
     - zero
     -

Refined vectors leave in descriptor order, one for each accepted descriptor.

Processing
----------

Every block goes through three steps, all bit-exact.

Scaling
~~~~~~~

Each vector v (0 and 1) is scaled with HEVC's temporal rule. With
``td = Clip3(-128, 127, old_dist)`` and ``tb = Clip3(-128, 127, new_dist)``::

   tx  = sign(td) * FACTOR[|td|]
   dsf = Clip3(-4096, 4095, (tb * tx + 32) >> 6)
   m'  = Clip3(-32768, 32767, Sign(dsf * m) * ((|dsf * m| + 127) >> 8))

for each component m of the vector, where >> is an arithmetic shift. FACTOR is
the table of the block's register set. Firmware normally loads
FACTOR[n] = (16384 + (n >> 1)) / n (integer division), which makes the result
HEVC's, but the hardware uses whatever the table holds. Where td is 0 the
vector is not scaled (m' = m), whatever tb is. Otherwise, where tb is 0 the
vector becomes zero.

Chaining
~~~~~~~~

Vector v makes h = min(hops_v, 2, MAX_HOPS) hops, where 3 in the descriptor
counts as 2. The accumulator starts at the scaled vector a = m'. Hop 1 reads
field 0 and hop 2 reads field 1. A hop takes the block that the accumulator
points to from the block's own position::

   col = bx + ((a_x + 16) >> 5)
   row = by + ((a_y + 16) >> 5)

clamps col to the window's block columns and row to its block rows, reads that
field's stored vector f at (col, row), and sets ``a = sat16(a + f)`` for each
component, where sat16 limits to [-32768, 32767]. ``hop_clamped`` is set when
a hop that was made had to clamp col or row. Hops of one block never depend
on another block.

Search
~~~~~~

Each chained vector is rounded to full samples, ``r = (a + 2) >> 2`` for each
component. For each of the nine offsets d = (dx, dy) with dx and dy in -1, 0
and 1, and each block sample (i, j) with i, j from 0 to 7::

   F(d, i, j) = forward  sample at (8by + i + r0_y + dy, 8bx + j + r0_x + dx)
   B(d, i, j) = backward sample at (8by + i + r1_y - dy, 8bx + j + r1_x - dx)
   SAD(d) = sum over i, j of |F(d, i, j) - B(d, i, j)|

Each sample row is clamped to [ylo, yhi] and each column to [xlo, xhi], sample
by sample, before it is read. The chosen offset has the lowest SAD. On a tie
the center wins, and otherwise the lowest ``best_index``. The outputs are::

   out0 = sat16(a0 + 4d)      out1 = sat16(a1 - 4d)

for each component. ``search_clamped`` is set when any sample read for any of
the nine candidates was clamped.

A block that passes through unrefined keeps its scaled vectors (out = m'),
with ``best_sad`` 0, ``best_index`` 4, ``unrefined`` 1 and both clamped flags 0.

Window stream rules
-------------------

The fill keeps a ring of 16 column slots, which columns take in turn across
pictures. Column k of a picture goes to slot (f + k) mod 16 and carries a tag
of its picture, its index f + k and whether it is complete. The picture's
first slot f is 0 for the first picture after a core reset, and each picture
moves it on by its column count S W modulo 16. The intake names the columns
that a descriptor needs in the same way. The fill takes a packet only when its
slot is released (see `Column release`_), and holds ``pix_tready`` low
meanwhile. The fill also holds ``pix_tready`` low at the start of each picture
until a register set is committed for that picture, and while the core is in
reset. The fill learns a packet's column from its first beat, so it can take
the first two beats of a packet before it stops for the packet's slot, or for
the set of a picture that an earlier column starts (see the table below).

The fill expects column (0, 0) of the first picture after a core reset, and
after each column the next one in stripe-column order. The column after
(S - 1, W - 1) is (0, 0) of the next picture. For each packet the first beat
decides:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Packet's column against the expected one
     - What the fill does
   * - The first packet after a core reset
     - Takes it as the expected column, whatever it is, unless it lies
       outside the picture. Such a packet is dropped as in the last row, and
       the next packet is then the first
   * - Equal
     - Loads it
   * - Later in the same picture
     - Loads it; the skipped columns are missing and STATUS.COL_SKIP is set
   * - Earlier
     - Takes it as a column of the next picture: the rest of the current
       picture and the new picture's columns before it are missing
       (STATUS.COL_SKIP if any column was skipped), and the packet is loaded
       under the next register set
   * - Outside the picture (s >= S or c >= W)
     - Drops it and sets STATUS.PKT_DROP

The last row is judged first, against the size of the open picture. An
earlier packet is judged again against the next picture's size once that
picture opens.

A packet that turns out not to be well formed is dropped up to and including
its next beat with ``pix_tlast``, its column is missing, STATUS.PKT_DROP is set,
and the fill next expects the dropped packet's own column (in the new picture,
for an earlier packet). A missing column is never read.
A column is complete once every beat of its packet has been written, so blocks
that need it can be admitted.

Note that a dropped packet thus costs only its own column. The following
packet is later than expected, so the fill resynchronizes on it, and only the
blocks that need the missing column leave unrefined.

Descriptors against the window
------------------------------

The intake queues descriptors and looks at the head one. Its needed columns
are the window's block columns in its stripe, in its picture. While
CTRL.ENABLE is 0 the intake is held (see `Registers`_). Otherwise
``desc_tready`` is low while the queue is full, and the head descriptor is
admitted when every needed column is complete in the ring, a register set is
in use for its picture, and the output queue has room. It passes through
unrefined, with STATUS.ORDER_ERR set, when some needed column can no longer
arrive: the fill has moved past it and the ring does not hold it complete (it
was missing, or was released and overwritten). Otherwise it waits.

A descriptor whose ``block_x`` is not below WIDTH, or whose ``block_y`` is
not below HEIGHT, passes through unrefined with STATUS.POS_ERR set. It never
sets ORDER_ERR, which firmware thus reads as a window stream that ran ahead
of the descriptors, and POS_ERR as a decoder that sent a block outside the
picture. (Up to release 1.2 such a descriptor set ORDER_ERR, and bit 3 of
STATUS read 0.)

A descriptor that steps back in the order (a z-scan source, for example) is
therefore refined when its columns are still resident and passes through
unrefined otherwise. Which of the two happens depends on how far the window
stream has run ahead, so both outcomes are correct there. It never hangs the
block.

At the start of each picture (its first descriptor at the head) the intake
takes the next committed register set, and waits if none is committed.

Column release
~~~~~~~~~~~~~~

Block (bx, by) of stripe s reads columns up to index k = s W + bx + 4. A
column with index j is released when the head descriptor (or, with an empty
queue, the most recently admitted block) lies at index j + 5 or later in
stripe-column order, or in a later picture, and no admitted block still
reading tiles lies before that. A head outside the picture releases no column
of its own picture. The fill can thus run up to seven columns ahead of the
last column that the intake needs, and a pause in either stream releases
nothing that a waiting block still needs.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The intake admits at most one block every 8 core cycles. With both streams
keeping up, a block leaves every 8 cycles. This holds across a picture change
too, whatever the pictures' column counts, provided that the next picture's
set is committed before the fill takes the old picture's last packet. Latency
from admission to output is fixed, so blocks leave in order. A hop takes two
cycles from accumulator to accumulator, which is within the limit of five.

Registers
---------

Registers are 32 bits wide and word aligned. Unlisted bits read 0 and ignore
writes. An access to an unlisted address completes with PSLVERR and no effect.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE, reset 0. While it is 0, no descriptor is taken, admitted
       or passed through. [1] COMMIT: write 1 to commit the write set; reads 1
       while no set is free for writing
   * - 0x004
     - STATUS
     - W1C
     - [0] ORDER_ERR, [1] PKT_DROP, [2] COL_SKIP, [3] POS_ERR; sticky,
       reset 0. The cycle in which a bit is set is free. PKT_DROP of a
       malformed packet is set once the packet's slot has been released
   * - 0x008
     - PIC_SIZE
     - RW, set
     - [8:0] WIDTH in blocks, [24:16] HEIGHT in blocks. Firmware must
       commit WIDTH from 1 to 480 and HEIGHT from 1 to 272 only
   * - 0x00C
     - LIMITS
     - RW, set
     - [1:0] MAX_HOPS (0 to 2; 3 acts as 2)
   * - 0x400 + 4(n - 1)
     - FACTOR[n], n = 1 to 128
     - RW, set
     - [14:0] magnitude of tx for \|td\| = n, unsigned

"set" registers address the write set. They are not reset, and must be
written before the set is committed. Reads return the write set.

Register sets
~~~~~~~~~~~~~

The two sets are used in turn, one for each picture. After a core reset both
sets are free and set 0 is the write set. Firmware writes the write set and
sets CTRL.COMMIT. The committed set then belongs to the next picture that the
fill starts and the next picture that the intake starts (the same picture),
and the other set becomes the write set. A committed set is free again once
both the fill and the intake have started a later picture and the last block
of its picture has passed the scaler's factor lookup. (Later units take
the picture size and hop limit from the block record, not from the set.)
While the write set is not free, CTRL.COMMIT reads 1, and a write to a set
register, or a write to CTRL with COMMIT = 1, completes with PSLVERR and no
effect at all (ENABLE keeps its value too).

Where hardware sets a STATUS bit in the same cycle as a write clears it, the
bit stays set.

The order is therefore free between set writes and blocks in flight: a write
never reaches a set that a block or column in flight uses. Firmware commits
one set for each picture, also when nothing has changed, and writes every
register that differs from what the free set last held.

A typical start after reset::

   write FACTOR[1..128], PIC_SIZE, LIMITS
   write CTRL = 0x3        (commit set 0 and enable)
   write set 1 for the next picture, then CTRL = 0x3
   poll CTRL until COMMIT reads 0 before writing for the picture after

APB transfers
~~~~~~~~~~~~~

The registers live in the core domain. An access is carried across by a
request and acknowledge handshake, so each transfer takes several ``pclk``
cycles (PREADY low in the access phase until the result is back). Accesses
complete one at a time in the order of the APB bus. In the core, the entry
index of an access is taken into a core register in the cycle after the
synchronized request is seen, and the access executes one cycle later, or
later still while a factor lookup holds the table's read port. This is one
core cycle more than in release 1.0, and a read always returns the entry that
it addresses.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB front end. Each is
asserted asynchronously and released synchronously to its own clock. Each is
also passed into the other domain through two flops, so that both ends of the
APB handshake are reset together whichever reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Outcome
   * - ``rst_n`` low
     - Queues, pipeline, ring tags, STATUS, CTRL and the set state are cleared.
       ``desc_tready``, ``pix_tready`` and ``vec_tvalid`` are low. Blocks in
       flight are lost. An APB transfer that starts while the core is in
       reset completes with PSLVERR and no effect. One in progress when
       ``rst_n`` falls completes either normally, if the core had already
       carried it out, or with PSLVERR. Either way a write to a set register
       may have taken effect, and CTRL and STATUS are cleared by the reset. The set registers keep their
       contents, but no set is committed
   * - ``presetn`` low
     - The APB front end and the core end of the handshake are cleared. Core
       processing and its registers are not disturbed. A write that had
       already been carried to the core takes effect or not, and is never
       repeated
   * - Both low
     - As ``rst_n`` and ``presetn`` together

Both resets must be applied once after power-up. Until then the state of
every flop, and so every output, is undefined, and no rule of this document
applies.

Both resets must stay low for at least 20 ns (four ``pclk`` periods) while
both clocks run. After ``rst_n`` rises the core takes up to 4 ``clk`` cycles
to leave reset. An APB access that starts within 4 ``pclk`` periods of the
rise of ``rst_n`` either completes normally or completes with PSLVERR and no
effect. Later accesses complete normally. After ``presetn`` rises the first
access completes normally.

After a core reset both streams must continue with the same picture: the
first descriptor and the first window packet taken after the reset belong to
one picture (either one already under way, or a new one). Blocks of that
picture whose columns came before the fill's first column then leave
unrefined.

After a core reset no descriptor is taken until ENABLE is set, and none is
admitted or passed through until a set has been committed. Descriptors that
arrive with ENABLE set and no set committed wait in the queue. The window
stream is held off until a set has been committed.
``scan_mode`` holds both internal resets inactive during scan shift.
