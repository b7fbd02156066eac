source flow/common.tcl
set_thread_count $thread_count

read_cell_views
read_db $build/$groute_input.odb
set ::clock_tree_built [expr {$groute_input eq "cts"}]
read_constraints
set block [ord::get_db_block]
set initial_cells [llength [$block getInsts]]

# clock nets
# the tree's non-default rules on 52 root nets made each round of rerouting
# ten times slower, so the clock is routed at the default width and spacing
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# layer adjustments
# met1 and met2 carry the cells' pins and the local wiring, so they keep the
# most room for pin access in detailed routing
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

if {[info exists ::env(FLOW_GROUTE_SEED)] && $::env(FLOW_GROUTE_SEED) ne ""} {
    set_global_routing_random -seed $::env(FLOW_GROUTE_SEED)
}

# the overflow left after 15 rounds of rerouting did not fall further
set groute_iterations 15
global_route -congestion_iterations $groute_iterations -congestion_report_file $build/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_timing_summary
report_checks -path_delay max -corner slow -format end -group_path_count 5

if {$groute_input eq "cts"} {
    # repair on global-route parasitics
    # placement parasitics miss the detours around the macro rows
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    repair_design -slew_margin $slew_margin
    puts "groute: [upsize_slew_violators] drivers upsized past repair_design"
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    # only the nets that legalisation moved are routed again
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt -allow_congestion
    estimate_parasitics -global_routing
    puts "groute: [expr {[llength [$block getInsts]] - $initial_cells}] cells from repair"
    report_timing_summary

    # clock balance on global-route parasitics
    # the tree is balanced on placement parasitics, and its runs around the
    # macro rows ended up to 0.44 ns later once routed (run: second routed
    # pass), so early branches get their delay cells again on these wires.
    # Each round's cells are legalised and routed before the next estimate.
    # The balance comes after the repair, since repair_design stops with
    # EST-0104 (inconsistent parasitics state) once the session has routed
    # incrementally, even after a full reroute. The route stage repairs
    # again with the delay cells in place.
    source flow/clock_balance.tcl
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    proc route_new_cells {} {
        detailed_placement
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        global_route -start_incremental
    }
    global_route -start_incremental
    # With the split tree or its gate copies (FLOW_TREE, flow/cts.tcl) the
    # target is at most
    # the trim stage's insertion target of 2.85 ns: these parasitics read
    # a clock net on the met1 and met2 guides that the router gave it in
    # its overflow rounds, which the detailed-route stage lifts to met3 and
    # met4. On the first build of the split tree, clock_band_24 had 886 um
    # of met1 and 1,431 um of met2 guides against 925 um on met3 and met4,
    # its taps read 0.803 ns of transition against 0.514 ns at its driver,
    # and its branch set a balance target of 3.273 ns, against 2.988 ns on
    # the control build.
    set tree [expr {[info exists ::env(FLOW_TREE)] ? $::env(FLOW_TREE) : "1.0"}]
    set allowance 0.0
    if {$tree in {split copies}} {
        array unset latest
        set port_latest [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets clk]] {latest_arrival $pin}]]
        array unset latest
        set allowance [expr {max(0.0, $port_latest - 2.85)}]
        puts [format "groute: latest branch %.3f ns, balance target at most 2.85 ns" $port_latest]
    }
    balance_clock_tree clock_rebalance_ route_new_cells 4 $allowance
    detailed_placement
    global_route -end_incremental -allow_congestion
    puts "groute: $::balance_delay_count delay cells from the clock balance"
    estimate_parasitics -global_routing
    report_timing_summary

    # antennas
    # repaired here, where a repair costs an incremental global route; on the
    # routed wires each round cost a full detailed route of 55 minutes (run:
    # first routed pass). Layer jumpers come first, since they add no load,
    # and diodes only where a jumper cannot serve. -allow_congestion keeps the
    # stage going should the reroute leave overflow. GRT-0012 and GRT-0015 in
    # the log give the violations and diodes of each iteration.
    repair_antennas -jumper_only -iterations 3 -ratio_margin 30 -allow_congestion
    repair_antennas -diode_only -iterations 3 -ratio_margin 30 -allow_congestion

    # the diodes load the SRAM input nets, and slew is repaired on them in
    # the route stage: in this session, after the antenna repair, repair on
    # global-route parasitics stopped with EST-0104 (inconsistent parasitics
    # state), even after a full reroute, and an incremental update crashed
    # in detailed placement (signal 11 in GlobalRouter::addDirtyNet)
    estimate_parasitics -global_routing
    report_timing_summary

    check_placement
    connect_supplies
}

report_check_types -max_slew -max_capacitance -max_fanout
check_constraints

save_stage groute
