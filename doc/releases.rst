=======================
Berneray-PRM releases
=======================

These are the releases of the ``prm`` block, newest first. All five are built and signed off by one
``make release``. The first section below is the latest change, after which releases 1.2 to 1.4 were
laid out again and all five signed off in the release run signoff-15. The sections after it stay as the
record of each release, and the sign-off runs, figures, final DEFs and pictures that they give were
superseded by the later changes. We compare each release with release 1.1, because every later release keeps its function and
was planned against its figures.

.. table:: Releases

   ======= ============================================== ========== ============================== ===============================
   release build                                          core clock slot                           sign-off configuration
   ======= ============================================== ========== ============================== ===============================
   1.4     portrait derivative of the low-power build     1.1 GHz    126.144 x 189.270 um, own pins ``signoff/prm_portrait.toml``
   1.3     low-power build of the 1.1 GHz grade           1.1 GHz    the 1.1 GHz grade's            ``signoff/prm_lp.toml``
   1.2     1,250 MHz grade                                1.25 GHz   the 1.1 GHz grade's            ``signoff/prm_1250.toml``
   1.1     release 1.0 with two changes at the ports      1.1 GHz    190.404 x 126.900 um           ``signoff/prm_eco1.toml``
   1.0     first release                                  1.1 GHz    190.404 x 126.900 um           ``signoff/prm.toml``
   ======= ============================================== ========== ============================== ===============================

``ID`` reads 0x5052_4D01 in release 1.0 and 0x5052_4D02 in every later release.


Hand-off views of releases 1.2 to 1.4
=====================================

The timing models of the 1,250 MHz grade, the low-power build and the derivative were kinder than the
block at the ports of one clock each, by up to 1.6, 1.6 and 2.5 ps at FF against the top check's
1.5 ps, so their views could not be handed off (run `views-02 <../runs/views-02.rst>`__). A model
holds the wire from a pin to its first cell as one lumped load on the pin, which a chip top's driver
drives more slowly than the block's resistive wire, and these clock pins carried the trunk into the
die (9.9 to 13.7 fF). The three releases were laid out again with these changes; releases 1.0 and 1.1
are unchanged.

- A buffer stands beside each clock pin and drives the trunk to its tree's root. In the grade and the
  build the clock tree stage sizes the ``clk`` pin's buffer together with the root, to hold the mean
  arrival within 5 ps of release 1.1's (design review, row G2). The models' clock pins now carry
  0.63 to 2.38 fF at SS, against 9.9 to 13.7 fF.
- In the derivative each port's buffer stands beside its pin and no repair touches it or its net,
  since repair had left ``ring_in_data[6]``'s first cell 88 um from its pin, 2.1 ps kinder at hold.
- The build's and the derivative's power stage gives combinational SLVT cells off the clock network
  their LVT twin where the paths through them keep 30 ps of setup slack. The buffer at the ``clk`` pin
  charges the trunk in the block, about 5 uW, and had taken the build to 10.384 mW against its limit
  of 10.38 mW.
- A release's make that builds another release on the way, such as ``make top-check-lp`` building
  release 1.1, starts that make without its own settings, and a stage runs again when a setting that
  it reads changes, not only its input files.

Sign-off
--------

The release run signoff-15 at commit 2f38874 gave SIGNOFF PASS for all five releases under the release
bars, and every own check of the sign-offs passed (`signoff-15 <../runs/signoff-15.rst>`__). Every top
check passed with its altered views caught; the kindest port of a model is now +0.1, +0.0 and +0.2 ps
(grade, build, derivative) and +0.8 ps in release 1.1. The final DEFs of releases 1.0 and 1.1 are those
of signoff-14.

.. table:: Final DEFs of signoff-15

   ================== ====================================
   release            final DEF, MD5
   ================== ====================================
   1.0                ``c0faa8affcbcd30471e283eaece6be8f``
   1.1                ``17b20990ab0a948589d455510eeeac53``
   1.2 (grade)        ``5347f6d57e744e9161142b72fa7b81e7``
   1.3 (low power)    ``5461b7400dd058cf15d4594cb6c0e04e``
   1.4 (portrait)     ``d404fa7202859c4f5b5ede6aaa2c0d7b``
   ================== ====================================

.. table:: Main figures of releases 1.2 to 1.4, signoff-14 and signoff-15

   ======= ========== ====== ====== ========= ========= ======== ======= ==============
   release run        setup  hold   all power std cells IR drop  placed  clock arrival
                      (ps)   (ps)   (mW)      (mW)      (worse)  cells   (ps)
   ======= ========== ====== ====== ========= ========= ======== ======= ==============
   1.2     signoff-14 +41.1  +8.7   38.67     13.31     1.19%    53,757  228.5, 133.7
   1.2     signoff-15 +28.0  +7.9   38.70     13.33     1.19%    54,004  227.5, 136.7
   1.3     signoff-14 +25.9  +8.4   32.65     10.379    1.02%    51,178  224.9, 132.6
   1.3     signoff-15 +23.2  +9.1   32.62     10.340    1.02%    51,474  228.0, 133.4
   1.4     signoff-14 +19.8  +12.3  32.34     10.18     1.10%    53,480  216.8, 140.0
   1.4     signoff-15 +21.7  +12.9  32.28     10.12     1.06%    53,194  251.4, 148.7
   ======= ========== ====== ====== ========= ========= ======== ======= ==============

Setup is at SS in the functional mode, hold at FF in the worse of both modes, and the clock arrival the
mean at the core registers at SS and FF by the sign-off figures. By the project's clock arrival check
the grade lies -1.10 and +1.19 ps from release 1.1 at SS and FF, and the build -0.55 and -2.00 ps. The
derivative's clock now arrives 34.6 ps later at SS than in signoff-14, through the ``BUFx4`` at its pin
and the trunk that it drives; the derivative is no drop-in, and the integration notes give its new
insertion delay. Its seam keeps 83.2 ps of hold at FF with the east clock 50 ps late.

Open items
----------

- The standard cells of the build take 10.340 mW against 10.38 mW.
- A model still holds the wire from a pin to its first cell as one lumped load. Releases 1.0 and 1.1
  keep clock pins of 7.7 to 9.6 fF and some inputs whose first cell stands 20 to 48 um from the pin;
  their top checks pass, release 1.1's with its kindest port at +0.8 ps.
