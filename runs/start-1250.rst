start-1250: release 1.1's layout at 0.800 ns, the starting point of the 1,250 MHz grade
=========================================================================================

Before any work on the 1,250 MHz grade we timed release 1.1's final layout, unchanged, with the grade's
functional constraints (``constraints/prm_1250_func.sdc``, ``clk`` at 800 ps) and, for comparison, with
release 1.1's own (909 ps). ``flow/report_paths.tcl`` ran the way ``make paths`` runs it, once for each
period and corner, on a link to ``build/eco/flow/6_final.odb`` in a folder of its own, with the parasitics
that the sign-off command extracted from this layout in a release build of release 1.1 (its SS and FF
files are the same, since the kit has one set of rules)::

    make RESULTS_DIR=build/h-start REPORTS_DIR=build/h-start/reports-800 LOG_DIR=build/h-start/logs-800 \
        SDC_FILE=constraints/prm_1250_func.sdc PATHS_SPEF=.../signoff/prm_eco1/parasitics/SS.spef NUM_CORES=4 \
        -o build/h-start/6_final.odb build/h-start/reports-800/paths_SS.rpt

Each of the four sessions took 8 to 9 s. The count of failing endpoints and the details of the worst
path of each kind below come from short sessions of our own in the same folder, which ran the same script
first and then listed every endpoint with negative setup slack by group (8 s each). They are not part of
the project. The clock arrivals come from the new check ``tests/checks/clock_arrival.sh``. The final DEF
of this build and that of the release build have the same MD5, a82284b5511db1d158167e51ff51ae65.

Path groups
-----------

The groups are those of timing-01. Every setup slack moved by exactly the 109 ps between the two periods,
and hold did not move at all. The plan's starting table took release 1.0's record and subtracted 109 ps,
and release 1.1's layout gives the same figures. Only the port figures differ from release 1.0's, by
0.07 ps or less.

.. table:: Worst slack by group, release 1.1's layout with the sign-off command's parasitics

   ====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
   Group                 Setup, SS   Setup, SS   Plan's      Hold, SS    Setup, FF   Setup, FF   Hold, FF
                         909 ps      800 ps      estimate                909 ps      800 ps
   ====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
   register to register  +46.01 ps   -62.99 ps   -63 ps      +30.70 ps   +411.95 ps  +302.95 ps  +9.42 ps
   macro read            +184.98 ps  +75.98 ps   +76 ps      +144.03 ps  +413.45 ps  +304.45 ps  +167.03 ps
   macro write           +75.69 ps   -33.31 ps   -33 ps      +102.54 ps  +439.28 ps  +330.28 ps  +20.15 ps
   port                  +101.93 ps  -7.07 ps    -7 ps       +33.38 ps   +235.47 ps  +126.47 ps  +11.59 ps
   ====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

At 0.800 ns and SS, 300 endpoints fail and the total negative slack is -7,974.0 ps. Nothing fails at FF.
The macro figures and the port path, which ends at a map macro, rest on the kit's typical-only SRAM views
with a 10% derate, so they are estimates.

.. table:: Failing setup endpoints at 0.800 ns, SS

   ====================  =========  ============
   Group                 Endpoints  TNS
   ====================  =========  ============
   register to register  285        -7,818.9 ps
   macro write           9          -129.0 ps
   port                  6          -26.1 ps
   macro read            0          0
   ====================  =========  ============

Register to register
--------------------

The 285 failing register endpoints belong to nine kinds of path. The first five fail by 37 to 63 ps and
hold 267 of the endpoints. Each runs through 14 to 25 cells, most of them full adders, and takes 748 to
782 ps from the launching clock pin to the D pin, while the period less the uncertainty and the setup time
leaves about 736 ps.

.. table:: Failing register endpoints by kind, worst path of each

   =======================================  ===============================  =========  =========  =====  ======================
   Endpoints                                Start of the worst path          Endpoints  Worst      Depth  Vt of its cells
   =======================================  ===============================  =========  =========  =====  ======================
   lane stage 2, ``disp_*`` and ``sticky``  broadcast ``u_trace.bc_*``       87         -62.99 ps  25     12 LVT, 13 SLVT
   merge point sums ``g_sum9``              ``u_merge.s8_pass``              44         -54.20 ps  21     10 LVT, 1 RVT, 10 SLVT
   merge updates ``g_req10.upd``            ``g_sum9``                       32         -51.34 ps  22     14 LVT, 8 SLVT
   lane products ``share0`` to ``share3``   weights ``w0`` to ``w3``         88         -49.57 ps  19     10 LVT, 3 RVT, 6 SLVT
   lane weights ``w0`` to ``w2``            ``dx4``, ``dy4``                 16         -37.32 ps  14     10 LVT, 1 RVT, 3 SLVT
   merge overhang counter ``ovh_drop_n``    ``u_merge.s9_c12``               2          -34.82 ps  17     9 LVT, 4 RVT, 4 SLVT
   status counters of ``u_stall``           the counters themselves          8          -32.80 ps  24     10 LVT, 14 SLVT
   bank stage 13 ``s13_word``               ``s12_addr``                     6          -8.64 ps   19     5 LVT, 4 RVT, 10 SLVT
   clock gate enables                       ``u_merge.g_req10.addr``,        2          -7.29 ps
                                            ``g_sum9``
   =======================================  ===============================  =========  =========  =====  ======================

