source flow/common.tcl

if {![info exists ::env(TRAFFIC_DB)]} {
    error "gap_traffic: set TRAFFIC_DB to a routed database"
}
read_db $::env(TRAFFIC_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# macro rows, north to south
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set rows {}
foreach inst [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $macros] {
    set box [$inst getBBox]
    set placed 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set first [[lindex $rows $index 0] getBBox]
        if {[$box yMin] < [$first yMax] && [$first yMin] < [$box yMax]} {
            lset rows $index [concat [lindex $rows $index] [list $inst]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend rows [list $inst]
    }
}

# regions: the gaps between neighbours in a row, and the bands between rows
set core [$block getCoreArea]
set regions {}
set gaps {}
set row_number 0
set band_top [$core yMax]
foreach row $rows {
    incr row_number
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    set row_top [$core yMin]
    set row_bottom [$core yMax]
    foreach inst $row {
        set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
        set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
    }
    set band_name [expr {$row_number == 1 ? "north band" : "band [expr {$row_number - 1}]"}]
    dict set regions $band_name [list [$core xMin] $row_top [$core xMax] $band_top]
    set band_top $row_bottom
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        set name "row $row_number gap [string map {u_ram_ {} /u_sram {}} [$left getName]]-[string map {u_ram_ {} /u_sram {}} [$right getName]]"
        set region [list [$left_box xMax] [expr {max([$left_box yMin], [$right_box yMin])}] \
            [$right_box xMin] [expr {min([$left_box yMax], [$right_box yMax])}]]
        dict set regions $name $region
        lappend gaps $name
    }
}
dict set regions "south band" [list [$core xMin] [$core yMin] [$core xMax] $band_top]

# tracks that the supply wiring takes
# each supply shape blocks the tracks within its width and the layer's
# spacing plus half a wire; a track counts by the share of its length in the
# region that is blocked
set layers {met1 met2 met3 met4}
set blocked {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set shapes {}
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] origin_x origin_y
                foreach via_box [$via getBoxes] {
                    set layer [[$via_box getTechLayer] getName]
                    if {$layer in $layers} {
                        lappend shapes [list $layer [expr {$origin_x + [$via_box xMin]}] [expr {$origin_y + [$via_box yMin]}] \
                            [expr {$origin_x + [$via_box xMax]}] [expr {$origin_y + [$via_box yMax]}]]
                    }
                }
            } else {
                set layer [[$box getTechLayer] getName]
                if {$layer in $layers} {
                    lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            foreach shape $shapes {
                lassign $shape layer x0 y0 x1 y1
                dict for {name region} $regions {
                    lassign $region rx0 ry0 rx1 ry1
                    if {$x1 > $rx0 && $x0 < $rx1 && $y1 > $ry0 && $y0 < $ry1} {
                        dict lappend blocked $name $layer [list [expr {max($x0, $rx0)}] [expr {max($y0, $ry0)}] \
                            [expr {min($x1, $rx1)}] [expr {min($y1, $ry1)}]]
                    }
                }
            }
        }
    }
}

# track lines of a layer inside an interval, in its preferred direction
proc track_lines {layer low high} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    set lines {}
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set count [$grid getNumGridPatternsY]
        set getter getGridPatternY
    } else {
        set count [$grid getNumGridPatternsX]
        set getter getGridPatternX
    }
    for {set index 0} {$index < $count} {incr index} {
        lassign [$grid $getter $index] origin line_count step
        set first [expr {max(0, int(ceil(double($low - $origin) / $step)))}]
        for {set line $first} {$line < $line_count} {incr line} {
            set position [expr {$origin + $line * $step}]
            if {$position >= $high} {
                break
            }
            lappend lines $position
        }
    }
    return [lsort -integer -unique $lines]
}

# summed length of a list of intervals after merging
proc union_length {intervals} {
    set total 0
    set end -1
    set start -1
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {$low > $end} {
            if {$end > $start} {
                incr total [expr {$end - $start}]
            }
            set start $low
            set end $high
        } else {
            set end [expr {max($end, $high)}]
        }
    }
    if {$end > $start} {
        incr total [expr {$end - $start}]
    }
    return $total
}

