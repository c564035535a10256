Novaculite-MVR design plan
==========================

Novaculite-MVR is the motion-vector refiner of the frame-rate-conversion
transcoder. From release 1.4 one instance serves eighteen 2160p60 channels,
which is 480 x 270 blocks x 60 frames x 18 channels, or 140.0 M blocks per
second. At 1.25 GHz that is one block every 8.93 core cycles. We process one
block every 8 cycles (156.25 M blocks per second, 11.6% above the need).
Releases 1.0 to 1.3 ran at 1.125 GHz for sixteen channels, with 13% to
spare. What the ports and
registers show is specified in the Novaculite-MVR interface, and this plan
says how the block is built.

The block is hardened flat, as one sign-off level ``mvr`` with top module
``mvr``.

Pipeline
--------

A descriptor passes the units below in order. The intake admits a block only
when every window column that the block can reach is complete, luma and vector
fields alike, and the output queue has room for it. From admission on, the
scaler, chain unit, search and SAD array form one fixed-latency pipeline that
never stalls. Back-pressure on the vector output therefore stops blocks at the
intake and never fans a stall out across the datapath.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Work
   * - Descriptor intake
     - ``mvr_desc_in``
     - Registers the descriptor stream, queues descriptors, asks the fill
       whether the head's columns are complete, admits or passes it through,
       and computes the release point for the ring
   * - Scaler
     - ``mvr_scaler``
     - HEVC temporal scaling of both vectors with two shared multipliers
   * - Chain unit
     - ``mvr_chain``
     - Up to two hops for each vector through the field macros, with clamp,
       16-bit saturation and bypass
   * - Window fill
     - ``mvr_window_fill``
     - Checks window packets, keeps the column ring and its tags, writes luma
       tiles and hands field beats to the chain unit
   * - Window cache
     - ``mvr_window_cache``
     - Eight luma banks, each reference read in alternate cycles and written in
       the others
   * - Search control
     - ``mvr_search_ctrl``
     - Rounds the vectors, computes the two 10x10 regions with their clamps and
       issues the tile reads
   * - Aligners
     - ``mvr_aligner`` (two)
     - Turn tiles into the three clamped 10-sample rows per cycle that the
       nine candidates need, forward at +d and backward at -d
   * - SAD array
     - ``mvr_sad_array``
     - Nine candidates of LANES = 8 absolute differences each, adder trees and
       accumulators
   * - Best select
     - ``mvr_best_select``
     - Lowest SAD, ties to the center and then to the lowest index
   * - Vector output
     - ``mvr_vec_out``
     - Forms the refined pair, queues results and drives the output stream
   * - APB bridge
     - ``mvr_apb_bridge``
     - APB slave in the ``pclk`` domain, request and acknowledge toggles into
       the core domain
   * - Registers
     - ``mvr_regs``
     - CTRL, STATUS, the two register sets with the factor tables, and the
       commit and set-turn state

SRAMs, clock gates and synchronizers sit behind the wrappers
``mvr_sram_256x128``, ``mvr_sram_256x32``, ``mvr_clock_gate``, ``mvr_sync`` and
``mvr_reset_sync``. Shared types are in the package ``mvr_pkg``.

Throughput and the lane count
-----------------------------

The SAD array computes LANES absolute differences for each candidate in a
cycle, so the 64 samples of a block take 64/LANES cycles. We set LANES = 8,
which gives the 8-cycle block slot. The window banks set this figure, not the
area.

A 10x10 search region at an arbitrary position covers up to 4x4 tiles. For
example, a region that starts at sample 3 of a tile spans samples 3 to 12,
which lie in four tiles, and the same holds for its rows. Tile (tc, tr) is
stored in bank (tc mod 2) + 2 (tr mod 2), so the 16 tiles fall four into each
bank, and a reference needs four read cycles for a block. A column brings 16
luma beats of each reference for its eight blocks, and a beat writes all four
banks of its reference in one cycle, which makes two write cycles of each
reference per block. Six cycles of each reference per block fit in the eight
of the slot, and reading one reference while the other is written gives each
reference four cycles of each kind. With LANES = 16 the slot would be four
cycles long, and the reads alone would fill it.

The cell count at LANES = 8 comes from the first synthesis. The flow's
synthesis of the whole RTL, flat and with every register kept, gave 46,261
cells and 18,007 registers before scan and layout repair, 8% under the
estimate of about 50,000. A quick synthesis that kept the hierarchy gave
61,482, with the two aligners as the largest part (about 25,600 cells), then
the register sets with their factor tables (6,650) and the window fill
(6,032). The planned size is therefore about 46,000 cells after synthesis,
and nothing was added or removed to move it toward the estimate. Placement
with scan flops, taps and repair brings it to about 58,000 instances.

Block slot and schedule
-----------------------

The core runs an 8-cycle block slot. A phase counter (0 to 7) runs freely from
the end of the core reset, and the intake admits at most one block, always in
phase 0. Every later step of a block happens at a fixed offset from its
admission, so each memory sees the same pattern of accesses in every slot:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Memory
     - Use by phase
   * - Forward banks (``u_ref0_bank[0..3]``)
     - Read by the search in even phases, written by the fill in odd phases
   * - Backward banks (``u_ref1_bank[0..3]``)
     - Read in odd phases, written in even phases
   * - Field 0 (``u_field0``)
     - Read by hop 1 of vector 0 and of vector 1 in two fixed phases, and
       written in the other six by the chain unit, from beats that the fill
       hands over
   * - Field 1 (``u_field1``)
     - Read by hop 2 of each vector in two fixed phases, written in the others

A 10x10 region at any position covers at most 4x4 tiles, four in each bank, so
four read cycles of a reference serve one block. A beat of luma writes one
tile into each bank of its reference at once, and a column brings 16 beats of
each reference over eight blocks, so two of the four write cycles of each
reference in a slot are needed. A field beat is 16 writes, two a block on
average, against six free cycles a slot.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 18 14 44

   * - Instances
     - Macro
     - Size (um)
     - Holds
   * - ``u_ref0_bank[0..3]``
     - fakeram_256x128
     - 16.72 x 84.0
     - Forward luma window, one bank each. A word is one 4x4 tile of 8-bit
       samples
   * - ``u_ref1_bank[0..3]``
     - fakeram_256x128
     - 16.72 x 84.0
     - Backward luma window, one bank each
   * - ``u_field0``
     - fakeram7_256x32
     - 8.36 x 42.0
     - Window of the first intermediate vector field, read by hop 1. A word is
       one block's stored vector
   * - ``u_field1``
     - fakeram7_256x32
     - 8.36 x 42.0
     - Window of the second intermediate vector field, read by hop 2

In the derivative ``mvr_c64`` each luma bank is two ``fakeram_256x64`` macros
of 16.72 x 42.0 um, ``u_low`` with bits 63 to 0 of the word and ``u_high`` with
bits 127 to 64, which take the same clock, enables and address in every cycle
(``rtl/mvr_sram_256x128_halves.sv``, listed by ``designs/mvr_c64.json`` in
place of ``rtl/mvr_sram_256x128.sv``). It holds 18 macros of the same total
area, and the bank wrapper's ports, and so everything above it, are unchanged.

