source flow/common.tcl

# clk branches of a database with clock trees, on a slow-corner SPEF
# (sign-off's, or a stage's own extraction): for each band buffer, with
# the clock gate ahead of it if any, its sinks' latest arrival, the latest
# with the delays of the balance's delay cells on each path taken off, and
# the largest transition on the branch's nets, at ss_100C_1v60. The latest
# branches without delay cells set the balance target and the floor of the
# trim stage.
if {![info exists ::env(CHECK_DB)]} {
    error "clock_branches: set CHECK_DB, and SPEF_SLOW for a routed database"
}
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master $sram_masters {
    read_liberty $macro_views/$master.lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
# nets named as in the flow's and sign-off's extraction
source flow/net_names.tcl
puts "clock_branches: [rename_nets_apart_from_instances] nets renamed apart from their driving instances"
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(SPEF_SLOW)]} {
    utl::teeStringBegin
    set failed [catch {read_spef $::env(SPEF_SLOW)} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "clock_branches: $message"
    }
    if {[regexp {\[WARNING (STA|ORD)-[0-9]+\][^\n]*} $log warning]} {
        error "clock_branches: $warning"
    }
    puts "clock_branches: parasitics read from $::env(SPEF_SLOW)"
} else {
    puts "clock_branches: parasitics estimated from [estimate_available_parasitics]"
}

proc arrival_of {iterm} {
    set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
        -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $pin] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "clock_branches: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $arrival
}

proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# the sinks of clk: register clock pins behind the tree, and SRAM clock pins
set nets [list [[$block findBTerm clk] getNet]]
set sinks {}
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock] || ($pin_name eq "CLK" && ![string match *dlclkp* [[$inst getMaster] getName]])} {
            lappend sinks $iterm
        } elseif {$pin_name in {A CLK}} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# each sink's path back to the port, grouped by its band buffer (or SRAM
# buffer) and the gate ahead of it
set groups [dict create]
foreach sink $sinks {
    set arrival [arrival_of $sink]
    set delays 0.0
    set band ""
    set gate "-"
    set slew [net_slew [$sink getNet]]
    set net [$sink getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set inst [$driver getInst]
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        set name [$inst getName]
        if {[regexp {^clock_(delay|rebalance)_[0-9]+$} $name]} {
            set delays [expr {$delays + [arrival_of $driver] - [arrival_of $input]}]
        }
        if {$band eq "" && [regexp {^clock_(band|sram)_[0-9]+$} $name]} {
            set band $name
        }
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            set gate $name
        }
        set slew [expr {max($slew, [net_slew $net])}]
        set net [$input getNet]
    }
    set key [list $band $gate]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0.0 0.0 0.0 ""]
    }
    lassign [dict get $groups $key] count latest bare worst_slew latest_pin
    if {$arrival > $latest} {
        set latest_pin [[$sink getInst] getName]
    }
    dict set groups $key [list [expr {$count + 1}] [expr {max($latest, $arrival)}] \
        [expr {max($bare, $arrival - $delays)}] [expr {max($worst_slew, $slew)}] $latest_pin]
}

set rows {}
dict for {key value} $groups {
    lappend rows [list {*}$key {*}$value]
}
puts "clock_branches: band buffer, gate, sinks, latest, latest without delay cells, largest transition on the branch (ns)"
foreach row [lsort -real -decreasing -index 4 $rows] {
    lassign $row band gate count latest bare slew pin
    puts [format "clock_branches: %-16s %-40s %4d %6.3f %6.3f %6.3f %s" $band $gate $count $latest $bare $slew $pin]
}
