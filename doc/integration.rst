Novaculite-MVR integration notes
================================

Novaculite-MVR is a flat hard macro, ``mvr``, for the ASAP7 kit, running at
1.125 GHz. It takes block descriptors from the decoder, reference luma and
vector fields from the frame-store DMA, and sends refined vectors to the
encoder side. Firmware programs it over APB. The port and register behaviour
is specified in the Novaculite-MVR interface, and the reasons behind the
figures below are in the Novaculite-MVR design plan.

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

The window-stream pins are spread along the whole west edge on M4 and M6. The
LEF gives every pin's position and layer. Each port is registered next to its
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
     - 889 ps (1.125 GHz)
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

On average the stream is busy in 53% of the core cycles, and 71% in the
48-row last stripe of a 2160p picture. For sixteen 2160p60 channels that is
34.1 GB/s. The macro accepts up to seven columns beyond those that the next
block needs, and holds ``pix_tready`` low past that, so the DMA can run about
450 core cycles ahead to cover its fetch latency. A malformed packet is dropped and
costs its own column only. The macro then resynchronizes on the next
well-formed packet, and the blocks that needed the lost column leave
unrefined.

The vector sink receives one refined vector for each accepted descriptor, in
descriptor order, with ``vec_tlast`` copied from ``desc_tlast``. It may hold
``vec_tready`` low at any time. Back-pressure stops blocks at the intake, so
it costs throughput but never data.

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
COMMIT reads 1 completes with PSLVERR and no effect. STATUS holds three sticky
error bits (ORDER_ERR, PKT_DROP, COL_SKIP), cleared by writing 1. An APB
access takes several ``pclk`` cycles, because it is carried into the core
domain by a handshake.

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
     - May complete with PSLVERR and no effect for up to 3 ``pclk`` cycles
   * - APB accesses after ``presetn`` rises
     - The first access completes normally
   * - Streams during a core reset
     - ``desc_tready``, ``pix_tready`` and ``vec_tvalid`` low. Blocks in flight
       are lost
   * - APB during a core reset
     - Every access completes with PSLVERR and no effect
   * - Set registers after a core reset
     - Contents kept, but nothing committed and ENABLE cleared

The minimum length comes from a core reset reaching the APB front end through
two flops on ``pclk``. After a core reset no descriptor is taken until a set is
committed and ENABLE is set, so firmware must run the start-up sequence again.
``scan_mode`` holds both internal resets inactive during scan shift.

Scan
----

The macro has full scan with 16 chains, ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 14 hold the core flops and chain 15 the APB flops, because no
chain mixes clocks. In shift, ``scan_en`` and ``scan_mode`` are both 1 and both
clock ports run at 10 ns. In functional operation both are 0. Clock gates take
``scan_en`` as their test enable, so every gated flop shifts. The chains are
inserted by the layout flow, and their order and lengths come with the
scan-inserted netlist. Timing is signed off in the functional and shift modes
only.

Power
-----

There is one power domain, with the supply nets VDD and VSS and no power
switches. The corners are SS at 0.63 V and 100 C for setup, and FF at 0.77 V
and 0 C for hold. The power mesh is on M8 and M9. The IR analysis feeds it at
stated points on M9 that stand for the chip's bumps, and the chip must connect
its grid to the macro's VDD and VSS at those points or more densely. Static IR
drop inside the macro is within 3% on each rail. That is the macro's share of the chip's budget, and the chip's own drop
up to those points adds to it.

The SRAM power is estimated at 6 mW for each of the eight 256x128 macros and
2 mW for each of the two 256x32 macros, 52 mW in all. The cell power comes
from the sign-off power analysis on the workload run of the testbench.

The SRAMs are the kit's fakeram abstracts. Their timing model is typical only
and is derated by 10%, and their GDS is an abstract, so the chip must replace
them with real SRAM views before tape-out. Every figure that rests on them is
an estimate.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - Layout of ``mvr``, with the cells and the SRAM abstracts merged in
   * - LEF
     - Abstract with pins, supply pins on M9 and routing obstructions on M1
       to M7
   * - Liberty, SS and FF
     - Timing model of the routed macro at the two sign-off corners
   * - Netlist
     - Scan-inserted gate-level netlist of the routed macro
   * - SPEF
     - Extracted parasitics of the routed macro
   * - SDC
     - Constraints of the functional and shift modes, as signed off

The Makefile builds all of them from a clean checkout. None of them is kept in
the repository.

Sign-off figures
----------------

The figures below come from the full rebuild and the sign-off command that
runs on it, and the project's README holds their latest values against the
targets. Until that run has passed, a figure that has not been measured is
missing, and no estimate stands in for it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Target
     - Given by
   * - Setup and hold slack, ``func`` and ``shift``
     - At least 0 at SS and FF
     - Sign-off timing on the routed layout with extracted parasitics
   * - Port budgets and port register skew
     - As in Ports and edges
     - Sign-off timing
   * - Clock insertion delay
     - At most 350 ps
     - The project's clock tree check on the routed layout
   * - Clock skew
     - At most 80 ps
     - The project's clock tree check on the routed layout
   * - Cycles per block
     - At most 8
     - Workload run of the testbench
   * - Static IR drop
     - At most 3% per rail
     - Sign-off IR analysis at the workload's power
   * - Power
     - None
     - Sign-off power analysis on the workload run
   * - Cell count and cell area
     - At most 100,000 cells, twice the estimate
     - Placement of the routed layout
   * - SLVT share
     - At most 32% of cells
     - The project's cell check on the routed layout
   * - Die size, aspect ratio and utilization
     - Twice as wide as tall, 54%
     - Floorplan check, fixed at RTL freeze
   * - DRC, LVS and antennas
     - Clean
     - Sign-off layout checks