- The earlier open items of releases 1.0 to 1.4 stand as listed in the section below, apart from the
  build's power margin and the top checks.

Crossing mends: every release laid out again
============================================

Two faults of the ring-to-core crossing were found in the RTL that every release carries. Each made a
whole stripe use the wrong calibration map, with no error at any port or register (design review, rows
M1 and M2, and run `map-crossing-01 <../runs/map-crossing-01.rst>`__).

- A core reset that began up to 7.5 ring cycles after a ring reset had ended was taken for both resets
  together and put map 0 in service, because the map unit read the FIFO's reset handshake, which stays
  up for some ring cycles after the ring reset, and it now reads the ring reset through a synchronizer
  of its own.
- A swap acknowledged in the last core cycles before the edge that accepts a stripe's last beat reached
  the map unit only after the next stripe's first beat and served the stripe after it, so ``pix_ready``
  now stays low for the four cycles after that edge.

The interface specification gives the four cycles (section Pixels) and the rule for both resets
(section Resets at the ports). At full rate a stripe boundary now costs about 18 cycles, against 22
before. ``make unit-bad`` runs the ring and map bench on three copies of the RTL, two that each undo
one mend and one whose turnaround wait outlives a core reset, and each copy fails in the check written
for it.

The mends are in ``rtl/`` and so in the sources of all five releases, which were laid out again. These
things changed in how they are built:

- Release 1.1 is laid out from its own patched sources by release 1.0's stages and settings, in
  ``build/eco`` (``make eco``, ``make NAME-eco1``). It can no longer be made in metal from release
  1.0's database, because the change script finds the frame decode's "no ``ID`` read" net by its
  synthesized name, which the mended netlist gives to another net. The frozen check of
  ``signoff/prm_eco1.toml`` holds its ports, pins, pin order, outline and M8 and M9 mesh to release
  1.0's final DEF, in place of the limits of a change in metal. All 522 spare cells are unused. The
  scripts of the change in metal (``eco/eco1.tcl``, ``eco/endpoints.tcl``, ``eco/rerouted.py``,
  ``eco/picture.tcl`` and ``tools/eco_cones.py``) stay in the tree outside the build and run at commit
  1cf2d68.
- The 1.1 GHz grade's outline, 190.404 by 126.900 um, is fixed in ``flow/config.mk``, and the floorplan
  places the 330 signal pins from ``flow/pins.tcl``, which ``make pin-table`` wrote from release 1.0's
  floorplan at commit 1cf2d68. Sized from the mended netlist at 52%, release 1.0 had come out at
  189.972 by 126.630 um, and the pin placer, which also weighs the netlist, had moved pins. Releases
  1.0 to 1.3 therefore keep the slot and the pins they had. The derivative sizes its own outline and
  places its own pins as before.
- The spare groups of every release follow global placement to the densest spot of the registers
  that they serve, as those of the grade and the build already did. Left where the floorplan put it,
  release 1.0's first lane group stood near only three lane registers, one short of the floorplan
  check's four.
- The clock tree stages of the grade and the build size their roots to the mean arrival that release
  1.1's own clock tree stage writes (``build/eco/flow/reports/clock_mean.txt``), in place of a root and
  a target fixed for release 1.1's earlier layout. Release 1.1's new clock arrives later, and the
  grade's first layout with the old root failed the clock arrival check at -5.20 ps at SS.
- The low-power settings, which the derivative shares, let a leaf buffer drive up to 64 clock pins
  in place of 48. With 48 the derivative's tree needed 507 leaves and 110 upper buffers, and the first
  layouts of the build and the derivative took 10.433 and 10.508 mW of standard cells against their
  limit of 10.38 mW.
- The route stage takes up a detailed route that ends with violations in a second call, and stops if
  any remain. No layout of this change needed it. Release 1.1's final global route may leave one gcell
  edge over the reserve at the west edge of bank 3, as the build's already could.

Sign-off
--------

The release run signoff-14 at commit 103f3df gave SIGNOFF PASS for all five releases, and every own
check of the sign-offs passed (`signoff-14 <../runs/signoff-14.rst>`__). Of the checks on the views, the
top checks of the grade, the build and the derivative failed, because at FF 20 ports of each have model
slack over the block's by more than the check's 1.5 ps (up to 1.6, 1.6 and 2.5 ps), which was not
looked into. Release 1.1's top check passed, every altered view of every release was caught, the seam
check passed with its bad copies caught, and the manifest was written from this run's views after its
compare had failed against the earlier views. The 1,250 MHz grade gained a
hold repair stage on its routed layout (``flow/hold.tcl``), because with its new root one scan path
missed hold in shift at FF by 1.2 ps. It put in 4 hold buffers.

.. table:: Final DEFs of signoff-14

   ================== ====================================
   release            final DEF, MD5
   ================== ====================================
   1.0                ``c0faa8affcbcd30471e283eaece6be8f``
   1.1                ``17b20990ab0a948589d455510eeeac53``
   1.2 (grade)        ``9924d4ac0be02e37d8d1ceeaf9b4305d``
   1.3 (low power)    ``e4af63063cb0ca350f7293a16217dc92``
   1.4 (portrait)     ``cc42f964a42a3117507290ded1aeaf9d``
   ================== ====================================

Figures against the earlier layouts
-----------------------------------

Each release has two rows, the first from its earlier layout (signoff-13, and for release 1.0 the
clock arrival from signoff-06, which had the same layout) and the second from signoff-14. Setup is at
SS in the functional mode, hold at FF in the worse of both modes, power on the workload at TT, and the
clock arrival the mean at the core registers at SS and FF. An empty cell was not recorded.

