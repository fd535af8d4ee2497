signoff-02: clean rebuild with the keep-outs, one ring chain and the crossing entries
=====================================================================================

``make signoff`` ran from an empty build folder, through synthesis, layout and the GDS merge,
then the sign-off command on both modes at SS, TT and FF, then the project's own checks. It
took 21 minutes on 8 threads. The layout follows route-03, with the power grid and the
SRAM views then in the working tree. Every check of the command passed but one::

    SIGNOFF FAIL prm (not signed off): 28 passed; failed: record; not applicable: frozen,
    antenna, rebuilt, levels, faults
    error run: runs/signoff.csv has no row for prm: run once with --record, and commit it

The record check compares the main figures with ``runs/signoff.csv``, which no passing run
had written yet. A second run of the command on the same build, with ``--record``, passed
every check in 13 minutes and wrote 21 figures into that file::

    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The next run compares its figures with these. The project checks below come from the first
run.

==========================  ==========  ==========  ==========
Figure                      SS          TT          FF
==========================  ==========  ==========  ==========
Setup slack, func           +36.2 ps    +187.4 ps   +231.7 ps
Hold slack, func            +27.0 ps    +17.6 ps    +8.5 ps
Setup slack, shift          +3,916 ps   +4,265 ps   +4,458 ps
Hold slack, shift           +26.7 ps    +16.3 ps    +8.5 ps
Clock latency, clk          227 ps      168 ps      135 ps
==========================  ==========  ==========  ==========

Skew is 31 ps and register clock slew 31 ps, and the port registers lie within 14 ps of the
mean arrival. Area is 13,734 um2 with macros, 58.5% of the core, with 0 router violations,
0 DRC markers outside the classes that stock blocks show (the deck ran on 52 of 260
windows), and 0 overflow edges on the last global route. The shift setup miss of signoff-01
is gone because the shift constraints now hold both resets inactive.

Crossings
---------

signoff-01 failed the crossings check on 174 crossings that no entry took, and on two
entries that matched nothing, after the ring RTL had changed. The entries now follow
``prm_ring`` as written:

=========================================================  ============  =========
Entry                                                      Scheme        Crossings
=========================================================  ============  =========
``rst_n``, ``ring_rst_n`` into their reset synchronizers   reset         4
``wr_gray``, ``rd_gray``                                   synchroniser  6
``fifo_req``, ``core_fifo_rst``                            synchroniser  2
``mirror_req``, ``mirror_ack_q``                           synchroniser  2
``core_reset_flag`` and the ring's copy back to the core   synchroniser  2
FIFO entries ``g_entry[*].word`` into ``cmd_q``            qualified     172
``snapshot`` into ``mirror`` and the ``snap_*`` registers  qualified     291
=========================================================  ============  =========

The shift-mode entry for the raw resets is dropped. Shift holds both resets by case analysis
and the command searches only the functional mode, so the entry matched nothing. The check
passed with 10 of 10 items and 479 crossings.

Project checks
--------------

============================  ======================================================
Check                         Result
============================  ======================================================
Floorplan and scan targets    no violations, no cell in a halo or pin strip, 15 core
                              chains of 706 and 707 flops, 1 ring chain of 553
Netlist                       SLVT 6.6% after synthesis and 9.6% placed, 98.4% of
                              flops gated
Equivalence, placed netlist   proved (exit 0), scan_en held at 0
Scan shift                    16 chains, 11,153 flops, 4,282 shift cycles
Reset, four states            0 control outputs unknown, RTL and final netlist
Idle power                    1.867 of 25.048 mW, 7.5% of full load
============================  ======================================================

The sustained workload gave 7.984 pixels a cycle (99.81% of the lanes). Static IR drop was
1.04% (7.3 mV). Every path through the SRAM macros, their power and so the IR drop rest on
their typical-only views and are estimates.

Hand-off views
--------------

``make handoff`` wrote the GDS, the final netlist, an abstract LEF, Liberty models at SS and
FF, SPEF at SS and FF, and the SDC of both modes into ``build/handoff``. Each model comes
from a layout session that holds its corner alone and reads the functional SDC without its
``set_driving_cell`` lines. The kit has one set of extraction rules, so both SPEF files hold
the same parasitics. The written SDC files carry the mean clock arrival of this layout in
place of the sign-off command's SDC procedures, so they can be read without it. The model writer left out the
exceptions that end on ports (the false path to ``scan_out``), so the models are tighter
there than the block. The LEF and both models were read back into a new session (one cell,
190.404 x 126.900 um, 332 pins). No top level has timed the models yet.
