source flow/common.tcl
source flow/net_names.tcl
source flow/reroute.tcl
source flow/clock_guides.tcl
set_thread_count $thread_count

# Clock trim on the routed wires
# Two clock nets of the routed tree break the clock transition limit of
# 0.75 ns, which the stepping also holds on every net and cannot mend with
# the tree frozen: clock_trunk_band_0_net (2,586 um from the north band to
# the south, 0.848 ns) and clock_band_15_net (1,887 um, 0.795 ns). Each
# clock net over 0.70 ns gets a clkbuf_16 halfway along its route. A
# repeater adds about 0.1 to 0.2 ns to the sinks behind it (up to 3.539 ns
# against 3.449 ns before; trim trials), so delay cells come out of those
# branches until no sink is later than the latest before the repeaters,
# or than 2.95 ns for the insertion limit of 3.0 ns. On the fifth routed
# pass that limit could not be trimmed to: the branch behind the
# accumulator's clock gate had no delay cell left at 3.27 ns, skew rose to
# 0.742 ns after one round, and drivers that took over a removed cell's wire
# broke the transition limit (clock_band_31_net 0.885 ns; run: fifth routed
# pass). The gate copies by band took that branch's registers in band 1
# off the gate, and a removal that would join pins over 500 um is skipped.
set trim_build $build/trim
set reroute_build $trim_build
file mkdir $trim_build

# targets
# A repeater costs its branch about 0.15 ns more than the transition that it
# takes off. With the clock nets on met3 and met4, only two gated band nets
# were between 0.70 and 0.75 ns (clock_band_45_net 0.719 ns, clock_band_22_net
# 0.727 ns), and the repeater on the first made its branch the latest at
# 3.059 ns after trimming, so a net takes a repeater only over 0.74 ns
# (run: ninth routed pass).
set floor_insertion 2.35
set target_transition 0.74
# With the split tree or its gate copies (FLOW_TREE, flow/cts.tcl) the
# targets follow the
# hand-off's design targets of 2.90 ns of clk insertion and 0.72 ns of clock
# transition, with the margins that the release's targets kept under the
# caps of 3.0 and 0.75 ns: a repeater over 0.70 ns, and the insertion
# target below
set tree 1.0
if {[info exists ::env(FLOW_TREE)]} {
    set tree $::env(FLOW_TREE)
}
if {$tree ni {1.0 split copies}} {
    error "trim: tree $tree is not one of 1.0 split copies"
}
if {$tree in {split copies}} {
    set target_transition 0.70
}
# a delay cell whose removal would join pins over a longer span stays, since
# its driver would then drive that wire, unless the cell's own output wire
# is short. On the eighth routed pass the span alone kept a delay cell
# beside a tap on a repeater's 8-tap net, and its sinks were the latest
# at 3.129 ns.
set merged_span 500.0
set output_span 100.0

read_cell_views
read_db $build/route.odb
set block [ord::get_db_block]
# as in the extraction
puts "trim: [rename_nets_apart_from_instances] nets renamed apart from their driving instances"
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental -allow_congestion
source $platform/setRC.tcl
estimate_parasitics -placement
foreach corner {slow fast} name {ss_100C_1v60 ff_n40C_1v95} {
    utl::teeStringBegin
    set failed [catch {read_spef -corner $corner $trim_build/$name.spef} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "trim: $message"
    }
    if {[regexp {\[WARNING (STA|ORD)-[0-9]+\][^\n]*} $log warning]} {
        error "trim: $warning"
    }
}
set ::clock_tree_built 1
read_constraints

# the clock network of a port: nets from the port through buffers,
# inverters and clock gates, with the sinks at their ends
proc clock_nets {port} {
    global block
    set nets [list [[$block findBTerm $port] getNet]]
    set found {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ni {A CLK}} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                        && [[$output getNet] getSigType] eq "CLOCK"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

proc pin_arrival {iterm} {
    set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
        -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
        error "trim: no pin [[$iterm getMTerm] getName] on [[$iterm getInst] getName]"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "trim: no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

proc slowest_slew {net} {
    set slow [sta::find_scene slow]
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge [list $slow] max 0 4]
                if {![string is double -strict $slew]} {
                    error "trim: no slew at [get_full_name $pin]"
                }
                set worst [expr {max($worst, $slew)}]
            }
        }
    }
    return $worst
}

