Third routed pass
=================

The third run of every stage from synthesis to the final database and a
whole sign-off run, on the floorplan of the second routed pass, which the
outline study kept (run: outline study). It carries the fixes for the
findings of the second pass (design review rows P2 to P6): stream inputs
registered at the ports, the SRAM views' gate areas from the kit's SPICE
netlist, capture registers and input buffers at the SRAM pins, the clock
tree balanced again on global-route parasitics, layer jumpers ahead of
diodes, and ``scan_en`` timed in the shift mode. The stages up to the first
detailed route ran on four threads, the antenna round and the final stage
on eight; slacks in the flow's lines are its own, at ss_100C_1v60 for setup
and ff_n40C_1v95 for hold.

Placement and clock tree
------------------------

Synthesis gave 25,022 cells, 213,418 um2, with the port registers. Setup
after placement and after the clock tree now has room at the ports::

    place: 248 capture registers moved to their SRAM pins, 454 SRAM inputs buffered at the pin
    timing: setup ss_100C_1v60 wns 1.192 tns 0.00, hold ff_n40C_1v95 wns -0.168 tns -0.51 ns
    balance: round 0, 18 branches end early against 2.973 ns
    cts: 459 leaves, 87 taps, 42 band buffers, 213 delay cells
    timing: setup ss_100C_1v60 wns 0.820 tns 0.00, hold ff_n40C_1v95 wns 0.049 tns 0.00 ns

Global route, balance and antennas
----------------------------------

The global-route stage routed without overflow, repaired, and balanced the
tree again on its wires::

    Total          1080760        264438           24.47%             0 /  0 /  0
    timing: setup ss_100C_1v60 wns -1.379 tns -37.15, hold ff_n40C_1v95 wns 0.033 tns 0.00 ns
    groute: 125 cells from repair
    balance: round 0, 4 branches end early against 3.355 ns
    groute: 137 delay cells from the clock balance
    timing: setup ss_100C_1v60 wns 0.405 tns 0.00, hold ff_n40C_1v95 wns 0.054 tns 0.00 ns

The first try of that balance stopped ``repair_design`` with ``[ERROR
EST-0104] inconsistent parasitics state``, also after a full reroute, once
the session had routed incrementally, so the balance now follows the
repair. Layer jumpers came first in the antenna repair::

    [INFO GRT-0012] Found 850 antenna violations.
    [INFO GRT-0302] Inserted 341 jumpers for 285 nets.
    [INFO GRT-0012] Found 620 antenna violations.
    [INFO GRT-0015] Inserted 3495 diodes.
    [INFO GRT-0012] Found 271 antenna violations.
    [INFO GRT-0015] Inserted 1904 diodes.
    [INFO GRT-0012] Found 149 antenna violations.
    [INFO GRT-0015] Inserted 1165 diodes.

With the SRAM inputs at their real gate area of 0.6 um2, the violations are
now mostly on long nets between standard cells, and the diode count hardly
fell (6,564 in the stage against 6,302).

Detailed route and the antenna round
------------------------------------

Detailed routing ended with no violation and left 249 nets in antenna
violation. The round on the routed wires first failed twice: with the
conb_1 padding of the earlier stage the placement check stopped on seven
diodes (``[WARNING DPL-0011] Padding check failed (7)``, DPL-0033), and with
the diodes legalised their nets stayed open to the router (``[ERROR
DRT-0206] checkConnectivity error``). The route stage was split in two at
the detailed route, so that the round reruns from the routed database, and
the diodes now go in unlegalised in a session of their own::

    route: antenna check 1, 249 nets in violation
    [INFO GRT-0015] Inserted 1840 diodes.
    route: antenna check 2, 19 nets in violation
    route: 739.49 s

Sign-off
--------

``make signoff`` (eight threads, 27 minutes, DRC 1,644 s of it; the
constraints of commit 6d1bbb8) gave::

    SIGNOFF FAIL drv (not signed off): 24 passed; failed: electrical, constrained, record; open: antenna, slack, goals

DRC, LVS, routing, hold (+0.047 ns at ff_n40C_1v95), the clocks, IR drop,
power, gate-level simulation, equivalence and the crossings passed. The
SRAM output capacitance no longer fails. What failed:

