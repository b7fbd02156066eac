Second routed pass
==================

The second run of every stage from the floorplan to the final database,
the GDS and a whole sign-off run, on the floorplan of the first routed pass
with the macro top edges on the routing grid (run: macro edges on the
routing grid). All flow stages ran on eight threads; slacks in the flow's
lines are its own, at ss_100C_1v60 for setup and ff_n40C_1v95 for hold,
with estimated parasitics.

Scratch sign-off
----------------

Before the stages ran, ``signoff run --only layout,decks,timing,logic`` (four
threads, about 15 minutes) judged a scratch final database: a trial detailed
route of an older floorplan, stopped with router violations, taken through
the final stage. Its routing, DRC and LVS figures say nothing of the flow,
but three findings held for any layout and were fixed before this pass:

- The shift mode's removal check from ``rst_n`` into the reset synchronizer
  failed::

      fail removal/shift/ss_100C_1v60: -2.534 ns (at least 0), rst_n to u_core_reset/second_stage$_DFF_PN0_/RESET_B; 4 of 516 endpoints miss

  In the shift mode the resets are clocked inputs that reach the
  synchronizers' reset pins, and through the test-mode bypass every other
  register's, while the flow's own mode had a hold false path from both
  resets, so no repair saw these paths. The flow's mode now keeps the
  resets' removal checks, and only the functional mode has the false path.

- ``electrical`` found 78 ports with no buffer between the pin and the
  logic (``m_axis_tdata[0]`` and 77 more): the flow buffered no port. The
  stitching stage now runs ``buffer_ports``. Left to choose, the command
  took a delay cell::

      [INFO RSZ-0027] Inserted 90 sky130_fd_sc_hd__clkdlybuf4s15_1 input buffers.

  and it now gets ``buf_4``, the driving cell that the constraints give the
  inputs::

      [INFO RSZ-0027] Inserted 90 sky130_fd_sc_hd__buf_4 input buffers.
      [INFO RSZ-0028] Inserted 89 sky130_fd_sc_hd__buf_4 output buffers.

- ``clocks`` holds each register's clock pin to 150 ps of slew at the
  typical corner and the registers on port paths to 500 ps of the mean
  arrival, figures that the flow did not measure before.

Global route and antennas
-------------------------

With the macro edges on the grid, the first global route of the stage left
no overflow::

    Total          1081756        268629           24.83%             0 /  0 /  0
    timing: setup ss_100C_1v60 wns -0.856 tns -24.81, hold ff_n40C_1v95 wns 0.045 tns 0.00 ns
    groute: 217 cells from repair
    timing: setup ss_100C_1v60 wns 0.023 tns 0.00, hold ff_n40C_1v95 wns 0.063 tns 0.00 ns

The antenna repair then ran in the stage, where its reroute no longer
refuses overflow, in five iterations of diodes and layer jumpers::

    [INFO GRT-0012] Found 869 antenna violations.
    [INFO GRT-0302] Inserted 271 jumpers for 231 nets.
    [INFO GRT-0015] Inserted 3124 diodes.
    ...
    [INFO GRT-0012] Found 58 antenna violations.
    [INFO GRT-0015] Inserted 408 diodes.
    timing: setup ss_100C_1v60 wns -0.045 tns -0.26, hold ff_n40C_1v95 wns -0.105 tns -0.80 ns

6,302 diodes and 323 jumpers in all. Most nets in violation end on an
SRAM input, whose run-time LEF gives it 0.06 um2 of gate, so that a few
hundred micrometres of wire break the ratio; such a net took up to six
diodes beside the pin. The diodes load those nets, and one reached
4.15 ns of slew at ``u_ram_seg4/u_sram/din0[31]``.

Three ways to repair after the diodes in the same session failed:
``repair_design`` on global-route parasitics stopped with ``[ERROR EST-0104]
inconsistent parasitics state``, also after a full reroute; an incremental
update around ``detailed_placement`` crashed (``Signal 11`` in
``grt::GlobalRouter::addDirtyNet``); and a repair on placement parasitics
left the net at 3.65 ns. The route stage, in a session of its own, now
routes the block globally again, repairs slew, setup and hold on those
wires, and routes it again before detailed routing::

    [INFO RSZ-0034] Found 146 slew violations.
    [INFO RSZ-0038] Inserted 41 buffers in 47 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    timing: setup ss_100C_1v60 wns 0.103 tns 0.00, hold ff_n40C_1v95 wns 0.054 tns 0.00 ns

