# Clock routing layers
# The global router keeps the clock nets above the leaves on met3 and met4
# only until it removes overflow. Its extra rounds gave clock_band_45 of the
# eighth routed pass 1,417 um of met2 guides (60 um without them), and the
# reroutes of the route and trim stages left clock_trunk_gates_net with
# 749 um of met2 and 0.15 ns of wire delay to the sweep engine's gate. So
# before each detailed route, a guide of such a net that runs over more
# than one gcell on met1 or met2 moves to met3 (horizontal) or met4
# (vertical), with via guides down to its old layer at both ends.
proc lift_clock_guides {label} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set step [lindex [[$block getGCellGrid] getGridX] 1]
    set layers {li1 met1 met2 met3 met4}
    set net_count 0
    set lifted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        # nets that reach a register or an SRAM clock pin are leaves
        set leaf 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([$master isBlock]
                    || ([[$iterm getMTerm] getName] eq "CLK" && ![string match *dlclkp* [$master getName]]))} {
                set leaf 1
                break
            }
        }
        if {$leaf} {
            continue
        }
        set long {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[[$guide getLayer] getName] in {met1 met2} && ![$guide isConnectedToTerm]
                    && max([$box dx], [$box dy]) > $step} {
                lappend long $guide
            }
        }
        if {[llength $long] == 0} {
            continue
        }
        incr net_count
        foreach guide $long {
            set box [$guide getBox]
            set lower [lsearch $layers [[$guide getLayer] getName]]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {[$box dx] >= [$box dy]} {
                set upper [lsearch $layers met3]
                set ends [list [list $x0 $y0 [expr {$x0 + $step}] $y1] [list [expr {$x1 - $step}] $y0 $x1 $y1]]
                incr lifted [$box dx]
            } else {
                set upper [lsearch $layers met4]
                set ends [list [list $x0 $y0 $x1 [expr {$y0 + $step}]] [list $x0 [expr {$y1 - $step}] $x1 $y1]]
                incr lifted [$box dy]
            }
            set layer [$tech findLayer [lindex $layers $upper]]
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
            foreach end $ends {
                for {set index $lower} {$index < $upper} {incr index} {
                    odb::dbGuide_create $net [$tech findLayer [lindex $layers $index]] \
                        [$tech findLayer [lindex $layers [expr {$index + 1}]]] [odb::new_Rect {*}$end] 0
                }
            }
            odb::dbGuide_destroy $guide
        }
    }
    puts [format "%s: guides of %d clock nets lifted from met1 and met2, %.0f um" \
        $label $net_count [ord::dbu_to_microns $lifted]]
}
