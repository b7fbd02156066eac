source flow/common.tcl

if {![info exists ::env(CHECK_DB)]} {
    error "check_floorplan: set CHECK_DB to the placed database"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set misses 0

# a miss listed in signoff/pending under its key is reported and not counted
set listed [pending_keys]
set listed_misses {}
proc miss {key message} {
    global misses listed listed_misses
    if {$key in $listed} {
        puts "pending $key: $message"
        lappend listed_misses $key
    } else {
        puts "miss $key: $message"
        incr misses
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# utilization: cells and taps over the core outside the macros
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
# placed, the cells must leave the growth allowance below the target; routed,
# they must reach it within two points
set stage placed
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
if {$stage eq "routed"} {
    set lowest [expr {$target_utilization - 0.02}]
    set highest [expr {$target_utilization + 0.02}]
} else {
    set lowest [expr {$target_utilization / $growth_allowance}]
    set highest $target_utilization
}
puts [format "utilization %.1f%% of the core outside the macros, %s (window %.1f%% to %.1f%%)" \
    [expr {100 * $utilization}] $stage [expr {100 * $lowest}] [expr {100 * $highest}]]
if {$utilization > $highest} {
    miss utilization "the cells exceed the target"
}
if {$utilization < $lowest} {
    miss utilization "the core is larger than the target needs"
}

# aspect: for 1.0 the target, unless the widest macro row with its minimum
# gaps sets the width; for the other outlines their own aspect
set width [microns [$core dx]]
set height [microns [$core dy]]
set aspect [expr {$width / $height}]
if {$outline eq "1.0"} {
    set row_widths {}
    foreach inst $macros {
        set box [$inst getBBox]
        set row [$box yMax]
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
                set row [expr {max($row, [$other_box yMax])}]
            }
        }
        dict lappend row_widths $row [microns [$box getDX]]
    }
    set widest_row 0.0
    dict for {row widths} $row_widths {
        set needed [expr {[tcl::mathop::+ {*}$widths] + ([llength $widths] - 1) * ($minimum_gap + 0.46)}]
        set widest_row [expr {max($widest_row, $needed)}]
    }
    puts [format "core %.0f x %.0f um, aspect %.2f, widest macro row needs %.0f um" $width $height $aspect $widest_row]
    if {abs($aspect - $target_aspect) > 0.1 && $width > $widest_row + 1.0} {
        miss aspect [format "core aspect %.2f" $aspect]
    }
} else {
    set die_aspect [expr {double([$die dx]) / [$die dy]}]
    puts [format "outline %s: die aspect %.3f against %.2f" $outline $die_aspect [dict get $outline_settings aspect]]
    if {abs($die_aspect - [dict get $outline_settings aspect]) > 0.01} {
        miss aspect [format "die aspect %.3f" $die_aspect]
    }
}

# macros: count, orientation, gaps and keep-outs
if {[llength $macros] != 10} {
    miss macros "[llength $macros] macros, not 10"
}
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ni $allowed_orientations} {
        miss macros "$name has orientation [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        miss macros "$name is not fixed"
    }
    set box [$inst getBBox]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box xMin] < [$box xMax]} {
            continue
        }
        if {$outline eq "1.0" && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
            if {$gap < $minimum_gap} {
                miss macros [format "%.1f um between %s and %s" $gap $name [$other getName]]
            }
        }
    }
    foreach {edge flush} [list xMin [$core xMin] xMax [$core xMax]] {
        set distance [microns [expr {abs([$box $edge] - $flush)}]]
        if {$distance > 0 && $distance < 14} {
            miss macros [format "%s stands %.2f um off the core edge" $name $distance]
        }
    }
}
# each gap of the other outlines at least as wide as its tracks need, and
# free of rows
if {$outline ne "1.0"} {
    foreach gap [macro_gaps] {
        lassign $gap west east x0 y0 x1 y1
        if {![dict exists $gap_tracks [list $west $east]]} {
            miss macros "$west and $east are neighbours without a track count"
            continue
        }
        set needed [gap_minimum [dict get $gap_tracks [list $west $east]]]
        set gap_width [microns [expr {$x1 - $x0}]]
        puts [format "gap %s-%s: %.1f um, at least %.1f um" $west $east $gap_width $needed]
        if {$gap_width < $needed} {
            miss macros [format "%.1f um between %s and %s, under its %.1f um" $gap_width $west $east $needed]
        }
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                miss macros "row [$row getName] lies in the gap between $west and $east"
            }
        }
    }
}
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMin] < [$keep_out xMax] + $halo && [$keep_out xMin] - $halo < [$box xMax]
            && [$box yMin] < [$keep_out yMax] + $halo && [$keep_out yMin] - $halo < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] inside the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders > 0} {
    miss keepouts "$intruders cells inside a macro keep-out of $macro_halo um"
}

