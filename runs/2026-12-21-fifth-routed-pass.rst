Fifth routed pass
=================

The route of the fourth routed pass, taken on through a new clock trim
stage, the close stage, the final database, sign-off of the base, the
stepping ECO with its new routing and its views and sign-off, from ``make
signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` (commit 6106bfb). Every
stage up to the route is that of the fourth routed pass (its inputs did not
change, so make kept its databases). Before it, the new ECO was tried twice
on the fourth pass's final database, and the trim three times on its route.

Stepping ECO on the fourth pass's base
--------------------------------------

The fourth pass left the stepping with 794 slew pins on 68 nets, worst
3.357 ns, for two causes found in its databases:

- The incremental global route of the nets that the ECO changed sent some
  round other macro gaps and the north band. ``net3975`` had 699 um of wire
  in the base and 2,446 um in the stepping, with only its driver resized
  (``buf_4`` to ``buf_6``); ``u_plane_accum/net3767`` went from 1,115 to
  3,513 um. Its global route ended with congestion (GRT-0115).
- The resizer times a net that it changes on its placement estimate, which
  is about half the routed wire on nets that cross a macro row
  (``net4051``: 583 um between its pins, 1,332 um routed). Of the 68 nets,
  15 kept their base wire with an upsized driver that the estimate called
  enough, and 10 were never touched but moved over 0.75 ns with their
  neighbours (``_0403_`` 0.645 to 0.858 ns through its input slew,
  ``net4133`` 0.732 to 0.859 ns).

The timing of the ECO's session on the stepping's own final database, with
sign-off's extraction rules, gave exactly sign-off's figures (68 nets, worst
3.357 ns at ``ANTENNA_4148/DIODE``), so the ECO can judge its own routed
wires. Two changes followed (commit 03eaa39):

- Each net that the ECO routes again takes the base guides of the base net
  that held most of its pins, with a patch from each pin outside them to
  the nearest guide (one gcell on every layer at each end, one met2 and one
  met3 run between).
- After the routing and antenna rounds, the ECO writes its database,
  extracts it in a session of its own with sign-off's rules, and the driver
  of each net over 0.70 ns takes the strongest cell of its kind; a net whose
  driver is held or already the strongest gets a ``buf_16`` halfway along
  its route. Hold is repaired after it, and the changed nets are routed
  again in their corridors. Up to three such rounds run.

Two trials ran on the fourth pass's final database, on eight threads. The
first, with two rounds (3,000 s), ended with 5 nets over 0.75 ns, two of them
the clock nets that the stepping holds. The second, with three rounds and the
repeaters halfway along the route (3,281 s), ended with only those two::

    eco: corridor guides on 1258 nets, 707 pin patches, global-route guides kept on 0 nets
    eco: antenna check 1, 13 nets in violation
    transition: ss_100C_1v60 worst 1.237 ns at u_stream_in/_1547_/B, 75 nets over 0.70 ns
    eco: check 1, 63 drivers upsized, 10 nets left with no stronger driver: ...
    transition: ss_100C_1v60 worst 1.021 ns at u_stream_in/_1547_/B, 16 nets over 0.70 ns
    eco: check 2, 9 drivers upsized, 5 nets left with no stronger driver: ...
    transition: ss_100C_1v60 worst 0.961 ns at u_stream_out/_1826_/A, 5 nets over 0.70 ns
    eco: check 3, 1 drivers upsized, 2 nets left with no stronger driver: u_stream_out/read_pointer[3], net4311
    timing: setup ss_100C_1v60 wns 0.480 tns 0.00, hold ff_n40C_1v95 wns 0.023 tns 0.00 ns
    transition: ss_100C_1v60 worst 0.836 ns at clock_band_13/A, 2 nets over 0.75 ns

``net4311`` is driven by the buffer of an input port, which the stepping
holds, so it takes no repeater (RSZ-3003); it ended at 0.709 ns. The two
nets left are ``clock_trunk_band_0_net`` and ``clock_band_15_net``, which
are over the limit in the base and are part of the frozen tree.

Clock trim trials
-----------------

On the route of the fourth pass, with its own extraction, the clk tree
reached its 4,830 sinks from 2.849 to 3.449 ns, with 308 delay cells from
the balance, and two clock nets broke the 0.75 ns transition limit:
``clock_trunk_band_0_net`` (0.848 ns, 2,586 um from the north band to the
south band's buffers under ``u_ram_seg3``) and ``clock_band_15_net`` (0.795
ns, 1,887 um). All but 6 sinks were over 3.0 ns, and the latest sinks were
those with the most delay cells on their paths (``u_plane_accum``, 0.93 ns
of delay cells). A trim on the routed wires was tried three times
(``flow/trim.tcl`` in its trial forms):

.. list-table::
   :header-rows: 1

   * - Trial
     - Repeaters
     - Delay cells out
     - clk sinks, ns
     - Clock transition
   * - A: repeater halfway between driver and loads
     - 2
     - (stopped)
     - 2.849 to 3.930 with the repeaters
     - 0.940 ns
   * - B: repeater halfway along the route; delay cells out to 2.90 ns, one round
     - 2
     - 82
     - 2.589 to 3.288
     - 0.719 ns
   * - C: as B, sinks taken to move by 0.6 of a delay, three rounds
     - 2
     - 44
     - 2.605 to 3.273 (skew 0.742 after its first round)
     - 0.885 ns
   * - adopted: repeaters, then delay cells out only to the latest sink before them
     - 2
     - 5
     - 2.754 to 3.375
     - 0.692 ns

In trial A the midpoint fell above ``u_ram_seg0``; the legalised repeater
drove 1,772 um round two macros. Halfway along the route (found on the
gcells of the net's guides, outside the macros) put the repeaters in the
channel between ``u_ram_seg0`` and ``u_ram_seg1``, and both nets came under
the limit. In trial B the sinks moved by 0.41 to 0.82 of the delays taken
out (0.60 at the median over 4,824 sinks), since the cell's driver then
drives the cell's wire as well. Trial C found the limit of trimming: the
sinks behind the accumulator's clock gate (``u_accum_gate``, ``clock_band_15``,
the repeater, ``clock_tap_41`` or ``_42`` and a leaf) have no delay cell left
at 3.27 ns, the skew rose over 0.7 ns, and drivers that took over removed
cells' wires broke the transition limit (``clock_band_31_net``, 0.885 ns).
The stage that the flow keeps puts the repeaters in and takes out only the
delay cells that give back what the repeaters added, each joining pins over
at most 500 um. The insertion limit of 3.0 ns needs a faster branch behind
that clock gate, which is a change of the tree's structure at the clock
tree stage.

Clock trim and close stage
--------------------------

The trim stage (1,081 s on eight threads) gave the two repeaters and took
out ``clock_rebalance_2``, ``_3`` and ``_46``, which stood between the
``clk`` port and three of the trunk's buffers, and ``clock_delay_15`` and
``_97``::

    trim: routed, 4830 clk sinks from 2.849 to 3.449 ns, clock transition 0.848 ns on clock_trunk_band_0_net, at ss_100C_1v60
    trim: with 2 repeaters, 4830 clk sinks from 2.849 to 3.539 ns, clock transition 0.692 ns on clock_band_31_net, at ss_100C_1v60
    trim: round 1, 4 delay cells out, 4830 clk sinks from 2.756 to 3.462 ns, clock transition 0.692 ns on clock_band_31_net, at ss_100C_1v60
    trim: round 2, 5 delay cells out, 4830 clk sinks from 2.754 to 3.375 ns, clock transition 0.692 ns on clock_band_31_net, at ss_100C_1v60

The close stage (902 s) found setup at +0.421 ns on the trimmed route's
extraction, against +0.209 ns on the fourth pass's, and hold at
ff_n40C_1v95 at +0.012 ns, which one hold cell took to +0.021 ns. Its first
antenna round took the 10 nets of the route stage to 0::

    timing: setup ss_100C_1v60 wns 0.421 tns 0.00, hold ff_n40C_1v95 wns 0.012 tns 0.00 ns
    eco: 1 cells added, 0 resized, 0 moved, 0 removed, 2 nets changed
    eco: antenna check 1, 10 nets in violation
    eco: antenna check 2, 0 nets in violation

Sign-off of the base
--------------------

With ``--record``, so that ``runs/signoff.csv`` holds this run's figures
(DRC 1,284 s)::

    SIGNOFF OPEN drv (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.428 ns (functional mode, ss_100C_1v60) and +15.145 ns (shift
mode), hold +0.023 ns at ff_n40C_1v95 and +0.214 ns at ss_100C_1v60, no
slew, capacitance or antenna violation, DRC and LVS clean, IR drop 0.255%
(4.60 mV) on ``VDD`` and 0.249% on ``VSS``, 70.4 mW at the typical corner
with 41.8 mW in the SRAMs (estimates), 308,099 um2 of standard cells. The
goal open is the die area. The own checks::

    clk: 4830 sinks, insertion 3.368 ns at u_plane_accum/written_word4[15]$_DFF_P_/CLK, earliest 2.758 ns at u_ram_seg3/rd_data[30]$_DFFE_PP_/CLK, skew 0.610 ns, clock transition 0.667 ns at clock_delay_21/A
    miss: clk insertion 3.368 ns over 3.0 ns
    eco_scope: 249 nets over 0.75 ns, 17 hold endpoints under 60 ps, 32758 instances, share 0.81%, within the limit of 4%, under the base flow's 3%
    SCAN SHIFT PASS: 9 chains shift with their lengths over 730 cycles

The floorplan check passed apart from the pending utilization (20.3%), and
the reset check and the SRAM power list passed. The timing models put the
``clk`` insertion at 2.348 to 2.930 ns at ss_100C_1v60 and 0.875 to 1.087 ns
at ff_n40C_1v95; the clock pin's load rose from 20.6 to 31.2 fF, since the
port now drives the three trunk buffers that the removed cells drove.

.. image:: images/fifth-routed-pass.png
   :alt: The routed block of the fifth pass, macros in pink, signal routes in
         the bands and gaps

Stepping ECO
------------

The ECO ran on the fifth pass's final database with the corridors and the
three checks (3,248 s on eight threads). At the stepping's limits the base
had 249 nets over 0.75 ns (worst 1.240 ns) and hold at ff_n40C_1v95 of
-0.001 ns with 60 ps, on its own extraction::

    timing: setup ss_100C_1v60 wns 0.428 tns 0.00, hold ff_n40C_1v95 wns -0.001 tns -0.00 ns
    eco: 185 cells added, 410 resized, 0 moved, 0 removed, 1265 nets changed
    eco: corridor guides on 1265 nets, 716 pin patches, global-route guides kept on 0 nets
    eco: antenna check 3, 0 nets in violation
    transition: ss_100C_1v60 worst 1.203 ns at u_stream_in/_1547_/B, 65 nets over 0.70 ns
    eco: check 1, 56 drivers upsized, 9 nets left with no stronger driver: ...
    transition: ss_100C_1v60 worst 0.986 ns at u_stream_in/_1547_/B, 18 nets over 0.70 ns
    eco: check 2, 13 drivers upsized, 5 nets left with no stronger driver: ...
    transition: ss_100C_1v60 worst 0.961 ns at u_stream_out/_1826_/A, 4 nets over 0.70 ns
    eco: check 3, 1 drivers upsized, 3 nets left with no stronger driver: net4309, lr_threshold[1], u_stream_out/read_pointer[3]
    timing: setup ss_100C_1v60 wns 0.501 tns 0.00, hold ff_n40C_1v95 wns 0.025 tns 0.00 ns
    transition: ss_100C_1v60 worst 0.711 ns at ANTENNA_3865/DIODE, 0 nets over 0.75 ns

With the clock nets under the limit in the base, no net was left over
0.75 ns. ``net4309`` is again the net behind an input port's buffer, which
takes no repeater; it ended under 0.70 ns after its load's driver changed.

Its views took about 4 minutes, and ``make signoff`` then ran its
sign-off with ``--record``::

    SIGNOFF FAIL drv_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
    fail pending/slew/*: nothing fails under the pending row drv_eco:electrical:slew/*: remove the row
    fail pending/capacitance/*: nothing fails under the pending row drv_eco:electrical:capacitance/*: remove the row

Slew and capacitance passed; only the fourth pass's pending rows, with
nothing left under them, failed the check. With the two rows removed, a
second sign-off of the same database (``signoff run signoff/drv_eco.toml
--out build/signoff/drv_eco_final -j 8 --record``) gave::

    SIGNOFF PASS drv_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.501 ns (functional mode) and +14.821 ns (shift mode) at
ss_100C_1v60, hold with 60 ps +0.025 ns at ff_n40C_1v95 and +0.306 ns at
ss_100C_1v60, no pin over 0.75 ns at any corner (worst 0.698 ns at
``u_ram_seg1/u_sram/addr0[4]``), no change to the frozen ports, logic,
clock tree, pins, pin order, outline, met5 or via4, equivalence with the
RTL (156 of 15,248 compare points on random simulation, as before), DRC
and LVS clean, IR drop 0.256%, 70.5 mW. The own checks passed, the clock
insertion pending as in the base::

    eco_changes: 200 added, 442 resized, 261 moved, 903 of 32758 base instances, 2.76% (at most 4%)
    hold_share: 104 hold-fix cells, 1041.0 of 313987.4 um2 of standard cells, 0.33% (must be under 8%)
    supply_macros: 116089 supply segments on 2 nets, 5 vias and 10 SRAMs compared, 0 differences
    clk: 4830 sinks, insertion 3.385 ns at u_plane_accum/written_word4[15]$_DFF_P_/CLK, earliest 2.779 ns at u_ram_seg3/rd_data[30]$_DFFE_PP_/CLK, skew 0.606 ns, clock transition 0.679 ns at clock_rebalance_80/A

Release runs
------------

``signoff run --release`` on both configurations of commit 39468e5, in a
clean checkout of it with the build folder of this pass (both on eight
threads, side by side)::

    SIGNOFF FAIL drv (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS drv_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed on both, and the base's goal failed on the die
area alone.
