set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set macro_views build/flowtmp
set netlist $build/1_synth.v
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8}
# the thread count is pinned, since a stage repeats exactly only at a fixed count
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# floorplan targets
set target_utilization 0.45
set growth_allowance 1.35
set placed_growth 1.25
set placement_density 0.5
set target_aspect 1.3
set macro_halo 2.72
set minimum_gap 100.0
set allowed_orientations {R0 MX MY}
set top_signal_layer met4
set pin_layers {met2 met3}
set scan_chains 9

# outline
# 1.0 is release 1.0's die: the widest macro row with gaps of at least
# $minimum_gap and the grid's straps through the gaps. The others give the
# die area and aspect, size each gap by the tracks that cross it and keep
# the gaps free of rows and straps (floorplan document, gaps).
set outline 1.0
if {[info exists ::env(FLOW_OUTLINE)]} {
    set outline $::env(FLOW_OUTLINE)
}
set outlines {
    1.0 {}
    4.20 {die_area 4200000 aspect 1.30}
    4.05 {die_area 4050000 aspect 1.30}
}
if {![dict exists $outlines $outline]} {
    error "outline $outline is not one of [dict keys $outlines]"
}
set outline_settings [dict get $outlines $outline]

# signal and clock tracks at the widest cut through each gap, on the
# release 1.0 database (scripts/gap_traffic.tcl)
set gap_tracks {
    {u_ram_rdisp u_ram_above_int} 73
    {u_ram_above_int u_ram_above_disp} 159
    {u_ram_above_disp u_ram_sweep1} 74
    {u_ram_sweep0 u_ram_seg0} 156
    {u_ram_seg0 u_ram_seg1} 144
    {u_ram_seg2 u_ram_seg3} 90
    {u_ram_seg3 u_ram_seg4} 61
}
# horizontal tracks that each band needs, in micrometres of release 1.0's
# band: its height times the share of the met3 tracks in use at the band's
# busiest column in that release's global route (scripts/guide_overflow.py)
set band_tracks {north_band 121.7 band_1 176.6 band_2 166.4}
# a gap is at least wide enough that its widest cut takes this share of the
# met2 and met4 tracks that global routing may use there, the load of the
# busiest gap of release 1.0
set gap_track_load 0.7

# global route
set groute_input cts
set groute_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# repair margins
# a transition and hold margin in the base flow keeps the next stepping's
# scope small: 0.75 ns nets and 60 ps of hold
set slew_margin 50
set setup_margin 0.05
set hold_margin 0.06

proc read_cell_views {} {
    global cell_libs macro_views sram_masters
    define_corners slow fast
    read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
    foreach master $sram_masters {
        read_liberty -corner slow $macro_views/$master.lib
        read_liberty -corner fast $macro_views/$master.lib
    }
}

# stops on any warning while the constraints are read, such as a name that matches nothing
proc read_constraints {} {
    global platform
    utl::teeStringBegin
    set failed [catch {read_sdc constraints/drv.sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "constraints: $message"
    }
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log warning]} {
        error "constraints: $warning"
    }
    source $platform/setRC.tcl

    # the probe cells have their output on met5, above the signal layers, and
    # the lpflow cells need a second supply
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]
}

# scan inputs that scan_replace left open wait for stitching: they are the
# only unconstrained endpoints allowed
proc check_constraints {} {
    utl::redirectStringBegin
    set clean [check_setup -verbose]
    set report [utl::redirectStringEnd]
    if {$clean} {
        return
    }

    set open_scan_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] in {SCD SCE}} {
                dict set open_scan_pins [string map {\\ ""} [$iterm getName /]] 1
            }
        }
    }

    set section ""
    set failures 0
    foreach line [split $report "\n"] {
        if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} {
            if {![string match "unconstrained endpoint*" $section]} {
                puts $line
                incr failures
            }
        } elseif {[string match "unconstrained endpoint*" $section] && [regexp {^\s+(\S+)$} $line -> name]} {
            if {![dict exists $open_scan_pins $name]} {
                puts "unconstrained endpoint $name"
                incr failures
            }
        }
    }
    if {$failures > 0} {
        error "check_setup found $failures unconstrained or unclocked items"
    }
}

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
    global_connect

    set missing 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                incr missing
                if {$missing <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$missing > 0} {
        error "$missing supply pins are not on VDD or VSS"
    }
}

