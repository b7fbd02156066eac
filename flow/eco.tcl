source flow/common.tcl
source flow/net_names.tcl
source flow/reroute.tcl
set_thread_count $thread_count

# revisions
# the base's last repairs run on its own routed database, and the
# stepping's on the base's final database with its stricter limits
set revision $::env(ECO_REVISION)
switch $revision {
    drv {
        set eco_input $build/trim.odb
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
set reroute_build $eco_build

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

# corridor guides
# The stepping's changed nets are routed in the corridors of the base's
# routes. The incremental global route of those nets, on a block whose wires
# are all in place, sent some round other macro gaps and the north band
# (net3975 from 699 to 2,446 um of wire, u_plane_accum/net3767 from 1,115
# to 3,513 um, 68 nets over 0.75 ns; stepping ECO, fourth routed pass),
# where the resizer, which timed them on their placement estimate, could not
# see it. A net to be routed takes the base guides of the base net that held
# most of its pins, and each pin outside them gets a patch: its gcell on
# every routing layer, joined to the nearest guide by one met2 and one met3
# run. A net with no pin of the base keeps the global router's guides, and
# so does a net whose patch would run across a macro: on the eighth pass's
# base, a repeater of the first check beside u_ram_seg0 had its patch run
# through that SRAM, and the router left 56 shorts with the macro on
# net4551.
proc record_guides {} {
    global block guide_record pin_record
    set guide_record [dict create]
    set pin_record [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
        }
        dict set guide_record $name $guides
        foreach iterm [$net getITerms] {
            dict set pin_record [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name
        }
    }
}

proc gcell_box {x y} {
    global gcell_step
    set x0 [expr {$x / $gcell_step * $gcell_step}]
    set y0 [expr {$y / $gcell_step * $gcell_step}]
    return [list $x0 $y0 [expr {$x0 + $gcell_step}] [expr {$y0 + $gcell_step}]]
}

proc add_guide {net layer_name box connected} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set rect [odb::Rect]
    $rect init {*}$box
    set guide [odb::dbGuide_create $net $layer $layer $rect 0]
    if {$connected} {
        $guide setIsConnectedToTerm 1
    }
}

# a run crosses a macro when it reaches more than a gcell into it, so that
# the gcells of pins on a macro's edge do not count
proc crosses_macro {box} {
    global block gcell_step
    lassign $box x0 y0 x1 y1
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro [$inst getBBox]
            if {$x0 < [$macro xMax] - $gcell_step && $x1 > [$macro xMin] + $gcell_step
                    && $y0 < [$macro yMax] - $gcell_step && $y1 > [$macro yMin] + $gcell_step} {
                return 1
            }
        }
    }
    return 0
}

proc corridor_guides {} {
    global block guide_record pin_record
    set taken 0
    set kept 0
    set patches 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        # the base net that held most of its pins
        set counts [dict create]
        foreach iterm [$net getITerms] {
            set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $pin_record $key]} {
                dict incr counts [dict get $pin_record $key]
            }
        }
        set origin ""
        set most 0
        foreach {name count} $counts {
            if {$count > $most && [llength [dict get $guide_record $name]] > 0} {
                set origin $name
                set most $count
            }
        }
        if {$origin eq ""} {
            incr kept
            continue
        }
        set guides [dict get $guide_record $origin]
        set boxes {}
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 connected
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
        set patch_guides {}
        set across 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "eco: no position for a pin of [$net getName]"
            }
            set covered 0
            foreach guide $guides {
                lassign $guide layer via_layer x0 y0 x1 y1
                if {$layer in {li1 met1} && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set covered 1
                    break
                }
            }
            if {$covered} {
                continue
            }
            # the nearest point of the corridor
            set best ""
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                set tx [expr {min(max($x, $x0), $x1 - 1)}]
                set ty [expr {min(max($y, $y0), $y1 - 1)}]
                set distance [expr {abs($tx - $x) + abs($ty - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $tx $ty]
                }
            }
            lassign $best distance tx ty
            set pin_box [gcell_box $x $y]
            set end_box [gcell_box $tx $ty]
            lappend patch_guides [list li1 $pin_box 1]
            foreach layer {met1 met2 met3 met4} {
                lappend patch_guides [list $layer $pin_box 0] [list $layer $end_box 0]
            }
            lassign $pin_box px0 py0 px1 py1
            lassign $end_box ex0 ey0 ex1 ey1
            set vertical [list $px0 [expr {min($py0, $ey0)}] $px1 [expr {max($py1, $ey1)}]]
            set horizontal [list [expr {min($px0, $ex0)}] $ey0 [expr {max($px1, $ex1)}] $ey1]
            lappend patch_guides [list met2 $vertical 0] [list met3 $horizontal 0]
            if {[crosses_macro $vertical] || [crosses_macro $horizontal]} {
                set across 1
            }
        }
        if {$across} {
            puts "eco: [$net getName] keeps its global-route guides, since a patch would cross a macro"
            incr kept
            continue
        }
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 connected
            add_guide $net $layer [list $x0 $y0 $x1 $y1] $connected
        }
        foreach patch $patch_guides {
            add_guide $net {*}$patch
        }
        incr patches [expr {[llength $patch_guides] / 11}]
        incr taken
    }
    puts "eco: corridor guides on $taken nets, $patches pin patches, global-route guides kept on $kept nets"
}

