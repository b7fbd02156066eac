# Balancewheel-DRV

Balancewheel-DRV is the disparity refinement and validation unit of a stereo
robot-vision processor. It sits between the stereo matcher and the
frame-buffer DMA, checks the matcher's disparities against the right image,
fits a plane to each of up to 512 superpixel segments, and fills weak or
occluded pixels by a forward and a reverse sweep. A frame of up to 640 by 480
pixels passes through three times over 64-bit AXI4-Stream ports, one pixel
per cycle at 83.3 MHz. Settings and status are reached over an 8-bit register
ring on its own 20 MHz clock. The block is one flat sky130hd design, `drv_top`,
with ten OpenRAM SRAM macros.

![Routed block](runs/images/second-routed-pass.png)

The block is not signed off. `make signoff` builds every stage from
synthesis to the final database, the GDS and the hand-off views, and runs
the sign-off command on all of it in both modes, then the project's own
checks. In the second routed pass (run: second routed pass) sign-off passed
26 checks, DRC and LVS among them, and failed three: setup at the slow
corner by 0.025 ns on two endpoints, slew and capacitance on 68 pins
(most of them SRAM input nets loaded with antenna diodes), and 20 nets with
an antenna violation. The own checks pass apart from the clock tree's
insertion, skew and transition and the utilization. Each miss stands in
`signoff/pending` with its figure.

## Targets and results

