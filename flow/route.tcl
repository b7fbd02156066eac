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

# detailed routing of the changed nets
# On routed wires the router can stop with DRT-1231, a pin without access
# point, on a net that the change did not touch: on the first build of the
# split tree it stopped so at u_regs/height[6]$_DFFE_PN1P_/SCE, with no new
# cell within 3 um of that register. The wires of that pin's net are then
# taken out too, and the router runs again, up to three times.
proc route_with_access_retry {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {$attempt > 3 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $log -> inst_name pin_name]} {
            error "route: $message"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
            error "route: DRT-1231 at $inst_name/$pin_name, which the database does not hold"
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "route: DRT-1231 at $inst_name/$pin_name, wires of [$net getName] taken out, routing again"
    }
}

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
    route_with_access_retry -output_drc $build/route_drc.rpt -save_guide_updates -verbose 1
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
