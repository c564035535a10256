Signed off
==========

R12 and R13 are whole sign-off runs (``signoff run signoff/mvr.toml``) on the
sources of commit 15d9780. Both ended with ``SIGNOFF PASS``.

What changed since R11
----------------------

R11 left ``bench`` and ``coverage`` open on the testbench run ``resets``,
which clocks the design for 13.7 ns from random flop values with both resets
high before it applies them. The fill's query-range assertion and the chain
unit's collision assertions fired in that time, on states that no reset
sequence reaches. The interface now says (Resets) that state and outputs are
undefined until both resets have been applied once, and the bench switches
the units' assertions off at time 0 and on when ``rst_n`` first falls. A run
that never resets the core fails; that check was seen to fail once, on a
scratch copy of the bench that left ``rst_n`` high. No RTL changed: the RTL
is still that of commit 12b82cd.

R12: the saved layout of commit 9b370dc
---------------------------------------

R12 ran on the saved routed layout of commit 9b370dc (the layout of R10 and
R11), whose flow settings, constraints and RTL equal those of 15d9780.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 19 (all): rtl/mvr_desc_in.sv:396: bit 16 of
           'first_wins ? first : second' stuck at 1 in 'first_wins = 1'b0;'
   PASS  rtl          7 of 7 items passed
   PASS  record       16 of 16 items passed
   figures: setup_slack_ns=0.050545 hold_slack_ns=0.005008 power_mw=109.27
   SIGNOFF PASS mvr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage reached 100% of lines and 99.4% of branches, and mutants 96.7% of
30 and 100% of 20 in control logic. The one survivor sets the valid bit of
the release point's choice where the chosen candidate is already valid; the
bench README lists it among the mutants that no port shows.

R13: rebuilt from a clean clone
-------------------------------

R13 is ``make signoff`` in a fresh clone of commit 15d9780 with an empty
build folder: synthesis through GDS, the whole sign-off and the project's own
checks, in 35 minutes on this machine (8 layout threads). The routed DEF
came out byte for byte equal to that of R10 to R12 (SHA-256 ecf6818a...),
and sign-off again ended with ``SIGNOFF PASS mvr: 29 passed`` and the same
figures. The own checks all passed:

.. code-block:: text

   PASS scan-shift: 16 chains, 18003 flops, every pattern out after exactly its chain length (up to 1197)
   PASS clock-tree: clk over 17949 sinks, 294 ps insertion and 45 ps skew at slow, 183 ps insertion and 30 ps skew at fast
   PASS clock-slew: the constraints set no clock-path slew limit; worst clock-pin slew 87.4 ps (slow, func)
   PASS reset-x-netlist: control outputs known in all 1327 samples for 1000 ns after both resets (20 ns)
   PASS outline: die 281.340 x 140.670 um (2.0000:1), starting utilization 53.8% (target 54%)

What the passes leave out
-------------------------

Sign-off says so in its notes, in both runs:

- DRC ran on 87 of the die's 435 windows (``--seed`` draws others), and
  63,042 markers of 14 rules that stock blocks also break were not judged.
- ASAP7 has no LVS deck: metal and vias were traced to the cells' pins, and
  no device was extracted. The SRAMs are black boxes taken as their LEF pins.
- Paths through the SRAMs are estimates, since their timing views are
  typical only; their power is the specification's estimate.
- ``rtl`` is not a full proof: 18 of 55,385 compare points (in the fill's
  product register) rest on 20,000 random cycles.
- Power leaves out glitches, as its activity comes from a run without cell
  delays.
