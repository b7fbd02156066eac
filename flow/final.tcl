source flow/common.tcl

set handoff build/handoff
set spef $handoff/drv_top.spef
file mkdir $handoff

# FINAL_VIEW selects what this session writes, the layout views by default,
# or one corner's timing model, or one mode's constraints
if {[info exists ::env(FINAL_VIEW)]} {
    set view $::env(FINAL_VIEW)
} else {
    set view layout
}

# stops on any warning while a file is read, such as a name that matches nothing
proc read_without_warnings {command} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "final: $message"
    }
    if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $log warning]} {
        error "final: $warning"
    }
}

proc check_annotation {} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set report [utl::redirectStringEnd]
    if {![regexp {Found \d+ unannotated drivers} $report]} {
        error "final: no count of unannotated drivers in the annotation report"
    }

    # outputs left open, such as unused Q_N pins and the clock tree's dummy
    # loads, count as unannotated drivers, so only a driver of a net with a
    # load counts here
    set unannotated 0
    foreach line [split $report "\n"] {
        if {$line eq "" || [regexp {^Found \d+ } $line]} {
            continue
        }
        if {![regexp {^ (\S+)$} $line -> name]} {
            error "final: unparsed line in the annotation report: $line"
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "final: no pin $name from the annotation report"
        }
        if {![$pin is_top_level_port]} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                continue
            }
        }
        incr unannotated
        if {$unannotated <= 10} {
            puts "unannotated driver $name"
        }
    }
    if {$unannotated > 0} {
        error "final: $unannotated drivers of connected nets have no extracted parasitics"
    }
    puts "final: every driver of a connected net annotated from $::spef"
}

switch $view {
    layout {
        # design
        read_cell_views
        read_db $build/route.odb
        set ::clock_tree_built 1
        read_constraints
        connect_supplies
        set block [ord::get_db_block]

        # net names
        # the clock tree stage names each buffer's output net after the
        # buffer, and a parasitics reader takes a node such as clock_leaf_29:22
        # for pin 22 of the instance clock_leaf_29 instead of a node of the
        # net (STA-1652 on reading back the first routed SPEF), so such nets
        # take a suffix
        set instance_names [dict create]
        foreach inst [$block getInsts] {
            dict set instance_names [$inst getName] 1
        }
        set renamed 0
        foreach net [$block getNets] {
            set name [$net getName]
            if {[dict exists $instance_names $name]} {
                if {[$block findNet ${name}_net] ne "NULL"} {
                    error "final: a net ${name}_net is already there"
                }
                $net rename ${name}_net
                incr renamed
            }
        }
        puts "final: $renamed nets renamed apart from their driving instances"

        # layout views
        write_db $build/6_final.odb
        write_def $build/6_final.def

        # netlists
        set physical_cells {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signal_pins 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND}} {
                        incr signal_pins
                    }
                }
                if {$signal_pins == 0} {
                    lappend physical_cells [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical_cells $build/6_final.v
        write_verilog -include_pwr_gnd $build/6_final_pg.v

        # abstract
        write_abstract_lef -bloat_occupied_layers $handoff/drv_top.lef
        set channel [open $handoff/drv_top.lef]
        set lef [read $channel]
        close $channel
        set abstract_pins [dict create]
        foreach {match name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $lef] {
            dict set abstract_pins $name 1
        }
        foreach bterm [$block getBTerms] {
            if {![dict exists $abstract_pins [$bterm getName]]} {
                error "final: port [$bterm getName] is missing from the abstract"
            }
        }
        if {[dict size $abstract_pins] != [llength [$block getBTerms]]} {
            error "final: the abstract has [dict size $abstract_pins] pins for [llength [$block getBTerms]] ports"
        }
        puts "final: abstract with [dict size $abstract_pins] pins"

        # routing
        set unrouted 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                continue
            }
            if {[$net getWire] eq "NULL"} {
                incr unrouted
                if {$unrouted <= 10} {
                    puts "unrouted net [$net getName]"
                }
            }
        }
        if {$unrouted > 0} {
            error "final: $unrouted signal nets have no detailed routing to extract"
        }

        # extraction
        # the platform's rules hold one nominal RC corner, which serves both
        # timing corners. Extraction drops the router's patches from the
        # database, so it runs only after the database is written.
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef

        # timing
        read_without_warnings {read_spef $spef}
        check_annotation
        report_timing_summary
        report_check_types -max_slew -max_capacitance -max_fanout
    }
    slow -
    fast {
        # one corner per session, since with both corners loaded the fast
        # model takes its clock-to-output times from the slow corner
        set cell_library [dict get {
            slow sky130_fd_sc_hd__ss_100C_1v60.lib
            fast sky130_fd_sc_hd__ff_n40C_1v95.lib
        } $view]
        read_liberty $cell_libs/$cell_library
        foreach master $sram_masters {
            read_liberty $macro_views/$master.lib
        }
        read_db $build/6_final.odb
        set ::clock_tree_built 1
        read_constraints
        read_without_warnings {read_spef $spef}
        check_annotation

        # timing model
        # the constraints of the flow set no case on scan_en and test_mode, so
        # the model keeps the arcs of both modes
        write_timing_model -library_name drv_top_$view -cell_name drv_top $handoff/drv_top_$view.lib
        puts "final: timing model $handoff/drv_top_$view.lib"
    }
    func -
    shift {
        # design
        read_cell_views
        read_db $build/6_final.odb
        read_without_warnings {read_spef $spef}

        # constraints
        # the port budgets resolve to the register nearest the mean clock
        # arrival of this layout, so read the parasitics first
        set ::clock_tree_built 1
        read_without_warnings {read_sdc constraints/drv_$view.sdc}
        write_sdc -no_timestamp $handoff/drv_$view.sdc
        set channel [open $handoff/drv_$view.sdc]
        set sdc [read $channel]
        close $channel
        foreach clock {clk ring_clk} {
            if {![regexp "create_clock -name $clock " $sdc]} {
                error "final: no clock $clock in $handoff/drv_$view.sdc"
            }
        }
        puts "final: $view mode constraints $handoff/drv_$view.sdc"
    }
    default {
        error "final: unknown view $view"
    }
}
