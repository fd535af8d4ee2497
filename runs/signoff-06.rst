signoff-06: release 1.0, clean rebuild of 1b7548b under the release bars
=========================================================================

``make release NUM_CORES=8`` ran in a fresh clone of commit 1b7548b, next to the project's folder so that
the lock check had its locked copy, with an empty build folder and an empty ``HOME``. It rebuilt
synthesis, every layout stage, the GDS and the picture, ran the sign-off command with ``--release``, the
project's own checks, the hand-off views, the top-level check of the views with its altered copies, and
the path report. The whole run took 33 minutes 55 seconds and exited 0.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 101 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS prm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    ok   spares: 18 groups of 29 cells, 522 in all, fixed, tied and open, at least 6 registers served within 1.14 um (merge0)
    ok   ungated: 175 flops without a gate: 68 valid bits, 8 hold flops, 32 synchronizers, 67 control flops
    SCAN PASS
    XCHECK PASS
    ok   idle-power: 1.759 of 25.207 mW, 7.0% of full load, at most 15%
    top check passed
    top check on altered views: all 8 caught

The report marks the run as a release and lists no check as not run. Nothing stood in ``signoff/pending``
or ``tb/pending``. The four checks that were not applicable have nothing to judge here: nothing is frozen,
no view is committed for a rebuild comparison, the kit has no antenna rules, and the block holds no
hardened partition. Every own check passed: floorplan (spare groups and chains included), netlist,
equivalence, scan shift, four-state reset, the two bad-input runs and idle power.

Every figure of release 1.0 in the release notes (section Release 1.0) equals this run's, and those of
signoff-05 (commit 21b2d71), whose layout is the same.

.. table:: Main figures

   ================================= ==================================
   figure                            signoff-06
   ================================= ==================================
   setup, SS, func and shift         +46.2 ps, +3,931.6 ps
   hold, func, SS and FF             +30.7 ps, +9.4 ps
   sustained rate on the workload    7.984 pixels a cycle, 99.81%
   die area                          24,162.3 um2 (goal at most 24,162.3)
   placed cells, utilization         53,979 (522 spares), 58.82%
   IR drop, worse rail               1.03% (7.2 mV)
   power on the workload, TT         34.49 mW, 22.28 mW of it macros
   clock arrival, ``clk``, SS / FF   222.4 ps / 131.2 ps, skew 34.5 ps
   router violations, DRC markers    0, 0
   coverage, mutants                 100% lines, 99.7% branches, 30/30 and 20/20
   ================================= ==================================

The views at a top
------------------

The hand-off views of this layout were read by ``make top-check`` as in run views-01. The model against
the flat block, less the block's common clock credit, came within -1.7 to +0.9 ps over 292 ports at both
corners, and no port of the model was kinder than the block by more than the check's 1.5 ps. The
differences over 5 ps are all at outputs, where the model is the tighter one by the block's credit for
the common part of its clock tree (11.3 ps at ``out_valid`` and ``trace_ready``, 6.7 ps at ``pix_ready``,
5.7 ps at ``ring_out_valid``, 6.4 ps at ``out_dose[38]`` at FF).

.. table:: Worst slack in ps by port group, flat block against the top through the model

   ======= ========= ============== ============== ========== ============= ============= ==========
   group   direction block setup SS model setup SS difference block hold FF model hold FF difference
   ======= ========= ============== ============== ========== ============= ============= ==========
   pixels  input     97.3           98.2           +0.9       22.9          21.9          -1.1
   pixels  output    145.5          137.1          -8.4       91.2          88.2          -2.9
   outputs input     134.2          134.9          +0.7       23.0          22.1          -0.9
   outputs output    147.6          135.0          -12.6      53.0          47.4          -5.6
   trace   input     106.9          107.8          +0.9       16.6          15.5          -1.1
   trace   output    152.3          139.6          -12.7      89.9          87.0          -3.0
   ring    input     3906.7         3907.2         +0.5       11.6          11.1          -0.5
   ring    output    4682.1         4675.7         -6.5       54.2          51.4          -2.7
   scan    input     untimed        untimed        -          untimed       untimed       -
   scan    output    untimed        untimed        -          untimed       untimed       -
   reset   input     855.9          1070.9         (+215.0)   untimed       untimed       -
   ======= ========= ============== ============== ========== ============= ============= ==========

The reset row is not a like comparison, as views-01 explains, and the integration notes say how a top
bounds the resets. The check printed::

    ok   lef-pins: 332 pins with the layout's names, directions, layers, edges and shapes (2 inside, 144 south, 84 east, 68 west, 34 north)
    ok   liberty-pins: 33 ports of the netlist, 330 bits, with their directions and bus widths in both models
    ok   arcs: 594 arcs alike in both models (2 max_clock_tree_path, 2 min_clock_tree_path, 2 min_pulse_width, 2 minimum_period, 156 hold_rising, 158 setup_rising, 272 rising_edge)
    ok   kinder: no model slack over the block's, less its common clock credit, by more than 1.5 ps
    ok   untimed: the model times exactly the ports that the block times
    ok   clock-to-output: 136 outputs of the FF model within 2.0 ps of the FF block, none nearer the SS block
    clock-to-output of the SS model from its clock pin: 259.0 to 571.3 ps
    clock-to-output of the FF model from its clock pin: 133.7 to 317.7 ps

The path report of the release layout, with the flow's own extraction, gives +41.2 ps of setup at SS
and +8.9 ps of hold at FF for register paths, about 5 ps and 0.5 ps below the sign-off command, as run
timing-01 explains.

Not run
-------

No top was placed or routed against the abstract, the GDS was not merged at a top, and the hand-off SDC
files were not read at a top. No fix was made with the spare cells. Figures through the SRAM macros, the
power and the IR drop rest on the kit's typical-only macro views and are estimates.
