signoff-03: clean rebuild of commit a0d340d from a fresh clone
=============================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit a0d340d with an empty build folder. It
rebuilt synthesis, floorplan, placement, clock tree, routing and the GDS, ran the sign-off command in
both modes at SS, TT and FF, and then the project's own checks. It took 13 minutes 23 seconds. The
layout picture it drew is byte for byte the one of signoff-02, and every figure of the command equals
that run's, so the flow repeats exactly with a pinned thread count.

::

    PASS  slack        39 of 39 items passed, 145 s
    PASS  ir           2 of 2 items passed, 482 s
            drop/VDD  1.0369 % (at most 3), 7.26 mV at g_bank[2].u_bank.u_ram.u_macro
            drop/VSS  0.91871 % (at most 3), 6.43 mV at g_bank[6].u_bank.u_ram.u_macro
    PASS  goals        2 of 2 items passed, 0 s
            bench_sustained_pixels_per_cycle  7.984 (at least 7.3)
            bench_sustained_lane_pct          99.81 (at least 91)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS prm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ==========  ==========  ==========
Figure                      SS          TT          FF
==========================  ==========  ==========  ==========
Setup slack, func           +36.2 ps    +187.4 ps   +231.7 ps
Hold slack, func            +27.0 ps    +17.6 ps    +8.5 ps
Setup slack, shift          +3,916 ps   +4,265 ps   +4,458 ps
Hold slack, shift           +26.7 ps    +16.3 ps    +8.5 ps
Clock arrival, clk          227 ps      168 ps      135 ps
==========================  ==========  ==========  ==========

Skew was 31 ps, clock slew 31 ps and port skew 14 ps. The router left no violation and the DRC deck
no marker outside the stock classes (56,126 stock markers, which the command counts and allows). Power
on the workload was 34.5 mW, of which 22.3 mW is the macros at the specification's figures.

The project's own checks all passed on the same build: floorplan and scan targets (58.49% utilization,
die 1.5004:1, no cell in a keep-out, 15 core chains of 706 and 707 flops and one ring chain of 553),
netlist (SLVT 6.6% after synthesis and 9.6% routed, 98.4% of flops gated), equivalence of the placed
netlist, the scan shift through all 16 chains, the four-state reset check on RTL and netlist, and idle
power (1.867 of 25.048 mW, 7.5% of full load).

Not checked in this run: the bad-input demonstrations of the scan and reset checks, which were added
in the next commit and run on signoff-02's build, and any top level that reads the hand-off views.
