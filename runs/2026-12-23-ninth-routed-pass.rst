Ninth routed pass
=================

The ninth pass keeps the eighth pass's clock tree and changes how its nets
are routed: the clock nets above the leaves stay on met3 and met4, and the
trim stage puts repeaters only on clock nets over 0.74 ns. It ran through
``make signoff`` on 8 threads (flow of commit 76a370e) on a clean clone,
whose stages up to the global route were copied from a clean ``make
signoff`` of the eighth pass's commit 5308144 run the same day. That run
reproduced the eighth pass: its trim stage ended at 2.497 to 3.076 ns,
the base signed off OPEN with only the die area, and its own clock check
read 3.084 ns, all as recorded.

Cause
-----

The eighth pass's latest branch ran from ``clock_trunk_gates`` at the port
through the sweep engine's gate and ``clock_band_45`` beside it, then the
trim stage's repeater, to the taps in band 2. Read on the final database
with sign-off's slow SPEF (late delays with the 5% derate, each with the
wire into the cell)::

    clk (in)                        0.181   0.181
    clock_trunk_gates               0.405   0.586   at the port
    wire to u_sweep_gate            0.152   0.738   0.388 ns transition
    u_sweep_gate/u_cell             0.671   1.410   13 loads, 0.072 pF
    clock_band_45                   0.471   1.880
    wire to the repeater            0.090   1.971
    clock_repeater_25067            0.573   2.544   10 taps, 0.251 pF
    clock_tap_231 and its wire      0.531   3.075

The long clock nets of that branch were not on met3 and met4, although
every routing stage gives the clock nets that layer range. Lengths of
routed wire by layer, read from the stages' databases:

.. list-table::
   :header-rows: 1

   * - Net
     - Stage
     - met1
     - met2
     - met3
     - met4
   * - ``clock_trunk_gates``
     - detailed route
     - 10
     - 47
     - 222
     - 651
   * - ``clock_trunk_gates_net``
     - clock trim
     - 192
     - 749
     - 38
     - 0
   * - ``clock_band_45``
     - detailed route
     - 157
     - 678
     - 727
     - 143
   * - ``clock_band_45``
     - route
     - 687
     - 641
     - 204
     - 134

Three routes put them there. The global router keeps a clock net above
the leaves in the clock layer range only until it removes overflow: run
again on the eighth pass's global-route database with the detailed-route
stage's settings, it gave ``clock_band_45`` 1,417 um of met2 guides after
its 15 overflow rounds and 60 um without them (26,285 of overflow before
those rounds). The route stage set no layer range, so its antenna round
routed the nets that it changed on any layer. The trim stage's reroute of
the nets that it merged put ``clock_trunk_gates_net`` on met2 as well.
Met1 and met2 have about five times the resistance of met3 and met4 for
the same length, which is the 0.152 ns of wire to the sweep engine's gate
above and the 1.127 ns of transition that gave ``clock_band_45_net`` its
repeater.

Fix
---

Before each detailed route of the detailed-route, route and trim stages,
each guide of a clock net above the leaves that runs over more than one
gcell on met1 or met2 moves to met3 (horizontal) or met4 (vertical), with
via guides down to its old layer at both ends (``flow/clock_guides.tcl``).
The route stage sets the clock layer range for its antenna round. In the
detailed-route stage this moved 8,556 um of guides on 21 nets, and the
router ended with no violation::

    droute: guides of 21 clock nets lifted from met1 and met2, 8556 um
    [INFO DRT-0199]   Number of violations = 0.

``clock_band_45`` was then routed with 13 um of met1, 76 um of met2,
871 um of met3 and 747 um of met4, and ``clock_trunk_gates`` with 9, 9,
223 and 694 um. Routed and extracted, the sinks ended from 2.635 to
3.094 ns before the trim stage's repeaters, against 2.642 to 3.290 ns on
the eighth pass.

Four clock nets were still over the trim stage's 0.70 ns: the trunks to
bands 1 and 0 (0.829 and 0.819 ns) and the band nets of two gates to
their taps in another band, ``clock_band_22_net`` (0.727 ns) and
``clock_band_45_net`` (0.719 ns). With a repeater on each of the four, the
trim stage ended at 3.059 ns at ``u_sweep/u_plane/product_y[11]`` behind
the repeater on ``clock_band_45_net``, with no delay cell left there. That
repeater's own stage took 0.652 ns on the branch, while the band net was
already under the limit of 0.75 ns, so the trim stage now puts a
repeater only on a clock net over 0.74 ns. With the
two trunk repeaters alone it took 15, 28 and 27 delay cells out in three
rounds, and the latest sink went from 3.229 ns to 3.057, 3.148 and
2.958 ns: a round that takes out many cells loads their drivers with the
cells' wires. The stage now runs up to five rounds, each stopping once
the latest sink is at 2.95 ns or has no delay cell left.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - detailed route
     - 984 s
     - guides of 21 clock nets lifted, 8,556 um; no violation
   * - route
     - 492 s
     - 186 nets with antenna violations, 13 after its round; guides of
       112 clock nets lifted, 2,794 um
   * - clock trim
     - 1,091 s
     - two repeaters (``clock_trunk_band_1_net`` 0.829 ns,
       ``clock_trunk_band_0_net`` 0.819 ns), 73 delay cells out in five
       rounds; sinks from 2.355 to 2.953 ns, clock transition 0.726 ns
   * - close
     - 924 s
     - setup +0.208 ns, hold +0.021 ns on its own extraction; one
       ``nand2`` upsized on ``sweep1_wr_data[31]`` (1.418 ns)