The four banks of a reference hold its 128 x 128 window exactly. A bank has
256 words, one for each of 16 bands of 8 rows in each of 16 column slots, and
a word is a 4x4 tile, so the four banks hold 16,384 samples. A field macro has
one word for each block of the window, 16 block rows by 16 slots. The ten
macros take 11,938 um2.

The macros come with a typical-only Liberty model, which gives a read 218 ps
after the clock edge and 50 ps of setup and hold. Sign-off derates instances
that have only a typical view by 10%, so we budget 240 ps for a read and
55 ps for setup and hold at every corner. Figures that rest on these models
are estimates until real SRAMs replace the abstracts.

Hold into the macros is short at FF. A flop next to a macro presents new data
about 35 ps after the clock edge, against 55 ps of hold, so each macro input
needs one or two delay cells. There are 1,188 inputs (138 on each luma macro
and 42 on each field macro), which makes about 1,200 to 2,400 hold buffers.
They are counted in the cell budget and placed in the macro channels. The
clock tree may bring the macros' clock pins slightly ahead of the flops that
drive them, which saves some of these buffers at the cost of the same time in
setup into the macros.

With chip enable low, a macro's read data is unknown in the next cycle. Every
consumer takes read data only in the cycle after a read, or masks it, so no
unknown value reaches the SAD sums or the accumulators in a four-state
simulation.

The kit's simulation models OR the write data into the old word instead of
replacing it. A reused slot would then read old OR new data, which hides
stale-data faults and makes netlist simulations disagree with the RTL. The
project's simulations use a correct model of both macros, in which a write
replaces the word.

Window cache and the column ring
--------------------------------

Both streams come in stripe-column order. A stripe is eight block rows (64
sample rows), and within a stripe the blocks come column by column, top to
bottom. Column (s, c) is one block column of one stripe, with the linear index
k = s W + c. In a 2160p picture (W = 480), column (1, 3) has index 483, and
its packet is the 484th of the picture.

The window of a stripe is 128 rows high, the stripe's 64 rows with 32 above
and 32 below, and the cache holds 16 columns of it in a ring of slots. Columns
take the slots in turn, also from one picture to the next, so column k of a
picture goes to slot (f + k) mod 16, where f is the picture's first slot (see
below). A block in column bx reads only columns bx - 4 to
bx + 4 of its own stripe, cut to the picture, so a vector can reach 32 samples
in every direction before the window clamps it.

The intake admits a block once the columns up to bx + 4 are complete, luma
and both fields. A column j is released, and its slot can take a new column,
when the head descriptor in the intake lies at index j + 5 or later (or in a
later picture) and no admitted block that is still reading tiles lies before
that. The head needs at most nine columns, and the other seven slots are
look-ahead for the window stream. Seven columns are 56 blocks, or 448 cycles
of search, which lets the window stream pause without stopping the search
(section Derived sizes and margins gives how long).

The release must count the queued head and not only the admitted blocks.
Suppose the output queue runs out of credits with blocks 4 to 7 of column 20
still queued. Blocks 0 to 3 have finished, so no admitted block reads column
16 any more, but blocks 4 to 7 still need it. Released against the admitted
blocks alone, its slot would be overwritten by column 32, and blocks 4 to 7
would find column 16 gone and leave unrefined.

The slot numbering runs on across pictures, so a picture change costs no more
than a stripe change. The first picture after a core reset starts at slot
f = 0, and each picture moves f on by its column count S W modulo 16. Column k
of a picture has the ring index f + k and lies in slot (f + k) mod 16. For
example, a picture of 90 x 16 blocks has 180 columns, 4 past a multiple of 16.
If it starts at slot 0, the next picture starts at slot 4, and its columns 0
to 4 take the slots of the old columns 164 to 168. Those were released once
the old picture's head reached column 173, well before its last blocks, so
the fill loads the new columns while the old picture finishes, and the first
new block follows the last old one by 8 cycles. Had every picture started
again at slot 0, the new columns 0 to 3 would share slots with the old columns
176 to 179, which the old picture's last blocks read, and the first new block
would wait for them to finish: 264 cycles at each change of 90 x 16 pictures.
The largest index is 16,334, for a 2160p picture that starts at slot 15, so
the 14-bit index still leaves its top value free, which the fill uses to mark
a closed picture.

The intake and the fill each keep f in a 4-bit register, which changes once a
picture and reaches the index adds only from its flop. The intake moves its
copy on when it takes a picture's register set, by that set's S W modulo 16,
and loads its stripe base with the old value at the same edge, so the base
that it walks for stripe s is f + s W. The fill moves its copy on when it
closes a picture, from the width and height that it took with the set. It
reads the copy only after it has taken the next set, as the first expected
column, and in the cycle of the stripe product, where f is added to the
packet's column into a register beside the product. The adds in front of the
fill's column-order compare and of the intake's query thus keep two operands
each. Both copies count the same pictures by the same sizes, and a set cannot
be written while it is committed, so they agree.

Each packet carries its column in ``pix_tuser``, and the fill compares it with
the column that it expects next. A malformed packet is dropped up to its
``pix_tlast``, and a packet for a later column is loaded with the skipped
columns marked missing. The skipped columns count as passed from the cycle in
which the fill decides on the packet. The packet may then wait for a slot that
only the blocks needing those columns can free, by leaving. A lost packet
therefore costs only its own column.
For example, if the packet of column 100 is lost, the fill loads column 101
when it comes, column 100 stays missing, and the blocks of columns 96 to 104,
which need it, leave unrefined with STATUS.ORDER_ERR set, 72 blocks at most.
After a core reset the fill takes the first packet inside the picture as the
expected column, so a reset in mid-picture also costs only the columns that
were in flight. The interface specification gives the outcome of every case
(section Window stream rules). Dropping every packet that is not the expected
column would not do, because one lost packet, or a core reset in mid-picture,
would make every later packet unexpected and hang the block for good.

Column tags and descriptors carry a five-bit picture number, which the fill
and the intake each count from zero after a core reset. Without it a column is
named by stripe and column alone, and the first blocks of a picture are
mistaken for late ones. While the fill is still loading the last columns of
picture p, the head of picture p + 1 asks for column (0, 0), which lies behind
the fill by index, and the block would leave unrefined. With the number, the
intake sees that its picture is ahead of the fill and waits.

Two picture numbers are compared through their difference, read as a signed
five-bit number, so a comparison is exact while the two lie within 15
pictures. We keep every compared pair within nine:

- The register sets tie the fill to the intake. The fill can open picture
  p + 2 only after the intake has taken the set of p + 1, and the intake can
  take the set of p only after the fill has taken that of p - 1. The fill is
  thus at most one picture ahead of the intake and at most two behind it.
  Either can lead, since the intake passes a picture whose blocks lie outside
  it without waiting for its columns, and the fill loads a picture that has no
  descriptors.
