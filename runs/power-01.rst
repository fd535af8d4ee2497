power-01: power budget of release 1.1 by cell group and unit
============================================================

The low-power build needs a baseline. It must show where release 1.1 spends its 12.21 mW of
standard-cell power, with internal, switching and leakage power given apart.
``tests/power/budget.py`` reads the sign-off command's per-instance power report and the final DEF
of the same layout. It then sums the power by cell group and by unit. We ran it on release 1.1 as
signed off (the build folder of signoff-09, final DEF MD5 a82284b5511db1d158167e51ff51ae65, sign-off
verdict PASS with ``--release``)::

    python3 tests/power/budget.py build/signoff/prm_eco1/power/instances.tsv \
        build/eco/flow/6_final.def --figures build/signoff/prm_eco1/report.json

The run took 10 s and 360 MB. The clock network is traced from the ports through buffers, inverters
and clock gates, and it is the same set of nets that the DEF marks ``USE CLOCK``::

    Clock network: traced from the ports clk, ring_clk through buffers, inverters and clock gates
    (1448 nets), against the DEF's 1448 USE CLOCK nets: the same nets.

A leaf buffer is one whose output reaches a flop or macro clock pin. Hold buffers are the
cells named ``hold*``, the name that the hold repair gives them, since the flow's scripts set none.
Repair buffers are every other buffer or inverter that the flow added outside the clock network.
Buffers and inverters from synthesis (names like ``_123_``) stay in other logic. A net's switching
power is booked to the cell that drives it.

By cell group
-------------

============================ ======= ======== ========= ======= ======= ===========================
group                        count   internal switching leakage total   plan's starting point
============================ ======= ======== ========= ======= ======= ===========================
scan flops (SDFH)            11,153  4.8114   0.5718    0.0047  5.3879  11,189, 4.81 + 0.57 = 5.39
other flops (synchronizers)  8       0.0061   0.0000    0.0000  0.0061
leaf clock buffers           1,025   0.9410   1.2818    0.0027  2.2255  1,071, 1.23 + 1.63 = 2.87
upper clock buffers          233     0.7131   0.8148    0.0013  1.5292  187, 0.43 + 0.46 = 0.89
clock gates                  188     0.1527   0.0725    0.0006  0.2259  206, 0.15 + 0.07 = 0.23
repair buffers and inverters 2,429   0.0651   0.3775    0.0051  0.4477  2,081, 0.06 + 0.36 = 0.42
hold buffers                 3,813   0.0356   0.0713    0.0001  0.1070  3,813, 0.04 + 0.07 = 0.11
other logic                  34,610  0.9363   1.3113    0.0375  2.2851
fill, tap and spare          305,227 0.0000   0.0000    0.0001  0.0001
standard cells               358,686 7.6613   4.5010    0.0521  12.2145 12.21
============================ ======= ======== ========= ======= ======= ===========================

All figures are in mW. The ten macros add 0.2776 mW of switching on the nets they drive. Their
Liberty copies carry no power tables, so sign-off adds the specification's 2.0 and 3.0 mW a macro
on top of that. The script holds its sums to the sign-off report, and every figure agrees to the
fourth decimal::

    figure                                  here  sign-off
    power_mw - macro_power_mw            12.2145   12.2145
    internal_power_mw                     7.6613    7.6613
    switching_power_mw                    4.7787    4.7787
    leakage_power_mw                      0.0521    0.0521
    clock_power_mw                        3.9806    3.9806
    sequential_power_mw                   5.3940    5.3940

The clock tree in figures::

    Leaf clock buffers: 657 BUFx4, 296 BUFx8, 56 BUFx12f, 16 BUFx16f
    Upper clock buffers: 109 BUFx16f, 68 BUFx12f, 40 BUFx8, 16 BUFx4
    Upper buffers heading a gated subtree: 120 (107 BUFx16f, 13 BUFx12f); 117 more heads drive flops and count as leaves
    Clock tree: 1025 leaf buffers, 10.85 flops a leaf buffer (11119 flops and 18 macro clock pins on leaves)
    Clock gates on the clock: 188, driving flops directly 6, through buffers 182; flops behind no gate: 175

Differences from the plan's starting point
------------------------------------------

The plan's starting point for the low-power build (in the architecture's section on the low-power
build of the 1.1 GHz grade) agrees on every total. Some of its counts were taken by name, and those
differ from the structural counts here.

* The 36 spare SDFHx1 and 18 spare ICGx2 are counted with the spares here. Their clock pins sit on
  the spare groups' tie nets, so they draw only leakage (about 0.00007 mW together). Without them
  the plan's 11,189 flops and 206 gates become 11,153 and 188. Two spare AO22x1 that the ECO wired
  in count as logic.