set grid_table {}
dict for {name region} $regions {
    lassign $region rx0 ry0 rx1 ry1
    set row [list $name [format %.1f [microns [expr {$rx1 - $rx0}]]] [format %.1f [microns [expr {$ry1 - $ry0}]]]]
    foreach layer $layers {
        set tech_layer [$tech findLayer $layer]
        set keep [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
        set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
        if {$horizontal} {
            set lines [track_lines $layer $ry0 $ry1]
            set length [expr {$rx1 - $rx0}]
        } else {
            set lines [track_lines $layer $rx0 $rx1]
            set length [expr {$ry1 - $ry0}]
        }
        set per_line {}
        set shapes [expr {[dict exists $blocked $name] ? [dict get $blocked $name] : {}}]
        foreach {shape_layer shape} $shapes {
            if {$shape_layer ne $layer} {
                continue
            }
            lassign $shape x0 y0 x1 y1
            if {$horizontal} {
                set across_low [expr {$y0 - $keep}]
                set across_high [expr {$y1 + $keep}]
                set along [list $x0 $x1]
            } else {
                set across_low [expr {$x0 - $keep}]
                set across_high [expr {$x1 + $keep}]
                set along [list $y0 $y1]
            }
            foreach line $lines {
                if {$line > $across_low && $line < $across_high} {
                    dict lappend per_line $line $along
                }
            }
        }
        set taken 0.0
        dict for {line intervals} $per_line {
            set taken [expr {$taken + double([union_length $intervals]) / $length}]
        }
        lappend row [llength $lines] [format %.1f $taken]
    }
    lappend grid_table $row
}
puts "gap_traffic: tracks and tracks taken by the supply grid, by region"
puts [format "%-36s %8s %8s   %-14s %-14s %-14s %-14s" region width height "met1 all/grid" "met2 all/grid" "met3 all/grid" "met4 all/grid"]
foreach row $grid_table {
    lassign $row name width height
    set cells {}
    foreach {all taken} [lrange $row 3 end] {
        lappend cells [format "%-14s" "$all/$taken"]
    }
    puts [format "%-36s %8s %8s   %s" $name $width $height [join $cells " "]]
}

# routed wires through the gaps
# a net crosses a gap when its wires cut both the gap's upper and lower edge;
# the widest cut is the most nets that one horizontal line through the gap
# meets, sampled on every placement row
set cut_step 2720
set crossing {}
set cuts {}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    set shapes {}
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    foreach name $gaps {
        lassign [dict get $regions $name] rx0 ry0 rx1 ry1
        set top 0
        set bottom 0
        set net_cuts {}
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            if {$x1 <= $rx0 || $x0 >= $rx1 || $y1 <= $ry0 || $y0 >= $ry1} {
                continue
            }
            if {$y0 < $ry1 && $y1 > $ry1} {
                set top 1
            }
            if {$y0 < $ry0 && $y1 > $ry0} {
                set bottom 1
            }
            for {set cut [expr {$ry0 + ((max($y0, $ry0) - $ry0 + $cut_step - 1) / $cut_step) * $cut_step}]} \
                    {$cut < min($y1, $ry1)} {incr cut $cut_step} {
                dict set net_cuts $cut $layer 1
            }
        }
        if {$top && $bottom} {
            dict incr crossing "$name $kind"
        }
        dict for {cut cut_layers} $net_cuts {
            foreach layer [dict keys $cut_layers] {
                dict incr cuts "$name $kind $cut $layer"
            }
            dict incr cuts "$name $kind $cut all"
        }
    }
}

puts "gap_traffic: nets through each gap (crossing both edges) and the widest cut"
puts [format "%-36s %8s %8s %8s %8s %8s %8s %8s" gap width signal clock "cut all" "cut met2" "cut met4" "clk cut"]
foreach name $gaps {
    lassign [dict get $regions $name] rx0 ry0 rx1 ry1
    set widest {}
    foreach kind {signal clock} {
        foreach layer {all met2 met4} {
            set most 0
            for {set cut $ry0} {$cut < $ry1} {incr cut $cut_step} {
                set key "$name $kind $cut $layer"
                if {[dict exists $cuts $key]} {
                    set most [expr {max($most, [dict get $cuts $key])}]
                }
            }
            dict set widest $kind $layer $most
        }
    }
    set signal [expr {[dict exists $crossing "$name signal"] ? [dict get $crossing "$name signal"] : 0}]
    set clock [expr {[dict exists $crossing "$name clock"] ? [dict get $crossing "$name clock"] : 0}]
    puts [format "%-36s %8.1f %8d %8d %8d %8d %8d %8s" $name [microns [expr {$rx1 - $rx0}]] $signal $clock \
        [dict get $widest signal all] [dict get $widest signal met2] [dict get $widest signal met4] \
        "[dict get $widest clock all] ([dict get $widest clock met2]/[dict get $widest clock met4])"]
}
