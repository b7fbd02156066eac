source flow/common.tcl
set_thread_count $thread_count

read_cell_views
read_db $build/tap.odb
read_constraints

# eight chains on clk and one on ring_clk. no_mix splits the chains by clock,
# and a length of an eighth of the clk registers leaves the ring node one chain.
set core_registers [llength [all_registers -clock clk -edge_triggered]]
set ring_registers [llength [all_registers -clock ring_clk -edge_triggered]]
set chain_length [expr {($core_registers + 7) / 8}]
if {$ring_registers > $chain_length} {
    error "scan: $ring_registers ring_clk registers need more than one chain"
}
puts "scan: $core_registers clk and $ring_registers ring_clk registers, chains of up to $chain_length"
set_dft_config -max_length $chain_length -clock_mixing no_mix
report_dft_config

scan_replace
utl::teeStringBegin
report_dft_plan
set plan [utl::teeStringEnd]
if {![regexp {Number of chains: (\d+)} $plan -> chains] || $chains != $scan_chains} {
    error "scan: the plan does not give $scan_chains chains"
}
connect_supplies

save_stage scan
