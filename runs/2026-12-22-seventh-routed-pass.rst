Seventh routed pass
===================

The seventh pass rebuilt every stage from synthesis on a new build folder,
with the fifth pass's flow up to the clock tree stage. It changed only the
clock tree stage and the trim stage's insertion target, to take the
``clk`` insertion under the limit of 3.0 ns. Trees of gate copies were
routed first and ended later than the fifth pass; the tree that the flow
now builds, with taps that drive their registers themselves, was then run
through ``make signoff`` (flow of commit a1a3376).

Clock tree trials
-----------------

Each trial ran the clock tree stage on this pass's ``stitch.odb``. The
latest sink of each branch was then read on a plain global route of the
trial's clock-tree database (the global-route stage's layers and
adjustments, 15 rounds) with the slow corner's parasitics estimated from
it, with and without the delays of the delay cells on its path. That global
route is not the global-route stage's own, so its figures differ from the
stage's balance target by a few tens of picoseconds.

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock tree stage target
     - Latest, global route (without delay cells)
     - Latest branch without delay cells
   * - A: one copy of each large gate in every other band with two taps of
       its registers (run: clock branches)
     - 2.901 ns
     - 3.145 ns (3.090 ns)
     - accumulator copy in band 1: port, trunk, gate copy, band buffer,
       tap, leaf
   * - B: A, the strip under the south row fed from a relay at band 1's hub
     - 3.303 ns
     - not read; on placement parasitics the strip ended at 3.162 ns
       against 2.883 ns in A, one stage more
     - strip
   * - A with the strip's band buffers at the foot of the channel where
       nearer
     - 2.932 ns
     - not read; the global-route stage's target was 3.193 ns against
       3.114 ns in A
     - -
   * - T1: A, a feed buffer only for groups of more than two taps
     - 2.901 ns
     - 3.143 ns (3.044 ns)
     - accumulator copy in band 1; the strip's west group from 2.935 to
       2.386 ns
   * - T2: copies of up to four leaves within 250 um in place of taps,
       hung from the band's trunk; no feed buffers
     - 2.913 ns
     - 3.227 ns (3.147 ns)
     - SRAM clock buffer of ``u_ram_seg1``; every branch of band 1 later,
       since the trunk drove the 27 copies there
   * - T3: T2 with the copies under band buffers from the band's hub
     - 2.754 ns
     - 3.027 ns (2.769 ns)
     - sweep engine's gate in band 2 through ``clock_trunk_gates``
   * - T6: T3, the band buffers of bands 0 and 1 at the clear channel
       (x = 1,633 um) one band further north
     - 3.021 ns
     - 3.234 ns (3.199 ns)
     - accumulator's west copies in band 1, 1,550 um from the channel
   * - T8: the fifth pass's gates, no feed buffers, one copy of each large
       gate for a neighbouring band at the mouth of the row gap nearest its
       registers, on the gates' trunk
     - 3.084 ns
     - not read (3.404 ns)
     - accumulator's west registers in band 1 from the east gap (band
       buffer net at 0.786 ns of transition)
   * - T8 with a copy for each gap, the registers by their nearest gap
     - 3.159 ns
     - not read (3.176 ns)
     - sweep engine's own gate: six copies on ``clock_trunk_gates`` took
       it to 0.636 ns of transition
   * - T9: the fifth pass's gates, no feed buffers, taps of up to 40
       registers within 250 um that drive them without leaf buffers, up
       to 6 taps to a band buffer
     - 3.044 ns
     - 3.265 ns (2.403 ns)
     - accumulator's gate in band 2 to band 1 after the balance; the
       global-route stage's target was 3.400 ns with 336 delay cells
   * - T9b: T9 with up to 12 taps to a band buffer
     - 2.870 ns
     - 3.211 ns (2.518 ns)
     - sweep engine's gate to band 1; the global-route stage's target was
       3.138 ns with 178 delay cells
   * - T10: T9b, the clock tree stage's balance only for branches more
       than 0.5 ns early
     - 2.870 ns (120 delay cells)
     - not read
     - the global-route stage's target was 3.090 ns