# routed database
read_cell_views
read_db $eco_input
set block [ord::get_db_block]
# as in the extraction
puts "eco: [rename_nets_apart_from_instances] nets renamed apart from their driving instances"
set corridors [expr {$revision eq "drv_eco"}]
if {$corridors} {
    record_guides
    set gcell_step [lindex [[$block getGCellGrid] getGridX] 1]
    puts "eco: base guides of [dict size $guide_record] nets, gcells of $gcell_step"
}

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
set refused {}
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
    # insert_buffer refused two nets of one driver and one load on the
    # seventh routed pass's base (RSZ-3003 on net4310, behind a port buffer,
    # and net4816, between two wire buffers), which stopped the stepping;
    # such a net is listed and left to the repair that follows
    if {[catch {insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_8 -location $location \
            -buffer_name repeater_$repeaters -net_name repeater_${repeaters}_net} message]} {
        puts "eco: no repeater on [$net getName]: $message"
        lappend refused [$net getName]
        continue
    }
    incr repeaters
}
puts "eco: $repeaters repeaters on long wires, [llength $refused] nets refused"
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
if {$corridors} {
    corridor_guides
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
    if {$corridors} {
        corridor_guides
    }
    route_changes antenna_$round
}

# each pass can leave a neighbour of a net that it routed again in
# violation (net3380 after net4204, fourth routed pass), so up to three
# passes run. The stepping adds no diode to a held net.
set held_nets [expr {$revision eq "drv_eco" ? $frozen_nets : [dict create]}]
proc pin_diode_passes {name report violations} {
    global eco_build held_nets corridors
    for {set pass 1} {$violations > 0 && $pass <= 3} {incr pass} {
        global_route -start_incremental -allow_congestion
        set diodes [insert_pin_diodes $report $held_nets]
        check_placement
        connect_supplies
        global_route -end_incremental -allow_congestion
        if {$diodes == 0} {
            break
        }
        if {$corridors} {
            corridor_guides
        }
        route_changes ${name}_$pass
        set report $eco_build/${name}_$pass.rpt
        utl::redirectStringBegin
        set violations [check_antennas -report_file $report]
        utl::redirectStringEnd
        puts "eco: pass $pass, $diodes diodes at pins, $violations nets in violation"
    }
    return $violations
}
set violations [pin_diode_passes antennas_pins $eco_build/antennas_$round.rpt $violations]

# transitions on the routed wires
# The resizer times each net that it changes on its placement estimate,
# which misses the runs through the macro gaps: on the nets that cross a
# macro row the routed wire is about twice the pins' span. The changes also
# move the slews of unchanged neighbours, through their input slews and
# coupling (_0403_ from 0.645 to 0.858 ns, net4133 from 0.732 to 0.859 ns;
# stepping ECO, fourth routed pass). So the stepping extracts its routed
# block with sign-off's rules, and the driver of each net over 0.70 ns takes
# the strongest cell of its kind, with hold repaired after it; the changed
# nets are routed again in their corridors. Each round's changes load the
# nets before them, and on the stepping's trial on the fourth routed pass
# the nets over 0.70 ns went from 75 to 18 in the first round, and those
# over 0.75 ns to 5 in the second, so up to three rounds run. On the eighth
# routed pass's base the rounds went from 90 to 23 to 8 nets over 0.70 ns,
# and the third left u_plane_accum/net3771 at 1.022 ns, its second repeater
# in place, so the stepping runs a fourth.

proc upsize_drivers {names} {
    global block frozen_nets
    set upsized 0
    set left {}
    foreach name $names {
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
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            lappend left $name
            continue
        }
        # registers, clock gates and macros keep their cells
        set held [[$driver getMaster] isBlock]
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net ne "NULL" && [dict exists $frozen_nets $pin_net]} {
                set held 1
            }
        }
        set master [[$driver getMaster] getName]
        set strongest ""
        if {!$held && ![regexp {__(s?df|dl|sdl)} $master]
                && [regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> kind size]} {
            foreach candidate [get_lib_cells -quiet */${kind}_*] {
                if {[regexp "^${kind}_(\\d+)\$" [get_name $candidate] -> drive] && $drive > $size} {
                    set size $drive
                    set strongest [get_name $candidate]
                }
            }
        }
        if {$strongest eq ""} {
            lappend left $name
            continue
        }
        puts "upsize: [$driver getName] $master to $strongest for $name"
        replace_cell [get_cells [$driver getName]] $strongest
        incr upsized
    }
    return [list $upsized $left]
}

