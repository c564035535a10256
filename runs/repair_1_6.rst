Release 1.6, mvr_c 1.1 and mvr_c64 1.1: three port faults and the clock tree
============================================================================

All three levels share one RTL, and it had three faults at the ports. The
RTL is mended at each cause, the bench has a run for each fault that failed
on the old RTL, and the core clock's insertion is now measured with the
constraints' 5% OCV, as sign-off times every other figure. Each level is laid
out once more on the mended RTL with one change to the clock tree.

The faults
----------

**Picture numbers of the ring.** The ring tags, the release point and the
residency query carried a two-bit picture number, compared modulo 4, on the
argument that the columns in play span at most three pictures. The intake
can pass a whole picture before the fill has loaded it (all of its
descriptors outside it, or one column of a small picture lost), and a passed
head puts the last admitted block back as the release point, any number of
pictures behind. Tags three pictures behind a release point then read as
the next picture's, and the fill stopped for good. A release point two
pictures behind the fill read the fill's tags as two pictures old, and the
fill overwrote columns that the next picture's blocks needed. Picture numbers
are now five bits and every compare takes the signed distance. The fill
clears tags seven pictures behind each picture that it opens, and the intake
keeps the last admitted block within eight pictures of its own. The plan
derives the bounds (section Window cache and the column ring).

**Skipped columns.** The fill moved its expected column to a later packet's
index only when the packet claimed its slot. While the packet waited, the
skipped columns did not count as passed, so the head that needed one of them
waited too, and the slot was released only by a head beyond it. The column
now moves when the fill decides on the packet.

**Stream controls in reset.** ``desc_tready``, ``pix_tready`` and
``vec_tvalid`` came from flops with a synchronous reset, so at the first
``clk`` edge after ``rst_n`` fell each still held its old value. Each now
passes a gate with the core reset, which is asserted asynchronously. The
gate sits at the pin only: with the masked ready on the window FIFO's 1,000
load enables, ``pix_tready`` had 33 ps of slack at placement, and with the
FIFO and the descriptor pin register on the flop's own ready it had 66.8 ps.

The bench's runs, each seen failing on the old RTL (commit ea2404a) in
Verilator and in the four-state simulator:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - On the old RTL
     - On the mended RTL
   * - ``ring_pictures``
     - cases A1 to A3 hung (fill in picture 2 at column 10, intake in
       picture 3); case B passed 184 of picture 2's 208 blocks through; the
       stalling sink passed 84 blocks of the 14x10 picture and 176 of the
       17x16 one that needed no missing column
     - no hang; only blocks that need a missing column pass through (56 of
       the 14x10 picture)
   * - ``lost_packets``
     - hung at m = 8 to 15 and 24 to 30 lost packets
     - every m runs through
   * - ``reset_phase``
     - descriptors, window beats and vectors transferred at the first edge of
       each of 21 resets; every other run failed at its first reset as well
     - the three controls low 1 ps after ``rst_n`` falls and on every edge in
       reset

All sixteen bench items passed on the mended RTL (``signoff --only
design,bench``), and sign-off's mutants (100% and 100%) and coverage (99.7%
of lines, 99.2% of branches) passed on it before any layout.

Clock insertion with OCV
------------------------

``scripts/clock_measure.tcl`` removed the derates before it measured, so
``check-clock-tree`` judged underated arrivals against the 350 ps target.
With the derates kept, the released layouts read 357 ps (``mvr``, R43),
346 ps (``mvr_c``, C3) and 353 ps (``mvr_c64``, H13) at SS. On the mended
RTL with the old flow they read 375, 365 and 333 ps.

The tree builder's tree is 10 to 11 cells deep from the pin, at 25 to 36 ps a
cell at SS, and most sinks lie within 20 ps of the latest, so the insertion
is the whole tree's and no local repair meets 350 ps with margin. Three
changes did:

- On the mended RTL the builder left ``mvr``'s root buffer 31 um up from the
  ``clk`` pin, so the port's driver took the long wire: the root's output
  came at 56.6 ps against 35.1 ps beside the pin. Every level now moves the
  root to the pin, as ``mvr_c64`` already did.
- After the tree is built, the buffers on the way to the registers within
  5 ps of the latest take BUFx16f, round by round (268 buffers on ``mvr``).
  The builder puts a BUFx24 behind every clock gate and BUFx12 on light
  nets, and at 10 to 40 fF BUFx16f is 1 to 4 ps faster than BUFx24 and 6 to
  9 ps faster than BUFx12. Changes to the builder's own settings (trunk
  spans, cluster sizes, skew limits, buffer lists, root buffer) each built a
  new tree whose latest register moved from 17 ps earlier to 39 ps later,
  unevenly across levels, and were not kept.
- On ``mvr_c``, with a tap serving two SRAM buffers, two banks found only a
  tap 46 ps after their aim, and their buffers' stubs made that tap's flops
  late too (360 ps). ``mvr_c`` now takes ``mvr_c64``'s SRAM settings (three
  buffers a tap within 60 um, each at its tap), and every SRAM stays within
  55 ps of the latest register, which brought the skew from 82 to 48 ps.

``mvr_c64`` keeps its tree (a trim window of 0 and no SRAM span), and main
builds its released DEF byte for byte.

.. list-table:: Core clock at SS with the 5% OCV, own check on the final layout
   :header-rows: 1

   * - Level
     - Released layout
     - Mended RTL, old flow
     - New layout
   * - ``mvr``
     - 357 ps, skew 58 ps
     - 375 ps, skew 69 ps
     - 341 ps, skew 68 ps (R49)
   * - ``mvr_c``
     - 346 ps, skew 41 ps
     - 365 ps, skew 78 ps
     - 354 ps, skew 48 ps (C7)
   * - ``mvr_c64``
     - 353 ps, skew 39 ps
     - 333 ps, skew 48 ps
     - 333 ps, skew 48 ps (H17)

