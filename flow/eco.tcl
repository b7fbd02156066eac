source flow/common.tcl
source flow/net_names.tcl
set_thread_count $thread_count

# revisions
# the base's last repairs run on its own routed database, and the
# stepping's on the base's final database with its stricter limits
set revision $::env(ECO_REVISION)
switch $revision {
    drv {
        set eco_input $build/route.odb
        set eco_build $build/close
        set eco_output $build/close.odb
        set stepping base
        set max_transition 1.5
    }
    drv_eco {
        set eco_input $build/6_final.odb
        set eco_build build/eco
        set eco_output build/eco/route.odb
        set stepping extended
        set max_transition 0.75
    }
    default {
        error "eco: unknown revision $revision"
    }
}
file mkdir $eco_build

proc report_transitions {{listed 0}} {
    global max_transition
    set slow [sta::find_scene slow]
    set over [dict create]
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical *] {
        set net [$pin net]
        if {$net eq "NULL"} {
            continue
        }
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge [list $slow] max 0 4]
                if {![string is double -strict $slew]} {
                    error "eco: no slew at [get_full_name $pin]"
                }
                if {$slew > $max_transition} {
                    set name [get_full_name $net]
                    if {![dict exists $over $name] || $slew > [dict get $over $name]} {
                        dict set over $name $slew
                    }
                }
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
            }
        }
    }
    puts [format "transition: ss_100C_1v60 worst %.3f ns at %s, %d nets over %.2f ns" \
        $worst $worst_pin [dict size $over] $max_transition]
    foreach {name slew} [lrange [lsort -stride 2 -index 1 -real -decreasing $over] 0 [expr {2 * $listed - 1}]] {
        puts "transition: $name $slew ns"
    }
    return [dict keys $over]
}

proc report_hold {} {
    puts [format "hold: ss_100C_1v60 wns %.3f ns, ff_n40C_1v95 wns %.3f ns tns %.3f ns" \
        [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] \
        [sta::total_negative_slack -corner fast -min]]
}

# base cells that the repairs left alone are locked, so only new and resized
# cells are legalised, into the free sites beside their nets
proc place_changed_cells {} {
    global block base_cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_cells $name] || [$inst isFixed]} {
            continue
        }
        lassign [dict get $base_cells $name] master location orient
        if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# diodes at the pins
# repair_antennas passes over a net that already carries a diode
# (GRT-0243), and such nets kept the close stage's last violations, so each
# pin that the check still lists gets a diode in the nearest free site, and
# its net is routed again. Held nets keep their cells and wires.
proc insert_pin_diodes {report held_nets} {
    set block [ord::get_db_block]
    set pins [dict create]
    set net_name ""
    set pin_name ""
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
            continue
        }
        if {[string match "*(VIOLATED)*" $line]} {
            if {$net_name eq "" || $pin_name eq ""} {
                error "eco: a violation without its net and pin in $report"
            }
            dict set pins $pin_name 1
        }
    }
    close $channel

    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set diodes {}
    set nets [dict create]
    set index 0
    foreach pin_name [dict keys $pins] {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ ""} $pin_name]]
        }
        if {$iterm eq "NULL"} {
            error "eco: no pin $pin_name from $report"
        }
        set net [$iterm getNet]
        if {[dict exists $held_nets $net]} {
            puts "eco: [$net getName] is held, no diode at $pin_name"
            continue
        }
        set gate [$iterm getInst]
        while {[$block findInst antenna_pin_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master antenna_pin_$index]
        [$diode findITerm DIODE] connect $net
        $diode setLocation {*}[$gate getLocation]
        $diode setPlacementStatus PLACED
        lappend diodes $diode
        dict set nets $net 1
        puts "eco: diode at $pin_name on [$net getName]"
    }
    if {[llength $diodes] == 0} {
        return 0
    }

    # only the new diodes are legalised
    set statuses {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && [lsearch -exact $diodes $inst] < 0} {
            lappend statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    foreach net [dict keys $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [llength $diodes]
}

# routed database
read_cell_views
read_db $eco_input
set block [ord::get_db_block]
# as in the extraction
puts "eco: [rename_nets_apart_from_instances] nets renamed apart from their driving instances"

# incremental global route
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
# The stepping's changed nets are routed on a block whose wires are all in
# place, where the base's adjustments left the macro gaps looking full, and
# the first ECO sent them round other gaps (net4160 from 0.27 to 0.70 pF of
# wire, 985 pins over 0.75 ns). The stepping routes with the full capacity.
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer [expr {$revision eq "drv_eco" ? 0.0 : $adjustment}]
}
remove_fillers
global_route -start_incremental -allow_congestion