- A slot that no later picture has used keeps its tag. Small pictures and
  skipped columns leave such slots behind (a picture of 4 x 8 blocks uses four
  slots), so a tag can be any number of pictures old. The fill clears the tags
  seven pictures behind each picture that it opens, and the valid tags span the
  fill's picture and the six before it. No descriptor needs a cleared column,
  because the intake is at most one picture behind the fill. No block still
  reads it either: to commit the set of that seventh picture the intake must
  first pass five more pictures, one block every 8 cycles, which outlasts a
  block's 40 cycles in its reading slot.
- The release point is the head, or the blocks still reading, which lie in the
  intake's picture or the few before it. After a head passes through it is the
  last admitted block, which whole pictures of passed blocks can leave any
  number of pictures back. The intake keeps that point at most eight pictures
  behind its own, by moving it to column 0 of the picture eight back. Since the
  fill is at most two pictures behind the intake, no valid tag lies before that
  column, and the move releases nothing.

A slot then lies between nine pictures before the release point and eight
after it, and the intake's picture between one before the fill's and two
after it.

A hop whose displaced block leaves the window is clamped to the window's edge
block and flagged. A search sample outside the window takes the nearest sample
inside it, one sample at a time, as reference padding does. Clamping each
region as a whole would break the bilateral pair. Take a block at x = 0 with
vectors of +20 and -20 samples. Its backward region lies wholly left of the
picture, and moving it right by 21 samples would compare the forward sample
at +d with a backward sample that is not at -d. With per-sample clamping every
backward sample reads column 0, and candidate d still compares +d with -d.

Per-picture registers
---------------------

The picture size, the hop limit and the factor table change from picture to
picture, because the one instance serves many channels whose pictures come
in turn. They cannot simply be rewritten at a picture boundary, since there is
no single cycle at which the whole block moves from one picture to the next.
The window stream runs ahead of the descriptors, so the fill loads the first
columns of picture p + 1, and needs its width to check and place them, while
the intake still admits the last blocks of picture p and the scaler still
looks up the factors of p.

We therefore keep two register sets. Firmware writes the write set and
commits it, and the fill and the intake each take the next committed set at
their own start of a picture. For example, when a 2160p picture of one channel
(W = 480) is followed by a 1080p picture of another (W = 240), the fill takes
the second set at column (0, 0) of the 1080p picture and places its columns by
W = 240, while the intake and the scaler still work on 2160p blocks with the
first set. Every block carries its set in ``mvr_block_t``, so the scaler reads
the right table. A set is written again only after both units have moved to a
later picture and no block of its picture still needs it. Until then
CTRL.COMMIT reads 1 and writes to the set are refused, as the interface
specification states (section Register sets).

Unit interfaces
---------------

The block record ``mvr_block_t`` travels with each block from admission to
the vector output. It carries everything that later units need, so no unit
looks back at the registers except the scaler's factor lookup:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Field
     - Bits
     - Meaning
   * - ``mv0_x``, ``mv0_y``, ``mv1_x``, ``mv1_y``
     - 16 each
     - The vectors: from the descriptor at admission, scaled after the
       scaler, chained after the chain unit
   * - ``old_dist0``, ``new_dist0``, ``old_dist1``, ``new_dist1``
     - 10 each
     - From the descriptor, used by the scaler
   * - ``block_x``, ``block_y``
     - 9 each
     - Block position
   * - ``col_lo``, ``col_hi``
     - 9 each
     - Window block columns, already cut to the picture
   * - ``row_lo``, ``row_hi``
     - 9 each
     - Window block rows, already cut to the picture
   * - ``stripe``
     - 6
     - by >> 3
   * - ``slot_base``
     - 4
     - (f + stripe x W) mod 16, with f the picture's first slot, so column c
       lies in slot (slot_base + c) mod 16
   * - ``hops0``, ``hops1``
     - 2 each
     - Hops to make, already limited by MAX_HOPS
   * - ``set``
     - 1
     - Register set of the block's picture
   * - ``last``
     - 1
     - ``desc_tlast``
   * - ``unrefined``
     - 1
     - Pass through: no hops, no search
   * - ``hop_clamped``
     - 1
     - Set by the chain unit

Memory addresses
~~~~~~~~~~~~~~~~

Luma and field macros share one address, ``{band[3:0], slot[3:0]}``. The band
is the 8-row band of the window, band = block row - (8 stripe - 4), and the
slot is the column slot. A luma word is one 4x4 tile, sample (i, j) in bits
``[32i + 8j + 7 : 32i + 8j]``. Tile (tc, tr) of an 8x8 group (tc, tr in 0 and
1) is stored in bank tc + 2 tr. A field word is one stored vector, x in
[15:0] and y in [31:16].

Intake and fill
~~~~~~~~~~~~~~~

The fill owns the ring tags. Each slot holds {valid, complete, picture[4:0],
index[13:0]}, where the picture is a five-bit sequence number of the fill and
the index is f + stripe x W + column, f being the picture's first slot.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Signal
     - Direction
     - Meaning
   * - ``query_pic[4:0]``, ``query_first[13:0]``, ``query_last[13:0]``
     - intake to fill
     - Picture and index range of the head descriptor's needed columns
   * - ``query_resident``
     - fill to intake
     - Every column of the range is complete, one cycle after the query
   * - ``query_gone``
     - fill to intake
     - Some column of the range can no longer arrive, one cycle after the query
   * - ``release_pic[4:0]``, ``release_index[13:0]``
     - intake to fill
     - The release point. A slot whose column j lies at least five columns
       before it (or in an earlier picture) may be overwritten
   * - ``field_valid``, ``field_ready``, ``field_sel``, ``field_slot[3:0]``, ``field_data[511:0]``
     - fill to chain
     - One field beat, handed over whole. The chain unit writes its 16
       entries in free cycles
   * - ``field_busy``
     - chain to fill
     - Field writes are still pending, so the column is not yet complete
   * - ``phase[2:0]``
     - intake to all
     - Slot phase, counting 0 to 7 from the end of the core reset

``field_ready`` may follow ``field_sel`` in the same cycle, because each field
has its own beat buffer. ``field_busy`` rises in the cycle after a beat is
taken and falls once its 16th entry is written, so the fill counts a column
complete only after its field 1 beat was taken and ``field_busy`` is low in a
later cycle.

Block timeline
~~~~~~~~~~~~~~

