Placed timing at 12.0 ns and the floorplan check
================================================

The full flow from synthesis to global placement, as continuous integration
runs it, was run on a clean copy of the repository with the RTL of this
landing (window 5, reset output bits). Timing is the flow's own, with
estimated placement parasitics, both corners loaded, 5% derates, 10% on the
SRAMs, 0.36 ns setup and 0.04 ns hold uncertainty, scan flops swapped in and
the 12 clock gates in place, and ideal clocks.

What the tools reported
-----------------------

::

    synth: 42.45 s
    floorplan: cells 206746 um2 x 1.35 / 0.45 + macros 2601589 um2 = core 2201 x 1466 um
    scan: 4611 clk and 74 ring_clk registers, chains of up to 577
    timing: setup ss_100C_1v60 wns -0.173 tns -0.22, hold ff_n40C_1v95 wns 0.126 tns 0.00 ns
    place: 228.43 s

The worst setup endpoints, from the earlier placement of the same floorplan
(WNS -0.080 ns)::

    u_stream_in/head[6]$_DFFE_PP_/D          10.71   10.79   -0.08 (VIOLATED)
    u_stream_in/frame_active$_DFFE_PN0P_/D   10.95   11.02   -0.07 (VIOLATED)
    u_stream_in/tail[6]$_DFFE_PP_/D          10.72   10.78   -0.06 (VIOLATED)
    u_stream_in/s_axis_tready$_DFF_PN0_/D    10.93   10.91    0.02 (MET)

Diagnosis
---------

The worst paths run inside the input skid buffer, from the line and frame
checks through the skid control to the buffer registers, and lie within 0.2
ns of the period. The sweep engine's left recurrence and plane multipliers,
which the unit-level estimate put nearest the limit, do not appear among the
worst endpoints at placement. The placed design is within 1.5% of the period
at the slow corner, inside the aim of 5%, so no RTL change was made for
timing. The worst paths after global route are on the SRAM address nets and
come from the congestion that the trial global route record describes.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passed on the placed database::

    check_floorplan: clean

It was seen to fail on a database edited to break it: one SRAM turned to
R90 and moved against its neighbour, and one input pin moved to the east
edge::

    miss: u_ram_seg3/u_sram has orientation R90
    miss: 0.0 um between u_ram_seg3/u_sram and u_ram_seg0/u_sram
    miss: 3452 cells inside a macro keep-out of 2.72 um
    miss: pin s_axis_tvalid lies east, not north-west
    miss: 1 signal nets routed above met4
    check_floorplan: 5 misses

Not checked: timing with a clock tree, with extracted parasitics, or in the
shift mode, none of which this stage reaches.
