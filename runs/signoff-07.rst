signoff-07: releases 1.0 and 1.1, clean rebuild of 1312ef1 under the release bars
====================================================================================

``make release NUM_CORES=8`` ran in a fresh clone of commit 1312ef1, next to the project's folder so that
the lock check had its locked copy, with an empty build folder and an empty ``HOME``. It built release 1.0
from its RTL and signed it off with ``signoff/prm.toml``, then made release 1.1's patched copy,
resynthesized it, compared the cones, ran the ECO stage and the final stage on release 1.0's database, and
signed it off with ``signoff/prm_eco1.toml``, both with ``--release``. Each sign-off was followed by the
project's own checks on its layout. The run then wrote release 1.1's views, read them as a top does, with
their altered copies, wrote the path reports and release 1.0's views. It took 56 minutes 4 seconds and
exited 0.

::

    SIGNOFF PASS prm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS prm_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  frozen       10 of 10 items passed, 382 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 87 s
    PASS  record       23 of 23 items passed, 0 s
    ok   spares: 18 groups of 29 cells, 522 in all, fixed, 3 used and 519 tied and open, at least 6 registers served within 1.14 um (merge0)
    ok   slvt: SLVT 3814 of 53460 cells, 7.1% (LVT 8428, RVT 41218), limit 35%
    equivalence of /var/cache/berneray-prm/release11-build/eco/flow/6_final.v: exit 0
    SCAN PASS
    XCHECK PASS
    ok   idle-power: 1.759 of 25.207 mW, 7.0% of full load, at most 15%
    top check passed
    top check on altered views: all 8 caught

Both reports mark the run as a release and list no check as not run. Nothing stood in ``signoff/pending``
or ``tb/pending``. The checks that were not applicable have nothing to judge: the kit has no antenna
rules, no view is committed for a rebuild comparison, the block holds no hardened partition, and release
1.0 has nothing frozen. The lines above are from release 1.1's half. Release 1.0's half gave the
figures of signoff-06, with its six faults caught and no spare in use, and every own check passed in both.

The layouts are those of the development runs: release 1.0's final DEF is the same file as signoff-06's,
and release 1.1's the same as in eco1-01, byte for byte. The cone comparison, the rerouted nets and the
slack at the changed registers equal eco1-01's.

.. table:: Main figures

   ================================= =========================== ===========================
   figure                            release 1.0                 release 1.1
   ================================= =========================== ===========================
   setup, SS, func and shift         +46.2 ps, +3,931.6 ps       +46.2 ps, +3,914.7 ps
   hold, func, SS and FF             +30.7 ps, +9.4 ps           +30.7 ps, +9.4 ps
   sustained rate on the workload    7.984 pixels a cycle        7.984 pixels a cycle
   synthesized cells                 45,614                      45,661 (resynthesis only)
   placed cells, utilization         53,979, 58.82%              53,979, 58.82%
   spares in use                     0                           2, and the ring group's tie
   cells added, removed, moved       none frozen                 0, 0, 0, resized 0
   nets rerouted                     none frozen                 11 (goal at most 16)
   IR drop, worse rail               1.03% (7.24 mV)             1.03% (7.24 mV)
   power on the workload, TT         34.49 mW                    34.49 mW
   coverage, mutants                 100%, 99.7%, 30/30, 20/20   100%, 99.7%, 30/30, 20/20
   ================================= =========================== ===========================

The views at a top
------------------

Release 1.1's views were read by ``make top-check``. The model against the flat block, less the block's
common clock credit, came within -1.7 to +0.9 ps over 292 ports at both corners, as for release 1.0, and
the check caught each of its 8 altered views.

The LEF abstracts of both releases are the same file. In the Liberty models, the timing arcs of
the ring inputs into the frame decode (``ring_in_addr``, ``ring_in_valid``, ``ring_in_ack``,
``ring_in_write``, ``ring_node_id``) are up to 22.4 ps longer at SS and 9.7 ps at FF, and the ring
clock's minimum period is 18.6 ps longer (1,104.5 ps), because the "no ``ID`` read" gate now also drives
the two spares. ``pix_row_last`` moves by 9.1 ps and ``pix_stripe_last`` by 4.4 ps at SS, and every other
arc by under 0.6 ps. The written SDC of each mode names another ring register as the reference for the
ring ports' mean clock arrival.

Not run: a top placed or routed against either abstract, and a GDS merge at a top.
