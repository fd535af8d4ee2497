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
signoff-15 at commit 2f38874 ([runs/signoff-15.rst](runs/signoff-15.rst)), unless the run column names
another. Release 1.1's layout is the same as in signoff-14. Hold is the worse of the two modes.

| target | limit | release 1.1 | run |
|---|---|---|---|
| clock | 0.909 ns | 0.909 ns | |
| setup at SS 0.63 V 100 C, 5% OCV, 10% on macros, 27 ps uncertainty | >= 0 | +42.3 ps func, +3,992.4 ps shift | signoff-15 |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +16.6 ps SS, +1.7 ps FF | signoff-15 |
| port budgets (pixels 410 ps, trace 500 ps, outputs 365 ps, ring 5 ns) | as specified | met, no exception on the stall or broadcast nets | signoff-15 |
| reset and crossing bounds | one core period | 909 ps | signoff-15 |
| sustained rate on the workload | >= 7.3 pixels a cycle, >= 91% | 7.984, 99.81% | signoff-15 |
| pixel-to-bank latency without contention | <= 14 cycles | 13 | signoff-15, latency bench |
| SLVT share of cells | <= 35% | 8.5% placed, 6.3% synthesized | signoff-15 |
| idle standard-cell power in the stage turnaround | <= 15% of full load | 7.5% (1.878 of 24.979 mW) | signoff-15 |
| flops behind a clock gate | >= 90% | 98.4% | signoff-15 |
| outline | 1.5:1 | 190.404 x 126.900 um (1.5004:1), 24,162.3 um2 | signoff-15 |
| starting utilization | 52% | 51.82% synthesized, 58.90% routed | signoff-15 |
| pins | pixels west, outputs east, trace north, ring and test south | as specified | signoff-15 |
| routing layers | signals on M1 to M7 | M2 to M7 | signoff-15 |
| static IR drop | <= 3% per rail | 1.03% | signoff-15 |
| size | about 50,000 cells | 45,587 synthesized, 54,435 placed | signoff-15 |
| DRC, LVS, router | clean | clean | signoff-15 |
| bench, coverage, mutants | every run; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs, 100% and 99.7%, 30 of 30 and 19 of 20 | signoff-15 |
| faults | each caught | 2 of 2 of release 1.1, 6 of 6 of release 1.0 | signoff-15 |
| scan | 16 chains | 15 core chains of 707 and 708 flops, 1 ring chain of 553, shift clean | signoff-15 |
| hand-off views at a top | no port kinder than the block | met for all five releases (kindest port +0.8 ps in release 1.1, at most +0.2 ps in releases 1.2 to 1.4); 8 of 8 altered views caught, 12 of 12 for the derivative | signoff-15 |

The other releases keep release 1.1's targets and meet them (doc/releases.rst), and add targets of
their own:

| release | own target | limit | result | run |
|---|---|---|---|---|
| 1.1 to 1.3 | outline, pins, pin order and mesh | release 1.0's | the same (frozen check) | signoff-15 |
| 1.2, 1,250 MHz grade | clock in release 1.1's slot | 0.800 ns | setup +28.0 ps, hold +24.6 ps SS and +7.9 ps FF | signoff-15 |
| 1.2 | mean clock arrival at the core registers | within 5 ps of release 1.1 | -1.10 ps SS, +1.19 ps FF | signoff-15 |
| 1.3, low-power build | standard-cell power on the workload, TT | <= 10.38 mW | 10.340 mW | signoff-15 |
| 1.3 | mean clock arrival at the core registers | within 5 ps of release 1.1 | -0.55 ps SS, -2.00 ps FF | signoff-15 |
| 1.4, portrait derivative | standard-cell power on the workload, TT | <= 10.38 mW | 10.118 mW | signoff-15 |
| 1.4 | outline | 1:1.5, whole 1.728 um steps wide, <= 24,162.3 um2 | 126.144 x 189.270 um, 73 steps, 23,875.3 um2 | signoff-15 |
| 1.4 | ring pins across the seam | each `ring_out_*` at its partner's height and layer | 51 of 51 in the layout | signoff-15 |

The macros' timing, power and so the IR drop rest on the kit's typical-only SRAM views and are estimates.

## Status

The timing models of releases 1.2 to 1.4 were kinder than the block at the ports of one clock each,
by up to 2.5 ps against the top check's 1.5 ps, because their clock pins carried the trunk into the die
as a lumped load (run [views-02](runs/views-02.rst)). Those three releases were laid out again with a
buffer beside each clock pin, the derivative with every port buffer kept beside its pin, and the
low-power build and the derivative with a threshold voltage swap in their power stage; releases 1.0 and
1.1 are unchanged. All five are signed off by the release run signoff-15 at commit 2f38874
([runs/signoff-15.rst](runs/signoff-15.rst)): **SIGNOFF PASS** for each under the release bars, every
own check of the sign-offs passing, every top check passing with its altered views caught, the seam
check passing, and the manifest compare finding all 50 views and DEFs equal to doc/manifest.rst; `make release` exited 0 after 5,908 s. The release notes, [doc/releases.rst](doc/releases.rst), give what each
release changed, its figures and all of its open items.

Open items that a chip team should know before it integrates the block:

- Paths through the SRAM macros, their power and the IR drop rest on typical-only macro views.
- The bump maps of releases 1.0 to 1.3 and of the derivative are the project's assumption.
- The views are timed at a top by the top checks, but no top has been placed or routed.
- The derivative's seam is checked in layout for two channels, not the row of sixteen, with no chip-level LVS.
- The derivative assumes at most 50 ps of `ring_clk` skew between neighbours (83.2 ps of hold left at FF in signoff-15).
- Each corner's model goes with its own SPEF, since the two files differ in a few hundred values.
- Release 1.1's hold at FF in scan shift is +1.7 ps, from `scan_in[3]` into the ring's snapshot registers.
- Release 1.0's mean clock arrival lies 14.0 ps before release 1.1's at SS, so a top's clock tree balanced for one is not balanced for the other.
- A model still holds the wire from a pin to its first cell as a lumped load. Releases 1.0 and 1.1 keep clock pins of 7.7 to 9.6 fF and some input ports whose first cell stands 20 to 48 um from the pin; their top checks pass, with the kindest port at +0.8 ps (release 1.1, signoff-14).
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

`.ci/run` installs what it needs and calls `make ci`. On a fresh clone of 2f38874 with an empty
`HOME` it passed 53 steps with none failed in 9 minutes 40 seconds (580 s), within the 20 minutes that
CI aims at, while the release run signoff-15 shared the machine (signoff-15).

A release's make that builds another release on the way, such as `make top-check-lp`, which needs
release 1.1's layout, starts that make without its own settings, so each release is made with its
own; and a stage runs again when the settings that it reads change, as well as its input files.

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
