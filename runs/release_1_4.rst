Release 1.4: the 1.25 GHz grade
===============================

Release 1.4 is a speed grade of ``mvr``: the function of release 1.3, its
outline, pins and pin order, with the core clock at 800 ps (1.25 GHz) in place
of 1.125 GHz. Every other target of the specification stands, and the
interface budgets are absolute. This record follows the runs in order.

R36: where 800 ps fails, before anything changes
------------------------------------------------

Release 1.3's start layout (the routed layout of release 1.2, DEF SHA-256
``80d5e775...``, which 1.3's make rebuilds before its metal-only ECO; the
hash was taken of the DEF in the build folder before the run, and R28's
sign-off report names the same DEF for the SPEF used here) was timed
with the core clock at 800 ps and everything else as it was: the constraints of
1.3's commit with only ``core_period`` changed from the 1.125 GHz value to
800, so the crossing bound stayed at its old value. Parasitics are sign-off's
own extraction of that layout (the SPEF of its sign-off run R28), one corner
loaded per session, with sign-off's 5% OCV, the 30 ps setup and 8 ps hold
uncertainty, and the clock gates' Liberty without the condition on their clock
arcs, as sign-off reads it. The figures come from
``scripts/timing_grade.tcl`` (``make timing-grade``), run on that layout from
a scratch copy of the constraints; its reports are committed, unchanged, in
``runs/r36_timing_at_800/``.

Setup at SS fails at 119 endpoints, by 41.4 ps at worst. Hold at FF has no
failing endpoint; the period does not move hold.

.. list-table:: R36: failing setup endpoints at SS by unit, at 800 ps
   :header-rows: 1

   * - Unit
     - Below 0
     - Below -25 ps
     - Below -50 ps
     - Below -100 ps
     - Worst (ps)
   * - ``u_chain``
     - 32
     - 3
     - 0
     - 0
     - -41.4
   * - ``u_scaler``
     - 18
     - 4
     - 0
     - 0
     - -32.5
   * - ``u_fill``
     - 4
     - 1
     - 0
     - 0
     - -29.3
   * - ``u_desc_in``
     - 17
     - 4
     - 0
     - 0
     - -28.0
   * - ``u_vec_out``
     - 2
     - 1
     - 0
     - 0
     - -26.8
   * - ``u_sad``
     - 9
     - 0
     - 0
     - 0
     - -24.5
   * - ``u_best``
     - 32
     - 0
     - 0
     - 0
     - -18.5
   * - ``u_bwd_aligner``
     - 3
     - 0
     - 0
     - 0
     - -2.3
   * - ``u_regs``
     - 1
     - 0
     - 0
     - 0
     - -1.8
   * - ``u_fwd_aligner``
     - 1
     - 0
     - 0
     - 0
     - -0.9
   * - All
     - 119
     - 13
     - 0
     - 0
     - -41.4

Each unit's worst path, stage by stage, is in
``runs/r36_timing_at_800/worst_paths_SS.txt``. In short (the layout is all LVT):

.. list-table:: R36: each unit's worst path at SS
   :header-rows: 1
   :widths: 16 60 12 12

   * - Unit
     - From, to
     - Cells
     - Slack
   * - ``u_chain``
     - ``accumulator_x[3]`` to field macro 0's ``addr_in[2]``
     - 17
     - -41.4
   * - ``u_scaler``
     - ``g_multiplier[1].multiplier[1]`` to ``product_low[1][19]``
     - 21
     - -32.5
   * - ``u_fill``
     - ``pkt_index[0]`` to ``slot_free``
     - 18
     - -29.3
   * - ``u_desc_in``
     - ``pair[0][3]`` to ``release_index[3]``
     - 22
     - -28.0
   * - ``u_vec_out``
     - port ``vec_tready`` (400 ps outside) to ``count[2]``
     - 7
     - -26.8
   * - ``u_sad``
     - ``first_2`` to ``sad[82]``
     - 17
     - -24.5
   * - ``u_best``
     - ``lower[5]`` to ``best_index[2]``
     - 19
     - -18.5
   * - ``u_bwd_aligner``
     - ``head_index[2]`` to ``window[87]``
     - 15
     - -2.3
   * - ``u_regs``
     - ``u_scaler.lookup_valid`` to ``response_data[6]``
     - 17
     - -1.8
   * - ``u_fwd_aligner``
     - ``stream_index[0]`` to ``window[199]``
     - 14
     - -0.9

