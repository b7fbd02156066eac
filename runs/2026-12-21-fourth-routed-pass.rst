Fourth routed pass
==================

The fourth run of every stage from synthesis to the final database, with
the close stage after the route, then sign-off of the base and the
stepping ECO on its final database with the stepping's views and sign-off,
from ``make signoff FLOW_THREADS=8`` (commit f002c1b). The close stage and
everything after it were then run a second time on a copy of the same
route with the changes below (commits f2232a9 and 51d05cd): ``make
signoff`` up to the base's own checks, then, since the second change
touches only the stepping, ``make -o build/flow/close.odb
handoff-drv_eco`` and the stepping's sign-off and own checks. Against the
third pass it drops the SRAM input buffers, upsizes the drivers that
``repair_design`` leaves over the slew limit, and makes the last repairs on
the routed block's own extraction (run: close stage trials). A first try
of this pass was cut off in its close stage when its machine was replaced,
and the run was made again from an empty build; every stage up to the
route repeated its figures exactly, with 2,388,269 um of global route in
both.

Placement to route
------------------

Slacks in the flow's lines are its own, at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold::

    place: 248 capture registers moved to their SRAM pins
    timing: setup ss_100C_1v60 wns 1.197 tns 0.00, hold ff_n40C_1v95 wns -0.168 tns -0.51 ns
    cts: 459 leaves, 87 taps, 42 band buffers, 213 delay cells
    timing: setup ss_100C_1v60 wns 0.825 tns 0.00, hold ff_n40C_1v95 wns 0.049 tns 0.00 ns
    Total          1080782        264576           24.48%             0 /  0 /  0
    groute: 154 cells from repair
    groute: 95 delay cells from the clock balance
    timing: setup ss_100C_1v60 wns 0.112 tns 0.00, hold ff_n40C_1v95 wns 0.029 tns 0.00 ns

The global-route stage put in 221 layer jumpers and 3,718 diodes (2,422,
965 and 331 in its three iterations), against 6,564 diodes in the third
pass. Detailed routing ended with no violation, and the route stage's
antenna round took the antenna nets from 198 to 10 with 1,066 diodes. The
route stage's own closing line (setup +2.383 ns, hold -0.157 ns) is on
global-route estimates that no longer fit the wires, and is not used.

Close stage
-----------

The close stage timed the route on its own maximum and minimum RC
extraction::

    eco: drv, build/flow/route.odb timed on its extraction
    timing: setup ss_100C_1v60 wns 0.209 tns 0.00, hold ff_n40C_1v95 wns 0.028 tns 0.00 ns
    transition: ss_100C_1v60 worst 1.241 ns at _1705_/Y, 0 nets over 1.50 ns

It found nothing to repair. Its two antenna rounds took the 10 nets to 1
and left that one::

    eco: antenna check 1, 10 nets in violation
    eco: antenna check 2, 1 nets in violation
    eco: antenna check 3, 1 nets in violation

The net, ``net4204``, drives the ``A2`` pins of 28 ``o21ai_0`` cells, and
its met1 piece at ``_1191_/A2`` had a side-area ratio of 446 against 400.
The route stage's log gives the reason: ``[WARNING GRT-0243] Unable to
repair antennas on net with diodes``. ``repair_antennas`` passes over any
net that already has a diode, and this one had its diode from the
global-route stage, connected through a higher layer than the met1 piece.

The fix puts a ``diode_2`` of its own beside each pin that the last check
still lists, legalises the new diodes alone with every other cell locked,
and routes their nets again. On a copy of the close stage's route, before
its antenna rounds, one diode at each pin took 9 of the 10 nets clean::

    test: 10 before
    test: 10 diodes
    test: 1 after

The one left, ``net5055``, is a scan connection with a long met4 wire
(side-area ratio 11,181 against 10,459 with the new diode), for which a
``diode_2`` raises the allowed ratio by only about 170. The close stage now
runs this step after its two rounds.

In the full run the step fixed ``net4204``, but the detailed route of its
net moved a neighbour, and another met1 piece broke the rule::

    eco: diode at _1191_/A2 on net4204
    eco: antenna_pins route, 0 violations on 0 nets
    eco: 1 diodes at pins, 1 nets in violation

The net left is ``net3380`` at ``_1198_/A``, side-area ratio 479 against
400. The close stage took 1,712 s on eight threads, most of it in the
detailed routes of its antenna rounds. The step now runs up to three
passes (commit f2232a9), and the close stage was run again on the same
route (1,930 s)::

    eco: pass 1, 1 diodes at pins, 1 nets in violation
    eco: diode at _1198_/A on net3380
    eco: pass 2, 1 diodes at pins, 0 nets in violation