# pins: sides and layers
set die [$block getDieArea]
set pin_sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pin_box [$bterm getBBox]
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {[lsort -unique $layers] ne "met5"} {
            miss pins "supply pin $name on [lsort -unique $layers]"
        }
        continue
    }
    foreach layer [lsort -unique $layers] {
        if {$layer ni $pin_layers} {
            miss pins "pin $name on $layer"
        }
    }
    if {[$pin_box yMax] == [$die yMax]} {
        set side north
    } elseif {[$pin_box yMin] == [$die yMin]} {
        set side south
    } elseif {[$pin_box xMin] == [$die xMin]} {
        set side west
    } elseif {[$pin_box xMax] == [$die xMax]} {
        set side east
    } else {
        set side inside
    }
    dict set pin_sides $name [list $side [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
}

set center [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_left [$die xMax]
set clock_right [$die xMin]
foreach name {clk rst_n} {
    lassign [dict get $pin_sides $name] side x
    set clock_left [expr {min($clock_left, $x)}]
    set clock_right [expr {max($clock_right, $x)}]
}
foreach {pattern wanted} {
    clk north rst_n north s_axis_* north-west m_axis_* north-east
    ring_clk west ring_rst_n west ring_in_* west ring_out_* east
    scan_* south test_mode south
} {
    foreach name [dict keys $pin_sides $pattern] {
        lassign [dict get $pin_sides $name] side x
        set ok [expr {$side eq [lindex [split $wanted -] 0]}]
        if {$wanted eq "north-west"} {
            set ok [expr {$ok && $x < $center && $x < $clock_left}]
        }
        if {$wanted eq "north-east"} {
            set ok [expr {$ok && $x > $center && $x > $clock_right}]
        }
        if {!$ok} {
            miss pin_sides "pin $name lies $side, not $wanted"
        }
        dict unset pin_sides $name
    }
}
foreach name [dict keys $pin_sides] {
    miss pin_sides "pin $name has no side rule"
}

# routing layers: met5 carries only supply
set config [open flow/config.mk]
set config_text [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER = (\S+)$} $config_text -> max_layer] || $max_layer ne $top_signal_layer} {
    miss layers "the synthesis configuration does not stop signals at $top_signal_layer"
}
set top_level [[[[ord::get_db] getTech] findLayer $top_signal_layer] getRoutingLevel]
set path_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
set high_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getSWires]] > 0} {
        miss layers "signal net [$net getName] has special wiring"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $path_codes && [[$decoder getLayer] getRoutingLevel] > $top_level} {
            incr high_nets
            break
        }
    }
}
if {$high_nets > 0} {
    miss layers "$high_nets signal nets routed above $top_signal_layer"
}
# scan chains, once stitched: one from each scan_in port to an SCD pin
set stitched 0
foreach inst $cells {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
        set stitched 1
        break
    }
}
if {$stitched} {
    set chains 0
    for {set index 0} {$index < $scan_chains} {incr index} {
        set port [$block findBTerm "scan_in\[$index\]"]
        set reached 0
        set nets [list [$port getNet]]
        set seen {}
        while {[llength $nets] && !$reached} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set reached 1
                    break
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        incr chains $reached
    }
    puts "scan: $chains of $scan_chains chains stitched from their ports"
    if {$chains != $scan_chains} {
        miss scan "$chains scan chains, not $scan_chains"
    }
} else {
    puts "scan: not stitched yet"
}

if {$misses > 0} {
    puts "check_floorplan: $misses misses"
    exit 1
}
if {[llength $listed_misses] > 0} {
    puts "check_floorplan: clean apart from the pending [lsort -unique $listed_misses]"
} else {
    puts "check_floorplan: clean"
}
