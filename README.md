# Berneray-PRM

Berneray-PRM is the field-distortion and stage-error pixel remapper of one channel of a multibeam mask
writer's data path. It takes eight 8-bit doses a cycle from the rasterizer, moves every pixel by its beam's
calibrated offset plus the interpolated stage error, splits each dose bilinearly onto the four grid points
around its landing place, sums the shares in SRAM accumulators with a read-modify-write pipeline, and sends
finished rows as eight 10-bit doses a cycle to the blanker serializer. It is one flat block on ASAP7 with
about 54,000 placed cells, eight 128x64 register-file macros for the accumulators and two 64x256 macros
for the ping-pong beam calibration maps. It comes in two speed grades that fit one slot: 1.1 GHz
(releases 1.0 and 1.1) and 1.25 GHz (release 1.2), and the 1.1 GHz grade also as a low-power build
(release 1.3) and as that build's portrait derivative for a chip with its channels abutted in one row
(release 1.4).

| 1.1 GHz grade (release 1.1) | 1,250 MHz grade (release 1.2) | low-power build (release 1.3) | portrait derivative (release 1.4) |
|---|---|---|---|
| ![Routed layout, 1.1 GHz](runs/layout.png) | ![Routed layout, 1,250 MHz](runs/layout_1250.png) | ![Routed layout, low-power build](runs/layout_lp.png) | ![Routed layout, portrait derivative](runs/layout_portrait.png) |

Release 1.1 is a metal-only ECO on release 1.0's layout: the nets that it touched, and the two spare
cells that it put to use at the ring interface, are drawn in [runs/eco1_nets.png](runs/eco1_nets.png) and
[runs/eco1_ring.png](runs/eco1_ring.png). Release 1.2 adds the 1,250 MHz grade with release 1.1's function,
outline, pins, supply mesh and clock insertion delay. Release 1.3 is a drop-in for the 1.1 GHz grade with
release 1.1's function and less standard-cell power: lane stages that are not clocked for pixels of zero
dose, merge registers that load only on a request, and a clock tree with fewer, larger leaves and no
head buffers under its gates. Release 1.4 is the low-power build in an outline 1.5 times taller than wide,
126.144 by 189.270 um, with pixels and trace in on the north, doses out on the south, and the register
ring in on the west and out on the east, each `ring_out_*` pin at the height and layer of its `ring_in_*`
partner, so that sixteen channels abut in one row. It is no drop-in for the other releases.

## Targets and results

The 1.1 GHz column quotes release 1.1 from the clean rebuild signoff-07 ([runs/signoff-07.rst](runs/signoff-07.rst));
release 1.0 differs from it only in the ECO rows, the shift-mode setup (+3,931.6 ps) and the synthesized
netlist (45,614 cells, 6.6% SLVT). The 1,250 MHz column quotes the sign-off of the grade's layout grade-04
([runs/closure-1250.rst](runs/closure-1250.rst)), which the clean rebuilds signoff-08 and signoff-09
reproduced, and the project's own checks on it. The bench, coverage, mutant and fault rows of both
columns come from signoff-09 ([runs/signoff-09.rst](runs/signoff-09.rst)), which ran the corrected
bench. The low-power column quotes the release sign-off of the build and the project's own checks on its
layout (signoff-10, [runs/signoff-10.rst](runs/signoff-10.rst)), which the release run signoff-11 at commit
6ab1653 reproduced to the last digit ([runs/signoff-11.rst](runs/signoff-11.rst)). The portrait column
quotes the sign-off of the derivative's layout portrait-03 and the project's own checks on it
([runs/closure-portrait.rst](runs/closure-portrait.rst)), which the release run signoff-12 at commit
68a42e4 reproduced to the last digit, with its top, abutment and IR drop estimate checks
([runs/signoff-12.rst](runs/signoff-12.rst)); signoff-12 also reproduced the final DEFs of the other four
columns. The grade's and the
build's targets are the 1.1 GHz grade's unless the limit column names them.

