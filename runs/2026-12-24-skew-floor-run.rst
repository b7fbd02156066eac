Skew floor run
==============

The frame-order run left the clk skew over its cap of 0.7 ns on both
revisions (0.756 ns on the base, 0.785 ns on the stepping), where the
clock-margins control had met it at 0.642 ns. The earliest sink was segment
SRAM 3's clock pin at 2.345 ns and the latest the sweep engine's plane
registers. The trim stage's databases and extractions of that build give
the arrivals of each sink after every step, on the flow's extraction at
ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Step
     - ``u_ram_seg3/u_sram/clk0``
     - Plane registers
     - All clk sinks
   * - routed
     - 2.973 ns
     - 3.080 ns
     - 2.635 to 3.302 ns
   * - with 4 repeaters
     - 3.449 ns
     - 3.240 ns
     - 2.635 to 3.544 ns
   * - trimmed
     - 2.344 ns
     - 3.077 ns
     - 2.344 to 3.077 ns

The repeater on the band-1 trunk made the SRAM one of the later sinks, and
round 1 took out both delay cells on its path, ``clock_delay_12`` ahead of
the trunk (0.590 ns) and ``clock_delay_15`` ahead of its band buffer
(0.708 ns). The SRAM's pin then moved by 0.85 of the delay taken out. The
selection had credited the first removal with 0.6 of its delay and so
judged the second to leave the pin at 2.387 ns, over the floor of 2.35 ns.
The plane registers, behind the repeater on ``clock_band_47_net``, came
back only to 3.077 ns with no delay cell left on their branch. The floor
was fixed for a latest sink of 2.95 ns, so a branch that could not reach
that target left the skew to chance.

The fix (commit 45aaf39) is in the trim stage's selection. The floor is at
least the latest sink that the round can reach less 0.65 ns, so the
selection is made again with a higher floor until it is, and the floor
test takes each delay cell's whole delay off the sinks behind it. The 0.6
of the delay still serves to estimate the latest sink. The clock tree
stage, the repeaters and the insertion target are unchanged.

The run
-------

Every stage up to the route stage has the same inputs as in the
frame-order run, whose build folder was copied and kept (the stages are
stamped by content). The trim stage alone was run again with the fix on 8
threads, then ``make handoff`` on the same build, ``make handoff-commit``
and ``make signoff SIGNOFF_ARGS=--record``, with ``HOME`` set to an empty
folder. The trim stage took 1,046 s::

    trim: with 4 repeaters, 4679 clk sinks from 2.635 to 3.544 ns, clock transition 0.596 ns on clock_band_24_net, at ss_100C_1v60
    trim: round 1, u_ram_rdisp/u_sram at 3.147 ns has no delay cell left to take out above the floor of 2.497 ns
    trim: round 1, 7 delay cells out, 4679 clk sinks from 2.682 to 3.167 ns, clock transition 0.596 ns on clock_band_24_net, at ss_100C_1v60
    trim: round 2, u_sweep/u_plane/product_y\[10\]$_DFF_P_ at 3.071 ns has no delay cell left to take out above the floor of 2.421 ns
    trim: round 2, 14 delay cells out, 4679 clk sinks from 2.516 to 3.091 ns, clock transition 0.634 ns on clock_band_24_net, at ss_100C_1v60
    trim: trimmed, 4679 clk sinks from 2.516 to 3.076 ns, clock transition 0.634 ns on clock_band_24_net, at ss_100C_1v60

Rounds 3 and 4 took out six more cells and ended where round 2 had
estimated. The base's sign-off ended as before in SIGNOFF OPEN on the
die-area goal alone, and its own clock check now misses only the
insertion (3.059 ns, skew 0.544 ns). The stepping's sign-off failed::

    FAIL  electrical   17 of 19 items passed, 139 s
            fail slew/func/ss_100C_1v60: 12 pins over; worst ANTENNA_237/DIODE 0.7629 ns (at most 0.75), ANTENNA_235/DIODE 0.7629 ns (at most 0.75)
    SIGNOFF FAIL drv_eco (not signed off): 30 passed; failed: electrical; not applicable: levels, faults, record

The net is ``net4289``, from the port buffer of ``scan_in[1]`` near the
south edge to the first flop of its chain 640 um away and to eleven
antenna diodes. The stepping's ECO had listed it in each of its four check
rounds as a net with no stronger driver, since the port buffer is held
with the ports, and ``insert_buffer`` refused a repeater behind the held
driver::

    [ERROR RSZ-3003] insertBufferAfterDriver: Failed to insert buffer after driver for net net4289
    eco: check 4, no repeater on net4289: RSZ-3003

