route-02: global route overflow and hold in scan shift
======================================================

With a flat reserve of 25% on M2 to M7, the global route left 21 gcell edges one track over
the reserve, all along the pin edges and corners of the two map macros, whose 520 pins on M4
line one 46.8 um edge each. The reserve now shrinks with height (25% on M2 and M3, 20% on M4
and M5, 10% on M6 and M7), since pin access crowds the low layers and the upper ones carry
long straight wires. The first route then had no overflow, but the incremental route after
repair left 7 edges, where the 997 hold buffers of that repair stood. The stage now routes
afresh after repair and lets the router take up to 100 rounds, which ended at 0 and 0.

Port buffers (below) brought 2 to 5 edges back at the same corners. Two fixes made it worse
or did not run: a smaller reserve on M2 and M3 inside the map pin strips gave 22 and 38 edges,
and a hard placement blockage in the strips failed the placement check on the end caps that
stand there. Delay cells for hold (``HB1xp67`` to ``HB4xp67``, which the SRAM inputs need
most) cut the hold buffers and 70 um2 of area, but the corners still overflow by one track
on 2 or 3 edges. Detailed routing closed every run with no violation, so the stage allows 5
such edges (``ROUTE_OVERFLOW_EDGES``) and the overflow stays open.

A sign-off timing run on the first routed layout showed hold misses in scan shift, where
both clocks come from one source and the scan ports and resets are timed::

    fail removal/shift/SS: -0.067676 ns, rst_n to u_core_reset.meta_n$_DFF_PN0_/RESETN
    fail hold/shift/SS: -0.055255 ns, scan_in[0] to u_input.s1_dose_q[0]$_DFF_P_/SI
    fail hold/shift/FF: -0.036243 ns, scan_in[0] to u_input.s1_dose_q[0]$_DFF_P_/SI; 54 of 23656 endpoints miss
    hold/shift/FF: -0.0197 ns, u_ring.wr_gray[0] (ring_clk) to u_ring.u_sync_wr_gray.meta[0] (clk)

The clock tree and routing stages now read the shift constraints as a second mode after setup
repair and before hold repair. Setup repair with both modes loaded resized 20,221 cells to
chase the shift path from ``rst_n`` to ``pix_ready`` through the synchronizer bypass, which no
layout can meet (5 ns in, 5 ns out at 10 ns). The same run also failed 82 ports with no buffer
between port and logic, so placement now buffers every port, the held scan inputs and
``test_mode`` included. Hold moved by up to 8 ps between the global route and extraction
(+5.1 to -2.3 ps in shift at FF), so repair now keeps 10 ps of hold in hand.

==================================  ============  ============  ============
Figure                              first route   shift mode    final
==================================  ============  ============  ============
Overflow edges, last global route   21            0             2
Router violations                   0             0             0
Setup at SS, extracted              +26.8 ps      +27.6 ps      +32.7 ps
Hold at FF, functional              +7.4 ps       +5.6 ps       +10.2 ps
Hold at FF, shift                   not repaired  -2.3 ps       +10.2 ps
Ports without a buffer (sign-off)   82            60            see signoff-01
Area with macros                    13,711 um2    13,752 um2    13,693 um2
==================================  ============  ============  ============

Extracted figures are the layout tool's own extraction in the final stage. The shift setup
miss from the resets to the ready outputs is a matter of the constraints and stays open.
