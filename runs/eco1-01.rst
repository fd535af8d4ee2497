eco1-01: the release 1.1 ECO on release 1.0's routed database
================================================================

Release 1.1 drops the stripe term from the mark error rule and changes ``ID`` to 0x5052_4D02. The ECO
stage (``eco/eco1.tcl``) ran on release 1.0's ``6_final.odb`` from commit 293920c's build, whose layout
equals the release run signoff-06. The first whole sign-off of ``signoff/prm_eco1.toml`` on the result
passed every check but ``record``, which had no rows for the configuration yet. The run with ``--record``
then wrote them. The figures below come from these runs and from ``make eco-endpoints``.

Cone difference
---------------

``make eco-cones`` compared release 1.0's final netlist with the resynthesized patched RTL, register by
register. It took three rounds, one for each register input found to differ, and the third proved the
other compare points equal::

    3 register inputs differ; with them cut, the rest is proved equal (round 3: EQUIVALENT, 24728 compare points)
    register u_input.mark_err$_SDFF_PP0_         released cone: 25 cells   changed cone: 14 cells
    register u_ring.out_data_q[0]$_DFF_P_        released cone: 79 cells   changed cone: 57 cells
    register u_ring.out_data_q[1]$_DFF_P_        released cone: 91 cells   changed cone: 57 cells

Edits and spares
----------------

From the stage's report (``build/eco/flow/reports/eco.txt``)::

    stripe mark
      _083488_/B2: net2647 -> net2646
    ID bit 0
      spare_ring_ao22_1 to u_ring.out_data_q\[0\]$_DFF_P_ (SDFHx1_ASAP7_75t_R): 9.94 um
      spare_ring_ao22_1 to _052533_ (AO331x1_ASAP7_75t_R): 8.34 um
      spare_ring_ao22_1 to _052519_ (OR4x1_ASAP7_75t_R): 8.69 um
      u_ring.out_data_q\[0\]$_DFF_P_/D: _015397_ -> eco1_id_bit0
    ID bit 1
      spare_ring_ao22_0 to _052548_ (OAI21x1_ASAP7_75t_R): 18.01 um
      spare_ring_ao22_0 to _052547_ (AND3x1_ASAP7_75t_R): 23.68 um
      spare_ring_ao22_0 to _052519_ (OR4x1_ASAP7_75t_R): 8.96 um
      _052548_/B: _015411_ -> eco1_id_bit1
    nets touched: 8 (_015383_, _015397_, _015411_, eco1_id_bit0, eco1_id_bit1, net2646, net2647, spare_ring_low)

``net2646`` and ``net2647`` are the buffered ``pix_row_last`` and ``pix_stripe_last``. Both spares are
``AO22x1`` cells of the ``ring`` group at (59.5, 8.6) and (59.5, 8.9) um, the nearest group to all the
logic they join. The floorplan check names them as used::

    used spare_ring_ao22_0: AO22 with B1 B2 tied low: AND2 of A1 A2, A1 on _015411_, A2 on _015383_, Y drives _052548_/B
    used spare_ring_ao22_1: AO22 with B1 B2 tied low: AND2 of A1 A2, A1 on _015397_, A2 on _015383_, Y drives u_ring.out_data_q\[0\]$_DFF_P_/D
    ok   spares: 18 groups of 29 cells, 522 in all, fixed, 3 used and 519 tied and open, at least 6 registers served within 1.14 um (merge0)

Routing
-------

The incremental global route rerouted the eight touched nets (288 um), and the detailed router closed
with 8 violations after its first pass and none after its second. ``eco/rerouted.py`` then compared the
nets of both DEFs::

    nets rerouted: 9 of 57564, new: 2 (eco1_id_bit0, eco1_id_bit1), removed: 0
    layers with changed wiring: M1 M2 M3 M4 M5 M6 M7
    special nets changed: none

.. table:: Rerouted nets that the change did not touch

   ============ ============ ================================ ===========================================
   net          layers       changed area (um)                cause
   ============ ============ ================================ ===========================================
   ``_012006_`` M3 M4 M5     (34.32, 82.14) to (37.93, 82.57) moved for the new row and stripe mark wires
   ``_012039_`` M5 M6 M7     (24.97, 82.13) to (30.35, 82.26) as above
   ``_012096_`` M4 M5 M6     (37.69, 82.06) to (38.48, 82.09) as above
   ============ ============ ================================ ===========================================

All three changed only where the new mark wires pass, 23 to 35 um west of the mark flop. M1 carries pin
access only. Sign-off's frozen check counted 11 nets rerouted (the nine and the two new nets), against the
goal of at most 16, and found no change in base layers, placement, clock tree, ports, pins, pin order,
outline, M8, V8 or M9. No cell was added, removed, moved or resized.

Timing
------

The worst functional paths of release 1.1 are those of release 1.0, with the same slack at every corner.
Release 1.0's figures are from signoff-06 and from signoff-07, its clean rebuild.

.. table:: Worst slack, sign-off

   ============== ======================== ===========
   check          release 1.0, signoff-06  release 1.1
   ============== ======================== ===========
   setup, SS      +46.2 ps                 +46.2 ps
   setup, FF      +235.4 ps                +235.4 ps
   hold, SS       +30.7 ps                 +30.7 ps
   hold, FF       +9.4 ps                  +9.4 ps
   setup shift SS +3,931.6 ps              +3,914.7 ps
   setup shift FF +4,463.8 ps              +4,454.4 ps
   ============== ======================== ===========