Sign-off
--------

The first ``make signoff`` of this pass stopped in the hand-off at the
abstract (``final: unknown view abstract``): the commit that brought the
close stage had dropped the abstract view from the final stage together
with the old parasitics view. The view was put back as it was (commit
f002c1b). Sign-off of the base then gave (eight threads, DRC 1,166 s)::

    SIGNOFF FAIL drv (not signed off): 27 passed; failed: record; open: antenna, goals
    fail cell_area_um2: 3.0812e+05, recorded as 3.1576e+05 (within 6.32e+03)
    fail setup_slack_ns: 0.21556, recorded as -0.084613 (within 0.24)

Setup (+0.216 ns at ss_100C_1v60), hold (+0.028 ns at ff_n40C_1v95), slew
and capacitance, DRC, LVS, IR drop (0.26%), power (70.4 mW), equivalence,
gate-level simulation and the crossings passed. The record failed only
because the figures moved, and a second run with ``--record`` renewed
``runs/signoff.csv``. Open are the antenna net above and the die area. The
With the second close stage the base's sign-off (the same eight threads)
gave::

    SIGNOFF FAIL drv (not signed off): 28 passed; failed: record; open: goals

The antenna check now passes, and every other figure is that of the first
close within the last digit (cell area 308,127 um2, setup +0.216 ns, hold
+0.028 ns). Its record check compared with the file of commit f002c1b, from
before the renewal above, and failed on the same two figures. The
own checks passed apart from the pending clock and utilization, with the
same figures in both runs::

    clk: 4830 sinks, insertion 3.437 ns at u_plane_accum/add_weight[1]$_DFF_P_/CLK, earliest 2.845 ns at u_ram_seg2/u_sram/clk0, skew 0.592 ns, clock transition 0.847 ns at clock_band_13/A
    eco_scope: 252 nets over 0.75 ns, 12 hold endpoints under 60 ps, 32780 instances, share 0.81%, within the limit of 4%, under the base flow's 3%
    utilization 20.3% of the core outside the macros, routed (window 43.0% to 47.0%)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Third routed pass
     - Fourth routed pass
   * - setup WNS, func, ss_100C_1v60
     - -0.085 ns, 2 endpoints
     - +0.216 ns
   * - hold WNS, ff_n40C_1v95
     - +0.047 ns
     - +0.028 ns
   * - slew pins over 1.5 ns
     - 48 (two nets)
     - 0
   * - antenna nets
     - 19
     - 1, then 0 with the second close stage
   * - diodes, global-route stage and route stage
     - 6,564 and 1,840
     - 3,718 and 1,066
   * - standard-cell area
     - 315,764 um2
     - 308,124 um2
   * - clk insertion, skew, transition (own check)
     - 3.497, 0.505, 0.862 ns
     - 3.437, 0.592, 0.847 ns
   * - ECO scope
     - 0.78%
     - 0.81%

.. image:: images/fourth-routed-pass.png
   :alt: The routed block of the fourth pass, macros in pink, signal routes in
         the bands and gaps

Stepping ECO
------------

The first stepping ECO ran on the base of the first close stage (commit
f002c1b, 2,025 s on eight threads). At the stepping's limits the base had
252 nets over 0.75 ns and hold at ff_n40C_1v95 of +0.008 ns with 60 ps.
The repairs and upsizing left 9 nets over the limit on the resizer's
estimate, two of them clock nets that the stepping holds::

    eco: 13 drivers of long wires upsized
    transition: ss_100C_1v60 worst 0.898 ns at u_ram_seg0/u_sram/addr0[1], 9 nets over 0.75 ns
    timing: setup ss_100C_1v60 wns 0.966 tns 0.00, hold ff_n40C_1v95 wns 0.022 tns 0.00 ns
    eco: 182 cells added, 404 resized, 0 moved, 0 removed, 1246 nets changed
    eco: antenna check 1, 32 nets in violation
    eco: antenna check 3, 0 nets in violation

Its sign-off::

    SIGNOFF FAIL drv_eco (not signed off): 28 passed; failed: antenna, record; open: electrical

