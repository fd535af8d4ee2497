signoff-09: releases 1.0, 1.1 and 1.2, clean rebuild of 49ebbff with the corrected bench
==========================================================================================

``make release NUM_CORES=8`` ran in a fresh clone of commit 49ebbff, next to the project's folder so that
the lock check had its locked copy, with an empty build folder and an empty ``HOME``, and nothing else on
the machine (15 cores, 47 GB). It built and signed off release 1.0, then release 1.1, then the 1,250 MHz
grade, each with ``--release`` and followed by the project's own checks on its layout, and then wrote
the views of release 1.1, release 1.0 and the grade, read those of release 1.1 and the grade as a top
does, with their altered copies, compared the abstracts' pins and wrote the path reports. It took 116
minutes 20 seconds and exited 0. This is the first release run with the corrected bench (bench-1250),
and ``tb/pending`` was empty.

::

    SIGNOFF PASS prm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prm_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prm_1250: 31 passed; not applicable: antenna, rebuilt, levels

All three configurations are signed off under the release bars with nothing pending. The final DEFs are
the same files as before, so the corrected bench and the new faults left every layout as it was.

=============  ==================================  ==================================
release        final DEF, MD5                      signoff-08
=============  ==================================  ==================================
1.0            af88df5ac13e5797d5b25a5c081874a1    af88df5ac13e5797d5b25a5c081874a1
1.1            a82284b5511db1d158167e51ff51ae65    a82284b5511db1d158167e51ff51ae65
1.2 (grade)    bb8d25ed4aea5ed0d7cf52cb22da6f58    bb8d25ed4aea5ed0d7cf52cb22da6f58
=============  ==================================  ==================================

.. table:: Function checks on the corrected bench, from each configuration's report

   ================ ========== ===================== ================ ========== ========
   configuration    bench runs coverage, lines and   mutants, all and gate level faults
                               branches              control
   ================ ========== ===================== ================ ========== ========
   release 1.0      12 of 12   100%, 99.7%           30 of 30,        24 of 24   6 of 6
                               (618 of 618,          20 of 20
                               328 of 329)
   release 1.1      12 of 12   100%, 99.7%           30 of 30,        24 of 24   2 of 2
                               (618 of 618,          20 of 20
                               328 of 329)
   1,250 MHz grade  12 of 12   100%, 99.7%           30 of 30,        24 of 24   3 of 3
                               (618 of 618,          20 of 20
                               328 of 329)
   ================ ========== ===================== ================ ========== ========

The bench check has 16 items in each configuration, the twelve runs and the figures taken from them. The
gate-level runs are each of the twelve runs on the synthesized and on the final netlist. The branch that
no run reaches is the same in all three, the saturating arm of the bank's accumulator add
(``prm_bank.v``, line 120). No mutant survived, so no test had to be added. The grade's three faults
were caught::

    pass core_period_typed       the command exited with 1 and printed 'FAIL bounds: from rst_n: 909.000 ps'
    pass ring_ack_in_reset       caught by bench:run/test=workload: ... ring_out_valid not low while the ring is in reset (at 73000 ps, cycle 92)
    pass gather_kept_ring_reset  caught by bench:run/test=reset_ring: ... pass 5, case small, output beat 8 ... (at 37235000 ps ...)

.. table:: Main figures, unchanged from signoff-08

   ================================= ======================== ======================== ========================
   figure                            release 1.0              release 1.1              1,250 MHz grade
   ================================= ======================== ======================== ========================
   setup, SS, func                   +46.2 ps                 +46.2 ps                 +34.9 ps
   hold, func, worst corner (FF)     +9.4 ps                  +9.4 ps                  +3.3 ps
   synthesized cells                 45,614                   45,661                   44,747
   placed cells                      53,979                   53,979                   53,426
   power on the workload, TT         34.49 mW                 34.49 mW                 38.97 mW
   IR drop, worse rail               1.03%                    1.03%                    1.18%
   sustained rate on the workload    7.984, 99.81%            7.984, 99.81%            7.984, 99.81%
   ================================= ======================== ======================== ========================

Record rows
-----------

After the release run, in the same clone and build folder and again alone on the machine, ``signoff run
signoff/prm_1250.toml --record`` (with its own output folder) signed the grade off once more, without
the release bars, and wrote the grade's rows of ``runs/signoff.csv`` again. It took 24 minutes 7 seconds
and ended::

    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prm_1250: 30 passed; not applicable: antenna, rebuilt, levels, record

The 21 figures it wrote are equal to those already committed, which the grade's sign-off had written at
OPEN, so the file did not change, and the release run's record check had passed on them.

Own checks
----------

Every own check passed on each layout, and each bad input failed as it should. From the grade's part::

    ok   utilization: core 23481.6 um2, synthesized 51.75% (at most 52% of the given outline), now 58.93% (limit 60%)
    ok   spares: 18 groups of 29 cells, 522 in all, fixed, 0 used and 522 tied and open, at least 31 registers served within 1.14 um (input)
    equivalence of .../grade_1250/flow/6_final.v: exit 0
    SCAN PASS
    XCHECK PASS
    ok   idle-power: 2.169 of 29.489 mW, 7.4% of full load, at most 15%
    ok   bounds: 4 bounds, each equal to the period of its clock as defined
    ok   mean: SS mean 222.03 ps against 221.18 ps, +0.85 ps apart, at most 5
    ok   mean: FF mean 133.02 ps against 130.32 ps, +2.71 ps apart, at most 5
    ok   late_root: the check fails on the mean at SS and FF

The views of release 1.1 and of the grade were read at a top within -1.7 to +0.9 ps and -1.9 to +1.1 ps
of the flat block (model against block less its common clock credit, setup at SS, over 292 ports), each
check caught its 8 altered views, and the abstracts of both grades have the same 332 pins and 368
shapes.

CI
--

``.ci/run`` then ran in another fresh clone, of 91a4ca7 (this record's first version and the README),
with an empty ``HOME``, alone on the machine. It passed all 30 steps in 33 minutes 5 seconds; the grade's
steps took 11 minutes 52 seconds of it::

    30 passed, 0 failed

Not run
-------

A top placed or routed against any abstract, and a GDS merge at a top. The corrected bench's sweep over
core periods is not part of the release run: it ran before, as ``make bench-sweep`` at 6507947, whose
bench and RTL files are those of 49ebbff (bench-1250).
