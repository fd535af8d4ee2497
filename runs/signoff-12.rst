signoff-12: release run of releases 1.0 to 1.4 at 68a42e4
==========================================================

``make release`` ran in a fresh clone of commit 68a42e4, next to the project's folder so that the lock
check had its locked copy, with an empty build folder and an empty ``HOME``, alone on the machine. It
started at 14:11:56 UTC and exited 0 after 69 minutes 40 seconds (4,180 s), within signoff-11's
193 minutes. The five layouts were built from their RTL in waves of two eight-thread runs (14:11 to
14:20), the five sign-offs ran under the release bars at most three side by side on four cores each,
each followed by the project's own checks (14:20 to 15:13), and then the views of releases 1.0 to 1.4
were written and read at a top::

    SIGNOFF PASS prm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prm_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prm_1250: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prm_lp: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prm_portrait: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was pending in any configuration. The derivative's ``record`` check passed on its 24 rows in
``runs/signoff.csv``, which portrait-03 wrote.

A first try at commit 979d651 ran all five sign-offs side by side on three cores each. The kernel ran
out of the machine's 47 GB and stopped release 1.1's sign-off (a process of 7.7 GB), so that try
failed; the other four passed. Commit 68a42e4 runs at most three side by side. In this run the machine's
memory in use, sampled every 10 seconds, peaked at 36.4 GB, at 14:21:57, with three sign-offs running.

.. table:: Final DEFs

   ================== ==================================
   release            final DEF, MD5
   ================== ==================================
   1.0                af88df5ac13e5797d5b25a5c081874a1
   1.1                a82284b5511db1d158167e51ff51ae65
   1.2 (grade)        bb8d25ed4aea5ed0d7cf52cb22da6f58
   1.3 (low power)    06ea7671404f6832ee6e1d286ab11389
   1.4 (portrait)     3e9687b6c888dbb68558c2224b385de4
   ================== ==================================

Releases 1.0 to 1.3 equal those of signoff-11, and release 1.4 equals portrait-03's, so the run
reproduced every layout from committed files.

Figures of the derivative
-------------------------

The sign-off figures are portrait-03's to the last digit: setup +20.7 ps at SS in func and +3,649.0 ps
in shift, hold +32.7 ps at SS and +12.7 ps at FF, 32.451 mW in all, of which 10.287 mW of standard
cells on the workload at TT (clock network 2.845, sequential 4.878, combinational 2.564), IR drop
1.043%, 43,396 synthesized and 52,294 placed cells, a die of 23,875.3 um2.

The derivative's own checks, from this run's log:

- floorplan: 51.86% by the flow's measure (51.5 to 52%), 58.69% routed, and all 9 bad copies caught;
- netlist: SLVT 5.3% synthesized and 7.1% placed, 11,034 of 11,209 flops (98.4%) behind a gate;
- idle power: 1.658 of 21.669 mW, 7.6% of full load;
- clock slew at TT: 53.6 ps after the clock tree stage and 49.0 ps on the final layout, against the
  flow's stop at 55 ps;
- equivalence of the final netlist with the build's RTL, scan shift of 16 chains (709 to 710 and 553
  flops), the four-state reset run, the latency and probe benches and the constraints check passed, and
  the bad scan inputs failed;
- abstract abutment: 51 east-edge pins meet their west-edge partners at the same height, layer and
  width, and all 5 bad abstracts were caught;
- top check with two abutted channels: the models within -1.1 to +0.7 ps of the flat block over 292
  ports; across the seam, hold 102.2 ps at FF with both ring clocks on time and 52.2 ps with the east
  channel's 50 ps late, setup 8,214.5 ps at SS with it 50 ps early; all 12 altered views caught;
- IR drop estimate at 19 offsets of the chip's bump grid (an estimate by the flow's own analysis, not a
  sign-off figure): 0.797% VDD and 1.017% VSS for the own map, worst 0.949% VDD (1.19 times) and 1.030%
  VSS (1.01 times); both bad bump files failed the estimate.

Releases 1.0 to 1.3
-------------------

Their sign-off figures and own checks equal signoff-11's. Their top checks passed with 8 of 8 altered
views caught: release 1.1 within -1.7 to +0.9 ps of the flat block, the 1,250 MHz grade within -1.9 to
+1.1 ps and the low-power build within -1.4 to +0.6 ps. The abstracts of the grade and the build equal
release 1.1's (332 pins with 368 shapes), and a copy with the clock pin moved was caught.

Not run
-------

The views were not compared with those of signoff-11 byte by byte. The run does not measure its own
repeatability beyond the DEFs and the figures above.

CI
--

``.ci/run`` on a fresh clone of 68a42e4 with an empty ``HOME``, alone on the machine after this run,
passed 47 steps with none failed in 7 minutes 27 seconds (447 s). The chains took 370 s (release 1.1,
4 cores), 334 s (release 1.0's function checks, 3), 165 s (release 1.0's layout, 8), 279 s (its
checks, 4), 263 s (the portrait derivative, 4), 243 s (the 1,250 MHz grade, 4) and 245 s (the
low-power build, 4). On a fresh clone of 3a6a089, in the session before, CI took 811 s with the same
steps, and in signoff-11 954 s; the stages ran faster on this machine in this session, and the cause was
not looked into.