Setup (+0.498 ns), hold with 60 ps (+0.024 ns at ff_n40C_1v95), the frozen
items (no change to ports, logic, clock tree, pins, outline, met5 or via4),
equivalence with the RTL, DRC and LVS passed. The antenna check failed only
because its pending row from the stepping trials no longer had anything
under it, and the record because the stepping had no recorded figures.
Slew failed on 985 pins (89 nets, worst 3.116 ns at
``u_plane_solve/_1317_/D``), and one capacitance pin (``place3976/X``,
533.9 fF against 495.3 fF). The own checks passed: 182 added, 404 resized
and 210 moved cells, 2.43% of the base's 32,780 instances, and hold-fix
cells at 0.32% of the cell area.

The worst net, ``net4160``, had 0.268 pF in the base's extraction and
0.697 pF in the stepping's, with its driver upsized from ``clkbuf_8`` to
``buf_12``. The resizer estimates a changed net from placement, but the
route of the changed nets did not follow that: the incremental global route
gave ``net4160`` guides from y 455 to 1,808 um, round the north band, where
the base's had run from 552 to 1,056 um. The layer adjustments that reserve
room for the detailed router made the macro gaps look full on a block whose
wires were all in place. With the adjustments at zero, a trial of the
incremental route kept the same net's guides within y 552 to 1,187 um. The
stepping now routes with them at zero (commit 51d05cd), and each wire
still over the limit after the upsizing gets a ``buf_8`` halfway between
its driver and the centre of its loads (commit f2232a9), which on the
resizer's estimate left only the two held clock nets::

    eco: 7 repeaters on long wires
    transition: ss_100C_1v60 worst 0.847 ns at clock_band_13/A, 2 nets over 0.75 ns

The second ECO ran on the base of the second close stage with both
changes (1,730 s on eight threads), followed by its views and sign-off::

    eco: 189 cells added, 404 resized, 0 moved, 0 removed, 1258 nets changed
    eco: antenna check 1, 26 nets in violation
    eco: antenna check 3, 0 nets in violation
    SIGNOFF OPEN drv_eco (not signed off): 29 passed; open: electrical
    eco_scope: 68 nets over 0.75 ns, 7 hold endpoints under 60 ps, 33168 instances, share 0.23%, within the limit of 4%, under the base flow's 3%
    eco_changes: 189 added, 404 resized, 211 moved, 804 of 32781 base instances, 2.45% (at most 4%)
    hold_share: 99 hold-fix cells, 991.0 of 312996.4 um2 of standard cells, 0.32% (must be under 8%)

Slew fell from 985 to 794 pins (89 to 68 nets), but the worst pin rose to
3.357 ns (``u_plane_accum/net3767``), and one capacitance pin stays over
(``place3976/X``, 500.4 fF). The stepping was run with ``--record`` and its
figures entered ``runs/signoff.csv``. Setup came out at +0.175 ns, lower
than the first ECO's +0.498 ns, and hold at ff_n40C_1v95 at +0.019 ns with
60 ps.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ss_100C_1v60 unless stated)
     - Base at the stepping's limits
     - First ECO
     - Second ECO
   * - setup WNS, func
     - +0.216 ns
     - +0.498 ns
     - +0.175 ns
   * - hold WNS at ff_n40C_1v95, 60 ps
     - +0.008 ns
     - +0.024 ns
     - +0.019 ns
   * - slew pins over 0.75 ns
     - -
     - 985
     - 794
   * - nets over 0.75 ns (own check)
     - 252
     - 89
     - 68
   * - largest transition
     - 1.240 ns
     - 3.116 ns
     - 3.357 ns
   * - cells added / resized / moved
     - -
     - 182 / 404 / 210
     - 189 / 404 / 211
   * - antenna nets
     - 0
     - 0
     - 0

Release runs
------------

``signoff run --release`` on commit 729a91c, with the second close
stage's base and the second ECO::

    SIGNOFF FAIL drv (not signed off): 29 passed; failed: goals
    SIGNOFF FAIL drv_eco (not signed off): 29 passed; failed: electrical, record

The stepping's release run was started beside its ``--record`` run, so it
compared with a file that did not yet hold the stepping's figures.

Not done
--------

The stepping's slew was not closed. A trial of the ECO with the layer
adjustments at zero, on the first close stage's base and stopped after its
first detailed route, still had 75 nets over 0.75 ns on its extraction,
worst 3.688 ns on ``net3145``, whose wire went from 0.18 to 0.71 pF with
guides up to the die's north edge where the base's had ended at y 1,056
um. So the zero adjustments fixed ``net4160`` but not the detours as a
whole. What sends the incremental global route round the north band was
not found; keeping the base's guides for nets whose only change is a
resized driver is the next thing to try. The clock insertion and
transition were not worked on in this pass.
