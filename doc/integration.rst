=================================
Berneray-PRM integration notes
=================================

The chip carries 16 copies of ``prm``, one for each column group of the beam array. Each copy is one flat
hard block with its own clock tree, power grid and scan chains. This note says what the chip top must give
the block and what it gets back. The ports and registers are specified in the interface specification, and
the figures below are those of release 1.1 in the release run signoff-15, whose release 1.1 is
signoff-14's layout with the same figures, unless a line says otherwise.
Release 1.1 differs from release 1.0 in two things at the ports (a stripe mark off beat 63 is no longer
counted, and ``ID`` reads 0x5052_4D02). It is laid out from its own sources by release 1.0's stages and
settings, so its LEF abstract has release 1.0's outline, pins and M8 and M9 mesh, which sign-off's frozen
check holds, while its netlist, parasitics and timing models are its own (the specification, section
Release 1.1).


Views
=====

Each release's views stand in a folder of their own: ``build/handoff-1.0`` (release 1.0),
``build/handoff`` (1.1), ``build/handoff-1250`` (1.2), ``build/handoff-lp`` (1.3) and
``build/handoff-portrait`` (1.4). A chip team takes the nine files of the table below from the folder of
the release it places, and nothing else from the build. ``make release`` rebuilds every layout, signs
it off under the release bars and then writes the views, and ``make handoff`` (or ``handoff-1.0``,
``handoff-1250``, ``handoff-lp``, ``handoff-portrait``) writes one release's views from a routed build.

The manifest of the hand-off views lists each file with its size and MD5 as the release run wrote it,
and the MD5 of the final DEF that they come from, so a received set can be checked with ``md5sum``. The
GDS alone carries the time at which it was written, in its library and cell headers, so its full MD5
changes with every merge. The manifest therefore also gives its MD5 with those dates blanked, which is
what ``make manifest`` compares in the next release run.

.. table:: Hand-off views

   ================== ======================================================================================
   file               contents
   ================== ======================================================================================
   ``prm.gds``        layout, with the kit's cells; the SRAM macros are empty cells to be merged at the top
   ``prm.lef``        abstract, 190.404 x 126.900 um, 332 pins, obstructions on every layer from M1 to M9
   ``prm_SS.lib``     timing model at SS, 0.63 V, 100 C
   ``prm_FF.lib``     timing model at FF
   ``prm.v``          final netlist, without fill and taps
   ``prm_SS.spef``    parasitics, extracted in the slow corner's session
   ``prm_FF.spef``    parasitics, extracted in the fast corner's session
   ``prm_func.sdc``   functional constraints, with the mean clock arrival of this layout written in
   ``prm_shift.sdc``  scan shift constraints, likewise
   ================== ======================================================================================

Each timing model is written in a session that loads its corner alone, from the functional SDC without
its driving cells, so the fast model keeps the fast clock-to-output times. Every arc carries the block's
5% derates, so a top that derates its own cells must give the block's cell a derate of 1.0, or the block
is derated twice. The scan outputs have no arcs, as the functional SDC leaves them untimed, and the
models serve the functional mode only. Scan shift at the top is timed with the netlist, the SPEF and
``prm_shift.sdc``.

``make top-check`` reads the views as the top will: a top netlist that holds one ``prm``, the abstract
and one corner's model, with the port budgets below as the top's delays, against the flat block at the
same corner. In the release run every port of the model came within -1.7 to +0.9 ps of the flat block
once the block's credit for the common part of its clock tree was taken off. The model is tighter by
that credit at the outputs, by up to 12.7 ps at ``trace_ready`` and ``out_valid``. Run views-01 found and
fixed two faults of the views, clock-to-output arcs without the derates and arcs on ``scan_out``. The same check compares the
abstract's pins with the layout, both models' pins with the netlist, and the arcs of the two models.
It has not placed or routed a top against the abstract, nor merged the GDS into a top. Only the
derivative's GDS has been abutted with a copy of itself, by the seam check in the section on the
portrait derivative.