Cells counts the cells between the launching clock pin and the endpoint,
launching flop and hold buffers included. Only ``u_chain``'s path was read
cell by cell for this record: its clamp compare is a chain of seven OA332,
and three hold buffers (110 ps) that the field address pins' hold asks for
sit at its end.

The hop, both cycles (``runs/r36_timing_at_800/hop_SS.txt`` and
``hop_FF.txt``). The lead at zero gives both field macros' clock pins the
registers' mean clock arrival (291.1 ps at SS, 183.7 ps at FF, midway between
early and late) in place of their propagated one.

.. list-table:: R36: hop cycles at 800 ps (ps)
   :header-rows: 1

   * - Cycle
     - Setup at SS, lead as built
     - Setup at SS, lead zero
     - Hold at FF, lead as built
     - Hold at FF, lead zero
   * - 1: accumulator to field address
     - -41.4
     - -7.3
     - +44.4
     - +21.7
   * - 2: field read, add, saturation, select to accumulator
     - -17.8
     - -50.3
     - +178.2
     - +200.4

The lead gives cycle 2 32.5 ps and takes 34.1 ps from cycle 1. Cycle 2's
path runs from field macro 0's read data through the 16-bit add as four
full-adder carries and a chain of majority gates, the saturation and the
select, 17 cells after the read's 240 ps. Cycle 1's path has 13 logic cells
after the accumulator flop and the three hold buffers; at zero lead it misses
by 7.3 ps.

R37: synthesis at 800 ps and the SLVT step, no RTL change
---------------------------------------------------------

R36 asked for about 40 ps. Before touching the RTL we rebuilt the layout
from 1.3's RTL with the period at 800 ps (commit 89a83eb) and SLVT loaded for
timing but barred from synthesis and repair, with the SLVT step in the
form that commit 084bcd1 then recorded, but without its list of cells to take
first: after the tree and the first repair, LVT cells on paths short of 30 ps
take their SLVT twins, worst first, within 30% of the standard cells. The run
was made from the working tree before that commit.

Synthesis at 800 ps gave 46,358 cells by its own count, with -52.3 ps by
ideal clocks and fan-out wires before any repair.
After placement and repair the estimate read +14.7 ps of setup. After the
tree and the first repair (LVT only), 259 cells were still short of 30 ps;
the step swapped them (0.4% of 58,315 standard cells), and the estimate then
read +9.1 ps before hold repair. Routed and extracted by our own script, the
layout read setup +23.1 ps and hold -7.9 ps, and the ECO round's hold repair
brought hold to +8.3 ps with setup at +23.0 ps.

A first form of the step swapped ahead of the first repair: 3,621 cells
(6.7%) took SLVT, and repair then sized 2,758 of them back to LVT, since it
sizes every cell before routing for slack and area. The step therefore
follows the first repair, repair no longer changes a cell's flavour, and hold
is repaired once more after the swap.

Sign-off's timing, electrical and clock groups on this layout (``--only``,
not a record): setup +19.4 ps at SS and hold +8.1 ps at FF in ``func``,
``shift`` setup +180.3 ps, mean clock arrival 317.0 ps at SS, port-register
skew 9.4 ps, clock-pin slew 43.9 ps at TT. Our own checks: insertion 338 ps
and skew 47 ps at SS with the macros, 209 and 32 ps at FF, worst clock-pin
slew 64.5 ps at SS, SLVT 0.4% of 60,161 cells.

``make timing-grade`` on this layout (``runs/r37_timing_at_800/``) finds no
failing setup or hold endpoint, so no unit asked for an RTL change.

.. list-table:: R37: hop cycles at 800 ps (ps)
   :header-rows: 1

   * - Cycle
     - Setup at SS, lead as built
     - Setup at SS, lead zero
     - Hold at FF, lead as built
     - Hold at FF, lead zero
   * - 1: accumulator to field address
     - +99.9
     - +121.6
     - +37.6
     - +14.1
   * - 2: field read, add, saturation, select to accumulator
     - +52.3
     - +22.8
     - +191.4
     - +206.0