The worst path is timing-01's, from ``u_trace.bc_delta_x[0]`` to ``g_lane[7].u_lane.disp_x[9]``, a chain
of 8 full adders, 3 majority gates and AO21 carry cells. Its launching register sits behind the trace
unit's row gate and two more tree levels, and its clock arrives 38.1 ps after the capturing register's,
of which the common part of the tree gives back 20.9 ps::

                 18.57    0.94  150.66 ^ u_trace.u_cg_row.u_icg/CLK (ICGx2_ASAP7_75t_L)
                 27.14    0.53  244.79 ^ u_trace.bc_delta_x[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     4    3.18   40.45   62.09  306.88 v u_trace.bc_delta_x[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
                 19.68    0.04 1026.84 ^ g_lane[7].u_lane.disp_x[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                 17.82    0.13 1006.67 ^ g_lane[7].u_lane.disp_x[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        -27.00  979.67   clock uncertainty
                         20.86 1000.53   clock reconvergence pessimism
                        -36.68  963.85   library setup time
                                -62.99   slack (VIOLATED)

The plan puts threshold voltage first because it takes most cells on the worst path to be RVT. They
are not: this path is already half SLVT and half LVT, with no RVT cell, and 76 to 100% of the cells on
the other failing paths are LVT or SLVT. An SLVT swap of the LVT cells is still open, and SLVT stands at
7.1% of the cells against 35%, but it cannot close 63 ps on this path alone. The late launch clock of
the broadcast registers (17 ps net against the path) and the adder chains of lane stages 2, 4 and 5 and
of the merge's point sums and updates are the limits. The merge paths, which timing-01 did not name, lie
within 9 to 12 ps of the worst path.

Macro write and port
--------------------

The nine macro write failures are bank read addresses (``raddr_in``) of banks 1, 2, 4, 5 and 6, from the
merge's request address registers through the 14 cells of the stage-10 compare. On the worst path,
into bank 6, the x1 scan flop takes 109.0 ps from clock to QN with seven loads, and a hold delay cell
(``HB1xp67``) in front of the macro pin takes another 100.5 ps.

The six port failures all start at ``pix_valid``: map 0's read enable (-7.07 ps), the four replicas of
the stall register ``u_stall.hold`` (-4.30 to -4.34 ps) and the map select ``u_map.serve_q`` (-1.77 ps).
All of them pass the delay cell ``hold4477`` (``HB3xp67``) behind the input buffer, which takes 70 to
81 ps at SS. At FF the worst hold path from ``pix_valid`` has +44.8 ps (into map 1), of which that cell
gives 32.5 ps. The four stall registers are the source of the stall net, which must close without a
timing exception.

Hold
----

Hold does not depend on the period. At FF the worst register path is the scan hop that timing-01
describes (+9.42 ps), and the worst functional pins are the ring inputs at +11.59 ps.

Clock arrival (reference for review G2)
---------------------------------------

``tests/checks/clock_arrival.sh`` measured release 1.1's layout against itself, with the 909 ps
constraints on one side and the 800 ps ones on the other, at SS and FF, one ``openroad`` session a corner.
The registers and their arrivals are those of the sign-off command's SDC helper: every rising-edge
register of ``clk`` but macros and clock gates, each at the midpoint of its early and late arrival. The
reference register is the one that ``at_mean_arrival clk`` chooses.

.. table:: Mean clock arrival of ``clk`` at the core registers, release 1.1

   ======  =========  =========  =========  =========  =======  =================================================  =========
   Corner  Registers  Mean       Earliest   Latest     Std dev  Reference register (clock pin)                     Offset
   ======  =========  =========  =========  =========  =======  =================================================  =========
   SS      10,604     222.45 ps  206.76 ps  241.23 ps  7.30 ps  ``u_merge.g_sum9[4].g_even.sum_a[2]$_DFF_P_/CLK``  +0.001 ps
   FF      10,604     131.22 ps  120.77 ps  144.90 ps  4.64 ps  ``u_merge.s8_a1[3][1]$_DFF_P_/CLK``                -0.001 ps
   ======  =========  =========  =========  =========  =======  =================================================  =========

Both periods gave the same figures, since the period does not enter the arrival, and both sides passed.
The reference register is within 0.001 ps of the mean at both corners, so the limit of 1 ps holds on
release 1.1's own layout. The flow's own extraction (``build/eco/flow/6_final.spef``) gives a mean 1.26 ps
lower at SS (221.18 ps) and 0.90 ps lower at FF (130.32 ps), a quarter of the 5 ps window, so both
grades must be measured with parasitics of the same kind.

The check was then run on an altered copy of the DEF, whose clock root ``clkbuf_0_clk`` was swapped from
``BUFx16f_ASAP7_75t_L`` to ``BUFx4_ASAP7_75t_L`` (``tests/checks/clock_arrival_bad.sh``). It failed on the
mean at both corners, and on nothing else::

    FAIL mean: SS mean 254.15 ps against 222.45 ps, +31.70 ps apart, at most 5
    FAIL mean: FF mean 144.21 ps against 131.22 ps, +12.99 ps apart, at most 5

Given a SPEF without the ``clk`` port net, an SDC whose ``clk`` reaches no register, or a missing input,
the check failed with the cause named. A check of both corners took 592 s with four threads (two
sessions of two threads for each corner), and the run on the bad input 573 s.

Not run
-------

The scan shift mode and the TT corner were not timed, and the sign-off command was not run on the
layout with the grade's constraints. No change was tried on the layout. The flow's extraction was used
only for the comparison of the clock arrival above.