The kit has one set of extraction rules, but the two SPEF files are extracted in sessions of their own
and are not equal. In the views of signoff-13 they differ in 154 to 329 lines of about 2.4 million,
in the last digits of a value or in the order of a net's nodes, and the cause was not looked into.
Each corner's model should be used with its own file.

Every path through the SRAM macros rests on the kit's typical-only macro views, which sign-off derates by
10%. The macros' timing, power and the IR drop are therefore estimates.



Either grade in one slot
========================

Release 1.2 adds the 1,250 MHz grade, which runs the core clock at 0.800 ns with release 1.1's function
(the specification, section Release 1.2). A top can place either grade in the same slot. ``make
handoff-1250`` writes the grade's views into ``build/handoff-1250``, with the same files as the table
above.

.. table:: The two grades at the top (signoff-15)

   ================================= =============================== ===============================
   item                              1.1 GHz grade (release 1.1)     1,250 MHz grade
   ================================= =============================== ===============================
   outline                           190.404 x 126.900 um            the same
   pins                              330 signal pins                 the same places, layers, order
   M8 and M9 mesh, bumps             as in section Power             the same
   function, registers, ``ID``       0x5052_4D02                     the same
   ``clk`` period                    0.909 ns                        0.800 ns
   mean clock arrival, SS            228.6 ps                        227.5 ps
   mean clock arrival, FF            135.5 ps                        136.7 ps
   timing models                     ``prm_SS.lib``, ``prm_FF.lib``  the grade's own, with other arcs
   power on the workload, TT         34.5 mW at 1.1 GHz              38.7 mW at 1.25 GHz
   macros' power in that figure      22.3 mW                         25.4 mW
   static IR drop, worse rail        1.03%                           1.19%
   ================================= =============================== ===============================

The abstracts of the two grades have the same pins, shapes and layers (``make lef-pins``), and the
sign-off's frozen check holds the grade's outline, pins, pin order and M8, V8 and M9 to release 1.0's
layout. The mean clock arrival at the core registers, from which the port budgets count, lies within 5 ps
of release 1.1's at SS and FF (-1.10 and +1.19 ps by the project's clock arrival check), so the top's
clock tree can serve either grade with the same balance and the same port budgets in nanoseconds. The
top must still time the slot with the timing models of the
grade it places, since the arcs differ, and it must run ``clk`` at 0.800 ns for the faster grade. The
grade draws 4.2 mW more than release 1.1 on the workload, most of it in the macros, whose power the
specification scales with the clock (2.28 mW a bank and 3.41 mW a map). The drop stays well inside the 3%
of a block fed at its bumps.

The low-power build in the same slot
====================================

Release 1.3 is a low-power build of the 1.1 GHz grade with release 1.1's function, and a drop-in for
it (the specification, section Release 1.3). It has the same outline, pins, pin order, M8 and M9 mesh
and bumps, which the sign-off's frozen check holds to release 1.0's layout, and the same abstract pins
(``make lef-pins-lp``). ``make handoff-lp`` writes its views into ``build/handoff-lp``, with the same
files as the table above.

.. table:: Release 1.1 and the low-power build at the top (signoff-15)

   ================================= =============================== ===============================
   item                              release 1.1                     low-power build (release 1.3)
   ================================= =============================== ===============================
   function, registers, ``ID``       0x5052_4D02                     the same
   ``clk`` period                    0.909 ns                        the same
   mean clock arrival, SS            228.6 ps                        228.0 ps
   mean clock arrival, FF            135.5 ps                        133.4 ps
   power on the workload, TT         34.5 mW                         32.6 mW
   standard cells in that figure     12.19 mW                        10.340 mW
   static IR drop, worse rail        1.03%                           1.02%
   ================================= =============================== ===============================

The insertion delay, the mean clock arrival at the core registers from which the port budgets count,
lies within 5 ps of release 1.1's at SS and FF (-0.61 and -2.03 ps by the sign-off figures, -0.55 and -2.00 ps by
the project's clock arrival check), so the top's clock tree and port budgets serve either
build. The build's tree is shaped differently below the root, so the top must time the slot with the
build's own timing models, whose arcs differ from release 1.1's.

The portrait derivative in a row of channels
============================================

