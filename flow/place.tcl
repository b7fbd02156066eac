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

# sram read pins
# Each SRAM output drives its capture register, which is placed at the pin.
# Left to placement, one stood 93 um from its pin, over the SRAM output's
# 27.56 fF limit (run: second routed pass). SRAM inputs get no buffer of
# their own: at the pin a buf_2 showed the long input nets a fifth of the
# SRAM input's gate area, and 11 of the 19 antenna nets of the third routed
# pass ended on one.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [ord::microns_to_dbu $macro_halo]

# a point just outside the macro edge nearest to the pin
proc beside_pin {iterm} {
    global halo row_height
    set box [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
        [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    switch $nearest {
        0 { set y [expr {[$box yMin] - $halo - $row_height}] }
        1 { set y [expr {[$box yMax] + $halo}] }
        2 { set x [expr {[$box xMin] - $halo - [ord::microns_to_dbu 4]}] }
        3 { set x [expr {[$box xMax] + $halo}] }
    }
    return [list $x $y]
}

set capture_moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            error "place: [$inst getName]/[[$iterm getMTerm] getName] drives more than its capture register"
        }
        [[lindex $loads 0] getInst] setLocation {*}[beside_pin $iterm]
        incr capture_moved
    }
}
puts "place: $capture_moved capture registers moved to their SRAM pins"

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
