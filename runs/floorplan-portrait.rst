floorplan-portrait: the floorplan of the portrait derivative and its first placement
=====================================================================================

The derivative puts the low-power build's netlist into a slot 1.5 times taller than wide, with the data
flowing from north to south and the register ring crossing from west to east. The floorplan follows the
plan's tables (doc/specification.rst, section Release 1.4). This record gives the decisions, what the
first placement and global route showed, and what was kept. The first whole layout, run portrait-01,
was built by ``make final-portrait`` at commit 8a0f9b6, at 8 threads, in about 10 minutes. The two
later runs (runs/closure-portrait.rst) changed only the clock tree stage, and their placements are the
same to the last cell, so the placement figures below hold for the signed-off layout, portrait-03.

Outline
-------

The floorplan stage sums the master areas of the linked netlist, macros included, which gives
12,030.7 um2, the flow's own measure. The derivative's die is made as tall as 1.5 times its width in
whole rows, and it is widened in steps of 1.728 um until that area fills at most 52% of the core::

    cells and macros 12030.7 um2, core 123.984 x 187.110 um, die 126.144 x 189.270 um
    [INFO IFP-0001] Added 693 rows of 2296 site asap7sc7p5t.
    [INFO IFP-0104] Effective utilization:                0.519

.. table:: Outline

   ======================== ===================== =====================================================
   item                     value                 rule
   ======================== ===================== =====================================================
   die                      126.144 x 189.270 um  width 73 times 1.728 um, height 1.5 times the width
                                                  rounded up to 693 rows, 1.5004:1
   die area                 23,875.3 um2          at most 24,162.3 um2
   core                     123.984 x 187.110 um  1.08 um margin
   starting utilization     51.86%                51.5 to 52% by the flow's measure
   one step narrower        124.416 um            53.3%, over 52%
   ======================== ===================== =====================================================

Pins and macros
---------------

The 51 ``ring_in_*`` pins stand on M4 at the west edge from 3.024 to 22.224 um, eight M4 tracks apart
(0.384 um), and each ``ring_out_*`` pin at the height of its partner on the east edge, also on M4. The
ring's clock, reset and node number take the west end of the south edge (4.3 to 6.2 um), and ``clk``
and ``rst_n`` stand at 61.2 and 65.0 um, within 2 um of the south centre. The 68 pixel pins take the
west part of the north edge between the map macros' pin strips (38.5 to 71 um) and the 34 trace pins the
east part (71.4 to 84.6 um).

The map macros stand in the north corners, the north-west one mirrored so that both face the centre.
The north-east map stands 24 nm west of the core's edge, so that the first M5 track inside its pin edge
lies as far in as at the other map. The bank array keeps the 1.1 GHz grade's channels (18.74 um) and
stands across the middle of the core's width, from x 27.59 to 98.53 um, with the top of its north row
at half the core's height (94.66 um) and the south row down to 27.46 um.

First placement
---------------

Global placement ended at 50.4% and detailed placement at 57.2% of the core. With ideal clocks the worst
setup slack was -15.8 ps, against -6.3 ps for the low-power build at the same stage, and hold was met
(+10.6 ps). The misses are the lanes' own arithmetic, which the clock tree stage repairs::

    g_lane[7].u_lane.disp_y[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  839.82  855.58  -15.77 (VIOLATED)
    g_lane[7].u_lane.disp_y[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  839.19  853.11  -13.92 (VIOLATED)
    g_lane[2].u_lane.share2[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  841.72  851.33   -9.60 (VIOLATED)
    g_lane[7].u_lane.disp_y[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  851.93  861.21   -9.28 (VIOLATED)
    g_lane[2].u_lane.share2[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  833.09  834.30   -1.21 (VIOLATED)

Five endpoints failed, for -49.8 ps in all. The placement's congestion estimate
(``runs/congestion_portrait.png``, from ``make congestion-portrait``) is highest at the map select region
between the maps, where 512 cells of the maps' read multiplexers stand in a band 4.6 um tall, and along
the bank macros' pin edges. The rest of the core is moderate. The first routes of the global router
overflowed by 7,844 tracks on 5,321 gcell edges in portrait-03 (7,245 on 4,988 in portrait-01), against
53,643 tracks on 4,241 edges in the low-power build, and the router cleared them all. The final global route has no overflow, so the derivative
allows none (``ROUTE_OVERFLOW_EDGES`` = 0), where the low-power build allows one edge.

By unit, the placer put the stages where the plan's table puts them. The lanes form a row across the
die under the maps (y 109 to 143 um), the merge lies under them (75 to 113 um), the banks' pipelines
fill the channels and the band south of the array, and the retire unit stands along the south edge
(10 to 31 um). The ring unit differs from the plan. Its frame registers stand by their pins at the
south-west corner (``out_addr_q`` at y 4 to 9 um), but its FIFO, the core-side command register, the
status snapshots and the mirrors, about 800 flops, stand in the north, beside the map loader that takes
the ring's writes and the units whose status they mirror. We kept this arrangement. Those registers
talk to the core every core cycle and to the frame registers only once a ring cycle of 10 ns, whose
ports have 5 ns. At sign-off the worst path from a ring pin, ``ring_in_addr[15]`` to
``out_data_q[22]`` across the die, had 3.65 ns of setup slack at SS in scan shift, and the worst
``ring_out_*`` output 4.49 ns (portrait-03).

What changed
------------

Nothing in the floorplan or the placement changed after the first placement. The layout went on to
SIGNOFF PASS in its first whole sign-off (run portrait-01), and the two later runs changed the clock
tree stage alone (runs/closure-portrait.rst), so no second floorplan was tried.

.. table:: Derivative against the low-power build, by the flow's own reports

   ================================= ==================== ====================
   figure                            low-power build      derivative
   ================================= ==================== ====================
   die                               190.404 x 126.900 um 126.144 x 189.270 um
   starting utilization              51.23%               51.86%
   setup at placement, ideal clocks  -6.3 ps              -15.8 ps
   first global routes, overflow     53,643 tracks        7,844 tracks
   final global route, overflow      1 edge               0
   routed wire                       388,741 um           380,640 um
   ================================= ==================== ====================

The routed wire lengths are sign-off's, from signoff-10 and portrait-03.
