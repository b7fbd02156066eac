Close stage trials
==================

The third routed pass signed off with setup at -0.085 ns on two endpoints,
two nets over the slew limit and 19 antenna nets, all from after the last
repair that the flow made on its own estimates. The trials below ran the
new close stage and a clock balance on the routed wires, each on a copy of
that pass's ``route.odb`` on four threads, while the fourth routed pass ran
beside them.

Extraction in the flow
----------------------

``flow/extract.tcl`` extracts a routed database with the kit's OpenRCX
rules for one RC corner and the cut resistances of the kit's nominal
technology LEF. On the third pass's route, the maximum-RC extraction timed
exactly as sign-off had::

    eco: drv, build/flow/route.odb timed on its extraction
    timing: setup ss_100C_1v60 wns -0.085 tns -0.16, hold ff_n40C_1v95 wns 0.047 tns 0.00 ns
    transition: ss_100C_1v60 worst 3.284 ns at sram_input_329/A, 2 nets over 1.50 ns

Each extraction took 25 s. The first try stopped on ``[WARNING STA-1652]
... pin clock_tap_26:55 not found``: the route database still had the
clock nets named after their driving buffers, which the final stage
renames. The renaming moved to ``flow/net_names.tcl``, which the
extraction, the ECO script and the final stage all use.

Last repairs
------------

The ECO script at the base's limits resized three cells: the two
``nand2_1`` drivers of ``seg_wr_data[159]`` and ``sweep0_wr_data[31]`` to
``nand2_8`` and one cell on the ready path::

    upsize: _1726_ sky130_fd_sc_hd__nand2_1 to sky130_fd_sc_hd__nand2_8
    upsize: _1689_ sky130_fd_sc_hd__nand2_1 to sky130_fd_sc_hd__nand2_8
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    timing: setup ss_100C_1v60 wns 0.189 tns 0.00, hold ff_n40C_1v95 wns 0.047 tns 0.00 ns
    eco: 0 cells added, 3 resized, 0 moved, 0 removed, 10 nets changed

The repair after legalisation, which the script had from the stepping
trials, stopped the first try: ``[ERROR RSZ-0074] Failed to build tree
from global routes`` on a moved cell's net, whose guides stay stale until
the incremental route ends. That second round had changed nothing in the
stepping's second trial, and it was removed.

The detailed route of the 10 changed nets went from 154 violations to 0 in
four iterations. One antenna round on the routed wires inserted 348 diodes
and took the antenna nets from 19 to 1, and its detailed route went from
3,573 violations to 0 in seven iterations. The stage took 30 minutes. A new
extraction of its database gave::

    timing: setup ss_100C_1v60 wns 0.174 tns 0.00, hold ff_n40C_1v95 wns 0.046 tns 0.00 ns

with no slew or capacitance violator, and ``s_axis_tready`` as the worst
endpoint at +0.17 ns. The close stage now allows two antenna rounds.

Clock balance on the routed wires
---------------------------------

The same extraction showed where the clock insertion goes. The latest
register, at 3.494 ns, had 0.753 ns of it in the delay cells of the two
balances (placement and global route); without any delay cell the latest
register took 2.906 ns. A clock step ahead of the close stage took out all
350 delay cells and added delay cells only where a branch, timed without
the delay cells, ended early by more than 0.25 ns::

    eco: clk latest arrival 3.497 ns with its delay cells, 2.905 ns without
    eco: 350 clock delay cells removed, 20 added against 2.905 ns

Its route was clean after five iterations (13.6 minutes in all), but the
clock check on its extraction was worse on every figure::

    clk: 4830 sinks, insertion 3.719 ns at u_ram_seg3/rd_data[0]$_DFFE_PP_/CLK, earliest 2.106 ns at u_ram_above_int/u_sram/clk1, skew 1.613 ns, clock transition 1.363 ns at clock_band_13/A

The far end of the trunk from the port to the south band
(``clock_trunk_band_0_net``, about 1,800 um), rerouted with the changed
nets, reached 1.363 ns of transition, and the arrivals timed without the
delay cells did not hold once they were out; why only 20 branches were
found early was not worked out. Two smaller faults were met on the way: odb
edits in the repair session stopped ``repair_design`` with ``[ERROR
EST-0104] inconsistent parasitics state``, and the resizer's
``remove_buffers`` stopped with ``[ERROR GRT-0703]`` under the incremental
route. The clock step was not kept, and the clock insertion stays open.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, ss_100C_1v60)
     - Third routed pass
     - Close stage
     - Clock step
   * - setup WNS
     - -0.085 ns
     - +0.174 ns
     - not timed
   * - hold WNS at ff_n40C_1v95
     - +0.047 ns
     - +0.046 ns
     - not timed
   * - nets over 1.5 ns
     - 2
     - 0
     - not timed
   * - antenna nets
     - 19
     - 1
     - 21
   * - clk insertion, skew, transition
     - 3.497, 0.505, 0.862 ns
     - unchanged tree
     - 3.719, 1.613, 1.363 ns