Figures from sign-off are on extracted parasitics; the flow's are on its
own estimates. Timing through the SRAMs rests on their typical-only views,
and power and IR drop on the SRAMs' Liberty power: those are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame time, 640 x 480, all passes and solve | at most 1,050,000 cycles | 951,610 cycles | bench `test=workload`, second routed pass |
| Size | about 24,500 cells planned, at most 49,000 | 24,490 cells synthesized; 35,687 placed cells at sign-off (fill and taps aside, 8,327 antenna diodes included) | second routed pass |
| Core clock setup, ss 1.60 V 100 C, 5% OCV, 0.36 ns | 12.0 ns | WNS -0.025 ns on 2 of 11,387 endpoints (sign-off, functional mode); shift mode +4.56 ns | second routed pass |
| Hold, every corner and mode | met | +0.013 ns at ff_n40C_1v95 (sign-off); removal in the shift mode met | second routed pass |
| Ring clock and scan shift | 50 ns | met in both modes at every corner (sign-off) | second routed pass |
| Clock insertion and skew, slow corner | 3.0 ns, 0.7 ns | clk 3.549 ns, 0.739 ns over every flop and SRAM clock pin (own check, extracted); ring_clk 1.218 ns, 0.019 ns | second routed pass |
| Clock transition | 0.75 ns | 0.897 ns on a clock net (own check); clock pins at most 116 ps at tt (sign-off) | second routed pass |
| Max transition | 1.5 ns | 68 pins over at ss, worst 3.198 ns at an SRAM data input (sign-off) | second routed pass |
| Utilization by the plan's definition | 45% routed | 20.4% | second routed pass |
| Outline | width about 1.3 times height | die 2,381.9 x 1,841.4 um, core aspect 1.30 | floorplan sized by the aspect |
| Die area | at most 3,470,000 um2 | 4,386,000 um2; no outline at or under 3.95 mm2 routed globally without overflow | outline study |
| Global route | no overflow | 0 in the global-route stage; one routing cell over by one after the route stage's reroute | macro edges on the routing grid, second routed pass |
| Detailed route, met1 to met4 | no violation | 0 router violations, no open or short (sign-off) | second routed pass |
| Antennas | none | 20 nets (263 before the round on the routed wires) | second routed pass |
| DRC, LVS | clean | clean (sign-off) | second routed pass |
| Power, workload at typical | stated | 70.4 mW, 41.9 mW of it in the SRAMs (estimate) | second routed pass |
| Static IR drop | 3% per rail | 0.25% (4.4 mV), estimate | second routed pass |
| Full scan | every flop on a chain, 9 chains | 9 chains of 74 to 576 flops; shift simulation passes on the routed netlist | second routed pass |
| Clock gating | gates with a test enable | 12 `sdlclkp` gates, test enable on `scan_en` | synthesis |
| Pins, layers, macro orientation | as the floorplan states | held by `scripts/check_floorplan.tcl` on the routed database | second routed pass |
| Coverage | 90% of lines and branches | 99.71% and 99.18% | CI, second routed pass |
| Mutants | 85% and 70% in control logic | 100% and 85% (sign-off's draw) | second routed pass |
| Stepping ECO scope | under 4% of instances | 0.82% on the routed block (275 nets over 0.75 ns, 18 hold endpoints under 60 ps) | second routed pass |

## RTL freeze

The RTL is frozen as of the first routed pass, and the second routed pass
called for no RTL change: its misses lie in repair, antennas and the clock
tree, not in the logic. Later RTL changes need a reason from a report, a
review or a failing test.

Routed, the standard cells take 335,897 um2 (57,066 cells, of them 21,379
taps and 8,327 antenna diodes, fill excluded). At 45% utilization by the
plan's definition, with the 2,601,589 um2 of the ten SRAMs, this gives a
core of 3,348,027 um2, which at an aspect of 1.3 is 2,086.2 x 1,604.8 um,
or a die of 2,117.5 x 1,637.4 um with the flow's margins. That core is
narrower than the north macro row, which needs 2,049 um of macros and at
least 150 um of gaps, so the block is built on the outline sized by the
aspect above, and utilization stands as a miss in `signoff/pending`.
Outlines from the die-area goal up to 3.95 mm2, in four arrangements of
the macros, all overflowed in global route (run: outline study).

## Using the repository

The project needs the tools of the `chip` machine: the `signoff` command,
which is the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with
OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus
Verilog, Python 3 and the sky130A kit with its SRAM macros in `$PDK_ROOT`.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the reference model's own checks, the four-state reset simulation,
`signoff run signoff/drv.toml --only lock,design,bench,mutants,coverage`, the flow from
synthesis through global placement and scan stitching, the floorplan check
and the scan shift simulation on the stitched database, and
`signoff run signoff/drv.toml --early` on it.

`make signoff` builds every stage from synthesis to the final database, the
GDS and the hand-off views of the base revision (`build/handoff/drv/`: an
abstract LEF whose supply pins are the met5 straps, Liberty models for each
mode and corner, SPEF, SDC of both modes), then runs
`signoff run signoff/drv.toml` with every check and `scripts/own_checks.sh`
with the project's own checks on the final layout. From a clean checkout it
takes about two hours on eight threads (the route stage 67 minutes,
sign-off 28; run: second routed pass) and runs outside continuous
integration. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`,
which sign-off's `record` check compares with, after a change that moves
the figures.

Other targets: `make synth`, `floorplan`, `pdn`, `tap`, `scan`, `place`,
`stitch`, `cts`, `groute`, `route`, `final` and `gds` for single flow stages
(each reruns only when the content of its inputs changes), `make handoff`
for the views of both revisions, the base `drv` and the stepping `drv_eco`
(`handoff-drv` and `handoff-drv_eco` for one; the stepping's needs its ECO
flow in `flow/eco.mk`), `FINAL_REVISION=drv_eco` with `final` or `gds` for
the stepping's final database or GDS,
`make check-clock` for the clock insertion, skew and transition of the tree,
`make cases` to regenerate the test cases from the model, `make coverage`,
and `make reset-xcheck` for the four-state reset simulation in Icarus. Build
output goes to `build/`, which is best made a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench, the SRAM simulation models and the reset check's bench |
| `model/` | the bit-exact reference model in Python |
| `tests/cases/` | test cases generated from the model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis settings and the Tcl stages of the physical flow |
| `scripts/` | the project's own checks and the feed-point list of the drop analysis |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan and design review |
| `runs/` | the run table and the records of deciding runs |
