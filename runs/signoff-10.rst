signoff-10: release 1.3, the low-power build, with releases 1.0 to 1.2
======================================================================

``make release`` ran in a fresh clone of commit 47be44f, next to the project's folder so that the lock
check had its locked copy, with an empty build folder and an empty ``HOME``. It built and signed off
release 1.0, release 1.1 and the 1,250 MHz grade, each with ``--release`` and followed by the project's
own checks, and then the low-power build. The first three passed with the same final DEFs as signoff-09,
and every own check on them passed::

    SIGNOFF PASS prm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prm_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prm_1250: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF FAIL prm_lp (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings,
        frozen, power, ir, parasitics, goals, record; not applicable: antenna, rebuilt, levels

The build failed on a fault of its clock tree stage. The buffer that the stage puts in front of the clock
root and its output net were both named ``clk_root_stage``. The netlist reader refused the netlist
(``Cannot add cell `\clk_root_stage' because a signal with the same name was already created``), which
stopped nine checks, and the net had no parasitics in the sign-off's extraction. The project's clock
arrival check also stopped on that net. The record check failed because the build had no rows yet.

Commit 75281b8 names the cell ``clkbuf_root_stage`` and the net ``clknet_root_stage``. The release run was
stopped at that point, 2 hours 15 minutes after it started, while it wrote the path reports of release
1.0, after release 1.1's views had been written and read at a top. The same clone was then moved to
75281b8 and the build was finished in its build folder, one run after the other:

1. ``make signoff-lp`` rebuilt the build's layout from its clock tree stage and ran its own checks. Release
   1.0's clock tree stage ran again, since ``flow/gate_leaves.tcl`` is one of its inputs, and gave the same
   database, so its later stages did not run. The sign-off command in this target was refused, because it
   was given ``--release --record`` together, which the command does not take.
2. ``signoff run signoff/prm_lp.toml --record`` wrote the build's rows of ``runs/signoff.csv`` (22 minutes
   10 seconds; ``SIGNOFF PASS prm_lp: 30 passed; not applicable: antenna, rebuilt, levels, record``).
3. ``make handoff-lp top-check-lp top-check-bad-lp lef-pins-lp paths-lp`` wrote and read the build's views.
4. ``signoff run signoff/prm_lp.toml --release`` signed the build off (23 minutes 20 seconds)::

    SIGNOFF PASS prm_lp: 31 passed; not applicable: antenna, rebuilt, levels

.. table:: Final DEFs

   ================ ==================================
   release          final DEF, MD5
   ================ ==================================
   1.0              af88df5ac13e5797d5b25a5c081874a1
   1.1              a82284b5511db1d158167e51ff51ae65
   1.2 (grade)      bb8d25ed4aea5ed0d7cf52cb22da6f58
   1.3 (low power)  06ea7671404f6832ee6e1d286ab11389
   ================ ==================================

The first three are the files of signoff-09, from the release run at 47be44f. Release 1.0's was read
again after the rerun of its clock tree stage at 75281b8 and was the same file.

The low-power build
-------------------

.. table:: Sign-off figures of the build against release 1.1 (signoff-09)

   ========================================= ===================== =====================
   figure                                    release 1.1           release 1.3
   ========================================= ===================== =====================
   standard-cell power on the workload, TT   12.215 mW             10.198 mW (limit 10.38)
   of it clock network                       3.981 mW              2.722 mW
   of it sequential                          5.394 mW              4.888 mW
   of it combinational                       2.840 mW              2.588 mW
   power with the macros                     34.49 mW              32.48 mW
   setup at SS, func and shift               +46.2, +3,914.7 ps    +21.1, +3,930.6 ps
   hold at SS and FF                         +30.7, +9.4 ps        +29.9, +8.7 ps
   mean clock arrival, SS and FF             222.45, 131.22 ps     222.85, 131.49 ps
   clock skew                                34.5 ps               61.7 ps
   clock slew at the registers, TT           26.2 ps               47.1 ps (limit 60)
   static IR drop, worse rail                1.03%                 1.02%
   synthesized and placed cells              45,661, 53,979        43,396, 51,487
   wire length                               390,890 um            388,741 um
   ========================================= ===================== =====================

The project's own checks on the build's layout all passed (``make signoff-lp``, at 75281b8):

- floorplan: 51.23% of the core synthesized, 57.71% routed, 16 chains of 709 to 710 and 553 flops;
- netlist: SLVT 5.3% synthesized and 6.3% placed, 11,034 of 11,209 flops (98.4%) behind a gate;
- equivalence of the final netlist with the build's RTL (the equivalence check, exit 0);
- scan shift, the four-state reset run on RTL and netlist, the latency and probe benches;
- idle power: 1.479 of 21.733 mW, 6.8% of full load;
- constraints: four bounds, each one period of its clock;
- clock arrival against release 1.1: +2.32 ps at SS and +1.24 ps at FF, with the register of the port
  budgets within 0.002 ps of the mean, and the bad input (a ``BUFx4`` in place of the root stage) failing
  by +11.35 and +5.67 ps;
- clock slew at TT: 49.5 ps after the clock tree stage and 49.2 ps on the final layout;
- the bad scan inputs fail.

The views were read at a top (``make top-check-lp``, every part passing), all eight altered views were
caught, and the abstract's 332 pins with their 368 shapes equal release 1.1's.

.. table:: Budget of the build by cell group, mW (``tests/power/budget.py`` on this run's report)

   ============================ ====== ======== ========= =======
   cells                        count  internal switching total
   ============================ ====== ======== ========= =======
   scan flops                   11,201 4.367    0.509     4.882
   leaf clock buffers           475    0.417    1.166     1.584
   upper clock buffers          48     0.204    0.478     0.682
   clock gates                  228    0.217    0.237     0.455
   repair buffers and inverters 2,263  0.056    0.397     0.456
   hold buffers                 4,380  0.048    0.077     0.125
   other logic                  32,362 0.810    1.173     2.007
   all standard cells                  6.125    4.036     10.198
   ============================ ====== ======== ========= =======

The tree has 475 leaves at 22.0 flops a leaf, six levels, no head buffer under any gate, and 59 gates
that drive their flops directly. The lanes' flops take 1.53 mW and the merge's 1.17 mW, against 1.91 and
1.31 mW in release 1.1. The workload's share of zero doses, on which the lane saving rests, is 47%.

Function checks, from the ``--release`` run: bench 16 of 16 items (twelve runs), gate level 24 of 24,
coverage 100% of lines and 99.7% of branches, mutants 100% of 30 and of 20 in control logic, and both
faults caught (``lp_zero_dose_stage3`` and ``lp_share_neighbour_request``).

Not run
-------

A whole ``make release`` at 75281b8 from a fresh clone was not run, for lack of time in the session.
The release run at 47be44f covers releases 1.0 to 1.2, whose inputs changed since only by
``flow/gate_leaves.tcl``, which their settings never source. The 1,250 MHz grade's layout was not
rebuilt at 75281b8. The path reports and the views of releases 1.0 and 1.2 were not written in this run,
and ``eco-endpoints`` did not run.

CI
--

``.ci/run`` on a fresh clone of cccbec6, with an empty ``HOME`` and alone on the machine, passed 39 steps
with none failed in 13 minutes 51 seconds (825 seconds in the steps). The chains took 643 s (release 1.0's
function checks, on 3 cores), 111 s (release 1.1, 4), 259 s (release 1.0's layout, 8), 561 s (its checks,
4), 474 s (the 1,250 MHz grade, 4) and 469 s (the low-power build, 4).
