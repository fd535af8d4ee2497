timing-1250: the paths that limit the clock and the hold margin of the 1,250 MHz grade
=======================================================================================

We ran ``flow/report_paths.tcl`` on the grade's final layout, grade-04 (``build/grade_1250/flow/6_final.odb``,
whose DEF has the MD5 bb8d25ed4aea5ed0d7cf52cb22da6f58), at SS and at FF in the functional mode. It read
the parasitics that the sign-off command extracted from the same layout in the sign-off run that
closure-1250 records, whose SS and FF files are the same, since the kit has one set of rules. The command
is the one that ``make paths-1250`` runs, with ``-o`` so that make could not start a layout stage::

    make -o build/grade_1250/flow/6_final.odb GRADE=1250 paths \
        PATHS_SPEF=build/signoff/prm_1250/parasitics/SS.spef NUM_CORES=4

Both corners took 18 s together. The path groups are those of timing-01. We compared the reports with the
sign-off command's figures and with its timing reports and endpoint lists of every mode and corner, under
``build/signoff/prm_1250/timing``. That run ended SIGNOFF OPEN on the bench's ``reset_ring`` run alone
(bench-1250), and every timing, clock and electrical check passed.

Agreement with sign-off
-----------------------

.. table:: Worst slack, both on the sign-off command's parasitics

   ======================  =============  =============
   Figure                  Sign-off       Script
   ======================  =============  =============
   Setup at SS, func       +34.87 ps      +29.11 ps
   Hold at SS, func        +23.95 ps      +23.93 ps
   Setup at FF, func       +138.96 ps     +139.20 ps
   Hold at FF, func        +3.30 ps       +3.32 ps
   Setup at SS, shift      +3,921.05 ps   +3,921.16 ps
   Hold at SS, shift       +23.95 ps      +22.61 ps
   Setup at FF, shift      +4,468.74 ps   +4,468.61 ps
   Hold at FF, shift       +3.30 ps       +3.32 ps
   ======================  =============  =============

On release 1.0's layout timing-01 found the script within 0.11 ps of the command. On the grade's layout
the worst functional hold figures still agree within 0.03 ps, but setup at SS does not. The script reads some
register paths up to 10.9 ps lower than the command, so its five worst setup paths are not the command's.
Its worst, from ``g_lane[1].u_lane.dose5[2]`` to ``g_lane[1].u_lane.share0[10]``, reads +29.11 ps against
the command's +39.46 ps, and the worst lane stage-2 path in its list, into ``g_lane[7].u_lane.sticky_x``,
+30.27 ps against +41.16 ps.

In a session of our own, OpenROAD, which the sign-off command runs, read the final DEF with the same
Liberty files, parasitics and SDC, and gave the command's figures to 0.01 ps (+34.87 ps of setup and
+23.95 ps of hold at SS, +39.46 ps into ``share0[10]``). The router, in which the script runs as every
layout step does, puts the clocks within 0.1 ps of that, but gives other delays for some arcs of the
complex AND-OR cells. On the ``share0[10]`` path it takes 52.7 ps for an ``OA33x2`` from its A3 input,
against 46.2 ps, and 41.4 ps for an ``AO32x1`` from B1, against 37.6 ps. The two make the whole 10.3 ps.
The worst paths of timing-01 were full adders and ``AO21`` cells, which show no such difference.

The port paths differ for another reason. The script's session takes
``u_retire.g_entry[0].g_part[0].doses[36]`` as the register at the mean clock arrival, with a late arrival
of 241.70 ps at SS, and the command takes ``u_retire.out_dose_q[51]``, at 239.92 ps. Every input path
of the script therefore starts 1.8 ps later. ``trace_valid`` into ``u_trace.count[0]`` reads +33.14 ps
against +35.00 ps, and ``scan_in[5]`` into its first flop in shift +22.61 ps against +24.50 ps, which
makes the script's worst hold at SS in that mode.

The figures below are the command's. The script's are given beside them where they differ by more
than 0.5 ps.

Path groups
-----------

We sorted the command's worst path of every endpoint into the script's four groups. The macro figures,
and the worst hold path at FF, which ends at a map macro, rest on the kit's typical-only SRAM views with
a 10% derate, so they are estimates.