| target | limit | 1.1 GHz grade, release 1.1 | 1,250 MHz grade, release 1.2 | low-power build, release 1.3 | portrait derivative, release 1.4 |
|---|---|---|---|---| --- |
| clock | 0.909 ns; 0.800 ns | 0.909 ns | 0.800 ns | 0.909 ns | 0.909 ns |
| setup, SS 0.63 V 100 C, 5% OCV, 10% on macros, 27 ps uncertainty, both modes | >= 0 | +46.2 ps (func), +3,914.7 ps (shift) | +34.9 ps (func), +3,921.1 ps (shift) | +21.1 ps (func), +3,930.6 ps (shift) | +20.7 ps (func), +3,649.0 ps (shift) |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +30.7 ps SS, +9.4 ps FF | +24.0 ps SS, +3.3 ps FF | +29.9 ps SS, +8.7 ps FF | +32.7 ps SS, +12.7 ps FF |
| port budgets (pixels 410 ps, trace 500 ps, outputs 365 ps, ring 5 ns) | as specified, in ns for both | met, no exception on the stall or broadcast nets | met, no exception on the stall or broadcast nets | met, no exception on the stall or broadcast nets | met, no exception on the stall or broadcast nets |
| reset and crossing bounds | one core period | 909 ps | 800 ps, derived from the clock (constraints check, review G1) | 909 ps | 909 ps |
| mean clock arrival at the core registers | grade and build within 5 ps of the 1.1 GHz grade at SS and FF | 222.45 ps SS, 131.22 ps FF | 222.44 ps SS, 133.45 ps FF (sign-off); +0.85 and +2.71 ps by the clock arrival check | 222.85 ps SS, 131.49 ps FF (sign-off); +2.32 and +1.24 ps by the clock arrival check | 216.1 ps SS, 135.6 ps FF (sign-off); not held to the other releases, given in the integration notes |
| sustained rate on the workload | >= 7.3 pixels a cycle, >= 91% | 7.984, 99.81% | 7.984, 99.81% | 7.984, 99.81% | 7.984, 99.81% |
| pixel-to-bank latency without contention | <= 14 cycles | 13 | 13 (latency bench at 0.800 ns) | 13 (latency bench) | 13 (latency bench) |
| SLVT share of cells | <= 35% | 7.1% routed, 7.2% synthesized | 9.9% routed (5,241 of 52,904), 6.0% synthesized | 6.3% placed, 5.3% synthesized | 7.1% placed, 5.3% synthesized |
| idle standard-cell power in the stage turnaround | <= 15% of full load | 7.0% (1.759 of 25.207 mW) | 7.4% (2.169 of 29.489 mW) at 1.25 GHz | 6.8% (1.479 of 21.733 mW) | 7.6% (1.658 of 21.669 mW) |
| flops behind a clock gate | >= 90% | 98.4% | 98.4% | 98.4% | 98.4% |
| outline | 1.5:1; the same outline for the grade; for the derivative 1:1.5, a width of whole 1.728 um steps, at most 24,162.3 um2 | 1.5004:1, 24,162.3 um2 | the same (frozen check) | the same (frozen check) | 1:1.5004, 126.144 x 189.270 um, 73 times 1.728 um wide, 23,875.3 um2 (limit 24,162.3) |
| starting utilization | 52%; at most 52% of the same core; 51.5 to 52% by the flow's measure for the derivative | 51.82% synthesized, 58.82% routed | 51.75% synthesized, 58.93% routed (review G3) | 51.23% synthesized, 57.71% routed | 51.86% by the flow's measure (51.5 to 52%), 58.69% routed |
| pins | pixels west, output east, trace north, ring and test south; the same places and order; for the derivative as in its plan | as specified | the same as release 1.0's (frozen check, abstract pin check) | the same as release 1.0's (frozen check, abstract pin check) | pixels and trace north, outputs and test south, ring clock, reset and node number at the south-west end, ring in west and out east at equal heights and layers (floorplan, abutment and top checks) |
| M8, V8, M9 mesh and bumps | the same for the grade; the derivative's own | as specified | the same (frozen check) | the same (frozen check) | own bump map, M8 to the abutted edges |
| routing layers | signals M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| static IR drop | <= 3% per rail | 1.03% | 1.18% (macros at 2.28 and 3.41 mW) | 1.02% | 0.97% VDD, 1.04% VSS; estimated at 19 offsets of the chip's bump grid at most 1.19 times the own map's figure |
| size | about 50,000 cells | 45,661 synthesized, 53,979 placed | 44,747 synthesized, 53,426 placed | 43,396 synthesized, 51,487 placed | 43,396 synthesized, 52,294 placed |
| DRC, LVS, router | clean | clean | clean | clean | clean |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs, 100% and 99.7%, 30 of 30 and 20 of 20 | 12 of 12 runs, 100% and 99.7%, 30 of 30 and 20 of 20; every run also passes at 0.70 to 1.00 ns (runs/bench-1250.rst) | 12 of 12 runs, 100% and 99.7%, 30 of 30 and 20 of 20 | 12 of 12 runs, 100% and 99.7%, 30 of 30 and 20 of 20 |
| faults | each caught | 2 of 2 of the ECO, 6 of 6 of release 1.0 | 3 of 3 (a reset bound typed as 909 ps, a ring node that serves frames in reset, a gathered word kept through a ring reset) | 2 of 2 (zero-dose gate also stopping stage 3, a share register behind its neighbour's request) | 2 of 2 (the low-power build's) |
| scan | 16 chains | 15 core chains of 706 and 707 flops, 1 ring chain of 553, shift clean | the same chains, shift clean | 15 core chains of 709 and 710 flops, 1 ring chain of 553, shift clean | 15 core chains of 709 and 710 flops, 1 ring chain of 553, shift clean |
| hand-off views at a top | no port kinder than the block | within -1.7 to +0.9 ps, 8 of 8 altered views caught | within -1.9 to +1.1 ps, 8 of 8 altered views caught | 8 of 8 altered views caught | within -1.1 to +0.7 ps, 12 of 12 altered views caught; two abutted channels keep 52.2 ps of hold at FF across the seam with 50 ps of ring clock skew |
| standard-cell power on the workload, TT, whole run in func | at most 10.38 mW for releases 1.3 and 1.4 | 12.21 mW | not a target | 10.20 mW (from 12.21; 47% of the workload's pixels have zero dose) | 10.29 mW |

Paths through the SRAM macros, their power and so the IR drop rest on the kit's typical-only macro views,
which the sign-off command derates by 10%. These figures are estimates. The workload is a synthetic stage
trace that the project makes itself (doc/specification.rst, section Verification). What limits the clock
and the hold margin is in [runs/timing-01.rst](runs/timing-01.rst) for the 1.1 GHz grade and in
[runs/timing-1250.rst](runs/timing-1250.rst) for the 1,250 MHz grade.

## Status

This is release 1.4. It adds the portrait derivative of the low-power build, for a chip whose sixteen
channels stand in one row between the rasterizers and the blanker serializers (doc/specification.rst,
section Release 1.4; runs [floorplan-portrait](runs/floorplan-portrait.rst) and
[closure-portrait](runs/closure-portrait.rst)). It has the build's netlist and function, and an outline,
pins, supply mesh and bump map of its own. Its third layout, portrait-03, gave **SIGNOFF PASS** with
29 checks passed and every one of the project's own checks, the top check with two abutted channels and
the IR drop estimate at the chip's bump grid offsets passing. Its standard cells take 10.29 mW on the
workload, 0.09 mW more than the low-power build's and 0.09 mW under the limit, mostly in the taller
clock tree. The release run signoff-12 ([runs/signoff-12.rst](runs/signoff-12.rst)), `make release` on a
fresh clone of 68a42e4 with an empty build folder and `HOME`, gave **SIGNOFF PASS** for all five
configurations in 69 minutes 40 seconds, with the final DEFs of releases 1.0 to 1.3 unchanged and the
derivative's equal to portrait-03's, every own check passing, and every top check, abstract check and IR
drop estimate with its bad inputs caught.

Release 1.3 added a low-power build of the 1.1 GHz grade with release 1.1's function, in the
same slot and with the same clock insertion delay within 5 ps (doc/specification.rst, section Release
1.3; runs [power-01](runs/power-01.rst), [power-02](runs/power-02.rst) and
[signoff-10](runs/signoff-10.rst)). Its standard cells take 10.20 mW on the workload at TT, against 12.21 mW
in release 1.1 and the limit of 10.38 mW: 0.50 mW less in the flops, because lane stages 4 to 6 are not
clocked for the 47% of the workload's pixels that have zero dose and the merge's share registers load
only on a request, 1.26 mW less in the clock network, with fewer and larger leaves and no head buffers
under the gates, and 0.25 mW less in the logic, mostly from synthesis at high effort for area.

**Release 1.3 is signed off.** `make release` from a fresh clone of commit 6ab1653, with an empty build
folder and `HOME`, gave **SIGNOFF PASS** under the release bars for all four configurations, with nothing
pending: release 1.0 (30 checks), release 1.1 (31), the 1,250 MHz grade (31) and the low-power build
(31). Every one of the project's own checks passed, and the final DEFs of releases 1.0 to 1.2 are
unchanged (signoff-11, [runs/signoff-11.rst](runs/signoff-11.rst)). The build's DEF equals that of
signoff-10, where it was first signed off after commit 75281b8 fixed a name that its clock tree stage
gave both a cell and a net. The commits after 6ab1653 add the build's formal proof against release 1.1
(`make lp-proof`, which `make release` does not run) and documents.

The testbench was corrected after releases 1.0 and 1.1 had been released. Its `reset_ring` run failed on
the grade at 0.800 ns, although the design did nothing wrong. The bench took the count of ring resets
when each map word started and compared it only before an attempt, so a reset in the last 30 ns of a
word's 110 ns attempt went unseen, and whether the run failed depended on where the core period put
the reset. Now a map load takes the count once and stops at any ring reset after its start, a swap
request follows the same rule, and the run places its mid-traffic resets from the load's own frames,
within a word and between two words. Its twelve runs pass on the grade's RTL at every 0.01 ns from 0.70
to 1.00 ns, and two planted faults of the ring reset make it fail ([runs/bench-1250.rst](runs/bench-1250.rst)).
The RTL, layouts and constraints of releases 1.0 and 1.1 are unchanged, and their sign-off at this
commit, signoff-09 among them, runs the corrected bench. `make signoff-1.0`, `make signoff-eco1`, `make
handoff-1.0` and `make handoff` still rebuild and sign off the earlier releases and their views.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the plan's review is [doc/design_review.rst](doc/design_review.rst),
and what the chip top must give the block, with either grade in one slot, is in
[doc/integration.rst](doc/integration.rst).

## Open items

- The derivative's margin on standard-cell power is 0.09 mW (10.29 against 10.38 mW), the thinnest of its
  targets. Its tree is taller than the low-power build's and its power recovery kept one round, as there.
- The derivative's ring unit does not stand where the plan's region table puts it. Its frame registers are
  at the south-west corner beside their pins, but the placer drew its FIFO, snapshots and mirrors, about
  800 flops, north to the map loader, which was kept (runs/floorplan-portrait.rst).
- The derivative's bank array ends 0.02 um above the middle of the core, since the macros snap to rows,
  and its floorplan check allows one row there.
- The skew of `ring_clk` between neighbouring channels, 50 ps either way, is an assumption of the
  integration notes. The seam holds up to 102.2 ps at FF by the top check, which abuts two channels'
  abstracts and models. No row of sixteen channels has been placed or routed.
- The IR drop at other offsets of the chip's bump grid is an estimate by the flow's own grid analysis,
  which read 18% less than sign-off on VDD and 3.5% less on VSS for the derivative's own map, so it is
  given as a ratio to the own map's figure (at most 1.19 times).
- The derivative's clock tree estimate gives 57.0 ps of skew after evening out, over the tree's bound of
  45 ps, as in the low-power build, while sign-off's port register skew is 35.1 ps of its 45.45 ps.
- The low-power build's layout stage lets one gcell edge over the reserve for detailed routing pass, on
  M4 at the west edge of bank 3, where the other layouts are crowded too. The detailed router clears it.
- The build's clock skew is 61.7 ps against release 1.1's 34.5 ps, and its register clock slew 47.1 ps at
  TT against 60, mostly at gates that drive their flops directly.
- The build's RTL change is more than gate enables. The live bit also zeroes a stage-7 share and masks
  the dropped-share count, and a request bit keeps an unloaded share group out of the merge's sums
  (review P2). `make lp-proof` proves the build's input stage, lanes, merge and stall controller equal
  to release 1.1's at every output and at the pins of the unchanged units, in every cycle after a core
  reset, with scan shift and the clock domain crossings outside the proof (tools/README.rst).
- The build's power recovery stage kept one round of 7 um2. Threshold voltage was not recovered, as a
  swap in place gave up setup slack that a single pin's slack did not foretell (power-02).
- The lane saving scales with the share of zero doses, 47% in the project's own synthetic workload.
- The grade's hold margin at FF is +3.3 ps, on map 0's write data, against +9.4 ps in the 1.1 GHz grade,
  and rests on the SRAM's typical-only view (timing-1250).
- The grade's mean clock arrival lies 2.2 ps after the 1.1 GHz grade's at FF by the sign-off figures, and
  2.7 ps by the clock arrival check, against 0.0 and 0.9 ps at SS, so a top balanced for one grade sees
  the other within 5 ps.
- No top has been placed or routed against either abstract, and the GDS has not been merged at a top. The
  views have been timed at a top by `make top-check` and `make top-check-1250` only.
- The macros' timing, power and so the IR drop rest on typical-only views and are estimates.
- The idle-power check takes its parasitics from the flow's extraction, not from the sign-off command's,
  and its activity is zero-delay, so glitches are not counted.
- The bump map (VDD from (6.28, 13.0) um and VSS from (33.08, 38.0) um, 50 um pitch) is the project's
  assumption, written in `flow/pdn.tcl` and in the sign-off configurations of releases 1.0 to 1.3, and
  must change in all of them together. The derivative's own map (VDD from (6, 6) um and VSS from (31, 31)
  um) is also an assumption, written once in `signoff/prm_portrait.bumps.toml` for its grid and sign-off.