Cycle 2 meets 800 ps with the field macros' clock lead at zero, so it no
longer leans on the lead. The lead is now 29.5 ps for cycle 2 and 21.7 ps for
cycle 1 at SS. The clock tree's insertion grew from 316 to 338 ps, 12 ps
under the limit.

R38: the grade signed off and recorded
--------------------------------------

The SLVT step now takes the chain unit's cycle 2 first: every cell on a path
from the field macros' read data to the accumulator takes SLVT before the
step looks at slack (``SLVT_FIRST``), since that loop sets the clock and
cannot be pipelined. The run rebuilt the layout from commit 357ba2c's sources
in the main build (synthesis was taken over unchanged from an earlier build
of the same inputs) and signed it off with ``make signoff SIGNOFF_ARGS=--record``:
``SIGNOFF PASS mvr: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record``, with ``lock`` passed against the locked bench and limits,
``frozen`` 4/4 against release 1.0's pins, and the goal ``period_ns`` at most
0.800 met. The final netlist was proved equal to the RTL at 2,189 compare
points. The own checks ran after sign-off with the scripts of the working tree, which
by then held ``check-abstract`` and the SLVT check's table by unit (commits
cc193dd and 85dddea). Every one passed on the final layout but the
views check, whose ports session read only the LVT cell views and stopped on
the first SLVT cell of the netlist (``LEF master INVx2_ASAP7_75t_SL not
found``), so ``make signoff`` ended with status 2 after 2,418 s. The session
now reads the views of every flavour that the flow loads; run again alone on
R38's views it passed, with the models within 0.5 ps of flat timing after
offsets of 18.5 ps (``clk``) and 7.6 ps (``pclk``) at SS. The layout is byte for byte the one that a trial build of commit
084bcd1 in a separate work tree made (DEF SHA-256 ``190542d7...``), so the
flow repeats.

In the SLVT step, the 184 logic cells on cycle 2's paths took SLVT first, and
then 259 cells short of 30 ps: 443 in all, 0.8% of the 58,315 standard cells
at the step (0.7% of 60,164 in the final layout), against a budget of 30%.
The step's count of 218 cells on those paths takes in the 32 accumulator
flops and the two field macros. The flops have SLVT twins, but round 0
compares the timer's names of the cells on the paths with the database's
names of the candidates, and a name with brackets is written differently in
the two, so no accumulator flop was taken first; four took SLVT in round 1 by
their slack. The step's message overstates what round 0 could take.

.. code-block:: text

   [INFO FLW-0985] SLVT swap round 0: 218 cells on the paths named first, 184 swapped.
   [INFO FLW-0981] SLVT swap round 1: 259 cells short of 30 ps, 259 swapped, 443 of 17494 taken, worst setup 9.1 ps.
   PASS slvt-share: 0.7% of 60164 cells are SLVT (limit 32%; LVT 59721, RVT 0, SLVT 443)
     u_chain            3035 cells,    262 SLVT,   8.6%
     u_scaler           4147 cells,    115 SLVT,   2.8%
     u_vec_out          2181 cells,     35 SLVT,   1.6%
     u_regs             5818 cells,     22 SLVT,   0.4%
     u_search           1981 cells,      5 SLVT,   0.3%
     u_fill             6057 cells,      4 SLVT,   0.1%

Every other unit has none. The 443 SLVT cells leak 7 uW of the standard
cells' 132 uW at TT, and 41 uW of 1,261 uW at SS (``scripts/slvt_leakage.py``).
Sign-off reports 1.40 mW of leakage at TT with the SRAMs, as in 1.2 and 1.3.

