Where release 1.4's power goes (run R41)
========================================

This record breaks release 1.4's sign-off power down before anything is changed for release 1.5. It
is the reason behind each power change of 1.5 (``runs/release_1_5.rst``), which cites it by its
commit.

What was run
------------

R41 ran sign-off's power group alone on release 1.4's layout, in the clean clone of release commit
9d611d7 that R39 had built, with an output folder of its own::

    signoff run signoff/mvr.toml --only power -j 4 --out <folder>

It ended ``SIGNOFF PARTIAL`` (only the power group was asked for), with ``power: pass`` and
``power_mw = 116.2``, R38's and R39's figure: 100% of the 256,085 pins annotated from the workload
test at a core period of 0.800 ns, mode ``func``, corner TT, in 12.5 minutes. Sign-off notes that the
activity comes from a run without cell delays (no glitch power) and that the SRAMs' power is only
what their Liberty and the specification's estimate state.

``scripts/power_breakdown.py`` groups R41's own per-instance table (``power/instances.tsv``:
internal, switching and leakage power of each instance) and the activity that the power was
computed with (``activity/activity.tcl``), by the connections of the layout netlist. It computes no
power: every figure below is a sum of sign-off's rows, and the classes add up to sign-off's 116.200
mW or the script fails. Its tables are in ``runs/power_1_4/``, each marked as generated. The script
was seen to fail on a table with one register's row taken out and on one with a cell's internal
power raised by 1 mW (its total kept consistent), and on a row whose parts miss its total.

By class
--------

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 14

   * - Class
     - Cells
     - mW
     - Share of cells
   * - Tree buffers (clock network)
     - 1,641
     - 9.284
     - 33.4%
   * - Clock gates (1,157 inferred by synthesis, 275 in the RTL)
     - 1,432
     - 1.441
     - 5.2%
   * - Registers
     - 18,039
     - 10.278
     - 37.0%
   * - Combinational logic from synthesis
     - 27,692
     - 4.046
     - 14.6%
   * - Repair cells (buffers, inverters and logic that layout added)
     - 4,927
     - 1.980
     - 7.1%
   * - Hold buffers
     - 5,825
     - 0.669
     - 2.4%
   * - Spare cells
     - 608
     - 0.101
     - 0.4%
   * - **Standard cells** (``power_mw - macro_power_mw``); of this, leakage
     -
     - **27.799**; 0.116
     -
   * - SRAM model: the kit model's clock-pin energy (10 instances)
     - 10
     - 36.401
     -
   * - SRAM estimate: the specification's figure, given for 1.125 GHz and not scaled
     -
     - 52.000
     -
   * - Total (sign-off's ``power_mw``)
     -
     - 116.200
     -

The clock network is 10.7 mW: 7.219 mW in tree buffers that never stop (the trunk and the leaves
above the gates), 2.065 mW in tree buffers behind gates, and 1.441 mW in the gates. Behind 873 of
the 1,157 inferred gates, each of which drives four to seven registers, the tree builder put a
BUFx24 of its own (``clkbuf_0_<net>``); so it did behind the 256 factor-table gates.

By unit
-------

The units with most power, each with the cells that the flow added in rows of their own (the full
table is ``runs/power_1_4/by_unit.txt``). A cell that synthesis or repair made belongs to the unit of
the nearest register or SRAM that it feeds; a tree buffer to the unit of every register behind it,
or else to the shared trunk.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 12 12

   * - Unit
     - Total mW
     - Registers
     - Gates and logic
     - Tree
     - Repair
     - Hold
   * - ``u_cache``
     - 5.535
     - 2.535
     - 0.320 + 0.708
     - 1.157
     - 0.602
     - 0.213
   * - clock trunk
     - 4.621
     -
     -
     - 4.621
     -
     -
   * - ``u_fwd_aligner``
     - 3.866
     - 1.470
     - 0.251 + 0.841
     - 0.979
     - 0.309
     - 0.016
   * - ``u_bwd_aligner``
     - 3.855
     - 1.488
     - 0.251 + 0.913
     - 0.854
     - 0.332
     - 0.017
   * - ``u_sad``
     - 3.380
     - 2.201
     - 0 + 0.996
     - 0.072
     - 0.110
     - 0.001
   * - ``u_fill``
     - 2.566
     - 0.825
     - 0.278 + 0.015
     - 0.709
     - 0.375
     - 0.364

"Gates and logic" is the gates from synthesis and the RTL plus synthesis' combinational logic. The
pixel intake's hold buffers count under ``u_fill``, whose registers they serve.

Clock gates and their enables
-----------------------------

``runs/power_1_4/clock_gates.txt`` gives each bank's gates, registers and enable duty (clock pulses
let through per pulse at the gate's input). Most banks pass 4% to 9% of the cycles: the aligners'
window rows 4.4% and 8.8%, the search records 8.8%, the field beats 1.2%, the factor tables 0%. The
cache tiles pass 35.2% and the fill's beat data 23.6%. 418 distinct enables drive the 1,432 gates,
up to 28 gates on one enable.

Registers clocked while they keep their value
---------------------------------------------

``runs/power_1_4/registers_kept.txt``, by bank. The share of cycles in which a register keeps its
value counts bit by bit, so it is an upper bound for what any gate could stop: a register that loads
new data in every cycle keeps bits whose new value happens to equal the old one.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 18

   * - How the register is clocked
     - Registers
     - mW
     - Bound on the registers
   * - Behind a gate
     - 14,856
     - 3.861
     - 1.850
   * - No gate, the enable left as a feedback multiplexer (``u_desc_in.reading`` 85, the aligners'
       stream columns and regions 152, the picture size registers 36, ...)
     - 595
     - 0.951
     - 0.860
   * - No gate and no enable: pipeline registers that load in every cycle (``u_sad`` 954,
       ``u_cache.bank_wdata`` and ``bank_addr`` 576, the aligners' windows and held rows 640, ...)
     - 2,588
     - 5.466
     - 3.756

Tree buffers can stop only where every sink behind them is idle: a bound on what gates toward the
root could save in the always-on tree takes each buffer's least idle share over its sinks (a gate's
closed share, a register's unchanged share, 0 for SRAMs and spare flops), which gives 3.789 mW.

Hold buffers
------------

``runs/power_1_4/hold_buffers.txt``, by what the chain serves (followed through logic to the
registers and SRAM pins that it reaches, and back to the ports, registers or SRAMs that feed it):

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14

   * - Served
     - Buffers
     - Endpoints
     - mW
   * - Pixel input (``pix_*``)
     - 1,866
     - 1,024
     - 0.357
   * - SRAM inputs
     - 836
     - 763
     - 0.204
   * - Scan shift path (scan-in pins only)
     - 1,978
     - 1,702
     - 0.060
   * - Register to register
     - 539
     - 576
     - 0.031
   * - Descriptor, scan and APB inputs
     - 606
     - 176
     - 0.016
   * - All
     - 5,825
     -
     - 0.669

The pixel intake's hold requirement, bit by bit at FF (``runs/power_1_4/pixel_hold_FF.txt``, by
``scripts/timing_grade.tcl`` on R39's final layout with the project's own extraction): over the 531
pixel inputs, the capture register's clock lies -5.6 to +7.9 ps from the registers' mean arrival
(mean -1.1), on-chip variation adds 14.1 to 15.4 ps, the hold uncertainty 8.0 ps and the hold time
-5.1 to 7.3 ps. The data path must take 16.4 to 36.6 ps (mean 25.6) and takes 35.3 to 69.1 ps (mean
53.2), so every input holds 11 ps or more beyond its need. Only the clock offset can move, and only
within sign-off's port-register window (40 ps of the mean at 800 ps).

SRAM accesses per block
-----------------------

``runs/power_1_4/sram_accesses.txt``: on the workload (2,112 blocks; 23,985 core cycles in the
activity window), each window bank takes 4.00 reads and 2.18 writes a block, each field SRAM 2.00
reads and 2.18 writes. The plan's schedule needs four reads of each bank of a reference a block (a
10x10 region covers four tiles in each bank), one write for each delivered beat (two a block in a
full column, more where a picture's last columns have fewer blocks), two field reads (one hop of
each vector) and one write for each field beat. No access that the function does not need was found.

