place-01: first placement of the full RTL
==========================================

The first synthesis of the complete RTL gave 44,958 cells, 11,151 of them flops, and
12,071 um2 with the macros. The floorplan sized the core to 188.2 x 124.7 um for 52%
utilization, close to the 189 x 126 um of the plan.

With the bank channels sized for 55% density and 12% of the core width left east of the bank
array for the retire unit, the array came out 76.2 um wide and started west of the core
centre::

    Warning: the bank array starts 4.7 um west of the core centre
    bank channel 21.38 um, array 76.21 um from x 90.50

The channel width is worked out from the bank flops alone, because combinational cells lose
their hierarchy in the flat netlist. Those flops pack more densely than mixed logic, so we
raised the channel density to 65% and cut the east margin to 10% of the core width. The
array then starts 4.4 um east of the centre::

    bank channel 18.74 um, array 70.92 um from x 99.58

=====================  ============  ============
Figure                 before        after
=====================  ============  ============
Bank channel           21.38 um      18.74 um
Array west edge        90.50 um      99.58 um
Placed worst setup     not placed    +14.6 ps
Placed worst hold      not placed    -6.4 ps
Utilization            52% (synth)   56.8%
=====================  ============  ============

Slack is the SS estimate after placement with ideal clocks and 5% derates. The early
sign-off run on this DEF passed lock, placement taps, sdc, constrained and exceptions in
both modes (SIGNOFF PARTIAL). Routing, clock tree and every parasitic-based check were not
run.
