source flow/common.tcl
source flow/net_names.tcl

# revision
# the stepping is an ECO on the base's routed database and keeps its own
# final database beside its route
set revision [expr {[info exists ::env(FINAL_REVISION)] ? $::env(FINAL_REVISION) : "drv"}]
set revision_builds {drv build/flow drv_eco build/eco}
set revision_routes {drv build/flow/close.odb drv_eco build/eco/route.odb}
if {![dict exists $revision_builds $revision]} {
    error "final: unknown revision $revision, not one of [dict keys $revision_builds]"
}
set final_build [dict get $revision_builds $revision]

# the stepping's views carry its own limits, 60 ps of hold uncertainty and
# 0.75 ns of transition
if {$revision eq "drv_eco"} {
    set ::drv_stepping extended
}
set handoff build/handoff/$revision
# the slow corner is timed with the maximum RC and the fast with the minimum
set corner_spefs [dict create slow $handoff/drv_top_max.spef fast $handoff/drv_top_min.spef]
file mkdir $handoff

# FINAL_VIEW selects what this session writes: the final database and
# netlists by default, or the abstract, one mode and corner's
# timing model, or one mode's constraints
set view [expr {[info exists ::env(FINAL_VIEW)] ? $::env(FINAL_VIEW) : "layout"}]
set mode [expr {[info exists ::env(FINAL_MODE)] ? $::env(FINAL_MODE) : ""}]
set corner [expr {[info exists ::env(FINAL_CORNER)] ? $::env(FINAL_CORNER) : ""}]
if {$view in {model sdc} && $mode ni {func shift}} {
    error "final: the $view view needs FINAL_MODE func or shift, not '$mode'"
}
if {$view eq "model" && $corner ni {slow fast}} {
    error "final: the model view needs FINAL_CORNER slow or fast, not '$corner'"
}
set mode_constraints [expr {[info exists ::env(FINAL_SDC)] ? $::env(FINAL_SDC) : "constraints/drv_$mode.sdc"}]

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

proc text_of {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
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
    puts "final: every driver of a connected net annotated"
}

# met5 shapes of a supply net, in microns, vias left out
proc supply_straps {net_name} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "final: no supply net $net_name"
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
                continue
            }
            lappend straps [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
        }
    }
    return [lsort -real -index 1 $straps]
}

