Clock margins
=============

Release 1.0's clock figures sat at their caps: 0.741 ns of clock transition
on the stepping against 0.75 ns, and 2.952 ns of clk insertion on the base
against 3.0 ns. Release 1.1 sets design targets under the caps: clk
insertion at most 2.90 ns and clock transition at most 0.72 ns from the own
clock check, skew at most 0.7 ns, on both revisions. This record holds the
control build and the clock trials. Every build runs on 8 threads, through
the stepping's ECO, and is judged by ``make clock-judge``: sign-off's timing
group on each revision in a folder of its own (the stepping's frozen check
too), and the own clock, ECO-scope and stepping checks on that run's
extraction. The machine ran two or three such builds side by side, so the
stage times are longer than those of release 1.0's record.

Control
-------

The control is main's default flow with the changed stream output (design
review row F3) and release 1.0's clock-tree settings: commit 58a04a9, built
on a clean clone from an empty build folder with ``make clock-judge``. The
later commits leave ``FLOW_TREE=1.0`` as it was, so main builds the same
tree.

The netlist change moved the tree. On the route stage's extraction the
sweep engine's gate drove ``clock_band_46_net`` to ten taps in band 1 with
0.44 pF of wire and 0.08 pF of pins: its driver's output was at 0.787 ns and
its taps at 0.874 ns, and its branch was the latest without delay cells at
2.904 ns (``scripts/clock_branches.tcl``). The trim stage put a repeater on
it and on the trunks to bands 0 and 1 (0.909 and 0.870 ns), and the sweep
branch then had no delay cell left to take out::

    trim: routed, 4674 clk sinks from 2.622 to 3.223 ns, clock transition 0.909 ns on clock_trunk_band_0_net, at ss_100C_1v60
    trim: with 3 repeaters, 4674 clk sinks from 2.621 to 3.444 ns, clock transition 0.639 ns on clock_band_24_net, at ss_100C_1v60
    trim: round 2, u_sweep/u_plane/part_y\[3\]\[8\]$_DFF_P_ at 3.259 ns has no delay cell left to take out

On sign-off's extraction the control misses the insertion cap on both
revisions, and meets every other figure of release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``drv``
     - ``drv_eco``
   * - clk insertion, own check
     - 3.263 ns (cap 3.0 ns: miss)
     - 3.248 ns (miss)
   * - clk skew, own check
     - 0.642 ns
     - 0.629 ns
   * - clock transition, own check
     - 0.639 ns at ``clock_tap_124/A``
     - 0.636 ns
   * - setup WNS, sign-off (worst mode and corner)
     - +0.217 ns
     - +0.440 ns
   * - hold WNS, sign-off
     - +0.025 ns
     - +0.038 ns
   * - sign-off timing group
     - 8 of 8 checks passed
     - 9 of 9 passed, frozen among them
   * - ECO scope, own check
     - 237 nets over 0.75 ns, 3 hold endpoints, 0.75%
     - 0 nets over 0.75 ns
   * - stepping changes, hold cells, supply
     -
     - 182 added, 452 resized, 252 moved: 2.78%; 86 hold-fix cells,
       0.29% of the cell area; supply wiring unchanged

