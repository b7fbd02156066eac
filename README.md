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

![Routed block of main](runs/images/skew-floor-run.png)

Release 1.0 delivers both revisions (release notes: [Release 1.0](doc/release.rst))
and stays the release. It is rebuilt from its commit 3d49f3f, whose limits
files hold the 3% drop bar of their day, so that its sign-off against the
present lock fails the lock check. The integration notes give release
1.0's figures.

Main builds a later design on release 1.0's outline, power grid and macro
placement. Its RTL holds two changes since release 1.0, each with its
reason under RTL freeze, and the locked limits hold the block's 0.5% share
of the static drop on each rail. In main's last full run (run: skew-floor
run; the layout above), sign-off ended in SIGNOFF OPEN for the base, with
every check passed but the die-area goal, and in SIGNOFF PASS for the
stepping. Sign-off's `rtl` check proved every compare point on both. The
own clock check misses the insertion cap on both revisions with release
1.0's clock-tree settings, which main builds by default: clk insertion
3.059 ns on the base and 3.086 ns on the stepping against 3.0 ns. The skew,
0.544 ns and 0.563 ns, meets its cap of 0.7 ns. The miss stands in
`signoff/pending`, so main is not signed off. The trim stage's repeaters
on the long trunk and band nets leave the sweep engine's plane registers
the latest, with no delay cell left on their branch to take out. The trim
stage keeps the earliest sinks within 0.65 ns of the latest sink that it
can reach, so the skew holds while the insertion misses.

`FLOW_TREE=split` and `FLOW_TREE=copies` are clock-tree trials towards
design targets of 2.90 ns of insertion and 0.72 ns of clock transition.
Neither is signed off. The split tree's routed branches of the sweep engine
reached 3.341 ns with no delay cell to take out, and the gate copies have
been built through global route only (run: clock margins).

`make signoff` builds every stage from synthesis to the final database, the
GDS and the hand-off package, runs the sign-off command on all of it in
both modes and the project's own checks, then applies the stepping ECO to
that database and signs the stepping off the same way. The ten SRAMs
obstruct met1 to met4 and fill three quarters of the die-area goal, and no
outline at or under 3.95 mm2 routed without overflow in four arrangements
(run: outline study). An area recovery after release 1.0 planned the gaps,
bands and power grid by their traffic, and its best outline, 4,207,736 um2,
routed clean in one full run with 3.174 ns of clock insertion against
3.0 ns (runs: area-recovery trials, outline 4.20 full run). The flow
therefore builds release 1.0's outline. `FLOW_OUTLINE=4.20` or `4.05`
builds the smaller ones, and neither is signed off: 4.20's only full run
failed the own clock check's insertion cap and sign-off's `rebuilt` check,
and 4.05 has not been detailed-routed. The utilization and the die area
stand in `signoff/pending` with their figures.

## Targets and results

Figures from sign-off are on extracted parasitics; the flow's are on its
own estimates. Timing through the SRAMs rests on their typical-only views,
and power and IR drop on the SRAMs' Liberty power: those are estimates.
The figures of main are from the skew-floor run and those of release 1.0
from its release run (flow of commit 00b6a23), apart from the die areas of
the outline study and the outline 4.20 full run.