switch $view {
    layout {
        # design
        read_cell_views
        read_db [dict get $revision_routes $revision]
        set ::clock_tree_built 1
        read_constraints
        connect_supplies
        set block [ord::get_db_block]

        # net names
        set renamed [rename_nets_apart_from_instances]
        puts "final: $renamed nets renamed apart from their driving instances"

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
            error "final: $unrouted signal nets have no detailed routing"
        }

        # layout views
        write_db $final_build/6_final.odb
        write_def $final_build/6_final.def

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
        write_verilog -remove_cells $physical_cells $final_build/6_final.v
        write_verilog -include_pwr_gnd $final_build/6_final_pg.v
        puts "final: $revision database and netlists in $final_build"
    }
    abstract {
        read_db $final_build/6_final.odb
        set block [ord::get_db_block]
        set lef_path $handoff/drv_top.lef
        write_abstract_lef -bloat_occupied_layers $lef_path

        # supply pins
        # the writer blocks met5 over the whole block, which would stop the
        # top's met5 grid at its edge, so the supply pins are written again
        # from the met5 straps and met5 leaves the obstruction
        set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
        set supply_pins ""
        foreach {net use} {VDD POWER VSS GROUND} {
            set straps [supply_straps $net]
            if {[llength $straps] == 0} {
                error "final: $net has no met5 straps"
            }
            append supply_pins "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n"
            foreach strap $straps {
                append supply_pins "    PORT\n      LAYER met5 ;\n"
                append supply_pins [format "        RECT  %.3f %.3f %.3f %.3f ;\n" {*}$strap]
                append supply_pins "    END\n"
            }
            append supply_pins "  END $net\n"
            set strap_count($net) [llength $straps]

            # strap positions
            set centres {}
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$x0 == 0 && abs($x1 - $die_width) < 0.001} {
                    lappend centres [expr {($y0 + $y1) / 2}]
                } else {
                    puts [format "final: %s met5 piece from %.2f to %.2f um at y %.2f um does not span the die" \
                        $net $x0 $x1 [expr {($y0 + $y1) / 2}]]
                }
            }
            set pitches {}
            foreach lower [lrange $centres 0 end-1] upper [lrange $centres 1 end] {
                lappend pitches [format %.2f [expr {$upper - $lower}]]
            }
            puts [format "final: %s %d met5 straps, %d across the die, centres %.2f to %.2f um, pitch %s um" \
                $net [llength $straps] [llength $centres] [lindex $centres 0] [lindex $centres end] \
                [join [lsort -unique $pitches] ,]]
        }

        # pins and obstruction in the file
        set lines {}
        set skip ""
        set in_obstruction 0
        set dropped 0
        foreach line [split [text_of $lef_path] "\n"] {
            if {$skip ne ""} {
                if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $skip} {
                    set skip ""
                }
                continue
            }
            if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> skip]} {
                continue
            }
            if {[regexp {^\s*OBS\s*$} $line]} {
                lappend lines [string trimright $supply_pins "\n"]
                set in_obstruction 1
            } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                set dropped [expr {$layer eq "met5"}]
            } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
                set in_obstruction 0
                set dropped 0
            }
            if {!$dropped} {
                lappend lines $line
            }
        }
        write_text $lef_path [join $lines "\n"]

        # checks on the file as written
        set pin ""
        set in_obstruction 0
        set obstructed {}
        foreach line [split [text_of $lef_path] "\n"] {
            if {$in_obstruction} {
                if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                    lappend obstructed $layer
                } elseif {[regexp {^\s*END\s*$} $line]} {
                    set in_obstruction 0
                }
            } elseif {[regexp {^\s*OBS\s*$} $line]} {
                set in_obstruction 1
            } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
                set lef_use($pin) ""
                set lef_ports($pin) 0
                set lef_layers($pin) {}
                set lef_rects($pin) 0
            } elseif {$pin eq ""} {
                continue
            } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
                set pin ""
            } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
                set lef_use($pin) $use
            } elseif {[regexp {^\s*PORT\s*$} $line]} {
                incr lef_ports($pin)
            } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                lappend lef_layers($pin) $layer
            } elseif {[regexp {^\s*RECT\s} $line]} {
                incr lef_rects($pin)
            }
        }
        set port_count 0
        foreach bterm [$block getBTerms] {
            if {![info exists lef_use([$bterm getName])]} {
                error "final: port [$bterm getName] is missing from the abstract"
            }
            incr port_count
        }
        if {[array size lef_use] != $port_count} {
            error "final: the abstract has [array size lef_use] pins for $port_count ports"
        }
        foreach {net use} {VDD POWER VSS GROUND} {
            if {$lef_use($net) ne $use} {
                error "final: $net is USE '$lef_use($net)' in the abstract, not $use"
            }
            set layers [lsort -unique $lef_layers($net)]
            if {$layers ne "met5" || $lef_ports($net) != $strap_count($net) \
                    || [llength $lef_layers($net)] != $strap_count($net) || $lef_rects($net) != $strap_count($net)} {
                error "final: $net has $lef_ports($net) ports on [join $layers ,] for $strap_count($net) met5 straps"
            }
        }
        foreach layer {met1 met2 met3 met4} {
            if {$layer ni $obstructed} {
                error "final: the abstract does not obstruct $layer"
            }
        }
        if {"met5" in $obstructed} {
            error "final: the abstract still obstructs met5"
        }
        puts "final: abstract with $port_count pins, VDD on $strap_count(VDD) and VSS on $strap_count(VSS) met5 straps, obstruction on [join $obstructed {, }]"
    }
    model {
        # one corner per session, since with both corners loaded the fast
        # model takes its clock-to-output times from the slow corner
        set cell_library [dict get {
            slow sky130_fd_sc_hd__ss_100C_1v60.lib
            fast sky130_fd_sc_hd__ff_n40C_1v95.lib
        } $corner]
        read_liberty $cell_libs/$cell_library
        foreach master $sram_masters {
            read_liberty $macro_views/$master.lib
        }
        read_db $final_build/6_final.odb

        # constraints, then parasitics
        # a load that the constraints set after the parasitics are read stays
        # on the port while the model is written, which put the 20 fF of
        # set_load into the clock pin's capacitance and 0.1 ns into its
        # insertion, so the constraints come first here
        # write_timing_model counts the port drivers into every arc (buf_16
        # in place of buf_4 took 0.122 ns off the slow model's clk insertion),
        # and the top times its own drivers, so the constraints are read
        # without them
        set ::clock_tree_built 1
        rename set_driving_cell ""
        proc set_driving_cell {args} {}
        read_without_warnings {read_sdc $mode_constraints}
        read_without_warnings {read_spef [dict get $corner_spefs $corner]}
        check_annotation

        # timing model
        # the model is written without the port delays, loads and derates of
        # the constraints, which write_timing_model sets aside while it works
        set model $handoff/drv_top_${mode}_$corner.lib
        write_timing_model -library_name drv_top_${mode}_$corner -cell_name drv_top $model

        set text [text_of $model]
        set block [ord::get_db_block]
        foreach bterm [$block getBTerms] {
            if {[string first "pin(\"[$bterm getName]\")" $text] < 0} {
                error "final: port [$bterm getName] is missing from $model"
            }
        }

        # clock insertion
        foreach clock {clk ring_clk} {
            set start [string first "pin(\"$clock\")" $text]
            set group [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
            foreach type {min_clock_tree_path max_clock_tree_path} {
                set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
                if {![regexp $pattern $group -> latency]} {
                    error "final: no $type of $clock in $model"
                }
                puts "final: $mode $corner $clock $type rise $latency ns"
            }
        }
        puts "final: timing model $model"
    }
    sdc {
        # design
        read_cell_views
        read_db $final_build/6_final.odb
        foreach spef_corner {slow fast} {
            read_without_warnings {read_spef -corner $spef_corner [dict get $corner_spefs $spef_corner]}
        }

        # constraints
        # the port budgets resolve to the register nearest the mean clock
        # arrival of this layout, so read the parasitics first
        set ::clock_tree_built 1
        read_without_warnings {read_sdc $mode_constraints}
        set constraints $handoff/drv_$mode.sdc
        write_sdc -no_timestamp $constraints

        # the written file must stand alone, without the sign-off tool's
        # procedures that the project's constraints source
        set sdc [text_of $constraints]
        foreach line [split $sdc "\n"] {
            if {[regexp {^\s*source\M} $line] || [regexp {mean_clock_arrival|at_mean_arrival|clock_arrival::} $line]} {
                error "final: $constraints does not stand alone: $line"
            }
        }
        foreach clock {clk ring_clk} {
            if {![regexp "create_clock -name $clock " $sdc]} {
                error "final: no clock $clock in $constraints"
            }
            if {[string first "set_propagated_clock \[get_clocks {$clock}\]" $sdc] < 0} {
                error "final: $clock is not propagated in $constraints"
            }
            set budget [string map [list CLOCK $clock] {set_input_delay [^\n]*-clock \[get_clocks \{CLOCK\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}]
            if {![regexp $budget $sdc -> reference]} {
                error "final: no port budget of $clock against a register in $constraints"
            }
            puts "final: $mode $clock port budgets against $reference"
        }
        set budgets [regexp -all -line {^set_(input|output)_delay } $sdc]
        puts "final: $mode mode constraints $constraints, $budgets port delays"
    }
    default {
        error "final: unknown view $view"
    }
}
