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

![Routed block](runs/images/ninth-routed-pass.png)

The base revision is not signed off, since its die is over the area goal.
`make signoff` builds every stage from synthesis to the final database, the
GDS and the hand-off views, runs the sign-off command on all of it in both
modes and the project's own checks, then applies the stepping ECO to that
database and signs the stepping revision off the same way. In the ninth
routed pass (run: ninth routed pass; flow of commit 76a370e) the base ended
in SIGNOFF OPEN, with every sign-off check passed, setup, hold, slew,
antennas, DRC and LVS among them, and only the die-area goal open. Its own
checks pass apart from the utilization, which the same outline limits: the
clock tree's insertion is 2.952 ns against 3.0 ns, with the clock nets
above the leaves routed on met3 and met4. Three macro rows are the only
arrangement of the ten SRAMs at the required aspect, and no outline at or
under 3.95 mm2 routed without overflow in four arrangements (run: outline
study). The stepping revision `drv_eco` ended in SIGNOFF PASS, and its own
checks pass. The utilization and the die area stand in `signoff/pending`
with their figures.

## Targets and results

Figures from sign-off are on extracted parasitics; the flow's are on its
own estimates. Timing through the SRAMs rests on their typical-only views,
and power and IR drop on the SRAMs' Liberty power: those are estimates.
Every figure comes from the run that its row names.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame time, 640 x 480, all passes and solve | at most 1,050,000 cycles | 951,616 cycles | bench `test=workload` |
| Size | about 24,500 cells planned, at most 49,000 | 25,022 cells synthesized, 23,841 logic cells at sign-off; 32,770 placed cells (fill and taps aside, diodes included) | fourth routed pass |
| Core clock setup, ss 1.60 V 100 C, 5% OCV, 0.36 ns | 12.0 ns | WNS +0.211 ns (sign-off, functional mode); shift mode +15.45 ns | ninth routed pass |
| Hold, every corner and mode | met | +0.021 ns at ff_n40C_1v95, +0.247 ns at ss_100C_1v60 (sign-off) | ninth routed pass |
| Ring clock and scan shift | 50 ns | met in both modes at every corner, `scan_en` timed in the shift mode (sign-off) | ninth routed pass |
| Clock insertion and skew, slow corner | 3.0 ns, 0.7 ns | clk 2.952 ns, 0.597 ns over every flop and SRAM clock pin (own check, extracted); ring_clk 1.177 ns, 0.010 ns | ninth routed pass |
| Clock transition | 0.75 ns | 0.727 ns at most (own check); clock pins at most 139.1 ps at tt (sign-off) | ninth routed pass |
| Max transition | 1.5 ns | no pin over at any corner (sign-off); worst 1.379 ns on the close stage's extraction | ninth routed pass |
| Utilization by the plan's definition | 45% routed | 19.9% | ninth routed pass |
| Outline | width about 1.3 times height | die 2,381.9 x 1,841.4 um, aspect 1.29 | floorplan sized by the aspect, outline study |
| Die area | at most 3,470,000 um2 | 4,386,000 um2; no outline at or under 3.95 mm2 routed globally without overflow | outline study |
| Global route | no overflow | 0 in the global-route stage | fourth routed pass |
| Detailed route, met1 to met4 | no violation | 0 router violations, no open or short (sign-off) | ninth routed pass |
| Antennas | none | none (sign-off); 186 nets before the route stage's round, 13 before the close stage's | ninth routed pass |
| DRC, LVS | clean | clean (sign-off) | ninth routed pass |
| Power, workload at typical | stated | 66.9 mW, 41.8 mW of it in the SRAMs (estimate) | ninth routed pass |
| Static IR drop | 3% per rail | 0.23% (4.1 mV), estimate | ninth routed pass |
| Full scan | every flop on a chain, 9 chains | 9 chains; shift simulation passes on the routed netlist | ninth routed pass |
| Clock gating | gates with a test enable | 12 `sdlclkp` gates, test enable on `scan_en` | synthesis |
| Pins, layers, macro orientation | as the floorplan states | held by `scripts/check_floorplan.tcl` on the routed database | ninth routed pass |
| Coverage | 90% of lines and branches | 99.35% and 98.80% | ninth routed pass |
| Mutants | 85% and 70% in control logic | 100% and 85% (sign-off's draw) | ninth routed pass |
| Stepping ECO scope | under 4% of instances | 0.90% on the routed base (276 nets over 0.75 ns, 16 hold endpoints under 60 ps at ff) | ninth routed pass |

## RTL freeze

The RTL is frozen as of the first routed pass (commit 885b080 for the
figures below). One change followed, with its reason from the second
routed pass's timing report: every stream input is now captured in a
register at the port (design review row P4), which the bench and the
four-state reset check cover. Later RTL changes need a reason from a
report, a review or a failing test.

In the second routed pass the standard cells took 335,897 um2 (57,066 cells, of them 21,379
taps and 8,327 antenna diodes, fill excluded). At 45% utilization by the
plan's definition, with the 2,601,589 um2 of the ten SRAMs, this gives a
core of 3,348,027 um2, which at an aspect of 1.3 is 2,086.2 x 1,604.8 um,
or a die of 2,117.5 x 1,637.4 um with the flow's margins. That core is
narrower than the north macro row, which needs 2,049 um of macros and at
least 150 um of gaps, so the block is built on the outline sized by the
aspect above, and utilization stands as a miss in `signoff/pending`.
Outlines from the die-area goal up to 3.95 mm2, in four arrangements of
the macros, all overflowed in global route (run: outline study).

## Stepping revision

The stepping `drv_eco` is `flow/eco.tcl` (`make eco`) applied to the base's
final database, with 60 ps of hold uncertainty and a 0.75 ns transition
cap, and signed off by `signoff/drv_eco.toml` against the base with the
clock tree, pins, ports, macros, outline and met5 frozen. The ECO repairs
slew, upsizes the drivers of long wires, repairs setup and hold, legalises
only the cells that it changed and routes only their nets, each in the
corridor of the base net that held most of its pins. It then extracts its
own routed block with sign-off's rules and, in up to three rounds, gives
each driver of a net over 0.70 ns the strongest cell of its kind or a
`buf_16` halfway along the net's route, and routes those nets again. In
the ninth routed pass it left no net over 0.75 ns after four such rounds
(worst 0.750 ns on its own extraction). Its sign-off ended in SIGNOFF PASS
with 29 checks passed, equivalence with the RTL, the frozen items, setup,
hold with 60 ps, slew and capacitance at the 0.75 ns cap, DRC and LVS
among them, and its own checks pass: 3.04% of the base's instances
changed, hold-fix cells at 0.26% of the cell area, the supply wiring and
macros equal to the base's, and the base's clock tree at 2.938 ns of
insertion, 0.601 ns of skew and 0.741 ns of clock transition on the
stepping's extraction (run: ninth routed pass).

| Figure | Base at the stepping's limits | Stepping |
|---|---|---|
| Setup WNS / TNS, func, ss | +0.211 / 0 ns | +0.747 / 0 ns |
| Setup WNS / TNS, shift, ss | +15.446 / 0 ns | +14.809 / 0 ns |
| Hold WNS at ss, 60 ps | +0.230 ns | +0.242 ns |
| Hold WNS at ff, 60 ps | +0.001 ns | +0.024 ns |
| Largest transition at ss | 1.379 ns | 0.697 ns at a signal pin (0.750 ns on the ECO's extraction); 0.741 ns on a clock net (own check) |
| Nets over 0.75 ns at ss | 276 | 0 |
| Cells added / resized / moved | | 216 / 485 / 289 (3.04% of 32,558) |
| Hold-fix cells, share of cell area | | 0.26% |

The base's setup figures are from its sign-off, its hold and transition
figures from the ECO's timing of the base on its own extraction with 60
ps of hold uncertainty, and the stepping's from its sign-off. The changed
cells are the own check's count against the base.

## Release

Release 1.0 has not been made, since the base does not sign off.
`signoff run --release` was run on both configurations of commit 39468e5
from a clean checkout of it, on the databases of the fifth routed pass:
`drv_eco` ended in SIGNOFF PASS with 31 checks passed, the record among
them, and `drv` in SIGNOFF FAIL with 29 passed and only its goals failed,
on the die area (4.386 mm2 against 3.47 mm2). The flow and constraints of
the figures above are those of commit 76a370e (run: ninth routed pass);
the release run predates that flow.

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
with the project's own checks on the final layout. It then runs the
stepping ECO (`make eco`) on that layout, builds the stepping's views in
`build/handoff/drv_eco/`, and runs `signoff run signoff/drv_eco.toml` and
the stepping's own checks. From a clean checkout on eight threads the base
takes a little over an hour to its final database and another 15
minutes for its views and sign-off (synthesis to scan stitching about 6
minutes, clock tree 1, global route 4, detailed route 16 to 23, route
stage 6 to 8, clock trim 11 to 18, close stage 10 to 15 and sign-off 11
to 14), and the stepping about 33 minutes for its ECO and about 15 for its
views and sign-off (runs: eighth and ninth routed passes).
It runs outside continuous integration. `make signoff SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`, which sign-off's `record` check compares with,
after a change that moves the figures.

Other targets: `make synth`, `floorplan`, `pdn`, `tap`, `scan`, `place`,
`stitch`, `cts`, `groute`, `droute`, `route`, `trim`, `close`, `eco`, `final` and `gds` for single flow stages
(each reruns only when the content of its inputs changes), `make handoff`
for the views of both revisions, the base `drv` and the stepping `drv_eco`
(`handoff-drv` and `handoff-drv_eco` for one; the stepping's needs its ECO
flow in `flow/eco.mk`), `FINAL_REVISION=drv_eco` with `final` or `gds` for
the stepping's final database or GDS,
`make route-image` for a picture of the closed layout,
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