.. table:: Main figures, earlier layout and signoff-14

   ======= ========== ====== ====== ========= ========= ======== ======= ==============
   release run        setup  hold   all power std cells IR drop  placed  clock arrival
                      (ps)   (ps)   (mW)      (mW)      (worse)  cells   (ps)
   ======= ========== ====== ====== ========= ========= ======== ======= ==============
   1.0     signoff-13 +46.2  +9.4   34.49               1.03%    53,979  222.4, 131.2
   1.0     signoff-14 +39.3  +6.2   34.56     12.30     1.04%    53,990  214.6, 127.3
   1.1     signoff-13 +46.2  +9.4   34.49     12.21     1.03%    53,979  222.45, 131.22
   1.1     signoff-14 +42.3  +1.7   34.47     12.19     1.03%    54,435  228.6, 135.5
   1.2     signoff-13 +34.9  +3.3   38.97               1.18%    53,426  222.44, 133.45
   1.2     signoff-14 +41.1  +8.7   38.67     13.31     1.19%    53,757  228.5, 133.7
   1.3     signoff-13 +21.1  +8.7   32.48     10.20     1.02%    51,487  222.85, 131.49
   1.3     signoff-14 +25.9  +8.4   32.65     10.379    1.02%    51,178  224.9, 132.6
   1.4     signoff-13 +20.7  +12.7  32.45     10.29     1.04%    52,294  216.1, 135.6
   1.4     signoff-14 +19.8  +12.3  32.34     10.18     1.10%    53,480  216.8, 140.0
   ======= ========== ====== ====== ========= ========= ======== ======= ==============

The sustained rate (7.984 pixels a cycle, 99.81%), the latency of 13 cycles, the gated share of 98.4%,
routing on M2 to M7, clean DRC, LVS and router, and line and branch coverage (100% and 99.7%) are the
same in every release before and after. One control mutant now survives in each (19 of 20 caught).

The mean clock arrival of release 1.1 moved 6.2 ps later at SS, and the grade and the build now follow
it. By the project's clock arrival check they lie -0.63 and -2.13 ps from release 1.1's at SS and FF
(the grade) and -3.54 and -2.74 ps (the build). Release 1.0 is not held to release 1.1's clock, and by
the sign-off figures its mean arrival lies 14.0 ps earlier at SS. A top's clock tree balanced for
release 1.1 is therefore not balanced for release 1.0.

The build's clock network takes 2.83 mW and the derivative's 2.69 mW,
against 2.72 and 2.85 mW in the earlier layouts. The build's register clock slew at TT is 54.4 ps after
the clock tree stage, against the stage's stop at 55 ps, and 53.2 ps at sign-off against the limit of
60 ps. The derivative's is 51.5 ps after the tree and 48.6 ps at sign-off.

Open items
----------

- The low-power build's standard cells take 10.379 mW against 10.38 mW, so almost any change to its
  layout or its settings must be judged against the power goal again.
- Release 1.1's hold at FF in scan shift is +1.7 ps, from ``scan_in[3]`` to the scan input of a
  register of the ring's status snapshot, and release 1.0's +6.2 ps on a path of the same kind.
- One control mutant survives sign-off's mutant check in every release, the reset of ``turn_wait``
  held off. The main bench, which the check runs, is locked and has no core reset shorter than four
  cycles inside a stripe turnaround. The ring and map bench has one, and ``make unit-bad`` shows that it
  catches the fault (``tests/faults/turn_wait_no_reset.patch``).
- The ring and map bench runs on ``rtl/`` alone and has no metastability, so a ring edge very close to
  a core edge always resolves one way. The copies of releases 1.1 to 1.4 run only the latency and probe
  benches, which do not reach these cases (map-crossing-01).
- The stripe boundary's cost of about 18 cycles at full rate was measured in a simulation of the whole
  block that the project does not keep. The workload's sustained rate is unchanged.
- The route stage's second detailed route call has closed a route only in a trial, as no layout of this
  change needed it.
- Release 1.0's mean clock arrival lies 14.0 ps before release 1.1's at SS and 8.1 ps at FF, so the
  two releases no longer share one clock balance at the top, as they did while they were one layout.


Hand-off of releases 1.0 to 1.4
===============================

The hand-off to the chip teams changes no RTL, constraint, floorplan or layout, and the final DEFs of all
five releases are those of signoff-12. It adds two things that an integrator reads first.

The manifest of the hand-off views lists, for each release, the GDS, the abstract LEF, the Liberty
models at SS and FF, the netlist, the SPEF of both corners and the SDC of both modes, each with its size
and MD5, and the MD5 of the final DEF that they come from. ``make release`` writes the build's list after
the views of all five releases and compares it with the committed one. The GDS is the only view that
holds a date, in its library header and in every cell's header, and those fields alone are left out of
its compared MD5. A view altered in one other line fails the compare (``make manifest-bad``). The
release run signoff-13 found every view of every release equal to the manifest, which was written from
a release build of commit 7b4d796, so the views, not only the DEFs, rebuild from committed files.

``make seam-check-portrait`` reads the derivative's final GDS twice, abutted as two channels of the row,
and checks the seam in layout. It runs the platform's KLayout DRC deck over a window across the seam
against one channel's own windows, and requires the metal at the seam to meet net to net, each
``ring_out_*`` pin with its ``ring_in_*`` partner and each M8 strap with one of its own net. Its bad
copies of the GDS are caught (run `seam-01 <../runs/seam-01.rst>`__, and signoff-13).

The README was cut to the design, one picture, the targets and how to build, and these notes took the
rest.


Release 1.4: the portrait derivative
====================================

Release 1.4 is the low-power build of release 1.3 in a slot 1.5 times taller than wide. It is made for a
chip whose sixteen channels stand in one row across the die, between the rasterizers on its north side
and the blanker serializers on its south side, with neighbouring channels abutted on their east and west
edges. The derivative has the build's RTL, netlist, function, clocks, modes, port budgets and power
limit. Its outline, pins, supply mesh and bump map are its own (the specification, section Release 1.4).

The outline is 126.144 by 189.270 um. Its width is 73 steps of 1.728 um, so that every channel of a row
keeps its pins and tracks on the chip top's grid (design review, row O3), and it was sized by the flow's
own measure of utilization (row O2). Pixels and trace enter on the north edge, and the doses leave on the
south edge, where the test pins also stand. Only the 51 pins of the ring's frame fields cross an abutted
edge. They enter on the west edge and leave on the east edge, each ``ring_out_*`` pin at the height and
on the layer of its ``ring_in_*`` partner. The ring's clock, reset and node number enter at the west end
of the south edge, because no chip wire can reach a pin in a seam of no width (row O1). The map macros
stand in the north corners facing each other, and the banks in two rows of four across the middle of the
core's width, with the north row's top at half the core's height. The M8 and M9 mesh is fed by a bump map
of its own, and its M8 straps run to the abutted edges.