Each unit hands the block on as a one-cycle strobe with ``mvr_block_t``
beside it, and the receiving unit keeps what it needs. Counted from the
admission cycle A (phase 0):

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Cycle
     - Phase
     - Event
   * - A
     - 0
     - The intake admits the head or passes it through
   * - A + 1
     - 1
     - ``block_valid``: the record reaches the scaler with the descriptor's
       vectors
   * - A + 11
     - 3
     - ``scaled_valid``: the record reaches the chain unit with the scaled
       vectors
   * - A + 12 to A + 15
     - 4 to 7
     - Field reads: field 0 for hop 1 of vectors 0 and 1, then field 1 for
       hop 2
   * - A + 17
     - 1
     - ``chain_valid``: the record reaches the search with the chained
       vectors and ``hop_clamped``
   * - A + 39 at the latest
     - 7
     - Last tile read of the block
   * - Any later cycle
     -
     - ``result_valid``: best select hands the record and ``mvr_search_t`` to
       the vector output

The intake counts an admitted block as reading tiles from A to A + 39, so the
search must issue every tile read of a block before A + 40. A block that
passes through reads nothing and is not counted. The output queue has a place
for every block in flight, because the intake takes one of its credits at A.

Every core unit takes ``clk`` and ``rst_n``, the core reset after its
synchronizer, and applies the reset synchronously.

Search timeline
~~~~~~~~~~~~~~~

The search runs at fixed offsets from ``chain_valid``. A read request reaches
the window cache in the cycle given below, and the banks perform it at the end
of the next cycle:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Cycle
     - Phase
     - Event
   * - A + 17 to A + 19
     - 1 to 3
     - Rounding, the two regions with their clamps, and the tile addresses
   * - A + 20, 22, 24, 26
     - 4, 6, 0, 2
     - Forward tile reads, ``ref0_start`` with the first
   * - A + 21, 23, 25, 27
     - 5, 7, 1, 3
     - Backward tile reads, ``ref1_start`` with the first
   * - A + 28
     - 4
     - The banks perform the last read of the block
   * - A + 29 to A + 36
     - 5 to 4
     - Block rows 0 to 7 enter the SAD array (``row_first``, ``row_last``)
   * - A + 39
     - 7
     - ``sad_valid``: the nine sums are complete
   * - A + 41
     - 1
     - ``result_valid``

Counted from its arrival at ``mvr_search_ctrl``, a block therefore issues its
last tile read after 10 cycles, which the banks perform after 11, and its
result leaves best select after 24. A block that passes through unrefined
issues no reads, and best select gives it ``best_index`` 4, ``best_sad`` 0 and
``search_clamped`` 0 in the same cycle as a refined block.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - Direction
     - Meaning
   * - ``ref0_rd_valid``, ``ref0_rd_addr[3:0][7:0]``, and the same for ``ref1``
     - search to cache
     - One read of all four banks of a reference, with an address for each bank
   * - ``ref0_tiles[3:0][127:0]``, ``ref1_tiles``
     - cache to aligner
     - Registered read data, bank b in element b, valid from the third cycle
       after the request until the next read of that reference
   * - ``wr_valid[1:0]``, ``wr_addr[7:0]``, ``wr_tiles[3:0][127:0]``
     - fill to cache
     - One luma beat into the four banks of reference 0 or 1, requested in an
       odd phase for reference 0 and an even phase for reference 1
   * - ``ref0_start``, ``ref0_col_base``, ``ref0_col_high``, ``ref0_row_base``,
       ``ref0_row_high``, ``ref0_col_odd``, ``ref0_row_odd``, and the same for
       ``ref1``
     - search to aligner
     - The clamped region of one reference, given with its first read, for
       refined blocks only. The region's column j (0 to 9) lies in column
       min(max(col_base + j, 0), col_high) of the 16x16 patch of tiles that is
       read, and rows likewise. The odd bits give the parity of the patch's
       first tile column and row
   * - ``row_first``, ``row_last``
     - search to SAD array
     - Block rows 0 and 7 of a block are at the aligners' outputs
   * - ``search_block``, ``search_clamped``
     - search to best select
     - The record and the clamp flag, held from A + 39 to A + 46. Best select
       passes the record on as ``result_block``, which carries the chained
       vectors, ``block_x``, ``block_y``, ``last``, ``unrefined`` and
       ``hop_clamped``, and 0 in its other fields

The fill takes bit 0 of ``phase`` as ``phase_odd``. It receives both sets'
WIDTH and HEIGHT as ``set_width[1:0][8:0]`` and ``set_height[1:0][8:0]``, and
the commit count as ``commit_count[1:0]``.

Register sets
~~~~~~~~~~~~~

``mvr_regs`` counts commits. The fill and the intake each count the sets they
have taken, one at each of their picture starts, and may take a set only when
their count is below the commit count. The set of a unit's current picture is
bit 0 of (its count - 1). The write set is bit 0 of the commit count, and it
is free when fewer than two commits have been made, or when both units have
taken at least as many sets as the commit count and no admitted block of that
set is still before the scaler's factor lookup.

The factor table is read through one port of ``mvr_regs``: the scaler gives the
set and \|td\| - 1 from registers and gets the 15-bit magnitude back in the
same cycle, and registers it. APB reads of the table use the same port in
cycles without a lookup. From release 1.1 every input of the port comes from a
core flop: an access's entry index is taken from the held APB address into
``access_index`` in the cycle after the synchronized request toggles, and the
access executes on the toggle staged one cycle later (``request_staged``), so
the read takes the entry it addresses and nothing from the APB domain reaches
the port (DR28).

``mvr_regs`` gives both sets' WIDTH, HEIGHT and MAX_HOPS to the fill and the
intake, which select their own set. The counts are two bits wide and compared
modulo 4, since the commit count never leads a unit's count by more than two.
The fill reports ``fill_taken[1:0]`` and pulses ``pkt_drop`` and ``col_skip``
for one cycle to set the STATUS bits, and the intake reports
``intake_taken[1:0]`` and pulses ``order_err`` for a head inside the picture
that it passes, or ``pos_err`` for one outside the picture (from release 1.3).
The scaler reports, for each
set, whether a block of that set is still before its factor lookup.

Chain unit timing
-----------------

A hop goes from the accumulator through the address logic (displaced block,
clamp, band and slot) to the field macro's address pins, and from its read
data through the 16-bit add, saturation and bypass select back to the
accumulator. That is two cycles, against the limit of five. Two is the least
that a synchronous SRAM allows, because the macro takes the address at one
edge and the accumulator takes the sum at the next.

.. list-table::
   :header-rows: 1
   :widths: 10 62 28

   * - Cycle
     - Path
     - Budget at SS, 800 ps (release 1.4)
   * - 1
     - Accumulator clock-to-output, displaced block (two adds), clamp to the
       window, band and slot, into the field macro's address pins
     - 800 - 30 - 55 = 715 ps, less the field macros' clock lead
   * - 2
     - Field macro read, 16-bit add, saturation, bypass select, into the
       accumulator
     - 800 - 30 - 240 = 530 ps, plus the field macros' clock lead

