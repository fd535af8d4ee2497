map-crossing-01: the two map crossing faults, their tests, and the first layouts with the mends
==================================================================================================

Two faults of the ring-to-core crossing were found in the RTL that every release carries. Both made a
whole stripe use the wrong calibration image, with no error at any port or register. This record gives
the failing cases, the tests that were run before and after the mends (commit d444a8d), and what the
first layouts of the mended RTL showed, which led to commits 21e09cd and 8e92ffd.

The faults
----------

A core reset that started a few ring cycles after a ring reset had ended was taken for both resets
together and put map 0 in service. ``prm_map`` decided "both" from ``core_fifo_rst``, the core side's level
of the FIFO reset handshake, which stays up for some ring cycles after ``ring_rst`` has dropped, until
``fifo_req`` has fallen and crossed back. The map unit now takes ``ring_rst`` itself through a two-flop
synchronizer (``u_ring.u_sync_ring_reset``) for this rule, and the handshake level still serves the FIFO
and the loader.

A ``SWAP`` acknowledged in the last core cycles before the edge that accepts a stripe's last beat
reached the map unit only at the third or fourth core edge after the ring edge, through the write
pointer's synchronizer, the pop into ``cmd_q`` and ``pending_q``. When the next stripe followed back to
back its first beat was accepted on the old map, and the swap served the stripe after it. The input
stage now holds ``pix_ready`` low for the four cycles after the edge that accepts a stripe's last beat
(``turn_wait``). The worst case is a ring edge just before that edge whose new pointer the first
synchronizer flop misses: the pointer shows at the third core edge, the pop at the fourth and
``pending_q`` at the fifth, so ``map_block`` holds the next beat at the sixth edge and the swap takes
effect there.

Tests before and after
----------------------

The ring and map bench (``tests/unit/ring_map_tb.sv``) now drives the real input stage, and its swap
monitor takes the ring reset as present until three core edges after it ends. ``make unit-bad`` runs it on
copies of the mended RTL with one mend undone each (``tests/faults/both_resets_from_handshake.patch``,
``tests/faults/no_stripe_turnaround.patch``), which is the released logic with the new port left unread.
Each fails in its own check in all six runs (Verilator and Poppy, three ring clock phases)::

    ok   both_resets_from_handshake: caught in 6 of 6 runs by
          MAP_STATUS reads 0x11 after a core reset D ring cycles after ring_rst_n rose, D = 4.0 to 7.5
          first beat after a core reset D ring cycles after ring_rst_n rose reads map 1, D = 4.0 to 7.5
    ok   no_stripe_turnaround: caught in 6 of 6 runs by
          next stripe's first beat reads the new map, swap acked X core cycles before the last beat, X = 0.30 to 2.80
          swap taken for the next stripe, acked X core cycles before the last beat, X = 0.30 to 2.80
    PASS ring-map-bad: 2 of 2 patched copies caught by their own checks

A core reset from 8.0 ring cycles after the rise, and a swap acknowledged from 3.05 core cycles before
the last beat, passed before the mends too, as the failing cases said. The script was seen to fail on a
patch that changes nothing, on a fault caught by the wrong check, on a patch that does not apply and on
one that does not build. On the mended RTL the bench passes all six runs, all unit benches pass (14 of
14), the main bench passes all 24 runs with the sustained rate unchanged (7.984 pixels a cycle,
99.81%), and the reset X-check passes on the RTL.

The stripe boundary at full rate was measured in a simulation of the whole block that the project does
not keep: four stripes of eight rows, back to back, ``out_ready`` high and samples always there.

.. table:: Cycles lost at each of three stripe boundaries

   ================================ ============ =============
   figure                           before       after
   ================================ ============ =============
   ``pix_ready`` low before beat 0  0            4
   slot holds in the first two rows 11 + 11      7 + 7
   lost a boundary                  22           18
   ``SLOT_CYCLES`` at the end       66           42
   ================================ ============ =============

The slot check's hold waits for the previous stripe's rows to retire, and the four turnaround cycles
count towards that wait, so the boundary costs less than before.

Weaknesses: the RTL simulation has no metastability, so a ring edge very close to a core edge always
resolves one way; the swap distances are set by stretching one ring phase, so the three phase runs
cover the same sixteen points; the bench runs on ``rtl/`` alone, and the copies of releases 1.1 to 1.4
run only the latency and probe benches, which do not reach these cases.

First layouts
-------------

Release 1.0's first layout with the mends came out at 189.972 by 126.630 um. The floorplan sized the core
from each synthesis at 52%, and the new netlist has 12,128.7 um2 of cells and macros against 12,165.5 um2
at commit 1cf2d68. Release 1.1, laid out from its own sources, kept 190.404 by 126.900 um, and sign-off's
frozen check failed on it against release 1.0::

    FAIL  frozen       3 of 7 items passed
            fail pins: 196 changes: clk (was M5 96.096 0.0 96.12 0.084, is M5 93.792 0.0 93.816 0.084), ...
            fail pin_order: 131 changes: ...
            fail outline: 2 changes: core (was 1.08 1.08 188.892 125.55, is 1.08 1.08 189.324 125.82), die (was 0.0 0.0 189.972 126.63, is 0.0 0.0 190.404 126.9)