The frame-order run's ECO refused the same net in the same way and left
it as its only net over 0.70 ns, at 0.706 ns on its own extraction and
under the limit at sign-off. The clock nets that the trim stage routed
again moved it over. Commit 55f7cdc puts the repeater in front of the
net's loads (``insert_buffer -load_pins``) where the driver refuses it.
The close stage runs the same script and was built again, and its
package came out equal to the one before, so the base's sign-off was run
again on it alone. The stepping's second sign-off failed on another net::

    FAIL  electrical   17 of 19 items passed, 85 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst _0807_/Y 1.116 ns (at most 0.75), _0809_/A 1.116 ns (at most 0.75)

The repeater now served ``net4289``, but the ECO's fourth and last check
round had made ``_0809_``, the driver of ``sweep1_wr_data[11]``, a
``nand2_8`` in place of a ``nand2_1``, and its input net ``_0087_`` from an
``o21ai_0`` broke the limit with no round left to see it. The ECO's own
timing after the rounds showed it (``transition: _0087_ 1.1159 ns``).
Commit d6cedb2 times the block again after each round's upsizes and
upsizes the drivers of nets newly over the round's limit, up to three
stages back. The close stage, the base's views, the ECO, the stepping's
views and the stepping's sign-off were run again on the same build.

The third build of the stepping took 2,570 s in the ECO. Its first check
round upsized five drivers of nets that the round's larger cells had
pushed over, and the third round left no net over 0.70 ns::

    eco: check 1, stage 1 back, 5 nets newly over, 5 drivers upsized
    eco: check 1, repeater in front of the loads of net4289
    transition: ss_100C_1v60 worst 0.700 ns at u_regs/_0785_/B, 0 nets over 0.75 ns

The base's package of this build equals that of the first, so the base's
sign-off above stands for it. The verdicts and the own clock check::

    SIGNOFF OPEN drv (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record
    clk: 4679 sinks, insertion 3.059 ns at u_sweep/u_plane/product_y[10]$_DFF_P_/CLK, earliest 2.514 ns at u_ram_seg1/rd_data[18]$_DFFE_PP_/CLK, skew 0.544 ns, clock transition 0.631 ns at clock_tap_122/A
    SIGNOFF PASS drv_eco: 31 passed; not applicable: levels, faults, record
    clk: 4679 sinks, insertion 3.086 ns at u_ram_rdisp/u_sram/clk0, earliest 2.523 ns at u_ram_seg1/rd_data[18]$_DFFE_PP_/CLK, skew 0.563 ns, clock transition 0.630 ns at clock_tap_122/A

The own checks pass on both with two pending rows, utilization and the
clock insertion. The base's sign-off and the stepping's last one ran with
``--record`` and renewed ``runs/signoff.csv``. The sign-off runs were
started one revision at a time, as ``make signoff`` runs them, rather than
through ``make signoff`` itself, and the last ``make handoff-commit`` came
before the stepping's sign-off. ``make integration-figures`` and the
supply derating were not run on this build.

Results
-------

Sign-off figures, on its extraction; power and IR drop rest on the SRAMs'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frame-order run, ``drv`` / ``drv_eco``
     - ``drv``
     - ``drv_eco``
   * - clk insertion, own check
     - 3.102 / 3.123 ns
     - 3.059 ns
     - 3.086 ns
   * - clk skew, own check
     - 0.756 / 0.785 ns
     - 0.544 ns
     - 0.563 ns
   * - clock transition, own check
     - 0.585 / 0.586 ns
     - 0.631 ns
     - 0.630 ns
   * - setup WNS, func / shift, ss_100C_1v60
     - +0.407 / +15.184 ns, +0.752 / +15.058 ns
     - +0.368 / +15.181 ns
     - +0.767 / +15.067 ns
   * - hold WNS, ff_n40C_1v95
     - +0.048 / +0.027 ns
     - +0.048 ns
     - +0.028 ns
   * - largest signal transition, ss_100C_1v60
     - 0.697 ns (``drv_eco``)
     - 0.917 ns
     - 0.692 ns
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.221% / 0.224%
     - 0.221% / 0.224%
     - 0.221% / 0.224%
   * - power, workload at tt
     - 66.3 / 66.3 mW
     - 66.3 mW
     - 66.4 mW
   * - cell area
     - 293,683 / 300,468 um2
     - 293,689 um2
     - 300,344 um2
   * - stepping changes, hold-fix cells
     - 2.95%, 0.30%
     -
     - 2.97%, 0.30%

The ``rtl`` check proved every compare point on both revisions (80
outputs, 4,719 registers, 4,656 clocks and resets, 515 macro inputs). The
clock insertion stays over its cap on the branch without delay cells,
about 40 ps lower than in the frame-order run and under the figures listed
before it (3.263 and 3.248 ns).

Scripts and patches
-------------------

The stepping's ECO is ``flow/eco.tcl``, a script that runs on whatever
base it is given. No ECO script, patch or metal change is tied to the
frame-order run's layout, so none is left in the tree for it.