# The base runs the same checks at 1.40 ns: its antenna round put diodes on
# nets after the repair, and a scan net of 1,270 um from a buf_16 to one
# register (u_ram_above_disp/net4812, 55 diodes) reached 1.515 ns at
# sign-off (eighth routed pass).
set limit_transition $max_transition
set max_transition [expr {$corridors ? 0.70 : 1.40}]
set check_rounds [expr {$corridors ? 4 : 3}]
for {set check 1} {$check <= $check_rounds} {incr check} {
    global_route -start_incremental -allow_congestion
    extract_routed check_$check
    report_hold
    set over [report_transitions 20]
    if {[llength $over] == 0} {
        global_route -end_incremental -allow_congestion
        break
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach net [dict keys $frozen_nets] {
        $net setDoNotTouch 1
    }
    foreach inst [dict keys $frozen_insts] {
        $inst setDoNotTouch 1
    }
    # hold on the extracted wires first, which also opens the resizer's
    # session for the cell swaps below (EST-0104 otherwise)
    repair_timing -hold -hold_margin 0.02 -skip_buffer_removal
    lassign [upsize_drivers $over] upsized left
    # an upsized driver loads the nets into it, and a weak cell there breaks
    # the limit at once, so those nets are taken in the same round, up to
    # three stages back. On the skew-floor run's stepping the last round
    # made _0809_ a nand2_8 behind an o21ai_0, whose net _0087_ reached
    # 1.116 ns at sign-off (run: skew-floor run).
    set checked $over
    for {set stage 1} {$stage <= 3} {incr stage} {
        set loaded {}
        foreach name [report_transitions] {
            if {$name ni $checked} {
                lappend loaded $name
            }
        }
        if {[llength $loaded] == 0} {
            break
        }
        lappend checked {*}$loaded
        lassign [upsize_drivers $loaded] loaded_upsized loaded_left
        puts "eco: check $check, stage $stage back, [llength $loaded] nets newly over, $loaded_upsized drivers upsized"
        incr upsized $loaded_upsized
        lappend left {*}$loaded_left
    }
    puts "eco: check $check, $upsized drivers upsized, [llength $left] nets left with no stronger driver: [join $left {, }]"
    # a net whose driver is held or already the strongest of its kind
    # gets a buf_16 halfway along its route to its farthest load
    set units [$block getDbUnitsPerMicron]
    foreach name $left {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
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
        if {[catch {route_midpoint $net $driver $loads} result]} {
            error "eco: check $check, $result"
        }
        lassign [lindex $result 0] x y
        set location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
        # a held driver, such as a port's buffer, refuses a repeater behind
        # it (RSZ-3003), so the repeater goes in front of the loads instead.
        # On the skew-floor run's stepping, scan_in[1]'s port buffer drove
        # a chain's first flop 640 um away and eleven antenna diodes at
        # 0.763 ns with no repeater (run: skew-floor run).
        if {[catch {insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_16 -location $location \
                -buffer_name check_${check}_repeater_$repeaters -net_name check_${check}_repeater_${repeaters}_net} message]} {
            set load_pins [lmap load $loads {get_pins -of_objects [get_cells [[$load getInst] getName]] \
                -filter "lib_pin_name == [[$load getMTerm] getName]"}]
            if {[catch {insert_buffer -load_pins $load_pins -buffer_cell sky130_fd_sc_hd__buf_16 -location $location \
                    -buffer_name check_${check}_repeater_$repeaters -net_name check_${check}_repeater_${repeaters}_net} message]} {
                puts "eco: check $check, no repeater on $name: $message"
                continue
            }
            puts "eco: check $check, repeater in front of the loads of $name"
        }
        incr repeaters
    }
    puts "eco: check $check, $repeaters repeaters in all"
    repair_timing -hold -hold_margin 0.02 -skip_buffer_removal
    foreach net [dict keys $frozen_nets] {
        $net setDoNotTouch 0
    }
    foreach inst [dict keys $frozen_insts] {
        $inst setDoNotTouch 0
    }
    report_hold
    # only the cells of this round are legalised
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && ![$inst isFixed] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    connect_supplies
    set round_nets [dict create]
    set round_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        incr round_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                if {[dict exists $frozen_nets $net]} {
                    error "eco: held net [$net getName] was changed in check $check"
                }
                dict set round_nets $net 1
            }
        }
    }
    foreach net [dict keys $round_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
    if {$corridors} {
        corridor_guides
    }
    puts "eco: check $check, $round_cells cells changed, [dict size $round_nets] nets routed again"
    route_changes check_$check
    utl::redirectStringBegin
    set violations [check_antennas -report_file $eco_build/check_${check}_antennas.rpt]
    utl::redirectStringEnd
    puts "eco: check $check, $violations nets in antenna violation"
    set violations [pin_diode_passes check_${check}_pins $eco_build/check_${check}_antennas.rpt $violations]
}
extract_routed check_end
report_timing_summary
report_hold
set max_transition $limit_transition
report_transitions 20

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
connect_supplies

write_db $eco_output
