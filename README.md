# Berneray-PRM

Berneray-PRM is the field-distortion and stage-error pixel remapper of one channel of a multibeam mask
writer's data path. It takes eight 8-bit doses a cycle from the rasterizer, moves every pixel by its beam's
calibrated offset plus the interpolated stage error, splits each dose bilinearly onto the four grid points
around its landing place, sums the shares in SRAM accumulators with a read-modify-write pipeline, and sends
finished rows as eight 10-bit doses a cycle to the blanker serializer. It is one flat block on ASAP7 at
1.1 GHz, with about 54,000 placed cells, eight 128x64 register-file macros for the accumulators and two
64x256 macros for the ping-pong beam calibration maps.

![Routed layout](runs/layout.png)

Release 1.1 is a metal-only ECO on release 1.0's layout: the nets that it touched, and the two spare
cells that it put to use at the ring interface, are drawn in [runs/eco1_nets.png](runs/eco1_nets.png) and
[runs/eco1_ring.png](runs/eco1_ring.png).

## Targets and results

The table quotes release 1.1, from the clean rebuild signoff-07 ([runs/signoff-07.rst](runs/signoff-07.rst)).
Release 1.0's figures stay in its records (signoff-06, and signoff-07 beside these). They differ from these only in the ECO rows, the shift-mode setup (+3,931.6 ps) and the synthesized netlist (45,614 cells, 6.6% SLVT).

| target | limit | measured, release 1.1 | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty, both modes | >= 0 | +46.2 ps (func), +3,914.7 ps (shift) | signoff-07 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +30.7 ps SS, +9.4 ps FF | signoff-07 |
| port budgets (pixels 410 ps, trace 500 ps, outputs 365 ps, ring 5 ns) | as specified | met, no exception on the stall or broadcast nets | signoff-07, sdc and exceptions checks |
| sustained rate on the workload | >= 7.3 pixels a cycle, >= 91% | 7.984, 99.81% | signoff-07, bench goals |
| steady offset stripe, 104 rows (review R1) | >= 7.3 pixels a cycle | 8.00 | main bench run steady |
| pixel-to-bank latency without contention | <= 14 cycles | 13 | tests/unit/latency_tb.sv |
| SLVT share of cells | <= 35% | 7.1% of the routed netlist (used spares counted), 7.2% of the resynthesis | signoff-07, netlist check |
| idle standard-cell power in the stage turnaround | <= 15% of full load | 7.0% (1.759 of 25.207 mW) | signoff-07, idle-power check |
| flops behind a clock gate | >= 90% | 98.4%, every ungated flop of an allowed kind | signoff-07, netlist check |
| outline | 1.5:1, wider than tall, 52% at the start | 1.5004:1, 24,162.3 um2, 51.82% synthesized, 58.82% routed | signoff-07, die-area goal, floorplan check |
| pin sides | pixels west, output east, trace north, ring and test south | as specified | floorplan check |
| routing layers | signals M1 to M7, M8 and M9 power | signals M2 to M7, M8 and M9 supply only | signoff-07, routing and floorplan checks |
| static IR drop | <= 3% per rail | 1.03% on the worse rail | signoff-07 |
| size | about 50,000 cells | 45,661 cells and 10 macros in the resynthesis, 53,979 placed (522 of them spares, 2 in use) | signoff-07 |
| DRC, LVS, router | clean | 0 markers beyond the stock classes, LVS clean, 0 violations | signoff-07 |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | signoff-07 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | signoff-07 |
| metal-only change | no cell added, removed, moved or resized; base layers, placement, clock tree, pins, outline, M8, V8, M9 unchanged | 0, 0, 0, 0; all unchanged | signoff-07, frozen check and goals |
| rerouted nets | at most 16 (6 touched, 2 new, neighbours) | 11 (6 touched, 2 new, 3 moved neighbours), on M1 to M7 | signoff-07, eco1-01 |
| faults | each caught | 2 of 2 of the ECO (each change left out); 6 of 6 of release 1.0 | signoff-07, faults checks |
| scan | 16 chains, balanced in each domain | 15 core chains of 706 and 707 flops, 1 ring chain of 553, shift simulation clean | signoff-07, eco-scan-sim |
| hand-off views at a top | no port kinder than the block | within -1.7 to +0.9 ps of the block by port, 8 of 8 altered views caught | signoff-07, top-check |

Paths through the SRAM macros, their power and so the IR drop rest on the kit's typical-only macro views,
which the sign-off command derates by 10%. These figures are estimates. The workload is a synthetic stage
trace that the project makes itself (doc/specification.rst, section Verification). What limits the clock
and the hold margin is in [runs/timing-01.rst](runs/timing-01.rst).

## Status

This is release 1.1 of the block. It differs from release 1.0 in two things: a `pix_stripe_last` on a
beat other than 63 no longer counts in `MARK_ERRORS`, so the mark can be held over a stripe's last row,
and `ID` reads 0x5052_4D02 (doc/interface.rst). It is made in metal alone on release 1.0's routed
database, with two of its spare cells (doc/specification.rst, section Release 1.1, and
[runs/eco1-01.rst](runs/eco1-01.rst)).

