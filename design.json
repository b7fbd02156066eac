{
  "top": "drv_top",
  "files": [
    "rtl/drv_top.sv",
    "rtl/drv_stream_in.sv",
    "rtl/drv_stream_out.sv",
    "rtl/drv_pass_ctrl.sv",
    "rtl/drv_validate.sv",
    "rtl/drv_plane_accum.sv",
    "rtl/drv_plane_solve.sv",
    "rtl/drv_sweep.sv",
    "rtl/drv_sweep_plane.sv",
    "rtl/drv_sweep_window.sv",
    "rtl/drv_regs.sv",
    "rtl/drv_ring_node.sv",
    "rtl/drv_sram_1024x8.sv",
    "rtl/drv_sram_512x32.sv",
    "rtl/drv_clock_gate.sv",
    "rtl/drv_sync.sv",
    "rtl/drv_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12, "target_ns": 12},
    {"port": "ring_clk", "period_ns": 50, "target_ns": 50}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "drv_tb",
    "files": ["tb/drv_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases +verilator+rand+reset+1",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=malformed",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=narrow",
      "+test=order",
      "+test=frame_order",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/drv_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/drv_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