``mvr_c`` misses the target by 4 ps. Its latest sinks are two spare flops
(354.0 ps) hung on a leaf 8 ps of wire away, and forward-aligner flops
(351.8 ps) under the same branch, whose path still holds two single-fanout
buffers that the builder placed to balance it before the trim. Neither the
spare flops' leaf choice nor those buffers was changed in this work. The
miss stands in ``signoff/pending`` as the project's own row.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 16 40 36

   * - Run
     - Commit
     - What ran
     - Result
   * - H16
     - 20d12d6 (RTL)
     - ``mvr_c64``: ``signoff --record --only`` with the checks that give the
       recorded figures, on the main build
     - setup +31.4 ps, hold +6.9 ps, 147.17 mW, ``cell_power_mw`` 24.74 mW
       (0.26 mW under the goal); ``goals`` failed only for want of the
       bench's figure, which the run left out
   * - H17
     - 57c2384
     - ``mvr_c64`` 1.1 release run: ``make signoff LEVEL=mvr_c64
       SIGNOFF_ARGS=--release`` in a clean clone beside the locked files,
       empty HOME
     - ``SIGNOFF PASS mvr_c64``, 30 passed, ``record`` 18 of 18 against H16;
       2,277 compare points proved; every own check passed; 3,530 s; DEF
       ``06f2f19d...``, LEF ``ee4432cb...`` (``mvr_c`` 1.0's)
   * - R48
     - d0c3eb5 (flow)
     - ``mvr``: ``signoff --record --only`` as H16, on a work tree's layout
       of the same files
     - setup +25.1 ps, hold +4.1 ps, 110.58 mW, ``cell_power_mw`` 22.18 mW
   * - R49
     - f094d1e
     - ``mvr`` 1.6 release run, as H17
     - ``SIGNOFF PASS mvr``, 30 passed, ``record`` 17 of 17 against R48;
       2,189 compare points proved; every own check passed; 3,183 s; DEF
       ``da9f267d...`` (R48's layout), LEF ``7cd52cd5...`` (1.3's)
   * - C7
     - d0c3eb5 (flow)
     - ``mvr_c``: ``signoff --record --only`` as H16, on a work tree's
       layout of the same files
     - setup +37.6 ps, hold +7.2 ps, 111.50 mW, ``cell_power_mw`` 23.05 mW
   * - C8
     - 24cc703
     - ``mvr_c`` 1.1 release run, as H17
     - ``SIGNOFF PASS mvr_c``, 30 passed, ``record`` 18 of 18 against C7;
       2,189 compare points proved; every own check passed but
       ``check-clock-tree`` (354 ps); 3,383 s; DEF ``49042623...`` (C7's
       layout), LEF ``ee4432cb...`` (``mvr_c`` 1.0's)

``repair_1_6/`` holds the verdict lines of each release run's log (R49, C8
and H17), with the proof and the project's checks.

Before and after, at SS in ``func`` for setup and at FF for hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 (R43)
     - 1.6 (R49)
     - ``mvr_c`` 1.0 (C3)
     - ``mvr_c`` 1.1 (C8)
     - ``mvr_c64`` 1.0 (H13)
     - ``mvr_c64`` 1.1 (H17)
   * - Setup slack
     - +32.7 ps
     - +25.1 ps
     - +32.6 ps
     - +37.6 ps
     - +12.7 ps
     - +31.4 ps
   * - Hold slack
     - +5.2 ps
     - +4.1 ps
     - +6.3 ps
     - +7.2 ps
     - +7.8 ps
     - +6.9 ps
   * - Insertion and skew with OCV (own check)
     - 357 and 58 ps
     - 341 and 68 ps
     - 346 and 41 ps
     - 354 and 48 ps
     - 353 and 39 ps
     - 333 and 48 ps
   * - ``cell_power_mw``
     - 22.65 mW
     - 22.18 mW
     - 22.90 mW
     - 23.05 mW
     - 24.61 mW
     - 24.74 mW
   * - Placed cells
     - 56,913
     - 56,625
     - 56,185
     - 59,255
     - 59,883
     - 60,692
   * - Synthesized cells
     - 45,061
     - 45,632
     - 45,061
     - 45,632
     - 44,982
     - 45,387

What was not checked
--------------------

- ``mvr_c`` misses the 350 ps insertion target by 4 ps (354 ps), and its
  spare flops' leaf choice and the single-fanout buffers on its latest
  branch were left as the tree builder made them.
- ``mvr``'s hold at FF is +4.1 ps, which sign-off passes (bound 0) but which
  lies under the flow's own 5 ps repair margin.
- The figures of R48, C7 and H16 came from ``--record`` runs of the checks
  that give the recorded figures, not from whole runs; the release runs
  compared every figure with them and passed ``record``. R48's and C7's
  layouts equal their release runs' byte for byte; H16's was not hashed
  before it was rebuilt.
- Sign-off's ``rtl`` check left 20 of 55,742 compare points (R49; 21 of
  55,830 in H17) to 20,000 random cycles rather than proof, bits of
  ``u_fill.product`` among them, as its note says. The project's own proof
  of the final netlist against the RTL proved every point.
- The bound of nine pictures between compared picture numbers is derived in
  the plan and asserted in part by ``tag_span`` and ``candidate_span`` in
  every bench run; no formal proof was run.
- The new bench runs joined existing entries of the bench's plusargs,
  since sign-off takes twelve runs; no separate run time is recorded for
  them in sign-off.