The clock tree keeps the low-power build's settings with two changes. A gate keeps its head buffer where
its flops spread beyond 50 um, which brought the register clock slew after the clock tree stage under the
project's stop at 55 ps. The root buffer stands beside the ``clk`` pin, so that the timing model's clock
pin no longer carries the trunk's load. Both changes are recorded in
`closure-portrait <../runs/closure-portrait.rst>`__, and the floorplan in
`floorplan-portrait <../runs/floorplan-portrait.rst>`__.

The derivative is no drop-in for releases 1.0 to 1.3. Its mean clock arrival at the core registers,
216.1 ps at SS and 135.6 ps at FF, is not held to the other releases and is given to the chip top in the
integration notes.

Sign-off
--------

The third layout, portrait-03 at commit 3f8acd2, was the first to pass sign-off together with every one
of the project's own checks and the top check. The release run signoff-12 then signed it off under the
release bars and reproduced its final DEF.

.. table:: Sign-off of release 1.4

   ============================== =============================================================
   item                           run
   ============================== =============================================================
   final layout first signed off  portrait-03, commit 3f8acd2
   release run                    `signoff-12 <../runs/signoff-12.rst>`__, commit 68a42e4,
                                  30 checks passed
   release run with the manifest  `signoff-13 <../runs/signoff-13.rst>`__, commit 1e96eb0
   final DEF, MD5                 ``3e9687b6c888dbb68558c2224b385de4``
   ============================== =============================================================

.. figure:: ../runs/layout_portrait.png
   :width: 260px
   :alt: Routed layout of release 1.4

   Routed layout of release 1.4 (portrait-03), north at the top.

Figures against release 1.1
---------------------------

Release 1.1's figures come from signoff-07 and the derivative's from portrait-03, which signoff-12
reproduced to the last digit. The sustained rate of 7.984 pixels a cycle (99.81%), the latency of 13
cycles, the 98.4% of flops behind a gate, routing on M2 to M7, clean DRC, LVS and router, and the bench,
coverage and mutant figures are the same in both.

.. table:: Release 1.4 against release 1.1

   ============================================= =========================== ==============================
   figure                                        release 1.1                 release 1.4
   ============================================= =========================== ==============================
   setup at SS, func and shift                   +46.2 ps, +3,914.7 ps       +20.7 ps, +3,649.0 ps
   hold at SS and FF                             +30.7 ps, +9.4 ps           +32.7 ps, +12.7 ps
   mean clock arrival at SS and FF               222.45 ps, 131.22 ps        216.1 ps, 135.6 ps
   SLVT share                                    7.1% routed,                7.1% placed,
                                                 7.2% synthesized            5.3% synthesized
   idle standard-cell power, share of full load  7.0% (1.759 of 25.207 mW)   7.6% (1.658 of 21.669 mW)
   die                                           190.404 x 126.900 um,       126.144 x 189.270 um,
                                                 24,162.3 um2                23,875.3 um2
   starting and routed utilization               51.82%, 58.82%              51.86% by the flow's measure,
                                                                             58.69%
   static IR drop                                1.03%                       0.97% VDD, 1.04% VSS
   synthesized and placed cells                  45,661, 53,979              43,396, 52,294
   core scan chains                              15 of 706 and 707 flops     15 of 709 and 710 flops
   faults caught                                 2 of 2, the ECO's           2 of 2, the low-power build's
   views read at a top                           within -1.7 to +0.9 ps,     within -1.1 to +0.7 ps,
                                                 8 of 8 altered views caught 12 of 12 altered views caught
   hold across the seam of two abutted channels  not applicable              52.2 ps at FF with the east
                                                                             channel's ``ring_clk`` 50 ps
                                                                             late
   standard-cell power on the workload, TT       12.21 mW                    10.29 mW (limit 10.38)
   ============================================= =========================== ==============================

The derivative's standard cells take 0.09 mW more than the low-power build's, most of it in the taller
clock tree, which has 62 upper buffers against 48. The IR drop estimate at 19 offsets of the chip's bump
grid gives at most 1.19 times the own map's figure on VDD and 1.01 times on VSS.

Open items
----------

- The derivative's standard cells take 10.18 mW against the limit of 10.38 mW (signoff-14). Its power
  recovery kept one round, as in the low-power build.
- The ring unit does not stand where the plan's region table puts it. Its frame registers are at the
  south-west corner beside their pins, but the placer drew its FIFO, snapshots and mirrors, about 800
  flops, north to the map loader. This was kept, because those registers meet the frame registers only
  once a ring cycle of 10 ns (floorplan-portrait).
- The bank array ends 0.02 um above the middle of the core, since the macros snap to rows, and the
  floorplan check allows one row there.
- The skew of ``ring_clk`` between neighbouring channels, 50 ps either way, is an assumption of the
  integration notes. The top check abuts two channels' abstracts and models, and there the seam keeps
  102.2 ps of hold at FF with both ring clocks on time. No row of sixteen channels has been placed or
  routed.
- The IR drop at other offsets of the chip's bump grid is an estimate by the flow's own grid analysis.
  That analysis read 18% less than sign-off on VDD and 3.5% less on VSS for the derivative's own map, so
  the estimate is given as a ratio to the own map's figure.
- The clock tree's own estimate gives 62.4 ps of skew after evening out, over the tree's bound of 45 ps,
  as in the low-power build. Sign-off's port register skew, which the limits judge, is 37.9 ps of its
  45.45 ps (signoff-14).
- The derivative's bump map (VDD from (6, 6) um and VSS from (31, 31) um, 50 um pitch) is the project's
  assumption, written once in ``signoff/prm_portrait.bumps.toml`` for its grid and its sign-off.
- The derivative has the low-power build's netlist, so the build's items on its RTL change, its power
  recovery and the share of zero doses hold for it too.

- No top has been placed or routed against the derivative's abstract, and its views have been timed
  at a top by ``make top-check-portrait`` only. In layout, ``make seam-check-portrait`` abuts two
  channels' GDS and checks the seam with the platform's DRC deck and net to net (seam-01). It does not
  cover the row of sixteen, the row's two ends that face the top, or a chip-level LVS, and it reads the
  nets from the final DEF's pins, with the SRAM macros as empty cells.
