place-04: placement density
===========================

A later RTL (45,528 cells, 11,158 flops) placed with one failing endpoint in a lane::

    g_lane[7].u_lane.sticky_y$_DFF_P_/D   -4.33 (VIOLATED)

The merge crossbar was next at +0.2 ps and every other unit had more than 45 ps. We placed
the same netlist at several target densities, and once more with synthesis timed under a 10%
late derate instead of the 5% of layout.

==========================  =============  ==========
Setting                     Worst setup    TNS
==========================  =============  ==========
density 0.50                -12.8 ps       -20.7 ps
density 0.55                +16.3 ps       0
density 0.58                +3.6 ps        0
density 0.62                -4.3 ps        -4.3 ps
density 0.70                -34.0 ps       -190.9 ps
0.62, synthesis derate 10%  -2.5 ps        -2.5 ps
==========================  =============  ==========

Timing-driven placement buffers and sizes the long lane and merge nets better with some room
around them, and at 0.70 the lanes crowd the west half. We set the target density to 0.55
(place-05 in the table). The extra synthesis derate moved little and was not kept. The
spread between neighbouring densities is as large as the trend, so the setting should be
checked again once the RTL is frozen. Hold under ideal clocks stays at -6.6 ps on the pixel
and ring inputs in every run.

place-06 is the next RTL update at density 0.55, with the M6 straps centred in the core and
the macro grid halo halved, which cleared the grid warnings: +19.2 ps, TNS 0, 57%
utilization. The early sign-off run on its DEF passed lock, taps, sdc, constrained and
exceptions in both modes.
