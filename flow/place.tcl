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

# sram pins
# Each SRAM output drives its capture register, and each input gets a buffer
# of its own, both placed at the pin. Left to placement, capture registers
# stood up to 93 um from the pin, over the output's 27.56 fF limit, and input
# nets of up to 650 um reached the pin with six antenna diodes and a 3.2 ns
# slew that repair_design left as it was. A tie-driven input keeps its tie.
set block [ord::get_db_block]
set pin_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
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
set input_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || $name in {clk0 clk1}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set loads {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
            if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
                error "place: [$inst getName]/$name drives more than its capture register"
            }
            [[lindex $loads 0] getInst] setLocation {*}[beside_pin $iterm]
            incr capture_moved
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set buffer_name sram_input_$input_buffers
        set buffer [odb::dbInst_create $block $pin_buffer $buffer_name]
        set buffer_net [odb::dbNet_create $block $buffer_name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        $iterm disconnect
        $iterm connect $buffer_net
        $buffer setLocation {*}[beside_pin $iterm]
        $buffer setPlacementStatus PLACED
        incr input_buffers
    }
}

puts "place: $capture_moved capture registers moved to their SRAM pins, $input_buffers SRAM inputs buffered at the pin"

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