- A stray shape near the seam that does not touch it cannot fail the seam check's DRC, because the
  neighbour's metal at the seam stands only where the channel's own does and the deck's spacing rules
  on M4 to M9 measure facing edges only. A shape that touches the seam off a pin is caught by the metal
  check (seam-01).


Release 1.3: the low-power build
================================

Release 1.3 is a low-power build of the 1.1 GHz grade, for a chip whose sixteen channels run close to
their thermal budget. It has release 1.1's function bit for bit and fits the same slot, with the same
outline, pins, supply mesh and bump map, and the same clock insertion delay within 5 ps (the
specification, section Release 1.3). Its standard cells take 10.20 mW on the workload at TT, against
12.21 mW in release 1.1 and the limit of 10.38 mW.

The saving comes from three places. Release 1.1's budget by cell group is in
`power-01 <../runs/power-01.rst>`__, and the build's four trial layouts are in
`power-02 <../runs/power-02.rst>`__.

.. table:: Where release 1.3 saves standard-cell power against release 1.1 (signoff-10)

   ================= ======== ============================================================================
   cells             saving   change
   ================= ======== ============================================================================
   flops             0.50 mW  lane stages 4 to 6 are not clocked for a pixel of zero dose (47% of the
                              workload's pixels), and the merge's share registers load only on a request
   clock network     1.26 mW  fewer and larger leaves, gates centred on their flops and no head buffers
                              under the gates, with the root sized back to release 1.1's mean arrival
   other logic       0.25 mW  mostly synthesis at high effort for area
   ================= ======== ============================================================================

A routed power recovery stage runs before the final stage. The plan and the RTL change were reviewed
(design review, rows L1 to L4 and P1 to P8), and a formal proof, ``make lp-proof``, holds the build's
RTL to release 1.1's (see the open items below).

Sign-off
--------

The release run signoff-10 at commit 47be44f failed the build, because its clock tree stage gave one
cell and one net the same name, ``clk_root_stage``. Commit 75281b8 renamed them, and the build was then
signed off under the release bars in the same build folder. The release run signoff-11, ``make release``
on a fresh clone of 6ab1653, signed off all four configurations of that time with nothing pending and
reproduced the build's DEF. The commits after 6ab1653 add the build's formal proof against release 1.1
(``make lp-proof``, which ``make release`` does not run) and documents.

.. table:: Sign-off of release 1.3

   ================================= =============================================================
   item                              run
   ================================= =============================================================
   final layout first signed off     `signoff-10 <../runs/signoff-10.rst>`__, commit 75281b8,
                                     under the release bars, 31 checks passed
   first release run from a clone    `signoff-11 <../runs/signoff-11.rst>`__, commit 6ab1653
   last release run                  `signoff-12 <../runs/signoff-12.rst>`__, commit 68a42e4
   release run with the manifest     `signoff-13 <../runs/signoff-13.rst>`__, commit 1e96eb0
   final DEF, MD5                    ``06ea7671404f6832ee6e1d286ab11389``
   ================================= =============================================================

.. figure:: ../runs/layout_lp.png
   :width: 380px
   :alt: Routed layout of release 1.3

   Routed layout of release 1.3 (signoff-10).

Figures against release 1.1
---------------------------

Release 1.1's figures come from signoff-07 and the build's from signoff-10, which signoff-11 reproduced
to the last digit. The outline, pins, mesh, sustained rate, latency, gated share, routing layers and the
bench, coverage and mutant figures are release 1.1's.

.. table:: Release 1.3 against release 1.1

   ============================================= =========================== ==============================
   figure                                        release 1.1                 release 1.3
   ============================================= =========================== ==============================
   setup at SS, func and shift                   +46.2 ps, +3,914.7 ps       +21.1 ps, +3,930.6 ps
   hold at SS and FF                             +30.7 ps, +9.4 ps           +29.9 ps, +8.7 ps
   mean clock arrival at SS and FF               222.45 ps, 131.22 ps        222.85 ps, 131.49 ps
   clock arrival check against release 1.1       reference                   +2.32 ps, +1.24 ps
   clock skew                                    34.5 ps                     61.7 ps
   register clock slew at TT                     26.2 ps                     47.1 ps (limit 60)
   SLVT share                                    7.1% routed,                6.3% placed,
                                                 7.2% synthesized            5.3% synthesized
   idle standard-cell power, share of full load  7.0% (1.759 of 25.207 mW)   6.8% (1.479 of 21.733 mW)
   starting and routed utilization               51.82%, 58.82%              51.23%, 57.71%
   static IR drop                                1.03%                       1.02%
   synthesized and placed cells                  45,661, 53,979              43,396, 51,487
   core scan chains                              15 of 706 and 707 flops     15 of 709 and 710 flops
   faults caught                                 2 of 2, the ECO's           2 of 2
   views read at a top                           within -1.7 to +0.9 ps,     within -1.4 to +0.6 ps
                                                 8 of 8 altered views caught (signoff-12), 8 of 8 caught
   standard-cell power on the workload, TT       12.21 mW                    10.20 mW (limit 10.38)
   power with the macros, TT                     34.49 mW                    32.48 mW
   ============================================= =========================== ==============================

The build's two faults are a zero-dose gate that also stops stage 3 and a share register behind its
neighbour's request bit.

Open items
----------

- The final global route of the build, and since the crossing mends that of release 1.1, may leave one
  gcell edge over the reserve for detailed routing, on M4 at the west edge of bank 3, where the other
  layouts are crowded too. The detailed router clears it.
- The build's clock skew is 38.9 ps against release 1.1's 28.3 ps, and its register clock slew 53.2 ps
  at TT against the limit of 60 ps (signoff-14).
- The RTL change is more than gate enables. The live bit also zeroes a stage-7 share and masks the
  dropped-share count, and a request bit keeps an unloaded share group out of the merge's sums (design
  review, row P2). ``make lp-proof`` proves the build's input stage, lanes, merge and stall controller
  equal to release 1.1's at every output and at the pins of the unchanged units, in every cycle after a
  core reset. Scan shift and the clock domain crossings are outside the proof (the tools document,
  section Proof of the low-power build).
