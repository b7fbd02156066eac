source flow/common.tcl

if {![info exists ::env(CHECK_DB)]} {
    error "check_clock: set CHECK_DB to a database with clock trees"
}
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master $sram_masters {
    read_liberty $macro_views/$master.lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# parasitics
# on a routed database the extracted SPEF of the slow corner, which
# sign-off writes; a SPEF that names a net or pin the database lacks only
# warns, so any such warning stops the check
if {[info exists ::env(SPEF_SLOW)]} {
    utl::teeStringBegin
    set failed [catch {read_spef $::env(SPEF_SLOW)} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "check_clock: $message"
    }
    if {[regexp {\[WARNING (STA|ORD)-[0-9]+\][^\n]*} $log warning]} {
        error "check_clock: $warning"
    }
    puts "check_clock: ss_100C_1v60, parasitics read from $::env(SPEF_SLOW)"
} else {
    set parasitics [estimate_available_parasitics]
    puts "check_clock: ss_100C_1v60, parasitics estimated from $parasitics"
}

set max_insertion 3.0
set max_skew 0.7
set max_clock_transition 0.75
# the hand-off's design targets for clk, under the caps above, so that a
# netlist change or the top level's use of the clock keeps a margin; a
# figure over its target is printed and does not fail the check
set target_insertion 2.90
set target_clock_transition 0.72
set misses 0

proc miss {message} {
    global misses
    puts "miss: $message"
    incr misses
}

# sinks: register clock pins and SRAM clock pins
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {clk0 clk1} {
            lappend sinks [get_pins [$inst getName]/$name]
        }
    }
}

set arrivals {}
set unclocked 0
foreach pin [lsort -unique $sinks] {
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unclocked
        if {$unclocked <= 5} {
            puts "  [get_full_name $pin] has no clock arrival"
        }
        continue
    }
    dict lappend arrivals [get_property [lindex $clocks 0] name] [list $arrival [get_full_name $pin]]
}
if {$unclocked > 0} {
    miss "$unclocked register or SRAM clock pins without a clock arrival"
}

# clock network: the nets from the port through buffers, inverters and
# clock gates
proc clock_network {port} {
    global block
    set nets [get_nets [[[$block findBTerm $port] getNet] getName]]
    set network {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $network $net]} {
            continue
        }
        dict set network $net 1
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set input [get_property $pin lib_pin_name]
            if {([regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s|dlygate4sd)[0-9]*_} $master] && $input eq "A")
                || ([regexp {__(sdlclkp|dlclkp)_} $master] && $input eq "CLK")} {
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    lappend nets {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
    }
    return [dict keys $network]
}

foreach clock {clk ring_clk} {
    if {![dict exists $arrivals $clock]} {
        miss "no sink of $clock has an arrival"
        continue
    }
    set values [lsort -real -index 0 [dict get $arrivals $clock]]
    lassign [lindex $values end] latest latest_pin
    lassign [lindex $values 0] earliest earliest_pin
    set skew [expr {$latest - $earliest}]

    set transition 0.0
    set worst_pin ""
    foreach net [clock_network $clock] {
        foreach pin [get_pins -of_objects $net] {
            set slew [get_property $pin slew_max]
            if {$slew > $transition} {
                set transition $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    puts [format "%s: %d sinks, insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns, clock transition %.3f ns at %s" \
        $clock [llength $values] $latest $latest_pin $earliest $earliest_pin $skew $transition $worst_pin]
    if {$latest > $max_insertion} {
        miss [format "%s insertion %.3f ns over %.1f ns" $clock $latest $max_insertion]
    }
    if {$skew > $max_skew} {
        miss [format "%s skew %.3f ns over %.2f ns" $clock $skew $max_skew]
    }
    if {$transition > $max_clock_transition} {
        miss [format "%s transition %.3f ns over %.2f ns" $clock $transition $max_clock_transition]
    }
    if {$clock eq "clk"} {
        foreach {name value target} [list insertion $latest $target_insertion transition $transition $target_clock_transition] {
            puts [format "target: %s %s %.3f ns against the design target of %.2f ns: %s" $clock $name $value $target \
                [expr {$value <= $target ? "met" : "missed"}]]
        }
    }
}

if {$misses > 0} {
    puts "check_clock: $misses misses"
    exit 1
}
puts "check_clock: clean"