Release 1.4 is the low-power build in a slot of its own, for a chip whose sixteen channels stand in one
row between the rasterizers on the north and the blanker serializers on the south (the specification,
section Release 1.4). It has the build's function, registers, ``ID`` and timing budgets, but its
outline, pins, mesh and bumps are its own, and it is no drop-in for releases 1.0 to 1.3. ``make
handoff-portrait`` writes its views into ``build/handoff-portrait``, with the same files as the table
above. The abstract is 126.144 by 189.270 um with 330 signal pins.

.. table:: The derivative at the top (signoff-15)

   ================================= ==============================================================
   item                              derivative (release 1.4)
   ================================= ==============================================================
   outline                           126.144 x 189.270 um, the channel pitch of the row
   channel pitch against the grid    73 times 1.728 um, so every channel's tracks and pins stay on
                                     the site, M3, M5 and M7 grids
   ``clk`` period                    0.909 ns
   mean clock arrival, SS            251.4 ps at the core registers
   mean clock arrival, FF            148.7 ps
   mean ``ring_clk`` arrival         261.1 ps at SS and 146.9 ps at FF at the ring's registers
   power on the workload, TT         32.3 mW, 10.12 mW of it in standard cells
   static IR drop, own bump map      1.03% VDD and 1.06% VSS at sign-off
   ================================= ==============================================================

The insertion delay is the mean clock arrival above, from which the port budgets count. The top's clock
tree must deliver ``clk`` to the pin of every channel at the same time within its own budget, and the
top times each channel with the derivative's own models, whose arcs differ from release 1.3's.

Abutment
--------

Neighbouring channels abut on their east and west edges, and only the register ring's frame fields cross
them. Each ``ring_out_*`` pin on the east edge stands at the height, on the layer and with the shape of
its ``ring_in_*`` partner on the west edge, so channel k's ``ring_out_*`` pins meet channel k+1's
``ring_in_*`` pins without a wire. The first channel's ``ring_in_*`` pins and the last channel's
``ring_out_*`` pins are the ring's ends, which the top reaches from outside the row.

.. table:: Pins by edge

   ===== ============================================================================== ====
   edge  pins                                                                           count
   ===== ============================================================================== ====
   north ``pix_*`` from x 38.5 to 71.2 um, ``trace_*`` from 71.9 to 84.6 um             102
   south ``ring_clk``, ``ring_rst_n``, ``ring_node_id`` from x 4.3 to 6.3 um, ``clk``   126
         at 62.3 um and ``rst_n`` at 61.2 um, ``out_*``, ``scan_*`` and ``test_mode``
   west  ``ring_in_*`` on M4, from y 3.024 to 22.224 um, 0.384 um apart                 51
   east  ``ring_out_*`` on M4, each at its partner's height                             51
   ===== ============================================================================== ====

``ring_clk``, ``ring_rst_n`` and ``ring_node_id`` enter on the south edge, since the seam has no width
and the top could not reach them there. Each channel takes its own node number from the top. The M8
straps run to the east and west edges, where those of the neighbouring channels meet them net to net,
and nothing else stands on M8 and M9 at the seam.

``make seam-check-portrait`` reads this in the layout. It places the final GDS twice, the east copy at
the die's width, and runs the platform's KLayout DRC deck over a window across the seam, 3 um each side
and 6 um on M8 and M9, against the same windows of one channel alone. It then requires every piece of
metal at the seam to meet a piece of the same net on the other side, on the same layer and over the same
span. In signoff-13 the pair gave no DRC marker of its own, and only the 51 ring pins on M4 and the 37
M8 straps (19 VDD and 18 VSS) reach the seam, each meeting its partner (run seam-01). The check covers
two channels, which stand for every inner seam of the row, but not the row's ends, where channels 0
and 15 face the top. It reads nets from the final DEF's pins and does no chip-level LVS, and the SRAM
macros are empty cells in the GDS.