# sinks of clk, each with the cells on its path from the port
proc clock_sinks {} {
    global block
    set sinks {}
    foreach net [clock_nets clk] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin_name [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] || ($pin_name eq "CLK" && ![string match *dlclkp* [[$inst getMaster] getName]])} {
                lappend sinks $iterm
            }
        }
    }
    set result {}
    foreach sink $sinks {
        set path {}
        set net [$sink getNet]
        while {[llength [$net getBTerms]] == 0} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                error "trim: clock net [$net getName] has no driver"
            }
            set inst [$driver getInst]
            set input ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                    set input $iterm
                }
            }
            lappend path [list $inst [expr {[pin_arrival $driver] - [pin_arrival $input]}]]
            set net [$input getNet]
        }
        lappend result [list $sink [pin_arrival $sink] $path]
    }
    return $result
}

proc report_clock {label} {
    set latest 0.0
    set earliest 1e9
    set count 0
    foreach sink [clock_sinks] {
        lassign $sink iterm arrival
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
        incr count
    }
    set worst_slew 0.0
    set worst_net ""
    foreach net [clock_nets clk] {
        set slew [slowest_slew $net]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_net [$net getName]
        }
    }
    puts [format "trim: %s, %d clk sinks from %.3f to %.3f ns, clock transition %.3f ns on %s, at ss_100C_1v60" \
        $label $count $earliest $latest $worst_slew $worst_net]
    return $latest
}

# the nets whose wires the changes broke are routed again, new cells
# legalised first
proc route_clock_changes {name new_insts nets} {
    global block
    if {[llength $new_insts] > 0} {
        set locked {}
        foreach inst [$block getInsts] {
            if {![$inst isFixed] && [lsearch -exact $new_insts $inst] < 0} {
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
    }
    connect_supplies
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
    lift_clock_guides trim
    route_changes $name
}

# the insertion target is the latest sink before the repeaters, and at most
# 2.95 ns, 50 ps under the insertion limit of 3.0 ns for the rerouted
# wires: with the gate copies by band only the strip's branch was left over
# 2.95 ns without delay cells (run: clock branches)
set insertion_limit_target [expr {$tree in {split copies} ? 2.85 : 2.95}]
set target_insertion [expr {min([report_clock "routed"], $insertion_limit_target)}]

# repeaters
# a clock net over the transition target gets a clkbuf_16 halfway along its
# route to its farthest load, which takes all the loads
set units [$block getDbUnitsPerMicron]
set repeaters {}
set repeater_nets {}
foreach net [clock_nets clk] {
    set slew [slowest_slew $net]
    if {$slew <= $target_transition || [llength [$net getBTerms]] > 0} {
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
    lassign [route_midpoint $net $driver $loads] point gcells
    lassign $point x y
    set location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
    puts "trim: [$net getName] runs over $gcells gcells to its farthest load, repeater at $location"
    set index [llength $repeaters]
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $location \
        -buffer_name clock_repeater_$index -net_name clock_repeater_${index}_net
    # the repeater takes the net with its loads, and the driver gets a new
    # net to it; the resizer numbers the names that it is given, so both
    # are found from the pins
    set new_net [$driver getNet]
    set repeater ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set repeater [$iterm getInst]
        }
    }
    if {$new_net eq $net || $repeater eq "" || ![string match clock_repeater_* [$repeater getName]]} {
        error "trim: no repeater on [$net getName]"
    }
    $new_net setSigType CLOCK
    lappend repeaters $repeater
    lappend repeater_nets $net $new_net
    puts [format "trim: %s on %s, %.3f ns at ss_100C_1v60" [$repeater getName] [$net getName] $slew]
}
if {[llength $repeaters] > 0} {
    route_clock_changes repeaters $repeaters $repeater_nets
    extract_routed repeaters
    report_clock "with [llength $repeaters] repeaters"
    global_route -start_incremental -allow_congestion
}

# the span of the pins on a delay cell's output net, itself included, in um
proc output_span {inst} {
    global block
    set units [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($units)}]
}

# the span of the pins that a delay cell's removal would join, in um
proc merged_span {inst} {
    global block
    set units [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach pin_name {A X} {
        foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($units)}]
}

