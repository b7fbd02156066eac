kind = "block"
kit = "sky130hd"
# planned size: about 24,500 cells at the first synthesis with the row-above
# window at its largest; the ceiling is twice that
cells = 49000

[limits]
# static drop on each rail: the specification's 3% is shared between the
# levels, and the block keeps 0.5% of it (integration notes, power)
ir_drop_pct = 0.5

[timing]
max_slew_ns = 1.5
max_delay_ns = 12.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.04, 0.36]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.04, 0.36]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.04, 0.36]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[routing]
top_layer = "met4"

[[goal]]
figure = "bench_frame_cycles"
max = 1050000

# the outline that 45% utilization of the core outside the macros gives,
# with the routed standard-cell area at RTL freeze and the flow's die margins
[[goal]]
figure = "die_area_um2"
max = 3470000

# width about 1.3 times height
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.2
max = 1.4
