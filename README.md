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

![Routed block](runs/images/release-run.png)

Release 1.0 delivers both revisions (release notes: [Release 1.0](doc/release.rst)),
and stays the release: it is rebuilt from its commit 3d49f3f, whose
limits files hold the 3% drop bar of their day, so that its sign-off
against the present lock fails the lock check. Main has
moved on towards release 1.1 and does not build release 1.0. Its RTL holds
one change, with which sign-off's `rtl` check proves every compare point
(design review row F3), and the locked limits now hold the block's 0.5%
share of the static drop on each rail. With release 1.0's clock-tree
settings, which main still builds by default, that netlist misses the clk
insertion cap on both revisions: 3.263 ns and 3.248 ns against 3.0 ns,
while every other figure of the control build meets release 1.0's (run:
clock margins). `FLOW_TREE=split` is the first clock trial towards the
design targets of 2.90 ns of insertion and 0.72 ns of clock transition; it
is not signed off, and its routed tree left the sweep engine's branches
at up to 3.341 ns with no delay cell to take out. `FLOW_TREE=copies`, the
second trial, gives each clock gate a copy of itself in every other band
that holds its registers; it has been built through global route only
(run: clock margins). A reproduction run of main before the RTL change
(commit ab1075f) rebuilt both revisions of release 1.0 byte for byte (run:
reproduction run).

The rest of this README describes release 1.0 unless it names main.
The stepping revision `drv_eco` is signed off. The base revision `drv` is
not, since its die is over the area goal. `make signoff` builds every stage
from synthesis to the final database, the GDS and the hand-off package,
runs the sign-off command on all of it in both modes and the project's own
checks, then applies the stepping ECO to that database and signs the
stepping off the same way. In the release run, one such run from a clean
checkout with an empty build folder (run: release run; flow of commit
00b6a23), the base ended in SIGNOFF OPEN, with every sign-off check passed,
setup, hold, slew, antennas, DRC and LVS among them, and only the die-area
goal open. Its own checks pass apart from the utilization, which the same
outline limits. The ten SRAMs obstruct met1 to met4 and fill three quarters
of the goal's die, and no outline at or under 3.95 mm2 routed without
overflow in four arrangements (run: outline study). The stepping ended in
SIGNOFF PASS, and its own checks pass. The utilization and the die area
stand in `signoff/pending` with their figures.

An area recovery after release 1.0 planned the gaps, bands and power grid
by their traffic and tried smaller dies through global route (run:
area-recovery trials). Its best outline, 4,207,736 um2, routed clean in one
full run, but its clock insertion reached 3.174 ns against 3.0 ns (run:
outline 4.20 full run). After four rounds the recovery stopped, so the flow
still builds release 1.0's outline; `FLOW_OUTLINE=4.20` or `4.05` builds
the smaller ones. Neither is signed off: 4.20's only full run failed the
own clock check's insertion cap and sign-off's `rebuilt` check, and 4.05
has not been detailed-routed. The recovery changed release 1.0's flow only in settings
that its outline does not read; its control run repeated the release run's
global-route stage exactly. Sign-off and the own checks were then run again
on the release run's build with the present configurations and scripts,
without rebuilding the layout: `SIGNOFF OPEN drv (not signed off): 30
passed; open: goals; not applicable: frozen, levels, faults` and `SIGNOFF
PASS drv_eco: 32 passed; not applicable: levels, faults`, with every own
check passing on both, the new `grid_current` among them,
apart from the base's pending utilization. No full `make signoff` of the
present commit was run.

## Targets and results

Figures from sign-off are on extracted parasitics; the flow's are on its
own estimates. Timing through the SRAMs rests on their typical-only views,
and power and IR drop on the SRAMs' Liberty power: those are estimates.
Every figure is from the release run (flow of commit 00b6a23), apart from
the die areas of the outline study and the outline 4.20 full run.