Sign-off's ``rtl``, ``equiv`` and ``structure`` checks on the control's
final netlist proved every compare point with no random runs (80 outputs,
4,714 registers' next states, 4,651 clocks and resets, 515 macro inputs)
and listed the 13 constant outputs. The supply derating of the integration
notes was measured on this build.

Stage times, in seconds: synthesis 47, placement 281, stitch 68, clock
tree 98, global route 374, detailed route 1,912, route 731, trim 1,028,
close 1,686, stepping ECO 4,973, sign-off timing 225 (base) and 258
(stepping).

Trial 1: split tree
-------------------

``FLOW_TREE=split`` changes three stages, each for a cause that the control
showed:

- Clock tree: a gate's taps in another band than the gate's are shared
  among band buffers beside the gate, fed in parallel, each group of taps
  within an estimated load of 0.38 pF (0.26 fF a micron over the gate-to-taps
  distance and the taps' half perimeter, and 8 fF a tap, fitted to
  ``clock_band_46_net``). On the control's placement this made 17 such
  groups where release 1.0's rule made 12, and the stage's balance target
  fell from 2.778 to 2.772 ns on placement parasitics.
- Trim: insertion target 2.85 ns and a repeater only over 0.70 ns, the
  margins that release 1.0's targets kept under the caps, now under the
  design targets.
- Global route: its clock balance aims at most at 2.85 ns. Its parasitics
  read a clock net on the met1 and met2 guides that the router gave it in
  its overflow rounds and that the detailed-route stage lifts to met3 and
  met4: in the split tree's first build ``clock_band_24`` had 2,317 um of
  met1 and met2 guides against 925 um on met3 and met4, its taps read
  0.803 ns against 0.514 ns at its driver, and its branch set a balance
  target of 3.273 ns against 2.988 ns on the control.

The trial was started three times from the control's database after
placement and scan stitching. The first start used a fixed rule of five
taps within 300 um, whose farthest group of the sweep engine's taps was
estimated at 0.42 pF; it was stopped in detailed route for the load rule.
The second was stopped in detailed route for the global-route balance
above. The third stopped in the route stage with DRT-1231, a pin without
access point at ``u_regs/height[6]$_DFFE_PN1P_/SCE`` with no new cell
within 3 um; the route stage now takes that pin's net's wires out and
routes again, and then ended with 9 nets in antenna violation, as the
control's 10.

On the route stage's extraction the split did not give the sweep engine's
far taps the load that the estimate promised, and it slowed the whole
sweep engine's tree::

    trim: routed, 4674 clk sinks from 2.502 to 3.341 ns, clock transition 0.854 ns on clock_band_49_net, at ss_100C_1v60
    trim: with 3 repeaters, 4674 clk sinks from 2.501 to 3.453 ns, clock transition 0.621 ns on sweep_clk, at ss_100C_1v60

- ``clock_band_49_net``, five of the sweep engine's taps in band 1
  estimated at 0.377 pF, had 0.47 pF of wire and 0.04 pF of pins once
  routed, 0.765 ns at its driver and 0.854 ns at its taps. The estimate
  takes the straight distance from the gate to the taps, and the route
  runs through a gap of the macro row between them.
- The sweep engine's gate drove 15 loads with 0.11 pF of pins, where the
  control's drove 12 with 0.04 pF, most of them small delay cells ahead
  of its band buffers. Its own net, ``sweep_clk``, rose from 0.310 to
  0.621 ns, the gate's output from 1.355 to 1.593 ns, and none of the
  gate's twelve branches had a delay cell left: they ended without any at
  2.755 to 3.341 ns (``scripts/clock_branches.tcl``), against the
  control's latest sweep branch of 2.904 ns without delay cells. The
  trim stage cannot take any of them under 2.85 ns, so trial 1 misses the
  insertion target and the cap on the base, whatever its later stages
  give.

What the second trial would change, from these paths: the far groups of a
gate hang from a copy of the gate beside it, with the same enable and test
enable, so that the gate's own net keeps about the control's load; and a far
group's estimated load follows its route through the nearest gap of the
macro row between the gate's band and the taps' band.

The trim stage then ended at 3.453 ns with the sweep engine's branch
behind the repeater on ``clock_band_49_net`` as the latest and no delay
cell left in it::

    trim: round 1, u_sweep/u_plane/pair_x\[0\]\[1\]$_DFF_P_ at 3.453 ns has no delay cell left to take out
    trim: trimmed, 4674 clk sinks from 2.501 to 3.453 ns, clock transition 0.621 ns on sweep_clk, at ss_100C_1v60

No later stage could bring a branch without delay cells under the cap, so
trial 1 was stopped in its close stage and not judged further: it misses
the insertion cap and the design target. Stage times, in seconds, from the
control's stitched database: clock tree 98 and global route 590 (third
start), route 1,113 with the retry, trim 505.

Trial 2: gate copies
--------------------

Both of trial 1's causes come from the long run between bands: a far
group's run through a gap is about 1,500 um, near 0.4 pF of wire for a
single tap, so sharing the taps among more band buffers cannot bring such
a net under 0.72 ns, and each added band buffer loads the gate. A copy of
the gate beside it for the far groups, with each far group's run estimated
through the gaps at 0.30 fF a micron, was run through the clock-tree stage
alone on the control's placement first: the load rule split most far
groups down to single taps, each carrying the whole run, and that version
was not built further.

``FLOW_TREE=copies`` instead gives each clock gate with taps in another
band a copy of itself in that band, amid those taps, on the same enable
and test enable. Its band buffers sit beside it and drive their taps over
short wires, and the copies of a band hang from a trunk of their own at
the port, an ungated long run like the bands' trunks, which have delay
cells downstream for the trim stage to take out. On the control's
placement the clock-tree stage made five copies (the accumulator's,
the solver's and the sweep engine's gates in band 1, the sweep engine's
and the validation stage's in band 3), and its balance target on
placement parasitics fell from 2.778 to 2.527 ns. The trim and
global-route targets are those of trial 1. The trial was started from the
control's stitched database with ``make clock-judge FLOW_TREE=copies``.

At global route (clock tree 80 s, global route 367 s, no overflow) the stage's
latest branch read 2.823 ns, against 2.988 ns on the control and 3.273 ns
on trial 1, so its balance aimed at 2.823 ns and added 146 delay cells.
On those parasitics (``scripts/clock_branches.tcl``) the latest gated
branch without delay cells was the accumulator's copy in band 1 at
2.621 ns, the copies' branches had at most 0.597 ns of transition, and the
largest transition, 0.740 ns, was on the trunk to band 0, an ungated run
with delay cells behind it. Setup ended the stage at -0.102 ns on its
own estimate, after the antenna diodes; the route stage repairs again.
These are the flow's estimates on the global
router's layers, before the clock guides are lifted; the trial's routed
and sign-off figures were not reached in this session: it was in detailed
route when the session's work was landed, and its stages resume from
their saved databases.
