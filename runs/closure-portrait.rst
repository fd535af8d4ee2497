closure-portrait: the portrait derivative from its first layout to sign-off
===========================================================================

Three whole layouts of the derivative were built, each by ``make final-portrait`` at 8 threads in about
10 minutes, and each was signed off with ``signoff run signoff/prm_portrait.toml --record`` at 9 or 10
cores in about 22 minutes. The project's own checks and the top check then ran on each. All three passed
sign-off. The first two failed one of the project's own checks each, and the third passed everything.

.. table:: Runs of the derivative

   =========== ========= ======================================================== ================================
   run         commit    change                                                   outcome
   =========== ========= ======================================================== ================================
   portrait-01 8a0f9b6   first floorplan (runs/floorplan-portrait.rst)            SIGNOFF PASS; clock slew after
                                                                                  the tree 56.7 ps, over 55
   portrait-02 0f35479   gates keep their head buffer over flops spread beyond     clock slew 53.5 and 48.9 ps; the
                         50 um                                                    top check's compare failed
   portrait-03 3f8acd2   clock root beside the ``clk`` pin                        SIGNOFF PASS, every own check
                                                                                  and the top check pass
   =========== ========= ======================================================== ================================

Clock slew after the tree
-------------------------

On portrait-01 the project's clock slew check stopped after the clock tree stage, with 56.7 ps at TT by the
placement's estimate against its stop at 55 ps (sign-off's limit is 60 ps at the registers, and sign-off
read 46.3 ps on the final layout). One clock gate of the input stage's counters, ``u_input.u_cg_count``,
drove its 24 flops directly as an ``ICGx5``, after the low-power build's rule that takes away the head
buffer of a gate with a single leaf of up to 24 flops. In the portrait outline those flops spread over 17
by 46 um beside the lanes, half a perimeter of 62.9 um, where the low-power build's widest such gate spans
55.0 um. A listing of every gate that drives its flops directly gave::

    u_input.u_cg_count.u_icg                 ICGx5_ASAP7_75t_L  24 flops span   62.9 slew  56.7
    g_lane\[3\].u_lane.u_cg4_data.u_icg      ICGx5_ASAP7_75t_L  22 flops span   59.8 slew  45.5
    u_input.g_stage\[2\].u_cg_tag.u_icg      ICGx4_ASAP7_75t_L  14 flops span   51.6 slew  43.0

The derivative now keeps the head buffer of a gate whose flops spread beyond 50 um (``CTS_GATE_MAX_SPAN``).
This kept three heads, 72 were taken away against 75 before, and the slew came to 53.5 ps after the tree and
48.9 ps on the final layout by the project's check (portrait-02). The setting is the derivative's alone, so
the other builds' trees are unchanged.

Clock pin of the timing model
-----------------------------

On portrait-02 the top check's compare of the models with the flat block failed. The model was up to 2.1 ps
kinder than the block, against the check's 1.5 ps, at 366 input setup and output hold figures, all of them
on ``clk`` ports, and the FF model's clock-to-output came 2.0 to 2.8 ps later than the flat block's at 90
outputs, against 2.0 ps. The tree builder had put the root buffer, ``clkbuf_0_clk``, at (51.2, 71.6) um,
72 um north of the ``clk`` pin at the south centre, where the low-power build's root stands 36 um from its
pin. The model lumps the wire from the pin to the root into its ``clk`` pin, 12.6 fF against 7.4 fF in the
low-power build's model, so the top's port driver took 19.9 ps to reach it at SS against 12.4 ps, and the
model's clock came late. The clock tree stage now moves the root beside the pin (``CTS_ROOT_AT_PIN``), and
the detailed placer legalizes it there. On portrait-03 the compare gave -1.1 to +0.7 ps over 292 ports and
every FF output within 2.0 ps.

Sign-off of portrait-03
-----------------------

::

    SIGNOFF PASS prm_portrait: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    setup_slack_ns=0.020684 hold_slack_ns=0.012707 power_mw=32.451 cell_power_mw=10.287 die_area_um2=23875

.. table:: The signed-off layout against release 1.3 (sign-off figures of portrait-03 and signoff-11)

   ======================================= ====================== ======================
   figure                                  low-power build        derivative
   ======================================= ====================== ======================
   setup, SS, func                         +21.1 ps               +20.7 ps
   hold, SS and FF                         +29.9 and +8.7 ps      +32.7 and +12.7 ps
   standard-cell power on the workload     10.198 mW              10.287 mW (limit 10.38)
   mean clock arrival, SS and FF           222.85 and 131.49 ps   216.1 and 135.6 ps
   port register skew on ``clk``, SS       32.2 ps                35.1 ps (limit 45.45)
   register clock slew at TT               47.1 ps                45.7 ps
   static IR drop, VDD and VSS             1.02% and 0.96%        0.97% and 1.04%
   routed wire                             388,741 um             380,640 um
   ======================================= ====================== ======================

The derivative's standard cells take 0.09 mW more than the low-power build's, 0.09 mW under the limit.
By cell group (``tests/power/budget.py`` on sign-off's per-instance report), mW:

.. table:: Standard-cell power by group, release 1.3 (signoff-11) and the derivative (portrait-03)

   ============================== ======= ====== ======= ======
   cells                          release 1.3    derivative
   ------------------------------ -------------- --------------
   group                          count   mW     count   mW
   ============================== ======= ====== ======= ======
   scan flops                     11,201  4.882  11,201  4.872
   leaf clock buffers             475     1.584  404     1.599
   upper clock buffers            48      0.682  62      0.855
   clock gates                    228     0.455  228     0.391
   repair buffers and inverters   2,263   0.456  2,457   0.421
   hold buffers                   4,380   0.125  5,052   0.139
   other logic                    32,362  2.007  32,360  2.005
   all standard cells                     10.198         10.287
   ============================== ======= ====== ======= ======

The clock network (leaves, upper buffers and gates) takes 2.845 mW against 2.721 mW. The tree spans 188 um
from the south pin to the maps, and its upper levels carry 0.17 mW more, with 62 upper buffers against
48. It has fewer and fuller leaves, 404 buffers of 25.9 flops on average against 475 of 22.0, and 58 gates
drive their flops directly against 59.

The project's own checks on portrait-03, run as ``make signoff-portrait`` runs them, all passed: the
floorplan check and its nine bad copies, the netlist check (SLVT 5.3% synthesized and 7.1% placed, 11,034
of 11,209 flops behind a gate, 98.4%), equivalence of the final netlist with the RTL, scan shift through
15 core chains of 709 and 710 flops and one ring chain of 553, the four-state reset run, idle power
(1.658 of 21.669 mW, 7.6%), the latency and probe benches, the constraints check, the scan check's bad
inputs, and the clock slew check (53.6 ps after the tree, 49.0 ps on the final layout). The views were
written by ``make handoff-portrait`` and read by ``make top-check-portrait``, which passed, and
``make top-check-bad-portrait`` caught all 12 altered views. ``make ir-offsets-portrait`` gave its worst
estimate at the chip's bump grid offsets as 0.949% on VDD and 1.030% on VSS, against 0.797% and 1.017%
for the own map by the same estimate.

Not done: the power recovery stage kept its single round, and threshold voltage was not recovered, as in
the low-power build. The clock skew bound of 45 ps is again exceeded by the tree's own estimate (57.0 ps
after evening out), as in the low-power build, and sign-off's port register skew, which the limits judge,
stays within it.