* The plan took the ``clkbuf_leaf_*`` names as leaves (1,071 cells, 1.23 + 1.63 = 2.86 mW) and
  the other 187 as upper buffers (0.89 mW). By what they drive, 62 ``clkbuf_leaf_*`` buffers feed
  only clock-gate clock pins, so they are upper buffers. Also, 16 BUFx16f heads that are named as
  upper buffers drive flops, so they are leaves. The tree's total of 3.75 mW is the same both ways.
* The plan's "125 BUFx16f heading gated subtrees" counts every BUFx16f among the 187 upper names.
  That count takes in the two roots (``clkbuf_0_clk`` and ``clkbuf_0_ring_clk``), which head no
  gated subtree. It also takes in the 16 heads that drive flops. 237 buffers hang directly from a
  gate's output: 120 upper (107 BUFx16f and 13 BUFx12f) and 117 leaves. Six gates drive their flops
  with no buffer.
* The plan's 2,081 repair buffers are the ``rebuffer*`` cells alone (0.4224 mW). The repair group
  here also holds the port buffers (158 ``input*`` and 152 ``output*``), 26 ``load_slew*``, 7
  ``remap*`` and 5 scan input buffers, 0.025 mW more.
* The plan's "other logic, 2.84 mW" is sign-off's combinational group. That group also holds the
  repair and hold buffers (2.2851 + 0.4477 + 0.1070 + 0.0001 = 2.8399 mW).

By unit
-------

Cells that keep an RTL name are booked to their top-level instance, with the lanes and banks summed.
A cell with a generated name is booked to the unit whose named cells its output reaches. If the
output reaches several units, the cell is booked to "between units". A clock buffer below a unit's
clock gate is booked to that unit's clock, and the buffers above the gates form the clock tree.

=============== ====== ========== ======= ======= ======= ===========================
unit            flops  flop power clock   logic   total   plan's starting point
=============== ====== ========== ======= ======= ======= ===========================
lanes (8)       2,080  1.9066     1.0526  1.0554  4.0146  2,080 flops, 1.91
banks (8)       4,256  1.2667     0.5827  0.7844  2.6338  4,256 flops, 1.27
merge           1,767  1.3099     0.5283  0.5481  2.3863  1,767 flops, 1.31
retire          829    0.2576     0.1092  0.2014  0.5682
map             532    0.2700     0.0818  0.0105  0.3623
input           202    0.1595     0.1383  0.0126  0.3104
stall           322    0.0920     0.0534  0.0027  0.1481
trace           255    0.0611     0.0317  0.0072  0.1000
ring            910    0.0646     0.0145  0.0047  0.0838
reset syncs     8      0.0061     0.0000  0.0000  0.0061
between units                             0.1918  0.1918
ports                                     0.0210  0.0210
clock tree                        1.3880          1.3880
=============== ====== ========== ======= ======= ======= ===========================

The lanes take a third of the standard-cell power, and a quarter of the lanes' own power is their
clock below the gates. The clock tree above the gates (143 buffers, 1.39 mW) costs more than any
unit but the three largest.

Bad inputs
----------

The script exits 1 with a message, and prints no table, for a report cut off within a line or at a
line's end, a missing column, a row whose parts miss its total by 1%, a renamed instance, an
instance whose cell differs from the DEF's, a cut-off DEF, and a sign-off clock figure 5% off::

    FAIL power-budget: truncated_mid_line.tsv line 295703 does not parse: 'FILLER_93_1383\tFILLER_ASAP7_75'
    FAIL power-budget: truncated_at_line.tsv lacks 58697 of the instances in .../6_final.def, such as FILLER_99_2653
    FAIL power-budget: missing_column.tsv has no column leakage_w
    FAIL power-budget: bad_total.tsv line 339980 has parts that do not add up to its total: 'g_bank[0].u_bank.g_fresh[0].bits[0]$_SDFFE_PP1P_\t...'
    FAIL power-budget: .../6_final.def lacks 1 of the instances in renamed.tsv, such as u_merge.chold$_SDFFE_PP0P__x
    FAIL power-budget: hold4384 is a HB2xp67_ASAP7_75t_R in other_cell.tsv but a HB1xp67_ASAP7_75t_R in .../6_final.def
    FAIL power-budget: truncated.def ends inside a section or lacks its COMPONENTS or NETS
    FAIL power-budget: 3.9806 mW here against sign-off's clock_power_mw 4.1796 mW

What was not checked
--------------------

The figures are sign-off's, on the whole workload in ``func`` at TT, so they share its limits. The
activity leaves out glitches, and the macros' power is the specification's figure, not a
measurement. Booking by fanout is our own rule. A cell is booked to the unit that its output feeds,
which is not always the module that holds it in the RTL, so the unit table is a guide and not an
exact split. The lanes and banks are summed, and no lane or bank is given on its own. An earlier
version of the script also read the final netlist, and it gave the same figures. The netlist reader
was dropped to keep the script short, so only the DEF is read now. No other layout has been through
the script yet. Each step of the low-power build will be measured against this baseline.
