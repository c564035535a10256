Novaculite-MVR design review
============================

The plan was reviewed from the requirements and the plan alone, by readers who
had no part in it, who worked concrete cases through it and kept only the
faults that they could show. DR1 to DR15 are that review's findings. A second
review of the plan found DR16 to DR21, which the specification fixes.
DR29 is the change of release 1.3, and DR30 to DR34 are the findings of the
review of that job, made before it started. DR35 to DR39 are the findings of
the review of the 1.25 GHz grade (release 1.4), made before it started, and
DR40 to DR44 those of the review of release 1.5's power work, made before
it started. DR45 to DR49 are the findings of the review of the derivative
``mvr_c``, release 1.5 in a smaller outline, made before it started, and
DR50 to DR53 those of the review of ``mvr_c64``, ``mvr_c`` with each luma
bank in two 256x64 macros, made before it started. The last column names the testbench run (``+test=NAME``) or the sign-off check
that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 30 23

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - At a picture start, block (0, 0) with a vector of +64 quarter samples
       and one hop read field 0 about 90 cycles before the DMA had written its
       column 2, and added a stale entry
     - Serious
     - The intake admits a block only when columns bx - 4 to bx + 4 are
       complete, luma and fields, and release counts blocks still in the
       pipeline
     - ``late_stream``
   * - DR2
     - With ``vec_tready`` at 0, 1, 1 a registered ready presented beat A
       again after it had been transferred
     - Serious
     - ``vec_tready`` drives the output register's load enable directly, and
       that register sits at the east pins
     - ``backpressure``, sign-off timing of the ``vec_*`` ports
   * - DR3
     - Each reference could take only four beats in a slot, so 16 forward
       and then 16 backward beats took all 64 cycles of a column, and a gap in
       the stream or the 48-row last stripe of 2160p missed the rate
     - Serious
     - Forward and backward beats interleave in a packet, and each reference
       is read in alternate cycles and written in the others
     - ``workload``, which prints ``cycles_per_block`` and fails above 8, with
       two hops, worst tile alignment, stream gaps and a 48-row last stripe
   * - DR4
     - After a core reset alone the core saw a toggled request against its
       cleared copy and replayed the last write. A ``presetn`` alone made the
       core execute an access that never happened
     - Serious
     - A reset of either domain resets both ends of the handshake, and an APB
       transfer during a core reset ends with PSLVERR and no effect
     - ``core_reset``, ``resets``
   * - DR5
     - A z-scan source stepped back up to seven columns, and the head
       descriptor waited for columns that would never come again
     - Serious
     - A descriptor whose columns can no longer arrive passes through
       unrefined with STATUS.ORDER_ERR, and the interface states the order
     - ``zscan``
   * - DR6
     - After a core reset in mid-packet, or a packet without ``pix_tlast``,
       the fill miscounted packets and searched every later block against the
       wrong samples
     - Serious
     - ``pix_tuser`` carries the stripe and column, and a malformed packet is
       dropped and flagged
     - ``packet_faults``
   * - DR7
     - ``pix_tready`` timed from the clock pin, with no clock latency outside,
       left 379 ps for 449 ps of arrival
     - Rejected
     - Port budgets count from the mean clock arrival at the registers, so
       the insertion delay cancels. The port registers must sit at that mean
     - Sign-off timing in ``func`` at SS and FF, with its port register skew
   * - DR8
     - In stripe 0 a hop to block row -2 read an entry for a block that does
       not exist
     - Minor
     - The window is cut to the picture in rows as well as in columns
     - ``edges``
   * - DR9
     - At x = 0 with vectors of +20 and -20 samples, only the backward region
       was moved, and candidate d no longer compared +d with -d
     - Minor
     - A sample outside the window takes the nearest sample inside it, one
       sample at a time
     - ``edges``
   * - DR10
     - A core reset cleared the factor table, and the descriptors that
       followed were scaled to zero
     - Minor
     - A core reset clears ENABLE and leaves no set committed, and no
       descriptor is admitted until a set is committed
     - ``core_reset``
   * - DR11
     - Flops behind a closed clock gate missed the synchronous reset
     - Minor
     - No register behind a clock gate takes a reset, and a gate that
       serves one must be held open during reset
     - ``resets`` from a random start state, and the four-state reset
       simulation
   * - DR12
     - The kit's SRAM models OR a write into the old word, so a reused slot
       read old OR new in netlist simulation
     - Minor
     - The project's netlist simulations use a correct model of both macros
     - Gate-level runs of the testbench in sign-off, and the scan shift
       simulation
   * - DR13
     - The turned macros did not all face their channels
     - Minor
     - Replaced by upright macros in facing pairs, R0 and MY (see DR21)
     - Floorplan check in CI, macro orientation
   * - DR14
     - About 530 window-stream pins did not fit the 397 M4 slots of two 19 um
       channel mouths
     - Minor
     - The pins spread along the whole west edge on M4 and M6, with the
       macros about 10 um in from it
     - Floorplan check in CI, pin sides, and placement
   * - DR15
     - The macros' 55 ps derated hold against about 34 ps of clock-to-output
       left each input about 25 ps short at FF, which needs 1,400 to 2,400
       buffers that the plan had not counted
     - Minor
     - The buffers are counted in the cell and channel budgets, and the clock
       tree may bring the macros' clock slightly ahead of their drivers
     - Sign-off hold at FF, and the cell count of each run
   * - DR16
     - One dropped window packet, or a core reset in mid-picture, made every
       later packet unexpected, and the block hung for good
     - Serious
     - The fill resynchronizes on the next well-formed packet. Skipped columns
       are missing, and the blocks that need them leave unrefined and flagged
     - ``packet_faults``, ``core_reset``
   * - DR17
     - With the output credits used up and blocks 4 to 7 of column 20 still
       queued, column 16 was released because no admitted block read it, and
       those blocks lost it
     - Serious
     - Columns are released against the head descriptor and the blocks that
       are still reading tiles
     - ``backpressure``, which fails on any unrefined block
   * - DR18
     - An asynchronous reset assertion was sampled as data by flops of the
       other, running domain, and a false APB write could reach a live
       register
     - Serious
     - Each reset passes through two plain flops into the other domain, and
       those cycles are counted in the 20 ns minimum length
     - ``resets``, and the sign-off crossing check
   * - DR19
     - Columns named by stripe and column alone made the first blocks of a
       picture look late while the fill was still in the previous picture
     - Serious
     - Picture sequence numbers in the intake and the fill
     - ``pictures``
   * - DR20
     - The per-picture registers had no switching point, although pictures
       overlap in the block because the window stream runs ahead
     - Serious
     - Two register sets with a commit, and each unit turns to the next set
       at its own picture start
     - ``pictures``
   * - DR21
     - The floorplan turned the luma SRAMs by 90 degrees, which a FinFET
       process cannot manufacture once real SRAMs replace the abstracts
     - Serious
     - The luma macros stand upright, R0 and MY only, in four facing pairs in
       one row
     - Floorplan check in CI, macro orientation
   * - DR22
     - ``vec_tlast`` was loaded with the output word and had no reset, so it
       stayed unknown from reset until the first output beat
     - Minor
     - ``vec_tlast`` is cleared by the core reset
     - The four-state reset simulation (``make check-reset-x-rtl``)
   * - DR23
     - The scan reorder after the clock tree moved the input of a buffer
       that repair had shared between a scan output and functional logic, so
       an inverter of the forward aligner read ``stream_columns[31]`` instead
       of ``window[228]``. The routed netlist failed every testbench run and
       sign-off's equivalence check (19 registers)
     - Serious
     - The reorder stops below any repeater with more than one load
     - Sign-off's equiv and gatesim on the final layout
   * - DR24
     - Every picture starts again at slot 0, so where a picture's column
       count is not a multiple of 16 its last columns share slots with the
       next picture's first ones, and the first block of the next picture
       waits. Measured on 720-sample pictures: 264 cycles at each change for
       90 x 16 blocks, and 40 cycles for 90 x 8 blocks, because a column is
       released only once the head is 5 columns past it
     - Minor
     - Fixed in release 1.2, at its cause: the slots are numbered on from
       picture to picture, so column k of a picture lies in slot (f + k)
       mod 16, with f moving on by S W mod 16 at each picture. The intake
       and the fill each keep f in a register that changes once a picture;
       the fill adds it to the packet's column beside the stripe product,
       and the intake loads it as its stripe base, so nothing joins the add
       in front of the fill's column-order compare or the intake's walk (an
       ECO trial on release 1.0 that added it there missed setup by 148 ps)
     - ``picture_wait`` (in the ``basic`` run): 90-block-wide pictures of 8
       and 16 block rows back to back, every output gap at most the 8-cycle
       block slot. It failed on release 1.1's RTL (40 and 264 cycles) and
       passes on 1.2's (8 at every change). The assertions of both units tie
       each registered term to its definition
   * - DR25
     - The aligner reads its 13-entry patch rows with 4-bit indexes, so a
       read could pass the end of the array, where the RTL gives x and two
       syntheses may give different values. The reads that the SAD array
       takes stay at 12 or less, since a region starts at most 3 samples into
       its patch and reads 10 samples. Path A's row counter, though, ran on
       between blocks and read rows 13 to 15, and after a reset both paths
       indexed the patch from regions that no block had loaded
     - Minor
     - Path A stops at region row 9 until the next block, and the core reset
       loads both region banks with a region inside the patch and clears
       path A's row, index and columns. Assertions in the aligner check that
       every row and column index is below 13 in every cycle after the reset
     - ``edges``, whose last picture drives both aligners to patch row and
       column 12 and fails unless blocks show reads of index 12; the
       assertions in every run
   * - DR26
     - ``pix_tlast`` and ``pix_tvalid`` passed through the fill's packet
       checks, FIFO count and pointer before their first flops, against the
       rule that inputs are registered at the pin. Their slack moved with
       every placement of the fill (+54 ps in the trial placement)
     - Minor
     - The fill samples ``pix_tvalid`` into a flop at the pin and adds the
       last cycle's beat back into its count and pointer. The ready flop's
       next value is prepared a cycle ahead for each case of the beat at the
       pins, so ``pix_tvalid`` and ``pix_tlast`` only select one of three
       values in front of it (three gates in the final netlist). The picture-end flag reads
       the last beat from its FIFO entry a cycle later. A fully gate-free
       path would need ``pix_tready`` to fall a cycle later, which the
       interface does not allow
     - A model check of the old against the new fill, every output equal in
       every cycle from a reset; all runs; run R15
   * - DR27
     - The clock network had no transition limit of its own, and one trunk
       branch of 130 um reached 87 ps at SS, where sign-off bars only
       register clock pins at TT
     - Minor
     - A clock-path limit of 70 ps at SS, derived in the plan, in both
       modes, and a buffer on the trunk every 50 um at most
     - ``make checks`` (clock-slew) at every clock pin, corner and mode;
       run R15
   * - DR28
     - The factor table's read port is shared between the scaler's lookup
       and register reads, so the APB request address reached the scaler's
       multiplicand flops through the port's select. The clock-crossing
       bound covered those 30 paths, whose written reason was only held
       address and data behind a synchronizer, and nothing held the
       netlist's multiplexer free of glitches on its unselected input
     - Minor
     - Fixed in release 1.1 by the ECO: the port's register-read index is a
       core flop loaded after the synchronized request, and the access
       executes a cycle later, so the port takes only core flops. The
       constraints' reason beside the bound says so
     - ``factor_reads`` (in the ``pictures`` run; every entry of both sets
       read back while blocks stream, at every offset of the block slot);
       it passed on 1.0 and on the patched RTL and failed on a copy that
       takes the response in the cycle the index loads. Sign-off's crossings
       check on the ECO layout
   * - DR29
     - STATUS.ORDER_ERR reported two faults: a descriptor outside the
       picture, and a descriptor whose columns could no longer arrive.
       Firmware could not tell a decoder's position fault from a window
       stream that ran ahead
     - Minor
     - Release 1.3: a descriptor outside the picture sets the new sticky
       bit STATUS.POS_ERR (bit 3), and ORDER_ERR keeps the order fault
       alone. Made as a metal-only ECO on spare cells of 1.2
     - ``pos_err`` (in the ``packet_faults`` run), which fails on 1.2's RTL
       (run R31) and passes on the patched RTL; the final-netlist proof of
       the ECO layout against the patched RTL
   * - DR30
     - Spare flops stand on no scan chain, so a flop that a metal-only ECO
       takes could be left off the chains of a full-scan block, and the
       chain list and patterns would miss it
     - Minor
     - The ECO stitches each new flop into a ``clk`` chain by metal, and the
       floorplan and scan-target check lets only untouched spare flops stand
       on no chain
     - The floorplan check on the ECO layout in ``make signoff`` (seen
       failing on a spare flop with its data pin cut) and the scan shift
       simulation through every chain of the ECO layout
   * - DR31
     - Release 1.2 routed over the open outputs of its spares, so a taken
       spare could have no free pin access under the held wiring
     - Minor
     - The patch takes a spare only where its output keeps a free access
       point on M1, V1 and M2, and the route may release a held signal net
       (never a clock net) that blocks a taken spare's pin, and lists it
     - The patch plan (seen choosing another spare once a wire covered
       every access point), and the route's check and compare (R33: no
       violation, no net released)
   * - DR32
     - Sign-off's DRC draws 87 of the die's 435 windows, so ECO wiring could
       lie in windows that no run checked
     - Minor
     - Further DRC runs with their own ``--seed``, until every window with
       new wiring is drawn, checked by ``eco/drc_windows.py`` (commit cbbe1e2)
     - Run R34
   * - DR33
     - Spares that the ECO took could stay in the views' spare list as free
     - Minor
     - The list holds only spares whose inputs are on their tie net and whose
       output is open, and the spares in use must be exactly those that the
       patch record lists as taken
     - The views' spare step (seen failing on a free spare listed as taken)
       on the ECO layout, R33
   * - DR34
     - ``picture_wait`` at the product's width of 480 blocks alone moves no
       window slot, since 480 is 0 mod 16, so it would pass on an RTL that
       still waits at a picture change
     - Minor
     - A 90-wide picture between the 480-wide ones moves the first slot
     - ``picture_wait`` (in the ``basic`` run), which fails on 1.1's RTL
       (R31: 40 cycles at the change from 90x8 to 480x8)
   * - DR35
     - A release run in a clean clone cannot judge ``lock``, and a mutant
       that survives on the new RTL could not be answered by a new test,
       since the bench is locked
     - Minor
     - The ``--record`` run of the release commit in the main checkout
       judges ``lock`` against the locked bench. A surviving mutant is
       listed in ``tb/pending`` with the test that would catch it, and the
       release still needs sign-off's mutant bars
     - ``lock`` in the ``--record`` runs R38 and R40 (a clone, as in CI and
       the release run, has no locked files to compare); mutants in R38 (no
       survivor, so ``tb/pending`` needs no row)
   * - DR36
     - The core period was set in more files than one (two SDC files, the
       crossing bound, the views check, the hand-off readme, ``design.json``
       and the four-state script), so a grade could change some and not the
       others
     - Minor
     - One line, ``constraints/mvr_period.sdc``, that the SDC files, the
       views check, the hand-off readme and the four-state script read;
       ``design.json`` is compared with it
     - ``make check-period`` in ``make ci`` (seen failing on a run without
       the plusarg and on a clock at the old period), and the search for
       the old period in commit 89a83eb
   * - DR37
     - SLVT could be chosen by four tools at once (synthesis, placement
       repair, the tree's repair and the ECO round), with no one place that
       holds the share
     - Minor
     - SLVT stays on every don't-use list, repair changes no cell's
       flavour, and one step after the tree swaps cells by slack within a
       stated 30% budget
     - ``check-slvt`` on the final layout in ``make signoff`` (seen failing
       on a layout with 44.3% SLVT); in ``make ci`` it runs on the placed
       design, ahead of the step, so there it guards only against SLVT from
       synthesis or placement repair
   * - DR38
     - At 800 ps the chain unit's cycle 2 has 530 ps without the field
       macros' clock lead, less than the trial placement used, so it could
       close only with the lead
     - Serious
     - The plan's budget at 800 ps; the cells of cycle 2 take SLVT first;
       the hop is timed with the lead as built and at zero
     - R36 (cycle 2 -50.3 ps at zero lead on 1.3's start layout), R37
       (+22.8 ps at zero lead) and R38 (``make timing-grade`` on the final
       layout)
   * - DR39
     - Eighteen channels leave a block-rate margin of 11.6%, which might
       not absorb the stalls that the neighbours cause in a picture
     - Minor
     - The plan works the margin out per picture: 120,607 cycles (96.5 us)
       a picture for descriptor gaps, ``vec_tready`` held low and late
       window columns
     - The plan's derived sizes and margins; the bench's workload run
       measures 8 cycles a block at 800 ps (R38)
   * - DR40
     - A mutant that survives on the new RTL would be met by listing it in
       ``tb/pending`` under a bar that still passes, which hides it
     - Minor
     - A survivor is named in the run record with the test that would catch
       it and proposed as a change to the locked bench; ``tb/pending`` gets
       a row only where a bar itself is missed
     - Mutants in the ``--record`` runs of release 1.5 (R42 and R43: 100%
       and 100% of control, no survivor, so ``tb/pending`` needs no row); the
       RTL did not change for 1.5
   * - DR41
     - Gates moved toward the root could take the taps that the SRAMs' clock
       buffers and the spare flops need on the ungated tree
     - Minor
     - ``flow/cts_finish.tcl`` takes an SRAM's tap and a spare flop's leaf
       only where the net carries ``clk`` through buffers alone; the grade
       report checks each of them on the final layout
     - ``check-clock-tree`` in R42 (one SRAM's tap 38 ps late, insertion 349
       ps) and R43 (340 ps, after taps were shared); ``make timing-grade`` on
       R43's layout (every SRAM clock buffer and spare flop on an ungated tap,
       and each SRAM's lead)
   * - DR42
     - Hold buffers on the pixel intake were taken to be bounded by the skew
       cap, while the port registers' clock may move only within sign-off's
       port-register window
     - Minor
     - The power record splits each pixel input's hold need at FF into clock
       offset, OCV, uncertainty and hold time, and bounds the lever by the
       window
     - ``runs/power_1_4.rst`` (R41, and the grade report's pixel hold split
       on release 1.4's layout); sign-off's ``clocks`` check of the port
       registers in R43 (8.3 ps from the mean)
   * - DR43
     - A power goal with no bound behind it, on a workload that has few idle
       cycles, could ask for more than gating can give
     - Minor
     - The power record bounds each lever from sign-off's own figures before
       any layout work, and ranks them
     - ``runs/power_1_4.rst`` (R41: bounds add up to well over the 2.8 mW
       asked); the goal ``cell_power_mw`` in R42 and R43 (22.65 mW)
   * - DR44
     - A goal on total power would move with the SRAMs' unscaled estimate
       and their model's clock-pin energy, which the chip's own memories
       replace
     - Minor
     - The goal is ``cell_power_mw = power_mw - macro_power_mw``; the SRAMs'
       clock pins stay ungated; the integration notes split the SRAM figure
       into the model's energy and the estimate and give the accesses per
       block
     - Sign-off's ``goals`` in R42 and R43; ``doc/integration.rst``
   * - DR45
     - The outline, floorplan and abstract checks held the die, the 54%
       starting utilization and the abstract of ``mvr`` as constants, so they
       would fail the derivative by construction, or, mended in place, stop
       holding release 1.5
     - Serious
     - Each reads the level's settings: ``flow/config.mk`` for ``mvr`` and
       ``flow/mvr_c.mk`` on top of it for ``mvr_c``. The die must be on whole
       rows and sites and the starting utilization at most half a point over
       the level's target (67.1% for ``mvr_c``, from the area budget). The
       abstract is checked against the final layout pin by pin at both
       levels, and ``mvr``'s is still release 1.3's byte for byte
     - ``make checks`` and the CI floorplan check at both levels; the
       outline check failed ``mvr_c`` at a 66.2% target and on a copy of its
       DEF 10 nm taller (off the rows, not 2:1, not the frozen die), and the abstract
       check on one moved pin and on ``mvr``'s LEF against ``mvr_c``'s layout
   * - DR46
     - A guard on release 1.5 looser than its own record (a passing sign-off
       alone) would let shared scripts move ``mvr``'s layout unseen
     - Serious
     - ``mvr``'s final DEF must stay R43's byte for byte and its LEF release
       1.3's, and its sign-off must pass ``record`` against R43's rows on the
       derivative's release commit
     - ``mvr`` built from scratch with the shared scripts (DEF
       ``d51f24aa...``); R46, ``make signoff`` of ``mvr`` on the release
       commit 5bd04d0: SIGNOFF PASS, ``record`` against R43's rows, DEF
       R43's and LEF 1.3's byte for byte, every own check passed
   * - DR47
     - A missed outline goal has no reachable end: a die over the goal does
       not fit the transcoder's slot, and release 1.5 already is the larger die
     - Serious
     - If the budget or three well-founded arrangements show that no 2:1 die
       within 31,660 um2 meets the other targets, ``mvr_c`` is not released,
       and the miss stands in ``signoff/pending`` with the smallest die that
       would hold the design
     - ``runs/mvr_c_area_budget.rst`` and ``runs/mvr_c_floorplan.rst``;
       C3 met every target in 31,526 um2, so no miss is listed
   * - DR48
     - A density budget without the scan swap undercounts the cells by about
       1,330 um2, 7.6 points of the smaller outline's free area
     - Moderate
     - The budget counts the cells after the scan swap and the taps (57.3%
       of the free area) and at global placement (59.4%), against a target
       density raised to 0.68
     - ``runs/mvr_c_area_budget.rst``; CI's floorplan check of ``mvr_c``
   * - DR49
     - A first landing that added the locked limits without a configuration
       including them would fail ``lock`` for both levels
     - Moderate
     - The first commit adds ``signoff/mvr_c.limits.toml`` and
       ``signoff/mvr_c.toml``, which includes it
     - ``signoff lock``; CI on commit 266c599
   * - DR50
     - An IR budget that counted the SRAM estimate and not the macros' model
       power would miss that 16 halves double the model power, since the
       kit's 256x64 model draws a whole bank's clock-pin energy
     - Serious
     - The budget counts each macro's model power and the limit's estimate
       (about 145 mW against C3's 111.35 mW) and expects 2.7% to 3.0%, so
       sign-off's ``power`` and ``ir`` ran on the first routed layout before
       closure
     - ``runs/mvr_c64_area_budget.rst``; run H1's ``ir``: 146.4 mW, 1.90%
       VDD and 2.22% VSS, and the release runs
   * - DR51
     - The floorplan script and check assumed one macro per channel side in
       one row: the channel width counted two macros' pins, and the check
       knew only whole banks
     - Serious
     - ``MACRO_LUMA_ARRANGEMENT`` (row, stacked, two rows) sets the
       placement, the channel counts the pins of every half that faces it
       (556 for a stacked pair), and the check holds all 16 halves, each
       bank's two halves together and each bank within 10 um of its
       aligner's band
     - ``make flow-floorplan-check LEVEL=mvr_c64`` in CI; the check failed on
       a copy of the placed DEF with two halves of different banks swapped
   * - DR52
     - A split bank wrapper that could not be chosen per level would change
       ``mvr`` and ``mvr_c``, and one never simulated beside today's could
       differ from it unseen
     - Serious
     - The wrapper ``mvr_sram_256x128`` has a second file with two halves,
       which only ``designs/mvr_c64.json`` lists; a simulation runs it beside
       one 256x128 macro with random and back-to-back accesses
     - ``check-sram-halves`` (kit's and own models; failed on a copy with the
       halves' write data exchanged); ``mvr`` and ``mvr_c`` rebuilt to their
       released DEFs byte for byte; sign-off's mutants on ``mvr_c64`` (30 of
       30, the one in the wrapper caught)
   * - DR53
     - The SRAM derate named the 256x128 macro, so ``mvr_c64``'s halves would
       have had no derate for their typical-only views
     - Serious
     - ``constraints/mvr_common.sdc`` takes every level's macros by the
       pattern ``*/fakeram*``; ``mvr`` and ``mvr_c`` rebuilt with it to their
       released layouts byte for byte
     - sign-off's ``sdc`` and ``slack`` checks of ``mvr_c64`` in the release
       runs
