route-03: pin-edge keep-outs, one ring chain and the map corners
================================================================

The floorplan check failed on the route-02 layout because the pin strips were soft
blockages, which legalization and repair ignore::

    FAIL keepout: 145 cells stand in the pin-edge keep-out of u_map.u_map1.u_macro
    FAIL keepout: 84 cells stand in the pin-edge keep-out of g_bank\[0\].u_bank.u_ram.u_macro
    FAIL keepout: ... and 953 more

968 cells stood in the strips, among them the 512 TIEHI cells of the banks' write masks,
inverters, scan flops and logic. The macro stage now cuts every row that meets a macro
MACRO_HALO short of it and MACRO_PIN_HALO (2.16 um) short of its pin edge, so the end caps
land at the new row ends outside the strip and no cell can be placed inside. The strip keeps
a placement blockage for the global placer. The banks keep their shift onto the M5 tracks,
and detailed routing stayed at 0 violations. Ties and hold buffers now stand just east or
west of the strips.

The stitcher now takes one ring chain (553 flops) against 15 core chains of 706 and 707,
the fewest ring chains that stay no longer than the core chains. It finds a synchronizer's
first stage by structure, as the floorplan check does: exactly one register of the other
domain in the fan-in of D through any gates, and one register alone in the fan-out. It found
the 12 ``meta`` flops of ``prm_sync``, which the old test through buffers had missed because
of the reset gate in front of D.

Global route
------------

The route-02 flow on this netlist left 3 edges over the reserve. The markers of the last
global route showed where::

    capacity:27 usage:28 congestion:1  (33.63, 0.00)   south of map 1
    capacity:25 usage:26 congestion:1  (33.63, 0.57)   south of map 1
    capacity:24 usage:25 congestion:1  (34.77, 78.09)  south-east corner of map 0

At the south corner, 121 ring and scan pins stood under map 1, because the pin placer had
all of the south edge and packed them from its west end. Their wires left along the 1.1 um
margin between the macro and the die edge (``ring_in_addr``, ``ring_out_data`` and others on
M2, M4 and M6). The pins now keep off the stretch under and over both map macros, the ring
pins take the south edge between map 1 and the clock pins, the trace pins the north centre,
and every pin stands at least eight tracks from the next.

The north corner is crowded by the maps' data buses. Both maps share the 256-bit write
data, whose pins lie on the same line, and the read data of one map reaches the other's
multiplexers, so some 500 routes run along the map pin edges. The map read pins take every
M4 track of the lowest 12 um of each pin edge. The placer had put part of the read
multiplexers under map 0, west of its pin edge, and the read data then turned round the
corner. With the keep-outs and pins fixed, that corner still left 4 edges. The flow now puts
the 256 read multiplexers and the capture register in a region east of the map pin strips,
and keeps the map data nets and the buffers in line with them on M4 to M7.

Each idea was judged first by a global route of the clock tree database without timing,
which also counts edges filled exactly to the reserve, and the promising ones then by the
routing stage itself:

=====================================================  ===========  ===========  ====
Change                                                 Trial route  Stage, last  Kept
=====================================================  ===========  ===========  ====
Keep-outs and pins (reference)                         4            4            yes
Map pin strip of 4.32 um instead of 2.16 um            2            not run      no
Map pin edges moved onto a gcell line (0.432 um east)  0            1            no
M3 capacity cut by 30 to 50% beside the map pin edges  12 to 22     not run      no
Map data nets on M4 to M7                              0 to 1       2            yes
Map select region east of the strips                   0            0            yes
Both                                                   0            0            yes
=====================================================  ===========  ===========  ====

The data nets on M4 to M7 alone crowded M6 over map 0 instead, and the region alone left
1 edge at the first global route of the stage, so both are kept.

The gcell move only shifted the overflow one column east, onto an M7 supply strap beside the
edge, and the capacity cut pushed the routes onto the neighbouring columns, as the reserve
change of route-02 had.

==================================  =============  ===============  ================
Figure                              route-02 flow  keep-outs, pins  map select, M4+
==================================  =============  ===============  ================
Cells in pin strips                 968            0                0
Overflow edges, first global route  2              2                0
Overflow edges, last global route   3              4                0
Router violations                   0              0                0
Setup at SS, global route estimate  +29.2 ps       not kept         +28.9 ps
Hold, global route estimate         +10.6 ps       not kept         +10.2 ps
==================================  =============  ===============  ================

``ROUTE_OVERFLOW_EDGES`` is now 0, so a layout that overflows again stops at the routing
stage. The overflow was never more than four edges and its place moved with the placement.
A later synthesis of the same RTL routed with 0 edges with and without the last two
changes, so these runs show that the corner is cleared, not by how much margin.