One net kept its slew: ``seg_wr_data[159]``, from ``_1726_``
(``nand2_1``) 650 um across to ``din0[31]`` of ``u_ram_seg4`` with six
diodes, 0.165 pF, 3.47 ns at the pin. Repair did not take it up, and why
was not found.

Detailed route
--------------

The route stage took 4,009 s: about 8 minutes of global route and repair,
28 minutes for the first detailed route, and 27 minutes for the antenna
round. The first route started at 22,123 violations (20,400 in the first
routed pass) and reached none::

    [INFO DRT-0199]   Number of violations = 22123.
    [INFO DRT-0199]   Number of violations = 10548.
    [INFO DRT-0199]   Number of violations = 9452.
    [INFO DRT-0199]   Number of violations = 2098.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    route: antenna check 1, 263 nets in violation

Against 560 nets in the first routed pass, 263 nets broke an antenna rule
on the routed wires, most on met3 (180 pins) and met2 (63), and now mostly
at logic gates (``nand2_1`` 53, ``sdfxtp_1`` 43, ``buf_4`` 38) and only 45
at SRAM inputs: the detailed routes leave the global routes that the
diodes were placed for. The one round on the routed wires (the tool warns
that it should run one iteration there, ``GRT-0121``)::

    [INFO GRT-0012] Found 428 antenna violations.
    [INFO GRT-0015] Inserted 1667 diodes.
    ...
    [INFO DRT-0199]   Number of violations = 17831.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    route: antenna check 2, 20 nets in violation
    [INFO DPL-0001] Placed 169890 filler instances.
    timing: setup ss_100C_1v60 wns -0.109 tns -0.11, hold ff_n40C_1v95 wns -0.056 tns -0.27 ns

The round's diodes took setup and hold below zero on global-route
estimates, and no repair follows them in the stage. Signal wire after the
round: 1.93 m (met1 0.56 m, met2 0.61 m, met3 0.58 m, met4 0.18 m), with
246,014 vias.

Final stage
-----------

Reading back the SPEF of the routed block stopped the final stage::

    Error: final.tcl, 203 final: [WARNING STA-1652] build/handoff/drv_top.spef line 254876, pin clock_leaf_29:22 not found.

The clock tree stage names each buffer's output net after the buffer, and
the reader takes a node such as ``clock_leaf_29:22`` for pin 22 of the
instance ``clock_leaf_29``. The final stage now renames such nets with a
``_net`` suffix (826 nets) before it writes the database and every view::

    final: 826 nets renamed apart from their driving instances
    final: abstract with 185 pins
    final: every driver of a connected net annotated from build/handoff/drv_top.spef
    gds: drv_top with 226966 cells, 316447 vias of 10 kinds, 450 cell views, 10 shared library cells, build/flow/6_final.gds

.. image:: images/second-routed-pass.png
   :alt: the routed block, with the ten SRAMs in three rows and the logic in the bands between them

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran every check on the final
database and GDS, both modes, at the slow, typical and fast corners, in
1,718 s on eight threads (drc the longest, 1,587 s from the start)::

    PASS  placement    4 of 4 items passed, 159 s
    PASS  parasitics   3 of 3 items passed, 216 s
    FAIL  electrical   11 of 19 items passed, 216 s
            fail slew/func/ss_100C_1v60: 68 pins over; worst u_ram_seg4/u_sram/din0[31] 3.198 ns (at most 1.5), u_ram_sweep0/u_sram/din0[31] 3 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_ram_above_int/u_sram/dout1[6] 30.18 fF (at most 27.56)
            fail slew/func/tt_025C_1v80: 2 pins over; worst u_ram_seg4/u_sram/din0[31] 1.675 ns (at most 1.5), u_ram_sweep0/u_sram/din0[31] 1.558 ns (at most 1.5)
    FAIL  slack        47 of 48 items passed, 222 s
            fail setup/func/ss_100C_1v60: -0.025238 ns (at least 0), s_axis_tuser[0] to u_stream_in/next_x[7]$_DFFE_PN0P_/D; 2 of 11387 endpoints miss, by 0.02741 ns in all
    FAIL  antenna      0 of 1 items passed, 273 s
            fail nets: 20 nets break an antenna rule: u_ram_above_disp/net4668 on met3 at u_ram_above_disp/u_sram/addr1[4] (ratio 8442.00, at most 3308.48), ...
    PASS  routing      5 of 5 items passed, 432 s
    PASS  clocks       16 of 16 items passed, 434 s
    PASS  power        4 of 4 items passed, 574 s
    PASS  ir           2 of 2 items passed, 643 s
    PASS  lvs          11 of 11 items passed, 993 s
    PASS  drc          3 of 3 items passed, 1587 s
    SIGNOFF FAIL drv (not signed off): 26 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