.. table:: Worst slack by group, sign-off command (script in brackets where it differs)

   ====================  =====================  =====================  ======================  ==========
   Group                 Setup, SS              Hold, SS               Setup, FF               Hold, FF
   ====================  =====================  =====================  ======================  ==========
   register to register  +34.87 (+29.11) ps     +23.95 ps              +352.78 (+348.05) ps    +8.75 ps
   macro read            +127.62 ps             +144.65 ps             +306.47 ps              +165.20 ps
   macro write           +55.59 ps              +66.43 ps              +360.93 ps              +3.30 ps
   port                  +35.00 (+33.14) ps     +25.96 (+24.08) ps     +138.96 ps              +10.30 ps
   ====================  =====================  =====================  ======================  ==========

Against release 1.1's layout at 0.800 ns (start-1250) every group now passes. Register paths gained about
98 ps, macro writes 89 ps and ports 42 ps. The worst macro write is still the stage-10 compare into a bank's
``raddr_in``, and the worst macro read bank 4's data into the retire unit.

Setup at SS
-----------

Depth counts the cells between the launching and the capturing register, and the Vt column counts those
cells. The largest cell delay is in each case the launching flop's clock to QN, except on the port path.

.. table:: Five worst setup paths at SS, sign-off command

   ====  =========  ================================  ================================  =====  ======================  ====================
   Path  Slack      Start                             End                               Depth  Largest cell delay      Vt of the cells
   ====  =========  ================================  ================================  =====  ======================  ====================
   1     +34.87 ps  ``g_lane[1].u_lane.dose5[2]``     ``g_lane[1].u_lane.share3[11]``   20     72.8 ps, LVT flop       13 SLVT, 7 LVT
   2     +35.00 ps  ``trace_valid``                   ``u_trace.count[0]``              6      30.7 ps, ``HB1xp67``    3 SLVT, 1 LVT, 2 RVT
   3     +37.25 ps  ``g_lane[0].u_lane.dose5[3]``     ``g_lane[0].u_lane.share0[11]``   22     57.9 ps, SLVT flop      16 SLVT, 6 LVT
   4     +37.45 ps  ``g_lane[4].u_lane.dx4[2]``       ``g_lane[4].u_lane.w0[7]``        14     101.9 ps, LVT flop      5 SLVT, 8 LVT, 1 RVT
   5     +37.68 ps  ``g_lane[1].u_lane.dose5[3]``     ``g_lane[1].u_lane.share3[10]``   20     65.1 ps, SLVT flop      11 SLVT, 9 LVT
   ====  =========  ================================  ================================  =====  ======================  ====================

Paths 1, 3 and 5 are the products of lane stage 5, from a dose register through the multiplication
into a share register, and path 4 is a weight of stage 4. Their LVT cells are mostly full adders
(``FAx1``), six on paths 1, 4 and 5 and three on path 3, with ``OA331``, ``AO32``, ``AO21``, ``MAJ``,
``OR3`` and ``XOR2`` cells. Path 2 is the ``trace_valid`` input into the trace unit's sample count, and
its two RVT cells are hold delay cells that take 60.2 ps of it. That endpoint holds +31.1 ps at FF.
The script's own five worst are ``share0[10]`` and ``share0[11]`` of lane 1, ``sticky_x`` of lane 7,
``share0[11]`` of lane 0 and ``u_trace.count[0]``, for the reasons above.

