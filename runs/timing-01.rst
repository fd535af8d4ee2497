timing-01: the paths that limit the clock and the hold margin
=============================================================

The run records so far give the worst slack of each corner but not the paths behind it. ``make
paths`` now runs ``flow/report_paths.tcl`` on the final database at SS and at FF, one corner a
session, with the functional SDC and the final stage's parasitics. It sorts every path into one
of four groups and writes the worst paths of each check, with their logic depth and their largest
cell and wire delay, to ``paths_SS.rpt`` and ``paths_FF.rpt`` in the build's reports folder. We wrote and
checked the script on the layout of commit 3be7b93 (the figures of signoff-04), and then ran it on
the layout with spare cells that signoff-05 signed off at commit 21b2d71, with the sign-off
command's own parasitics (``make paths PATHS_SPEF=build/signoff/prm/parasitics/SS.spef``). Each corner
took about 6 s.

The groups are made by start and end point, so that no path falls into two of them.

====================  ===========================================================================
Group                 Paths
====================  ===========================================================================
register to register  from a register's clock pin to a register, a clock gate or a crossing bound
macro read            from an SRAM's clock pin, wherever they end
macro write           from a register's clock pin into an SRAM's input pins
port                  from an input port wherever they end, and from a register to an output port
====================  ===========================================================================

The script stops if a driver with loads has no parasitics, which means that the SPEF belongs to
another layout. Given a copy of the final SPEF cut off after its first 1,000 nets, it stopped
as it should (folder shortened)::

    Error: report_paths.tcl, 40 56167 drivers with loads have no parasitics in .../bad/partial.spef, such as clk out_ready {pix_dose[0]} {pix_dose[10]} {pix_dose[11]}

Agreement with sign-off
-----------------------