# delay cells out of the latest branches
# Each step takes the latest sink and, among the delay cells on its path,
# the one with the largest delay whose sinks all stay at or above the floor
# once it is gone; the sinks behind it are then taken to be earlier by 0.6
# of that delay. Without a delay cell, its driver drives the cell's wire too:
# in trim trial B the sinks moved by 0.41 to 0.82 of the delays taken
# out, 0.60 at the median (82 cells; max 3.449 to 3.288 ns against 2.958
# estimated). So the steps run in rounds of up to five, each routed and
# extracted before the next, until the latest sink is at the target or has
# no such cell left. Two rounds left 3.095 ns where 2.95 ns was the target
# (run: seventh routed pass). A round that takes out many cells loads their
# drivers with the cells' wires: in a trial of the ninth pass the second
# round of three ended later than the first (3.148 against 3.057 ns) and
# the third at 2.958 ns.
#
# The floor holds the skew as well. It is at least the latest sink that the
# round can reach less the skew target, so the selection is made again with
# a higher floor until it is, and the floor test takes each delay out in
# full. With a fixed floor of 2.35 ns and 0.6 of the delay, the frame-order
# run took the band trunk's and a segment SRAM's delay cells out while the
# sweep engine's plane registers stayed at 3.077 ns with none left, and
# that SRAM's clock pin fell to 2.344 ns, 0.85 of the delays taken out
# (skew 0.733 ns; run: frame-order run).
set gain 0.6
set target_skew 0.65
set removed_count 0
for {set round 1} {$round <= 5} {incr round} {
    set sinks [clock_sinks]
    set measured {}
    set under [dict create]
    set delays [dict create]
    set index 0
    foreach sink $sinks {
        lassign $sink iterm arrival path
        lappend measured $arrival
        foreach step $path {
            lassign $step inst delay
            if {[regexp {^clock_(delay|rebalance)_[0-9]+$} [$inst getName]]} {
                dict lappend under $inst $index
                dict set delays $inst $delay
            }
        }
        incr index
    }
    set floor $floor_insertion
    for {set selection 1} {$selection <= 10} {incr selection} {
        set arrivals $measured
        set lows $measured
        set removed {}
        set stuck ""
        while {1} {
            set latest -1
            set latest_arrival 0.0
            for {set i 0} {$i < [llength $arrivals]} {incr i} {
                if {[lindex $arrivals $i] > $latest_arrival} {
                    set latest $i
                    set latest_arrival [lindex $arrivals $i]
                }
            }
            if {$latest_arrival <= $target_insertion} {
                break
            }
            set best ""
            set best_delay 0.0
            foreach step [lindex $sinks $latest 2] {
                set inst [lindex $step 0]
                if {![dict exists $delays $inst] || [lsearch -exact $removed $inst] >= 0} {
                    continue
                }
                set delay [dict get $delays $inst]
                if {[merged_span $inst] > $merged_span && [output_span $inst] > $output_span} {
                    continue
                }
                set lowest 1e9
                foreach i [dict get $under $inst] {
                    set lowest [expr {min($lowest, [lindex $lows $i])}]
                }
                if {$lowest - $delay >= $floor && $delay > $best_delay} {
                    set best $inst
                    set best_delay $delay
                }
            }
            if {$best eq ""} {
                set stuck [format "%s at %.3f ns" [[[lindex $sinks $latest 0] getInst] getName] $latest_arrival]
                break
            }
            lappend removed $best
            foreach i [dict get $under $best] {
                lset arrivals $i [expr {[lindex $arrivals $i] - $gain * $best_delay}]
                lset lows $i [expr {[lindex $lows $i] - $best_delay}]
            }
        }
        set reached [tcl::mathfunc::max {*}$arrivals]
        if {$reached - $target_skew <= $floor + 1e-6} {
            break
        }
        set floor [expr {$reached - $target_skew}]
    }
    if {$stuck ne ""} {
        puts [format "trim: round %d, %s has no delay cell left to take out above the floor of %.3f ns" \
            $round $stuck $floor]
    }
    if {[llength $removed] == 0} {
        break
    }
    puts [format "trim: round %d, %d delay cells out, estimated clk sinks from %.3f to %.3f ns, none under %.3f ns" \
        $round [llength $removed] [tcl::mathfunc::min {*}$arrivals] $reached [tcl::mathfunc::min {*}$lows]]

    # each delay cell's loads join its input net, and the cell and its
    # output net go
    set merged {}
    foreach inst $removed {
        set input [$inst findITerm A]
        set output [$inst findITerm X]
        if {$input eq "NULL" || $output eq "NULL"} {
            error "trim: [$inst getName] is not a buffer"
        }
        set input_net [$input getNet]
        set output_net [$output getNet]
        foreach iterm [$output_net getITerms] {
            if {$iterm ne $output} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        puts "trim: [$inst getName] ([[$inst getMaster] getName]) out, its loads on [$input_net getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        lappend merged $input_net
    }
    incr removed_count [llength $removed]
    route_clock_changes trim_$round {} [lsort -unique $merged]
    extract_routed trim_$round
    report_clock "round $round, $removed_count delay cells out"
    global_route -start_incremental -allow_congestion
}
global_route -end_incremental -allow_congestion

# fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
connect_supplies
report_clock "trimmed"
save_stage trim
