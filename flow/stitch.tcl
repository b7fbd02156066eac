source flow/common.tcl

read_cell_views
read_db $build/place.odb
read_constraints

set block [ord::get_db_block]

# clock domains
# a flop takes the port clock that reaches its CLK pin through buffers,
# inverters and clock gates
proc clock_source {flop} {
    set pin [$flop findITerm CLK]
    set inverted 0
    if {$pin eq "NULL"} {
        set pin [$flop findITerm CLK_N]
        set inverted 1
    }
    set net [$pin getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [list [$port getName] $inverted]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {__(buf|clkbuf|clkdlybuf4s|dlygate4sd)[0-9]*_} $master]} {
            set input A
        } elseif {[regexp {__(inv|clkinv)_} $master]} {
            set input A
            set inverted [expr {!$inverted}]
        } elseif {[regexp {__(sdlclkp|dlclkp)_} $master]} {
            set input CLK
        } else {
            error "stitch: the clock of [$flop getName] passes $master"
        }
        set net [[$driver findITerm $input] getNet]
    }
    error "stitch: no clock port reaches [$flop getName]"
}

set domain_flops {}
set falling_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[[$inst findITerm Q] getNet] eq "NULL"} {
        error "stitch: [$inst getName] has no net on Q"
    }
    lassign [clock_source $inst] clock inverted
    dict lappend domain_flops $clock $inst
    incr falling_flops $inverted
}
# the netlist has no falling-edge flop, and one would need its own place at
# the head of its chain, so the stage stops on it
if {$falling_flops > 0} {
    error "stitch: $falling_flops scan flops clocked on the falling edge"
}

# placement order
# strips of eight rows, the snake turning at the core edge in each
set strip_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc snake_order {insts strip_height} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set strip [expr {$y / $strip_height}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

# a chain must not end on a synchronizer's first stage, nor on a flop that
# already drives a port
proc can_end {flop} {
    set name [$flop getName]
    if {[string match *first_stage* $name] || [string match *u_*sync*/* $name]} {
        return 0
    }
    return [expr {[llength [[[$flop findITerm Q] getNet] getBTerms]] == 0}]
}

# chains 0 to 7 on clk, chain 8 on ring_clk
set chains {}
foreach {clock count} {clk 8 ring_clk 1} {
    if {![dict exists $domain_flops $clock]} {
        error "stitch: no scan flops on $clock"
    }
    set order [snake_order [dict get $domain_flops $clock] $strip_height]
    dict unset domain_flops $clock
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set length [expr {[llength $order] / $count + ($index < [llength $order] % $count)}]
        set chain [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length
        set last [expr {$length - 1}]
        while {$last >= 0 && ![can_end [lindex $chain $last]]} {
            incr last -1
        }
        if {$last < 0} {
            error "stitch: no flop of chain [llength $chains] may end it"
        }
        set end [lindex $chain $last]
        set chain [lreplace $chain $last $last]
        lappend chain $end
        lappend chains [list $clock $chain]
    }
}
if {[dict size $domain_flops] > 0} {
    error "stitch: scan flops on other clocks, [dict keys $domain_flops]"
}
if {[llength $chains] != $scan_chains} {
    error "stitch: [llength $chains] chains, not $scan_chains"
}

# scan_out drivers
# synthesis ties scan_out low, through a buffer for each port
set ties {}
set removed_buffers 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match *__buf_* $master]} {
            foreach tie_pin [[[$driver findITerm A] getNet] getITerms] {
                if {[$tie_pin isOutputSignal]} {
                    set driver [$tie_pin getInst]
                    set master [[$driver getMaster] getName]
                }
            }
            odb::dbInst_destroy [$iterm getInst]
            incr removed_buffers
        } else {
            $iterm disconnect
        }
        if {![string match *__conb_* $master]} {
            error "stitch: scan_out\[$index\] is driven by $master, not a tie"
        }
        dict set ties $driver 1
    }
}
set removed_ties 0
foreach tie [dict keys $ties] {
    set loads 0
    foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$tie getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $tie
        incr removed_ties
    }
}
puts "stitch: removed $removed_buffers buffers and $removed_ties tie cells from scan_out"

# stitching
set micron [$block getDbUnitsPerMicron]
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lassign [lindex $chains $index] clock flops
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set wire 0
    set position {}
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
        lassign [$flop getLocation] x y
        if {$position ne ""} {
            incr wire [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
        }
        set position [list $x $y]
    }

    # the last flop's net becomes the port's
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$previous getITerms] {
        $iterm disconnect
        $iterm connect $port_net
    }
    odb::dbNet_destroy $previous

    lappend lengths [llength $flops]
    puts [format "stitch: chain %d on %s, %d flops, %.1f mm flop to flop, ends on %s" \
        $index $clock [llength $flops] [expr {double($wire) / $micron / 1000}] [[lindex $flops end] getName]]
}
set file [open $build/scan_chains.txt w]
puts $file [join $lengths "\n"]
close $file

# scan_en tree
# repair_design strings a net of this fanout into one line of buffers, so the
# stage builds a tree of nearby groups, level by level
proc buffer_groups {loads pin size strip_height level} {
    global block tree_buffer
    set buffers {}
    set order [snake_order $loads $strip_height]
    for {set start 0} {$start < [llength $order]} {incr start $size} {
        set name scan_enable_${level}_[llength $buffers]
        set buffer [odb::dbInst_create $block $tree_buffer ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm X] connect $net
        set group [lrange $order $start [expr {$start + $size - 1}]]
        set x 0
        set y 0
        foreach load $group {
            [$load findITerm $pin] connect $net
            lassign [$load getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
    return $buffers
}

set tree_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set flops {}
foreach chain $chains {
    lappend flops {*}[lindex $chain 1]
}
set buffers [buffer_groups $flops SCE 24 $strip_height 1]
set level 2
while {[llength $buffers] > 1} {
    set buffers [buffer_groups $buffers A 14 [expr {8 * $strip_height}] $level]
    incr level
}
[[lindex $buffers 0] findITerm A] connect [[$block findBTerm scan_en] getNet]
puts "stitch: scan_en tree of [expr {$level - 1}] levels"

# port buffers
# every port that switches gets a buffer of its own beside its pin, so that
# the loads outside stay apart from the logic inside: a first sign-off run on
# a scratch layout found 78 ports without one (run: second routed pass). The
# scan ports are buffered with the rest, now that the chains reach them.
# Left to choose, the command took clkdlybuf4s15_1, a delay cell; buf_4 is
# the driving cell that the constraints give the inputs.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# repair
# chain hops across a macro row and the runs to the south pins are long wires
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# legalisation
# conb_1 beside some cells breaks npc.2 in the layout
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
connect_supplies

# timing
estimate_parasitics -placement
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout
check_constraints

save_stage stitch
write_verilog $build/stitch.v
