signoff-15: release run of releases 1.0 to 1.4 after the hand-off view mends, at 2f38874
=========================================================================================

``make release`` ran in a fresh clone of commit 2f38874, next to the project's folder so that the lock
check had its locked copy, with an empty build folder and an empty ``HOME``. The commit holds the clock
pin buffers, the derivative's kept port buffers and the build's threshold voltage swap (run views-02),
the settings of other releases' makes and the content stamps with settings, the manifest written from
the main build's views, and the sign-off records of releases 1.2 to 1.4. The run started at 18:05 UTC.
The five layouts were built from their RTL by 18:20, and the sign-offs ran under the release bars::

    SIGNOFF PASS prm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prm_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prm_1250: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prm_lp: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS prm_portrait: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was pending in any configuration, and each record check passed against the rows committed
from the record runs. Every figure of the five reports equals that of the record builds in the
project's folder, apart from the RTL simulation's run time, and release 1.1's equal signoff-14's. The
five final DEFs equal those of the main build from which the records and the
manifest were written; releases 1.0 and 1.1 equal signoff-14's:

.. table:: Final DEFs

   ================== ==================================
   release            final DEF, MD5
   ================== ==================================
   1.0                c0faa8affcbcd30471e283eaece6be8f
   1.1                17b20990ab0a948589d455510eeeac53
   1.2 (grade)        5347f6d57e744e9161142b72fa7b81e7
   1.3 (low power)    5461b7400dd058cf15d4594cb6c0e04e
   1.4 (portrait)     d404fa7202859c4f5b5ede6aaa2c0d7b
   ================== ==================================

.. table:: Main figures

   =============== ======== ============= ============= ================== ============
   release         setup SS hold SS / FF  worst hold    standard cells, TT placed cells
   =============== ======== ============= ============= ================== ============
   1.0             +39.3 ps +20.6 / +6.2  +6.2 ps shift 12.30 mW           53,990
   1.1             +42.3 ps +16.6 / +1.7  +1.7 ps shift 12.19 mW           54,435
   1.2 (grade)     +28.0 ps +24.6 / +7.9  +7.9 ps       13.33 mW           54,004
   1.3 (low power) +23.2 ps +25.8 / +9.1  +9.1 ps       10.340 mW          51,474
   1.4 (portrait)  +21.7 ps +30.1 / +12.9 +12.9 ps      10.118 mW          53,194
   =============== ======== ============= ============= ================== ============

Own checks
----------

Every own check of the five sign-offs passed, each bad input caught. The project's clock arrival check
gave the grade -1.10 ps at SS and +1.19 ps at FF against release 1.1's mean, and the build -0.55 and
-2.00 ps; both failed, as they must, on the copy whose root is a leaf buffer (+48.65 and +59.65 ps at
SS). The build's register clock slew and the derivative's stayed under the stage's 55 ps stop, the
derivative's 50.0 ps on the final layout.

Views
-----

Every check on the views passed, and ``make release`` exited 0 at 19:43, after 5,908 s.

.. table:: Top checks: kindest port, model against block less its common clock credit (ps)

   ======= ======== ======= ======== ======= ======================
   release setup SS hold SS setup FF hold FF altered views caught
   ======= ======== ======= ======== ======= ======================
   1.1     +0.8     +0.8    +0.6     +0.6    8 of 8
   1.2     +0.1     +0.1    +0.1     +0.0    8 of 8
   1.3     +0.0     +0.0    +0.0     -0.0    8 of 8
   1.4     +0.0     +0.2    +0.0     +0.1    12 of 12
   ======= ======== ======= ======== ======= ======================

The derivative's seam, through the models and flat, keeps 133.2 ps of hold at FF and 264.5 ps at SS with
both clocks on time, and 83.2 ps at FF with the east channel's clock 50 ps late. The seam check in layout
added no DRC marker and met net to net, the abutment check caught its 5 bad abstracts, the pins of the
grade's and the build's abstracts equal release 1.1's, and the manifest compare found all 50 views and
final DEFs of the five releases equal to ``doc/manifest.rst``, 5 of them apart from the GDS dates;
each altered copy of the manifest check was judged as expected.

CI
--

``.ci/run`` ran on a fresh clone of 2f38874 with an empty ``HOME`` beside the release run, from 18:05:
53 passed, 0 failed, 0 not run, in 580 s.
