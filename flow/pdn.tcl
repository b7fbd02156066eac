source flow/common.tcl
set_thread_count $thread_count

read_db $build/floorplan.odb

# supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
# the met5 straps reach the die edge at one pitch and offset, so that the
# level above continues them, and they are the block's supply pins
set strap_pitch 27.2
if {$outline eq "1.0"} {
    set strap_offset 13.6
} else {
    # the core's height is a multiple of half the pitch, so the straps stand
    # 6.8 um inside both core edges. A strap within about 3 um of a core edge
    # was left out by pdngen, and the strap put in its place stopped short of
    # the die edges, off the pitch.
    set strap_offset 6.8
}
define_pdn_grid -name block -voltage_domains CORE -pins met5
add_pdn_stripe -grid block -layer met1 -width 0.48 -followpins
# the rails' drop between two straps is a few microvolts at either pitch,
# and most of the block's drop lies along the met5 straps from the die
# edges, so the other outlines space the met4 straps twice as far apart and
# halve the via stacks that block met2 and met3 in the bands
set met4_pitch [expr {$outline eq "1.0" ? 27.14 : 54.28}]
add_pdn_stripe -grid block -layer met4 -width 1.6 -pitch $met4_pitch -offset 13.57
add_pdn_stripe -grid block -layer met5 -width 1.6 -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# SRAM rings
# the SRAMs' vccd1 and vssd1 rings on met4 meet the block's met5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -orient {R0 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

if {$outline ne "1.0"} {
    # gaps
    # the gaps hold no rows, so their met4 straps feed no cell and only take
    # tracks from the nets that cross the row. One strap of each supply stays
    # in each gap, the one nearest its middle, so that the bands' grids stay
    # joined inside the block; without it the connectivity check found every
    # band but one cut off from the pins. The other straps stop at the gap's
    # ends and their vias to met5 in the gap go.
    set block [ord::get_db_block]
    set removed 0
    foreach gap [macro_gaps] {
        lassign $gap west east x0 y0 x1 y1
        set middle [expr {($x0 + $x1) / 2}]
        foreach net_name {VDD VSS} {
            # shapes centred in the gap only, since the SRAMs' ring vias reach into it
            set in_gap {}
            set kept ""
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    if {$x <= $x0 || $x >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
                        continue
                    }
                    lappend in_gap [list $swire $box $x]
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"
                            && ($kept eq "" || abs($x - $middle) < abs($kept - $middle))} {
                        set kept $x
                    }
                }
            }
            foreach shape $in_gap {
                lassign $shape swire box x
                if {$x == $kept} {
                    continue
                }
                if {[$box isVia]} {
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$y > $y0 && $y < $y1} {
                        odb::dbSBox_destroy $box
                        incr removed
                    }
                    continue
                }
                set layer [$box getTechLayer]
                if {[$layer getName] ne "met4"} {
                    continue
                }
                set pieces {}
                if {[$box yMin] < $y0} {
                    lappend pieces [list [$box xMin] [$box yMin] [$box xMax] $y0]
                }
                if {[$box yMax] > $y1} {
                    lappend pieces [list [$box xMin] $y1 [$box xMax] [$box yMax]]
                }
                set type [$box getWireShapeType]
                odb::dbSBox_destroy $box
                incr removed
                foreach piece $pieces {
                    odb::dbSBox_create $swire $layer {*}$piece $type
                }
            }
        }
    }
    puts "pdn: $removed straps and vias taken out of the gaps"
}

# checks
# every met5 strap spans the die and lies on the pitch
set die [[ord::get_db_block] getDieArea]
foreach net_name {VDD VSS} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
                continue
            }
            if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
                puts [format "pdn: %s met5 strap at %.2f um runs from %.2f to %.2f um, not edge to edge" $net_name \
                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
                    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
                if {$outline ne "1.0"} {
                    error "pdn: a met5 strap of $net_name does not span the die"
                }
            }
            lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set pitch [ord::microns_to_dbu $strap_pitch]
    set first [tcl::mathfunc::min {*}$centres]
    foreach centre $centres {
        if {($centre - $first) % $pitch != 0} {
            puts [format "pdn: %s met5 strap at %.2f um is off the %.1f um pitch" $net_name [ord::dbu_to_microns $centre] $strap_pitch]
            if {$outline ne "1.0"} {
                error "pdn: a met5 strap of $net_name is off the pitch"
            }
        }
    }
    puts [format "pdn: %d %s met5 straps from %.2f um at a pitch of %.1f um" [llength $centres] $net_name \
        [ord::dbu_to_microns $first] $strap_pitch]
}
check_power_grid -net VDD
check_power_grid -net VSS
connect_supplies

save_stage pdn
