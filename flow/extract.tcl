source flow/common.tcl
source flow/net_names.tcl
set_thread_count $thread_count

set database $::env(EXTRACT_DB)
set rules $::env(EXTRACT_RULES)
set spef $::env(EXTRACT_SPEF)

read_db $database
puts "extract: [rename_nets_apart_from_instances] nets renamed apart from their driving instances"

# cut resistances
# the platform's technology LEF gives the cuts no resistance, so they are
# read from the kit's nominal technology LEF, as sign-off's extraction does
set kit_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set channel [open $kit_lef]
set layer ""
set cut 0
set cuts 0
foreach line [split [read $channel] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "extract: no layer $layer"
        }
        $tech_layer setResistance $ohms
        incr cuts
    }
}
close $channel
if {$cuts != 5} {
    error "extract: $cuts cut resistances in $kit_lef, expected 5"
}

# extraction drops the router's patches from the database in memory, so
# this session never writes the database
define_process_corner -ext_model_index 0 corner
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "extract: $database with [file tail $rules] to $spef"