- The ECO stage names one net of release 1.0 by its name, the frame decode's "no ID read" (`_015383_`),
  and checks only its driver's cell type. Its function rests on the equivalence proofs of the result.
- A core side that keeps its gathered parts through a ring reset is caught only by the short ring reset
  pulses of `reset_ring`, not by its two mid-load resets, because a load rewrites each word in order and
  so overwrites the stale parts (fault `gather_kept_ring_reset`, runs/bench-1250.rst). The four-state
  runs also fail on the planted fault, but only because it leaves the part mask with no reset at all, so
  it is unknown after power-up; a design that cleared the mask at power-up alone would pass them.
- The patched bench reads its cases from `build/eco/src`, so the design files of release 1.1 and of the
  grade work only with the build folder at `build/`.
- Three things that the plan's review asked to watch cannot be seen at the ports: the port use of each
  bank (review R1), the trace buffer's count at each stripe end (R3) and the lanes' registers in the idle
  window (R6). An own bench that reaches inside the block, `tests/unit/probe_tb.sv`, measures them on the
  `steady` and `short` cases (at most 0.5 reads and 1.0 write a beat for any bank, an empty trace buffer at
  every stripe end, no lane register change in 1,000 idle cycles). The R3 figure holds for a trace fed one
  stripe at a time, as that bench feeds it. It runs on release 1.0's RTL and, with `make unit-1250`, on the
  grade's, at its own clock of 0.909 ns.
