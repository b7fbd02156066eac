source flow/common.tcl
source flow/clock_guides.tcl
set_thread_count $thread_count

read_cell_views
read_db $build/groute.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set trial $build/trial
file mkdir $trial

# setup and hold after the stage's repair, balance and antenna steps
estimate_parasitics -global_routing
report_timing_summary
puts [format "groute_trial: setup failing endpoints %d, hold failing endpoints %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
report_checks -path_delay max -corner slow -format end -group_path_count 5

# guides before and after the clock nets above the leaves go to met3 and met4
write_guides $trial/before.guide
lift_clock_guides groute_trial
write_guides $trial/after.guide

# tracks and blockages for scripts/guide_overflow.py
set file [open $trial/capacity.txt w]
set grid [$block getGCellGrid]
puts $file "gridx [$grid getGridX]"
puts $file "gridy [$grid getGridY]"
set routing_layers {met1 met2 met3 met4}
foreach name $routing_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set tracks [$block findTrackGrid $layer]
    set positions {}
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set count [$tracks getNumGridPatternsY]
        set getter getGridPatternY
    } else {
        set count [$tracks getNumGridPatternsX]
        set getter getGridPatternX
    }
    for {set index 0} {$index < $count} {incr index} {
        lassign [$tracks $getter $index] origin line_count step
        for {set line 0} {$line < $line_count} {incr line} {
            lappend positions [expr {$origin + $line * $step}]
        }
    }
    set adjustment [expr {[dict exists $groute_adjustments $name] ? [dict get $groute_adjustments $name] : 0.0}]
    puts $file "layer $name [$layer getDirection] [expr {[$layer getSpacing] + [$layer getWidth] / 2}] $adjustment $positions"
}

# each macro is taken to block met1 to met4 over its whole outline
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        foreach name $routing_layers {
            puts $file "block $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] x y
                foreach via_box [$via getBoxes] {
                    set name [[$via_box getTechLayer] getName]
                    if {$name in $routing_layers} {
                        puts $file "block $name [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]"
                    }
                }
            } elseif {[[$box getTechLayer] getName] in $routing_layers} {
                puts $file "block [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
close $file

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "groute_trial: die %.2f x %.2f um, %.0f um2, aspect %.3f, utilization %.1f%%" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
    [expr {100 * $cell_area / ($core_area - $macro_area)}]]