| Target | Specification | Main | Release 1.0 |
|---|---|---|---|
| Frame time, 640 x 480, all passes and solve | at most 1,050,000 cycles | 951,616 cycles (bench `test=workload`) | 951,616 cycles |
| Size | about 24,500 cells planned, at most 49,000 | 24,629 cells synthesized, 23,454 logic cells at sign-off; 32,091 placed cells (fill, taps and decap aside, diodes included) | 25,022, 23,841 and 32,558 |
| Core clock setup, ss 1.60 V 100 C, 5% OCV, 0.36 ns | 12.0 ns | WNS +0.368 ns (sign-off, functional mode); shift mode +15.181 ns | +0.211 ns; +15.446 ns |
| Hold, every corner and mode | met | +0.048 ns at ff_n40C_1v95, +0.349 ns at ss_100C_1v60 (sign-off) | +0.021 ns, +0.247 ns |
| Ring clock and scan shift | 50 ns | met in both modes at every corner, `scan_en` timed in the shift mode (sign-off) | met |
| Clock insertion and skew, slow corner | 3.0 ns, 0.7 ns | clk 3.059 ns and 0.544 ns over every flop and SRAM clock pin (own check, extracted): insertion missed; ring_clk 1.208 ns, 0.007 ns | clk 2.952 ns, 0.597 ns; ring_clk 1.177 ns, 0.010 ns |
| Clock transition | 0.75 ns | 0.631 ns at most (own check); clock pins at most 134.0 ps at tt (sign-off) | 0.727 ns; 139.1 ps |
| Max transition | 1.5 ns | no pin over at any corner (sign-off) | no pin over |
| Utilization by the plan's definition | 45% routed | 19.4% | 19.9% |
| Outline | width about 1.3 times height | die 2,381.9 x 1,841.4 um, aspect 1.29 | the same |
| Die area | at most 3,470,000 um2 | 4,386,089 um2; 4,207,736 um2 routed clean with 3.174 ns of clock insertion (outline 4.20 full run) | 4,386,089 um2 |
| Global route | no overflow | 0 in the global-route stage | 0 |
| Detailed route, met1 to met4 | no violation | 0 router violations, no open or short (sign-off) | the same |
| Antennas | none | none (sign-off) | none |
| DRC, LVS | clean | clean (sign-off) | clean |
| Power, workload at typical | stated | 66.3 mW, 41.8 mW of it in the SRAMs (estimate) | 66.9 mW, 41.8 mW |
| Static IR drop | 3% per rail, of which the block keeps 0.5% | 0.224% (4.04 mV) on `VSS`, 0.221% on `VDD`, estimate | 0.230% (4.14 mV) |
| Full scan | every flop on a chain, 9 chains | 9 chains; shift simulation passes on the final netlists of both revisions | the same |
| Clock gating | gates with a test enable | 12 `sdlclkp` gates, test enable on `scan_en` | the same |
| Pins, layers, macro orientation | as the floorplan states | held by `scripts/check_floorplan.tcl` on the routed database | the same |
| Equivalence of the final netlists with the RTL | proved | every point proved on both revisions (sign-off `rtl`) | 156 of 15,248 points on random cycles |
| Coverage | 90% of lines and branches | 99.35% and 98.80% | 99.35% and 98.80% |
| Mutants | 85% and 70% in control logic | 100% and 85% (sign-off's draw) | 100% and 85% |
| Stepping ECO scope | under 4% of instances | 0.79% on the routed base (249 nets over 0.75 ns, 5 hold endpoints under 60 ps at ff) | 0.90% |

## RTL freeze

The RTL is frozen as of the first routed pass. One change followed, with
its reason from the second routed pass's timing report: every stream input
is now captured in a register at the port (design review row P4), which
the bench and the four-state reset check cover. A second followed for
release 1.1, with its reason from sign-off's `rtl` check: the stream
output holds only result bits 50:0 and drives bits 63:51 as 0, which every
pass's output format gives, so that no register holds a bit that only an
invariant keeps at 0 (design review row F3). A third followed with its
reason from the bench run `test=frame_order`: the stream input holds an
abort until every frame end taken before it has left its skid buffer, so
that pass control sees frame events in frame order (run: frame-order run).
Later RTL changes need a reason from a report, a review or a failing test.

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
`buf_16` halfway along the net's route, and routes those nets again. A
held driver, such as a port's buffer, gets the `buf_16` in front of its
loads instead. After the upsizes each round times the block again and
upsizes the drivers of nets that the larger cells' inputs pushed over
0.70 ns, up to three stages back. In main's last full run three rounds
left no net over 0.70 ns on its own extraction (worst 0.700 ns). Its
sign-off ended in SIGNOFF PASS with 31 checks passed, equivalence with the
RTL, the frozen items, setup, hold with 60 ps, slew and capacitance at the
0.75 ns cap, DRC and LVS among them. Its own checks pass apart from the
pending clock check: 2.97% of the base's instances changed, hold-fix cells
at 0.30% of the cell area, the supply wiring and macros equal to the
base's, and the base's clock tree at 3.086 ns of insertion, 0.563 ns of
skew and 0.630 ns of clock transition on the stepping's extraction (run:
skew-floor run). The stepping's package lists every cell that the ECO
added, resized or moved (`handoff/drv_eco/drv_eco_changes.csv`).

| Figure | Base at the stepping's limits | Stepping |
|---|---|---|
| Setup WNS / TNS, func, ss | +0.368 / 0 ns | +0.767 / 0 ns |
| Setup WNS / TNS, shift, ss | +15.181 / 0 ns | +15.067 / 0 ns |
| Hold WNS at ss, 60 ps | +0.329 ns | +0.335 ns |
| Hold WNS at ff, 60 ps | +0.028 ns | +0.028 ns |
| Largest transition at ss | 1.243 ns | 0.692 ns at a signal pin (sign-off); 0.630 ns on a clock net (own check) |
| Nets over 0.75 ns at ss | 249 | 0 |
| Cells added / resized / moved | | 210 / 463 / 279 (2.97% of 32,091), and 87 antenna diodes |
| Hold-fix cells, share of cell area | | 0.30% |

The base's setup figures are from its sign-off, its hold and transition
figures from the ECO's timing of the base on its own extraction with 60
ps of hold uncertainty, and the stepping's from its sign-off. The changed
cells are the own check's count against the base. Every figure of this
section is from the skew-floor run. Release 1.0's stepping changed 3.04%
of its base's instances, with hold-fix cells at 0.26% (release notes).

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
them equal to the build. The kept files on main are those of main's build
(run: skew-floor run), and release 1.0's are those of its commit. The netlists, GDS and SPEF are listed in the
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
synthesis to the base's package 3,358 s, of which detailed route, route, clock trim and close took 2,816 s and the views 98 s; the base's sign-off 538 s; the stepping ECO 2,084 s, its views 105 s and its sign-off 558 s. In the frame-order run on main, `make handoff` took 1 h 42 min for both revisions and the sign-off of both with their own checks 46 min. It runs outside continuous integration.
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