Path 1 takes 679.7 ps from the launching clock pin to the D pin. Beyond its logic, the clock costs it
most, now inside the lane (the command's report, times in ns)::

     6   13.7487    0.0212    0.0309    0.1572 ^ clkbuf_leaf_17_clk/Y (BUFx12f_ASAP7_75t_L)
     1    2.1732    0.0153    0.0319    0.1891 ^ clkbuf_leaf_43_clk/Y (BUFx4_ASAP7_75t_L)
     2    2.7021    0.0204    0.0235    0.2126 ^ g_lane[1].u_lane.u_cg5.u_icg/GCLK (ICGx2_ASAP7_75t_L)
    27   14.9733    0.0315    0.0384    0.2510 ^ clkbuf_leaf_1__012283_/Y (BUFx8_ASAP7_75t_L)
                    0.0316    0.0011    0.2521 ^ g_lane[1].u_lane.dose5[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     3    2.0706    0.0377    0.0728    0.3250 v g_lane[1].u_lane.dose5[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0186    0.0000    0.9318 ^ g_lane[1].u_lane.share3[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     6   10.2466    0.0174    0.0254    0.9346 ^ clkbuf_leaf_17_clk/Y (BUFx12f_ASAP7_75t_L)
     4    5.0553    0.0348    0.0289    0.9634 ^ g_lane[1].u_lane.u_cg6.u_icg/GCLK (ICGx2_ASAP7_75t_L)
    12    6.3875    0.0279    0.0392    1.0026 ^ clkbuf_leaf_0__012274_/Y (BUFx4_ASAP7_75t_L)
                    0.0279    0.0004    1.0030 ^ g_lane[1].u_lane.share3[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0270    0.9760   clock uncertainty
                              0.0226    0.9986   clock reconvergence pessimism
                             -0.0320    0.9666   library setup time
                                        0.0349   slack (MET)

Both clock gates hang from the leaf buffer ``clkbuf_leaf_17_clk``, but the gate of the dose registers
sits one buffer deeper, behind a ``BUFx4`` that drives it alone, and the ``BUFx8`` after it drives 27
clock pins. The launch clock arrives at 252.1 ps and the capture clock at 203.0 ps, 49.1 ps apart, of
which the common part of the tree gives back 22.6 ps, so 26.5 ps stand against the path. At one derate,
in the command's clock arrivals at the registers (the midpoint of early and late), lane 1's eight dose
registers average 232.3 ps and its 48 share registers 217.5 ps, a launch 14.8 ps late. In the other
seven lanes the dose registers are clocked between 11.5 ps before and 3.9 ps after their share
registers, and their worst product paths have +37.25 ps (lane 0) and more.

The broadcast registers
-----------------------

The worst lane stage-2 path runs from ``u_trace.bc_delta_x[0]`` to ``g_lane[7].u_lane.disp_x[8]``, with
+40.37 ps. The two clocks now arrive closer together than in timing-01.

.. table:: Clocks on the worst lane stage-2 path at SS

   ===================================  ============================  ==============================
   Figure                               timing-01, release 1.0        grade-04
   ===================================  ============================  ==============================
   launch, ``u_trace.bc_delta_x[0]``    244.8 ps                      250.5 ps
   capture, lane 7 register             206.7 ps (``disp_x[9]``)      217.6 ps (``disp_x[8]``)
   apart                                38.1 ps                       32.9 ps
   given back by the common part        20.9 ps                       23.0 ps
   left against the path                17.3 ps                       9.8 ps
   ===================================  ============================  ==============================

The trace unit's row gate now hangs from the same leaf buffer (``clkbuf_leaf_16_clk``) as the gate
``g_lane[7].u_lane.u_cg3`` of the capturing registers, and two buffers follow each gate. At one derate
the capturing register is the later one, at 236.3 ps against 232.0 ps. Over all of them the 88 broadcast
registers average 233.7 ps and the 192 lane stage-2 registers 232.6 ps, while the mean of the 10,604 core
registers is 222.44 ps. The broadcast registers are therefore no longer launched late. What stands
against these paths is the 5% derate on the two branches below the shared buffer, about 14 ps, less the
4.3 ps by which the capture clock is later. No step of the grade's flow aims at these registers, and the
tree builder placed them so with the grade's skew bound of 40 ps and its ``BUFx24`` root.

What limits 0.800 ns
--------------------

Within 20 ps of the worst setup slack at SS, that is below +54.87 ps, the command lists 104 endpoints.

.. table:: Setup endpoints at SS within 20 ps of the worst, by kind

   ========================================  ========================================  =========  =========
   Endpoints                                 Start of their worst paths                Endpoints  Worst
   ========================================  ========================================  =========  =========
   lane stage 5, ``share0`` to ``share3``    ``dose5`` (35), ``w0`` to ``w3`` (14)     49         +34.87 ps
   trace count and entry gate enables        ``trace_valid``                           7          +35.00 ps
   lane stage 4, ``w0``                      ``dx4``, ``dy4``                          4          +37.45 ps
   lane stage 2, ``disp_*`` and ``sticky``   broadcast ``u_trace.bc_*``                27         +40.37 ps
   merge point sums ``g_sum9``               ``u_merge.s8_pass``                       3          +45.09 ps
   chip enable ``ce_in`` of map 1            ``pix_valid``                             1          +45.99 ps
   trace entries                             ``trace_x``, ``trace_y``                  10         +48.64 ps
   merge overhang counter ``ovh_drop_n``     ``u_merge.s9_c12``                        2          +51.72 ps
   ``u_trace.bc_delta_x[15]``                ``u_trace.read_ptr``                      1          +54.00 ps
   ========================================  ========================================  =========  =========

The stage-5 products come from all eight lanes and the stage-2 paths from lanes 1 to 7. Within 6 ps of
the worst lie the products of lanes 0, 1, 3 and 4, a weight of lane 4, the broadcast adds into lane 7
and the ``trace_valid`` input, so the clock is limited by the lane arithmetic as a whole, with one port
path beside it. The register paths are 14 to 22 cells of full adders, majority gates and AND-OR cells, and their
wires add less than 2 ps on each of the script's five worst, so the cells set them and moving cells gives
little.

Three means are left that need no RTL change, none of them measured. Lane 1's stage-5 dose registers
could be clocked with their share registers, which would give its worst path up to about 15 ps, but the
``trace_valid`` input stands 0.1 ps above it and the paths of lanes 0 and 4 stand 2.4 to 2.6 ps above
it. Threshold voltage is not used up: 9.9% of the cells are SLVT against 35%, and 31 of the 82 cells on
the five worst paths are LVT, most of them full adders, which the kit also has in SLVT. The launching
registers are x1 scan flops, which take 58 to 102 ps from clock to QN and stay x1, because the scan
flops are on the layout stages' don't-use list. A larger step needs the pipeline split that timing-01
describes.

Hold at FF
----------

In both modes the hold margin at FF is set by one functional path into the write data of map 0, with
+3.30 ps, since the shift mode also times the functional paths. The scan hops follow, a flop's QN wired
to the next flop's SI, and in shift the scan input ``scan_in[5]`` into its first flop.

.. table:: Five worst hold paths at FF, sign-off command

   ====  ========  ==========================================  ================================================
   Path  Slack     Start                                       End
   ====  ========  ==========================================  ================================================
   1     +3.30 ps  ``u_map.g_part[7].value[3]``                ``u_map.u_map0.u_macro/wd_in[227]``
   2     +8.75 ps  ``u_stall.inc_clamp_y[0]``                  ``g_lane[4].u_lane.share1[7]``, SI
   3     +9.18 ps  ``g_bank[5].u_bank.s12_old[1]``             ``g_bank[5].u_bank.read_capture[43]``, SI
   4     +9.56 ps  ``g_bank[5].u_bank.s12_old[51]``            ``g_bank[1].u_bank.s12_upd[17]``, SI
   5     +9.80 ps  ``g_bank[5].u_bank.s12_old[18]``            ``g_bank[5].u_bank.read_capture[18]``, SI
   ====  ========  ==========================================  ================================================

The shift mode has the same paths and adds ``scan_in[5]`` into ``u_stall.conflict_count[16]`` at +9.07 ps
as its third. The worst hold paths into other functional pins are the trace inputs, ``trace_x[10]`` into
``u_trace.g_entry[2].sample[26]`` at +10.30 ps and ``trace_y[15]`` into ``u_trace.g_entry[0].sample[15]``
at +10.44 ps. Release 1.1 held +9.37 ps at FF (signoff-07), set by scan hops as in timing-01.

Path 1 has no hold delay cell. The flop drives the macro pin through one ``INVx3``, which also drives a
second pin, and the map's clock pin sits on a deeper branch of the tree than the flop's::

                    0.0122    0.0004    0.1285 ^ u_map.g_part[7].value[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     2    2.5373    0.0243    0.0419    0.1704 ^ u_map.g_part[7].value[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     2   20.0716    0.0436    0.0178    0.1882 v _051851_/Y (INVx3_ASAP7_75t_R)
                    0.0452    0.0136    0.2018 v u_map.u_map0.u_macro/wd_in[227] (fakeram7_64x256)
     1    2.8213    0.0090    0.0229    0.1287 ^ clkbuf_6_0__f_clk/Y (BUFx4_ASAP7_75t_L)
     1   25.4071    0.0184    0.0152    0.1439 ^ clkbuf_leaf_103_clk/Y (BUFx12f_ASAP7_75t_L)
                    0.0158    0.0039    0.1477 ^ u_map.u_map0.u_macro/clk (fakeram7_64x256)
                              0.0080    0.1557   clock uncertainty
                             -0.0072    0.1485   clock reconvergence pessimism
                              0.0500    0.1985   library hold time
                                        0.0033   slack (MET)

The macro's clock arrives 19.2 ps after the flop's, and its view asks 50 ps of hold. The flow repairs
hold with a margin of 10 ps on the global route's estimates. After the final global route this endpoint
was not among the 20 worst of its clock, the last of which had +11.19 ps. It lost at least 7.9 ps in
detailed routing and extraction, and the flow's own extraction gives it +4.57 ps.

Threshold voltage
-----------------

The project's netlist check counted the cells by threshold voltage. It counts the spare cells that are
in use and leaves out the unused ones, the macros and the physical cells. Release 1.1's layout is release
1.0's, so its synthesized netlist is release 1.0's.

.. table:: Cells by threshold voltage

   ===========================  ======  ======  ======  =============
   Netlist                      Cells   LVT     RVT     SLVT
   ===========================  ======  ======  ======  =============
   release 1.1, synthesized     45,614  5,511   37,115  2,988 (6.6%)
   release 1.1, final           53,460  8,428   41,218  3,814 (7.1%)
   grade, synthesized           44,747  7,355   34,722  2,670 (6.0%)
   grade, final                 52,904  10,106  37,557  5,241 (9.9%)
   ===========================  ======  ======  ======  =============

We compared the synthesized and final netlists by instance name, in a script of our own, to see what the
layout stages spent. Spare cells are left out. A resized cell took another drive strength or function,
whatever its flavour.

.. table:: What the layout stages changed from the synthesized netlist

   ======================================  ===========  ===========
   Change                                  release 1.1  grade
   ======================================  ===========  ===========
   cells added                             8,095        8,752
   of them hold delay cells                4,305        4,537
   of them clock tree buffers              1,258        1,188
   of them other buffers and inverters     1,906        1,870
   of them logic cells                     101          631
   of them tie cells                       525          526
   synthesized cells removed               252          595
   synthesized cells resized               12,013       12,240
   synthesized cells moved to SLVT         1,626        2,645
   synthesized cells moved from SLVT       1,163        621
   cell area at sign-off                   8,352.4 um2  8,379.2 um2
   ======================================  ===========  ===========

The grade's repair spent its work on threshold voltage. It moved 2,645 synthesized cells to SLVT and
took 621 off it, where release 1.0's layout moved 1,626 and took off 1,163, so SLVT rose from 6.0% to
9.9% of the cells against 6.6% to 7.1%. It added about as many cells as release 1.0's layout did, most
of them hold delay cells, and ends 26.7 um2 (0.3%) over release 1.1's cell area. SLVT stays far under
35%.

Not run
-------

The make target reports the functional mode only. The script takes the shift constraints through
``SDC_FILE``, and we ran it so in the router directly, with its reports in a scratch folder, because
through make that variable also enters the inputs of synthesis and of every layout stage. Its report then
still calls the mode functional. The TT corner was not reported by the script. The command gives +104.46 ps
of setup and +16.01 ps of hold at TT in the functional mode, and +14.61 ps of hold in shift.

The OpenROAD sessions, the listing of endpoints by kind, the clock arrivals by register group and the
comparison of netlists by instance name were our own sessions on the command's reports and the build's
files, and are not part of the project. We did not find why the router and OpenROAD give the complex
AND-OR cells different delays, and the script was not changed, so ``make paths-1250`` stays up to 10.9 ps
pessimistic on this layout's register paths at SS. No change was tried on the layout: no useful skew for
lane 1's stage 5, no further SLVT swap, no stronger flops and no hold repair of map 0's write data.
