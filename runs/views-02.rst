views-02: why the models of releases 1.2 to 1.4 were kinder than the block, and the layouts that mend it
==========================================================================================================

In the release run signoff-14 the top checks of the 1,250 MHz grade, the low-power build and the
derivative failed: at FF, 20 ports of each had model slack over the block's, less its common clock
credit, by more than the check's 1.5 ps. This record gives the cause, the layouts that were tried in
the project's build folder, and what each gave. The mends are in commits c6f1ce0 and a595cbd; the
release run that judges them is signoff-15.

The cause
---------

The kindest ports of each model were kinder by the same amount for input setup and for output hold,
at SS as at FF, and only on the ports of one clock each (compare logs of signoff-14's top checks):

.. table:: Top checks of signoff-14 and the models' clock pins

   ========= ================= ===================== ============================ ============================
   release   failing ports     kindest port (ps)     ``clk`` pin, SS / FF (fF)    ``ring_clk`` pin, SS / FF (fF)
   ========= ================= ===================== ============================ ============================
   1.0       none              (not run)             9.12 / 9.58                  5.44 / 5.90
   1.1       none              +0.8                  7.68 / 8.13                  4.38 / 4.84
   1.2       ring ports        +1.5                  7.28 / 7.51                  9.93 / 10.39
   1.3       core ports        +1.6                  10.99 / 11.45                3.94 / 4.40
   1.4       ring ports        +2.5                  2.43 / 2.89                  13.72 / 14.17
   ========= ================= ===================== ============================ ============================

The failing clock is in each case the one whose pin in the model carries a trunk into the die: the
port drives a wire to the tree's root, or in the build to the root's front stage 57 um north of the
pin, and the model writer puts the whole of that wire's load on the clock pin. At a top the input
driver then sees a lumped load, where in the block it sees a resistive wire that shields part of
it, so its delay is longer at the top and the model's clock comes late: input setup and output hold
both gain. The clocks whose pins carry up to 8 fF stayed within the check's 1.5 ps.

Layouts tried
-------------

Each was laid out in ``build/`` from placement on; the clock tree stage's estimate is the mean
arrival at the core registers against release 1.1's (SS 236.74 ps, FF 140.04 ps), which design
review G2 holds to 5 ps.

1. Roots moved to their pins before the sizing (c6f1ce0). The root then drives the trunk and the
   whole first level, whose resistive delay does not scale with the corner. The build's best root
   came 6.29 ps from the target and the grade's best about 15 ps, so both clock tree stages stopped.
2. A BUFx4 beside each clock pin driving the trunk to the root, which stays where the tree builder put
   it. The port then sees one input of 0.55 fF, but the buffer's delay made the best roots 10.02 ps
   (build) and 14.99 ps (grade) late.
3. The clk pin's buffer sized together with the root. The build came to 1.74 ps (BUFx8 at the pin,
   BUFx12f root) and the grade to 1.60 ps (BUFx12f, BUFx12f). Both top checks passed, with the
   build's placement equal to signoff-14's (same ``3_3_place.def``). The derivative's check still
   failed at one port, ``ring_in_data[6]``, 2.1 ps kinder at hold at SS and 1.7 ps at FF: placement's
   repair had put its first cell 88 um from its pin by the ring registers, where the same lumped load
   arises on a data pin.
4. Port buffers kept beside their pins (``PORT_BUFFERS_KEPT``): the buffer of each port moves to its
   pin after ``buffer_ports`` and no repair touches it or its net. With the nets left alone but the
   buffers where ``buffer_ports`` put them, ``ring_in_data[6]``'s buffer still stood 88 um away; moved
   to the pins, the derivative's check passed. In the build the same setting changed the placement:
   its tree had 541 in place of 622 buffers and 2,312 in place of 2,067 hold buffers in shift, and
   sign-off's power check gave 10.439 mW of standard cells. The build's and the grade's ports all had
   their first cell within 10 um without it, so only the derivative keeps its port buffers.

Power of the build
------------------

With the pin buffer alone the build took 10.3836 mW of standard cells by sign-off's power check,
against its limit of 10.38 mW and 10.3789 mW in signoff-14: the trunk of about 11 fF is now charged
by the block, which is about 5 uW at 1.1 GHz. The power stage's repair at a setup margin of 5 ps in
place of 10 gave 10.3836 mW again, and a hold margin of 5 ps undid its round (10.3978 mW). Leakage was
44.6 uW, most of it in about 3,000 SLVT cells, which leak ten times their LVT twins. The power stage
now gives combinational SLVT cells off the clock network their LVT twin where the paths through them
keep 30 ps of setup slack (``POWER_VT_SLACK``). Swapped in batches by slack, a counter chain of about 30
cells lost 39 ps and the batch was undone; swapped one at a time from the largest slack down, each
checked at once, 2,169 of 2,990 candidates went to LVT with the stage's worst setup unchanged at
17.7 ps, and the power check gave 10.340 mW (leakage 29.7 uW).

Checks on the final layouts of the main build
---------------------------------------------

.. table:: Top checks after the mends: kindest port, model against block less its credit (ps)

   ======= ======== ======= ======== ======= ============================
   release setup SS hold SS setup FF hold FF result
   ======= ======== ======= ======== ======= ============================
   1.2     +0.1     +0.1    +0.1     +0.0    passed
   1.3     +0.0     +0.0    +0.0     -0.0    passed
   1.4     +0.0     +0.2    +0.0     +0.1    passed, seam compare passed
   ======= ======== ======= ======== ======= ============================

Releases 1.0 and 1.1 were built again with the new stamps and gave their signoff-14 DEFs
(c0faa8af, 17b20990), and their views equal signoff-14's apart from the GDS dates.

A derived release's make asking for release 1.1
-----------------------------------------------

In a fresh clone of a595cbd with an empty build folder, ``make final`` gave release 1.0's DEF
c0faa8af at 17:19, and ``make top-check-lp`` then built release 1.1 with its own settings on the way,
whose final DEF is 17b20990, the released one, and the build's, equal to the main build's
(5461b740), and the top check passed at 17:30.
