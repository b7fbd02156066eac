# The clock tree stage names each buffer's output net after the buffer, and
# a parasitics reader takes a node such as clock_leaf_29:22 for pin 22 of
# the instance clock_leaf_29 instead of a node of the net (STA-1652 on
# reading back the first routed SPEF), so such nets take a suffix. Returns
# the number of nets renamed.
proc rename_nets_apart_from_instances {} {
    set block [ord::get_db_block]
    set instance_names [dict create]
    foreach inst [$block getInsts] {
        dict set instance_names [$inst getName] 1
    }
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $instance_names $name]} {
            if {[$block findNet ${name}_net] ne "NULL"} {
                error "a net ${name}_net is already there"
            }
            $net rename ${name}_net
            incr renamed
        }
    }
    return $renamed
}