Every feed buffer of the fifth pass's tree drove one or two taps or SRAM
clock buffers standing beside it, so that it was a stage of about 0.4 ns
that carried the band buffer's wire no further. In A the accumulator's
copy in band 1 still took six stages from the port (0.235 ns at the port,
0.684 ns in the trunk, 0.588 ns in the copy, then 0.397, 0.494 and
0.375 ns in the band, tap and leaf buffers on placement parasitics), and
its trunk ran about 2,300 um around the macro rows, through the gaps at
x = 1,027 to 1,127 um in the north row and 1,532 to 1,683 um in the
middle row.

The tree of A was routed first (flow of commit e1c76ae). Routed and
extracted, its sinks ended from 2.759 to 3.234 ns before the trim stage's
repeaters; ``clock_trunk_band_0_net`` (0.883 ns) and
``clock_trunk_band_1_net`` (0.861 ns) then took a repeater each, which
moved the latest sink to 3.558 ns, and the accumulator's copy in band 1 had
no delay cell left at 3.549 ns. That run was stopped in the trim stage.

T3 was routed next, on 7 threads. Its global-route stage balanced to
3.021 ns with 102 delay cells, and ended with setup at +0.148 ns and hold
at +0.036 ns on its own parasitics. Routed and extracted, its sinks ended
from 2.676 to 3.135 ns before the trim stage's repeaters;
``clock_trunk_band_0_net`` (0.891 ns) and ``clock_trunk_band_1_net``
(0.877 ns) again took a repeater each, in band 2 beside the middle row's
east gap, and the latest sink moved to 3.450 ns. The trim stage took one
delay cell out and stopped at 3.437 ns, at
``u_sweep/u_plane/distance_x[4]``, with no delay cell left that it may
take out. Read on the trimmed database with the close stage's slow SPEF,
that sink's clock path was::

    clk (in)                          0.213   0.213
    clock_trunk_band_1                0.538   0.751   at the port
    clock_repeater_15087              0.591   1.343   (1601, 1145), band 2
    clock_band_37                     0.862   2.204   band 1's hub, 10 loads
    clock_delay_158                   0.368   2.572
    u_sweep_gate/u_cell_band_1_0      0.481   3.054   gate copy
    clock_leaf_381                    0.381   3.434

Each delay includes the wire into the cell. Without its delay cell that
branch ends at about 3.07 ns: three ``clkbuf_16`` stages from the port to
band 1's hub take 2.2 ns, since the run from the repeater to the hub
crosses the middle row and comes back 400 um west. The south strip's far
groups ended at 2.785 ns without delay cells, through the trunk, its
repeater and the hub. T3 was stopped after the trim stage, since it ended
later than the fifth pass's 3.368 ns.

Taps that drive their registers
-------------------------------

The trials with gate copies moved the latest branch from one place to
another without taking a stage off it, and each long clock net that they
added took a repeater once routed. Every branch of the fifth pass's tree
ended in a tap of eight leaf buffers, two stages of about 0.4 to 0.5 ns
and 0.3 to 0.4 ns at the slow corner. In T9 each tap drives up to 40
registers within 250 um itself, at about 0.18 ns of transition at the
registers, and the latest branch without delay cells fell from about 3.05
to 2.40 ns on global-route parasitics. Its clock tree stage still set a
balance target of 3.044 ns: with six taps to a band buffer the sweep
engine's gate drove 14 band buffers at 0.581 ns of transition (0.856 ns in
the gate) until the balance's delay cells took that load off it. With 12
taps to a band buffer (T9b) the target was 2.870 ns and the latest branch
without delay cells 2.518 ns. T9b went into the flow in commit a1a3376,
with no feed buffers and the trim stage's insertion target at most
2.95 ns.

Full run of T9b
---------------

``make signoff SIGNOFF_ARGS=--record`` ran from the clock tree stage on 8
threads, on the flow of commit a1a3376.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree
     - 50 s
     - 218 taps, 51 band buffers, 260 delay cells; balance target 2.870 ns
   * - global route
     - 158 s
     - balance target 3.138 ns, 178 delay cells, 56 branches still early
       after four rounds; setup +0.123 ns, hold +0.043 ns at its end
   * - detailed route
     - 1,128 s
     -
   * - route
     - 309 s
     - 18 nets with antenna violations before its round
   * - clock trim
     - 710 s
     - see below
   * - close
     - 670 s
     - setup +0.115 ns, hold +0.024 ns on its own extraction