- The clock arrival check takes about 10 minutes. A late clock root is shown by that check's bad input
  and is not planted as a fault of the sign-off.

## Building and testing

The project needs the sign-off command `signoff` installed on the machine, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with docutils, and the
synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, unit benches, the sign-off command's lock, design, bench, mutant and coverage checks, release 1.1's patched copy with its lock, design and bench checks and the benches of both releases on each other's RTL, the formal proof of the low-power build against release 1.1 with its bad copies, the flow through placement, equivalence of the placed netlist, the early sign-off on the placed layout, and the floorplan, scan and netlist checks with their bad inputs; then the 1,250 MHz grade's lock, design and bench checks, its flow through placement (after release 1.0's route, whose pins it takes), equivalence, the early sign-off and its floorplan and constraints checks; and the portrait derivative's flow through placement, constraints match, equivalence, early sign-off, floorplan check and its bad copies |
| `make signoff` | builds the five layouts in waves of two and then signs off, at most three side by side on four cores each, release 1.0 (`signoff/prm.toml`), release 1.1 (patched copy, resynthesis, cone comparison, ECO stage, final stage; `signoff/prm_eco1.toml`) the 1,250 MHz grade (`signoff/prm_1250.toml`), the low-power build (`signoff/prm_lp.toml`) and the portrait derivative (`signoff/prm_portrait.toml`), each followed by the project's own checks (floorplan and spares, netlist, equivalence, scan shift, four-state reset, idle power, and for the grade and the build also their latency and probe benches, the constraints check and the clock arrival check with their bad inputs, and for the build and the derivative the clock slew at TT, and for the derivative the floorplan check's bad copies) |
| `make signoff-1.0`, `make signoff-eco1`, `make signoff-1250`, `make signoff-lp`, `make signoff-portrait` | one release's part of `make signoff` |
| `make final-portrait`, `make NAME-portrait` | the portrait derivative's layout in `build/portrait`; any stage or check on it, such as `make check-floorplan-portrait`, `make floorplan-bad-portrait`, `make lef-abutment-portrait`, `make top-check-portrait` (two abutted channels), `make ir-offsets-portrait` or `make congestion-portrait` |
| `make final-lp`, `make NAME-lp` | the low-power build's layout in `build/lp`; any stage or check of the flow on the build, such as `make clock-slew-lp` |
| `make final-1250`, `make NAME-1250` | the grade's layout in `build/grade_1250`; any stage or check of the flow on the grade |
| `make handoff`, `make handoff-1.0`, `make handoff-1250` | release 1.1's, release 1.0's and the grade's GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the SDC of both modes, into `build/handoff`, `build/handoff-1.0` and `build/handoff-1250` |
| `make top-check`, `make top-check-bad` (and `-1.0`, `-1250`) | reads a release's views as a chip top does and compares them with the flat block, then shows each part failing on an altered view |
| `make lef-pins`, `make lef-pins-bad` | the grade's abstract pins against release 1.1's, and the same on a copy with one pin moved |
| `make paths`, `make paths-1250`, `make eco-endpoints` | the worst setup and hold paths by path group of release 1.0's and the grade's layouts, and the slack at the registers that release 1.1 changes, at SS and FF |
| `make release` | `make signoff` under the release bars, then the views of the releases, the top-level checks, the abstract pin and abutment checks, the derivative's IR drop estimate and the path reports |
| `make sim`, `make unit`, `make unit-1250` | the main bench's twelve runs and the unit benches in both simulators; the latency and probe benches on the grade's RTL |
| `make lp-proof`, `make lp-proof-bad` | the formal proof of the low-power build's RTL against release 1.1's, and the same proof on the build with each of its faults, which must be shown not equivalent |
| `make bench-sweep` | the main bench's twelve runs in both simulators at every 0.01 ns of core period from 0.70 to 1.00 ns on the grade's RTL, and at 0.909 ns on the RTL of releases 1.0 and 1.1 |

