# extended-lifetime stepping: hold uncertainty 60 ps at every corner and a
# 0.75 ns transition cap on every net; everything else as the current part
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
max_slew_ns = 0.75
max_delay_ns = 12.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.06, 0.36]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.06, 0.36]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.06, 0.36]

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