- The power recovery stage keeps one round, about 9 um2 in signoff-14's layout. Threshold voltage was
  not recovered, because a swap in place gave up setup slack that a single pin's slack did not foretell
  (power-02).
- The lane saving scales with the share of zero doses, which is 47% in the project's own synthetic
  workload.


Release 1.2: the 1,250 MHz grade
================================

Release 1.2 adds a second speed grade, with the core clock at 1.25 GHz, for a channel of 9.1 Gpixel/s
at 7.3 pixels a cycle. It has release 1.1's RTL and function bit for bit, and the same outline, pins in
the same places and order, supply mesh, bump map and clock insertion delay within 5 ps, so a chip top can
place either grade in one slot (the specification, section Release 1.2). Releases 1.0 and 1.1 stay as
they are.

The grade needed no RTL change. It is synthesized at high effort, which meets 0.800 ns by the synthesis
estimate in less area than release 1.1's synthesis and starts at 51.75% of the core (design review, row
G3). The layout's repair then closes the clock with threshold voltage and sizing. The layout takes every
signal pin from release 1.0's final DEF, and its spare groups follow the placement. The clock root is a
``BUFx24``, which keeps the mean clock arrival within 5 ps of the 1.1 GHz grade's (row G2). Every bound
that stands for one core period is derived from the clock in the grade's constraints (row G1). The
closure runs are in `closure-1250 <../runs/closure-1250.rst>`__, and what limits the grade's clock and
hold margin in `timing-1250 <../runs/timing-1250.rst>`__.

Sign-off
--------

The sign-off of the grade's layout, grade-04, ended open on the bench's ``reset_ring`` run, and the
release run signoff-08 at a0ec9e4 failed on the same run. That run of the bench missed its own ring
reset at 0.800 ns, although the design did nothing wrong (see `Testbench correction after release 1.1`_). With the
corrected bench, the release run signoff-09 signed the grade off under the release bars, on the same
layout.

.. table:: Sign-off of release 1.2

   ================================= =============================================================
   item                              run
   ================================= =============================================================
   final layout first signed off     `signoff-09 <../runs/signoff-09.rst>`__, commit 49ebbff,
                                     under the release bars, 31 checks passed
   last release run                  `signoff-12 <../runs/signoff-12.rst>`__, commit 68a42e4
   release run with the manifest     `signoff-13 <../runs/signoff-13.rst>`__, commit 1e96eb0
   final DEF, MD5                    ``bb8d25ed4aea5ed0d7cf52cb22da6f58``
   ================================= =============================================================

.. figure:: ../runs/layout_1250.png
   :width: 380px
   :alt: Routed layout of release 1.2

   Routed layout of release 1.2 (grade-04).

Figures against release 1.1
---------------------------

Release 1.1's figures come from signoff-07. The grade's come from the sign-off of grade-04
(closure-1250), which signoff-08 and signoff-09 reproduced, and its bench, fault and clock arrival
figures from signoff-09. The sustained rate, latency (13 cycles at 0.800 ns), gated share, scan chains,
routing layers and coverage and mutant figures are release 1.1's.

.. table:: Release 1.2 against release 1.1

   ============================================= =========================== ==============================
   figure                                        release 1.1                 release 1.2
   ============================================= =========================== ==============================
   core clock period                             0.909 ns                    0.800 ns
   setup at SS, func and shift                   +46.2 ps, +3,914.7 ps       +34.9 ps, +3,921.1 ps
   hold at SS and FF                             +30.7 ps, +9.4 ps           +24.0 ps, +3.3 ps
   reset and crossing bounds                     909 ps                      800 ps, from the clock
   mean clock arrival at SS and FF               222.45 ps, 131.22 ps        222.44 ps, 133.45 ps
   clock arrival check against release 1.1       reference                   +0.85 ps, +2.71 ps
   SLVT share                                    7.1% routed,                9.9% routed (5,241 of
                                                 7.2% synthesized            52,904), 6.0% synthesized
   idle standard-cell power, share of full load  7.0% (1.759 of 25.207 mW)   7.4% (2.169 of 29.489 mW)
   starting and routed utilization               51.82%, 58.82%              51.75%, 58.93%
   static IR drop                                1.03%                       1.18%, with the macros at
                                                                             2.28 and 3.41 mW
   synthesized and placed cells                  45,661, 53,979              44,747, 53,426
   power with the macros, TT                     34.49 mW                    38.97 mW
   faults caught                                 2 of 2, the ECO's           3 of 3
   views read at a top                           within -1.7 to +0.9 ps,     within -1.9 to +1.1 ps,
                                                 8 of 8 altered views caught 8 of 8 altered views caught
   ============================================= =========================== ==============================

The grade's three faults are a reset bound typed as 909 ps, a ring node that serves frames in reset and
a gathered word kept through a ring reset. The bench's twelve runs also pass on the grade's RTL at every
0.01 ns from 0.70 to 1.00 ns (`bench-1250 <../runs/bench-1250.rst>`__).

Open items
----------

- The grade's hold margin at FF is +8.7 ps in signoff-14, after a hold repair stage on the routed
  layout, and paths into the macros rest on the SRAM's typical-only view (timing-1250).
- The grade's mean clock arrival lies 0.63 ps before release 1.1's at SS and 2.13 ps at FF by the
  clock arrival check (signoff-14), so a top balanced for one grade sees the other within 5 ps.
- A core side that keeps its gathered parts through a ring reset (fault ``gather_kept_ring_reset``) is
  caught only by the short ring reset pulses of ``reset_ring``, not by its two mid-load resets. A load
  rewrites each word in order and so overwrites the stale parts (bench-1250). The four-state runs also
  fail on the planted fault, but only because it leaves the part mask with no reset at all, so the mask
  is unknown after power-up. A design that cleared the mask at power-up alone would pass them.


Release 1.1: the ECO
====================

Release 1.1 changes two things that can be seen at the ports. A ``pix_stripe_last`` on a beat other than
63 no longer counts in ``MARK_ERRORS``, so the rasterizer may hold it over the whole last row of a stripe,
and ``ID`` reads 0x5052_4D02 (the interface specification, section Pixels, and the specification,
section Release 1.1). It is a metal-only ECO on release 1.0's routed database. Two ``AO22`` spare
cells of the ring group were put to use, and no cell was added, removed, moved or resized. The clock
tree, scan chains and M8 and M9 straps are release 1.0's. Release 1.0's RTL, model, bench, flow and constraints stay as they are, and
release 1.1's sources are patches in ``eco/`` that ``make eco-src`` applies to a copy.