| Target | Specification | Measured |
|---|---|---|
| Frame time, 640 x 480, all passes and solve | at most 1,050,000 cycles | 951,616 cycles (bench `test=workload`) |
| Size | about 24,500 cells planned, at most 49,000 | 25,022 cells synthesized, 23,841 logic cells at sign-off; 32,558 placed cells (fill, taps and decap aside, diodes included) |
| Core clock setup, ss 1.60 V 100 C, 5% OCV, 0.36 ns | 12.0 ns | WNS +0.211 ns (sign-off, functional mode); shift mode +15.446 ns |
| Hold, every corner and mode | met | +0.021 ns at ff_n40C_1v95, +0.247 ns at ss_100C_1v60 (sign-off) |
| Ring clock and scan shift | 50 ns | met in both modes at every corner, `scan_en` timed in the shift mode (sign-off) |
| Clock insertion and skew, slow corner | 3.0 ns, 0.7 ns | clk 2.952 ns, 0.597 ns over every flop and SRAM clock pin (own check, extracted); ring_clk 1.177 ns, 0.010 ns |
| Clock transition | 0.75 ns | 0.727 ns at most (own check); clock pins at most 139.1 ps at tt (sign-off) |
| Max transition | 1.5 ns | no pin over at any corner (sign-off) |
| Utilization by the plan's definition | 45% routed | 19.9% |
| Outline | width about 1.3 times height | die 2,381.9 x 1,841.4 um, aspect 1.29 |
| Die area | at most 3,470,000 um2 | 4,386,089 um2; 4,207,736 um2 routed clean with 3.174 ns of clock insertion (outline 4.20 full run) |
| Global route | no overflow | 0 in the global-route stage |
| Detailed route, met1 to met4 | no violation | 0 router violations, no open or short (sign-off) |
| Antennas | none | none (sign-off) |
| DRC, LVS | clean | clean (sign-off) |
| Power, workload at typical | stated | 66.9 mW, 41.8 mW of it in the SRAMs (estimate) |
| Static IR drop | 3% per rail, of which the block keeps 0.5% | 0.23% (4.14 mV), estimate |
| Full scan | every flop on a chain, 9 chains | 9 chains; shift simulation passes on the final netlists of both revisions |
| Clock gating | gates with a test enable | 12 `sdlclkp` gates, test enable on `scan_en` |
| Pins, layers, macro orientation | as the floorplan states | held by `scripts/check_floorplan.tcl` on the routed database |
| Coverage | 90% of lines and branches | 99.35% and 98.80% |
| Mutants | 85% and 70% in control logic | 100% and 85% (sign-off's draw) |
| Stepping ECO scope | under 4% of instances | 0.90% on the routed base (276 nets over 0.75 ns, 16 hold endpoints under 60 ps at ff) |

## RTL freeze

The RTL is frozen as of the first routed pass. One change followed, with
its reason from the second routed pass's timing report: every stream input
is now captured in a register at the port (design review row P4), which
the bench and the four-state reset check cover. A second followed for
release 1.1, with its reason from sign-off's `rtl` check: the stream
output holds only result bits 50:0 and drives bits 63:51 as 0, which every
pass's output format gives, so that no register holds a bit that only an
invariant keeps at 0 (design review row F3). Later RTL changes need a
reason from a report, a review or a failing test.

In the release run the standard cells and taps took 327,778 um2 (53,927
cells, of them 21,379 taps, fill and decap excluded). At 45% utilization
by the plan's definition, with the 2,601,589 um2 of the ten SRAMs, this
gives a core of 3,329,985 um2, which at an aspect of 1.3 is 2,080.6 x 1,600.5 um.
That core is narrower than the widest macro row, which needs 2,350 um with
its gaps, so the block is built on the outline sized by that row and the
aspect, and utilization stands as a miss in `signoff/pending`. Outlines
from the die-area goal up to 3.95 mm2, in four arrangements of the macros,
all overflowed in global route (run: outline study).

## Stepping revision

The stepping `drv_eco` is `flow/eco.tcl` (`make eco`) applied to the base's
final database, with 60 ps of hold uncertainty and a 0.75 ns transition
cap, and signed off by `signoff/drv_eco.toml` against the base with the
clock tree, pins, ports, macros, outline and met5 frozen. The ECO repairs
slew, upsizes the drivers of long wires, repairs setup and hold, legalises
only the cells that it changed and routes only their nets, each in the
corridor of the base net that held most of its pins. It then extracts its
own routed block with sign-off's rules and, in up to four rounds, gives
each driver of a net over 0.70 ns the strongest cell of its kind or a
`buf_16` halfway along the net's route, and routes those nets again. In
the release run it left no net over 0.75 ns after four such rounds
(worst 0.741 ns on its own extraction, on a clock net). Its sign-off ended in SIGNOFF PASS
with 31 checks passed, equivalence with the RTL, the frozen items, setup,
hold with 60 ps, slew and capacitance at the 0.75 ns cap, DRC and LVS
among them, and its own checks pass: 3.04% of the base's instances
changed, hold-fix cells at 0.26% of the cell area, the supply wiring and
macros equal to the base's, and the base's clock tree at 2.938 ns of
insertion, 0.601 ns of skew and 0.741 ns of clock transition on the
stepping's extraction (run: release run). The stepping's package lists
every cell that the ECO added, resized or moved
(`handoff/drv_eco/drv_eco_changes.csv`).

| Figure | Base at the stepping's limits | Stepping |
|---|---|---|
| Setup WNS / TNS, func, ss | +0.211 / 0 ns | +0.747 / 0 ns |
| Setup WNS / TNS, shift, ss | +15.446 / 0 ns | +14.809 / 0 ns |
| Hold WNS at ss, 60 ps | +0.230 ns | +0.242 ns |
| Hold WNS at ff, 60 ps | +0.001 ns | +0.024 ns |
| Largest transition at ss | 1.379 ns | 0.697 ns at a signal pin (sign-off); 0.741 ns on a clock net (own check) |
| Nets over 0.75 ns at ss | 276 | 0 |
| Cells added / resized / moved | | 216 / 485 / 289 (3.04% of 32,558), and 60 antenna diodes |
| Hold-fix cells, share of cell area | | 0.26% |

The base's setup figures are from its sign-off, its hold and transition
figures from the ECO's timing of the base on its own extraction with 60
ps of hold uncertainty, and the stepping's from its sign-off. The changed
cells are the own check's count against the base. Every figure of this
section is from the release run (flow of commit 00b6a23).

## Release

Release 1.0 is described in its release notes, [Release 1.0](doc/release.rst): the
commits of the flow and of the release, what is delivered for each
revision, the verdicts, the open items with their best figures, the
margins that the top level must know, and what would be tried next.
`signoff run --release` on both configurations of the release commit
3d49f3f, from a clean checkout of it on the release run's build, gave the
verdicts below. Its bars let nothing stand open, so the base fails there
on the die-area goal alone; every other check passed, the record check
among them, which compares the figures with `runs/signoff.csv`.

| Revision | `make signoff` (release run) | `signoff run --release` |
|---|---|---|
| `drv` | SIGNOFF OPEN drv (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record | SIGNOFF FAIL drv (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults |
| `drv_eco` | SIGNOFF PASS drv_eco: 31 passed; not applicable: levels, faults, record | SIGNOFF PASS drv_eco: 32 passed; not applicable: levels, faults |

The hand-off package of each revision is in `build/package/` after
`make signoff`; its abstract, timing models, constraints, change list and
manifest are kept under `handoff/`, and sign-off's rebuilt check holds
them equal to the build. The netlists, GDS and SPEF are listed in the
manifests with their sizes and SHA-256 digests and are rebuilt by
`make signoff`, since the repository keeps no netlist, layout or
parasitics.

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
GDS and the hand-off package of the base revision (`build/package/drv/`),
then runs `signoff run signoff/drv.toml` with every check and
`scripts/own_checks.sh` with the project's own checks on the final layout.
It then runs the stepping ECO (`make eco`) on that layout, builds the
stepping's package in `build/package/drv_eco/`, and runs
`signoff run signoff/drv_eco.toml` and the stepping's own checks. In the
release run on eight threads it took 6,793 s (1 h 53 min) from a clean checkout:
synthesis to the base's package 3,358 s, of which detailed route, route, clock trim and close took 2,816 s and the views 98 s; the base's sign-off 538 s; the stepping ECO 2,084 s, its views 105 s and its sign-off 558 s. It runs outside continuous integration.
`make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, which
sign-off's `record` check compares with, after a change that moves the
figures. `FLOW_OUTLINE=NAME` builds another outline of `flow/common.tcl` in
every target (4.20 and 4.05 are not signed off: 4.20's only full run failed
the clock insertion cap and the `rebuilt` check, and 4.05 has not been
detailed-routed); `make groute-trial FLOW_BUILD=build/trials/NAME
FLOW_OUTLINE=NAME` builds one through global route and prints the trials'
figures, and `make supply-points FLOW_OUTLINE=NAME` writes its feed points
for sign-off to `signoff/supply-NAME.toml`.

The block keeps its static drop within 0.5% per rail, its share of the
specification's 3%, and sign-off's IR check holds that bar itself (the
locked limits' `ir_drop_pct`). The own check `grid_current` holds the
grid's current density to the kit's DC limits, which sign-off does not
judge.

Other targets: `make synth`, `floorplan`, `pdn`, `tap`, `scan`, `place`,
`stitch`, `cts`, `groute`, `droute`, `route`, `trim`, `close`, `eco`, `final` and `gds` for single flow stages
(each reruns only when the content of its inputs changes), `make handoff`
for the packages of both revisions, the base `drv` and the stepping
`drv_eco` (`handoff-drv` and `handoff-drv_eco` for one; the stepping's
needs its ECO flow in `flow/eco.mk`), `make handoff-commit` to copy the
packages' kept files into `handoff/`, `FINAL_REVISION=drv_eco` with `final` or `gds` for
the stepping's final database or GDS,
`make route-image` for a picture of the closed layout,
`make check-clock` for the clock insertion, skew and transition of the tree,
`FLOW_TREE=split` or `copies` with any target for the clock-tree trials
(`flow/cts.tcl`), `scripts/clock_branches.tcl` for each clock branch's
latest arrival with and without delay cells and its transition,
`scripts/supply_derate.py` for clk insertion and the worst setup at a
supply lowered by the specification's 3%,
`make clock-judge` for a clock-tree build's judgement without the rest of sign-off (both revisions through the stepping's ECO, sign-off's timing group and the own clock, ECO-scope and stepping checks),
`make integration-figures` for the clock port edges and the worst paths
through the SRAMs that the integration notes give,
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
| `scripts/` | the project's own checks, the feed-point list of the drop analysis, the hand-off package and the integration notes' figures |
| `signoff/` | sign-off configurations, the locked limits and the feed points of each outline |
| `handoff/` | the kept files of each revision's hand-off package, generated by `make handoff-commit` |
| `doc/` | specification, interface, floorplan, integration notes, design review and release notes |
| `runs/` | the run table and the records of deciding runs |