The first version of the script read the SDC before the parasitics, as the hand-off script does.
The SDC takes the port delays from a register pin that stands for the mean clock arrival, and it
chooses that pin when it is read. Without parasitics it chose one 7.5 ps later at FF than the
sign-off command did, first in the sign-off report and then in ours::

                    0.0134    0.0006    0.1450 ^ g_lane[2].u_lane.share3[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.5000    0.6450 ^ input external delay

                  7.60    0.87  152.51 ^ g_bank[1].u_bank.read_capture[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        500.00  652.51 ^ input external delay

Every port path moved by that much, and the worst setup slack at FF, a ``trace_valid`` path, read
+222.2 ps against sign-off's +231.7 ps. The script now reads the parasitics first, then the SDC,
and the parasitics once more, because the output loads that the SDC sets are timed wrongly until
then.

The register paths at SS still differ by 5.3 ps. The derates (5% on cells and nets, 10% on the
SRAMs) and the uncertainty (27 ps for setup, 8 ps for hold) come from the SDC in both, and the
path reports show them. The difference is in the parasitics. The final stage extracts with the
router's own extraction and sign-off extracts afresh with OpenROAD's, both from the kit's one
rules file. Over the 57,319 nets ours gives 69.6 pF of wire capacitance and sign-off's 63.9 pF,
8.9% more (the median is 7.9% on nets over 2 fF). The net that fans out to 25 pins in the worst
path has a load of 17.25 fF against 16.68 fF. Given sign-off's SPEF (``make paths PATHS_SPEF=...``), the
script agrees with the sign-off command to 0.11 ps.

===========  ==========  =============  ===========  ===============
Figure       Sign-off    First version  Flow's SPEF  Sign-off's SPEF
===========  ==========  =============  ===========  ===============
Setup at SS  +36.23 ps   +30.96 ps      +30.96 ps    +36.22 ps
Hold at SS   +27.04 ps   +28.02 ps      +28.02 ps    +27.04 ps
Setup at FF  +231.68 ps  +222.18 ps     +229.66 ps   +231.57 ps
Hold at FF   +8.50 ps    +9.34 ps       +9.34 ps     +8.52 ps
===========  ==========  =============  ===========  ===============

The script keeps the flow's extraction by default, which makes it 5.3 ps pessimistic for setup at
SS and 0.8 ps optimistic for hold at FF. The figures below come from the signoff-05 layout with the
sign-off command's SPEF, on which the script reads +46.01 ps of setup at SS against the command's
+46.25 ps, and +9.42 ps of hold at FF against +9.37 ps.

Path groups
-----------

====================  ==========  ==========  ==========  ==========
Group                 Setup, SS   Hold, SS    Setup, FF   Hold, FF
====================  ==========  ==========  ==========  ==========
register to register  +46.01 ps   +30.70 ps   +411.95 ps  +9.42 ps
macro read            +184.98 ps  +144.03 ps  +413.45 ps  +167.03 ps
macro write           +75.69 ps   +102.54 ps  +439.28 ps  +20.15 ps
port                  +101.86 ps  +33.40 ps   +235.47 ps  +11.58 ps
====================  ==========  ==========  ==========  ==========

The macro figures, and the worst port path, which ends at a map macro, rest on the kit's
typical-only SRAM views with a 10% derate, so they are estimates.

Setup at SS
-----------

The five worst setup paths are all register to register. They run from the trace unit's broadcast
registers (the row's base displacement and its step across the row) into stage 2 of a lane, where
each lane adds the interpolated stage error to its beam's offset and checks the clamp. Depth counts
the cells between the two registers.

====  =========  ===============================  ===================================  =====  =====================  ==================
Path  Slack      Start                            End                                  Depth  Largest cell delay     Largest wire delay
====  =========  ===============================  ===================================  =====  =====================  ==================
1     +46.01 ps  ``u_trace.bc_delta_x[0]``        ``g_lane[7].u_lane.disp_x[9]``       25     62.1 ps, flop to QN    0.2 ps
2     +48.09 ps  ``u_trace.bc_delta_x[0]``        ``g_lane[7].u_lane.sticky_x``        25     62.1 ps, flop to QN    0.2 ps
3     +48.39 ps  ``u_trace.bc_base_x[4]``         ``g_lane[7].u_lane.disp_x[10]``      26     60.6 ps, flop to QN    0.4 ps
4     +50.31 ps  ``u_trace.bc_delta_y[2]``        ``g_lane[3].u_lane.sticky_y``        22     88.9 ps, flop to QN    1.6 ps
5     +51.12 ps  ``u_trace.bc_delta_x[2]``        ``g_lane[3].u_lane.sticky_x``        27     61.2 ps, flop to QN    0.5 ps
====  =========  ===============================  ===================================  =====  =====================  ==================

Path 1 is a chain of full adders and AO21 carry cells, 25 deep, whose wires add almost nothing. What
costs most is the clock. The launching register sits behind the trace unit's row gate and a second
tree level, so its clock arrives at 244.8 ps, while the capturing lane register's arrives at 206.7 ps.
That is 38 ps against the path, of which the common part of the tree gives back 20.9 ps::

                 18.57    0.94  150.66 ^ u_trace.u_cg_row.u_icg/CLK (ICGx2_ASAP7_75t_L)
                 27.14    0.53  244.79 ^ u_trace.bc_delta_x[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     4    3.18   40.45   62.09  306.88 v u_trace.bc_delta_x[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    12    7.82   48.52   30.41  337.50 ^ _074627_/Y (INVx2_ASAP7_75t_SL)
                 19.68    0.04 1026.84 ^ g_lane[7].u_lane.disp_x[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                 17.82    0.13 1115.67 ^ g_lane[7].u_lane.disp_x[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        -27.00 1088.67   clock uncertainty
                         20.86 1109.53   clock reconvergence pessimism
                        -36.68 1072.85   library setup time
                                 46.01   slack (MET)

On the layout without spare cells (commit 3be7b93) the five worst paths were instead in stage 5 of the
lanes, from the dose and weight registers through the products to the share registers, at +31.0 to
+38.2 ps with the flow's SPEF. On the signoff-05 layout the worst stage-5 path, from
``g_lane[1].u_lane.w2[2]`` to ``share2[11]``, has +59.4 ps, so the two stages lie within about 15 ps of
each other and the placement decides which one leads.

The worst port path runs from ``pix_valid`` to the read enable of map 0 through six cells, with
+101.9 ps, and most of its delay is in hold delay cells in front of the SRAM pin. The worst macro write
path goes from a merge address register through the 14 cells of the stage-10 compare into
``raddr_in`` of bank 6 with +75.7 ps. The worst macro read path, from bank 2 into the retire unit,
has +185.0 ps.

Hold at FF
----------

The five worst hold paths are scan hops, in which a flop's QN is wired straight to the SI pin of
the next flop in the chain. The library checks SI in the functional mode too. All five are register
to register and have no cell between the flops.

====  =========  ==============================================  ======================================
Path  Slack      Start                                           End (SI pin)
====  =========  ==============================================  ======================================
1     +9.42 ps   ``g_bank[5].u_bank.s12_old[48]``                ``g_bank[1].u_bank.s12_upd[9]``
2     +9.47 ps   ``g_bank[7].u_bank.s12_addr[2]``                ``g_bank[7].u_bank.s11_addr[4]``
3     +9.76 ps   ``u_retire.g_entry[7].g_part[1].doses[23]``     ``u_retire.out_dose_q[69]``
4     +10.01 ps  ``g_bank[5].u_bank.read_capture[48]``           ``g_bank[1].u_bank.s12_upd[5]``
5     +10.14 ps  ``g_bank[5].u_bank.s12_upd[43]``                ``g_bank[5].u_bank.s13_word[46]``
====  =========  ==============================================  ======================================

In path 1 the two flops hang behind the stage-12 gates of two banks, and the capture clock arrives
22.7 ps after the launch clock (139.7 ps against 117.1 ps)::

                 12.31    0.70  117.05 ^ g_bank[5].u_bank.s12_old[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     2    2.19   21.98   39.82  156.88 v g_bank[5].u_bank.s12_old[48]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                 19.64    1.62  139.70 ^ g_bank[1].u_bank.s12_upd[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          8.00  147.70   clock uncertainty
                         -6.44  141.25   clock reconvergence pessimism
                          6.60  147.85   library hold time
                                  9.42   slack (MET)

The worst hold paths into functional pins have +11.6 to +12.7 ps. Four of them run from the ring
input ``ring_in_addr[0]`` through its port buffer into the ring FIFO's entries, and one from a retire
entry into the output register.

What limits 0.909 ns
--------------------

The clock is limited by two groups of register paths in the lanes, which lie within about 15 ps of
each other: the broadcast of the interpolated stage error into stage 2 and the products of stage 5. Both
are 20 to 27 cells deep, mostly full adders, and their wires add less than 3 ps, so moving cells
gives little. Two things stand out. On the broadcast paths the launching registers are clocked about
38 ps after the lane registers, because they sit behind the trace unit's row gate at the end of a
deeper branch of the tree. On the product paths the launching dose and weight registers are x1 scan
flops with four to ten loads, which take 80 to 135 ps from clock to QN, and the repair steps cannot
resize them, because the scan flops are on the layout stages' don't-use list.

For a faster clock we would first balance the trace unit's broadcast registers against the lanes
(a clock tree change, with useful skew of 20 to 30 ps for those registers) and allow stronger scan
flops or a buffer on the stage-5 dose and weight bits. Neither needs an RTL change, and neither gain
was measured. A Vt swap of the adder chains comes next, since SLVT stands at 9.2% of the placed cells
against the specification's limit of 35%. A larger step needs the pipeline split. The final
carry-propagate addition of the products can move into stage 6, and the clamp check of stage 2 into
stage 3, both RTL changes that keep the pixel-to-bank latency at 13 cycles only if another stage
gives up a register.

Once the register paths are fixed, the port path from ``pix_valid`` to the map read enable fails
at about 102 ps less period, and the bank address into ``raddr_in`` at about 76 ps less. Both carry
hold delay cells in front of the SRAM pins, and the 410 ps input delay does not shrink with the
period, so the map read and the stage-10 compare would need changes of their own before the clock
could rise by more. The macro read paths are not a limit.

Hold does not depend on the period. At FF it is set by scan hops between flops behind different
clock gates. The flow repairs hold to 10 ps on its estimates, and these hops ended at +9.4 ps on the
extracted wires.

Not run
-------

The script covers the functional mode only, at SS and FF. The scan shift mode and the TT corner
were not reported. Balancing the broadcast registers, stronger stage-5 flops, a Vt swap and the
pipeline split were not tried in a layout.
