# mode
if {![info exists ::drv_mode]} {
    if {[info exists ::SIGNOFF_MODE]} {
        set ::drv_mode $::SIGNOFF_MODE
    } elseif {[info exists ::env(SIGNOFF_MODE)]} {
        set ::drv_mode $::env(SIGNOFF_MODE)
    } else {
        set ::drv_mode flow
    }
}
if {$::drv_mode ni {flow func shift}} {
    error "drv.sdc: unknown mode $::drv_mode"
}

# stepping
# the extended-lifetime stepping (drv_stepping extended) holds every corner
# with 60 ps and caps every net at 0.75 ns
if {![info exists ::drv_stepping]} {
    set ::drv_stepping [expr {[info exists ::env(drv_stepping)] ? $::env(drv_stepping) : "base"}]
}
if {$::drv_stepping ni {base extended}} {
    error "drv.sdc: unknown stepping $::drv_stepping"
}
set extended_stepping [expr {$::drv_stepping eq "extended"}]

# clocks
if {$::drv_mode eq "shift"} {
    set core_period 50.0
} else {
    set core_period 12.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold [expr {$extended_stepping ? 0.06 : 0.04}] [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# modes
if {$::drv_mode eq "func"} {
    # the functional mode holds scan and the reset bypass off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$::drv_mode eq "shift"} {
    # The shift mode holds the reset bypass on. scan_en stays a timed input at
    # the shift budget, so that its tree to every scan flop and clock gate is
    # checked.
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# limits
set_max_transition [expr {$extended_stepping ? 0.75 : 1.5}] [current_design]
set_max_transition 0.75 -clock_path [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# port groups
set core_resets [get_ports rst_n]
set ring_resets [get_ports ring_rst_n]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser[*] s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tuser[*] m_axis_tlast}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set scan_controls [get_ports {scan_en test_mode}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_inputs [get_ports {scan_in[8]}]
set ring_scan_outputs [get_ports {scan_out[8]}]

# port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

if {$::drv_mode eq "shift"} {
    set core_inputs [list {*}$stream_inputs {*}$core_scan_inputs {*}$scan_controls {*}$core_resets]
    set core_outputs [list {*}$stream_outputs {*}$core_scan_outputs]
    set ring_side_inputs [list {*}$ring_inputs {*}$ring_scan_inputs {*}$ring_resets]
    set_input_delay {*}$core_clock -max 25.0 $core_inputs
    set_input_delay {*}$core_clock -min 0.0 $core_inputs
    set_output_delay {*}$core_clock -max 25.0 $core_outputs
    set_output_delay {*}$core_clock -min 0.0 $core_outputs
} else {
    set core_inputs [list {*}$stream_inputs {*}$core_scan_inputs {*}$scan_controls]
    set core_outputs [list {*}$stream_outputs {*}$core_scan_outputs]
    set ring_side_inputs [list {*}$ring_inputs {*}$ring_scan_inputs]
    set_input_delay {*}$core_clock -max 4.8 $core_inputs
    set_input_delay {*}$core_clock -min 0.0 $core_inputs
    set_output_delay {*}$core_clock -max 5.4 $core_outputs
    set_output_delay {*}$core_clock -min 0.0 $core_outputs
}
if {$::drv_mode eq "flow"} {
    # scan_en and test_mode change only in test, where both clocks run at
    # 50 ns and the shift mode times scan_en, and the functional mode holds
    # them at 0. The flow leaves their setup untimed at 12 ns and keeps their
    # hold, and repair_design buffers the scan_en tree by slew and fanout.
    set_false_path -setup -from $scan_controls
}
set_input_delay {*}$ring_clock -max 25.0 $ring_side_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_side_inputs
set_output_delay {*}$ring_clock -max 25.0 [list {*}$ring_outputs {*}$ring_scan_outputs]
set_output_delay {*}$ring_clock -min 0.0 [list {*}$ring_outputs {*}$ring_scan_outputs]

# clock crossings
# clk and ring_clk are asynchronous. Every crossing passes a synchronizer or a
# handshake register that holds still, so bound its delay by one core period.
# In the shift mode both clocks come from the tester at 50 ns and the paths
# between them are timed as synchronous: scan_en reaches the ring chain at
# its shift budget, and every other such path ends on a D input that the
# scan multiplexer ignores while scan_en is 1.
if {$::drv_mode ne "shift"} {
    set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    # as above, from the ring node into the core
    set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
}
# asynchronous clocks have no hold relation, and in the shift mode the
# paths between them end on ignored D inputs or start at scan_en, which
# changes only between shift bursts
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# as above, from the ring node into the core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
if {$::drv_mode ne "shift"} {
    set_input_delay {*}$core_clock 0.0 $core_resets
    set_input_delay {*}$ring_clock 0.0 $ring_resets
    # rst_n is asserted asynchronously and released through its synchronizer,
    # so bound its delay to the registers by one core period
    set_max_delay 12.0 -ignore_clock_latency -from $core_resets
    # ring_rst_n likewise, released through the ring node's synchronizer
    set_max_delay 12.0 -ignore_clock_latency -from $ring_resets
}
if {$::drv_mode eq "func"} {
    # an asynchronous assertion has no hold relation
    set_false_path -hold -from $core_resets
    # as above, for the ring reset
    set_false_path -hold -from $ring_resets
}
# The flow keeps the resets' removal checks: in the shift mode the ports
# reach the synchronizers' reset pins, and through the test-mode bypass every
# other register's, as clocked inputs, and a first sign-off run on a scratch
# layout found rst_n 2.53 ns short of removal at the synchronizer (run:
# second routed pass). Hold repair in the flow gives those paths their delay.