The stage times are longer than the eighth pass's for the close stage,
since the clean run of the eighth pass's commit shared the machine with it.

Sign-off of the base ended in SIGNOFF OPEN with 27 checks passed and only
the die-area goal open (the clean run of the eighth pass's commit also
counted 27 and ended the same way). Its own checks passed apart from the
utilization::

    clk: 4830 sinks, insertion 2.952 ns at u_plane_accum/written_word4[24]$_DFF_P_/CLK, earliest 2.355 ns at u_ram_seg0/u_sram/clk0, skew 0.597 ns, clock transition 0.727 ns at clock_tap_124/A
    check_clock: clean

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth routed pass
     - Ninth routed pass
   * - ``clk`` insertion, own check
     - 3.084 ns
     - 2.952 ns
   * - ``clk`` skew, own check
     - 0.583 ns
     - 0.597 ns
   * - clock transition, own check
     - 0.625 ns
     - 0.727 ns
   * - clock pins at tt_025C_1v80, sign-off
     - 138.9 ps
     - 139.1 ps
   * - setup, functional mode, ss_100C_1v60
     - +0.133 ns
     - +0.211 ns
   * - setup, shift mode, ss_100C_1v60
     - +15.295 ns
     - +15.446 ns
   * - hold, ff_n40C_1v95
     - +0.039 ns
     - +0.021 ns
   * - hold, ss_100C_1v60
     - +0.272 ns
     - +0.247 ns
   * - utilization by the plan's definition
     - 19.9%
     - 19.9%
   * - power, workload at tt (estimate)
     - 67.0 mW
     - 66.9 mW
   * - IR drop (estimate)
     - 0.23%
     - 0.23%
   * - ECO scope
     - 273 nets over 0.75 ns, 40 hold endpoints under 60 ps (0.96%)
     - 276 nets over 0.75 ns, 16 hold endpoints under 60 ps (0.90%)

The clock transition rose to 0.727 ns on ``clock_band_22_net``, the band
net that the trim stage no longer gives a repeater, 23 ps under the limit.
The worst setup path still runs from ``u_plane_accum/clear_active`` to
``u_stream_in/s_axis_tready``, and the worst hold path at ff_n40C_1v95
ends at the scan input of ``u_ram_seg0/rd_data[8]``.

Stepping ECO
------------

The stepping ran from ``make signoff`` with four transition checks
(2,703 s, sharing the machine for its first minutes). Its checks took the
nets over 0.75 ns from 276 to 26, 7, 7 and 0, with the worst at 0.750 ns on
its own extraction::

    eco: 187 cells added, 430 resized, 0 moved, 0 removed, 1307 nets changed
    transition: ss_100C_1v60 worst 0.750 ns at u_plane_solve/_1052_/B, 0 nets over 0.75 ns

Sign-off of the stepping ended in SIGNOFF PASS with 29 checks passed:
setup +0.747 ns, hold with 60 ps +0.024 ns at ff_n40C_1v95 and +0.242 ns at
ss_100C_1v60, worst signal transition 0.697 ns at ss_100C_1v60. Its own
checks passed: 216 cells added, 485 resized and 289 moved, 3.04% of the
base's 32,558 instances; hold-fix cells at 0.26% of the cell area; supply
wiring and macros equal to the base's; ECO scope 0 nets over 0.75 ns and
10 hold endpoints under 60 ps. The clock tree, frozen, reads 2.938 ns of
insertion, 0.601 ns of skew and 0.741 ns of clock transition on the
stepping's extraction, at ``clock_tap_124/A`` on ``clock_band_22_net``,
9 ps under the cap.

``make signoff`` itself ended with status 2, since the own checks found
the clock passing while ``signoff/pending`` still listed it; that row is
removed with this record. Run again on the same sign-off outputs with the
row removed, ``scripts/own_checks.sh`` ended in OWN CHECKS PASS for both
levels.

Trials
------

Each ran from the eighth pass's ``stitch.odb`` or ``groute.odb`` on 7 or
8 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Note
   * - A gate's band buffer for taps in another band drives at most five
       of them, and each large gate moves to its registers' mean x in its
       band
     - clock tree stage target 2.662 ns, global-route stage target
       3.163 ns; latest without delay cells 2.899 ns there
     - the sweep engine's gate moved from x = 991 to 1,306 um and its west
       taps in band 2 became the latest; stopped in detailed route
   * - Band buffers for taps in another band drive at most five
     - clock tree stage target 2.741 ns, global-route stage target
       3.034 ns (2.608 ns without delay cells); routed 2.704 to 3.523 ns,
       six repeaters, trimmed to 3.211 ns
     - ``clock_band_25_net`` of the accumulator's gate ran over 422
       gcells with 24 antenna diodes (1.079 ns), and its branch was the
       latest with no delay cell left
   * - The same, with the clock tree stage's balance leaving 0.5 ns
     - global-route stage target 3.016 ns
     - stopped in detailed route once the trial above had shown the cause
   * - Clock guides lifted, repeaters over 0.70 ns
     - trimmed to 3.059 ns
     - four repeaters; the flow's change without the repeater threshold

Not run or not checked
----------------------

* The trials ran on 7 threads, the first and third on 8, and those two
  were stopped before routing, so their routed figures are not known. The
  last trial's detailed-route, route and first trim figures equal those
  of the 8-thread run above.
* The global router's reason for leaving the clock layer range in its
  overflow rounds was not looked for inside the tool; the record gives
  what it did.