(The electrical items of the shift mode repeat those of the functional
mode.) Main figures, written to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, functional, ss / tt / ff
     - -0.025 / +3.233 / +4.286 ns
   * - setup slack, shift, ss
     - +4.563 ns
   * - hold slack, worst (ff, both modes)
     - +0.013 ns
   * - clock latency (mean arrival, clk, ss), skew, port skew
     - 2.991 ns, 0.696 ns, 0.343 ns
   * - clock pin slew at tt
     - 116 ps
   * - power, of it SRAMs, clock
     - 70.39 mW, 41.90 mW, 13.06 mW
   * - IR drop
     - 0.25% (4.4 mV)
   * - cell area (no fill or tap), placed cells
     - 309,148 um2, 35,687
   * - signal wire, vias
     - 1.90 m, 246,014
   * - DRC, router violations
     - 0, 0

Hold is met everywhere, the shift mode's removal checks with it: the flow's
hold repair put a delay gate of 1.02 ns on ``rst_n`` (``hold5069``,
``dlygate4sd3_1``), and the synchronizer's removal check passes by
+0.586 ns at ss_100C_1v60 in the shift mode (-2.53 ns on the scratch
layout, whose tree was another).

The setup miss and part of the slew misses come from the last antenna round,
whose diodes follow the route stage's repair (+0.103 ns and no slew
violation but ``din0[31]`` before the round). The one net that repair left,
``seg_wr_data[159]``, stays the worst.

Own checks
----------

``scripts/own_checks.sh`` on the final database, with sign-off's extracted
parasitics. The clock check first read the parasitics that the database's
global-route guides give (insertion 2.613 ns, skew 1.073 ns); it now reads
sign-off's slow-corner SPEF, like the ECO scope::

    reset_xcheck: pass (0.42 s)
    scan_shift: pass (25.17 s)
    floorplan: pass (10.11 s)
      pending utilization: the core is larger than the target needs
    clock: pending (26.46 s)
      clk: 4621 sinks, insertion 3.549 ns at u_plane_accum/write_x_low[10]$_DFF_P_/CLK, earliest 2.810 ns at u_ram_rdisp/u_sram/clk0, skew 0.739 ns, clock transition 0.897 ns at clock_delay_67/A
      miss: clk insertion 3.549 ns over 3.0 ns
      miss: clk skew 0.739 ns over 0.70 ns
      miss: clk transition 0.897 ns over 0.75 ns
      ring_clk: 74 sinks, insertion 1.218 ns at u_ring_node/access_write_data[12]$_DFFE_PP_/CLK, earliest 1.199 ns at u_ring_node/ring_out_data[7]$_DFF_PN0_/CLK, skew 0.019 ns, clock transition 0.190 ns at clkbuf_3_2__f_ring_clk/A
    eco_scope: pass (43.85 s)
      eco_scope: 275 nets over 0.75 ns, 18 hold endpoints under 60 ps, 35697 instances, share 0.82%, within the limit of 4%, under the base flow's 3%
    sram_power: pass (1.24 s)
      sram_power: 10 of 10 SRAMs in the list, lowest total 3.142 mW at u_ram_above_disp/u_sram, every total at least 3 mW
    OWN CHECKS PASS

Utilization by the plan's definition is 20.4% routed. The clock tree was
balanced to 3.107 ns on placement parasitics (2.993 ns in the first routed
pass) and ends at 3.549 ns: its runs across the macro rows lengthen in
routing, and the transition miss sits on a delay cell's input at the end of
such a run.

Fixes for the next run
----------------------

- Repair setup, hold and slew once more after the antenna round on the
  routed wires, or repair antennas on the routed wires with jumpers and
  diodes placed beside the pins only, so that the round moves no timing.
- Find why repair leaves ``seg_wr_data[159]``; give the SRAM input nets a
  buffer beside the pin, which also shortens the wire that the pin's small
  gate area must carry.
- Balance the clock tree on global-route parasitics, with repeaters on the
  runs that cross a macro row, and a target under 3.0 ns with the routing's
  growth allowed for.
