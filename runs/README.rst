Runs
====

One row for each run that decided something. Slacks are at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold, in ns, from the flow's own timing with
estimated parasitics. Area is the standard-cell area with taps and scan
flops, without the macros. A dash marks a figure that the run did not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis at windows 1, 3 and 5
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 206,746 at window 5
     - window size
   * - first floorplan at 45%
     - global placement
     - -0.080
     - -0.20
     - 0.078
     - -
     - -
     - 258,711
     - trial global route
   * - clean copy, as CI runs it
     - global placement
     - -0.173
     - -0.22
     - 0.126
     - -
     - -
     - 258,711
     - placed timing
   * - first floorplan at 45%
     - global route
     - -2.556
     - -91.05
     - 0.104
     - 32,709
     - -
     - 258,711
     - trial global route

   * - floorplans at 36% and 30%, gaps open and blocked
     - global route
     - -2.66 to -7.32
     - -
     - 0.08 to 0.12
     - 4,849 to 14,390
     - -
     - 258,711
     - trial global route

   * - first clock tree on the 45% floorplan
     - clock tree
     - -0.253
     - -11.96
     - -0.025
     - -
     - -
     - -
     - first clock tree

   * - other macro arrangements, 40% to 28%
     - global route
     - -1.529 to -10.640
     - -
     - -
     - 1,416 to 46,712
     - -
     - -
     - macro arrangements

   * - floorplan sized by the aspect, three trials (A, B, C)
     - global route
     - -0.168 to -5.299
     - -
     - -
     - 302 to 1,279
     - -
     - -
     - floorplan sized by the aspect

   * - first routed pass, clock tree
     - clock tree
     - 0.033
     - 0.00
     - 0.052
     - -
     - -
     - -
     - first routed pass

   * - first routed pass, global route after repair
     - global route
     - -0.120
     - -0.18
     - 0.049
     - 546
     - -
     - -
     - first routed pass

   * - macro edges on the routing grid (no repair)
     - global route
     - -
     - -
     - -
     - 0
     - -
     - -
     - macro edges on the routing grid

   * - second routed pass, global route after repair and antennas
     - global route
     - -0.045
     - -0.26
     - -0.105
     - 0
     - -
     - -
     - second routed pass

   * - second routed pass, sign-off (extracted)
     - sign-off
     - -0.025
     - -0.03
     - 0.013
     - -
     - 0
     - 335,897 (309,148 without taps)
     - second routed pass

   * - outline study, four arrangements at 3.46 to 3.95 mm2 (no repair)
     - global route
     - -0.572 to -2.390
     - -
     - -
     - 1,171 to 46,674
     - -
     - -
     - outline study

   * - outline study, committed floorplan on four threads (no repair)
     - global route
     - -0.856
     - -24.81
     - 0.045
     - 142
     - -
     - -
     - outline study

   * - third routed pass, global route after repair, balance and antennas
     - global route
     - 0.082
     - 0
     - 0.030
     - 0
     - -
     - -
     - third routed pass

   * - third routed pass, sign-off (extracted)
     - sign-off
     - -0.085
     - -0.16
     - 0.047
     - -
     - 0
     - 315,760 without taps
     - third routed pass

   * - stepping ECO trial on the second pass, sign-off of 20 checks
     - sign-off
     - 0.016
     - 0
     - 0.032 (60 ps)
     - -
     - -
     - -
     - stepping ECO trials

   * - close stage trial on the third pass's route (extracted)
     - close stage
     - 0.174
     - 0
     - 0.046
     - -
     - 0
     - -
     - close stage trials

   * - fourth routed pass, global route after repair and balance
     - global route
     - 0.112
     - 0
     - 0.029
     - 0
     - -
     - -
     - fourth routed pass

   * - fourth routed pass, close stage (extracted)
     - close stage
     - 0.209
     - 0
     - 0.028
     - -
     - 0
     - -
     - fourth routed pass

   * - fourth routed pass, sign-off (extracted)
     - sign-off
     - 0.216
     - 0
     - 0.028
     - -
     - 0
     - 308,124 without taps
     - fourth routed pass

   * - fourth routed pass, second close stage, sign-off (extracted)
     - sign-off
     - 0.216
     - 0
     - 0.028
     - -
     - 0
     - 308,127 without taps
     - fourth routed pass

   * - fourth routed pass, first stepping ECO, sign-off (extracted)
     - sign-off
     - 0.498
     - 0
     - 0.024 (60 ps)
     - -
     - 0
     - 312,916 without taps
     - fourth routed pass

   * - fourth routed pass, second stepping ECO, sign-off (extracted)
     - sign-off
     - 0.175
     - 0
     - 0.019 (60 ps)
     - -
     - 0
     - 312,996 without taps
     - fourth routed pass

   * - stepping ECO trial on the fourth pass's base, corridors and three checks on its own extraction
     - ECO (own extraction)
     - 0.480
     - 0
     - 0.023 (60 ps)
     - -
     - 0
     - -
     - fifth routed pass

   * - clock trim trials on the fourth pass's route
     - clock trim (own extraction)
     - -
     - -
     - -
     - -
     - -
     - -
     - fifth routed pass

   * - fifth routed pass, sign-off (extracted)
     - sign-off
     - 0.428
     - 0
     - 0.023
     - -
     - 0
     - 308,099 without taps
     - fifth routed pass

   * - fifth routed pass, stepping ECO, sign-off (extracted)
     - sign-off
     - 0.501
     - 0
     - 0.025 (60 ps)
     - -
     - 0
     - 313,987 without taps
     - fifth routed pass

   * - clock tree by sides, B: a trunk and a hub for each side of a band
     - global route
     - -0.131
     - -0.23
     - 0.038
     - 0
     - -
     - -
     - clock tree by sides

   * - clock tree by sides, C: a trunk for each band, a hub for each side
     - global route
     - -0.241
     - -0.43
     - 0.010
     - 0
     - -
     - -
     - clock tree by sides

   * - clock gate copies, D: a gate copy at each leaf
     - global route
     - -0.277
     - -0.51
     - 0.041
     - not read
     - -
     - -
     - clock gate copies

   * - clock gate copies, F: D, placement-stage balance to 0.5 ns
     - global route
     - -0.087
     - -0.17
     - 0.026
     - 77
     - -
     - -
     - clock gate copies

   * - clock gate copies, H: F, band buffers at the channel where nearer
     - global route
     - -0.197
     - -0.39
     - 0.021
     - 0
     - -
     - -
     - clock gate copies

   * - sixth routed pass, first attempt (trial H's tree)
     - clock trim (own extraction)
     - 0.206 at detailed route
     - 0
     - 0.065 at detailed route
     - 0
     - -
     - -
     - sixth routed pass

   * - sixth routed pass, second attempt (channel in the south strip only)
     - clock trim (own extraction)
     - 0.279 at detailed route
     - 0
     - 0.051 at detailed route
     - 0
     - -
     - -
     - sixth routed pass

   * - clock trim, twice the spacing on 58 long clock nets
     - clock trim (own extraction)
     - -
     - -
     - -
     - -
     - 0 router violations
     - -
     - clock trim trials

   * - clock trim, trial C: taps and feeds out, any driver
     - clock trim (own extraction)
     - -
     - -
     - -
     - -
     - 0 router violations
     - -
     - clock trim trials

   * - clock trim, trial D: taps and feeds out behind a clkbuf_16
     - clock trim (own extraction)
     - -
     - -
     - -
     - -
     - 0 router violations
     - -
     - clock trim trials

   * - seventh pass, A: one gate copy a band
     - clock trim (own extraction)
     - -
     - -
     - -
     - -
     - -
     - -
     - seventh routed pass

   * - seventh pass, T3: gate copies in place of taps
     - clock trim (own extraction)
     - 0.148 at global route
     - 0
     - 0.036 at global route
     - -
     - -
     - -
     - seventh routed pass

   * - seventh pass, clock tree trials T1, T2, T6, T8 to T10
     - global route
     - -
     - -
     - -
     - -
     - -
     - -
     - seventh routed pass

   * - seventh pass, T9b: taps that drive 40 registers (sign-off fails clock slew at tt)
     - sign-off
     - 0.016
     - 0
     - 0.024
     - -
     - clean
     - 299,468
     - seventh routed pass

   * - eighth pass, close stage without the base's transition checks (sign-off fails slew on one net, 1.515 ns)
     - sign-off
     - 0.134
     - 0
     - 0.033
     - -
     - clean
     - 301,530
     - eighth routed pass

   * - eighth pass, base
     - sign-off (open: die area)
     - 0.133
     - 0
     - 0.039
     - -
     - clean
     - 301,570
     - eighth routed pass

   * - eighth pass, clock trials: no first balance, repeaters on global-route wires, target without delay cells
     - global route; clock trim for the last
     - 0.048 to 0.226 at global route
     - -
     - -
     - -
     - -
     - -
     - eighth routed pass

   * - clean rerun of the eighth pass's commit 5308144
     - sign-off of both revisions (open: die area)
     - 0.133
     - 0
     - 0.039
     - -
     - clean
     - 301,574
     - ninth routed pass

   * - ninth pass, clock trials: band buffers of five taps across a row, gates at their registers' mean x, clock guides with repeaters from 0.70 ns
     - global route; clock trim for the second and last
     - -
     - -
     - -
     - -
     - -
     - -
     - ninth routed pass

   * - ninth pass, base
     - sign-off (open: die area)
     - 0.211
     - 0
     - 0.021
     - -
     - clean
     - 301,029
     - ninth routed pass

   * - release run, base, from a clean checkout
     - sign-off (open: die area)
     - 0.211
     - 0
     - 0.021
     - -
     - clean
     - 301,029
     - release run

   * - release floorplan under the trial script, and two router seeds
     - global route
     - +0.106 to +0.365
     - 0
     - 0.001 to 0.034
     - 0 to 57, 50 to 160 with the clock guides
     - -
     - 323,383 to 324,151
     - area-recovery trials

   * - round 1: gaps by traffic, 4.04 mm2
     - global route
     - 0.607
     - 0
     - -0.080
     - 106
     - -
     - 318,340
     - area-recovery trials

   * - round 2: bands by traffic, band straps at 54.28 um, 4.04 mm2
     - global route
     - 0.436
     - 0
     - 0.030
     - 80
     - -
     - 315,469
     - area-recovery trials

   * - round 2, 4.21 mm2
     - global route
     - 0.395
     - 0
     - 0.031
     - 0, 156 with the clock guides
     - -
     - 315,257
     - area-recovery trials

   * - round 3: alternate rail vias, 4.18 mm2
     - global route
     - 0.357
     - 0
     - -0.024
     - 0, 195 with the clock guides
     - -
     - 316,097
     - area-recovery trials

   * - round 3, 4.10 mm2
     - global route
     - -0.446
     - -0.89
     - 0.041
     - 60
     - -
     - 317,441
     - area-recovery trials

   * - outline 4.20 full run, base, from a clean checkout
     - sign-off (failed: clk insertion 3.174 ns, rebuilt)
     - 0.565
     - 0
     - 0.058
     - 0
     - clean
     - 299,984
     - outline 4.20 full run
   * - reproduction run of main before the RTL change (commit ab1075f)
     - both revisions' sign-off (LVS again with a home folder)
     - 0.211
     - 0
     - 0.021
     - 0
     - clean
     - 301,029
     - reproduction run
   * - control: changed stream output, release 1.0's tree
     - both revisions' timing (failed: clk insertion 3.263 ns)
     - 0.217
     - 0
     - 0.025
     - 0
     - -
     - -
     - clock margins
   * - trial 1: split tree
     - trim stage, 3.453 ns (failed: sweep branches up to 3.341 ns
       without delay cells); stopped in close
     - -
     - -
     - -
     - 0
     - -
     - -
     - clock margins
   * - trial 2: gate copies in the far bands
     - global route (latest branch 2.823 ns); detailed route not finished
     - -
     - -
     - -
     - 0
     - -
     - -
     - clock margins
   * - frame order: stream input fix, main's default settings
     - both revisions' sign-off (base open on die area; own clock check
       pending: clk insertion 3.102 ns, skew 0.756 ns)
     - 0.407
     - 0
     - 0.048
     - 0
     - clean
     - 293,683
     - frame-order run
   * - skew floor: trim stage's floor follows the latest sink it can reach
     - both revisions' sign-off (stepping failed: slew 0.763 ns on the
       net behind ``scan_in[1]``'s port buffer)
     - 0.368
     - 0
     - 0.048
     - 0
     - clean
     - 293,689
     - skew-floor run
   * - skew floor: stepping's repeater in front of a held driver's loads
     - both revisions' sign-off (base open on die area; own clock check
       pending: clk insertion 3.059 ns)
     - 0.368
     - 0
     - 0.048
     - 0
     - clean
     - 293,689
     - skew-floor run

Records
-------

.. toctree::

   2026-12-20-window-size
   2026-12-20-trial-global-route
   2026-12-20-placed-timing
   2026-12-20-first-clock-tree
   2026-12-20-macro-arrangements
   2026-12-20-floorplan-by-aspect
   2026-12-21-first-routed-pass
   2026-12-21-macro-edges-on-grid
   2026-12-21-second-routed-pass
   2026-12-21-outline-study
   2026-12-21-third-routed-pass
   2026-12-21-stepping-eco-trials
   2026-12-21-close-stage-trials
   2026-12-21-fourth-routed-pass
   2026-12-21-fifth-routed-pass
   2026-12-22-clock-tree-by-sides
   2026-12-22-clock-gate-copies
   2026-12-22-sixth-routed-pass
   2026-12-22-clock-trim-trials
   2026-12-22-clock-branches
   2026-12-22-seventh-routed-pass
   2026-12-22-eighth-routed-pass
   2026-12-23-ninth-routed-pass
   2026-12-23-release-run
   2026-12-23-area-recovery-trials
   2026-12-23-outline-4.20-full-run
   2026-12-24-reproduction-run
   2026-12-24-clock-margins
   2026-12-24-frame-order-run
   2026-12-24-skew-floor-run
