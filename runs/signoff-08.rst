signoff-08: releases 1.0, 1.1 and 1.2, clean rebuild of a0ec9e4 under the release bars
========================================================================================

``make release NUM_CORES=8`` ran in a fresh clone of commit a0ec9e4, next to the project's folder so that
the lock check had its locked copy, with an empty build folder and an empty ``HOME``. It built and signed
off release 1.0, then release 1.1, then the 1,250 MHz grade, each with ``--release`` and followed by the
project's own checks on its layout, and then wrote the views of release 1.1, release 1.0 and the grade,
read those of release 1.1 and the grade as a top does, with their altered copies, compared the abstracts'
pins and wrote the path reports. A CI run of the same commit ran beside it for its first 36 minutes. The
release run took 120 minutes 31 seconds and exited 2, because the grade's sign-off failed.

::

    SIGNOFF PASS prm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prm_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF FAIL prm_1250 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim;
        not applicable: antenna, rebuilt, levels

Releases 1.0 and 1.1 are signed off again, with nothing pending. Their final DEFs are the same files as
signoff-07's, so the changes of this release left their builds as they were.

=============  ==================================  ==================================
release        final DEF, MD5                      signoff-07
=============  ==================================  ==================================
1.0            af88df5ac13e5797d5b25a5c081874a1    af88df5ac13e5797d5b25a5c081874a1
1.1            a82284b5511db1d158167e51ff51ae65    a82284b5511db1d158167e51ff51ae65
1.2 (grade)    bb8d25ed4aea5ed0d7cf52cb22da6f58    (new)
=============  ==================================  ==================================

The grade's layout is the same file as grade-04's (closure-1250), and every figure of its sign-off equals
that run's. Under the release bars the four checks that stand open in ``tb/pending`` fail. All four come
from one run of the locked bench, ``reset_ring``, which misses its own ring reset at 0.800 ns
(bench-1250)::

    fail run/test=reset_ring: %Error: prm_tb.sv:195: Assertion failed in prm_tb.fail: reset_ring: map load
         went on through a ring reset (at 14953000 ps, cycle 18692)

Coverage and mutants stop at that run, since they need every run to pass, and the gate-level runs fail
on it from every start on both netlists. Every other check passed, frozen and record among them.

.. table:: Main figures

   ================================= ======================== ======================== ========================
   figure                            release 1.0              release 1.1              1,250 MHz grade
   ================================= ======================== ======================== ========================
   setup, SS, func and shift         +46.2 ps, +3,931.6 ps    +46.2 ps, +3,914.7 ps    +34.9 ps, +3,921.1 ps
   hold, func, SS and FF             +30.7 ps, +9.4 ps        +30.7 ps, +9.4 ps        +24.0 ps, +3.3 ps
   mean clock arrival, SS and FF     222.45 ps, 131.22 ps     222.45 ps, 131.22 ps     222.44 ps, 133.45 ps
   synthesized, placed cells         45,614, 53,979           45,661, 53,979           44,747, 53,426
   utilization, routed               58.82%                   58.82%                   58.93%
   power on the workload, TT         34.49 mW                 34.49 mW                 38.97 mW
   IR drop, worse rail               1.03%                    1.03%                    1.18%
   DRC, router                       0, 0                     0, 0                     0, 0
   ================================= ======================== ======================== ========================

Own checks on the grade
-----------------------

Every own check passed on the grade's layout, with the same figures as on grade-04. Those with a bad
input showed it failing as well. In the lines below, the unit benches' first column, which names the
simulator that ran each bench, reads "simulator"::

    ok   utilization: core 23481.6 um2, synthesized 51.75% (at most 52% of the given outline), now 58.93% (limit 60%)
    ok   outline: die 190.404 x 126.900 um, 1.5004:1, as given by DIE_WIDTH and DIE_HEIGHT
    ok   spares: 18 groups of 29 cells, 522 in all, fixed, 0 used and 522 tied and open, at least 31 registers served within 1.14 um (input)
    ok   slvt: SLVT 2670 of 44747 cells, 6.0% (LVT 7355, RVT 34722), limit 35%
    ok   gating: 10986 of 11161 flops behind a clock gate, 98.4%, at least 90%
    equivalence of .../grade_1250/flow/6_final.v: exit 0
    SCAN PASS
    XCHECK PASS
    ok   idle-power: 2.169 of 29.489 mW, 7.4% of full load, at most 15%
    simulator  latency                  PASS     0.2 s
    simulator  probe                    PASS     1.1 s
    ok   bounds: 4 bounds, each equal to the period of its clock as defined
    ok   core_period_typed: FAIL bounds: from rst_n: 909.000 ps (-ignore_clock_latency) against one core period of 800.000 ps, not equal
    ok   mean: SS mean 222.03 ps against 221.18 ps, +0.85 ps apart, at most 5
    ok   mean: FF mean 133.02 ps against 130.32 ps, +2.71 ps apart, at most 5
    ok   late_root: the check fails on the mean at SS and FF

The clock arrival check takes both grades' parasitics from the flow's own extraction, so its means lie
about 1 ps below the sign-off command's. The latency bench gave 13 edges against the limit of 14 at 0.800
ns. The probe bench runs at its own clock of 0.909 ns.

Views
-----

The views of release 1.1 and of the grade were each read at a top and compared with the flat block at
SS and FF, and each check caught its 8 altered views. The abstracts of both grades have the same 332 pins
and 368 pin shapes, and a copy with the clock pin one track away failed the pin check::

    release 1.1:  model against block less its common clock credit, setup SS: -1.7 to +0.9 ps over 292 ports
    grade:        model against block less its common clock credit, setup SS: -1.9 to +1.1 ps over 292 ports
                  model against block less its common clock credit, hold FF: -1.4 to +1.0 ps over 292 ports
    ok   lef-pins: 332 pins with 368 shapes equal in build/handoff/prm.lef and build/handoff-1250/prm.lef
    ok   clk_moved: caught

The path reports of release 1.0 and of the grade and the slack at release 1.1's changed registers were
written as in signoff-07.

The CI run of the same commit ran ``.ci/run`` in another fresh clone with an empty ``HOME`` and six cores,
beside this run, and passed in 35 minutes 53 seconds (30 passed, 0 failed). Its grade steps took about 11
minutes, 4 of them for release 1.0's route, which the grade's pins need.

Not run
-------

A top placed or routed against any abstract, and a GDS merge at a top. The grade's bench, coverage and
mutants at 0.800 ns beyond the failing run, as above.