- Slew: 48 pins, all on two nets, ``seg_wr_data[159]`` and
  ``sweep0_wr_data[31]``, which run from a ``nand2_1`` (``_1726_``,
  ``_1689_``) to the SRAM input buffers of ``u_ram_seg4`` and
  ``u_ram_sweep0`` across a macro row, worst 3.283 ns at ``_1726_/Y``. With
  the buffer at the SRAM pin the nets no longer end on the SRAM, and
  ``repair_design`` still leaves both at every stage. It is the same bit of
  the same two buses as in the second pass; the reason inside the tool was
  not found.
- Setup: -0.085 ns on 2 of 11,941 endpoints, ``u_plane_accum/clear_active``
  to ``u_stream_in/s_axis_tready``. The ready register now waits for the
  frame logic's hold, which comes from the accumulator in band 2 across two
  macro rows.
- Constrained: the shift mode's two false paths on ``scan_en`` between the
  clocks left those crossings without a bound. The constraints were changed
  after this run (a 50 ns bound from ``scan_en`` to the ring chain) and the
  check rerun (see below).
- Antennas: 19 nets, 11 of them ending on an SRAM input buffer's ``buf_2``,
  whose gate is a fifth of the SRAM input's 0.6 um2, worst
  ``u_sweep/u_plane/net2909`` on met4, ratio 4788 against 3130.
- Record: the figures moved with the RTL change.

The own checks passed apart from the pending clock and utilization. The
clock tree's skew is now under its limit::

    clk: 4830 sinks, insertion 3.497 ns at u_sweep/u_plane/part_y[2][1]$_DFF_P_/CLK, earliest 2.992 ns at u_regs/access_ack$_DFFE_PN0P_/CLK, skew 0.505 ns, clock transition 0.862 ns at clock_tap_41/A
    eco_scope: 284 nets over 0.75 ns, 2 hold endpoints under 60 ps, 36513 instances, share 0.78%, within the limit of 4%, under the base flow's 3%

.. list-table::
   :header-rows: 1

   * - Figure
     - Second routed pass
     - Third routed pass
   * - setup WNS, func, ss (sign-off)
     - -0.025 ns, 2 endpoints
     - -0.085 ns, 2 endpoints
   * - hold WNS, ff (sign-off)
     - +0.013 ns
     - +0.047 ns
   * - slew pins over 1.5 ns, ss
     - 68
     - 48 (two nets)
   * - capacitance pins over
     - 1
     - 0
   * - antenna nets
     - 20
     - 19
   * - diodes, global-route stage and round
     - 6,302 and 2,025
     - 6,564 and 1,840
   * - clk insertion, skew, transition (own check, extracted)
     - 3.549, 0.739, 0.897 ns
     - 3.497, 0.505, 0.862 ns
   * - ECO scope
     - 0.82%
     - 0.78%

.. image:: images/third-routed-pass.png
   :alt: The routed block of the third pass, macros in pink, signal routes in
         the bands and gaps

Clock tree trials
-----------------

Three changes to the tree's structure were tried and judged by the latest
clock arrival on global-route parasitics, with the global-route stage's
layers and adjustments and no repair. On this pass's stitched database the
committed tree reached 3.188 ns, a feed buffer beside the taps of a gated
branch in another band 3.578 ns, and a repeater in each band that a trunk
crosses 3.727 ns. On the second pass's database, where the committed tree
reached 3.313 ns, each clock gate moved to the band of most of its
registers reached 3.644 ns. Each extra ``clkbuf_16`` stage costs more than
the wire it shortens, and a gate away from the trunk lengthens the trunk,
so none was kept.

A second whole sign-off of the same layout with the final shift-mode
constraints (commit 1523e77, recorded in ``runs/signoff.csv``) gave::

    SIGNOFF OPEN drv (not signed off): 25 passed; open: antenna, slack, electrical, goals

with the 50 ns bound of the first fix replaced: the specification limits
every max delay to 12 ns, so the shift mode now times the paths between the
two clocks as synchronous.

Not done
--------

The base flow has no repair after the antenna round's diodes; the stepping
ECO repairs on that database. The SRAM input buffers are to be dropped in the
next full run now that the SRAM inputs carry their real gate area, and the
two unrepaired nets' drivers upsized by the flow. No fourth full run was
made in this session.
