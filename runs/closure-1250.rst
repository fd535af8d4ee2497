closure-1250: the 1,250 MHz grade from synthesis to a routed layout
===================================================================

The grade starts from release 1.1's RTL with no change of its own. Release 1.1's layout timed at
0.800 ns misses by 63 ps on register paths, 33 ps into the bank macros and 7 ps at ``pix_valid``
(start-1250). We built the grade with the flow of release 1.0, the grade's constraints and a fixed
outline, and changed one thing at a time, judged at placement, after the tree or at the final global
route. Figures marked "flow" come from the flow's own estimates or extraction, those marked "sign-off"
from the sign-off command.

Synthesis
---------

Synthesis at 800 ps with the settings of release 1.0 (medium effort) built 46,915 cells, 12,151.7 um2 of
Liberty area, which fills 52.27% of the core that the grade shares with the 1.1 GHz grade. That breaks the
starting utilization of 52% (review G3). Most of the extra area went into faster adders (``AO32``, ``XOR2``
and ``OA22`` in place of full adders). Two other builds of the same RTL and constraints:

.. table:: Synthesis at 800 ps, the grade's RTL and constraints

   ========================  ======  ==============  ===========================================
   build                     cells   area            slack by the synthesis estimate
   ========================  ======  ==============  ===========================================
   medium effort             46,915  12,151.7 um2    clock missed by 10 ps
   medium effort, goal area  46,185  12,140.2 um2    not used
   high effort               44,757  12,028.3 um2    clock met with 3 ps to spare
   release 1.1 at 909 ps     45,671  12,045.6 um2    for comparison
   ========================  ======  ==============  ===========================================

The high-effort build is smaller than release 1.1's and meets the clock by the estimate, so the grade is
synthesized so (``tools/flow.mk``). It fills 51.75% of the core, and 6.0% of its cells are SLVT.

Layouts
-------

.. table:: Runs of the grade's layout

   =========  ===========================================  ==========  ==========  ========  ===========
   run        change                                       setup, SS   hold        overflow  router DRC
   =========  ===========================================  ==========  ==========  ========  ===========
   grade-01   medium synthesis, release 1.0's flow         +1.6 ps     +10.0 ps    2 edges   not routed
   grade-02   high-effort synthesis                        +23.3 ps    +6.2 ps     1 edge    0
   grade-03   BUFx24 clock root                            +16.9 ps    +4.2 ps     1 edge    0
   grade-04   pins of the 1.1 GHz grade, spares moved      +25.5 ps    +4.6 ps     0         0
   =========  ===========================================  ==========  ==========  ========  ===========

The slacks of grade-01 are the flow's after the tree and its repair, with placement parasitics. Those of
the later runs come from the flow's final extraction. Hold is the worst of both modes at FF.

grade-01 placed at -10.3 ps under ideal clocks and reached +1.6 ps after the tree and its repair. The
repair steps of the layout close the grade with threshold voltage and sizing, the plan's cheapest means,
with no other change. The final global route then left two gcell edges over the route reserve, and the
stage stopped there.

grade-02 placed at -2.0 ps and met the clock after the tree (+8.5 ps). For this one run the stage let one
gcell edge over the reserve pass to see the rest. The detailed router closed it with no violation, and the
sign-off command's timing checks passed on the final layout (setup +30.2 ps, hold +5.4 ps, clocks, sdc
and electrical). Two things were left. The mean clock arrival at the core registers came 6.2 ps after
the 1.1 GHz grade's at SS, over the 5 ps of review G2, and the one overflowing edge.

The overflow
------------

The overflowing edge lay on M6 over the west edge of bank 3, at (161.9, 67.3) to (164.2, 69.5) um.
Read data bits 26 to 41 of bank 3 leave the macro's pins there for the capture registers and the retire
unit east of the macro, and cross it on M6, the only horizontal layer free over the macro. The router
reported it one track over the reserve with free tracks left. Release 1.0 has the same spot at 119% of what
the detailed router can fill, with no edge over. Two attempts changed nothing there:

- timing-driven placement with routability on as well gave the same placement and the same edge;
- a reserve of 5% in place of 10% on M6 and M7 left one edge over, since the router's capacity on M6 rose
  by only 0.07%.