Each budget is the period less the 30 ps setup uncertainty and the macro's
derated setup or read time, and 5% OCV comes off the logic within it. At
1.125 GHz (releases 1.0 to 1.3) the budgets were 804 and 619 ps, and the
trial placement used about 557 ps of cycle 2 in LVT with ideal clocks
(``runs/trial_placement.rst``). At 800 ps cycle 2 has 530 ps without the
lead, less than that. The field macros are clocked ahead of the registers
(the lead), which moves time from cycle 1 to cycle 2: in R36, on 1.3's start
layout, it gave cycle 2 32.5 ps and took 34.1 ps from cycle 1
(``runs/release_1_4.rst``). The lead is most of the tree's skew and stays
within the 80 ps cap, and the add, saturation and select are the first cells
to get SLVT. Cycle 2
is the loop that sets the clock. Each hop's saturated sum steers the next
read, so the add, saturation and select must close in one cycle after the
read. The loop carries no timing exception of any kind.

The three cycles left under the limit are a reserve. A register on the read
data, or on the address ahead of the macro, adds a cycle to every hop and
eases one of the two paths. It costs no throughput, because the hop stages
interleave the chains of successive blocks. The add, saturation and select
cannot be split that way.

Hop latency is fixed, and bypassed hops take the same cycles, so blocks leave
in the order they arrived.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Clock
     - Port
     - Period
     - Domain
   * - Core
     - ``clk``
     - 800 ps (1.25 GHz), the grade of release 1.4
     - Everything but the APB bridge front end
   * - APB
     - ``pclk``
     - 5 ns
     - APB bridge front end, asynchronous to ``clk``

In mode ``func`` both clocks run at their periods with ``scan_en`` and
``scan_mode`` at 0. In mode ``shift`` both clock ports run at 10 ns (100 MHz)
with ``scan_en`` and ``scan_mode`` at 1. Scan chains never mix clocks. Clock
gates take ``scan_en`` as their test enable.

Each reset is asserted asynchronously into ``mvr_reset_sync`` of its own domain
and released synchronously. Every other flop takes the reset synchronously,
because ASAP7's scan flops have no asynchronous reset. Each domain's reset is
also passed through a plain two-flop synchronizer into the other domain, so
assertion and release are both synchronous there, and the APB handshake's two
ends are always reset together. No register behind a clock gate takes a
reset: the gates serve the factor tables, which must survive a core reset,
and data holding registers whose contents are qualified by reset flops. A
gate that one day serves a register with a reset must be held open during
reset, so that the register sees it. ``scan_mode`` holds the internal resets inactive during
shift.

The crossings are the APB request and acknowledge toggles (two-flop
synchronizers, with address, data and result held stable behind them) and the
two resets. Each is bounded by ``set_max_delay`` of one core period.

An asynchronous assertion must never reach flops of the other domain
directly. They would sample its edge as data in the middle of a running cycle,
and a handshake left half reset could carry a false APB write into a live
register. The two plain flops on the way in are counted in the minimum reset
length below.

Derived sizes and margins
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Figure
     - Value
     - From
   * - Blocks per second needed
     - 140.0 M
     - 480 x 270 = 129,600 blocks x 60 pictures x 18 channels, or 7.776 M
       for each channel
   * - Cycles per block available
     - 8.93
     - 1.25 GHz / 140.0 M
   * - Cycles per block used
     - 8
     - 64 / LANES
   * - Throughput margin
     - 11.6%
     - 156.25 M (1.25 GHz / 8) over 140.0 M blocks per second
   * - Pictures per second
     - 1,080
     - 18 channels x 60
   * - Cycles per picture available
     - 1,157,407
     - 1.25 GHz / 1,080
   * - Cycles per picture used
     - 1,036,800
     - 129,600 blocks x 8 cycles
   * - Stall budget per picture
     - 120,607 cycles, 96.5 us
     - 1,157,407 - 1,036,800 cycles, at 800 ps a cycle
   * - Luma bank cycles per reference and slot
     - 4 reads, 2 of 4 writes
     - 16 tiles per region, 16 beats per column of 8 blocks
   * - Luma bank data per reference and slot
     - 2,048 bits read, 1,024 written
     - 4 reads of 4 x 128 bits, 2 beats of 512 bits
   * - Field macro cycles per slot
     - 2 reads, 2 of 6 writes
     - 2 hops on each field per block, 16 entries per column
   * - Window stream load
     - 53% of cycles
     - 34 beats per column of 64 cycles
   * - Window stream rate, eighteen 2160p60 channels
     - 38.4 GB/s
     - 16,320 columns x 34 beats x 64 bytes x 1,080 pictures
   * - Ring look-ahead
     - 7 columns, 448 cycles of search
     - 16 slots less the 9 columns a block reads
   * - Window stream pause that costs no block slot
     - 355 cycles (284 ns), in a stripe of eight block rows
     - 448 cycles less a column's load (about 40 cycles) and its field writes
   * - Hop
     - 2 of 5 cycles
     - Chain unit timing

The last stripe of a 2160p picture is 48 rows high, with six blocks in a
column, so a column lasts 48 cycles. The window stream then runs at 71%, and
each reference needs 2.67 of its four write cycles in a slot. Both still fit,
and the intake still admits a block every 8 cycles.

The margin is easiest to judge per picture. Eighteen channels at 60 pictures
a second bring 1,080 pictures a second, which gives each picture 1,157,407
cycles (925.9 us). Its 129,600 blocks need 1,036,800 of them at 8 cycles a
block. That leaves 120,607 cycles, or 96.5 us at 800 ps, in which the intake
may stand still without the block falling behind, about 0.93 cycles for each
block. Releases 1.0 to 1.3 kept 13% for sixteen channels at 1.125 GHz, which
was 135,075 cycles (120.1 us) a picture.

All the intake's stalls in a picture count against this budget, which must
absorb:

- gaps in the descriptor stream, in which the intake's queue runs empty,
- ``vec_tready`` held low by the vector neighbour long enough to use up the
  output queue's credits,
- a window column that arrives later than the ring's look-ahead, so that the
  head waits for it to be complete.

The look-ahead is fixed in cycles. When the window stream resumes after a
pause, the fill still needs about 40 cycles to load a column, and then its
field writes, before the head can be admitted. A pause of up to 355 cycles
(284 ns at 800 ps) therefore costs no block slot at any phase in a stripe of
eight block rows.
A register set that is committed late stops the intake as well, and takes
from the same budget.

The intake's release window is the same as in release 1.3, because the
1.25 GHz grade adds no stage to the pipeline. An admitted block still counts
as reading tiles from A to A + 39, a column is released once the head lies
five columns past it, and the ring keeps its seven columns of look-ahead.

The fill takes a packet in about 40 cycles, its 34 beats and about six
cycles to check the first beat and claim the slot. A stripe of fewer than
five block rows therefore runs at the pace of the window stream and not at a
block every 8 cycles. The last stripe of a 720p picture has two rows, so its
160 columns take about 40 cycles each instead of 16.