# parasitics
# the input's own extraction, with sign-off's rules at each corner, times
# every net that the repairs leave alone. The resizer estimates each net
# that it changes from placement; an estimate from global routes fails on
# the routed guides (RSZ-0074).
source $platform/setRC.tcl
estimate_parasitics -placement
foreach corner {slow fast} name {ss_100C_1v60 ff_n40C_1v95} {
    utl::teeStringBegin
    set failed [catch {read_spef -corner $corner $eco_build/$name.spef} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "eco: $message"
    }
    if {[regexp {\[WARNING (STA|ORD)-[0-9]+\][^\n]*} $log warning]} {
        error "eco: $warning"
    }
}

# the port budgets count from the layout's mean clock arrival, so the
# constraints follow the parasitics
set ::clock_tree_built 1
set ::drv_stepping $stepping
read_constraints
puts "eco: $revision, $eco_input timed on its extraction"
report_timing_summary
report_hold
report_transitions

# base cells
set base_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# frozen cells and nets
# the nets of the clock trees and the ports keep their wires, and the cells
# on them their size and place. A load that is held stops the resizer
# (RSZ-3006) where it splits a data net, so registers, clock gates and SRAMs
# are held by keeping their masters out of use instead.
set frozen_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && ([$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0)} {
        dict set frozen_nets $net 1
    }
}
set frozen_insts [dict create]
foreach inst [$block getInsts] {
    set data_pins 0
    set frozen_pins 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[dict exists $frozen_nets $net]} {
            incr frozen_pins
        } elseif {[$iterm isInputSignal]} {
            incr data_pins
        }
    }
    if {$frozen_pins > 0 && $data_pins == 0} {
        dict set frozen_insts $inst 1
    }
}
foreach net [dict keys $frozen_nets] {
    $net setDoNotTouch 1
}
foreach inst [dict keys $frozen_insts] {
    $inst setDoNotTouch 1
}
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__*df* */sky130_fd_sc_hd__dl[xr]* */sky130_fd_sc_hd__*dlclkp*}]
puts "eco: [dict size $frozen_nets] nets and [dict size $frozen_insts] cells held"

# transitions
# a margin of 10% covers the difference between the estimate of a new wire
# and its extraction
repair_design -slew_margin 10
report_transitions 30

# long wires
# the resizer leaves some extracted wires over the limit where its own
# estimate of the same wire is under it, so their drivers take the strongest
# cell of their kind. Drivers on held nets keep their size. A stronger
# driver loads its own input net more, which left an o21ai_0 at 1.24 ns
# before a nand2_8 (stepping ECO on the close stage trial's base), so the
# drivers of those nets get the same in a second round.
set driver_holds {}
foreach net [dict keys $frozen_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend driver_holds $inst
        }
    }
}
foreach round {1 2} {
    puts "eco: [upsize_slew_violators] drivers of long wires upsized"
    repair_design -slew_margin 10
    report_transitions 30
}
foreach inst $driver_holds {
    $inst setDoNotTouch 0
}

# repeaters
# a wire still over the limit once its driver is the strongest of its kind
# is longer on the routed block than in the resizer's estimate, so it gets a
# buf_8 halfway between its driver and the centre of its loads
set repeaters 0
foreach name [report_transitions] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    if {[dict exists $frozen_nets $net]} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        set load_x [expr {$load_x + $x / double([llength $loads])}]
        set load_y [expr {$load_y + $y / double([llength $loads])}]
    }
    set units [$block getDbUnitsPerMicron]
    set location [list [expr {($driver_x + $load_x) / 2.0 / $units}] [expr {($driver_y + $load_y) / 2.0 / $units}]]
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_8 -location $location \
        -buffer_name repeater_$repeaters -net_name repeater_${repeaters}_net
    incr repeaters
}
puts "eco: $repeaters repeaters on long wires"
repair_design -slew_margin 10
report_transitions 30

