source flow/common.tcl
set_thread_count $thread_count

read_cell_views
read_db $build/scan.odb
read_constraints

# tie cells
# synthesis leaves one tie cell for each module: give each load its own, so
# that no constant net crosses the block
foreach port {LO HI} {
    repair_tie_fanout sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__conb_1/$port
}

# global placement
set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer
global_placement -timing_driven -density $placement_density

# legalisation
# conb_1 beside some cells breaks npc.2 in the layout
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
connect_supplies

# timing
estimate_parasitics -placement
report_timing_summary
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_design_area
check_constraints

save_stage place
