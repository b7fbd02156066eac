source flow/common.tcl
set_thread_count $thread_count

read_cell_views
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# clock nets
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# layer adjustments
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route without repair or antennas
global_route -congestion_iterations 15 -congestion_report_file $build/congestion_trial.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_timing_summary
report_checks -path_delay max -corner slow -format end -group_path_count 5

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "groute_trial: die %.2fx%.2f um, %.3f mm2, aspect %.3f, utilization %.1f%%" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] \
    [expr {100 * $cell_area / ($core_area - $macro_area)}]]
