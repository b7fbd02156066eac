source flow/common.tcl
set_thread_count $thread_count

# design
read_cell_views
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $macro_views/$master.lef
}
read_verilog $netlist
link_design drv_top
read_constraints
check_constraints

# macro rows, north to south, with each macro's orientation
# row 3 is mirrored so that its write ports face band 2 and the accumulator
set macro_rows {
    {u_ram_rdisp R0 u_ram_above_int R0 u_ram_above_disp R0 u_ram_sweep1 MX}
    {u_ram_sweep0 MY u_ram_seg0 R0 u_ram_seg1 MY}
    {u_ram_seg2 MX u_ram_seg3 MX u_ram_seg4 MX}
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name/u_sram] getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

set row_widths {}
set row_heights {}
foreach row $macro_rows {
    set width 0.0
    set height 0.0
    foreach {name orientation} $row {
        lassign [macro_size $name] macro_width macro_height
        set width [expr {$width + $macro_width}]
        set height [expr {max($height, $macro_height)}]
    }
    lappend row_widths $width
    lappend row_heights $height
}

# core size
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$cell_area * $growth_allowance / $target_utilization + $macro_area}]
set site_width 0.46
set row_height 2.72

if {$outline eq "1.0"} {
    # widen the core where the widest macro row would leave gaps under the
    # minimum, with a site to spare for snapping each macro to the site grid
    set narrowest [expr {sqrt($core_area * $target_aspect)}]
    foreach row $macro_rows width $row_widths {
        set gaps [expr {[llength $row] / 2 - 1}]
        set narrowest [expr {max($narrowest, $width + $gaps * ($minimum_gap + $site_width))}]
    }
    set core_width [expr {ceil($narrowest / $site_width) * $site_width}]

    # the rows fix the width, so the height comes from the aspect wherever the
    # utilization target alone would give a flatter core: at 45% the bands were
    # too thin to route
    set core_height [expr {max($core_area / $core_width, $core_width / $target_aspect)}]
    set core_height [expr {ceil($core_height / $row_height) * $row_height}]
} else {
    # the die from its area and aspect, less the margins below
    set die_width [expr {sqrt([dict get $outline_settings die_area] * [dict get $outline_settings aspect])}]
    set die_height [expr {[dict get $outline_settings die_area] / $die_width}]
    set core_width [expr {round(($die_width - 2 * 15.64) / $site_width) * $site_width}]
    # the height is a multiple of five rows, half the pitch of the met5 straps
    set core_height [expr {round(($die_height - 2 * 16.32) / (5 * $row_height)) * 5 * $row_height}]
}

# gap widths
# 1.0 shares each row's spare width equally. Otherwise each gap takes a
# share of it by the tracks that cross it, and none may fall below the width
# at which its widest cut fills $gap_track_load of the tracks.
set row_gaps {}
foreach row $macro_rows width $row_widths {
    set names [lmap {name orientation} $row {set name}]
    set widths {}
    if {$outline eq "1.0"} {
        foreach west [lrange $names 0 end-1] {
            lappend widths [expr {($core_width - $width) / ([llength $names] - 1)}]
        }
    } else {
        # a site per gap is kept for snapping the macros to the site grid
        set spare [expr {$core_width - $width - ([llength $names] - 1) * $site_width}]
        set tracks {}
        foreach west [lrange $names 0 end-1] east [lrange $names 1 end] {
            lappend tracks [dict get $gap_tracks [list $west $east]]
        }
        set total [tcl::mathop::+ {*}$tracks]
        foreach west [lrange $names 0 end-1] east [lrange $names 1 end] count $tracks {
            set gap [expr {$spare * $count / $total}]
            if {$gap < [gap_minimum $count]} {
                error [format "floorplan: the gap between %s and %s would be %.1f um, under its %.1f um" \
                    $west $east $gap [gap_minimum $count]]
            }
            lappend widths $gap
        }
    }
    lappend row_gaps $widths
}
puts [format "floorplan: cells %.0f um2 x %.2f / %.2f + macros %.0f um2 = core %.0f x %.0f um" \
    $cell_area $growth_allowance $target_utilization $macro_area $core_width $core_height]

# outline
# margins on the site and row grids, so that cell pins stay on the routing tracks
set margin_x 15.64
set margin_y 16.32
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/make_tracks.tcl

# bands
# the bands share the free height equally. Band 2 holds few cells but carries
# the traffic of all five segment memories, and sized by its cells it was the
# thinnest band and overflowed.
set south_band_minimum 20.0
set free_height [expr {$core_height - [tcl::mathop::+ {*}$row_heights] - $south_band_minimum}]
if {$outline eq "1.0"} {
    foreach band {north_band band_1 band_2} {
        set $band [expr {$free_height / 3}]
    }
} else {
    # the other outlines share it by each band's horizontal traffic
    set total [tcl::mathop::+ {*}[dict values $band_tracks]]
    foreach band {north_band band_1 band_2} {
        set $band [expr {$free_height * [dict get $band_tracks $band] / $total}]
    }
}

