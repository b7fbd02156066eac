# a clock buffer that takes the given pins off their net onto a net of its own
proc add_buffer {master name input_net pins location} {
    global block
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# balance
# walk the tree from the port: a load whose registers all end early by more
# than the shortest delay cell gets the longest delay cell that fits its
# lead, and otherwise the walk goes on below it, down to the leaves. The
# delays are at the slow corner, a little over those with a light load.
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 1.0
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.6
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.45
    sky130_fd_sc_hd__clkbuf_2 0.25
}
set shortest_delay [lindex $delay_cells end]

# the latest register clock arrival below a pin, kept for one round
proc latest_arrival {pin} {
    global latest
    set name [get_full_name $pin]
    if {[info exists latest($name)]} {
        return $latest($name)
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {__(clkbuf|clkdlybuf4s|sdlclkp)[0-9]*_} [get_property $cell ref_name]]
        && [get_property $pin lib_pin_name] in {A CLK}} {
        set arrival 0.0
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
                set arrival [expr {max($arrival, [latest_arrival $load])}]
            }
        }
    } else {
        set arrival [get_property $pin arrival_max_rise]
    }
    set latest($name) $arrival
    return $arrival
}

proc early_loads {net target} {
    global shortest_delay
    set early {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set lead [expr {$target - [latest_arrival $pin]}]
        set cell [get_cells -of_objects $pin]
        if {$lead >= $shortest_delay} {
            lappend early [list $pin $lead]
        } elseif {[regexp {^clock_(trunk|band|feed|tap|delay|rebalance)_} [get_name $cell]]
            || [string match *__sdlclkp_* [get_property $cell ref_name]]} {
            set output [get_pins -of_objects $cell -filter "direction==output"]
            lappend early {*}[early_loads [get_nets -of_objects $output] $target]
        }
    }
    return $early
}

# delay cells named prefix0, prefix1 and so on, in up to the given rounds,
# with the parasitics estimated again by the given command after each. A
# branch may end early by up to the allowance.
proc balance_clock_tree {prefix estimate rounds {allowance 0.0}} {
    global delay_cells latest
    set port_net [get_nets clk]
    set latest_branch [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $port_net] {latest_arrival $pin}]]
    set target [expr {$latest_branch - $allowance}]
    set delay_count 0
    for {set round 0} {$round < $rounds} {incr round} {
        array unset latest
        set early [early_loads $port_net $target]
        foreach item $early {
            lassign $item pin lead
            set pin [sta::sta_to_db_pin $pin]
            foreach {master delay} $delay_cells {
                if {$delay <= $lead} {
                    add_buffer [[ord::get_db] findMaster $master] $prefix$delay_count [$pin getNet] \
                        [list $pin] [[$pin getInst] getLocation]
                    incr delay_count
                    break
                }
            }
        }
        puts [format "balance: round %d, %d branches end early against %.3f ns" $round [llength $early] $target]
        if {[llength $early] == 0} {
            break
        }
        uplevel #0 $estimate
    }
    array unset latest
    set early [early_loads $port_net $target]
    if {[llength $early] > 0} {
        puts "balance: [llength $early] branches still end early"
    }
    set ::balance_delay_count $delay_count
    return $target
}