Bounds, and the order of the levers
-----------------------------------

The workload keeps one block in every 8 cycles from first to last output (16,888 cycles for 2,112
blocks), but the activity window also holds 7,097 cycles of reset, register set-up, fill and drain
(29.6%), where no block is in flight.

.. list-table::
   :header-rows: 1
   :widths: 6 44 20 30

   * - Rank
     - Lever
     - Upper bound
     - From
   * - 1
     - Gates toward the root and shared by enable: fewer, larger gates with their own trees, so that
       the always-on tree reaches fewer sinks, the small gates' clock pins and the BUFx24 behind them
       go, and a stopped branch stops its buffers
     - 7.3 mW (3.8 + 1.4 + 2.1)
     - idle bound of the always-on tree, the gates, the tree behind gates
   * - 2
     - Gates for the 595 registers whose enable stayed a multiplexer
     - 0.9 mW, and their share of the tree
     - registers kept
   * - 3
     - Data gating of the pipelines (SAD array, cache write data, aligner windows) when no block is
       in flight
     - about 1.6 mW (29.6% of their 5.5 mW of registers; their logic's share comes on top)
     - registers, idle share of the window
   * - 4
     - Power recovery by sizing on paths with margin
     - not bounded here: combinational and repair cells draw 6.0 mW
     - by class
   * - 5
     - Hold: fewer, slower cells on the pixel intake, or its clock moved within the window
     - 0.36 mW
     - hold buffers by what they serve
   * - 6
     - SRAM accesses
     - 0
     - none found unneeded

The bounds add up to far more than the 2.8 mW asked (a tenth of 27.8 mW), and lever 1 alone could
reach it.