Routed and extracted, the sinks ended from 2.772 to 3.516 ns before the
trim stage's repeaters. Without feed buffers the band buffers drove their
far taps over the routed wires themselves, and four clock nets broke the
transition limit: ``clock_trunk_band_1_net`` (1.243 ns, a run of 377
gcells), ``clock_band_40_net`` (1.086 ns, the sweep engine's gate to its
taps in band 1), ``clock_trunk_band_0_net`` (0.849 ns) and
``clock_band_22_net`` (0.784 ns, the accumulator's gate to band 1). With
their repeaters the sinks ended at 3.420 ns; the trim stage then took 173
delay cells out in two rounds and ended at 2.537 to 3.095 ns, stopping at
``u_sweep/u_plane/part_y[1][11]``, behind the sweep engine's gate and the
repeater on its band net, with no delay cell left. The trim stage run
again on the same routed database with a floor of 2.25 ns in place of
2.35 ns and three rounds took the same 90 cells out in its first round and
stopped at the same sink, so the floor does not bind there; that trial was
stopped after its second round.

Sign-off of the base ended in SIGNOFF FAIL with 27 checks passed, the die
area open and ``clocks`` failed: the clock pins' transition at
tt_025C_1v80 reached 167.48 ps at ``u_plane_accum/seg_rd_addr[4]``
against sign-off's 150 ps, on 178 of 4,884 pins, where the fifth pass's
taps of leaf buffers had 94 ps at most. Setup slack fell to +0.016 ns
(``u_plane_accum/seg_wr_en[4]`` to ``u_stream_in/frame_ready``) against
+0.428 ns, hold at ff_n40C_1v95 was +0.024 ns, power 66.3 mW (estimate),
and DRC, LVS, antennas, slew and capacitance passed. The own checks found
``clk`` insertion 3.072 ns at ``u_sweep/u_window/g_entry[1].next_word[8]``,
skew 0.536 ns and clock transition 0.708 ns (miss on insertion only), and
an ECO scope of 258 nets over 0.75 ns and 22 hold endpoints under 60 ps
(0.86%).

The stepping ECO on that base stopped after 47 s with RSZ-3003:
``insert_buffer`` could not put a repeater after the driver of
``net4310`` (0.783 ns) in its long-wire step, so the stepping was not
signed off.

The flow went back to the fifth pass's tree (commit 4f0e5e7), since this
base fails sign-off where the fifth pass's did not. The figures of the
README and ``runs/signoff.csv`` stay those of the fifth routed pass.

Next
----

* Taps that drive their registers with a transition at the registers
  under 150 ps at tt_025C_1v80, sized by the transition and not by a
  count, with the gates' band buffers kept to the fifth pass's number.
  Taps of up to 30 registers within 200 um (T11, flow of commit a1a3376
  with that size, 265 taps and 57 band buffers) set a clock tree stage
  target of 3.096 ns and a global-route stage target of 3.483 ns, since
  the gates then drove more band buffers; that run was stopped in its
  route stage.
* A copy of the sweep engine's and the accumulator's gates for band 1 at
  the mouth of the middle row's gap nearest their registers, so that the
  band nets across that row need no repeater.
* The stepping ECO's long-wire step now lists and skips a net where
  ``insert_buffer`` fails (commit after a1a3376's revert). Run by hand on
  this pass's base with the guard, the ECO passed both refused nets
  (``net4310``, behind a port buffer, and ``net4816``, between two wire
  buffers, each of one driver and one load) with 5 repeaters placed, and
  ran on through its repair, routing and antenna rounds (hold at
  ff_n40C_1v95 +0.013 ns, 18 nets over 0.70 ns on its own extraction). It
  stopped in its second transition check, where rerouting found that the
  guides of ``net4551`` miss its driver, so the stepping of this base was
  still not built. The fifth pass's base, which the flow builds, met
  neither stop.