The frame path from one channel's ring output registers to the next channel's input registers runs
through the seam alone, so its hold depends on the skew of ``ring_clk`` between neighbours. These notes
assume at most 50 ps between two neighbours, either way. ``make top-check-portrait`` abuts two
channels and times that path with the Liberty models and flat at SS and FF. With both clocks on time
the seam has 133.2 ps of hold at FF and 264.5 ps at SS, so the east channel's clock may be up to
133.2 ps later than the west channel's. With the assumed 50 ps it keeps 83.2 ps of hold at FF
(signoff-15). Setup
has over 8 ns, so an early east clock does not matter at 100 MHz.

Bumps
-----

The derivative is fed at a bump map of its own, ``signoff/prm_portrait.bumps.toml``, which the grid stage
and sign-off both read: VDD from (6, 6) um and VSS from (31, 31) um in the block's frame, each 50 um
apart, twelve VDD and eight VSS bumps, each over a crossing of its own net's M8 and M9 straps. In a row
at 126.144 um pitch the chip's bump grid falls 26.144 um further on each channel. ``make
ir-offsets-portrait`` estimates the drop with the grid moved by the four half-pitch offsets and by those
of the sixteen channels. Its worst is 0.949% on VDD and 1.030% on VSS, 1.19 and 1.01 times its own
figure for the block's own map (0.797% and 1.017%). Applied to the sign-off figures that would be about
1.15% and 1.06%, within the 3% budget. These are estimates of the flow's own analysis, which reads the
drop differently from sign-off's, and no sign-off figure.


Clocks and resets
=================

``clk`` runs at 1.1 GHz (0.909 ns) and ``ring_clk`` at 100 MHz, asynchronous to it. In scan shift both run
at 10 ns. The top should balance its own tree to the block's insertion delays, since the port budgets
below count from the mean clock arrival at the block's registers.

.. table:: Mean clock arrival at the registers, from the clock pin (signoff-15)

   ========================= ======== ======== ========
   clock                     SS       TT       FF
   ========================= ======== ======== ========
   ``clk``                   228.6 ps 168.8 ps 135.5 ps
   ``ring_clk``              119.7 ps 88.1 ps  70.5 ps
   ``clk``, release 1.0      214.6 ps 158.4 ps 127.3 ps
   ``ring_clk``, release 1.0 121.1 ps 89.1 ps  71.1 ps
   ========================= ======== ======== ========

Releases 1.0 and 1.1 have the same outline and pins but clock trees of their own, and release 1.0's
``clk`` arrives 14.0 ps earlier at SS, so a top balanced for one is not balanced for the other. The
skew of ``clk`` is 28.3 ps, and the registers at the ports lie within 12.3 ps of the mean arrival.
The SDC takes one register near the mean as its reference, at its late arrival for input setup and output
hold and its early arrival otherwise (203.4 and 238.8 ps at SS, 120.3 and 140.4 ps at FF for ``clk``,
signoff-06).

At power-up both resets must be asserted together, and ``rst_n`` must stay low for at least five
``ring_clk`` cycles after ``ring_rst_n`` falls. The core then sees both resets at once, which puts map 0 in
service, and the ring reset empties the ring crossing on both sides. Later either reset may be asserted
alone at any time, and neither changes the serving map. Two resets whose in-reset periods overlap count as
both together, and otherwise each is a reset of one domain alone. Within three core cycles of either end of
a period either outcome can occur. The edge counts at every port, and with them the in-reset periods, are
given in the interface specification, section Resets at the ports.

Inside the block each reset is bounded to its synchronizer by a maximum delay of one period that leaves
out the clock latency. The models carry each reset as a setup arc against its clock, with the block's
insertion delay already inside it. A top that copies the block's bound onto these pins counts that delay
twice, 215 ps at SS in signoff-06. The top should instead bound the reset wire to the pin. The block
uses 53.1 ps of the bound for ``rst_n`` and 60.9 ps for ``ring_rst_n`` at SS (signoff-06).


Port timing
===========

.. table:: Budgets at the block's pins, counted from the mean clock arrival

   ========================================= ================= ====================
   ports                                     input delay       output delay
   ========================================= ================= ====================
   ``pix_*``, ``out_ready``                  410 ps            365 ps (``pix_ready``)
   ``trace_*``                               500 ps            365 ps (``trace_ready``)
   ``out_*``                                                   365 ps
   ``ring_*``                                5 ns at 10 ns     5 ns at 10 ns
   every port in scan shift                  5 ns at 10 ns     5 ns at 10 ns
   ========================================= ================= ====================