.. table:: Slack at the changed registers' data pins, ``make eco-endpoints``

   ============================ ====== ============ ============ =========== ===========
   pin                          corner setup 1.0    setup 1.1    hold 1.0    hold 1.1
   ============================ ====== ============ ============ =========== ===========
   ``u_input.mark_err/D``       SS     152.4 ps     152.4 ps     63.6 ps     88.4 ps
   ``u_ring.out_data_q[0]/D``   SS     4,127.2 ps   4,059.2 ps   103.6 ps    139.3 ps
   ``u_ring.out_data_q[1]/D``   SS     4,137.1 ps   4,116.9 ps   86.7 ps     86.5 ps
   ``u_input.mark_err/D``       FF     305.6 ps     305.6 ps     30.4 ps     33.2 ps
   ``u_ring.out_data_q[0]/D``   FF     4,563.6 ps   4,532.3 ps   55.4 ps     71.5 ps
   ``u_ring.out_data_q[1]/D``   FF     4,570.0 ps   4,560.4 ps   41.8 ps     41.6 ps
   ============================ ====== ============ ============ =========== ===========

The mark flop's shortest path came through the stripe mark input, which now takes the row mark: hold
at SS grew by 24.8 ps, and setup, which the accept term sets, stayed. Bit 0 has the AND spare after its
``AO331``, one more stage, so its setup fell by 68 ps at SS and 31 ps at FF,
and its hold grew by 36 and 16 ps. Bit 1 has the spare in the side input of its ``OAI21``, off its
longest path, and lost 20 ps of setup at SS. Both bits are in the ring domain at 10 ns, with over 4 ns
left.

The shift mode's worst setup path, from ``ring_in_addr[8]`` to ``u_ring.out_data_q[26]``, lost 16.9 ps at
SS and 9.4 ps at FF. It runs through the ``OR4`` of "no ``ID`` read", which now also drives the two
spares. ``make eco-endpoints`` reports that path on both layouts at SS: the ``OR4`` drives 5 pins and
4.49 fF where it drove 3 and 2.43 fF, and takes 93.3 ps where it took 80.3, and the ``AND2`` after it
takes 70.3 ps for 63.4 on the slower edge. The path keeps over 3.9 ns.

Benches across the releases
---------------------------

Release 1.1's bench folds the new scenario into its ``marks`` run, so it still has twelve runs. Its case
holds ``pix_stripe_last`` over the last row of each of three stripes, with wrong row marks mixed in, and
the run reads ``ID`` at its end. ``tests/eco/cross_check.sh`` runs each release's bench on the other
release's RTL in the four-state simulator, and passes only if each fails on exactly the expected checks::

    eco_bench: the bench of eco/design.json on the RTL of design.json
      marks       ID reads 50524d01
      marks       counter MARK_ERRORS is 257, expected 71
      reset_ring  ID read in the first ring cycle after the ring reset failed
      ring        ID reads 50524d01
      ring        back-to-back ID read wrong
      as expected: 3 runs fail on exactly these checks, the other 9 pass
    release_bench: the bench of design.json on the RTL of eco/design.json
      marks       counter MARK_ERRORS is 67, expected 69
      reset_ring  ID read in the first ring cycle after the ring reset failed
      ring        ID reads 50524d02
      ring        back-to-back ID read wrong
      as expected: 3 runs fail on exactly these checks, the other 9 pass
    CROSS CHECK PASS

Release 1.0's ``marks`` case has two beats with only a stray ``pix_stripe_last``, which release 1.1
does not count (67 against 69). ``tests/eco/cross_bad.sh`` shows the cross check failing twice, once when
both sides are release 1.0 and once when release 1.1 carries a planted fault of the arithmetic.

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed, 315 s
    PASS  frozen       10 of 10 items passed, 435 s
    PASS  lvs          7 of 7 items passed, 583 s
    PASS  drc          3 of 3 items passed, 879 s
    PASS  ir           2 of 2 items passed, 920 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 140 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL prm_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The run with ``--record`` that followed gave ``SIGNOFF PASS prm_eco1: 30 passed; not applicable:
antenna, rebuilt, levels, record`` and wrote the configuration's rows into ``runs/signoff.csv``.

DRC found no marker in the judged rules and the GDS holds every wire and via of the database. LVS traced
the GDS's metal to the cells' pins, since the kit has no LVS deck. IR drop is 1.03% (7.24 mV) on VDD and
0.92% on VSS, as in release 1.0. Both faults were caught by the bench's ``marks`` run: without the ID
change it read ``ID reads 50524d01``, and without the mark rule ``counter MARK_ERRORS is 257, expected
71``. The project's own checks on the ECO layout (``make eco-check-floorplan eco-check-netlist eco-equiv
eco-scan-sim eco-xcheck eco-idle-power``) all passed, with idle power at 7.0% of full load as before.

What failed on the way
----------------------

- The instance names hold escaped brackets, so the first pattern for ``out_data_q[0]`` found nothing.
  The stage now matches names with the escapes taken out.
- The spares and their tie nets are marked dont_touch, which also bars disconnecting a pin
  (``ODB-0370``). The stage lifts the mark for the edit and sets it again.
- In the first routed trial the detailed router rerouted 48 nets that the change did not touch, west
  of the bank array between y = 29 and 108 um. Five were map data nets that miss their layer range from
  the flow by a short pin access below M4, which the router reroutes whenever it runs, and the rest their
  neighbours. Dropping the ranges before the detailed route left
  the three neighbours above. Dropping them for the supply nets too stopped the stage (``LPN-0245``).
- The register-by-register comparison names one differing point a round, and it gave no answer on the
  clock and reset readers until the project's equivalence settings were used. It also refuses paths
  through the ``build`` link.
- The whole-die picture with highlights needs the GUI, which wrote no image without an explicit area.

Not run here: a top-level placement against release 1.1's abstract, and a separate DRC or LVS deck.
