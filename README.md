# Berneray-PRM

Berneray-PRM is the field-distortion and stage-error pixel remapper of one channel of a multibeam mask
writer's data path. It takes eight 8-bit doses a cycle from the rasterizer, moves every pixel by its beam's
calibrated offset plus the interpolated stage error, splits each dose bilinearly onto the four grid points
around its landing place, sums the shares in SRAM accumulators with a read-modify-write pipeline, and sends
finished rows as eight 10-bit doses a cycle to the blanker serializer. It is one flat block on ASAP7 at
1.1 GHz with about 54,000 placed cells, eight 128x64 register-file macros for the accumulators and two
64x256 macros for the ping-pong beam calibration maps.

![Routed layout of release 1.1](runs/layout_eco1.png)

## Targets and results

The figures are those of release 1.1, the block as the requirements define it, from the release run
signoff-14 at commit 103f3df ([runs/signoff-14.rst](runs/signoff-14.rst)), unless the run column names
another. Hold is the worse of the two modes.

| target | limit | release 1.1 | run |
|---|---|---|---|
| clock | 0.909 ns | 0.909 ns | |
| setup at SS 0.63 V 100 C, 5% OCV, 10% on macros, 27 ps uncertainty | >= 0 | +42.3 ps func, +3,992.4 ps shift | signoff-14 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +16.6 ps SS, +1.7 ps FF | signoff-14 |
| port budgets (pixels 410 ps, trace 500 ps, outputs 365 ps, ring 5 ns) | as specified | met, no exception on the stall or broadcast nets | signoff-14 |
| reset and crossing bounds | one core period | 909 ps | signoff-14 |
| sustained rate on the workload | >= 7.3 pixels a cycle, >= 91% | 7.984, 99.81% | signoff-14 |
| pixel-to-bank latency without contention | <= 14 cycles | 13 | signoff-14, latency bench |
| SLVT share of cells | <= 35% | 8.5% placed, 6.3% synthesized | signoff-14 |
| idle standard-cell power in the stage turnaround | <= 15% of full load | 7.5% (1.878 of 24.979 mW) | signoff-14 |
| flops behind a clock gate | >= 90% | 98.4% | signoff-14 |
| outline | 1.5:1 | 190.404 x 126.900 um (1.5004:1), 24,162.3 um2 | signoff-14 |
| starting utilization | 52% | 51.82% synthesized, 58.90% routed | signoff-14 |
| pins | pixels west, outputs east, trace north, ring and test south | as specified | signoff-14 |
| routing layers | signals on M1 to M7 | M2 to M7 | signoff-14 |
| static IR drop | <= 3% per rail | 1.03% | signoff-14 |
| size | about 50,000 cells | 45,587 synthesized, 54,435 placed | signoff-14 |
| DRC, LVS, router | clean | clean | signoff-14 |
| bench, coverage, mutants | every run; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs, 100% and 99.7%, 30 of 30 and 19 of 20 | signoff-14 |
| faults | each caught | 2 of 2 of release 1.1, 6 of 6 of release 1.0 | signoff-14 |
| scan | 16 chains | 15 core chains of 707 and 708 flops, 1 ring chain of 553, shift clean | signoff-14 |
| hand-off views at a top | no port kinder than the block | met for release 1.1, 8 of 8 altered views caught; missed for releases 1.2 to 1.4 (below) | signoff-14 |

The other releases keep release 1.1's targets and meet them (doc/releases.rst), and add targets of
their own:

| release | own target | limit | result | run |
|---|---|---|---|---|
| 1.1 to 1.3 | outline, pins, pin order and mesh | release 1.0's | the same (frozen check) | signoff-14 |
| 1.2, 1,250 MHz grade | clock in release 1.1's slot | 0.800 ns | setup +41.1 ps, hold +22.9 ps SS and +8.7 ps FF | signoff-14 |
| 1.2 | mean clock arrival at the core registers | within 5 ps of release 1.1 | -0.63 ps SS, -2.13 ps FF | signoff-14 |
| 1.3, low-power build | standard-cell power on the workload, TT | <= 10.38 mW | 10.379 mW | signoff-14 |
| 1.3 | mean clock arrival at the core registers | within 5 ps of release 1.1 | -3.54 ps SS, -2.74 ps FF | signoff-14 |
| 1.4, portrait derivative | standard-cell power on the workload, TT | <= 10.38 mW | 10.176 mW | signoff-14 |
| 1.4 | outline | 1:1.5, whole 1.728 um steps wide, <= 24,162.3 um2 | 126.144 x 189.270 um, 73 steps, 23,875.3 um2 | signoff-14 |
| 1.4 | ring pins across the seam | each `ring_out_*` at its partner's height and layer | 51 of 51 in the layout | signoff-14 |

The macros' timing, power and so the IR drop rest on the kit's typical-only SRAM views and are estimates.

## Status

