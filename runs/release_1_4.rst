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
