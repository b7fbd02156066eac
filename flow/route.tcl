source flow/common.tcl
set_thread_count $thread_count

read_cell_views
read_db $build/droute.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
source flow/clock_guides.tcl

# the antenna round routes its nets globally again, the clock nets on met3
# and met4
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer

# antennas
# the global-route stage put in the diodes that its wires called for. What
# the routed wires still break gets one more round here: each round routes
# the whole block again (55 minutes in the first routed pass), so the
# stage stops after one and lists what is left.
set antenna_rounds 1
for {set round 1} {1} {incr round} {
    utl::redirectStringBegin
    set violations [check_antennas -report_file $build/route_antennas_$round.rpt]
    utl::redirectStringEnd
    puts "route: antenna check $round, $violations nets in violation"
    if {$violations == 0 || $round > $antenna_rounds} {
        break
    }
    # on routed wires the router takes one iteration at a time (GRT-0121)
    # The diodes go in beside their pins without legalisation, and this
    # session sets no padding: with the conb_1 padding of the earlier stages
    # the check failed on 7 diodes (DPL-0033), and a legalisation of them
    # left their nets open to the router (DRT-0206, third routed pass).
    repair_antennas -iterations 1 -ratio_margin 30 -allow_congestion
    check_placement
    connect_supplies
    lift_clock_guides route
    detailed_route \
        -output_drc $build/route_drc.rpt -save_guide_updates -verbose 1
}

# fill
# fill after routing, since the router would otherwise treat filler cells as
# obstructions to pin access
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
connect_supplies

# timing on global-route estimates; sign-off extracts the routed wires
estimate_parasitics -global_routing
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout
check_constraints

save_stage route
