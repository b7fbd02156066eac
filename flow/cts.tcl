source flow/common.tcl

read_cell_views
read_db $build/stitch.odb
read_constraints

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set initial_cells [llength [$block getInsts]]

# sram clock pins
# the tree builder gives macros a tree of their own, not balanced against
# the registers, so take the SRAM clock pins off clk here and hang them on
# leaves of the register tree once it is built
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
        $pin disconnect
        lappend sram_pins $pin
    }
}

# clock tree
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -repair_clock_nets

# clock port buffer
# the tree builder leaves the long run from the port to the tree roots to the
# input's driving cell, so drive it from a clock buffer beside the port
set core [$block getCoreArea]
set port_box [[$block findBTerm clk] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [expr {[ord::dbu_to_microns [$core yMax]] - 10}]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net clk -location [list $port_x $port_y] \
    -buffer_name clock_port_buffer -net_name clock_port
set tree_cells [expr {[llength [$block getInsts]] - $initial_cells}]

# a leaf counts only if buffers alone lead back to the clk port, so that no
# SRAM lands behind a clock gate
proc ungated_leaf {net} {
    global clock_net
    while {$net ne $clock_net} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match *__clkbuf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

set leaves {}
foreach net [$block getNets] {
    set flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            incr flops
        }
    }
    if {$flops > 0 && $net ne $clock_net && [ungated_leaf $net]} {
        lappend leaves $net
    }
}
if {[llength $leaves] == 0} {
    error "cts: no ungated leaf on clk"
}

# each SRAM clock pin joins the leaf whose driver is nearest
foreach pin $sram_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest NULL
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] leaf_x leaf_y
            }
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "NULL" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    $pin connect $nearest
    puts [format "cts: %s/%s on %s, %.0f um from its driver" [[$pin getInst] getName] \
        [[$pin getMTerm] getName] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
}

# propagated clocks
# the port budgets count from the mean clock arrival, which only the built
# tree gives
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_timing_summary

# timing repair
# repair hold with 0.05 ns to spare at the fast corner, since placement
# parasitics stand in for the routed ones until then
repair_timing -setup
repair_timing -hold -hold_margin 0.05
set repair_cells [expr {[llength [$block getInsts]] - $initial_cells - $tree_cells}]

# legalisation
# conb_1 beside some cells breaks npc.2 in the layout
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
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
