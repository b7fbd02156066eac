source flow/common.tcl
set_thread_count $thread_count
source flow/clock_balance.tcl

read_cell_views
read_db $build/stitch.odb
read_constraints

set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
set initial_cells [llength [$block getInsts]]
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set sram_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of clock pins, as lists of {pin x y}
proc group_centre {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc span {items} {
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    return [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
}

# halves a group along its longer side until the test accepts each part
proc split_group {items test} {
    if {[llength $items] == 1 || [$test $items]} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set items [lsort -integer -index $axis $items]
    set half [expr {[llength $items] / 2}]
    return [concat [split_group [lrange $items 0 [expr {$half - 1}]] $test] \
        [split_group [lrange $items $half end] $test]]
}

# the clock pins of the registers on a net
proc register_pins {net} {
    set items {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
            lappend items [list $pin {*}[$inst getLocation]]
        }
    }
    return $items
}

# tree sizes
# a leaf buffer or a clock gate drives up to 20 registers within 100 um, a
# tap buffer up to 8 leaves within 500 um, and a band buffer up to 6 taps
# within 500 um. Smaller taps or leaves, or larger band groups, all ended
# later at the slow corner.
proc leaf_fits {items} {
    return [expr {[llength $items] <= 20 && [span $items] <= [ord::microns_to_dbu 100]}]
}

proc tap_fits {items} {
    return [expr {[llength $items] <= 8 && [span $items] <= [ord::microns_to_dbu 500]}]
}

proc band_fits {items} {
    return [expr {[llength $items] <= 6 && [span $items] <= [ord::microns_to_dbu 500]}]
}

# sram clock pins
# each gets a buffer of its own beside it, fed like a tap of ungated
# registers
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name {clk0 clk1} {
        set pin [$inst findITerm $name]
        if {[$pin getNet] ne $clock_net} {
            error "cts: [$inst getName]/$name is not on clk"
        }
        lappend sram_pins $pin
    }
}

# bands
# the stretches of rows between the macro rows, each as {bottom top}
set macro_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_rows [list [$box yMin] [$box yMax]]
    }
}
set bands {}
set bottom [$core yMin]
foreach row [lsort -integer -index 0 $macro_rows] {
    lassign $row row_bottom row_top
    if {$row_bottom > $bottom} {
        lappend bands [list $bottom $row_bottom]
    }
    set bottom [expr {max($bottom, $row_top)}]
}
if {[$core yMax] > $bottom} {
    lappend bands [list $bottom [$core yMax]]
}

proc band_of {y} {
    global bands
    set nearest 0
    set nearest_distance inf
    for {set index 0} {$index < [llength $bands]} {incr index} {
        lassign [lindex $bands $index] bottom top
        set distance [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
        if {$distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
    }
    return $nearest
}

# clock gates
# Each gate is copied until every copy drives one leaf of its registers from
# beside them, and the copies hang from the taps in place of leaf buffers.
# A single gate ahead of its own band buffers put the gate's delay (0.54 ns)
# and a run across a macro row on top of an ungated branch, and set the
# insertion (run: clock tree by sides). The copies share the gate's enable
# and test enable.
set gates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
        if {[[$inst findITerm CLK] getNet] ne $clock_net} {
            error "cts: [$inst getName] is not clocked from clk"
        }
        lappend gates $inst
    }
}

set band_leaves {}
set copy_count 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set by_band {}
    foreach item [register_pins $gated_net] {
        dict lappend by_band [band_of [lindex $item 2]] $item
    }
    set copy $gate
    dict for {band items} $by_band {
        foreach leaf [split_group $items leaf_fits] {
            if {$copy eq "NULL"} {
                set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$copy_count]
                set net [odb::dbNet_create $block [$gated_net getName]_copy_$copy_count]
                $net setSigType CLOCK
                foreach name {CLK GATE SCE} {
                    [$copy findITerm $name] connect [[$gate findITerm $name] getNet]
                }
                [$copy findITerm GCLK] connect $net
                foreach item $leaf {
                    [lindex $item 0] disconnect
                    [lindex $item 0] connect $net
                }
                incr copy_count
            }
            set location [group_centre $leaf]
            $copy setLocation {*}$location
            $copy setPlacementStatus PLACED
            dict lappend band_leaves $band [list [list gate $copy] {*}$location]
            set copy NULL
        }
    }
}

# taps and leaves
# the ungated registers of each band are halved into leaves, and the leaves
# and gates of a band into taps
set band_registers {}
foreach item [register_pins $clock_net] {
    dict lappend band_registers [band_of [lindex $item 2]] $item
}
dict for {band items} $band_registers {
    foreach leaf [split_group $items leaf_fits] {
        dict lappend band_leaves $band [list [list registers [lmap item $leaf {lindex $item 0}]] {*}[group_centre $leaf]]
    }
}

set band_groups {}
set tap_count 0
set leaf_count 0
dict for {band leaves} $band_leaves {
    foreach tap [split_group $leaves tap_fits] {
        set tap_buffer [add_buffer $clock_buffer clock_tap_$tap_count $clock_net {} [group_centre $tap]]
        set tap_net [[$tap_buffer findITerm X] getNet]
        incr tap_count
        foreach leaf $tap {
            lassign [lindex $leaf 0] kind load
            if {$kind eq "gate"} {
                [$load findITerm CLK] disconnect
                [$load findITerm CLK] connect $tap_net
            } else {
                add_buffer $clock_buffer clock_leaf_$leaf_count $tap_net $load [lrange $leaf 1 2]
                incr leaf_count
            }
        }
        dict lappend band_groups $band [list [$tap_buffer findITerm A] {*}[group_centre $tap]]
    }
}

