module drv_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [3:0]  m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  // scan insertion joins the chains to scan_in and scan_out
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  localparam int ABOVE_WINDOW = 5;

  // the sweep is the deepest unit, nine cycles from the pixel bus to the result bus
  localparam int PIPE_LATENCY = 9;

  // one entry more than the latency plus two, for the pixel that the input has decided on but not yet issued
  localparam int FIFO_DEPTH = PIPE_LATENCY + 3;

  localparam logic [1:0] OWNER_ACCUM = 2'd0;
  localparam logic [1:0] OWNER_SOLVE = 2'd1;

  logic core_rst_n;
  logic ring_sync_rst_n;

  // gated unit clocks
  logic validate_clk;
  logic accum_clk;
  logic solve_clk;
  logic sweep_clk;
  logic validate_clock_en;
  logic accum_clock_en;
  logic solve_clock_en;
  logic sweep_clock_en;

  // pixel bus
  logic        pix_valid;
  logic [63:0] pix_data;
  logic [1:0]  pix_pass;
  logic [9:0]  pix_u;
  logic [8:0]  pix_v;
  logic [9:0]  pix_x;
  logic [8:0]  pix_y;
  logic        pix_sof;
  logic        pix_last;
  logic        pix_flag;
  logic [9:0]  frame_width;
  logic [8:0]  frame_height;
  logic        pix_issue;
  logic        validate_pix_valid;
  logic        sweep_pix_valid;

  // input and pass control
  logic       sof_request;
  logic [1:0] sof_pass;
  logic       sof_grant;
  logic       frame_flagged;
  logic       frame_done;
  logic [1:0] done_pass;
  logic       frame_abort;
  logic       beat_dropped;
  logic       frame_active;
  logic       hold;
  logic       credit_ok;
  logic       pipe_empty;
  logic       clear_start;
  logic       clear_done;
  logic       solve_start;
  logic       solve_done;
  logic [1:0] pass_active;
  logic [1:0] seg_owner;
  logic       planes_valid;
  logic [4:0] status;
  logic       frame_counted;
  logic       frame_aborted;
  logic       validate_idle;
  logic       accum_idle;
  logic       sweep_idle;

  // settings
  logic [9:0]  width;
  logic [8:0]  height;
  logic [7:0]  lr_threshold;
  logic [2:0]  conf_shift;
  logic [3:0]  grad_threshold;
  logic [63:0] edge_h;
  logic [63:0] edge_v;

  // register handshake
  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_write_data;
  logic        access_ack;
  logic        access_ready;
  logic        access_error;
  logic [15:0] access_read_data;

  // result buses
  logic        validate_res_valid;
  logic [63:0] validate_res_data;
  logic [3:0]  validate_res_user;
  logic        validate_res_last;
  logic        sweep_res_valid;
  logic [63:0] sweep_res_data;
  logic [3:0]  sweep_res_user;
  logic        sweep_res_last;
  logic        res_valid;
  logic [63:0] res_data;
  logic [3:0]  res_user;
  logic        res_last;

  // accumulate bus
  logic       acc_valid;
  logic [8:0] acc_segment;
  logic [1:0] acc_weight;
  logic [7:0] acc_disp;
  logic [9:0] acc_x;
  logic [8:0] acc_y;
  logic       acc_gx_valid;
  logic [4:0] acc_gx;
  logic       acc_gy_valid;
  logic [4:0] acc_gy;

  // pass 1 memories
  logic        rdisp_wr_en;
  logic [9:0]  rdisp_wr_addr;
  logic [7:0]  rdisp_wr_data;
  logic        rdisp_rd_en;
  logic [9:0]  rdisp_rd_addr;
  logic [7:0]  rdisp_rd_data;
  logic        above_int_wr_en;
  logic [9:0]  above_int_wr_addr;
  logic [7:0]  above_int_wr_data;
  logic        above_int_rd_en;
  logic [9:0]  above_int_rd_addr;
  logic [7:0]  above_int_rd_data;
  logic        above_disp_wr_en;
  logic [9:0]  above_disp_wr_addr;
  logic [7:0]  above_disp_wr_data;
  logic        above_disp_rd_en;
  logic [9:0]  above_disp_rd_addr;
  logic [7:0]  above_disp_rd_data;

  // row-above memories
  logic        sweep0_wr_en;
  logic [8:0]  sweep0_wr_addr;
  logic [31:0] sweep0_wr_data;
  logic        sweep0_rd_en;
  logic [8:0]  sweep0_rd_addr;
  logic [31:0] sweep0_rd_data;
  logic        sweep1_wr_en;
  logic [8:0]  sweep1_wr_addr;
  logic [31:0] sweep1_wr_data;
  logic        sweep1_rd_en;
  logic [8:0]  sweep1_rd_addr;
  logic [31:0] sweep1_rd_data;
  logic        validate_sweep0_wr_en;
  logic [8:0]  validate_sweep0_wr_addr;
  logic [31:0] validate_sweep0_wr_data;
  logic        validate_sweep0_rd_en;
  logic [8:0]  validate_sweep0_rd_addr;
  logic        validate_sweep1_wr_en;
  logic [8:0]  validate_sweep1_wr_addr;
  logic [31:0] validate_sweep1_wr_data;
  logic        validate_sweep1_rd_en;
  logic [8:0]  validate_sweep1_rd_addr;
  logic        sweep_sweep0_wr_en;
  logic [8:0]  sweep_sweep0_wr_addr;
  logic [31:0] sweep_sweep0_wr_data;
  logic        sweep_sweep0_rd_en;
  logic [8:0]  sweep_sweep0_rd_addr;
  logic        sweep_sweep1_wr_en;
  logic [8:0]  sweep_sweep1_wr_addr;
  logic [31:0] sweep_sweep1_wr_data;
  logic        sweep_sweep1_rd_en;
  logic [8:0]  sweep_sweep1_rd_addr;
  logic        sweep_by_validate;

  // segment memories
  logic [4:0]   seg_wr_en;
  logic [8:0]   seg_wr_addr;
  logic [159:0] seg_wr_data;
  logic         seg_rd_en;
  logic [8:0]   seg_rd_addr;
  logic [159:0] seg_rd_data;
  logic [4:0]   accum_seg_wr_en;
  logic [8:0]   accum_seg_wr_addr;
  logic [159:0] accum_seg_wr_data;
  logic         accum_seg_rd_en;
  logic [8:0]   accum_seg_rd_addr;
  logic [4:0]   solve_seg_wr_en;
  logic [8:0]   solve_seg_wr_addr;
  logic [159:0] solve_seg_wr_data;
  logic         solve_seg_rd_en;
  logic [8:0]   solve_seg_rd_addr;
  logic         sweep_seg_rd_en;
  logic [8:0]   sweep_seg_rd_addr;

  // resets
  drv_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  drv_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_sync_rst_n)
  );

  // unit clock gates
  drv_clock_gate u_validate_gate (
    .clk         (clk),
    .enable      (validate_clock_en),
    .test_enable (scan_en),
    .gated_clk   (validate_clk)
  );

  drv_clock_gate u_accum_gate (
    .clk         (clk),
    .enable      (accum_clock_en),
    .test_enable (scan_en),
    .gated_clk   (accum_clk)
  );

  drv_clock_gate u_solve_gate (
    .clk         (clk),
    .enable      (solve_clock_en),
    .test_enable (scan_en),
    .gated_clk   (solve_clk)
  );

  drv_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_clock_en),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  // input stream
  drv_stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .width         (width),
    .height        (height),
    .hold          (hold),
    .sof_grant     (sof_grant),
    .frame_flagged (frame_flagged),
    .credit_ok     (credit_ok),
    .pipe_empty    (pipe_empty),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_pass      (pix_pass),
    .pix_u         (pix_u),
    .pix_v         (pix_v),
    .pix_x         (pix_x),
    .pix_y         (pix_y),
    .pix_sof       (pix_sof),
    .pix_last      (pix_last),
    .pix_flag      (pix_flag),
    .frame_width   (frame_width),
    .frame_height  (frame_height),
    .sof_request   (sof_request),
    .sof_pass      (sof_pass),
    .frame_done    (frame_done),
    .done_pass     (done_pass),
    .frame_abort   (frame_abort),
    .beat_dropped  (beat_dropped),
    .frame_active  (frame_active),
    .pix_issue     (pix_issue)
  );

  // each engine sees only the pixels of its own passes
  assign validate_pix_valid = pix_valid && pix_pass == 2'd0;
  assign sweep_pix_valid = pix_valid && pix_pass != 2'd0;

  // the accumulate bus is included because the validation idle flag may not cover its output register
  assign pipe_empty = !pix_valid && validate_idle && !acc_valid && accum_idle && sweep_idle;

  drv_pass_ctrl u_pass_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .sof_request       (sof_request),
    .sof_pass          (sof_pass),
    .frame_done        (frame_done),
    .done_pass         (done_pass),
    .frame_abort       (frame_abort),
    .frame_active      (frame_active),
    .pipe_empty        (pipe_empty),
    .validate_idle     (validate_idle),
    .accum_idle        (accum_idle),
    .sweep_idle        (sweep_idle),
    .clear_done        (clear_done),
    .solve_done        (solve_done),
    .sof_grant         (sof_grant),
    .frame_flagged     (frame_flagged),
    .hold              (hold),
    .clear_start       (clear_start),
    .solve_start       (solve_start),
    .pass_active       (pass_active),
    .seg_owner         (seg_owner),
    .planes_valid      (planes_valid),
    .status            (status),
    .frame_counted     (frame_counted),
    .frame_aborted     (frame_aborted),
    .validate_clock_en (validate_clock_en),
    .accum_clock_en    (accum_clock_en),
    .solve_clock_en    (solve_clock_en),
    .sweep_clock_en    (sweep_clock_en)
  );

  // pass 1 validation
  drv_validate u_validate (
    .clk                (validate_clk),
    .rst_n              (core_rst_n),
    .pix_valid    (validate_pix_valid),
    .pix_data     (pix_data),
    .pix_pass     (pix_pass),
    .pix_u        (pix_u),
    .pix_v        (pix_v),
    .pix_x        (pix_x),
    .pix_y        (pix_y),
    .pix_sof      (pix_sof),
    .pix_last     (pix_last),
    .pix_flag     (pix_flag),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .lr_threshold       (lr_threshold),
    .conf_shift         (conf_shift),
    .edge_h             (edge_h),
    .edge_v             (edge_v),
    .grad_threshold     (grad_threshold),
    .rdisp_wr_en        (rdisp_wr_en),
    .rdisp_wr_addr      (rdisp_wr_addr),
    .rdisp_wr_data      (rdisp_wr_data),
    .rdisp_rd_en        (rdisp_rd_en),
    .rdisp_rd_addr      (rdisp_rd_addr),
    .rdisp_rd_data      (rdisp_rd_data),
    .above_int_wr_en    (above_int_wr_en),
    .above_int_wr_addr  (above_int_wr_addr),
    .above_int_wr_data  (above_int_wr_data),
    .above_int_rd_en    (above_int_rd_en),
    .above_int_rd_addr  (above_int_rd_addr),
    .above_int_rd_data  (above_int_rd_data),
    .above_disp_wr_en   (above_disp_wr_en),
    .above_disp_wr_addr (above_disp_wr_addr),
    .above_disp_wr_data (above_disp_wr_data),
    .above_disp_rd_en   (above_disp_rd_en),
    .above_disp_rd_addr (above_disp_rd_addr),
    .above_disp_rd_data (above_disp_rd_data),
    .sweep0_wr_en   (validate_sweep0_wr_en),
    .sweep0_wr_addr (validate_sweep0_wr_addr),
    .sweep0_wr_data (validate_sweep0_wr_data),
    .sweep0_rd_en   (validate_sweep0_rd_en),
    .sweep0_rd_addr (validate_sweep0_rd_addr),
    .sweep0_rd_data (sweep0_rd_data),
    .sweep1_wr_en   (validate_sweep1_wr_en),
    .sweep1_wr_addr (validate_sweep1_wr_addr),
    .sweep1_wr_data (validate_sweep1_wr_data),
    .sweep1_rd_en   (validate_sweep1_rd_en),
    .sweep1_rd_addr (validate_sweep1_rd_addr),
    .sweep1_rd_data (sweep1_rd_data),
    .res_valid          (validate_res_valid),
    .res_data           (validate_res_data),
    .res_user           (validate_res_user),
    .res_last           (validate_res_last),
    .idle               (validate_idle),
    .acc_valid    (acc_valid),
    .acc_segment  (acc_segment),
    .acc_weight   (acc_weight),
    .acc_disp     (acc_disp),
    .acc_x        (acc_x),
    .acc_y        (acc_y),
    .acc_gx_valid (acc_gx_valid),
    .acc_gx       (acc_gx),
    .acc_gy_valid (acc_gy_valid),
    .acc_gy       (acc_gy)
  );

  drv_plane_accum u_plane_accum (
    .clk          (accum_clk),
    .rst_n        (core_rst_n),
    .acc_valid    (acc_valid),
    .acc_segment  (acc_segment),
    .acc_weight   (acc_weight),
    .acc_disp     (acc_disp),
    .acc_x        (acc_x),
    .acc_y        (acc_y),
    .acc_gx_valid (acc_gx_valid),
    .acc_gx       (acc_gx),
    .acc_gy_valid (acc_gy_valid),
    .acc_gy       (acc_gy),
    .clear_start  (clear_start),
    .clear_done   (clear_done),
    .idle         (accum_idle),
    .seg_wr_en    (accum_seg_wr_en),
    .seg_wr_addr  (accum_seg_wr_addr),
    .seg_wr_data  (accum_seg_wr_data),
    .seg_rd_en    (accum_seg_rd_en),
    .seg_rd_addr  (accum_seg_rd_addr),
    .seg_rd_data  (seg_rd_data)
  );

  drv_plane_solve u_plane_solve (
    .clk         (solve_clk),
    .rst_n       (core_rst_n),
    .solve_start (solve_start),
    .solve_done  (solve_done),
    .seg_wr_en   (solve_seg_wr_en),
    .seg_wr_addr (solve_seg_wr_addr),
    .seg_wr_data (solve_seg_wr_data),
    .seg_rd_en   (solve_seg_rd_en),
    .seg_rd_addr (solve_seg_rd_addr),
    .seg_rd_data (seg_rd_data)
  );

  // passes 2 and 3
  drv_sweep #(
    .ABOVE_WINDOW (ABOVE_WINDOW)
  ) u_sweep (
    .clk                (sweep_clk),
    .rst_n              (core_rst_n),
    .pix_valid    (sweep_pix_valid),
    .pix_data     (pix_data),
    .pix_pass     (pix_pass),
    .pix_u        (pix_u),
    .pix_v        (pix_v),
    .pix_x        (pix_x),
    .pix_y        (pix_y),
    .pix_sof      (pix_sof),
    .pix_last     (pix_last),
    .pix_flag     (pix_flag),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .planes_valid       (planes_valid),
    .seg_rd_en          (sweep_seg_rd_en),
    .seg_rd_addr        (sweep_seg_rd_addr),
    .seg_rd_data        (seg_rd_data),
    .sweep0_wr_en   (sweep_sweep0_wr_en),
    .sweep0_wr_addr (sweep_sweep0_wr_addr),
    .sweep0_wr_data (sweep_sweep0_wr_data),
    .sweep0_rd_en   (sweep_sweep0_rd_en),
    .sweep0_rd_addr (sweep_sweep0_rd_addr),
    .sweep0_rd_data (sweep0_rd_data),
    .sweep1_wr_en   (sweep_sweep1_wr_en),
    .sweep1_wr_addr (sweep_sweep1_wr_addr),
    .sweep1_wr_data (sweep_sweep1_wr_data),
    .sweep1_rd_en   (sweep_sweep1_rd_en),
    .sweep1_rd_addr (sweep_sweep1_rd_addr),
    .sweep1_rd_data (sweep1_rd_data),
    .res_valid          (sweep_res_valid),
    .res_data           (sweep_res_data),
    .res_user           (sweep_res_user),
    .res_last           (sweep_res_last),
    .idle               (sweep_idle)
  );

  // result buses are all zeros when not valid
  assign res_valid = validate_res_valid || sweep_res_valid;
  assign res_data = validate_res_data | sweep_res_data;
  assign res_user = validate_res_user | sweep_res_user;
  assign res_last = validate_res_last || sweep_res_last;

  drv_stream_out #(
    .DEPTH (FIFO_DEPTH)
  ) u_stream_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_user      (res_user),
    .res_last      (res_last),
    .pix_issue     (pix_issue),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .credit_ok     (credit_ok)
  );

  // registers and ring
  drv_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ack        (access_ack),
    .access_ready      (access_ready),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .frame_counted     (frame_counted),
    .frame_aborted     (frame_aborted),
    .beat_dropped      (beat_dropped),
    .status            (status),
    .width             (width),
    .height            (height),
    .lr_threshold      (lr_threshold),
    .conf_shift        (conf_shift),
    .grad_threshold    (grad_threshold),
    .edge_h            (edge_h),
    .edge_v            (edge_v)
  );

  drv_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_sync_rst_n),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_ack        (access_ack),
    .access_ready      (access_ready),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  // pass 1 memories

  drv_sram_1024x8 u_ram_rdisp (
    .clk     (clk),
    .wr_en   (rdisp_wr_en),
    .wr_addr (rdisp_wr_addr),
    .wr_data (rdisp_wr_data),
    .rd_en   (rdisp_rd_en),
    .rd_addr (rdisp_rd_addr),
    .rd_data (rdisp_rd_data)
  );

  drv_sram_1024x8 u_ram_above_int (
    .clk     (clk),
    .wr_en   (above_int_wr_en),
    .wr_addr (above_int_wr_addr),
    .wr_data (above_int_wr_data),
    .rd_en   (above_int_rd_en),
    .rd_addr (above_int_rd_addr),
    .rd_data (above_int_rd_data)
  );

  drv_sram_1024x8 u_ram_above_disp (
    .clk     (clk),
    .wr_en   (above_disp_wr_en),
    .wr_addr (above_disp_wr_addr),
    .wr_data (above_disp_wr_data),
    .rd_en   (above_disp_rd_en),
    .rd_addr (above_disp_rd_addr),
    .rd_data (above_disp_rd_data)
  );

  // row-above memories, owned by validation in pass 1 and by the sweep in passes 2 and 3
  assign sweep_by_validate = pass_active == 2'd0;

  assign sweep0_wr_en = sweep_by_validate ? validate_sweep0_wr_en : sweep_sweep0_wr_en;
  assign sweep0_wr_addr = sweep_by_validate ? validate_sweep0_wr_addr : sweep_sweep0_wr_addr;
  assign sweep0_wr_data = sweep_by_validate ? validate_sweep0_wr_data : sweep_sweep0_wr_data;
  assign sweep0_rd_en = sweep_by_validate ? validate_sweep0_rd_en : sweep_sweep0_rd_en;
  assign sweep0_rd_addr = sweep_by_validate ? validate_sweep0_rd_addr : sweep_sweep0_rd_addr;

  assign sweep1_wr_en = sweep_by_validate ? validate_sweep1_wr_en : sweep_sweep1_wr_en;
  assign sweep1_wr_addr = sweep_by_validate ? validate_sweep1_wr_addr : sweep_sweep1_wr_addr;
  assign sweep1_wr_data = sweep_by_validate ? validate_sweep1_wr_data : sweep_sweep1_wr_data;
  assign sweep1_rd_en = sweep_by_validate ? validate_sweep1_rd_en : sweep_sweep1_rd_en;
  assign sweep1_rd_addr = sweep_by_validate ? validate_sweep1_rd_addr : sweep_sweep1_rd_addr;

  drv_sram_512x32 u_ram_sweep0 (
    .clk     (clk),
    .wr_en   (sweep0_wr_en),
    .wr_addr (sweep0_wr_addr),
    .wr_data (sweep0_wr_data),
    .rd_en   (sweep0_rd_en),
    .rd_addr (sweep0_rd_addr),
    .rd_data (sweep0_rd_data)
  );

  drv_sram_512x32 u_ram_sweep1 (
    .clk     (clk),
    .wr_en   (sweep1_wr_en),
    .wr_addr (sweep1_wr_addr),
    .wr_data (sweep1_wr_data),
    .rd_en   (sweep1_rd_en),
    .rd_addr (sweep1_rd_addr),
    .rd_data (sweep1_rd_data)
  );

  // segment memories
  always_comb begin
    case (seg_owner)
      OWNER_ACCUM: begin
        seg_wr_en = accum_seg_wr_en;
        seg_wr_addr = accum_seg_wr_addr;
        seg_wr_data = accum_seg_wr_data;
        seg_rd_en = accum_seg_rd_en;
        seg_rd_addr = accum_seg_rd_addr;
      end
      OWNER_SOLVE: begin
        seg_wr_en = solve_seg_wr_en;
        seg_wr_addr = solve_seg_wr_addr;
        seg_wr_data = solve_seg_wr_data;
        seg_rd_en = solve_seg_rd_en;
        seg_rd_addr = solve_seg_rd_addr;
      end
      default: begin
        seg_wr_en = 5'd0;
        seg_wr_addr = solve_seg_wr_addr;
        seg_wr_data = solve_seg_wr_data;
        seg_rd_en = sweep_seg_rd_en;
        seg_rd_addr = sweep_seg_rd_addr;
      end
    endcase
  end

  drv_sram_512x32 u_ram_seg0 (
    .clk     (clk),
    .wr_en   (seg_wr_en[0]),
    .wr_addr (seg_wr_addr),
    .wr_data (seg_wr_data[31:0]),
    .rd_en   (seg_rd_en),
    .rd_addr (seg_rd_addr),
    .rd_data (seg_rd_data[31:0])
  );

  drv_sram_512x32 u_ram_seg1 (
    .clk     (clk),
    .wr_en   (seg_wr_en[1]),
    .wr_addr (seg_wr_addr),
    .wr_data (seg_wr_data[63:32]),
    .rd_en   (seg_rd_en),
    .rd_addr (seg_rd_addr),
    .rd_data (seg_rd_data[63:32])
  );

  drv_sram_512x32 u_ram_seg2 (
    .clk     (clk),
    .wr_en   (seg_wr_en[2]),
    .wr_addr (seg_wr_addr),
    .wr_data (seg_wr_data[95:64]),
    .rd_en   (seg_rd_en),
    .rd_addr (seg_rd_addr),
    .rd_data (seg_rd_data[95:64])
  );

  drv_sram_512x32 u_ram_seg3 (
    .clk     (clk),
    .wr_en   (seg_wr_en[3]),
    .wr_addr (seg_wr_addr),
    .wr_data (seg_wr_data[127:96]),
    .rd_en   (seg_rd_en),
    .rd_addr (seg_rd_addr),
    .rd_data (seg_rd_data[127:96])
  );

  drv_sram_512x32 u_ram_seg4 (
    .clk     (clk),
    .wr_en   (seg_wr_en[4]),
    .wr_addr (seg_wr_addr),
    .wr_data (seg_wr_data[159:128]),
    .rd_en   (seg_rd_en),
    .rd_addr (seg_rd_addr),
    .rd_data (seg_rd_data[159:128])
  );

  assign scan_out = 9'd0;

endmodule
