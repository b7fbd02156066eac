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

![Placed block](runs/images/placed.png)

The block is not signed off. It has been taken through global placement and
a trial global route, with a first clock tree; detailed routing, GDS and the
stepping ECO are still to come.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame time, 640 x 480, all passes and solve | at most 1,050,000 cycles | 951,610 cycles | bench `test=workload` |
| Size | about 36,000 cells | 24,431 cells, window 5 | window size record |
| Core clock setup, ss 1.60 V 100 C, 5% OCV, 0.36 ns | 12.0 ns | WNS -0.173 ns placed, -2.556 ns after global route | placed timing, trial global route records |
| Hold, ff 1.95 V -40 C, 0.04 ns | met | +0.126 ns placed | placed timing record |
| Ring clock and scan shift | 50 ns | ring paths +15.9 ns placed | trial global route record |
| Clock insertion and skew | 3.0 ns, 0.7 ns | clk 5.33 ns, 1.54 ns; ring_clk 1.28 ns, 0.02 ns | first clock tree record |
| Clock transition | 0.75 ns | 0.61 ns | first clock tree record |
| Max transition | 1.5 ns, 0.75 ns on clocks | not repaired yet | |
| Utilization by the plan's definition | 45% routed | 41.4% placed | trial global route record |
| Outline | width about 1.3 times height | 2,231.9 x 1,498.7 um, 1.50 | trial global route record |
| Global route | no overflow | 32,709 overflow | trial global route record |
| Full scan | every flop on a chain, 9 chains | 9 chains of 74 to 576 flops, shift simulation passes | CI, `make scan-shift` |
| Clock gating | gates with a test enable | 12 `sdlclkp` gates, test enable on `scan_en` | synthesis |
| Pins, layers, macro orientation | as the floorplan states | held by `scripts/check_floorplan.tcl` | CI |
| Static IR drop | 3% per rail | not run yet | |

## Using the repository

The project needs the tools of the `chip` machine: the `signoff` command,
which is the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with
OpenROAD and Yosys (with its built-in slang front end), Verilator, Icarus
Verilog, Python 3 and the sky130A kit with its SRAM macros in `$PDK_ROOT`.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the reference model's own checks, the four-state reset simulation,
`signoff run signoff/drv.toml --only lock,design,bench,mutants`, the flow from
synthesis through global placement and scan stitching, the floorplan check
and the scan shift simulation on the stitched database, and
`signoff run signoff/drv.toml --early` on it.

Other targets: `make synth`, `floorplan`, `pdn`, `tap`, `scan`, `place`, `stitch`, `cts` for
single flow stages (each reruns only when the content of its inputs changes),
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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan and design review |
| `runs/` | the run table and the records of deciding runs |
