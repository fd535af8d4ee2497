spares-01: spare cells for metal-only fixes
===========================================

The layout had no spare cells, so any late fix would have needed new placement. A new stage,
``flow/spares.tcl``, now puts 522 spare cells into the floorplan after the scan swap and before
global placement (``2_5_spares.odb``). They stand in 18 groups of 29, one each for the input stage,
the trace unit, the retire unit and the ring node, four over the lanes, two over the merge crossbar
and one at the pin edge of each bank macro. Every input of a group is tied low by the group's own
``TIELOx1`` and every output is left open. The cells are fixed and marked dont_touch, their tie nets
too. The scan stitcher leaves out the flops that ``SCAN_EXCLUDE`` names, which now include
``spare_*``. The specification's section on spare cells gives the kit and the places.

The build is the spares run of this session, on commit 3be7b93 with the spare-cell changes, in a
build folder of its own. Synthesis was copied from the baseline build of the same commit, and the
flow ran from the floorplan to the GDS with ``NUM_CORES=8`` in about five and a half minutes. A
second run of the finished scripts in another folder gave the same placed and final DEF and netlist,
byte for byte but for their headers. The baseline figures below are that baseline build's sign-off
report, which equal signoff-04's.

Where the groups stand
----------------------

The first placement showed that the placer does not keep every unit in its floorplan region. The
trace buffer lands beside the north map, not under the trace pins, the retire unit's output entries
fill the south-east corner, and most registers of banks 3 and 5 lie east of bank 3's macro and below
the array. The groups follow the placed design where it differs. The floorplan check counts, for
each group, the registers of its unit within two gcells (1.14 um) of the group's outline. At the
first placement the groups at the pin edges of banks 3 and 5 had none of their own bank's::

    bank3   5.4x 2.2 um at (154.4,79.1): retire 27 bank2 11
    bank5   5.4x 2.2 um at (119.0,45.6): bank4 21 bank1 6 bank6 2 merge 1

We tried to place every group at the densest registers of its unit in a quick global placement
inside the spares stage, timing-driven but without repair and without the map select region. That
placement differed from the real one. The input, trace and ring groups and one lane group then had
no register of their unit within 1.14 um, and the bank 0 group had one of its bank. The groups are
therefore placed from the floorplan again, by macros, pins and core edges, and the bank groups serve
the bank pipelines together. With that rule every group has at least six registers of its unit
within 1.14 um, at placement and after routing::

    ok   spares: 18 groups of 29 cells, 522 in all, fixed, tied and open, at least 6 registers served within 1.14 um (merge0)
    ok   chains: 16 chains complete from scan_in to scan_out, 11153 scan flops all on a chain, 36 excluded scan flops on none

Repair and the clock tree left the spares as built. Each repair step warned about the 18 tie nets,
whose fanout it would otherwise have split, and left them alone. The tree builder ran with the spare
flops marked dont_touch and did not stop, because their clock pins hang on the tie net and it never
meets them. After routing every spare kept its cell and its place, all 36 spare flops stood on no
chain, and the chains kept their lengths (15 core chains of 706 and 707 flops and one ring chain of
553).

Results
-------

========================================== ==================== ====================
Figure                                     baseline, 3be7b93    spares-01
========================================== ==================== ====================
placed cells (sign-off)                    53,335               53,979
cell area (sign-off)                       8,275.5 um2          8,352.4 um2
utilization (sign-off)                     58.49%               58.82%
setup slack, func, SS                      +36.2 ps             +46.2 ps
hold slack, func, FF                       +8.5 ps              +9.4 ps
hold slack, func, SS                       +27.0 ps             +30.7 ps
signal wire length                         393,336 um           390,841 um
router violations                          0                    0
final global route overflow                0 edges              0 edges
========================================== ==================== ====================

The 644 extra cells are the 522 spares and 122 more repair and hold buffers. The spares take
64.3 um2, 0.27% of the core. The slack moved by less than the spread between placements, so we read
no gain from the spares into it.

Sign-off checks on this build, each with ``--only`` and its own output folder:

==================================== ======= =================================================================
checks                               verdict notes
==================================== ======= =================================================================
structure, equiv, rtl, placement,    pass    0 unlisted constant outputs and 0 unlisted unread inputs, so no
crossings                                    ``[[allow]]`` entry was added. rtl rests 533 of 35,317 compare
                                             points on random cycles, against 526 in the baseline
slack, electrical, routing,          pass    39, 13, 6 and 4 items
placement
constrained, clocks, sdc             pass    19, 16 and 21 items, with the spare flops' clock pins tied low
==================================== ======= =================================================================

``make equiv`` proved the placed netlist, spares included, equal to the RTL (verdict EQUIVALENT).
``make check-netlist`` passed on the synthesized and the placed netlist, with SLVT at 9.2% and 98.4%
of the flops gated. The netlist check of this working tree leaves the 522 spares out of both shares.
The committed version of that check also passed on the placed netlist, with the 36 spare flops
counted as ungated (98.1%).

``make check-bad`` caught all 22 bad inputs, among them the three new ones::

    ok   spare_group: FAIL spares: group bank3 is missing
    ok   spare_cells: FAIL spares: group merge0 has 3 of 4 NAND2x1_ASAP7_75t_R
    ok   spare_chain: FAIL chains: spare_lanes0_sdfh_0 is excluded by SCAN_EXCLUDE but stands on chain 3

The project's scripts behind ``make scan-sim``, ``make xcheck`` and ``make idle-power`` ran on the
final netlist of this build. The four-state reset check passed, and idle power came to 7.0% of full
load, against 7.5% in signoff-04. The scan shift through all 16 chains passed with no mismatch,
but the scan script failed, because it counts every scan flop that no chain holds and does not know
the spares yet::

    FAIL 36 scan flops are in no chain, for example spare_bank0_sdfh_0
    ok   idle-power: 1.759 of 25.207 mW, 7.0% of full load, at most 15%

The scan script now leaves the ``spare_*`` flops out of its count and fails if one of them stands on
a chain. ``make scan-sim`` on this build folder then remade the layout from the floorplan with the same
scripts and passed::

    36 spare scan flops left out of the chains
    SCAN PASS

Not run
-------

The whole sign-off was not run on this build, so the bench, gate-level simulation, power, IR drop,
DRC, LVS, grid, antenna, the macros, the goals and the record remain unchecked with the spares. Nor
were the hand-off views or the layout picture made. No fix was made with the spares, so no
metal-only change has been routed yet.
