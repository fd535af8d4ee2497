views-01: hand-off views read as the chip top reads them
=========================================================

Until this run nothing had read the hand-off views the way the chip top will. ``make top-check`` now
does. It builds a top netlist that holds one ``prm`` with every port on a top port of the same name,
reads it with the abstract LEF and one corner's Liberty model, puts the top's clocks on ``clk`` and
``ring_clk`` and turns the specification's port budgets into the top's delays. A second session times
the routed database with the same corner's SPEF and the block's own functional SDC. The two are compared
port by port, for setup and hold at SS and FF. A third session checks the views against each other:
the abstract's pins against the routed DEF, both models' pins against the netlist, and the arcs of the
SS model against those of the FF model. ``make top-check-bad`` runs each part on an altered copy of a
view and expects it to fail.

The run used commit 3be7b93 and the layout of its clean ``make signoff`` (SIGNOFF PASS, 29 checks
passed), copied into a build folder of its own, where ``make handoff``, ``make top-check`` and ``make
top-check-bad`` ran with ``NUM_CORES=4``. The earlier stages in the copied folder were newer than its
final layout, so make was told not to remake ``6_final.odb``, ``.def``, ``.v`` and ``.gds``. Each
session takes a few seconds, and both targets finish in about 12 s.

How the top's delays are set
----------------------------

The block's SDC counts every port budget from the clock pin of one reference register near the mean
clock arrival. The timer takes that register's late arrival for an input's setup and an output's hold,
and its early arrival for the other two. The top's clocks are ideal up to the block's pins, so the top
session adds those arrivals, read in the flat session of the same corner, to each budget. For example
``pix_*`` at SS gets 246.2 + 410 ps as its maximum input delay and 209.0 ps as its minimum. Both sessions
drive every input with ``BUFx4_ASAP7_75t_L``, load every output with 5 fF and use 27 ps and 8 ps of
uncertainty. The top derates its own cells and wires by 5% but leaves the model's cell at 1.0, because
the model's arcs carry the block's derates already.

The clock-to-output arcs had no derates
---------------------------------------

The first run on the views as ``make handoff`` wrote them gave a model kinder than the block at every
output. At SS the top read ``out_row_last`` with 180.0 ps of setup slack where the flat block has
161.8 ps, and ``out_valid``'s late clock-to-output came out as 523.3 ps against 549.4 ps in the block.
That is the block's figure divided by 1.05. A model written from the same SDC with its derates
removed had clock-to-output tables identical to the first, while its setup and hold tables changed,
so the model writer puts the derates into the checks and leaves them out of the clock-to-output arcs.
Late arcs were 5% short and early arcs 5% long, which hides both setup and hold at the top.

``flow/handoff.tcl`` now scales the ``cell_rise`` and ``cell_fall`` tables of every delay arc after
writing, by the SDC's own late factor and, for the groups that hold the writer's early times, by its
early factor. It stops if the SDC's cell and net derates differ, because the scaling is exact only when
both are equal. Clock tree path arcs keep the nominal latency. The rewrite depends on how the layout
tool's model writer lays out its file, so it stands with the tool's other hooks in tools/. At SS it
scaled 3,264 table rows.

The false path to scan_out
--------------------------