Two faults of the ring-to-core crossing were mended in the RTL of every release (a core reset soon
after a ring reset put map 0 in service, and a swap acknowledged just before a stripe's last beat served
one stripe late), so all five releases were laid out again, release 1.1 from its own sources in place of
a change in metal. All five are signed off by the release run signoff-14 at commit 103f3df, which gave
**SIGNOFF PASS** for each with every own check of the sign-offs passing. Of the checks on the hand-off
views, the top checks of releases 1.2 to 1.4 failed (open items below), and the manifest compare failed
as it had to, since the committed manifest listed the earlier views. The release notes,
[doc/releases.rst](doc/releases.rst), give what each release changed, its figures and all of its open
items.

Open items that a chip team should know before it integrates the block:

- Paths through the SRAM macros, their power and the IR drop rest on typical-only macro views.
- The bump maps of releases 1.0 to 1.3 and of the derivative are the project's assumption.
- The views are timed at a top by the top checks, but no top has been placed or routed.
- The derivative's seam is checked in layout for two channels, not the row of sixteen, with no chip-level LVS.
- The derivative assumes at most 50 ps of `ring_clk` skew between neighbours (79.5 ps of hold left at FF in signoff-14).
- Each corner's model goes with its own SPEF, since the two files differ in a few hundred values.
- Release 1.1's hold at FF in scan shift is +1.7 ps, from `scan_in[3]` into the ring's snapshot registers.
- Release 1.0's mean clock arrival lies 14.0 ps before release 1.1's at SS, so a top's clock tree balanced for one is not balanced for the other.
- The low-power build's standard-cell power is 10.379 mW, 0.001 mW under its limit.
- The top check of the views fails for the grade, the build and the derivative: at FF, 20 ports of each have model slack over the block's by more than the check's 1.5 ps, by up to 1.6, 1.6 and 2.5 ps (signoff-14). Their altered views are still caught, and release 1.1's top check passes. Not looked into.
- The manifest in doc/manifest.rst is written from signoff-14's views and has not yet been compared by a second release run.

## Building and testing

The project needs the sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 with docutils, and the synthesis, layout,
simulation and equivalence tools of [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: model and unit benches, the sign-off command's lock, design, bench, mutant and coverage checks, the low-power build's formal proof, and each release's flow through placement with equivalence, early sign-off and floorplan checks |
| `make release` | all five layouts, their sign-offs under the release bars and own checks, views, top checks, manifest and seam check |
| `make signoff` | the five layouts and sign-offs with the project's own checks, without the views |
| `make eco`, `make NAME-eco1` | release 1.1's layout, and any stage or check of it (`make place-eco1`) |
| `make pin-table` | `flow/pins.tcl` written from the floorplan database named by `PIN_TABLE_SOURCE` |
| `make signoff-1.0`, `signoff-eco1`, `signoff-1250`, `signoff-lp`, `signoff-portrait` | one release's sign-off and own checks |
| `make handoff`, `handoff-1.0`, `handoff-1250`, `handoff-lp`, `handoff-portrait` | one release's hand-off views |
| `make manifest`, `make manifest-bad` | the views against doc/manifest.rst, and the compare failing on an altered view |
| `make top-check`, `make top-check-bad` (and `-1.0`, `-1250`, `-lp`, `-portrait`) | one release's views read as a chip top reads them, and altered views caught |
| `make seam-check-portrait`, `make seam-check-bad-portrait` | two abutted channels of the derivative in layout, and bad copies caught |
| `make sim`, `make unit` | the main bench's twelve runs and the unit benches |
| `make unit-bad` | the ring and map bench on copies of the RTL that each break one rule of the map crossing, each caught by its own check |
| `make lp-proof`, `make lp-proof-bad` | the formal proof of the low-power build's RTL against release 1.1's, and its faults |
| `make bench-sweep` | the main bench at every 0.01 ns of core period from 0.70 to 1.00 ns |

The scripts that made release 1.1 before as a change in metal of release 1.0's routed database
(`eco/eco1.tcl`, `eco/endpoints.tcl`, `eco/rerouted.py`, `eco/picture.tcl`, `tools/eco_cones.py`) stay
outside the build and run at commit 1cf2d68.

`.ci/run` installs what it needs and calls `make ci`. On a fresh clone of 103f3df with an empty
`HOME` it passed 53 steps with none failed in 9 minutes 30 seconds (570 s), within the 20 minutes that
CI aims at, while the release run signoff-14 shared the machine (signoff-14).

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/` | the main bench and models of the SRAM macros and the clock gate |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | unit benches, the project's own checks, the scan and reset simulations, the CI steps |
| `constraints/` | SDC of each grade's functional mode and of scan shift |
| `flow/` | the layout stages, in OpenROAD commands, and the 1.1 GHz grade's pin table |
| `eco/`, `grade_1250/`, `lp/` | releases 1.1, 1.2 and 1.3: patches, design files and RTL of their own, and in `eco/` the scripts of the earlier change in metal |
| `signoff/` | the sign-off configurations, locked limits and the derivative's bump map |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, design review, integration notes, release notes, manifest |
| `runs/` | the run table, a record of each run that decided something, and the sign-off figures |

Every stage saves its database under `build/`, which is never committed, and runs again only when the
content of its inputs changed.
