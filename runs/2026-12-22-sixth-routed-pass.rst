Sixth routed pass
=================

The sixth routed pass rebuilt the block from its clock tree stage with the
clock gate copies and the placement-stage balance to 0.5 ns (run: clock
gate copies), on the fifth pass's placed database and on 8 threads. Its
first attempt, with trial H's tree, and the second, with the band buffers
at the channel in the south strip only, were both stopped in the close
stage once the clock trim stage had read the routed tree. Neither was
kept.

First attempt: a trunk on met2
------------------------------

The clock tree and global-route stages repeated trial H to the picosecond
(global-route target 2.941 ns, 207 delay cells, no overflow). The detailed
route took 1,946 s and left setup at +0.206 ns and hold at +0.065 ns on its
own global route. The clock trim stage then read, on the route stage's
database with sign-off's extraction rules::

    trim: routed, 4830 clk sinks from 2.521 to 3.314 ns, clock transition 1.187 ns on clock_trunk_band_1_net, at ss_100C_1v60
    trim: with 2 repeaters, 4830 clk sinks from 2.520 to 3.550 ns, clock transition 0.861 ns on clock_trunk_band_1_net, at ss_100C_1v60
    trim: round 1, u_sweep/u_plane/part_x\[0\]\[13\]$_DFF_P_ at 3.550 ns has no delay cell left to take out

On global-route parasitics the wire from ``clock_trunk_band_1`` to its band
buffers had taken 0.2 ns; on the extracted route it took 0.48 ns. The net's
wire by layer, read from the databases:

.. list-table::
   :header-rows: 1

   * - Database
     - met1
     - met2
     - met3
     - met4
     - Vias
   * - after the detailed route
     - 13 um
     - 32 um
     - 906 um
     - 1,319 um
     - 37
   * - after the route stage's antenna round
     - 173 um
     - 639 um
     - 849 um
     - 738 um
     - 109

The extracted net then held 517 fF and 2,243 ohm. The antenna check of the
route stage had listed it (at ``clock_band_2/A``), and the round put four
diodes beside its band buffers, after which the router took its run down
the channel between ``u_ram_seg0`` and ``u_ram_seg1`` (x = 1,541 to 1,556
um, y = 551 to 1,071 um) on met2, since trial H had placed band 1's east
band buffers in that channel and its met4 was full of the signals that
cross the middle row. Two fixes were tried on this database and neither
changed the route. The route stage with the global-route stage's layer
ranges and adjustments gave the same 179 and 12 antenna nets and the same
811 um on met1 and met2. The trim stage with the net's wires removed and
routed again from a new incremental global route gave 825 um and 1.195 ns.
The route stage's change went into commit 3970db3 and out again in
030de95, and the trim stage's was not committed. The fifth pass's
``clock_band_15`` had 530 um on met1 after the same round.

The second attempt keeps the band buffers of band 1 at its hub, as the
fifth pass did (its trunk to band 1 came down the middle row's west gap at
x = 841 um on met4), and places band buffers at the channel only in the
south strip, whose trunk took the channel on met3 and met4 in every pass
(commit 614a9ad).

Second attempt
--------------

The clock tree stage put 184 delay cells in and the global-route stage's
target was again 2.941 ns, with no overflow; setup after that stage's
antenna repair was -0.556 ns (2 endpoints), which the detailed-route stage
repaired on its own global route to +0.279 ns (hold +0.051 ns). The route
stage's antenna round took 220 nets to 13. On the routed wires the tree
was 0.4 ns earlier than the fifth pass's, but two trunks broke the clock
transition limit, and their repeaters took that back::

    trim: routed, 4830 clk sinks from 2.529 to 3.038 ns, clock transition 0.850 ns on clock_trunk_band_0_net, at ss_100C_1v60
    trim: clock_repeater_05101 on clock_trunk_band_1_net, 0.798 ns at ss_100C_1v60
    trim: clock_repeater_15102 on clock_trunk_band_0_net, 0.850 ns at ss_100C_1v60
    trim: with 2 repeaters, 4830 clk sinks from 2.529 to 3.378 ns, clock transition 0.489 ns on clock_repeater_0_net5100, at ss_100C_1v60
    trim: round 2, u_sweep/u_plane/factor_y\[9\]$_DFF_P_ at 3.335 ns has no delay cell left to take out
    trim: trimmed, 4830 clk sinks from 2.529 to 3.335 ns, clock transition 0.489 ns on clock_repeater_0_net5100, at ss_100C_1v60

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Routed, before the trim
     - After the trim
     - Skew after the trim
     - Clock transition after the trim
   * - fifth routed pass
     - 2.849 to 3.449 ns
     - 2.754 to 3.375 ns
     - 0.621 ns
     - 0.692 ns
   * - sixth routed pass, second attempt
     - 2.529 to 3.038 ns
     - 2.529 to 3.335 ns
     - 0.806 ns
     - 0.489 ns

The trunk to band 1 now drove every band buffer of that band, the gated
ones among them, so it carried more load than the fifth pass's and crossed
0.70 ns as well. Each repeater added about 0.34 ns to its branch, and the
latest branch behind the band-1 repeater had no delay cell left to take
out. The insertion would then have been about 0.03 ns under the fifth
pass's, and the skew over its limit of 0.7 ns, so the run was stopped in
the close stage and the flow went back to the fifth pass's tree (commit
2ff080d). Sign-off, the ECO and the stepping revision were not run on
either attempt.

Conclusion
----------

Without its transition repeaters the gate copies' tree ends at 3.038 ns on
the routed wires, but a trunk of 2.4 mm to a southern band reaches 0.80 to
0.85 ns of transition at ss_100C_1v60, and a ``clkbuf_16`` halfway costs
0.3 ns. The limit therefore needs both fewer stages behind the gates and
trunks that meet 0.75 ns without an added stage, for example wider wires
on the four trunks only (the global-route stage removes the tree's
non-default rules, since on all 52 root nets they made each rerouting
round ten times slower), or a smaller die. Neither was tried.