Port budgets count from the mean clock arrival at the registers, because the
decoder and encoder neighbours share our insertion cap and see the same mean.
The clock insertion delay therefore cancels, and what is left for the path
inside the block is the period (800 ps for ``clk``, 5 ns for ``pclk``) less
the outside delay and the 30 ps setup uncertainty. OCV then takes 5% of that
path and of the port register's clock tree, which we count at the full
350 ps, so the last column below is (left inside - 17.5 ps) / 1.05.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Interface
     - Outside
     - Left inside
     - After 5% OCV
   * - Descriptors, in and out
     - 355 ps
     - 415 ps
     - 379 ps
   * - Window stream, in and out
     - 480 ps
     - 290 ps
     - 260 ps
   * - Vectors, in and out
     - 400 ps
     - 370 ps
     - 336 ps
   * - APB, in and out
     - 2.5 ns of 5 ns
     - 2,470 ps
     - 2,336 ps

Every input but ``vec_tready`` is taken into a flop next to its pin, and every
output comes from one, so that port timing does not depend on where the logic
behind the port is placed. ``desc_tready``, ``pix_tready`` and ``vec_tvalid``
also pass one gate with the core reset. Their flops are reset synchronously,
and the gate makes them low from the moment that the reset is asserted, so no
transfer is taken at the first edge in reset. ``vec_tready`` drives the load enable of the output
register directly, because a registered ready would repeat or drop a beat. That
register sits at the east pins, and its 336 ps cover the fan-out to about 130
enables.

Both resets must stay low for at least 20 ns while both clocks run. The
longest case is a core reset reaching the APB front end. It passes through two
plain flops on ``pclk``. The first edge after the assertion may miss it, or
leave the first flop metastable and resolve to the old value, so the second
flop holds the reset after at most three ``pclk`` edges. The front end's flops
take it synchronously and are cleared at the fourth edge, 20 ns after the
assertion. If ``rst_n`` rose earlier, the core could leave reset while the far
end of the APB handshake still held its old toggle, and the core would replay
the last access. A ``presetn`` reaches the core end of the handshake in at most
four ``clk`` cycles (3.2 ns), well inside the same 20 ns.

Floorplan
---------

The die is a rectangle twice as wide as tall, at 54% starting utilization.
The first synthesis gave 8,726 um2 of cells, which with the 11,938 um2 of
macros makes 20,664 um2, and at 54% a core of 38,267 um2. Twice as wide as
tall and snapped to the rows (0.27 um) and sites, that is a core of 277.02 x
138.51 um (513 rows of 5,130 sites), placed with a margin of 2.16 um at the
sides and 1.08 um at top and bottom in a die of 281.34 x 140.67 um
(39,576 um2). Starting utilization is 53.9%. RTL freeze fixes this outline in
the flow settings, so later netlists no longer move it.

The eight luma macros stand upright, in R0 or MY, and are never turned by 90
degrees. ASAP7 is a FinFET process whose fins and gates run in one fixed
direction, so a turned SRAM could not be manufactured once real SRAMs replace
the abstracts. A fakeram macro has all its signal pins on one edge, on M4 (the
west edge in R0). We set the eight out as four facing pairs in one row, about
84 um tall, near the west edge. In each pair one macro stands in MY and the
other in R0, with their pin edges facing a vertical channel between them. The
channel holds the tile registers of the pair's banks, their write registers
and the hold buffers.

A pair holds bank b of both references, the forward bank on the west side and
the backward bank on the east side. The window stream's 512-bit beat splits
into four tiles, one for each channel, and the two references are read and
written in opposite phases. Each channel therefore carries one tile of write
data and one tile of read traffic in a cycle, and the four channels share the
load evenly. The macros block M1 to M4 only, so the channels' nets leave over
the macros on M5 to M7.

The window-stream pins spread along the whole west edge on M4 and M6, with the
fill's input registers between them and the row. The aligners and the SAD
array sit east of the row, where the read data of the four channels meets, and
best select and the vector output follow toward the east edge and the vector
pins. The descriptor pins are on the north edge, over the chain unit. The
descriptor intake, scaler and chain unit sit under them in the north-east,
with the two field macros upright beside the chain unit to keep the hop loop
short. The field macros face each other across a channel of their own, in MY
and R0 like a luma pair. The clocks and resets enter in the middle of the
south edge, with the APB pins east of them and the scan ports along the rest
of the edge. The APB bridge and the registers sit behind them.

From release 1.2 on, every pin stays where release 1.0 put it, because the
chip already uses the abstract of releases 1.0 and 1.1. In 1.0 a script placed
only the 532 window-stream pins, and the pin placer put the other 381 where
the first placement of the netlist drew them, so a new netlist would have
moved those. The flow now places all 913 from the pin list
``flow/pins.csv``, each with its layer and rectangle, and fixes them before
the pin placer runs, which then finds nothing to move. The list is written by
``flow/pin_list.py`` from the global placement of release 1.0 (commit
1ba5869), which ``make -f flow/reference.mk reference`` rebuilds from that
commit into ``build/reference/1_0``, and ``pin-list-check`` compares the
committed list with a fresh one. The flow stops if a port of the netlist is
missing from the list, a row names no port, or a direction differs.
Sign-off's frozen check holds the final layout's ports, pin shapes, pin order
and outline to that rebuilt DEF.

In the layout the aligners and the SAD array settled in the strip under the
row rather than east of it, because each macro's read pins take the lower
37 um of its pin edge and the tile reads leave the channels southward. That
strip first overflowed the global router (185 tracks). The row was therefore
raised to leave three fifths of the free height below it (its bottom edge at
y = 34.02 um), with partial placement blockages in bands above and below it,
and more of M2 to M4 reserved for the router. The supply via stacks from the
rails up to each M5 strap are drawn at minimum width on the routing tracks,
so they no longer cost M3 and M4 tracks under every strap. The records in
runs/ give the figures.

The derivative ``mvr_c`` keeps this arrangement in a die of 251.10 x
125.55 um, the largest twice as wide as tall within four fifths of this one.
The row of luma pairs and the field pair are the same, and the row again
leaves three fifths of the free height below it, now a strip of 23.8 um
south and 15.6 um north. The same netlist starts at 67.1% utilization there,
and the placement's target density rises to 0.68. Its pins keep every edge's
order at 0.8925 of their positions here. ``runs/mvr_c_area_budget.rst``
derives these figures, and ``runs/mvr_c_floorplan.rst`` compares the row at
other heights.

``mvr_c64`` keeps ``mvr_c``'s die, pins and row. Each bank's slot holds its
two halves stacked, the low half under the high one and 1.08 um apart, both
facing the bank's channel, which now faces four halves (556 signal pins,
12.31 um). The high halves' read data leave the row 43 um above its foot, so
the row stands in the middle of the free height rather than three fifths up.
``runs/mvr_c64_area_budget.rst`` and ``runs/mvr_c64_floorplan.rst`` give the
budget and the arrangements tried.

The known risks are:

- congestion in the SAD array, where each window sample fans out to up to
  three candidates of each row,
- the channels, with 534 macro signal pins and the registers behind them in
  each,