# sram clock buffers
set sram_count 0
foreach pin $sram_pins {
    set location [centre [$pin getBBox]]
    set sram_clock [add_buffer $sram_buffer clock_sram_$sram_count $clock_net [list $pin] $location]
    incr sram_count
    dict lappend band_groups [band_of [lindex $location 1]] [list [$sram_clock findITerm A] {*}$location]
}

# band buffers
# The taps and SRAM buffers of a band take theirs from a hub amid them, one
# for up to 6 taps. A band buffer far from its taps drives a feed buffer
# beside them. The trunk to the strip under the last macro row comes down
# the one channel that is clear through every row, and a hub at the taps'
# centre sent the far side's branch back along the trunk's own run (run:
# clock tree by sides), so there a band buffer whose taps are nearer to the
# channel than to the hub stands in the channel. Band 1's trunk, sent down
# the channel as well, ended on 812 um of met2 and met1 there after the
# route stage's antenna round, since the channel's met4 is full of signals
# (run: sixth routed pass).

# the x of the channel clear of macros above a band that is nearest to x
proc channel_x {band x} {
    global block bands core
    set top [lindex $bands $band 1]
    set free [list [list [$core xMin] [$core xMax]]]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] || [$box yMin] < $top} {
            continue
        }
        set remaining {}
        foreach span $free {
            lassign $span left right
            if {[$box xMax] <= $left || [$box xMin] >= $right} {
                lappend remaining $span
                continue
            }
            if {[$box xMin] > $left} {
                lappend remaining [list $left [$box xMin]]
            }
            if {[$box xMax] < $right} {
                lappend remaining [list [$box xMax] $right]
            }
        }
        set free $remaining
    }
    set best $x
    set best_distance inf
    foreach span $free {
        lassign $span left right
        set nearest [expr {min(max($x, $left), $right)}]
        if {$nearest != $x} {
            set nearest [expr {($left + $right) / 2}]
        }
        if {abs($nearest - $x) < $best_distance} {
            set best $nearest
            set best_distance [expr {abs($nearest - $x)}]
        }
    }
    return $best
}

set feed_distance [ord::microns_to_dbu 500]
set band_count 0
dict for {band items} $band_groups {
    lassign [group_centre $items] x y
    lassign [lindex $bands $band] bottom top
    set margin [ord::microns_to_dbu 10]
    set hub [list $x [expr {min(max($y, $bottom + $margin), $top - $margin)}]]
    set channel $hub
    if {$band == 0} {
        set channel [list [channel_x $band $x] [lindex $hub 1]]
    }
    foreach group [split_group $items band_fits] {
        set pins [lmap item $group {lindex $item 0}]
        lassign [group_centre $group] x y
        set location $hub
        if {abs($x - [lindex $channel 0]) < abs($x - [lindex $hub 0])} {
            set location $channel
        }
        if {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) > $feed_distance} {
            set feed [add_buffer $clock_buffer clock_feed_$band_count $clock_net $pins [group_centre $group]]
            set pins [list [$feed findITerm A]]
        }
        add_buffer $clock_buffer clock_band_$band_count $clock_net $pins $location
        incr band_count
    }
}

# trunks
# a clock buffer beside the port drives the run to each band
set port_location [list [lindex [centre [[$block findBTerm clk] getBBox]] 0] \
    [expr {[$core yMax] - [ord::microns_to_dbu 10]}]]
set trunk_loads {}
foreach pin [$clock_net getITerms] {
    dict lappend trunk_loads band_[band_of [lindex [[$pin getInst] getLocation] 1]] $pin
}
dict for {name pins} $trunk_loads {
    add_buffer $clock_buffer clock_trunk_$name $clock_net $pins $port_location
}

# ring clock tree
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
set ring_net [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis \
    -clk_nets [$ring_net getName] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable

# the tree builder leaves the long run from the port to the tree root to the
# input's driving cell, so drive it from a clock buffer beside the port
lassign [centre [[$block findBTerm ring_clk] getBBox]] x y
set margin [ord::microns_to_dbu 10]
set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
add_buffer $clock_buffer ring_clk_port_buffer $ring_net [$ring_net getITerms] [list $x $y]

# propagated clocks
# the port budgets count from the mean clock arrival, which only the built
# tree gives
set ::clock_tree_built 1
read_constraints

# legalisation
# conb_1 beside some cells breaks npc.2 in the layout
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# balance
# only branches more than 0.5 ns ahead of the latest are delayed here. On
# placement parasitics the branches across the macro rows look up to 0.5 ns
# earlier than they route, so a full balance made them the latest by that
# much; the global-route stage balances the rest on routed wires.
balance_clock_tree clock_delay_ {estimate_parasitics -placement} 12 0.5
set delay_count $::balance_delay_count
set tree_cells [expr {[llength [$block getInsts]] - $initial_cells}]
puts "cts: $copy_count gate copies, $leaf_count leaves, $tap_count taps, $band_count band buffers, $delay_count delay cells"
report_timing_summary

# timing repair
# repair hold with 0.05 ns to spare at the fast corner, since placement
# parasitics stand in for the routed ones until then
repair_timing -setup
repair_timing -hold -hold_margin 0.05
set repair_cells [expr {[llength [$block getInsts]] - $initial_cells - $tree_cells}]

# legalisation
detailed_placement
check_placement
connect_supplies

# timing
estimate_parasitics -placement
puts "cts: $tree_cells clock tree cells, $repair_cells cells from timing repair"
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
check_constraints

save_stage cts
