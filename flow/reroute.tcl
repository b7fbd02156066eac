# Routing of changed nets on a routed block, shared by the clock trim, the
# base's close stage and the stepping's ECO. Each stage sets reroute_build,
# the folder of its reports and intermediate databases.

# detailed route
# New cells sit in sites that fill held under the routed wires, so the
# router also moves some neighbouring wires. In the stepping's second trial
# it kept 2 violations from its 45th to its 60th iteration, 47 minutes in,
# so it stops at 30; the nets still in violation then lose their wires and
# are routed again from their guides.
proc route_changes {name} {
    global reroute_build
    set report $reroute_build/${name}_drc.rpt
    detailed_route -output_drc $report -droute_end_iter 30 -verbose 1
    for {set retry 1} {$retry <= 2} {incr retry} {
        set nets [dict create]
        set violations 0
        set channel [open $report]
        foreach line [split [read $channel] "\n"] {
            if {[string match "violation type:*" $line]} {
                incr violations
            }
            if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
                foreach source $sources {
                    if {[regexp {^net:(.+)$} $source -> net_name]} {
                        dict set nets $net_name 1
                    }
                }
            }
        }
        close $channel
        puts "eco: $name route, $violations violations on [dict size $nets] nets"
        if {$violations == 0} {
            return
        }
        # a short with a supply or a macro names the signal net too, and
        # only signal nets are routed again
        set signal_nets {}
        foreach net_name [dict keys $nets] {
            set net [[ord::get_db_block] findNet $net_name]
            if {$net eq "NULL"} {
                error "eco: no net $net_name from $report"
            }
            if {![$net isSpecial]} {
                lappend signal_nets $net
            }
        }
        if {[llength $signal_nets] == 0} {
            error "eco: $violations violations in $report name no signal net"
        }
        foreach net $signal_nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        detailed_route -output_drc $report -droute_end_iter 30 -verbose 1
    }
    puts "eco: $name route ends with violations, see $report"
}


# extraction of the block as it stands, with sign-off's rules at each
# corner, in a session of its own (extraction drops the router's patches
# from the database in memory), read back for both corners
proc extract_routed {name} {
    global reroute_build thread_count
    rename_nets_apart_from_instances
    write_db $reroute_build/$name.odb
    # the resizer's state is reset as at the start (EST-0104 otherwise)
    estimate_parasitics -placement
    foreach {corner spef_name rules} [list slow ss_100C_1v60 $::env(FLOW_RCX_MAX) fast ff_n40C_1v95 $::env(FLOW_RCX_MIN)] {
        set spef $reroute_build/${name}_$spef_name.spef
        if {[catch {exec env EXTRACT_DB=$reroute_build/$name.odb EXTRACT_RULES=$rules EXTRACT_SPEF=$spef \
                openroad -no_init -no_splash -exit -threads $thread_count flow/extract.tcl \
                > $reroute_build/log_${name}_$spef_name.txt 2>@1} message]} {
            error "reroute: extraction of $name failed: $message"
        }
        utl::teeStringBegin
        set failed [catch {read_spef -corner $corner $spef} message]
        set log [utl::teeStringEnd]
        if {$failed} {
            error "reroute: $message"
        }
        if {[regexp {\[WARNING (STA|ORD)-[0-9]+\][^\n]*} $log warning]} {
            error "reroute: $warning"
        }
    }
}

# A pin whose gcell the guides miss starts or ends at the nearest guided
# gcell. The guides of clock_band_45_net and net4551 missed their
# drivers' gcells on routed bases (eighth and seventh routed passes).
proc nearest_guided {covered x y step} {
    set cell "[expr {$x / $step}] [expr {$y / $step}]"
    if {[dict exists $covered $cell]} {
        return $cell
    }
    lassign $cell gx gy
    set nearest ""
    set nearest_distance 0
    foreach guided [dict keys $covered] {
        lassign $guided cx cy
        set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $guided
            set nearest_distance $distance
        }
    }
    return $nearest
}

# The point halfway along a net's route from its driver to its farthest
# load, found on the gcells that the net's guides cover, outside the macros.
# A point halfway between the driver and the centre of the loads fell above
# a macro, and the legalised repeater then drove 1,772 um round two macros
# (clock_trunk_band_0_net, 0.848 to 0.940 ns; run: fifth routed pass, trim
# trial A).
# Returns the point in database units and the route's length in gcells.
proc route_midpoint {net driver loads} {
    global block
    set step [lindex [[$block getGCellGrid] getGridX] 1]
    set covered [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set gx [expr {[$box xMin] / $step}]} {$gx <= ([$box xMax] - 1) / $step} {incr gx} {
            for {set gy [expr {[$box yMin] / $step}]} {$gy <= ([$box yMax] - 1) / $step} {incr gy} {
                dict set covered "$gx $gy" 1
            }
        }
    }
    if {[dict size $covered] == 0} {
        error "reroute: [$net getName] has no guides"
    }
    lassign [$driver getAvgXY] found x y
    set start [nearest_guided $covered $x $y $step]
    # breadth-first over the covered gcells
    set parent [dict create $start ""]
    set distance [dict create $start 0]
    set queue [list $start]
    while {[llength $queue] > 0} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign $cell gx gy
        foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
            set next "[expr {$gx + $dx}] [expr {$gy + $dy}]"
            if {[dict exists $covered $next] && ![dict exists $parent $next]} {
                dict set parent $next $cell
                dict set distance $next [expr {[dict get $distance $cell] + 1}]
                lappend queue $next
            }
        }
    }
    set far ""
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        set cell [nearest_guided $covered $x $y $step]
        if {![dict exists $distance $cell]} {
            error "reroute: the guides of [$net getName] do not join a load to its driver"
        }
        if {$far eq "" || [dict get $distance $cell] > [dict get $distance $far]} {
            set far $cell
        }
    }
    set path {}
    for {set cell $far} {$cell ne ""} {set cell [dict get $parent $cell]} {
        set path [linsert $path 0 $cell]
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set half [expr {[llength $path] / 2}]
    set best ""
    set best_offset 0
    for {set i 0} {$i < [llength $path]} {incr i} {
        lassign [lindex $path $i] gx gy
        set cx [expr {$gx * $step + $step / 2}]
        set cy [expr {$gy * $step + $step / 2}]
        set free 1
        foreach box $macros {
            lassign $box x0 y0 x1 y1
            if {$cx > $x0 - $step && $cx < $x1 + $step && $cy > $y0 - $step && $cy < $y1 + $step} {
                set free 0
                break
            }
        }
        if {$free && ($best eq "" || abs($i - $half) < $best_offset)} {
            set best [list $cx $cy]
            set best_offset [expr {abs($i - $half)}]
        }
    }
    if {$best eq ""} {
        error "reroute: no free gcell on the route of [$net getName]"
    }
    return [list $best [llength $path] [expr {$half + 0}]]
}
