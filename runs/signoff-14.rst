signoff-14: release run of releases 1.0 to 1.4 after the map crossing mends, at 103f3df
========================================================================================

``make release`` ran in a fresh clone of commit 103f3df, next to the project's folder so that the lock
check had its locked copy, with an empty build folder and an empty ``HOME``. The commit holds the map
crossing mends, release 1.1 built from its own sources, the fixed outline and pin table, the layout
settings that the first layouts of the mends called for (run map-crossing-01) and the sign-off records
of those layouts. The run started at 07:08 UTC. The five layouts were built from their RTL by 07:17,
and the sign-offs ran under the release bars::

    SIGNOFF PASS prm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prm_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prm_1250: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prm_lp: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prm_portrait: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was pending in any configuration, and each record check passed against the rows committed
from the record runs. Every figure of the five sign-off reports (112 to 118 each) equals that of the
record builds in the project's folder, and so do the five final DEFs:

.. table:: Final DEFs

   ================== ==================================
   release            final DEF, MD5
   ================== ==================================
   1.0                c0faa8affcbcd30471e283eaece6be8f
   1.1                17b20990ab0a948589d455510eeeac53
   1.2 (grade)        9924d4ac0be02e37d8d1ceeaf9b4305d
   1.3 (low power)    e4af63063cb0ca350f7293a16217dc92
   1.4 (portrait)     cc42f964a42a3117507290ded1aeaf9d
   ================== ==================================

.. table:: Main figures

   ============== ======== ============= ============= =================== ===========
   release        setup SS hold SS / FF  worst hold    standard cells, TT  placed cells
   ============== ======== ============= ============= =================== ===========
   1.0            +39.3 ps +30.4 / +8.4  +6.2 ps shift 12.30 mW            53,990
   1.1            +42.3 ps +23.5 / +6.2  +1.7 ps shift 12.19 mW            54,435
   1.2 (grade)    +41.1 ps +24.1 / +8.7  +8.7 ps       13.31 mW            53,757
   1.3 (low pwr)  +25.9 ps +24.4 / +8.4  +8.4 ps       10.379 mW (10.38)   51,178
   1.4 (portrait) +19.8 ps +29.4 / +12.3 +12.3 ps      10.176 mW (10.38)   53,480
   ============== ======== ============= ============= =================== ===========

Own checks
----------

Every own check of the five sign-offs passed, and every bad input of them failed as it should. They
are the floorplan check (with the derivative's nine bad copies), the netlist check, equivalence of the
final netlist with the RTL, scan shift through every chain, the four-state reset run, idle power, the
latency and probe benches with each release's ``ID``, the constraints check, the clock arrival check of
the grade and the build against release 1.1 (-0.63 and -2.13 ps, -3.54 and -2.74 ps at SS and FF) with
its bad input failing, the scan check's bad inputs and the clock slew check. ``make signoff`` left no
failure marker.

Views, top checks, seam and manifest
------------------------------------

The run then wrote the views of all five releases and exited 2 after 85 minutes 50 seconds (5,150 s),
because three top checks and the manifest compare failed::

    top check passed                                   (release 1.1)
    top check: 1 step(s) failed                        (the grade, the build and the derivative)
          FAIL kinder: ring_in_ack setup at FF: model 4400.3 ps, block 4398.8 ps of which 0.0 ps common clock credit
    FAIL manifest: 46 differences between build/manifest.rst and doc/manifest.rst in releases 1.0, 1.1, 1.2, 1.3, 1.4

Release 1.1's models lie within -1.3 to +0.8 ps of the block at SS setup and within the check's 1.5 ps
everywhere. In the grade, the build and the derivative 20 ports each have model slack at FF over the
block's, less its common clock credit, by up to 1.6, 1.6 and 2.5 ps, which the check does not allow.
The cause was not looked into. Every top check still caught all of its altered views (8 of 8, and 12 of
12 for the derivative). The derivative's two abutted channels keep 79.5 ps of hold at FF across the seam
with the east ``ring_clk`` 50 ps late (52.2 ps in signoff-13), the abutment and IR offset checks passed
with their bad inputs caught, the seam check passed with its four bad copies caught, and manifest-bad
judged its three altered copies as expected.

The manifest compare had to fail, since the committed manifest listed the views of signoff-13, and 46
of the 50 files changed. ``make manifest-update`` then copied this run's list into doc/manifest.rst. It
has not been compared by a second release run.

CI
--

``.ci/run`` on a fresh clone of 103f3df with an empty ``HOME`` passed 53 steps with none failed in 570 s,
while this run's sign-offs shared the machine.

Not run
-------

The formal proof of the low-power build (``make lp-proof``), which ``make release`` does not run, passed
in the project's folder at ae869bc's RTL, which 103f3df keeps, and in CI. The bench sweep was not run.