Inputs were timed driven by ``BUFx4_ASAP7_75t_L`` and outputs loaded with 5 fF. Every output is driven
from flops through a few gates at most, and every port has a buffer next to its pin.

.. table:: Pins

   ===== ===== ===================================================================================== ====
   edge  layer ports                                                                                 pins
   ===== ===== ===================================================================================== ====
   west  M4    ``pix_*``, between the two map macros                                                 68
   east  M4    ``out_*``                                                                             84
   north M5    ``trace_*``                                                                           34
   south M5    ``ring_*``, ``scan_*``, ``test_mode``, with ``clk`` and ``rst_n`` at the centre       144
   ===== ===== ===================================================================================== ====


Register ring and maps
======================

Each copy takes its node id from ``ring_node_id``, a strap held static, and answers the frames whose
``addr[15:12]`` equals it. A frame passes through the node in one ``ring_clk`` cycle, so each node adds one
cycle to the ring. The register map is in the interface specification.

A calibration map image takes 512 ring writes, at least 5.12 us. The host loads the map that does not
serve, requests a swap, and the swap takes effect at the end of the open stripe, or at once with no stripe
open. After a reset of either domain the host reads ``MAP_STATUS`` until bit 4 is set, starting no
earlier than five ring cycles after ``rst_n`` fell if the core was reset, before it trusts bits 0 and 1 or
writes a map. Bit 4 is set within 16 ring cycles of the release.


Power
=====

The block is fed only at bump points on its M9 straps, 50 um apart for each rail: VDD from (6.28, 13.0) um
and VSS from (33.08, 38.0) um in the block's frame, and the M8 straps are placed so that every bump stands
on an M8 and M9 crossing. The top must place its bumps there, or the grid must be redrawn. On the workload
at TT (0.7 V) the block draws 34.5 mW, about 49 mA on each rail, of which the macros take 22.3 mW at the
specification's 2.0 mW for each bank and 3.0 mW for each map. Its static drop is 1.03% on the worse rail
(7.2 mV). The block takes the whole 3%
budget only while it is fed directly at its bumps. Where the chip adds a grid level between the bumps and
the block, the drops add, and the 3% must be shared out between the levels.


Scan
====

Scan shift runs at 100 MHz on both clocks with ``test_mode`` and ``scan_en`` high and both resets held
inactive, which the shift SDC sets by case analysis. The 16 chains are stitched by location and stay
within one clock domain. The 36 spare flops of the layout are in no chain.

.. table:: Scan chains of the signed-off layout

   ========== ============ ====== ==================
   chains     domain       flops  ``scan_out``
   ========== ============ ====== ==================
   0          ``clk``      708    true
   1 to 14    ``clk``      707    inverted
   15         ``ring_clk`` 553    inverted
   ========== ============ ====== ==================

ASAP7's scan flop has only an inverted output, so a chain's polarity depends on its path, and a new layout
can change it. ``make scan-sim`` traces the chains of the final netlist and writes their lengths and
polarities into its build folder. The reset synchronizer flops are not scanned.


Estimates
=========

The kit has typical-only views of both SRAM macros, which sign-off derates by 10%. Every figure that
rests on them is an estimate: the paths into and out of the macros (the map read at the pixel inputs, the
bank reads and writes), the macros' power at the specification's 2.0 and 3.0 mW, and so the total power,
the rail currents and the IR drop.


Spare cells
===========

The layout carries 522 spare cells in 18 groups, inputs tied low and outputs open, each group beside the
registers that it serves (the specification, section Spare cells). Every release leaves all of them
unused. A fix in metal alone changes M1 to M7 only, and the views are then written again by ``make
handoff``.


Levels
======

The block is one flat level. It holds no hardened partition, so no flat timing across levels is run inside
it. At the chip top the block is timed through its Liberty models, and a flat run of the top with the
block's netlist and SPEF is the way to see the paths that the models summarize.
