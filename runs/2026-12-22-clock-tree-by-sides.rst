Clock tree by sides
===================

The fifth routed pass signed off with the ``clk`` insertion at 3.368 ns
against the limit of 3.0 ns. The trace below reads that pass's final
database with sign-off's slow-corner extraction, and the two trials that
follow changed the clock tree stage and ran it and the global-route stage
on a copy of that pass's ``stitch.odb``, on eight threads. Neither was
kept, and the flow is unchanged.

Where the insertion goes
------------------------

The latest sink, with the arrival after each cell (``report_checks
-format full_clock_expanded`` from its clock pin)::

    0.183  clk (in)                     port driver, 51 fF
    0.642  clock_trunk_gates            to the four large gates, 180 fF
    1.186  u_accum_gate/u_cell          sdlclkp_4
    1.580  clock_band_15                beside the gate
    2.212  clock_repeater_15086         from the trim stage, 210 fF
    2.551  clock_rebalance_35           delay cell
    2.752  clock_delay_1                delay cell
    3.055  clock_tap_42
    3.365  clock_leaf_239
    3.368  u_plane_accum/written_word4[15]$_DFF_P_/CLK

For each of the 4,830 sinks, the delay of every delay cell on its path was
taken off its arrival. This is a bound from below, since a sink moved by
only 0.6 of a removed cell's delay at the median in the trim trials (run:
fifth routed pass). Even so, 192 sinks stay over 3.0 ns:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks over 3.0 ns
     - Latest without delay cells
   * - ``clock_trunk_gates``, ``u_accum_gate``, ``clock_band_15``, repeater,
       ``clock_tap_41`` or ``_43``, leaf
     - 161
     - 3.056 ns
   * - ``clock_trunk_band_0``, repeater, ``clock_band_13`` (hub), ``clock_feed_13``,
       ``clock_tap_37``, leaf
     - 25
     - 3.066 ns
   * - ``clock_trunk_band_0``, repeater, ``clock_band_10`` (hub), ``clock_feed_10``,
       ``clock_tap_30``, leaf
     - 6
     - 3.002 ns

So the present tree cannot reach 3.0 ns by removing delay cells. The two
branch kinds that set the floor are the branch behind the accumulator's
clock gate, which holds 470 of its 598 registers in band 1 while the gate
sits in band 2, and the south strip of band 0 under the south macro row,
where the SRAMs' output registers sit. The strip's far groups take a hub
and then a feed buffer. The trunk's repeater stands in the channel between
``u_ram_seg0`` and ``u_ram_seg1`` at x = 1,611 um, the hub at x = 1,248 um
and its feed at x = 2,100 um, so the branch runs back over its own path.

Trials
------

B gave each side of each band, west and east of the clock port, its own
hub and its own trunk buffer at the port. C kept one trunk for each band
and fed the two hubs of a band from it. The balance targets are the latest
sink before each stage's balance: placement parasitics in the clock tree
stage, global-route parasitics after the repair in the global-route stage.

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock tree stage target
     - Delay cells
     - Global-route stage target
     - Setup at global route
     - Overflow
   * - fifth routed pass (one hub for each band)
     - 2.973 ns
     - 213 + 95
     - 3.372 ns
     - 0.112 ns
     - 0
   * - B: a trunk and a hub for each side of a band
     - 3.151 ns
     - 152 + 91
     - 3.516 ns
     - -0.131 ns
     - 0
   * - C: a trunk for each band, a hub for each side
     - 3.005 ns
     - 173 + 120
     - 3.465 ns
     - -0.241 ns
     - 0

In B the port drove nine trunk buffers. Its driver (``buf_4``, as the
constraints set for every input) took 0.348 ns for 103 fF of load, against
0.203 ns for 58 fF with the five trunks of the fifth pass's tree (on
global-route parasitics), and that delay reaches every sink. The
latest branch in B's clock tree stage was the sweep gate's (``u_sweep_gate``,
``clock_band_30``, ``clock_tap_74``), and the balance then lifted every
other branch to it.

In C a plain global route of the clock tree stage's database put the latest
sink at 3.317 ns (the SRAM clock pins of ``u_ram_seg4`` and ``u_ram_seg1``),
against 3.396 ns for the fifth pass's tree (``clock_band_9`` driving 406 fF
to its feed buffer), so the hubs by side gained 0.08 ns there. The
global-route stage's repair and legalisation then put C's target at 3.465
ns. Why the repair made C's tree later and not the fifth pass's tree was
not found.

Conclusion
----------

Both trials spread the same stages differently, and neither gained more
than 0.08 ns, where the limit needs over 0.37 ns. The gated branches cost
a clock gate (0.54 ns) and a run across a macro row on top of the ungated
ones, and with the south strip's feeds they set the floor at 3.056 to
3.066 ns. Not tried: turning the
south macro row so that its output pins face band 1, which would move the
strip's registers closer to the port, and a second gate for the
accumulator's registers in band 1. The insertion stays open with the fifth
pass's figure of 3.368 ns.