proc report_timing_summary {} {
    set setup_wns [sta::worst_slack -corner slow -max]
    set setup_tns [sta::total_negative_slack -corner slow -max]
    set hold_wns [sta::worst_slack -corner fast -min]
    set hold_tns [sta::total_negative_slack -corner fast -min]
    puts [format "timing: setup ss_100C_1v60 wns %.3f tns %.2f, hold ff_n40C_1v95 wns %.3f tns %.2f ns" \
        $setup_wns $setup_tns $hold_wns $hold_tns]
}

# parasitics from global routing where the database has guides, else from
# placement; returns which
proc estimate_available_parasitics {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getGuides]] > 0} {
            estimate_parasitics -global_routing
            return "global routing"
        }
    }
    estimate_parasitics -placement
    return placement
}

# keys of the project's own checks listed in signoff/pending, those without a colon
proc pending_keys {} {
    set keys {}
    if {![file exists signoff/pending]} {
        return $keys
    }
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
        set key [lindex [regexp -inline {^\S+} $line] 0]
        if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} {
            lappend keys $key
        }
    }
    close $file
    return $keys
}

# gaps between neighbouring macros of a row, each as {west east x0 y0 x1 y1}
# in database units, the height being what both macros share
proc macro_gaps {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set gaps {}
    foreach inst $macros {
        set box [$inst getBBox]
        set east ""
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$other_box xMin] >= [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]
                    && ($east eq "" || [$other_box xMin] < [[$east getBBox] xMin])} {
                set east $other
            }
        }
        if {$east ne ""} {
            set east_box [$east getBBox]
            lappend gaps [list [string map {/u_sram ""} [$inst getName]] [string map {/u_sram ""} [$east getName]] \
                [$box xMax] [expr {max([$box yMin], [$east_box yMin])}] \
                [$east_box xMin] [expr {min([$box yMax], [$east_box yMax])}]]
        }
    }
    return $gaps
}

# narrowest width of a gap that carries this many tracks at its widest cut
proc gap_minimum {tracks} {
    global groute_adjustments gap_track_load
    set per_micron 0.0
    foreach name {met2 met4} {
        set layer [[ord::get_db_tech] findLayer $name]
        set per_micron [expr {$per_micron + (1.0 - [dict get $groute_adjustments $name]) / [ord::dbu_to_microns [$layer getPitch]]}]
    }
    return [expr {$tracks / $gap_track_load / $per_micron}]
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# Drivers that repair_design leaves over the slew limit take the strongest
# cell of their kind. In two routed passes it never changed the nand2_1 on
# seg_wr_data[159] and on sweep0_wr_data[31], at 3.2 to 3.5 ns, for a reason
# inside the tool that was not found. Returns the number of cells upsized.
proc upsize_slew_violators {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set report [utl::redirectStringEnd]
    set drivers [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
            dict set drivers [get_cells -of_objects $driver] 1
        }
    }
    set upsized 0
    foreach cell [dict keys $drivers] {
        set master [get_property $cell ref_name]
        if {[[sta::sta_to_db_inst $cell] isDoNotTouch]
            || ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> kind size]} {
            continue
        }
        set strongest ""
        foreach candidate [get_lib_cells -quiet */${kind}_*] {
            if {[regexp "^${kind}_(\\d+)\$" [get_name $candidate] -> drive] && $drive > $size} {
                set size $drive
                set strongest [get_name $candidate]
            }
        }
        if {$strongest ne ""} {
            puts "upsize: [get_full_name $cell] $master to $strongest"
            replace_cell $cell $strongest
            incr upsized
        }
    }
    return $upsized
}