`.ci/run`, which installs what it needs and calls `make ci`, passed on a fresh clone of 91a4ca7 with an
empty `HOME` in 33 minutes 5 seconds (30 steps passed, 0 failed), alone on this machine's 15 cores
(signoff-09). That is over the 20 minutes that CI aims at; the grade's steps took about 12 of them. Since
release 1.3 the steps run in chains side by side, release 1.0's layout first, since both grades take
their pins from it, and the low-power build's lock, design, bench, placement, equivalence, early sign-off
and floorplan and constraints checks are among them. `.ci/run` on a fresh clone of 4c586ab with an empty
`HOME`, alone on the machine, passed 41 steps with none failed in 15 minutes 54 seconds, within the 20
minutes that CI aims at (signoff-11). Release 1.4 adds the portrait derivative's chain, which starts
beside release 1.0's layout on four cores and runs the derivative's placement, constraints match,
equivalence, early sign-off and floorplan check with its bad copies. `.ci/run` on a fresh clone of
68a42e4 with an empty `HOME`, alone on the machine, passed 47 steps with none failed in 7 minutes 27
seconds (447 seconds, signoff-12). The derivative's chain took 263 seconds, and the longest was release
1.1's, with the low-power build's formal proof, at 370 seconds. On a fresh clone of 3a6a089 the same
steps had taken 811 seconds in the session before.

Every stage saves its database under `build/flow` (`build/eco/flow` for the ECO, `build/grade_1250/flow` for
the grade), and a stage runs again only when the content of its inputs changed. `build/` is never
committed.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/` | the main bench and our own models of the two SRAM macros and the clock gate |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | unit benches, the project's own checks, the scan and reset simulations, the CI steps |
| `constraints/` | SDC of the functional mode of each grade and of the scan shift mode |
| `flow/` | the layout stages, in OpenROAD commands |
| `eco/` | release 1.1: the RTL, model and bench patches, its design file and the ECO stage |
| `grade_1250/` | the 1,250 MHz grade's design file (its RTL is release 1.1's patched copy) |
| `lp/` | the low-power build's design file and its lane and merge modules |
| `signoff/` | the sign-off configurations of the five releases, the locked limits of each and the derivative's bump map |
| `tools/` | everything that names the project's synthesis, layout, simulation and equivalence tools |
| `runs/` | the run table, a record of each run that decided something, and the sign-off figures |