.. table:: The ECO (eco1-01)

   ============================================ ==============================================================
   figure                                       value
   ============================================ ==============================================================
   register inputs changed                      3 (``u_input.mark_err``, ``u_ring.out_data_q[0]`` and ``[1]``),
                                                the other 24,728 compare points proved equal
   spare cells used                             2 ``AO22x1`` as AND2, and the ring group's tie cell
   cells added, removed, moved, resized         0, 0, 0, 0
   nets rerouted                                11, of at most 16 by the frozen check
   layers with changed wiring                   M1 to M7, no special net
   setup in shift at SS                         16.9 ps less, through the "no ``ID`` read" gate
   Liberty arcs of the ring inputs at SS and FF up to 22.4 ps and 9.7 ps longer
   ============================================ ==============================================================

The worst functional paths are release 1.0's with the same slack at every corner, and the LEF abstracts
of both releases are the same file. The run is recorded in `eco1-01 <../runs/eco1-01.rst>`__.

Sign-off
--------

The ECO's first sign-off passed every check but ``record``, which had no rows for the configuration
yet, and the run with ``--record`` that followed wrote them and passed. The clean rebuild signoff-07 of
commit 1312ef1 then signed releases 1.0 and 1.1 off together under the release bars.

.. table:: Sign-off of release 1.1

   ================================= =============================================================
   item                              run
   ================================= =============================================================
   final layout first signed off     eco1-01, on release 1.0's database
   first under the release bars      `signoff-07 <../runs/signoff-07.rst>`__, commit 1312ef1,
                                     31 checks passed
   last release run                  `signoff-12 <../runs/signoff-12.rst>`__, commit 68a42e4
   release run with the manifest     `signoff-13 <../runs/signoff-13.rst>`__, commit 1e96eb0
   final DEF, MD5                    ``a82284b5511db1d158167e51ff51ae65``
   ================================= =============================================================

.. figure:: ../runs/layout_eco1.png
   :width: 380px
   :alt: Routed layout of release 1.1

   Routed layout of release 1.1.

.. figure:: ../runs/eco1_nets.png
   :width: 480px
   :alt: Nets touched by the ECO and the spares it used, whole die

   The nets that the ECO touched and the two spare cells that it used, over the whole die (eco1-01).

.. figure:: ../runs/eco1_ring.png
   :width: 400px
   :alt: Nets touched by the ECO around the ring spare group

   The same around the ring spare group, from (50, 0) to (80, 25) um (eco1-01).

Release 1.1's figures stand in the reference column of every table of figures in this document.

Open items
----------

- The scripts of the change in metal name one net of release 1.0 by its name, the frame decode's "no
  ``ID`` read" (``_015383_``), and check only its driver's cell type. In the netlist of the mended RTL that name
  belongs to another net, which is why release 1.1 is now laid out from its own sources.


Release 1.0
===========

Release 1.0 is the block as first specified, one flat block on ASAP7 at 1.1 GHz, the channel pixel
rate plus 10% for conflict stalls, with eight 128x64 bank macros and two 64x256 map macros (the
specification). Its layout carries 522 spare cells in 18 groups, placed before global placement, so that
a late fix can be made in metal alone. Release 1.1 was made so.

Sign-off
--------

Its final layout first passed sign-off in signoff-05, a clean rebuild of 21b2d71 with the spare cells
and the die-area goal. The clean rebuild signoff-06 of 1b7548b first signed it off under the release
bars, with its six faults caught and the views read at a top.

.. table:: Sign-off of release 1.0

   ================================= =============================================================
   item                              run
   ================================= =============================================================
   final layout first signed off     `signoff-05 <../runs/signoff-05.rst>`__, commit 21b2d71
   first under the release bars      `signoff-06 <../runs/signoff-06.rst>`__, commit 1b7548b,
                                     30 checks passed
   last release run                  `signoff-12 <../runs/signoff-12.rst>`__, commit 68a42e4
   release run with the manifest     `signoff-13 <../runs/signoff-13.rst>`__, commit 1e96eb0
   final DEF, MD5                    ``af88df5ac13e5797d5b25a5c081874a1``
   ================================= =============================================================

.. figure:: ../runs/layout.png
   :width: 380px
   :alt: Routed layout of release 1.0

   Routed layout of release 1.0.

Figures against release 1.1
---------------------------

Release 1.0 differs from release 1.1 only in the rows below (signoff-06 and signoff-07). Every other
figure is the same.

.. table:: Release 1.0 against release 1.1

   ============================================= ============================== ===========================
   figure                                        release 1.1                    release 1.0
   ============================================= ============================== ===========================
   ``ID``                                        0x5052_4D02                    0x5052_4D01
   ``pix_stripe_last`` off beat 63               not counted                    counted in ``MARK_ERRORS``
   setup in shift at SS                          +3,914.7 ps                    +3,931.6 ps
   synthesized netlist                           45,661 cells, 7.2% SLVT, for   45,614 cells, 6.6% SLVT
                                                 the cone comparison only
   spare cells in use                            2, and the ring group's tie    0
   faults caught                                 2 of 2, the ECO's              6 of 6
   ============================================= ============================== ===========================

Open items
----------

Release 1.0 has no open item of its own. The items common to all releases below hold for it.


Items common to all releases
============================

- The macros' timing, power and so the IR drop rest on the kit's typical-only views, which the sign-off
  command derates by 10%. These figures are estimates.
- The idle-power check takes its parasitics from the flow's extraction, not from the sign-off command's,
  and its activity is zero-delay, so glitches are not counted.
- The bump map of releases 1.0 to 1.3 (VDD from (6.28, 13.0) um and VSS from (33.08, 38.0) um, 50 um
  pitch) is the project's assumption. It is written in ``flow/pdn.tcl`` and in the sign-off
  configurations of those releases, and must change in all of them together.
- The patched bench, which releases 1.1 to 1.4 run, reads its cases from ``build/eco/src``, so the
  design files of those releases work only with the build folder at ``build/``.