Release 1.1 is signed off: a clean rebuild of commit 1312ef1 from a fresh clone, `make release`, gave
**SIGNOFF PASS** for release 1.0 (`signoff/prm.toml`, 30 checks passed) and for release 1.1
(`signoff/prm_eco1.toml`, 31 passed, the frozen check among them), both under the release bars with
nothing pending. Every one of the project's own checks passed on both layouts, and release 1.1's views
were written and read back as a chip top reads them (run signoff-07, [runs/signoff-07.rst](runs/signoff-07.rst)).
The table above quotes that run. The commits after 1312ef1 change only documents, run records and the report script `eco/endpoints.tcl`, which now also writes the shift-mode path that eco1-01 quotes.
Release 1.0 stays signed off as commit 1b7548b (run signoff-06), and `make signoff-1.0` and
`make handoff-1.0` still rebuild and sign off its layout and views unchanged.

Release 1.0's RTL, model, bench, constraints, flow and sign-off configuration are unchanged in `rtl/`,
`model/`, `tb/`, `constraints/`, `flow/` and `signoff/prm.toml`, and release 1.1's sources are the patches
in `eco/`. The RTL of release 1.0 is frozen at commit 76b109e. Nothing stands in `signoff/pending` or
`tb/pending`.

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
  assumption, written both in `flow/pdn.tcl` and in `signoff/prm.toml` (and `signoff/prm_eco1.toml`), and
  must change in all of them together.
- The ECO stage names one net of release 1.0 by its name, the frame decode's "no ID read" (`_015383_`),
  and checks only its driver's cell type. Its function rests on the equivalence proofs of the result.
- The patched bench reads its cases from `build/eco/src`, so release 1.1's design file works only with the
  build folder at `build/`.
- Three things that the plan's review asked to watch cannot be seen at the ports: the port use of each
  bank (review R1), the trace buffer's count at each stripe end (R3) and the lanes' registers in the idle
  window (R6). An own bench that reaches inside the block, `tests/unit/probe_tb.sv`, measures them on the
  `steady` and `short` cases (at most 0.5 reads and 1.0 write a beat for any bank, an empty trace buffer at
  every stripe end, no lane register change in 1,000 idle cycles). The R3 figure holds for a trace fed one
  stripe at a time, as that bench feeds it. It runs on release 1.0's RTL, which release 1.1 leaves as it
  is there.

## Building and testing

The project needs the sign-off command `signoff` installed on the machine, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with docutils, and the
synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, unit benches, the sign-off command's lock, design, bench, mutant and coverage checks, release 1.1's patched copy with its lock, design and bench checks and the benches of both releases on each other's RTL, the flow through placement, equivalence of the placed netlist, the early sign-off on the placed layout, and the floorplan, scan and netlist checks with their bad inputs |
| `make signoff` | builds release 1.0 (synthesis to GDS) and signs it off with `signoff/prm.toml`, then builds release 1.1 (patched copy, resynthesis, cone comparison, ECO stage, final stage, GDS) and signs it off with `signoff/prm_eco1.toml`, each followed by the project's own checks (floorplan and spares, netlist, equivalence, scan shift, four-state reset, idle power) |
| `make signoff-1.0`, `make signoff-eco1` | one release's half of `make signoff` |
| `make handoff` | writes release 1.1's GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the SDC of both modes into `build/handoff` |
| `make handoff-1.0` | the same views of release 1.0, into `build/handoff-1.0` |
| `make top-check`, `make top-check-bad` | reads release 1.1's views as a chip top does and compares them with the flat block, then shows each part failing on an altered view (`make top-check-1.0` for release 1.0) |
| `make paths`, `make eco-endpoints` | the worst setup and hold paths of release 1.0's layout by path group, and the slack at the registers that release 1.1 changes, in both releases, at SS and FF |
| `make release` | `make signoff` under the release bars, then the views of both releases, the top-level check and the path reports |
| `make sim`, `make unit` | the main bench's twelve runs and the unit benches in both simulators |

Every stage saves its database under `build/flow` (`build/eco/flow` for the ECO), and make restarts from the first stage whose inputs
changed. `build/` is never committed.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/` | the main bench and our own models of the two SRAM macros and the clock gate |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | unit benches, the project's own checks, the scan and reset simulations, the CI steps |
| `constraints/` | SDC of the functional and the scan shift mode |
| `flow/` | the layout stages, in OpenROAD commands |
| `eco/` | release 1.1: the RTL, model and bench patches, its design file and the ECO stage |
| `signoff/` | the sign-off configurations of both releases and the locked limits |
| `tools/` | everything that names the project's synthesis, layout, simulation and equivalence tools |
| `runs/` | the run table, a record of each run that decided something, and the sign-off figures |