The model writer warns that it leaves out path exceptions with ``-through`` or ``-to`` (the warning is
quoted in the layout tool's notes, tools/README.rst).
The functional SDC cuts ``scan_out[*]`` with ``set_false_path -to``, so the first models carried 32
clock-to-output arcs there, early and late, from ``clk`` to ``scan_out[0]`` to ``scan_out[14]`` and
from ``ring_clk`` to ``scan_out[15]``. ``scan_in``, ``scan_en`` and ``test_mode`` have no arcs, because
case analysis holds them. A top that gives ``scan_out`` any output delay or leads it to one of its own
flops would time paths that the block leaves untimed. With the functional budgets on them the top read
159.9 ps of setup slack at SS and only 6.9 ps of hold at FF. In a chain of blocks, the next block's
``scan_in`` has no check, so a direct ``scan_out`` to ``scan_in`` connection alone shows nothing.

``flow/handoff.tcl`` now disables the port buffer of each ``scan_out`` bit in the model's session
before writing. The models then have no arcs on ``scan_out``, the top's timer reports that no path passes those
pins, and the ports are untimed as in the block. The written SDC of both modes is read afresh after that and is unchanged.
Note that the models are functional only: scan shift at the top needs the netlist and SPEF with
``prm_shift.sdc``.

Results
-------

.. table:: Model against the flat block, over 292 compared ports (clocks and resets left out)

   ====================================== ====================== =====================
   item                                   first views            fixed views
   ====================================== ====================== =====================
   model less block, setup at SS          +0.2 to +25.1 ps       -1.6 to +0.8 ps
   model less block, hold at SS           -1.0 to +25.4 ps       -1.0 to +0.8 ps
   model less block, setup at FF          +0.2 to +13.2 ps       -1.3 to +0.7 ps
   model less block, hold at FF           -0.9 to +13.5 ps       -0.9 to +0.7 ps
   port checks where the model is kinder  544                    0
   checks the model times, block does not 64 (``scan_out``)      0
   FF outputs off the FF block by > 2 ps  136 of 136             0
   clock-to-output, SS model              271.8 to 532.2 ps      258.2 to 558.8 ps
   clock-to-output, FF model              142.7 to 289.0 ps      135.6 to 303.4 ps
   ====================================== ====================== =====================

Here "block" is the flat slack less the common clock credit explained below, and the clock-to-output
is taken from the model's clock pin with the ``BUFx4`` driver's slew and 5 fF.

.. table:: Worst slack in ps by port group with the fixed views

   ======= ========= ============= ============= ========== ============ ============ ==========
   group   direction block setup SS model setup SS difference block hold FF model hold FF difference
   ======= ========= ============= ============= ========== ============ ============ ==========
   pixels  input     58.5          59.3          +0.8       23.1         22.2         -0.9
   pixels  output    181.8         173.6         -8.2       84.0         81.1         -2.9
   outputs input     131.3         132.1         +0.8       24.4         23.4         -0.9
   outputs output    161.8         153.4         -8.4       53.1         46.2         -6.9
   trace   input     102.2         103.1         +0.8       14.5         13.6         -0.9
   trace   output    171.4         157.1         -14.4      82.6         79.8         -2.8
   ring    input     3885.6        3885.9        +0.3       15.7         15.3         -0.4
   ring    output    4652.6        4645.9        -6.7       55.1         52.3         -2.8
   scan    input     untimed       untimed       -          untimed      untimed      -
   scan    output    untimed       untimed       -          untimed      untimed      -
   reset   input     865.5         1056.6        (+191.1)   untimed      untimed      -
   ======= ========= ============= ============= ========== ============ ============ ==========

Every difference over 5 ps is at an output, where the model is the tighter one. The block credits the
common part of the clock tree between the launching register and the reference register (clock
reconvergence pessimism removal), and a model whose clock is ideal at its pin cannot. The check reads
that credit from the flat session for each port: 6.8 ps at ``pix_ready`` and ``out_row_last``, 13.1
ps at ``trace_ready``, 6.1 ps at ``ring_out_valid`` at SS, and 7.5 ps at ``out_dose[38]`` at FF. The
rest, at most 1.6 ps, is the input driver on the clock ports. The model's clock pin is a lumped
8.4 fF, where the block has a resistive net to its first buffer, and the driver's delay differs by
about 1.3 ps at SS. That is also why the inputs read 0.3 to 0.8 ps kinder at setup, and why the check
allows 1.5 ps before it calls a model kinder.

The reset row is not a like comparison. The block bounds each reset to its synchronizers by
``set_max_delay -ignore_clock_latency`` of one period, while the model turns that bound into a setup
arc against the clock with the block's insertion delay inside it (-144 ps at SS for ``rst_n``). The
top that copies the block's bound counts the insertion delay twice and reads 191.1 ps more than the
block. The check leaves the resets out of its verdict. The block's own part of the bound is 43.5 ps
for ``rst_n`` and 55.1 ps for ``ring_rst_n`` at SS.

The views against each other passed on the fixed views::

    ok   lef-pins: 332 pins with the layout's names, directions, layers, edges and shapes (2 inside, 144 south, 84 east, 68 west, 34 north)
    ok   liberty-pins: 33 ports of the netlist, 330 bits, with their directions and bus widths in both models
    ok   arcs: 594 arcs alike in both models (2 max_clock_tree_path, 2 min_clock_tree_path, 2 min_pulse_width, 2 minimum_period, 156 hold_rising, 158 setup_rising, 272 rising_edge)
    ok   clock-to-output: 136 outputs of the FF model within 2.0 ps of the FF block, none nearer the SS block

``make top-check-bad`` caught all eight altered views: ``pix_valid`` moved to M5 and ``out_valid`` moved
to the west edge in the LEF, ``out_dose`` one bit narrower in the SS model, ``out_ready`` an output in
the FF model, the FF model without the hold arc of ``pix_valid``, the SS model's late clock-to-output
of ``out_valid`` 10% short (kinder by 40.5 ps), the SS model with arcs on ``scan_out[0]``, and the SS
model renamed as the FF one. A missing view stops the check with a failure before any session starts.

Clock figures
-------------

.. table:: Clock arrival at the register clock pins in the flat sessions, SRAM macros and clock gates left out

   ============ ====== ========== ======== ======== ======== ==========================
   clock        corner registers  earliest mean     latest   reference register early, late
   ============ ====== ========== ======== ======== ======== ==========================
   ``clk``      SS     10,614     193.5 ps 227.6 ps 263.3 ps 209.0, 246.2 ps
   ``clk``      FF     10,614     114.7 ps 134.6 ps 158.8 ps 124.2, 145.0 ps
   ``ring_clk`` SS     557        110.4 ps 123.5 ps 137.1 ps 112.0, 135.0 ps
   ``ring_clk`` FF     557        65.2 ps  72.7 ps  80.6 ps  66.6, 78.7 ps
   ============ ====== ========== ======== ======== ======== ==========================

The earliest and latest figures include the 5% derates, and the mean is the midpoint of early and late
averaged over the registers, as the budgets take it.

Not run
-------

- No top was placed or routed against the abstract. Its obstructions cover M1 to M9 over the whole
  block, pin layers included, and whether a router reaches the edge pins through them is untested.
- The GDS was not merged or checked at a top, and the hand-off SDC files were not read at a top.
- The flat sessions use the hand-off SPEF, which is the flow's extraction. Sign-off extracts afresh,
  and its worst setup at SS was 36.2 ps where these sessions read 31.0 ps. Both SPEF files hold the
  same parasitics.
- There is no TT model and no model of the scan shift mode.
- Paths through the SRAM macros rest on the kit's typical-only views with a 10% derate, so the port
  figures of the pixel inputs, which end at the map macros, are estimates.
