power-02: standard-cell power of the low-power build, four layouts
===================================================================

The low-power build must spend at most 10.38 mW in standard cells over the workload, against
release 1.1's 12.21 mW (run power-01). We built four full layouts of it, each through routing,
power recovery and the final stage, and measured each with the sign-off command's power check
alone (``signoff run signoff/prm_lp.toml --only power``, on the whole ``test=workload`` run in
``func`` at TT). The budgets come from ``tests/power/budget.py`` on each run's per-instance report.
The fourth layout's settings are the ones committed, and the release run signoff-10 rebuilt it
from a fresh clone.

.. table:: Sign-off figures in mW (switching includes the 0.28 mW of the nets that the macros drive)

   ============ ======== ======== ========= ===== ========== =============
   layout       cells    internal switching clock sequential combinational
   ============ ======== ======== ========= ===== ========== =============
   release 1.1  12.215   7.661    4.779     3.981 5.394      2.840
   lp-1         11.006   6.717    4.523     3.398 4.897      2.712
   lp-2         10.488   6.289    4.428     2.892 4.889      2.707
   lp-3         10.437   6.268    4.401     2.869 4.884      2.683
   lp-4         10.211   6.127    4.319     2.710 4.888      2.613
   ============ ======== ======== ========= ===== ========== =============

.. table:: Budget by cell group in mW, internal + switching + leakage

   ============================ =========== ======== ======== ========
   cells                        release 1.1 lp-1     lp-3     lp-4
   ============================ =========== ======== ======== ========
   scan flops                   5.388       4.891    4.878    4.882
   leaf clock buffers           2.226       1.956    1.599    1.585
   upper clock buffers          1.529       1.038    0.832    0.670
   clock gates                  0.226       0.404    0.438    0.456
   repair buffers and inverters 0.448       0.470    0.470    0.464
   hold buffers                 0.107       0.121    0.105    0.125
   other logic                  2.285       2.121    2.108    2.024
   all standard cells           12.215      11.006   10.437   10.211
   ============================ =========== ======== ======== ========

What each layout changed
------------------------

lp-1 took the build's RTL (lanes and merge gating) through release 1.1's clock tree settings,
clusters of 32 within 20 um at the tree builder's own slew aim of 37.5 ps, with the head buffers
taken off every gate that drives up to eight leaves and the root sized to the 1.1 GHz grade's mean
arrival. The flops fell by 0.50 mW, most of it in the lanes (1.91 to 1.55 mW) and the merge (1.31 to
1.17 mW), and the upper tree by 0.49 mW. The gates rose by 0.18 mW, since 87 of them grew to drive
their leaves. Most leaves were ``BUFx8`` and ``BUFx12f``, because the slew aim was sharp.

lp-2 let leaves drive up to 48 flops within 60 um at 70 ps at SS, and let a gate with a single leaf
of up to 32 flops drive the flops itself. The clock network fell to 2.89 mW and the cells to 10.49 mW.
Its final layout failed the clock slew limit, though: an ``ICGx5`` driving 32 flops gave 62.8 ps at
TT (``u_map.g_part[4]``), where the leaf buffers stayed within 48 ps. A gate is a weaker driver than a
leaf buffer of the same size.

lp-3 held a gate to 24 flops, as an ``ICGx5`` at most (up to 4 flops ``ICGx2``, 12 ``ICGx3``, 16
``ICGx4``), and let a gate drive up to 16 leaves without a head. Its largest clock slew at TT was
53.9 ps, again on ``u_map.g_part[4]``, and its cells took 10.44 mW, 0.06 mW over the goal.

lp-4 synthesized the RTL at high effort for area. The build's synthesis at medium effort for area
came out no smaller than release 1.1's (12,042.7 um2 of cells and macros), and at high effort it has
43,406 cells in 11,907.7 um2, 3.7% fewer cells. That took 0.08 mW out of other logic, and the smaller
netlist gave a tree with 0.16 mW less in its upper buffers. The cells take 10.21 mW, 0.17 mW under the
goal.

.. table:: Clock tree of each layout (tree figures from the clock tree stage's own estimate)

   ============ ====== ========= ====== ============== ===================== ========== ========
   layout       leaves flops a   levels gates driving  mean arrival SS / FF  clock slew hold
                       leaf             flops directly at the stage, ps      at TT, ps  buffers
   ============ ====== ========= ====== ============== ===================== ========== ========
   release 1.1  1,025  10.85     7      6              229.42 / 135.37       27.1       3,813
   lp-1         632    17.56     not    30             229.18 / 136.51       32.9       4,077
   lp-2         399    22.04     kept   112            229.51 / 133.86       62.8       3,813
   lp-3         451    23.17     6      60             227.85 / 134.03       53.9       3,798
   lp-4         475    22.03     6      59             231.95 / 130.94       not read   4,370
   ============ ====== ========= ====== ============== ===================== ========== ========

The 1.1 GHz grade's figures at the same stage were read from release 1.0's clock tree database,
whose tree release 1.1 keeps, with the same estimate (222.45 and 131.22 ps at sign-off). The slew at
TT is the largest at any register clock pin on the final layout with its extracted parasitics
(``flow/clock_slew.tcl``).

lp-4's root was a ``BUFx8``, 4.49 ps from the target at FF at the clock tree stage. A cell adds more
delay at SS than at FF, so no root size could move both corners together. The root stage now puts
one more buffer in front of the root where no size comes within a quarter of the 5 ps limit, and
sizes both. On lp-4's placement that gave a ``BUFx24`` root behind a ``BUFx12f``, 230.75 and 136.10 ps
after repair, and the power of that one buffer was not measured apart.

What did not work
-----------------

The router's power recovery, ``repair_timing -recover_power``, took all its changes back as saving
no area, with and without a vectorless power test. ``repair_routed_timing -recover`` kept one round
on lp-4 that cut 7 um2 of cells and gave 10 ps of setup slack back (26.95 to 16.94 ps at SS). A
script of our own that moved every cell with over 150 ps of setup slack from LVT or SLVT to RVT, in
place, broke setup at SS by 55 ps, because the slack of a single output pin did not bound the paths
that its slower input pins changed. It took itself back and was removed. The LVT and SLVT cells
outside the clock network take 0.38 mW of internal power in all, so the most that Vt recovery could
give is a few hundredths of a milliwatt.

RVT clock gates saved 0.09 mW by the estimate but made the tree 14 ps later at SS, past what the
root can recover, and were not used. A placement density of 0.62 in place of 0.55 left three gcell
edges over the reserve and was not routed.

Not checked
-----------

The four layouts were measured only by the power check. Their timing is the final stage's own, and
no other sign-off check ran on them. The release run signoff-10 signs the committed layout off in
full. The tree figures of lp-1 and lp-2 were read from their logs before the next run overwrote them, and
their tree depth was not read.