.. list-table:: R38 against release 1.3
   :header-rows: 1

   * - Figure
     - 1.3 (R33, 1.125 GHz)
     - 1.4 (R38, 1.25 GHz)
   * - Setup, ``func`` at SS
     - +46.8 ps
     - +19.2 ps
   * - Hold at FF (``func`` and ``shift``)
     - +8.5 ps
     - +8.8 ps
   * - Setup, ``shift`` at SS
     - +226.7 ps
     - +180.9 ps
   * - Mean ``clk`` arrival at SS (sign-off)
     - 291 ps
     - 317 ps
   * - Insertion and skew with the macros, SS (``make checks``)
     - 316 and 59 ps
     - 337 and 49 ps
   * - Insertion and skew with the macros, FF
     - 202 and 37 ps
     - 209 and 33 ps
   * - Clock-pin slew, SS (``make checks``) and TT (sign-off)
     - 66.2 and 45.2 ps
     - 65.9 and 44.4 ps
   * - Port registers against the mean arrival
     - 9.3 ps
     - 8.4 ps
   * - Static IR drop
     - 1.60%
     - 1.51% (10.6 mV)
   * - Power on the workload, TT
     - 110.6 mW
     - 116.2 mW
   * - Cells after synthesis (sign-off's count)
     - 46,697
     - 46,348
   * - Placed cells, cell area
     - 60,557, 11,793 um2
     - 60,164, 11,764 um2
   * - Wire length
     - 667,705 um
     - 681,245 um
   * - SLVT share
     - 0%
     - 0.7%

The worst setup path is no longer in the chain unit. It runs from the window
stream's ``pix_tdata[344]`` (480 ps outside) through six hold buffers and the
input buffer into ``u_fill.beat_data[856]``. The flop is clocked behind a
clock gate, so at FF its clock comes later than that of the reference
register from which the budget counts, and the input with no outside delay
needs the buffers for hold. They take 164 ps of its setup at SS.

.. code-block:: text

   Startpoint: pix_tdata[344] (input port clocked by clk)
   Endpoint: u_fill.beat_data[856]$_DFFE_PP_
       0.4800    0.8234 v input external delay
       0.0220    0.8495 v hold10566/Y (BUFx2_ASAP7_75t_L)
       ...
       0.0223    1.0198 v hold10043/Y (BUFx2_ASAP7_75t_L)
                 1.0199   data arrival time
                 0.0192   slack (MET)

Hold is at or above the flow's 5 ps margin at every endpoint: the worst,
+8.8 ps at FF, runs between two registers of the backward aligner
(``top[687]`` to ``top[1519]``) in both modes. The power figure is at 1.25 GHz
with the specification's SRAM estimates, which were given for 1.125 GHz and
are not scaled. Mutants were drawn again on the locked bench, 30 and 20, with
no survivor, so ``tb/pending`` needs no row; coverage is 100% of lines and
99.47% of branches. The bench runs at 800 ps through ``+period_ns``, and the
workload takes 8.0 cycles a block.

``make timing-grade`` on the final layout (``runs/r38_timing_at_800/``) finds
no failing endpoint at SS or FF. Cycle 2 gained 80.7 ps over R37 from its
184 SLVT cells and meets 800 ps by 103.8 ps with the field macros' clock lead
at zero. The leads are all within the skew figure above, 19.0 to 33.7 ps at
SS, with the hop and each SRAM's lead on the registers' mean arrival:

.. list-table:: R38: hop cycles at 800 ps (ps)
   :header-rows: 1

   * - Cycle
     - Setup at SS, lead as built
     - Setup at SS, lead zero
     - Hold at FF, lead as built
     - Hold at FF, lead zero
   * - 1: accumulator to field address
     - +98.9
     - +120.7
     - +36.7
     - +14.3
   * - 2: field read, add, saturation, select to accumulator
     - +133.0
     - +103.8
     - +187.5
     - +201.8

.. list-table:: R38: SRAM clock pins at SS against the registers' mean arrival (316.7 ps)
   :header-rows: 1

   * - SRAM
     - Arrival (ps)
     - Lead (ps)
     - Serves
   * - ``u_cache.u_ref0_bank[0].u_macro``
     - 288.0
     - 28.7
     - hold of its address, data and enable inputs
   * - ``u_cache.u_ref0_bank[1].u_macro``
     - 283.3
     - 33.4
     - hold of its address, data and enable inputs
   * - ``u_cache.u_ref0_bank[2].u_macro``
     - 283.0
     - 33.7
     - hold of its address, data and enable inputs
   * - ``u_cache.u_ref0_bank[3].u_macro``
     - 288.1
     - 28.6
     - hold of its address, data and enable inputs
   * - ``u_cache.u_ref1_bank[0].u_macro``
     - 284.2
     - 32.5
     - hold of its address, data and enable inputs
   * - ``u_cache.u_ref1_bank[1].u_macro``
     - 297.7
     - 19.0
     - hold of its address, data and enable inputs
   * - ``u_cache.u_ref1_bank[2].u_macro``
     - 291.3
     - 25.5
     - hold of its address, data and enable inputs
   * - ``u_cache.u_ref1_bank[3].u_macro``
     - 291.0
     - 25.7
     - hold of its address, data and enable inputs
   * - ``u_chain.u_field0.u_macro``
     - 289.5
     - 27.3
     - cycle 2 of the hop, and the hold of its address pins
   * - ``u_chain.u_field1.u_macro``
     - 291.7
     - 25.1
     - cycle 2 of the hop, and the hold of its address pins

No register was added to the hop, so it still takes two of its five cycles,
the field macros' read and write phases are unchanged, and the hop assertion
still checks two cycles. It failed on a copy of the RTL whose sum lands a
cycle late (``hop_latency`` fired in the ``basic`` run). The luma macros'
lead pays part of their inputs' 50 ps hold time, as in 1.2; the field macros'
lead serves cycle 2 of the hop, which now meets 800 ps without it.

R39: the release run
--------------------

A clean clone of commit 9d611d7, which records R38's rows, ran ``make signoff
SIGNOFF_ARGS=--release`` with an empty HOME and exited 0 after 2,765 s, with
CI beside it (``make ci`` passed in 728 s) and a first try of R40:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mvr: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   flow-equivalence-final: PASS, 2189 compare points proved in 21 s
   PASS clock-tree: clk over 18045 sinks, 337 ps insertion and 49 ps skew at slow, 209 ps insertion and 33 ps skew at fast (limits 350 ps, 80 ps)
   PASS clock-slew: every clock pin within its limit; worst clock-pin slew 65.9 ps (slow, func) over 6 corners and modes
   PASS slvt-share: 0.7% of 60164 cells are SLVT (limit 32%; LVT 59721, RVT 0, SLVT 443)
   PASS views: 30 ports of 913 bits alike in the abstract, both models and the netlist, every pin on its edge (M4, M5, M6, M7); ...
   PASS abstract: mvr.lef is release 1.3's (SHA-256 7cd52cd5...)

It rebuilt release 1.0's pins from commit 1ba5869 and judged ``frozen``
against them, met the goal ``period_ns`` at most 0.800, and found every one
of R38's sixteen recorded figures again. Every own check passed on the final
layout (SRAM models, four-state reset on the RTL and the final netlist, scan
shift through all 16 chains, clock tree, clock-pin slew, SLVT share, outline,
pin edges, views and the LEF abstract). The final DEF is byte for byte R38's
(SHA-256 ``190542d7...``). ``lock`` does not apply in a clone; R38 and R40
judged it.

R40: the release commit recorded in the main checkout
-----------------------------------------------------

R38 ran on the sources of commit 357ba2c, and its rows were committed in
9d611d7 together with scripts and documents that sign-off does not read. So
that the release commit itself passes ``lock`` against the locked bench, a
work tree of commit 9d611d7 beside the main checkout (so that the locked
files are found where ``signoff lock`` looks for them) ran ``make signoff
SIGNOFF_ARGS=--record``. A first try, started beside the release run R39,
was stopped by the machine for lack of memory after 16 minutes of sign-off
(two whole sign-off runs at once did not fit in 48 GB); the second ran alone:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mvr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   flow-equivalence-final: PASS, 2189 compare points proved in 19 s

It exited 0 after 2,201 s. The figures it wrote left ``runs/signoff.csv`` as
9d611d7 has it, the DEF is R38's (``190542d7...``), and every own check
passed as in R39.

What went unchecked
-------------------

- Sign-off's DRC drew 87 of the die's 435 windows in R38 and R39 (the same
  draw), and the markers of 13 rules that stock blocks also break were not
  judged. The layout is new, so no earlier draw covers the rest of it.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
- The SRAM views are typical only, derated by 10%, and their power is the
  specification's estimate for 1.125 GHz, not scaled to 1.25 GHz. Power
  leaves out glitches.
- ``rtl`` rests 21 of 55,481 compare points on 20,000 random cycles; the
  final netlist's proof (2,189 points) covers them.
- The fill beside SLVT cells is SLVT, since the filler placement stops
  without SLVT fillers (DPL-0050 in the router's notes).
- No register was added to the hop, so the plan's phase table and the field
  macros' collision assertions were not exercised at a new depth.
- The bench is locked, so its known gaps stay as in 1.3 (the README lists
  them).