With the outline given, the pins still differed from those of release 1.0 at commit 1cf2d68 (``clk`` at
x 93.792 against 93.420 um), because the pin placer also weighs the netlist. The settings now give the
outline fixed at RTL freeze, and the floorplan places every pin from ``flow/pins.tcl``, written from
release 1.0's floorplan rebuilt at commit 1cf2d68 (21e09cd). Release 1.1's frozen check then passed all
seven items.

In that first layout release 1.0's detailed route also stopped after its rounds with violations left::

    [INFO DRT-0199]   Number of violations = 178.
    Violations left: 25 DeadEnd, 22 Lef58EolKeepOut on M5, 22 Lef58EolKeepOut on M6, 16 Cut Spacing on V4, 16 Short on M6, ...
      12 at ( 33.15 29.30 ) - ( 34.51 30.24 ): more nets than tracks
      12 at ( 33.57 83.04 ) - ( 34.60 83.26 ): more nets than tracks
    [WARNING DRT-9910] 178 violations are left after 4 rounds; this call does not close the route.

All places lie at x 33 to 37 um, where the map macros' pins meet the map data nets. The final stage then
refused to extract the 47 shorts (``RCX-0577``). A second detailed route on the saved database, with a
wall-time limit, went from 79 to 0 violations in about a minute. The route stage now makes that call
when the first leaves violations, and stops if any remain. With the fixed outline release 1.0 closed in
the first call, and so did every other release, so the second call is not used by any layout of
this change. The portrait derivative's route stage, run again with the new script, gave the same
database.

.. table:: First layouts with the mends, quick checks

   ================ ======================================= =================================================
   release          final DEF before the fixed outline       checks run
   ================ ======================================= =================================================
   1.0              f6de3204 (189.972 x 126.630 um)          structure, crossings (11 of 11 with the new
                                                             synchronizer listed), electrical, slack: passed
   1.1              7929fea7                                 frozen failed as above, crossings passed
   1.4              0522a324                                 crossings, electrical, slack (setup +11.0 ps,
                                                             hold +13.4 ps): passed
   ================ ======================================= =================================================

Whole sign-off of the fixed outline
-----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` then ran on all five layouts of the fixed outline and pin table
(the build at commit 8e92ffd). Sign-off passed releases 1.0, 1.1 and the 1,250 MHz grade, and failed
the two low-power builds on their power goal, and three of the project's own checks failed::

    SIGNOFF PASS prm: 29 passed
    SIGNOFF PASS prm_eco1: 30 passed
    SIGNOFF PASS prm_1250: 30 passed
            fail cell_power_mw: 10.433 (at most 10.38)
    SIGNOFF FAIL prm_lp (not signed off): 29 passed; failed: goals
            fail cell_power_mw: 10.508 (at most 10.38)
    SIGNOFF FAIL prm_portrait (not signed off): 28 passed; failed: goals
    FAIL spares: group lanes0 at (53.19, 112.32) has 3 registers of g_lane within 1.14 um, fewer than 4   (release 1.0)
    FAIL mean: SS mean 221.48 ps against 226.68 ps, -5.20 ps apart, at most 5                            (the grade against release 1.1)

Power. By cell group (``tests/power/budget.py``), the low-power build's clock network grew most: 64
upper clock buffers taking 0.847 mW against 48 and 0.682 mW in signoff-11, and the derivative's 110
against 62. The derivative's tree builder made 507 leaves for 10,676 sinks, against 447 for 10,670 at
commit 1cf2d68 (its clock tree stage rebuilt there), with the same leaf limits (48 pins, 70 ps), so the
new placement of the registers cost the leaves. ``-useful_skew 0`` gave the same tree. Leaves of up to 64
pins gave 435 leaves at the stage, and the derivative's standard cells then took 10.176 mW, with the
largest register clock slew at TT 51.5 ps after the tree and 50.8 ps routed, against the stop at 55 ps.
The low-power build and the derivative now take clusters of up to 64.

Clock arrival. The grade's clock root was a fixed ``BUFx24`` chosen against release 1.1's earlier
layout, and the low-power build's root was sized to a target typed in its settings, 229.42 and 135.37 ps,
release 1.1's mean at its clock tree stage in that layout. Release 1.1's new layout arrives 4.2 ps
later at SS (226.68 against 222.45 ps at sign-off). Release 1.1's clock tree stage now writes its mean
arrival by the stage's estimate, and the clock tree stages of the grade and the build size their roots
to it (release 1.1's layout therefore comes first in ``make layouts``). The grade's root came out as a
``BUFx10``, 1.65 ps from the target, and the build's as a ``BUFx24`` behind a ``BUFx12f``, 0.34 ps from it.

Spares. Where the floorplan placed it, release 1.0's first lane group ended up beside three lane
registers. The 1.1 GHz grade's spare groups now follow the global placement, as those of the grade and
the build already did. Release 1.0's floorplan check then passed. With that placement release 1.1's final
global route left one gcell edge one track over the reserve, on M4 at (161.9, 67.3) to (164.2, 69.5) um,
the low-power build's known place at bank 3's pin edge, and the stage stopped. Release 1.1 takes the
build's allowance of one such edge (``flow/config_eco1.mk``), and its detailed route was clean.

The layouts that sign-off then judged are those of these settings, in the release run signoff-14.
