signoff-01: first whole sign-off run
====================================

``make signoff`` rebuilt the layout of route-02 and ran the sign-off command on it, both
modes at SS, TT and FF. The layout checks all passed: placement, macros, grid, routing (no
marker), DRC (50 of 247 windows, only the classes that stock blocks show), LVS, clocks,
electrical, sdc, constrained, exceptions, equivalence and the RTL match. The verdict::

    SIGNOFF FAIL prm (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim,
    crossings, ir, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

===============================  ===========  ===========  ===========
Figure                           SS           TT           FF
===============================  ===========  ===========  ===========
Setup slack, func                +37.3 ps     +198.9 ps    +239.8 ps
Hold slack, func                 +29.2 ps     +17.1 ps     +10.2 ps
Setup slack, shift               -499.2 ps    -355.0 ps    -274.4 ps
Hold slack, shift                +29.2 ps     +17.1 ps     +10.2 ps
===============================  ===========  ===========  ===========

Clock latency is 217 ps with 24 ps of skew and 27 ps of slew at the registers, and port
registers lie within 12 ps of the mean. Utilization is 58.6% with 8,234 um2 of cells.

The failures and their causes:

- slack: in shift, ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` reaches
  ``out_valid``, ``pix_ready`` and ``trace_ready`` through gates alone. With 5 ns of input
  and 5 ns of output delay at 10 ns no such path can pass (``rst_n to out_valid``, 467 ps of
  logic). This is for the shift constraints or the bypass to settle, not for the layout.
- ir: 4.86% on VDD and 5.77% on VSS at bank 6, against 3%. Power is 89 mW, of which 76.9 mW
  is the SRAM macros' own Liberty power on top of the 2.0 and 3.0 mW that the specification
  gives them, so the drop is an estimate driven by the fake macro views.
- bench, coverage, mutants, gatesim: the testbench run ``test=reset_core`` fails on the RTL
  (``MAP_STATUS 01011 shows the map state before the first refresh``), and every check that
  runs the bench fails with it. The other runs passed on both netlists.
- crossings: the ring RTL has changed under the ``[[crossing]]`` entries. 174 crossings are
  unlisted (``u_ring.core_reset_flag`` to ``u_ring.u_sync_core_reset.meta``, the entry words
  to ``u_ring.cmd_q``) and the ``fifo_req`` and ``fifo_mem`` entries match nothing.
- record: ``runs/signoff.csv`` has no row yet, which only a passing run should write.

The sustained workload gave 7.984 pixels a cycle (99.81% of the lanes). Static IR, power and
every path through the SRAM macros rest on their typical-only views and are estimates.
