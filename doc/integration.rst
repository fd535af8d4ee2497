=================================
Berneray-PRM integration notes
=================================

The chip carries 16 copies of ``prm``, one for each column group of the beam array. Each copy is one flat
hard block with its own clock tree, power grid and scan chains. This note says what the chip top must give
the block and what it gets back. The ports and registers are specified in the interface specification, and
the figures below come from the sign-off run signoff-03 unless a line says otherwise.


Views
=====

``make handoff`` writes the views of the signed-off layout into ``build/handoff``.

.. table:: Hand-off views

   ================== ======================================================================================
   file               contents
   ================== ======================================================================================
   ``prm.gds``        layout, with the kit's cells; the SRAM macros are empty cells to be merged at the top
   ``prm.lef``        abstract, 190.404 x 126.900 um, 332 pins, obstructions on the used layers
   ``prm_SS.lib``     timing model at SS, 0.63 V, 100 C
   ``prm_FF.lib``     timing model at FF
   ``prm.v``          final netlist, without fill and taps
   ``prm_SS.spef``    parasitics (the kit has one set of extraction rules, so both files are equal)
   ``prm_FF.spef``    parasitics
   ``prm_func.sdc``   functional constraints, with the mean clock arrival of this layout written in
   ``prm_shift.sdc``  scan shift constraints, likewise
   ================== ======================================================================================

Each timing model is written in a session that loads its corner alone, from the functional SDC without
its driving cells, so the fast model keeps the fast clock-to-output times. The models leave out the false
path to ``scan_out``, so they are tighter there than the block. No top level has read these models yet.

Every path through the SRAM macros rests on the kit's typical-only macro views, which sign-off derates by
10%. The macros' timing, power and the IR drop are therefore estimates.


Clocks and resets
=================

``clk`` runs at 1.1 GHz (0.909 ns) and ``ring_clk`` at 100 MHz, asynchronous to it. In scan shift both run
at 10 ns. The block's own tree gives ``clk`` an insertion delay of 227 ps at SS, 168 ps at TT and 135 ps at
FF, with 31 ps of skew, and the registers at the ports lie within 14 ps of that mean. The top should balance
its own tree to these latencies, since the port budgets below count from the mean clock arrival.

At power-up both resets must be asserted together, and ``rst_n`` must stay low for at least five
``ring_clk`` cycles after ``ring_rst_n`` falls. Only then does the core see both resets at once, which
empties the ring crossing on both sides and puts map 0 in service. Later either reset may be asserted alone
at any time, and neither changes the serving map. The edge counts at every port are given in the interface
specification, section Resets at the ports.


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
from flops through a few gates at most, and every port has a buffer next to its pin. Pins are placed by side:
pixels on the west edge between the two map macros, doses out on the east, the trace at the north centre,
and the ring, test, ``clk`` and ``rst_n`` ports on the south, with ``clk`` and ``rst_n`` at its centre.


Register ring and maps
======================

Each copy takes its node id from ``ring_node_id``, a strap held static, and answers the frames whose
``addr[15:12]`` equals it. A frame passes through the node in one ``ring_clk`` cycle, so each node adds one
cycle to the ring. The register map is in the interface specification.

A calibration map image takes 512 ring writes, at least 5.12 us. The host loads the map that does not
serve, requests a swap, and the swap takes effect at the end of the open stripe, or at once with no stripe
open. After a reset of either domain the host reads ``MAP_STATUS`` until bit 4 is set (within 16 ring
cycles of the release) before it trusts bits 0 and 1 or writes a map.


Power
=====

The block is fed only at bump points on its M9 straps, 50 um apart for each rail: VDD from (6.28, 13.0) um
and VSS from (33.08, 38.0) um in the block's frame, and the M8 straps are placed so that every bump stands
on an M8 and M9 crossing. The top must place its bumps there, or the grid must be redrawn. On the workload
at TT the block draws 34.5 mW, of which the macros take 22.3 mW at the specification's 2.0 mW for each bank
and 3.0 mW for each map. Its static drop is 1.04% on VDD and 0.92% on VSS. The block takes the whole 3%
budget only while it is fed directly at its bumps. Where the chip adds a grid level between the bumps and
the block, the drops add, and the 3% must be shared out between the levels.


Scan
====

Scan shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high and both resets held inactive. The 16
chains are stitched by location and stay within one clock domain.

.. table:: Scan chains of the signed-off layout

   ========== ============ ====== ==================
   chains     domain       flops  ``scan_out``
   ========== ============ ====== ==================
   0 to 9     ``clk``      707    inverted
   10 to 14   ``clk``      706    true
   15         ``ring_clk`` 553    inverted
   ========== ============ ====== ==================

ASAP7's scan flop has only an inverted output, so a chain's polarity depends on its path, and a new layout
can change it. ``make scan-sim`` traces the chains of the final netlist and writes their lengths and
polarities into its build folder. The reset synchronizer flops are not scanned.


Levels
======

The block is one flat level. It holds no hardened partition, so no flat timing across levels is run inside
it. At the chip top the block is timed through its Liberty models, and a flat run of the top with the
block's netlist and SPEF is the way to see the paths that the models summarize.