# SRAM top edges on the global-route grid (6.9 um from the die's origin).
# An edge 0.8 um above a grid line left the routing cell across it almost no
# vertical capacity, and all the overflow stood in those cells; with the edges
# on the grid the same placement routed without overflow (run: macro edges on
# the routing grid).
set groute_cell 6.9
proc top_edge_above {y} {
    global groute_cell
    return [expr {round(ceil($y / $groute_cell - 1e-6) * $groute_cell * 1000) / 1000.0}]
}

# rows from the south up, so that the north band takes what the snapping leaves
set row_tops {}
set bottom [expr {$core_bottom + $south_band_minimum}]
foreach height [lreverse $row_heights] band [list $band_2 $band_1 0.0] {
    set top [top_edge_above [expr {$bottom + $height}]]
    set row_tops [linsert $row_tops 0 $top]
    set bottom [expr {$top + $band}]
}
set south_band [expr {[lindex $row_tops end] - [lindex $row_heights end] - $core_bottom}]
set north_band [expr {$core_top - [lindex $row_tops 0]}]
if {$north_band < 4 * $macro_halo} {
    error "floorplan: the north band is only $north_band um high"
}
puts [format "floorplan: bands north %.1f, 1 %.1f, 2 %.1f, south %.1f um" $north_band $band_1 $band_2 $south_band]

# macros, flush with the core at both ends of each row
set channels {}
foreach row $macro_rows row_top $row_tops row_height $row_heights gaps $row_gaps {
    set x $core_left
    foreach {name orientation} $row gap [concat $gaps 0] {
        lassign [macro_size $name] macro_width macro_height
        if {$macro_height == $row_height} {
            set y [expr {$row_top - $macro_height}]
        } else {
            # a lower macro keeps its bottom edge level with the row's bottom
            set y [expr {[top_edge_above [expr {$row_top - $row_height + $macro_height}]] - $macro_height}]
        }
        set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
        if {$name eq [lindex $row end-1]} {
            set x [expr {$core_right - $macro_width}]
        }
        place_macro -macro_name $name/u_sram -location [list $x $y] -orientation $orientation -exact
        if {$x > $core_left} {
            lappend channels [list $left_edge [expr {max($y, $left_bottom)}] $x [expr {min($y + $macro_height, $left_top)}]]
        }
        set left_edge [expr {$x + $macro_width}]
        set left_bottom $y
        set left_top [expr {$y + $macro_height}]
        set x [expr {$x + $macro_width + $gap}]
    }
    puts [format "floorplan: row at %.2f um, gaps %s um" $row_top [join [lmap gap $gaps {format %.1f $gap}] ", "]]
}

# macro checks
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [[ord::get_db_block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "floorplan: [$inst getName] is not placed"
    }
    if {[$inst getOrient] ni $allowed_orientations} {
        error "floorplan: [$inst getName] has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        error "floorplan: [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}

# rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# channels
if {$outline eq "1.0"} {
    # logic in the gaps between the macros of a row draws nets across the
    # macro beside it. Keep the gaps for routing and buffers wherever the
    # bands alone hold the cells at the placement density.
    set band_rows [expr {$core_width * ($north_band + $band_1 + $band_2 + $south_band - 6 * $macro_halo)}]
    set band_density [expr {$cell_area * $placed_growth / $band_rows}]
    if {$band_density <= $placement_density} {
        foreach channel $channels {
            create_blockage -region $channel -soft
        }
        puts [format "floorplan: gaps kept free, the bands hold the cells at %.2f" $band_density]
    } else {
        puts [format "floorplan: gaps open to cells, the bands alone would hold them at %.2f" $band_density]
    }
} else {
    # the gaps carry only routes: no rows, so no cells, rails or straps.
    # The short rows that cut_rows leaves between the keep-outs at a gap's
    # ends go too, since the grid cannot reach them without a strap in the gap.
    set removed 0
    set reach [ord::microns_to_dbu [expr {2 * $macro_halo}]]
    foreach gap [macro_gaps] {
        lassign $gap west east x0 y0 x1 y1
        foreach row [[ord::get_db_block] getRows] {
            set box [$row getBBox]
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] > $y0 - $reach && [$box yMin] < $y1 + $reach} {
                odb::dbRow_destroy $row
                incr removed
            }
        }
    }
    puts "floorplan: $removed rows removed from the gaps"
}

# pins
set core_center [expr {($core_left + $core_right) / 2}]
set north_band_bottom [expr {$core_top - $north_band}]
set_io_pin_constraint -pin_names [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tready s_axis_tuser[*] s_axis_tlast}] \
    -region top:[expr {$core_left + 100}]-[expr {$core_center - 40}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
    -region top:[expr {$core_center - 20}]-[expr {$core_center + 20}]
set_io_pin_constraint -pin_names [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tready m_axis_tuser[*] m_axis_tlast}] \
    -region top:[expr {$core_center + 40}]-[expr {$core_right - 100}]
set_io_pin_constraint -pin_names [get_ports {ring_clk ring_rst_n ring_in_data[*] ring_in_valid}] \
    -region left:$north_band_bottom-[expr {$core_top - 20}]
set_io_pin_constraint -pin_names [get_ports {ring_out_data[*] ring_out_valid}] \
    -region right:$north_band_bottom-[expr {$core_top - 20}]
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}] \
    -region bottom:[expr {$core_center - 200}]-[expr {$core_center + 200}]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2

save_stage floorplan