- Three things that the plan's review asked to watch cannot be seen at the ports: the port use of each
  bank (design review, row R1), the trace buffer's count at each stripe end (R3) and the lanes'
  registers in the idle window (R6). An own bench that reaches inside the block,
  ``tests/unit/probe_tb.sv``, measures them on the ``steady`` and ``short`` cases. It finds at most 0.5
  reads and 1.0 write a beat for any bank, an empty trace buffer at every stripe end, and no lane
  register change in 1,000 idle cycles. The R3 figure holds for a trace fed one stripe at a time, as that
  bench feeds it. The bench runs on release 1.0's RTL in CI and on the RTL of releases 1.1 to 1.4 in
  their sign-off checks, at its own clock of 0.909 ns.
- The clock arrival check takes about 3 minutes, and its bad input as long again. A late clock root is
  shown by that check's bad input and is not planted as a fault of the sign-off.

- No top has been placed or routed against any release's abstract, and the GDS of releases 1.0 to
  1.3 has not been merged at a top. Their views have been timed at a top by ``make top-check``, ``make
  top-check-1250`` and ``make top-check-lp`` only. The derivative's GDS has been abutted with a copy of
  itself across the seam (Release 1.4).
- The two SPEF files of a release are extracted in sessions of their own and differ in 154 to 329 of
  about 2.4 million lines, in the last digits of a value or in the order of a net's nodes. The cause
  was not looked into, and each corner's model should be used with its own file.


Testbench correction after release 1.1
======================================

The testbench was corrected after releases 1.0 and 1.1 had been released. Its ``reset_ring`` run failed
on the 1,250 MHz grade at 0.800 ns, although the design did nothing wrong. The bench took the count of
ring resets when each map word started and compared it only before an attempt, so a reset in the last
30 ns of a word's 110 ns attempt went unseen. Whether the run failed depended on where the core period
put the reset.

Now a map load takes the count once and stops at any ring reset after its start, and a swap request
follows the same rule. The run places its mid-traffic resets from the load's own frames, one within a
word and one between two words. Two planted faults of the ring reset make it fail. The sweep below ran
as ``make bench-sweep`` at commit 6507947, whose bench and RTL are those of the release run signoff-09.

.. table:: The corrected bench (bench-1250)

   ================================= ============== =================================
   RTL                               core periods   runs passed, both simulators
   ================================= ============== =================================
   1,250 MHz grade                   0.70 to 1.00   744 of 744
                                     ns, every
                                     0.01 ns
   release 1.1                       0.909 ns       24 of 24
   release 1.0                       0.909 ns       24 of 24
   ================================= ============== =================================

The RTL, layouts and constraints of releases 1.0 and 1.1 are unchanged, and their sign-off since
signoff-09 runs the corrected bench with the same final DEFs. ``make signoff-1.0``,
``make signoff-eco1``, ``make handoff-1.0`` and ``make handoff`` still rebuild and sign off the earlier
releases and their views. The record of the correction is
`bench-1250 <../runs/bench-1250.rst>`__.


CI across the releases
======================

CI runs ``.ci/run``, which installs what it needs and calls ``make ci``, and aims at 20 minutes. Each
run below started from a fresh clone of its commit.

.. table:: CI runs

   ======== ======== ===== ================ ============================================ ==========
   release  commit   steps time             conditions                                   run
   ======== ======== ===== ================ ============================================ ==========
   1.2      a0ec9e4  30    35 min 53 s      six cores, beside the release run            signoff-08
   1.2      91a4ca7  30    33 min 5 s       alone on the machine's 15 cores              signoff-09
   1.3      cccbec6  39    13 min 51 s      alone, chains side by side                   signoff-10
   1.3      312d612  39    14 min 30 s      beside the formal proof's last runs          signoff-11
   1.3      4c586ab  41    15 min 54 s      alone, with the build's formal proof         signoff-11
   1.4      3a6a089  47    811 s            an earlier run, before signoff-12            signoff-12
   1.4      68a42e4  47    7 min 27 s       alone, after the release run                 signoff-12
   1.4      1e96eb0  47    8 min 19 s       alone, after the release run                 signoff-13
   1.4      38fea88  47    7 min 41 s       alone, with the release notes                signoff-13
   ======== ======== ===== ================ ============================================ ==========

Every step passed in every run. At 91a4ca7 CI ran over its 20 minutes, and the grade's steps took
11 minutes 52 seconds of it. Since commit 47be44f the steps run in chains side by side, release 1.0's
layout first, since both grades take their pins from it. The low-power build's lock, design, bench,
placement, equivalence, early sign-off and floorplan and constraints checks are among them. Release 1.4
adds the derivative's chain, which starts beside release 1.0's layout on four cores and runs the
derivative's placement, constraints match, equivalence, early sign-off and floorplan check with its bad
copies.

At 1e96eb0, which adds the manifest and the seam check to ``make release`` alone, CI ran the same 47
steps in 499 seconds.

At 68a42e4 the derivative's chain took 263 seconds, and the longest was release 1.1's, with the
low-power build's formal proof, at 370 seconds. The same steps had taken 811 seconds at 3a6a089 in an
earlier run. The stages ran faster in the later run, and the cause was not looked
into.


Sources of the figures
======================

The figures of the first section, and those that an open item marks as signoff-14's, come from the
release run signoff-14. The other sections take theirs from these runs. Release 1.1's figures are those
of the clean rebuild signoff-07. The grade's come from the sign-off of its layout grade-04, which
signoff-08 and signoff-09 reproduced, and the bench, coverage, mutant and fault figures of both from
signoff-09, which ran the corrected bench. The low-power build's figures are those of signoff-10, which
signoff-11 reproduced to the last digit, and the derivative's those of portrait-03, which signoff-12
reproduced to the last digit together with its top, abutment and IR drop estimate checks. The release
run signoff-13 reproduced every final DEF and hand-off view of the five releases. The targets of the grade, the build and the derivative are the 1.1 GHz grade's unless
their own section of the specification names others.

The workload is a synthetic stage trace that the project makes itself (the specification, section
Verification). What limits the clock and the hold margin is recorded in
`timing-01 <../runs/timing-01.rst>`__ for the 1.1 GHz grade and in
`timing-1250 <../runs/timing-1250.rst>`__ for the 1,250 MHz grade.