# setup
repair_timing -setup -setup_margin 0.02 -skip_buffer_removal -skip_gate_cloning
report_timing_summary

# hold
# delay cells go in front of the endpoints' data pins, and the margin keeps
# the hold at the ends away from the new wires' extraction
repair_timing -hold -hold_margin 0.02 -skip_buffer_removal
report_timing_summary
report_hold
report_transitions 30

# placement
# No repair follows the legalisation. A second round once served no net
# (stepping ECO, second trial), and on a routed base it stopped on a moved
# cell, whose guides are stale until the incremental route ends (RSZ-0074).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
place_changed_cells

foreach net [dict keys $frozen_nets] {
    $net setDoNotTouch 0
}
foreach inst [dict keys $frozen_insts] {
    $inst setDoNotTouch 0
}

# the base's antenna round put its diodes in unlegalised, some beside a
# conb_1, and its DRC passed so; the padding served only to place the new
# cells, so the check runs without it
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement
connect_supplies

# changed cells
set changed_nets [dict create]
set added 0
set resized 0
set moved 0
set removed 0
set kept [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set kept $name 1
    set changed 1
    if {![dict exists $base_cells $name]} {
        incr added
    } else {
        lassign [dict get $base_cells $name] master location orient
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
        } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            incr moved
        } else {
            set changed 0
        }
    }
    if {$changed} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets $net 1
            }
        }
    }
}
foreach name [dict keys $base_cells] {
    if {![dict exists $kept $name]} {
        incr removed
    }
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, [dict size $changed_nets] nets changed"
foreach net [dict keys $changed_nets] {
    if {[dict exists $frozen_nets $net]} {
        error "eco: held net [$net getName] was changed"
    }
}

# hold-fix cells
# the resizer names its hold buffers hold*, in the base flow and here
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match *__decap_* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "eco: hold-fix cells %.1f um2 of %.1f um2 of standard cells, %.2f%%" \
    $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

# global route of the changed nets
foreach net [dict keys $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
set unrouted 0
foreach net [dict keys $changed_nets] {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "eco: $unrouted changed nets have no global route"
}

# detailed route
# New cells sit in sites that fill held under the routed wires, so the
# router also moves some neighbouring wires. In the stepping's second trial
# it kept 2 violations from its 45th to its 60th iteration, 47 minutes in,
# so it stops at 30; the nets still in violation then lose their wires and
# are routed again from their guides.
proc route_changes {name} {
    global eco_build
    set report $eco_build/${name}_drc.rpt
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

route_changes route
# kept for a look at the route while the antenna round runs
write_db $eco_build/route_first.odb

# antennas
# every net in violation is repaired, the input's own too, since sign-off
# checks the whole layout. Up to two rounds on the routed wires: on the
# third routed pass one round took 19 nets to 1.
set antenna_rounds 2
for {set round 1} {1} {incr round} {
    utl::redirectStringBegin
    set violations [check_antennas -report_file $eco_build/antennas_$round.rpt]
    utl::redirectStringEnd
    puts "eco: antenna check $round, $violations nets in violation"
    if {$violations == 0 || $round > $antenna_rounds} {
        break
    }
    # on routed wires the router takes one iteration at a time (GRT-0121)
    repair_antennas -iterations 1 -ratio_margin 30 -allow_congestion
    check_placement
    connect_supplies
    route_changes antenna_$round
}

# each pass can leave a neighbour of a net that it routed again in
# violation (net3380 after net4204, fourth routed pass), so up to three
# passes run. The stepping adds no diode to a held net.
set held_nets [expr {$revision eq "drv_eco" ? $frozen_nets : [dict create]}]
set report $eco_build/antennas_$round.rpt
for {set pass 1} {$violations > 0 && $pass <= 3} {incr pass} {
    global_route -start_incremental -allow_congestion
    set diodes [insert_pin_diodes $report $held_nets]
    check_placement
    connect_supplies
    global_route -end_incremental -allow_congestion
    if {$diodes == 0} {
        break
    }
    route_changes antenna_pins_$pass
    set report $eco_build/antennas_pins_$pass.rpt
    utl::redirectStringBegin
    set violations [check_antennas -report_file $report]
    utl::redirectStringEnd
    puts "eco: pass $pass, $diodes diodes at pins, $violations nets in violation"
}

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
connect_supplies

write_db $eco_output
