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
# a tap buffer drives up to 40 registers within 250 um itself, and a band
# buffer up to 12 taps within 500 um. Taps of eight leaf buffers, each of
# up to 20 registers within 100 um, put one stage more on every branch:
# without delay cells the latest branch ended at 3.05 ns on global-route
# parasitics (3.07 ns routed, fifth routed pass), against 2.52 ns with
# taps that drive their registers (0.18 ns of transition at the registers
# at the slow corner). With those taps and six taps to a band buffer, the
# sweep engine's gate drove 14 band buffers at 0.58 ns of transition and
# set a balance target of 3.04 ns; twelve to a band buffer took it to
# 2.87 ns (run: seventh routed pass).
# Sign-off holds clock pins to 150 ps of transition at the typical corner,
# which 178 pins behind six such taps missed (up to 167 ps). Over that
# pass's 218 taps the transition at tt fitted 21 ps + 2.56 ps a register +
# 0.18 ps a micron of the registers' half perimeter, within 22 ps, so a tap
# is also split where that estimate is over 125 ps.
proc half_perimeter {items} {
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc tap_fits {items} {
    set transition [expr {21.0 + 2.56 * [llength $items] + 0.18 * [ord::dbu_to_microns [half_perimeter $items]]}]
    return [expr {[llength $items] <= 40 && [span $items] <= [ord::microns_to_dbu 250] && $transition <= 125.0}]
}

proc band_fits {items} {
    return [expr {[llength $items] <= 12 && [span $items] <= [ord::microns_to_dbu 500]}]
}

# tree settings (FLOW_TREE)
# 1.0 is release 1.0's tree. In split, a gate's taps in another band than
# the gate's are shared among more band buffers, all beside the gate and
# fed in parallel, rather than given a repeater in series in the trim
# stage. Such a band net runs across a macro row to its taps: on the
# control build of release 1.1, clock_band_46_net (ten taps of the sweep
# engine's gate) had 0.44 pF of wire and 0.08 pF of pins, its driver's own
# output was at 0.787 ns and its taps at 0.874 ns, and the trim stage's
# repeater on it left its branch the latest at 3.259 ns with no delay cell
# left to take out. So such a group of taps takes its own band buffer once
# its estimated load is at most 0.38 pF: 0.26 fF a micron (that net's wire
# over its gate-to-taps distance plus the taps' half perimeter) and 8 fF a
# tap, for about 0.6 ns at its driver.
#
# In copies, the routed wires of the split tree's first trial showed that
# sharing does not serve (run: clock margins). A far group's run goes
# through a gap of the macro row between the bands, about 1,500 um of wire
# (clock_band_49_net: 0.47 pF of wire for five taps, 0.854 ns), so even one
# tap a band buffer would load it near 0.4 pF; and the more band buffers
# the gate drove, the slower its own net (sweep_clk from 0.310 to 0.621 ns),
# until none of its branches had a delay cell left (3.341 ns). So in copies
# each gate with taps in another band gets a copy of itself in that band,
# amid those taps, on the same enable and test enable, and its band
# buffers there drive them over short wires. The long run is then that of
# the copies' own trunk from the port, an ungated net like the bands'
# trunks.
set tree 1.0
if {[info exists ::env(FLOW_TREE)]} {
    set tree $::env(FLOW_TREE)
}
if {$tree ni {1.0 split copies}} {
    error "cts: tree $tree is not one of 1.0 split copies"
}

# a copy of a clock gate, on the same clock, enable and test enable,
# driving a net of its own, at the given place
proc copy_gate {gate name location} {
    global block
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    $copy setLocation {*}$location
    $copy setPlacementStatus PLACED
    return $copy
}
set far_band_load 0.38
set far_band_wire 0.26e-3
set far_band_pin 0.008
set far_band_source {0 0}
proc far_band_estimate {items} {
    global far_band_wire far_band_pin far_band_source
    lassign [group_centre $items] x y
    lassign $far_band_source source_x source_y
    set distance [ord::dbu_to_microns [expr {abs($x - $source_x) + abs($y - $source_y)}]]
    set length [expr {$distance + [ord::dbu_to_microns [half_perimeter $items]]}]
    return [expr {$far_band_wire * $length + $far_band_pin * [llength $items]}]
}
proc far_band_fits {items} {
    global far_band_load
    return [expr {[band_fits $items] && [far_band_estimate $items] <= $far_band_load}]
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
# a gate is large when its registers fill more than one tap
set gates {}
set large_gates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
        if {[[$inst findITerm CLK] getNet] ne $clock_net} {
            error "cts: [$inst getName] is not clocked from clk"
        }
        lappend gates $inst
        set registers [register_pins [[$inst findITerm GCLK] getNet]]
        if {[llength [split_group $registers tap_fits]] > 1} {
            lappend large_gates $inst
        }
    }
}

