Clock gate copies
=================

The fifth routed pass ended with the ``clk`` insertion at 3.368 ns against
3.0 ns, and the global-route stage's balance target (3.372 ns) had
predicted it to the picosecond. Five trials changed the clock tree stage
and ran it and the global-route stage on a copy of that pass's
``stitch.odb``, on 7 threads, two side by side. The latest sink on a plain
global route of each trial's clock-tree database was read with the
delays of its delay cells taken off, so that the tree's own latest branch
and the overshoot of the placement-stage balance could be told apart.

Causes
------

Two causes were found on trial D's plain global route.

1. The gated branches. Each of the twelve clock gates drove its own band
   buffers from where placement put it, and all four large gates sat
   together in band 2, so that 470 of the accumulator's registers and 411
   of the sweep engine's were reached across the middle macro row after
   the gate's 0.5 ns. Trial D copies every gate until each copy drives one
   leaf of its registers (20 within 100 um), places the copy amid them and
   hangs it from a tap like a leaf buffer. The 238 copies share the gate's
   enable and test enable.
2. The placement-stage balance. On placement parasitics the branches to
   bands 0 and 1 look up to 0.5 ns earlier than they route, so delay cells
   put there to meet a target of 2.916 ns left those branches at up to
   3.458 ns once routed, while the latest branch without delay cells ended
   at 2.973 ns. Trial F keeps D and delays only the branches more than
   0.5 ns ahead of the latest at that stage; the global-route stage's
   balance does the rest on routed wires, as before.

F's latest branch was then a far group of the south strip, 3.065 ns::

    clock_trunk_band_0   0.779  1.007   (1209, 1814)
    clock_band_30        0.738  1.872   (1227, 21)   hub
    clock_feed_30        0.439  2.333   (2168, 32)
    clock_tap_84         0.406  2.742
    clock_leaf_204       0.319  3.064   u_ram_seg4/rd_data[3]

The only channel clear through all three macro rows is at x = 1,582 to
1,683 um, and the trunk came down it to the strip, ran west to the hub at
the taps' centre and the hub's branch ran back east. Trial H keeps F and
places the band buffer of each group of taps at the channel instead of the
hub where the channel is nearer to the group.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree
     - Delay cells, clock tree stage
     - Latest, plain global route (without delay cells)
     - Global-route stage target
     - Delay cells, global-route stage
     - Setup, hold at the end of global route
   * - fifth routed pass
     - 213
     - 3.396 ns (-)
     - 3.372 ns
     - 95
     - 0.112, 0.029
   * - D: gate copies at the leaves
     - 335
     - 3.458 ns (2.973 ns)
     - 3.316 ns
     - 237
     - -0.277, 0.041 after the balance
   * - E: D, balance to 0.5 ns, far groups straight from the trunk
     - 143
     - -
     - 3.487 ns
     - -
     - stopped in the balance
   * - F: D, balance to 0.5 ns
     - 196
     - 3.065 ns (3.065 ns)
     - 3.058 ns
     - 246
     - -0.087, 0.026
   * - G: F, each hub in the channel
     - 222
     - -
     - 3.232 ns
     - -
     - stopped in the balance
   * - H: F, band buffers at the channel where nearer
     - 178
     - 2.941 ns (2.941 ns)
     - 2.941 ns
     - 207
     - -0.197, 0.021

The first global route of the stage had no overflow in H (met1 26%, met2
30%, met3 27%, met4 12% of resources) and 77 in F, 76 of them on met3; D's
was not read before its log was overwritten. In E the trunks drove the far groups' wires themselves and
the placement-stage latest rose to 3.427 ns. In G the hubs of bands 0 and
1 moved to the channel and the strip's west groups became the latest
(3.131 ns on placement parasitics). Both were stopped once their targets
were read.

H's latest branches on its plain global route were the strip's west far
group (2.941 ns, ``clock_band_27`` at the hub driving a feed 770 um west)
and the sweep engine's east groups in band 2 (2.902 ns), so the margin was
59 ps before routing. H went into the flow in commit bbb53b9 and was routed
in full; on the routed wires its band-1 trunk ran down the channel on met2
and took the insertion to 3.314 ns (run: sixth routed pass). H with the
band buffers at the channel in the strip under the south row only was
routed next; it ended at 3.335 ns with 0.806 ns of skew after the trunks'
transition repeaters, and the flow keeps the fifth pass's tree (run: sixth
routed pass).

Checks run on the copies
------------------------

F's global-route database, with the nets renamed apart from their
instances as the final stage does, was given to sign-off's ``equiv``,
``structure``, ``crossings`` and ``size`` checks alone. All passed:
``equiv`` proved 6 of 6 items against the synthesized netlist with the
copies in place. The ``rtl``, ``gatesim`` and timing checks were not run on
it; the full run that follows runs them.

Setup at the end of H's global-route stage (-0.197 ns) is after the
antenna diodes; the route stage repairs on its own global route after them.
