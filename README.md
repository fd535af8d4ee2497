# Berneray-PRM

Berneray-PRM is the field-distortion and stage-error pixel remapper of one channel of a multibeam mask
writer's data path. It takes eight 8-bit doses a cycle from the rasterizer, moves every pixel by its beam's
calibrated offset plus the interpolated stage error, splits each dose bilinearly onto the four grid points
around its landing place, sums the shares in SRAM accumulators with a read-modify-write pipeline, and sends
finished rows as eight 10-bit doses a cycle to the blanker serializer. It is one flat block on ASAP7 at
1.1 GHz, with about 54,000 placed cells, eight 128x64 register-file macros for the accumulators and two
64x256 macros for the ping-pong beam calibration maps.

![Routed layout](runs/layout.png)

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty, both modes | >= 0 | +46.2 ps (func), +3,931.6 ps (shift) | signoff-06 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +30.7 ps SS, +9.4 ps FF | signoff-06 |
| port budgets (pixels 410 ps, trace 500 ps, outputs 365 ps, ring 5 ns) | as specified | met, no exception on the stall or broadcast nets | signoff-06, sdc and exceptions checks |
| sustained rate on the workload | >= 7.3 pixels a cycle, >= 91% | 7.984, 99.81% | signoff-06, bench goals |
| steady offset stripe, 104 rows (review R1) | >= 7.3 pixels a cycle | 8.00 | main bench run steady |
| pixel-to-bank latency without contention | <= 14 cycles | 13 | tests/unit/latency_tb.sv |
| SLVT share of cells | <= 35% | 6.6% synthesized, 9.2% placed | signoff-06, netlist check |
| idle standard-cell power in the stage turnaround | <= 15% of full load | 7.0% (1.759 of 25.207 mW) | signoff-06, idle-power check |
| flops behind a clock gate | >= 90% | 98.4%, every ungated flop of an allowed kind | signoff-06, netlist check |
| outline | 1.5:1, wider than tall, 52% at the start | 1.5004:1, 24,162.3 um2, 51.81% synthesized, 58.82% routed | signoff-06, die-area goal, floorplan check |
| pin sides | pixels west, output east, trace north, ring and test south | as specified | floorplan check |
| routing layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, M8 and M9 supply only | signoff-06, routing and floorplan checks |
| static IR drop | <= 3% per rail | 1.03% on the worse rail | signoff-06 |
| size | about 50,000 cells | 45,614 cells and 10 macros synthesized, 53,979 placed (522 of them spares) | signoff-06 |
| DRC, LVS, router | clean | 0 markers beyond the stock classes, LVS clean, 0 violations | signoff-06 |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | signoff-06 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | signoff-06 |
| faults of the design | each caught | 6 of 6 | signoff-06, faults check |
| scan | 16 chains, balanced in each domain | 15 core chains of 706 and 707 flops, 1 ring chain of 553, shift simulation clean | signoff-06, scan-sim |
| hand-off views at a top | no port kinder than the block | within -1.7 to +0.9 ps of the block by port, 8 of 8 altered views caught | signoff-06, top-check |

Paths through the SRAM macros, their power and so the IR drop rest on the kit's typical-only macro views,
which the sign-off command derates by 10%. These figures are estimates. The workload is a synthetic stage
trace that the project makes itself (doc/specification.rst, section Verification). What limits the clock
and the hold margin is in [runs/timing-01.rst](runs/timing-01.rst).

## Status

This is release 1.0 of the block. It is signed off: a clean rebuild of commit 1b7548b from a fresh
clone, `make release`, gave **SIGNOFF PASS** under the release bars (30 checks passed, 4 not applicable,
nothing pending), every one of the project's own checks passed on the same build, and the hand-off views
were written and read back as a chip top reads them (run signoff-06, [runs/signoff-06.rst](runs/signoff-06.rst)).
The table above quotes that run. The commits after 1b7548b change only documents and run records.
The clean rebuild signoff-05 of commit 21b2d71, with the outline's die-area goal and the spare cells, gave the same figures ([runs/signoff-05.rst](runs/signoff-05.rst)).

The RTL is frozen at commit 76b109e. The outline of 190.404 x 126.900 um (24,162.3 um2) comes from the
frozen RTL's synthesis and is held by the specification's limits as a goal. The layout carries 522 spare
cells for fixes in metal alone. Nothing stands in `signoff/pending` or `tb/pending`.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the plan's review is [doc/design_review.rst](doc/design_review.rst),
and what the chip top must give the block is in [doc/integration.rst](doc/integration.rst).

## Open items

- No top has been placed or routed against the abstract, and the GDS has not been merged at a top. The
  views have been timed at a top by `make top-check` only.
- The macros' timing, power and so the IR drop rest on typical-only views and are estimates.
- The idle-power check takes its parasitics from the flow's extraction, not from the sign-off command's,
  and its activity is zero-delay, so glitches are not counted.
- The bump map (VDD from (6.28, 13.0) um and VSS from (33.08, 38.0) um, 50 um pitch) is the project's
  assumption, written both in `flow/pdn.tcl` and in `signoff/prm.toml`, and must change in both together.
- No fix has yet been made with the spare cells, so a metal-only change has not been routed.
- Three things that the plan's review asked to watch cannot be seen at the ports: the port use of each
  bank (review R1), the trace buffer's count at each stripe end (R3) and the lanes' registers in the idle
  window (R6). An own bench that reaches inside the block, `tests/unit/probe_tb.sv`, measures them on the
  `steady` and `short` cases (at most 0.5 reads and 1.0 write a beat for any bank, an empty trace buffer at
  every stripe end, no lane register change in 1,000 idle cycles). The R3 figure holds for a trace fed one
  stripe at a time, as that bench feeds it.

## Building and testing

The project needs the sign-off command `signoff` installed on the machine, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with docutils, and the
synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, unit benches, the sign-off command's lock, design, bench, mutant and coverage checks, the flow through placement, equivalence of the placed netlist, the early sign-off on the placed layout, and the floorplan, scan and netlist checks with their bad inputs |
| `make signoff` | rebuilds synthesis, floorplan, placement, clock tree, routing and GDS as needed, runs `signoff run signoff/prm.toml` in both modes at every corner, then the project's own checks (floorplan and scan, netlist, equivalence, scan shift, four-state reset, idle power) |
| `make handoff` | writes GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the SDC of both modes into `build/handoff` |
| `make top-check`, `make top-check-bad` | reads the hand-off views as a chip top does and compares them with the flat block, then shows each part failing on an altered view |
| `make paths` | the worst setup and hold paths of the final layout by path group, at SS and FF |
| `make release` | `make signoff` under the release bars, then the views, the top-level check and the path report |
| `make sim`, `make unit` | the main bench's twelve runs and the unit benches in both simulators |

Every stage saves its database under `build/flow`, and make restarts from the first stage whose inputs
changed. `build/` is never committed.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/` | the main bench and our own models of the two SRAM macros and the clock gate |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | unit benches, the project's own checks, the scan and reset simulations, the CI steps |
| `constraints/` | SDC of the functional and the scan shift mode |
| `flow/` | the layout stages, in OpenROAD commands |
| `signoff/` | the sign-off configuration and the locked limits |
| `tools/` | everything that names the project's synthesis, layout, simulation and equivalence tools |
| `runs/` | the run table, a record of each run that decided something, and the sign-off figures |
