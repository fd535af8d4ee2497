signoff-05: the outline in the limits and the spare cells, clean rebuild of 21b2d71
===================================================================================

The specification's limits now hold the outline as a goal, a die area of at most 24,162.3 um2, and the
layout carries 522 spare cells (run spares-01). To show that the block signs off with both,
``make signoff NUM_CORES=8`` ran in a fresh clone of commit 21b2d71 with an empty build folder and an
empty ``HOME``. It rebuilt synthesis, every layout stage, the GDS and the picture, ran the sign-off
command and then the project's own checks, in 32 minutes 23 seconds. A ``make ci`` in another fresh
clone ran beside it with ``NUM_CORES=4`` and passed its 14 steps in 20 minutes.

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 121 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS prm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    ok   spares: 18 groups of 29 cells, 522 in all, fixed, tied and open, at least 6 registers served within 1.14 um (merge0)
    ok   chains: 16 chains complete from scan_in to scan_out, 11153 scan flops all on a chain, 36 excluded scan flops on none
    ok   gating: 10986 of 11161 flops behind a clock gate, 98.4%, at least 90%
    ok   ungated: 175 flops without a gate: 68 valid bits, 8 hold flops, 32 synchronizers, 67 control flops
    ok   idle-power: 1.759 of 25.207 mW, 7.0% of full load, at most 15%

The goal reads ``die_area_um2: 24162 (at most 24162)``, from 190.404 by 126.900 um. The lock check is not
applicable in a clone outside the project's own folder, which has no locked copy beside it. In the
project's folder ``signoff lock`` passed on the same limits file. Every own check passed: floorplan,
netlist (synthesized and placed), equivalence of the placed netlist, the scan shift through all 16
chains, the four-state reset check, both bad-input runs and idle power. The six faults of the design
were each caught: the four RTL faults by the bench runs workload and stalls, the cut chain by the scan
shift, and the ungated lane stage by the netlist check on the resynthesized netlist.

The same commit's layout had passed the sign-off command in the working build before the spare cells,
as the baseline of spares-01, with the die-area goal in place and the figures of signoff-04. That run's
own checks were not counted, because the layout was rebuilt under them with the spare-cell stage.

.. table:: Figures before and after the spare cells

   ============================== ======================= =======================
   figure                         signoff-04, 3f165bc     signoff-05, 21b2d71
   ============================== ======================= =======================
   setup, func, SS                +36.2 ps                +46.2 ps
   hold, func, SS / FF            +27.0 / +8.5 ps         +30.7 / +9.4 ps
   placed cells                   53,335                  53,979 (522 spares)
   utilization                    58.49%                  58.82%
   signal wire length             393,336 um              390,841 um
   router violations, DRC         0, 0                    0, 0
   IR drop, worse rail            1.04%                   1.03%
   power on the workload, TT      34.48 mW                34.49 mW
   idle power, share of full load 7.5%                    7.0%
   ============================== ======================= =======================

Setup and hold moved by less than the spread between placements, and the record check passed with
every figure within 2% of ``runs/signoff.csv``. Since the spare cells moved the cell area, slack,
power and wire length for a known reason, those checks were run once more on this build with
``--record``, and the renewed ``runs/signoff.csv`` holds this run's figures.

Not run here: the hand-off views, which the release run writes and checks, and any fix with the spares.
