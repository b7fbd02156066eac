First clock tree
================

The clock tree stage (``flow/cts.tcl``) was run on the stitched database of
the 45% floorplan, which does not route yet, to see how far the tree is from
its targets. The twenty SRAM clock pins were taken off ``clk`` before the
tree was built and connected afterwards to the nearest ungated leaf of the
register tree, so that the SRAMs are not balanced on a tree of their own.
After the tree the SDC was read again with the clocks propagated, and setup
and hold were repaired at both corners.

What the tools reported
-----------------------

::

    timing: setup ss_100C_1v60 wns -1.831 tns -115.92, hold ff_n40C_1v95 wns -0.364 tns -68.67 ns
    cts: 1049 clock tree cells, 474 cells from timing repair
    timing: setup ss_100C_1v60 wns -0.253 tns -11.96, hold ff_n40C_1v95 wns -0.025 tns -0.30 ns
    cts: 96.56 s

``scripts/check_clock.tcl`` on the result, at ss_100C_1v60 with placement
parasitics::

    clk: 4621 sinks, insertion 5.332 ns at u_ram_above_disp/u_sram/clk0, earliest 3.798 ns
         at u_plane_accum/forward_word0[24]$_DFF_P_/CLK, skew 1.535 ns, clock transition 0.606 ns
    miss: clk insertion 5.332 ns over 3.0 ns
    miss: clk skew 1.535 ns over 0.70 ns
    ring_clk: 74 sinks, insertion 1.276 ns, skew 0.021 ns, clock transition 0.527 ns
    check_clock: 2 misses

The check was also seen to fail on a copy with one leaf buffer made weak
(insertion 5.994 ns, skew 2.196 ns, clock transition 1.604 ns) and on a copy
with one SRAM clock pin disconnected ("has no clock arrival").

Diagnosis
---------

The tree builder puts the 12 clock gates on a tree of their own, three to
four levels deep, with four more levels behind each gate. To match them it
delays the ungated register tree by a chain of seven buffers, about 1.9 ns,
and it balances the gated branches only coarsely, which leaves 1.5 ns of
spread. At the slow corner a clkbuf_16 stage costs about 0.4 ns, so the
3.0 ns insertion limit allows about seven stages from the port to any sink
on this 2.2 mm die. Row 3's SRAM write clocks are up to 740 um from the
nearest ungated leaf.

Fix for the next run
--------------------

A trunk built by hand from the ``clk`` port to the clock gates and to the
leaf clusters of each band, with the gates' own trees listed to the tree
builder, as the sign-off help describes for own trunks, so that gated and
ungated branches share the depth. The floorplan change that makes the block
route comes first, since it moves every sink.

Not checked: the tree after detailed routing, with extracted parasitics, or
at the fast corner; hold after legalisation is 0.025 ns short at the fast
corner in the stage's own report.
