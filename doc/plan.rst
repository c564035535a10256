Novaculite-MVR design plan
==========================

Novaculite-MVR is the motion-vector refiner of the frame-rate-conversion
transcoder. One instance serves sixteen 2160p60 channels, which is
480 x 270 blocks x 60 frames x 16 channels, or 124.4 M blocks per second. At
1.125 GHz that is one block every 9.04 core cycles. We process one block every
8 cycles (140.6 M blocks per second, 13% above the need). What the ports and
registers show is specified in the interface document (Novaculite-MVR
interface); this plan covers how the block is built.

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
     - Read by hop 1 of vector 0 and of vector 1 in two fixed phases, written
       by the fill in the other six
   * - Field 1 (``u_field1``)
     - Read by hop 2 of each vector in two fixed phases, written in the others

A 10x10 region at any position covers at most 4x4 tiles, four in each bank, so
four read cycles of a reference serve one block. A beat of luma writes one
tile into each bank of its reference at once, and a column brings 16 beats of
each reference over eight blocks, so two of the four write cycles of each
reference in a slot are needed. A field beat is 16 writes, two a block on
average, against six free cycles a slot.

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
     - (stripe x W) mod 16, so column c lies in slot (slot_base + c) mod 16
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

The fill owns the ring tags. Each slot holds {valid, complete, picture[1:0],
index[13:0]}, where the picture is a two-bit sequence number of the fill and
the index is stripe x W + column.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Signal
     - Direction
     - Meaning
   * - ``query_pic[1:0]``, ``query_first[13:0]``, ``query_last[13:0]``
     - intake to fill
     - Picture and index range of the head descriptor's needed columns
   * - ``query_resident``
     - fill to intake
     - Every column of the range is complete, one cycle after the query
   * - ``query_gone``
     - fill to intake
     - Some column of the range can no longer arrive, one cycle after the query
   * - ``release_pic[1:0]``, ``release_index[13:0]``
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
set and \|td\| and gets the 15-bit magnitude back in the same cycle, and
registers it.

Chain unit timing
-----------------

A hop goes from the accumulator through the address logic (displaced block,
clamp, band and slot) to the field macro's address pins, and from its read
data through the 16-bit add, saturation and bypass select back to the
accumulator. That is two cycles, against the limit of five. The loop carries
no timing exception of any kind. Hop latency is fixed, and bypassed hops take
the same cycles, so blocks leave in the order they arrived.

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
     - 889 ps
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
ends are always reset together. Clock gates are held open during reset, so
gated flops see it too. ``scan_mode`` holds the internal resets inactive during
shift.

The crossings are the APB request and acknowledge toggles (two-flop
synchronizers, with address, data and result held stable behind them) and the
two resets. Each is bounded by ``set_max_delay`` of one core period.
