First whole sign-off
====================

The first whole sign-off run (R8, ``signoff run signoff/mvr.toml`` on a saved
copy of the routed layout of commit a07206e) passed timing, electrical,
clocks, placement, grid, macros, routing, DRC and LVS, and failed in five
places:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 23 constant outputs not listed ... vec_tdata[105] ...
           fail unread_input: 12 unread inputs not listed ... apb_paddr[0], apb_paddr[1] ...
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 8042 crossings with no [[crossing]] entry
   FAIL  equiv        5 of 6 items passed
           fail registers: 19 of 18007 registers' next states differ from the
           synthesised netlist: u_fwd_aligner.window[148], u_sad.magnitude[504] ...
   FAIL  gatesim      12 of 24 items passed
           fail final/test=basic: fails from seed1, seed2, seed3, ones ...
   ERROR power        the workload test=workload fails on the final netlist

The constant outputs and unread inputs are the bits that the interface
specification fixes at zero or ignores, and the crossings are the APB
handshake and the resets. Each got an entry with its reason in the sign-off
configuration.

The equivalence and gate-level failures had one cause. Tracing the D input
of ``u_fwd_aligner.window[148]`` in both netlists showed that the inverter
that reads ``window[228]`` in the synthesized netlist read
``stream_columns[31]`` in the routed one. The netlist of the placement stage
was still right, and that of the clock-tree stage was already wrong. After
the tree the scan chains are reordered by clock leaf. The reorder walked back
from each scan output port through repeaters and moved the first repeater's
input to the chain's new last flop. Placement repair had made one buffer
serve both the scan output and functional logic, so its functional loads
moved with it. The walk now stops below any repeater with more than one load.

A first attempt (R9) blamed the repair at global route and turned it off.
The same 19 registers failed again, which ruled that out. The repair at
global route stays off, because the layout meets setup and hold without it.

.. list-table::
   :header-rows: 1

   * - Check
     - R8 (a07206e)
     - R10 (9b370dc)
   * - structure
     - FAIL, 4 of 6
     - PASS, 7 of 7
   * - crossings
     - FAIL, 1 of 2
     - PASS, 8 of 8
   * - equiv
     - FAIL, 19 registers
     - PASS, 6 of 6
   * - gatesim on the final netlist
     - FAIL, every run
     - PASS, 24 of 24
   * - power and ir
     - ERROR, workload fails on the final netlist
     - PASS, 1.37% drop

R10 ended with 25 checks passed and SIGNOFF FAIL:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed
           fail registers: 6 of 18007 registers' next states differ from the RTL:
           u_scaler.negative[0][0], u_scaler.negative[0][1], ... u_scaler.partial_minus[0] ...
   ERROR record       runs/signoff.csv has no row for mvr
   OPEN  bench        15 of 16 items passed (the resets run, listed in tb/pending)
   OPEN  coverage     1 of 2 items passed (needs every run to pass)
   figures: setup_slack_ns=0.050545 hold_slack_ns=0.005008 power_mw=109.27 ir_drop_pct=1.37

The 6 scaler registers sit where synthesis rebuilds the sign handling of the
partial products. The equivalence checker proves the netlist of the placed
design equal to the RTL, so they are listed as retimed. R11, a whole run
with ``--record`` on the same layout, then passed ``rtl`` (7 of 7) and wrote
``runs/signoff.csv``. Its ``mutants`` check failed only on a stale pending row
(``nothing fails under the pending row mvr:mutants``), which was removed.

The project's own checks on the R10 layout (``make checks``) all passed:
scan shift through the 16 chains (18,003 flops, longest 1,197), the
four-state reset simulation on the RTL and the netlist, clock insertion of
294 ps and skew of 45 ps at SS over registers and macro pins (183 ps and
30 ps at FF), 0% SLVT, the 2:1 outline at 53.8% starting utilization, and
all 913 pins on their edges.
