Metal-only ECO for release 1.3
==============================

Release 1.3 carries one change of function into the routed and filled layout
of release 1.2 as a metal-only ECO, as it would be made once the chip's base
layers are on wafer. Every cell, filler and tap stays where 1.2 put it. Only
wires and vias change, on M1 to M5, and the logic is built from the spare
cells that 1.2 placed for this. The 1.2 sources and scripts are not touched,
so ``make`` still rebuilds 1.2's database first and checks its routed DEF
against the released one (SHA-256 ``80d5e775...``) before the ECO starts.

The change
----------

Up to 1.2 a descriptor whose ``block_x`` is not below WIDTH, or whose
``block_y`` is not below HEIGHT, set STATUS.ORDER_ERR, the bit that also
reports a descriptor whose columns can no longer arrive. In 1.3 it sets
STATUS.POS_ERR (bit 3, sticky, W1C, reset 0), and ORDER_ERR keeps only the
order fault. Such a descriptor still passes through unrefined.

The intake splits its error pulse by ``head_in_picture`` into ``order_err``
and a new ``pos_err`` register, and ``mvr_regs`` gains ``status[3]`` and its
read. The patches apply to a copy of the sources under
``build/flow/eco_1_3/src``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Patch
     - Change
   * - ``rtl.patch``
     - ``mvr_desc_in``, ``mvr_regs`` and the top level
   * - ``bench.patch``
     - the model's STATUS bits, the case ``pos_err`` in the
       ``packet_faults`` run, and ``picture_wait`` at 480 blocks wide

``design.json`` names the patched copy, and ``signoff/mvr_eco.toml`` is the
ECO's sign-off configuration: the same limits, and a frozen table against
1.2's routed DEF that keeps the base layers, the clock tree, the ports, pins,
pin order and outline, and every shape on M6 to M9 and V5 to V8.

How the patch is made
---------------------

No tool computes a functional patch, so ``spare_patch.py`` does. It
simulates 1.2's layout netlist and the synthesis of the patched RTL on the
same 8,192 random patterns, resets included, and lists the registers whose
next state differs and the new ones. For each of them it looks for the
smallest set of nets that the layout already has (the old data input, the
register outputs and nets of the new cone's frontier, matched by value or
its complement) from which the new next state follows, treating the
cycles in which a clock gate holds the register as don't-cares. It then
searches for the shortest chain of spare gate kinds (AO22, AOI22, OAI22,
NAND2, NOR2, XOR2, INV) that gives that function, and places the chain on
spares by cost: distance to the nets and registers it joins, with data
links weighted double. A new register takes a spare flop, which 1.2 already
hung on its nearest ``clk`` leaf. A new net with a load further than 50 um
from its driver gets a spare buffer. A net that has wire on M6 or M7 is taken
only when no other net of either polarity carries the value, since the
route lays a touched net again in whole.

A spare is taken only where its output pin keeps a free access point under
1.2's wiring on M1, V1 and M2, since its open output was routed over in
1.2. The unused inputs of a taken gate stay on their group's tie net, and so
do all inputs of the spares left alone. Old logic that the change leaves
without a load stays in place with its output open.

Each new flop goes into the nearest ``clk`` scan chain by metal, between
two flops on its own clock leaf, with its scan enable on the net that those
flops use. ``functional.tcl`` applies the connections to a copy of 1.2's
database and lists the changed nets, the spares taken and the new chains.
The patched netlist is simulated again against the synthesis at every
flip-flop, macro pin and output port, and any difference, or any change on a
spare left alone, stops the run.

Route and checks
----------------

``route_held.tcl`` routes the changed nets on M2 to M5 in a scratch session
read from the DEF, in which every other net is special wiring that the router
cannot move. A held signal net that blocks a taken spare's pin may be
released and routed again; a clock net never is. ``route_finish.tcl`` and
``route_splice.py`` carry the new wiring into the ECO's database, and
``route_check.tcl`` looks for opens, rule violations and clock spacing.
``route_compare.py`` holds the result to 1.2: every held net and clock net
identical, and no shape changed on M6 to M9 or V5 to V8. ``timing.tcl``
times the routed ECO on sign-off's extraction at the slow and fast corners
in ``func`` and ``shift`` and fails on a miss or on hold under the flow's
5 ps margin; it repairs nothing, since a metal-only change can add no cell.
The GDS is streamed by the flow's own step, and ``route_gds.py`` checks that
it holds every new wire and via.

Sign-off's DRC draws about a fifth of the die's 10 um windows. The ECO's
new wiring lies in 43 windows, so further DRC runs with their own
``--seed`` draw the rest, and ``drc_windows.py`` checks that each of those
windows was drawn by one of the runs named in ``ECO_DRC_RUNS``.

For the final-netlist proof, ``proof_names.py`` calls the spare flops that
hold the new registers by those registers' names, taken from the patch
record, so that the equivalence checker pairs them.

Running it
----------

``make signoff`` builds the reference of 1.0's pins, rebuilds 1.2 to GDS,
checks its DEF, builds the ECO, writes its hand-off views, signs it off under
``signoff/mvr_eco.toml``, and runs the project's own checks, the floorplan
and scan-target check and the final-netlist proof on the ECO layout. The
steps one by one are ``make eco-functional`` (patch, synthesis, spare
patch and its simulation), ``eco-layout`` (route and its checks),
``eco-check`` (timing), ``eco-final`` (GDS), ``eco-views``,
``eco-signoff-run``, ``eco-floorplan-check``, ``eco-equivalence`` and
``eco-drc-windows``. Everything lands in ``build/flow/eco_1_3``.
``make signoff-1.2`` signs off release 1.2 alone.

The record of the runs is ``runs/release_1_3.rst``.
