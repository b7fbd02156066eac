source flow/common.tcl

# clk insertion and the worst setup path of a routed database in the
# functional mode at one slow-corner cell view (DERATE_LIB, a file name of
# the kit's sky130_fd_sc_hd Liberty folder), on sign-off's slow extraction;
# scripts/supply_derate.py runs it for two supplies and interpolates. The
# SRAMs keep their typical-only views at every supply.
foreach name {CHECK_DB SPEF_SLOW DERATE_LIB} {
    if {![info exists ::env($name)]} {
        error "supply_derate: set CHECK_DB, SPEF_SLOW and DERATE_LIB"
    }
}
read_liberty $cell_libs/$::env(DERATE_LIB)
foreach master $sram_masters {
    read_liberty $macro_views/$master.lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
# nets named as in the flow's and sign-off's extraction
source flow/net_names.tcl
rename_nets_apart_from_instances
set ::drv_mode func
set ::clock_tree_built 1
read_constraints

# a SPEF that names a net or pin the database lacks only warns, so any such
# warning stops the script
utl::teeStringBegin
set failed [catch {read_spef $::env(SPEF_SLOW)} message]
set log [utl::teeStringEnd]
if {$failed} {
    error "supply_derate: $message"
}
if {[regexp {\[WARNING (STA|ORD)-[0-9]+\][^\n]*} $log warning]} {
    error "supply_derate: $warning"
}

# clk insertion: the latest arrival at a register or SRAM clock pin of clk
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {clk0 clk1} {
            lappend sinks [get_pins [$inst getName]/$name]
        }
    }
}
set latest -1.0
set latest_pin ""
foreach pin [lsort -unique $sinks] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "clk"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "supply_derate: no clock arrival at [get_full_name $pin]"
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
}
if {$latest_pin eq ""} {
    error "supply_derate: no clk sink"
}

# the worst setup path
set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    error "supply_derate: no setup path"
}
set worst ""
foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
    }
}
puts [format "supply_derate: %s insertion %.3f ns at %s" $::env(DERATE_LIB) $latest $latest_pin]
puts [format "supply_derate: %s setup %.3f ns from %s to %s" $::env(DERATE_LIB) [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