- the field beat, which is handed whole from the fill at the west edge to the
  chain unit in the north-east as a 512-bit bus,
- the hold buffers at the macro inputs, which share the channels.

Power grid and clock tree
-------------------------

Signals route on M1 to M7. M8 and M9 carry the power mesh, which reaches the
standard-cell rails and the macros' M4 supply pins through straps on the
layers between. The macros' supply pins are M4 stripes across their full
width, so straps on M5 over each macro connect to them directly.

Static IR drop must stay within 3% on each rail, VDD and VSS alike. The
analysis takes the cells' power from the workload run of the testbench and
adds the specification's estimates of 6 mW for each luma macro and 2 mW for
each field macro, 52 mW in all. The supplies are fed at stated points on M9,
like the bumps of the chip, and not along every strap, so that the drop along
the mesh is counted.

The core clock tree has at most 350 ps of insertion delay and at most 80 ps of
skew, both counted over the registers and the macro clock pins together. The
decoder and encoder neighbours build their trees under the same cap, so the
streams between the blocks see no skew between them, and our port registers
sit at the mean arrival. Clock gates are part of the tree and take
``scan_en`` as their test enable. The APB clock has its own small tree.

From release 1.5 synthesis puts the registers of one enable behind one gate:
67 inferred gates serve 7,889 register bits, next to the 275 gates that the
RTL places (the factor tables' 256 among them). Layout builds a tree behind
each gate and balances it against the ungated registers, so the always-on
tree reaches about 1,100 fewer sinks than in release 1.4, whose 1,157
inferred gates each drove four to seven registers with a BUFx24 of the
builder's behind them. The gates are ICGx1. The SRAMs' clock buffers and the
spare flops take their taps on the ungated tree only. Power is counted on the
standard cells alone, since the chip budgets its own memories; the reasons
are in ``runs/power_1_4.rst``.

Every pin of the clock network, from the root buffer through the clock gates
to the register and macro clock pins, is held to a transition of 70 ps at the
slow corner in both modes. Sign-off allows 60 ps at register clock pins at the
typical corner. From the kit's tables, the output transition of BUFx12,
BUFx16f and BUFx24 is 1.21 to 1.47 times longer at SS than at TT, over the
input slews and loads that a tree uses, so a pin at 60 ps at TT reads at least
60 x 1.21 = 73 ps at SS. We keep 3 ps of that for the difference between the
builder's wire estimates and extraction, which gives 70 ps. The constraints
set the limit with ``set_max_transition -clock_path``, and ``make signoff``
measures every clock pin of the final layout against it at each corner and
mode.

The tree is built from BUFx12, BUFx16f and BUFx24 buffers with wire values of
M5, a slew aim of 60 ps at the register pins and a skew bound of 30 ps in the
builder, which leaves the rest of the 80 ps to routing and to the macros. The
trunk, which reaches no register, is routed on M6 and M7 with a buffer every
65 um at most. Without a bound, one 130 um branch of the first layout's trunk
reached 87 ps at SS after extraction. Spans of 50 um on M5 kept the slew
within the limit but took the insertion delay to 364 ps. A micron of M6 or M7
has about 0.55 times the RC of M5 (R times C from the platform's layer
values), and wire delay grows with the square of the span, so 65 um there is
as fast as 50 um on M5. The
macros are not leaves of the register tree. Each has a BUFx12 of its own on a
tap chosen so that its clock arrives about 55 ps (slow corner) ahead of the
flops that drive it, which pays about 30 ps of the macros' 55 ps hold time at
the fast corner and saves most of the hold buffers that DR15 counted. After
the tree the scan chains are reordered leaf by leaf (their membership stays),
so that most shift paths stay inside one clock leaf.

The layout's own constraints leave ``scan_en`` and ``scan_mode`` free, so that
the repair sees shift paths and the functional paths together. Sign-off then
holds them by case analysis in each mode.

At most 32% of the cells may be SLVT. LVT is the base flavour, and SLVT is
used only where timing needs it.

Spare cells
-----------

The layout carries spare cells so that a fix found after tape-out can be made
in metal alone. They are placed after global placement, tied off, and left
for an ECO to take.

We size the set from the two changes that release 1.1 already made. Its
functional ECO took 32 cells: 8 scan flops, one clock gate, 7 gates and 16
buffers, one buffer into and one out of each new flop for scan hold. The
clock gate had to be an ICGx3, since it drives its flops without the buffer
that the tree builder puts behind each gate, and a smaller one broke the
70 ps clock-pin slew. The DR24 trial took 205 cells, mostly adders,
multiplexers and compare logic in the fill. We spend about 1% of the 60,000
placed cells, some 600 spares. Any circle of 45 um radius then holds about
four groups, with 8 flops, 4 clock gates, 8 to 16 buffers and 40 or more
gates, so a change of release 1.1's size fits anywhere in the block. A change
of DR24's size does not fit in spares, and it needs new placement anyway,
since that fix missed setup by 148 ps even with cells placed where it wanted
them.

The kinds are those of the two changes, from what the kit offers and the
layout allows. The flow bars the ``xp`` and ``x1p`` sizes, so the smallest
gates are x1. ASAP7 has no multiplexer cell, so AO22x1 with an inverter on the
select stands in for one, and an XNOR is an XOR with an inverter. The full
adder FAx1 is not barred and serves the adder and compare logic. Every group
holds one tie cell (TIELOx1), to which all inputs of the group are tied.

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 14 14

   * - Kind
     - Master
     - Grid group
     - Unit group
     - Block
   * - Scan flop
     - SDFHx1
     - 2
     - 2
     - 64
   * - Clock gate
     - ICGx3
     - 1
     - 1
     - 32
   * - Buffer
     - BUFx2
     - 4
     - 2
     - 118
   * - Inverter
     - INVx2
     - 2
     - 2
     - 64
   * - NAND
     - NAND2x1
     - 2
     - 1
     - 59
   * - NOR
     - NOR2x1
     - 2
     - 1
     - 59
   * - AND-OR-invert
     - AOI22x1
     - 1
     - 1
     - 32
   * - OR-AND-invert
     - OAI22x1
     - 1
     - 1
     - 32
   * - Multiplexer
     - AO22x1
     - 1
     - 2
     - 37
   * - XOR
     - XOR2x1
     - 1
     - 2
     - 37
   * - Full adder
     - FAx1
     - 1
     - 3
     - 42
   * - Tie cell
     - TIELOx1
     - 1
     - 1
     - 32
   * - All
     -
     - 19
     - 19
     - 608

Every logic cell must have each kind within 30 um, so that an ECO's new wires
stay short next to the wires it joins. Groups stand on a grid of 46 x 35 um,
whose half diagonal is 28.9 um. The grid's columns follow the free core, so
each channel between two luma macros gets a group at its middle and the strip
west of the macros gets its own. Four rows of up to seven groups give 26
groups, and the flow adds a group where a logic cell is still out of reach;
in this layout that is one, in the narrow strip over the field macros. Five
more groups sit beside the units where a late fix is most likely: the SAD
array, both aligners, the window fill and the chain unit. Each goes to the
20 x 20 um window with the most distinct registers of its unit. Counting
cells instead would follow the chain unit's 1,024 field-beat flops, which
sit beside the fill, away from its hop logic next to the field macros. That
gives 32 groups of 19 cells and 608 spares. A group is laid out in three rows
about 4 um wide, and detailed placement legalizes it with the rest.

A spare gate has its inputs tied low and its output open, and is marked
dont_touch, so that setup repair after placement, repair after the clock tree
and the ECO round neither resize nor remove it. The tie nets are dont_touch
too. The clock gates have their clock pin tied as well, and an ECO hooks one
onto a leaf net of the tree, as release 1.1 did with its new gate.

The spare flops are clocked by ``clk`` in the layout, so that an ECO that
takes one needs no new clock wiring. A tied clock pin would make that ECO
hang each new flop on a leaf net that was balanced without it, on a tree with
little of its 350 ps insertion left; release 1.1's first trial hung its new
clock gate on a leaf 60 ps later than the chain's flops ahead of it, and
scan hold missed by 41 ps. The spare flops do not, however, go through the
tree builder as sinks. Given them as sinks, it built about 300 more clock
buffers, most of them a leaf buffer in front of a single clock gate, and the
clock buffers took 2.6 mW more on the workload (runs R24, R25 and the
trials of ``runs/release_1_2.rst``). Placement therefore leaves their clock
pins on the group's tie net, and once the tree stands each goes onto the
nearest leaf net of the plain ``clk`` that already clocks flops, where one
more clock pin changes the leaf's delay by well under a picosecond. The
builder stops at a dont_touch flop (ODB-0370), so the flops are left free
of it. Their D input is tied, so they start no timing path and no repair
touches them. They sit on no scan chain, with SI and SE tied low. The chains
are stitched in global placement before the spares exist, and the reorder
after the tree follows the stitched chains, so the spares never join one. An
ECO that takes a spare flop puts it into the nearest ``clk`` chain by metal,
between two flops on its own clock leaf and with their scan enable, so that
scan hold needs no buffer (release 1.3 did so), or with a spare buffer on
each side where the neighbours hang on other leaves.

Each spare is named ``spare_<group>_<kind><n>``, for example
``spare_r1c2_nand0`` or ``spare_fill_fa2``. Grid groups are named by row and
column (``r0c0`` in the south-west), added groups ``add0`` onwards, and unit
groups after their unit. Placement writes the list of spares it made, and
the hand-off views check every one of them against the final layout, by
name and master, before they list the spares that are still free (inputs on
their tie net, output open) with their locations.

Release 1.3 used 11 spares for its change of STATUS (DR29), from groups
beside the intake and the register block: two flops, six gates (two AO22,
three OAI22 and a NOR2), an inverter, and two buffers on the long outputs
of the new flops (``runs/release_1_3.rst``). The
patch takes a gate only where its output keeps a free access point under
the routing of the layout, and it routes on M1 to M5 alone, so that the masks
from M6 up stay as they are.

What the spares cost was measured on two layouts of the same RTL and flow:
R27, commit 815a8b4 built with its spare-cell step taken out, and R28, with
the spares hung on the tree as above.
Cell counts and areas leave out taps and fill (``make flow-spare-cost``),
leakage is from the kit's SS Liberty, and the clock figures come from the
project's clock check on the extracted final layout. Timing and power are
sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R27, without spares
     - R28, with spares
   * - Placed cells
     - 60,469
     - 60,557, of them 608 spares (1.0%)
   * - Cell area
     - 11,760 um2
     - 11,793 um2, of it 85.9 um2 spares (0.73%)
   * - Leakage at SS
     - 2.33 mW
     - 2.33 mW, of it 6.9 uW spares (0.3%)
   * - ``clk`` sinks, clock buffers
     - 17,979, 1,737
     - 18,043, 1,704
   * - Insertion and skew at SS
     - 326 ps, 42 ps
     - 316 ps, 59 ps
   * - Insertion and skew at FF
     - 205 ps, 28 ps
     - 202 ps, 37 ps
   * - Setup at SS, hold at FF
     - +57.7 ps, +7.0 ps
     - +47.6 ps, +8.5 ps

The spares move every cell that legalization moves around them, and repair
and the tree then come out differently, so the two layouts differ by more
than the spares alone. The spares' own share is the 85.9 um2, the 6.9 uW of
leakage and 73 uW of internal power in the 64 clocked flops at SS (at the
flow's default activity), against 10.2 mW in the clock network, buffers and
gates, on the workload (R28). The spare flops arrive between 296 and 316 ps at SS, and the
latest other sink at 315 ps, so they add about a picosecond to the skew; the
rest of R28's skew is the SRAM clock pins' lead (the earliest sink is a field
SRAM at 257 ps). The setup figure moved with the layout: R28's worst path
runs from the chain unit's accumulator into a field SRAM's address through
three hold buffers that the SRAM's hold time takes (``runs/release_1_2.rst``).

Hand-off views
--------------

The chip team times ``mvr`` from its Liberty models, so each model must give
the boundary slack that flat timing of the routed netlist gives. The views
check times each model with the specification's port budgets and compares
the worst slack of each interface, inputs and outputs apart, with flat timing
of the netlist and its SPEF: setup at SS, hold at FF. Two things separate
them.

The first is the origin of the budgets. Flat timing counts them from the
register nearest the mean clock arrival, the model from its clock pin plus
its own clock-tree path. The check starts the model from the flat origin, but
the two still sit a few ps apart (7.4 ps at SS and 3.1 ps at FF on the R14
layout). An offset of the origin delays every input and advances every output
by the same amount, so the check takes the median shift over the ten figures
out as a common offset. That offset is held to the port-skew limit, 5% of the
core period (40 ps at 800 ps, taken from the constraints' one period line),
since a port register may lie that far from the mean arrival anyway.

The second is what a model cannot hold exactly: its tables are interpolated
between grid points, and each port has one pin capacitance where the flat
netlist sees the driver's slew through a real wire. A model that shows more
slack than flat timing could hide a miss at the chip, so that side is held to
3 ps. One that shows less only costs the chip margin, and may do so by up to
10 ps, which still catches a budget read 20 ps off. After the common offset
the figures agreed within 0.5 ps on the R14 layout and within 2.6 ps (more
slack in the model, the window inputs' hold at FF) on the earlier layout of
commit 9b370dc. On the R15 layout the window inputs' setup at SS showed 3.2 ps
less slack in the model than flat. Their worst port, ``pix_tdest[1]``, sees a
103 ps slew at its pin through the long west-edge wire, where the tables are
steep. That result is why the two sides have separate bounds; a symmetric
3 ps bound failed it. The bounds rest on these three layouts, not on a bound
of the interpolation error, and a later layout that exceeds them needs a look
at the model before a bound is moved.
