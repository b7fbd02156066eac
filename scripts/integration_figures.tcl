source flow/common.tcl

foreach name {FIGURES_DB SPEF_SLOW SPEF_FAST} {
    if {![info exists ::env($name)]} {
        error "integration_figures: set FIGURES_DB, SPEF_SLOW and SPEF_FAST"
    }
}
read_cell_views
read_db $::env(FIGURES_DB)
set ::drv_mode func
set ::clock_tree_built 1
read_constraints

# sign-off's extraction of each corner; a name that the database lacks
# only warns, so any warning stops the script
foreach {corner spef} [list slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)] {
    utl::teeStringBegin
    set failed [catch {read_spef -corner $corner $spef} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "integration_figures: $message"
    }
    if {[regexp {\[WARNING (STA|ORD)-[0-9]+\][^\n]*} $log warning]} {
        error "integration_figures: $warning"
    }
}

# clock ports, with the constraints' driver and load, read off the launch
# clock path of each clock's worst setup path
foreach corner {slow fast} {
    foreach clock {clk ring_clk} {
        utl::redirectStringBegin
        report_checks -path_delay max -corner $corner -to [get_clocks $clock] -group_path_count 1 \
            -format full_clock_expanded -fields {slew}
        set report [utl::redirectStringEnd]
        if {![regexp -line "^\\s*(\\S+)\\s+\\S+\\s+\\S+ \\^ $clock \\(in\\)" $report -> slew]} {
            error "integration_figures: no rising $clock port in the $corner report"
        }
        puts [format "integration_figures: %s %s port transition %.3f ns" $corner $clock $slew]
    }
}

# worst paths into and out of the SRAMs
set sram_pins [get_pins u_ram_*/u_sram/*]
if {[llength $sram_pins] == 0} {
    error "integration_figures: no SRAM pins"
}
foreach {corner delay} {slow max fast min} {
    foreach direction {to from} {
        set paths [find_timing_paths -$direction $sram_pins -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            error "integration_figures: no $delay path $direction an SRAM at $corner"
        }
        set worst ""
        foreach path $paths {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        puts [format "integration_figures: %s %s %s an SRAM, slack %.3f ns, %s to %s" $corner $check $direction \
            [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]]
    }
}
