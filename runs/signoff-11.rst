signoff-11: release run of releases 1.0 to 1.3 at 6ab1653
==========================================================

``make release`` ran in a fresh clone of commit 6ab1653, next to the project's folder so that the lock
check had its locked copy, with an empty build folder and an empty ``HOME``, and alone on the machine
except for a formal proof at four threads. It started at 00:55:48 UTC and exited 0 after 193 minutes
21 seconds. Every configuration was built from its RTL, signed off under the release bars and followed
by the project's own checks, and then the views of releases 1.0 to 1.3 were written and read at a top::

    SIGNOFF PASS prm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prm_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prm_1250: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prm_lp: 31 passed; not applicable: antenna, rebuilt, levels

Nothing was pending in any configuration. The build's ``record`` check passed on the 24 rows that
signoff-10 wrote into ``runs/signoff.csv``.

.. table:: Final DEFs

   ================ ==================================
   release          final DEF, MD5
   ================ ==================================
   1.0              af88df5ac13e5797d5b25a5c081874a1
   1.1              a82284b5511db1d158167e51ff51ae65
   1.2 (grade)      bb8d25ed4aea5ed0d7cf52cb22da6f58
   1.3 (low power)  06ea7671404f6832ee6e1d286ab11389
   ================ ==================================

All four equal those of signoff-10, so the run reproduced every layout from committed files. The commit
differs from signoff-10's last build only in text. It moves the build's one overflow edge in the
comments and documents from M6 to M4, the layer that this run's route log gives::

    M4              475044        155849           32.81%             1 /  0 /  1
    Tightest area (161.9, 67.3) (164.2, 69.5) um: 114% of what detailed routing can fill
    global route overflow: 1 gcell edges

Figures of the build
--------------------

The sign-off figures are those of signoff-10 to the last digit: 10.198 mW of standard cells on the
workload at TT (clock network 2.722, sequential 4.888, combinational 2.588), 32.48 mW with the macros,
setup +21.1 ps at SS in func and +3,930.6 ps in shift, hold +29.9 ps at SS and +8.7 ps at FF, mean
clock arrival 222.85 and 131.49 ps, clock skew 61.7 ps, clock slew 47.1 ps at TT, IR drop 1.02%,
43,396 synthesized and 51,487 placed cells, 57.71% of the core.

The build's own checks, from this run's log:

- floorplan: 51.23% synthesized (at most 52%), 57.71% routed, 16 complete chains of 709 to 710 and 553
  flops;
- netlist: SLVT 5.3% synthesized and 6.3% placed, 11,034 of 11,209 flops (98.4%) behind a gate;
- idle power: 1.479 of 21.733 mW, 6.8% of full load;
- clock arrival against release 1.1: +2.32 ps at SS and +1.24 ps at FF, with the late root stage
  failing on the mean at both;
- clock slew at TT: 49.5 ps after the clock tree stage and 49.2 ps on the final layout, against the
  flow's stop at 55 ps;
- equivalence of the final netlist with the build's RTL, scan shift, the four-state reset run, the unit
  benches and the constraints check passed, and the bad scan inputs failed.

Views
-----

``make handoff-lp top-check-lp top-check-bad-lp lef-pins-lp`` ran in the release target. The top check
passed at SS and FF, flat and with the views, all eight altered views were caught, and the abstract's
332 pins with 368 shapes equal release 1.1's. The views of releases 1.0, 1.1 and 1.2 were written, the
top checks of releases 1.1 and 1.2 passed with eight of eight altered views caught, the grade's abstract
pins equal release 1.1's, and a copy with the clock pin moved was caught.

Not run
-------

The run does not measure its own repeatability beyond the DEFs. The views were not compared with those
of signoff-10 byte by byte. No release run was made at the commits after 6ab1653, which add the formal
proof of the build (run only by CI and ``make lp-proof``) and documents, and change no input of the
release target's stages.

CI
--

``.ci/run`` on a fresh clone of 312d612 (this record's commit) with an empty ``HOME`` passed 39 steps
with none failed in 14 minutes 30 seconds, beside the formal proof's last runs. On a fresh clone of
4c586ab, which adds the build's formal proof against release 1.1 and its bad copies to the release 1.1
chain, alone on the machine, it passed 41 steps with none failed in 15 minutes 54 seconds. The chains
took 763 s (release 1.1, 4 cores, of which the proof 181 s and its bad copies 478 s), 760 s (release
1.0's function checks, 3), 287 s (release 1.0's layout, 8), 658 s (its checks, 4), 567 s (the
1,250 MHz grade, 4) and 571 s (the low-power build, 4).