# taps
# the registers of each clock net are split by band, then halved into taps
set band_groups {}
set tap_count 0
foreach net [concat $clock_net [lmap gate $gates {[$gate findITerm GCLK] getNet}]] {
    set by_band {}
    foreach item [register_pins $net] {
        dict lappend by_band [band_of [lindex $item 2]] $item
    }
    dict for {band items} $by_band {
        foreach tap [split_group $items tap_fits] {
            set tap_buffer [add_buffer $clock_buffer clock_tap_$tap_count $net \
                [lmap item $tap {lindex $item 0}] [group_centre $tap]]
            incr tap_count
            dict lappend band_groups [list $net $band] [list [$tap_buffer findITerm A] {*}[group_centre $tap]]
        }
    }
}

# sram clock buffers
set sram_count 0
foreach pin $sram_pins {
    set location [centre [$pin getBBox]]
    set sram_clock [add_buffer $sram_buffer clock_sram_$sram_count $clock_net [list $pin] $location]
    incr sram_count
    dict lappend band_groups [list $clock_net [band_of [lindex $location 1]]] \
        [list [$sram_clock findITerm A] {*}$location]
}

# band buffers
# one for each band of a net, or more where a band has many taps. Gated taps
# take theirs beside the gate, which stays where placement put it. Ungated
# taps and the SRAM buffers take theirs from a hub amid them in their band.
# A band buffer drives its taps however far they lie: a feed buffer beside
# far taps, as the flow had before, drove one or two taps that stood beside
# it, a stage of about 0.4 ns that carried the wire no further, and the
# south strip's far taps ended 0.47 ns earlier without it on global-route
# parasitics (run: seventh routed pass). For gated taps in another band a
# feed buffer made that branch the latest and raised the balance target
# from 3.107 to 3.407 ns, and halfway between gate and taps the buffer left
# the gate to drive the first half, 3.993 ns.
set band_hubs {}
dict for {key items} $band_groups {
    lassign $key net band
    if {$net eq $clock_net} {
        lassign [group_centre $items] x y
        lassign [lindex $bands $band] bottom top
        set margin [ord::microns_to_dbu 10]
        dict set band_hubs $band [list $x [expr {min(max($y, $bottom + $margin), $top - $margin)}]]
    }
}

set band_count 0
set far_groups 0
set gate_copies {}
dict for {key items} $band_groups {
    lassign $key net band
    set fits band_fits
    set input_net $net
    set location ""
    if {$tree in {split copies} && $net ne $clock_net
            && $band != [band_of [lindex [[[$net getFirstOutput] getInst] getLocation] 1]]} {
        set gate [[$net getFirstOutput] getInst]
        if {$tree eq "split"} {
            set fits far_band_fits
            set far_band_source [$gate getLocation]
        } else {
            # the copy amid the gate's taps in this band, kept 10 um inside it
            lassign [group_centre $items] x y
            lassign [lindex $bands $band] bottom top
            set margin [ord::microns_to_dbu 10]
            set location [list $x [expr {min(max($y, $bottom + $margin), $top - $margin)}]]
            set copy [copy_gate $gate "[$gate getName]_band_$band" $location]
            dict set gate_copies $copy $band
            set input_net [[$copy findITerm GCLK] getNet]
            puts "cts: [$copy getName] for [llength $items] taps of [$gate getName] in band $band"
        }
    }
    foreach group [split_group $items $fits] {
        if {$fits eq "far_band_fits"} {
            incr far_groups
            puts [format "cts: %d taps of %s in band %d, estimated %.3f pF" [llength $group] \
                [[[$net getFirstOutput] getInst] getName] $band [far_band_estimate $group]]
        }
        set pins [lmap item $group {lindex $item 0}]
        if {$location ne ""} {
            set buffer_location $location
        } elseif {$net eq $clock_net} {
            set buffer_location [dict get $band_hubs $band]
        } else {
            set buffer_location [[[$net getFirstOutput] getInst] getLocation]
        }
        add_buffer $clock_buffer clock_band_$band_count $input_net $pins $buffer_location
        incr band_count
    }
}

# trunks
# clock buffers beside the port drive the runs to the large gates and to
# each band, so that the gates' run carries no other load
set port_location [list [lindex [centre [[$block findBTerm clk] getBBox]] 0] \
    [expr {[$core yMax] - [ord::microns_to_dbu 10]}]]
set trunk_loads {}
foreach pin [$clock_net getITerms] {
    set inst [$pin getInst]
    if {[dict exists $gate_copies $inst]} {
        # the gate copies of a band ride on a trunk of their own
        dict lappend trunk_loads copies_[dict get $gate_copies $inst] $pin
    } elseif {$inst in $large_gates} {
        dict lappend trunk_loads gates $pin
    } else {
        dict lappend trunk_loads band_[band_of [lindex [$inst getLocation] 1]] $pin
    }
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
# On the placement estimate the delay cells come out short of their wires'
# delay: branches balanced here to 2.87 ns ended at 3.14 ns on global-route
# parasitics, where the latest branch without delay cells ended at 2.52 ns
# (run: seventh routed pass). So this balance leaves 0.3 ns to the global
# route stage's, which sees the wires.
balance_clock_tree clock_delay_ {estimate_parasitics -placement} 12 0.3
set delay_count $::balance_delay_count
set tree_cells [expr {[llength [$block getInsts]] - $initial_cells}]
puts "cts: tree $tree, $tap_count taps, $band_count band buffers ($far_groups for gated taps in another band), [dict size $gate_copies] gate copies, $delay_count delay cells"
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
