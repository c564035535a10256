Release 1.4: the 1.25 GHz grade
===============================

Release 1.4 is a speed grade of ``mvr``: the function of release 1.3, its
outline, pins and pin order, with the core clock at 800 ps (1.25 GHz) in place
of 1.125 GHz. Every other target of the specification stands, and the
interface budgets are absolute. This record follows the runs in order.

R36: where 800 ps fails, before anything changes
------------------------------------------------

Release 1.3's start layout (the routed layout of release 1.2, DEF SHA-256
``80d5e775...``, which 1.3's make rebuilds before its metal-only ECO) was timed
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
timing but barred from synthesis and repair, with the SLVT step of commit
084bcd1 in its first form: after the tree and the first repair, LVT cells on
paths short of 30 ps take their SLVT twins, worst first, within 30% of the
standard cells. This run had no list of cells to take first.

Synthesis at 800 ps gave 46,358 cells by its own count, with -52.3 ps by
ideal clocks and fan-out wires before any repair.
After placement and repair the estimate read +15.9 ps of setup. After the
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