The sign-off run on grade-03 then showed the cause. Its frozen check found 275 of the 330 signal pins
moved and 182 out of order against release 1.0, although the outline and the pin constraints were the
same. The pin placer also weighs the netlist, which the grade's synthesis changed. The ``out_dose`` pins
of the east edge, which the retire unit beside bank 3 drives, had moved by up to 5 um. The grade's
floorplan now takes every signal pin from release 1.0's final DEF (``PIN_REFERENCE_DEF``), which the
frozen check asks for anyway. Both runs with those pins, with the spare groups moved and without, ended
the final global route with no edge over the reserve, so the stage's limit stays at zero. We did not
trace which of the moved pins made the difference.

The clock tree
--------------

The tree of grade-02 came 6 ps later than release 1.1's at the tree stage (227.9 to 255.3 ps against
222.0 to 249.3 ps). A skew bound of 45 ps in place of 40 gave the same tree. The difference lies at the
root, whose ``BUFx16f`` took 37.6 ps against 32.5 ps in release 1.1's tree at SS, because it drives a
heavier first level. A ``BUFx24`` root (grade-03) gave 221.6 to 248.8 ps. With the flow's parasitics on
both sides the mean arrival then lies +1.7 ps from the 1.1 GHz grade's at SS and +4.0 ps at FF, and the
sign-off command's figures on grade-03 give +0.2 ps and +3.2 ps. The tree now gains at SS what it loses
at FF, and FF keeps about 1 ps of the 5 ps window.

The spare groups
----------------

The project's floorplan check failed on grade-03: the ``bank3`` spare group stood among retire entries
with one bank register within 1.14 um, against the four that the check asks for. The groups are placed
before global placement, each bank group outside its macro's pin edge, but the placer puts most of bank 3's
registers east of its macro (median x 178 um), and those of banks 5 and 7 away from theirs too. For the
grade every group now moves after global placement to the densest spot of the registers that it serves
(``flow/spares_follow.tcl``). Each group then has at least 31 of its registers within 1.14 um, and 40 to
46 for the bank groups. The releases keep their groups where they were.

grade-04 is the grade's layout: 53,426 placed cells, 58.93% of the core, no overflow, no router violation,
+25.5 ps of setup and +4.6 ps of hold by the flow's extraction. Its picture is ``runs/layout_1250.png``.

Not run
-------

No RTL change was needed, so none was reviewed or built. Stronger scan flops on the lane products and a
useful skew for the broadcast registers, which timing-01 proposed, were not tried, since the grade met
its clock without them. Pictures of grade-01 to grade-03 were not kept.

Sign-off of grade-04
--------------------

``signoff run signoff/prm_1250.toml -j 8 --record`` on grade-04 took 25 minutes 51 seconds and ended
OPEN, with 26 checks passed and four open, all on the locked bench's ``reset_ring`` run (bench-1250)::

    SIGNOFF OPEN prm_1250 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
    not applicable: antenna, rebuilt, levels, record
    PASS  slack        39 of 39 items passed, 416 s
    PASS  frozen       7 of 7 items passed, 521 s
    PASS  faults       1 of 1 items passed

.. table:: Main figures of grade-04, from the sign-off command

   =========================================  ===================================================
   figure                                     value
   =========================================  ===================================================
   setup, SS, functional and shift            +34.9 ps, +3,921.1 ps
   hold, functional, SS and FF                +24.0 ps, +3.3 ps (FF, both modes)
   mean clock arrival at the registers        222.44 ps at SS, 133.45 ps at FF
   skew, at port registers                    36.4 ps, 12.8 ps
   power on the workload, TT                  38.97 mW, 25.35 mW of it in the macros
   IR drop, worse rail                        1.18% (8.23 mV)
   placed cells, utilization                  53,426, 58.93%
   DRC beyond the stock classes, router       0, 0
   =========================================  ===================================================

The record check wrote the run's figures to ``runs/signoff.csv``. The frozen check found the outline, the
pins, their order and the M8, V8 and M9 layers equal to release 1.0's. The one fault of the grade, a reset
bound typed as 909 ps, was caught by the constraints check.
