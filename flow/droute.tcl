source flow/common.tcl
set_thread_count $thread_count

read_cell_views
read_db $build/groute.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# repair after the antenna diodes
# the diodes load the SRAM input nets: one reached 4.15 ns of slew on
# din0[31], and a repair on placement parasitics left it at 3.65 ns; the
# diodes and jumpers also took hold from +0.063 to -0.105 ns (run: second
# routed pass). In a session of its own, the block is routed globally again,
# slew, setup and hold repaired on those wires, and routed again for the
# router.
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 15 -allow_congestion
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout
repair_design -slew_margin $slew_margin
puts "droute: [upsize_slew_violators] drivers upsized past repair_design"
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
connect_supplies
global_route -congestion_iterations 15 -congestion_report_file $build/congestion_route.rpt -allow_congestion
estimate_parasitics -global_routing
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout

# detailed route
source flow/clock_guides.tcl
lift_clock_guides droute
detailed_route \
    -output_drc $build/route_drc.rpt -save_guide_updates -verbose 1
save_stage droute
