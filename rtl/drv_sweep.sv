module drv_sweep #(
  parameter int ABOVE_WINDOW = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pix_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  pix_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   pix_pass,
  input  logic [9:0]   pix_u,
  input  logic [8:0]   pix_v,
  input  logic [9:0]   pix_x,
  input  logic [8:0]   pix_y,
  input  logic         pix_sof,
  input  logic         pix_last,
  input  logic         pix_flag,
  input  logic [9:0]   frame_width,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   frame_height,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         planes_valid,

  output logic         seg_rd_en,
  output logic [8:0]   seg_rd_addr,
  input  logic [159:0] seg_rd_data,

  output logic         sweep0_wr_en,
  output logic [8:0]   sweep0_wr_addr,
  output logic [31:0]  sweep0_wr_data,
  output logic         sweep0_rd_en,
  output logic [8:0]   sweep0_rd_addr,
  input  logic [31:0]  sweep0_rd_data,
  output logic         sweep1_wr_en,
  output logic [8:0]   sweep1_wr_addr,
  output logic [31:0]  sweep1_wr_data,
  output logic         sweep1_rd_en,
  output logic [8:0]   sweep1_rd_addr,
  input  logic [31:0]  sweep1_rd_data,

  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic [3:0]   res_user,
  output logic         res_last,
  output logic         idle
);

  localparam int BEHIND = (ABOVE_WINDOW - 1) / 2;
  localparam int LAST = 9;
  localparam int SLOTS = 8;

  typedef struct packed {
    logic        admitted;
    logic [3:0]  confidence;
    logic [1:0]  source;
    logic [13:0] disparity;
  } candidate_t;

  // earlier candidates win ties
  function automatic candidate_t pick(input candidate_t earlier, input candidate_t later);
    if (later.admitted && (!earlier.admitted || later.confidence > earlier.confidence)) begin
      return later;
    end
    return earlier;
  endfunction

  function automatic logic [13:0] clamp(input logic signed [15:0] value);
    if (value < 0) begin
      return '0;
    end
    if (value > 16383) begin
      return 14'h3fff;
    end
    return value[13:0];
  endfunction

  logic              issue;
  logic [LAST:1]     pipe_valid;
  logic [9:0]        pipe_column [LAST:1];
  logic [50:0]       pipe_data [LAST:1];
  logic [3:0]        pipe_user [LAST:1];
  logic [LAST:1]     pipe_last;
  logic [9:0]        image_x [2:1];
  logic [8:0]        image_y [2:1];
  logic [8:0]        segment [LAST:1];
  logic              occluded [LAST:1];
  logic [13:0]       limit [LAST:1];

  logic              plane_usable;
  logic signed [11:0] step_x;
  logic signed [11:0] step_y;
  logic signed [21:0] plane_value;
  logic [7:4]        pipe_usable;
  logic signed [11:0] pipe_step [6:4];

  logic [ABOVE_WINDOW-1:0][31:0] window;
  logic signed [13:0] above_offset [ABOVE_WINDOW];
  logic [13:0]       above_disparity [ABOVE_WINDOW];
  logic [3:0]        above_confidence [ABOVE_WINDOW];
  logic [ABOVE_WINDOW-1:0] above_same;
  logic [3:0]        vertical_cost;

  candidate_t [SLOTS-1:0] candidates;
  candidate_t [SLOTS-1:0] slots;
  candidate_t [1:0]       group;
  candidate_t        best;

  logic [8:0]        previous_segment;
  logic [3:0]        previous_left_cost;
  logic              left_same;
  logic [3:0]        left_cost [8:6];
  logic              left_allowed [8:7];
  logic signed [11:0] left_step [8:7];
  logic signed [15:0] left_limit;
  logic [4:0]        left_threshold;

  logic [13:0]       plane_disparity;
  logic              plane_below;
  logic              fallback_plane;

  logic [13:0]       prepared_disparity;
  logic [3:0]        prepared_confidence;
  logic [1:0]        prepared_source;

  logic signed [15:0] left_sum;
  logic              left_below;
  logic              left_wins;
  logic [13:0]       result_disparity;
  logic [3:0]        result_confidence;
  logic [1:0]        result_source;
  logic [31:0]       stored_word;

  // pixel issue and plane read
  assign issue = pix_valid && pix_pass != 2'd0;
  assign seg_rd_en = issue;
  assign seg_rd_addr = pix_data[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LAST-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_column[1] <= pix_u;
    pipe_data[1] <= pix_data[50:0];
    pipe_user[1] <= {pix_flag, pix_pass, pix_sof};
    pipe_last[1] <= pix_last;
    for (int k = 2; k <= LAST; k++) begin
      pipe_column[k] <= pipe_column[k-1];
      pipe_data[k] <= pipe_data[k-1];
      pipe_user[k] <= pipe_user[k-1];
      pipe_last[k] <= pipe_last[k-1];
    end
    image_x[1] <= pix_x;
    image_y[1] <= pix_y;
    image_x[2] <= image_x[1];
    image_y[2] <= image_y[1];
  end

  // pass 1 fields, the occluder disparity is the limit of an occluded pixel
  for (genvar k = 1; k <= LAST; k++) begin : g_field
    assign segment[k] = pipe_data[k][8:0];
    assign occluded[k] = pipe_data[k][10:9] == 2'd1;
    assign limit[k] = {pipe_data[k][18:11], 6'b0};
  end

  // row-above window, ready at stage 4
  drv_sweep_window #(
    .ABOVE_WINDOW (ABOVE_WINDOW)
  ) u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (issue),
    .column       (pix_u),
    .top_row      (pix_v == '0),
    .frame_width  (frame_width),
    .even_rd_en   (sweep0_rd_en),
    .even_rd_addr (sweep0_rd_addr),
    .even_rd_data (sweep0_rd_data),
    .odd_rd_en    (sweep1_rd_en),
    .odd_rd_addr  (sweep1_rd_addr),
    .odd_rd_data  (sweep1_rd_data),
    .window       (window)
  );

  // plane steps at stage 3, plane value at stage 7
  drv_sweep_plane u_plane (
    .clk          (clk),
    .planes_valid (planes_valid),
    .plane_words  (seg_rd_data),
    .reverse      (pipe_user[2][2]),
    .image_x      (image_x[2]),
    .image_y      (image_y[2]),
    .usable       (plane_usable),
    .step_x       (step_x),
    .step_y       (step_y),
    .value        (plane_value)
  );

  always_ff @(posedge clk) begin
    pipe_usable <= {pipe_usable[6:4], plane_usable};
    pipe_step[4] <= step_x;
    pipe_step[5] <= pipe_step[4];
    pipe_step[6] <= pipe_step[5];
  end

  // stage 3: step of each window offset
  for (genvar k = 0; k < ABOVE_WINDOW; k++) begin : g_offset
    localparam int OFFSET = k - BEHIND;
    always_ff @(posedge clk) begin
      above_offset[k] <= 14'(step_y) - 14'(step_x) * 14'(OFFSET);
    end
  end

  // stage 4: above candidates
  // the window word is disparity 13:0, confidence 17:14, segment 26:18, eU 30:27. The source
  // is not kept: a candidate needs a confidence of at least 1, and a result of source 3 has none
  assign vertical_cost = pipe_user[4][2] ? window[BEHIND][30:27] : pipe_data[4][30:27];

  for (genvar k = 0; k < ABOVE_WINDOW; k++) begin : g_above
    localparam int DISTANCE = k >= BEHIND ? k - BEHIND : BEHIND - k;
    logic [13:0] disparity;
    logic [3:0]  confidence;
    logic        same;
    logic [4:0]  cost;
    logic signed [15:0] stepped;

    assign disparity = window[k][13:0];
    assign confidence = window[k][17:14];
    assign same = window[k][26:18] == segment[4];
    assign cost = 5'(vertical_cost) + 5'(DISTANCE);
    assign stepped = $signed({2'b0, disparity}) + 16'(above_offset[k]);

    always_ff @(posedge clk) begin
      above_disparity[k] <= same ? clamp(stepped) : disparity;
      above_confidence[k] <= 5'(confidence) > cost ? 4'(5'(confidence) - cost) : '0;
      above_same[k] <= same;
    end
  end

  // stage 5: admission, in order of priority
  logic own_admitted;
  logic forward_admitted;

  assign own_admitted = pipe_data[5][10:9] == 2'd0 && pipe_data[5][22:19] != '0;
  assign forward_admitted = pipe_user[5][2] && pipe_data[5][50:49] != 2'd3 && pipe_data[5][48:45] != '0
                            && (!occluded[5] || pipe_data[5][44:31] < limit[5]);
  assign slots[0] = {own_admitted, pipe_data[5][22:19], 2'd0, limit[5]};
  assign slots[1] = {forward_admitted, pipe_data[5][48:45], pipe_data[5][50:49], pipe_data[5][44:31]};

  for (genvar k = 0; k < ABOVE_WINDOW; k++) begin : g_slot
    logic admitted;

    assign admitted = above_confidence[k] != '0 && (occluded[5] ? above_disparity[k] < limit[5] : above_same[k]);
    assign slots[k+2] = {admitted, above_confidence[k], 2'd1, above_disparity[k]};
  end

  for (genvar k = ABOVE_WINDOW + 2; k < SLOTS; k++) begin : g_unused_slot
    assign slots[k] = '0;
  end

  // the left neighbour is the previous pixel at every stage
  always_ff @(posedge clk) begin
    candidates <= slots;
    if (pipe_valid[5]) begin
      previous_segment <= segment[5];
      previous_left_cost <= pipe_data[5][26:23];
    end
    left_same <= segment[5] == previous_segment;
    left_cost[6] <= pipe_user[5][2] ? previous_left_cost : pipe_data[5][26:23];
  end

  // stage 6: best of each half
  always_ff @(posedge clk) begin
    group[0] <= pick(pick(candidates[0], candidates[1]), pick(candidates[2], candidates[3]));
    group[1] <= pick(pick(candidates[4], candidates[5]), pick(candidates[6], candidates[7]));
    left_allowed[7] <= pipe_column[6] != '0 && (occluded[6] ? limit[6] != '0 : left_same);
    left_step[7] <= left_same ? pipe_step[6] : '0;
    left_cost[7] <= left_cost[6];
  end

  // stage 7: plane fallback
  always_comb begin
    if (plane_value < 0) begin
      plane_disparity = '0;
    end else if (plane_value > 16383) begin
      plane_disparity = 14'h3fff;
    end else begin
      plane_disparity = plane_value[13:0];
    end
    plane_below = limit[7] != '0 && plane_value < $signed({8'b0, limit[7]});
  end

  assign fallback_plane = pipe_usable[7] && (!occluded[7] || plane_below);

  // stage 7: prepared result and left thresholds
  assign best = pick(group[0], group[1]);

  always_ff @(posedge clk) begin
    if (best.admitted) begin
      prepared_disparity <= best.disparity;
      prepared_confidence <= best.confidence;
      prepared_source <= best.source;
      left_threshold <= 5'(left_cost[7]) + 5'(best.confidence);
    end else begin
      prepared_disparity <= fallback_plane ? plane_disparity : '0;
      prepared_confidence <= '0;
      prepared_source <= fallback_plane ? 2'd2 : 2'd3;
      left_threshold <= 5'(left_cost[7]);
    end
    left_limit <= $signed({2'b0, limit[7]}) - 16'(left_step[7]);
    left_allowed[8] <= left_allowed[7];
    left_step[8] <= left_step[7];
    left_cost[8] <= left_cost[7];
  end

  // stage 8: left recurrence, the one loop of the unit
  assign left_sum = $signed({2'b0, result_disparity}) + 16'(left_step[8]);
  assign left_below = $signed({2'b0, result_disparity}) < left_limit;
  assign left_wins = left_allowed[8] && 5'(result_confidence) > left_threshold
                     && (!occluded[8] || left_below);

  always_ff @(posedge clk) begin
    if (pipe_valid[8]) begin
      if (left_wins) begin
        result_disparity <= clamp(left_sum);
        result_confidence <= result_confidence - left_cost[8];
        result_source <= 2'd1;
      end else begin
        result_disparity <= prepared_disparity;
        result_confidence <= prepared_confidence;
        result_source <= prepared_source;
      end
    end
  end

  // stage 9: output and row-above write
  assign stored_word = {1'b0, pipe_data[LAST][30:27], segment[LAST], result_confidence, result_disparity};

  assign sweep0_wr_en = pipe_valid[LAST] && !pipe_column[LAST][0];
  assign sweep1_wr_en = pipe_valid[LAST] && pipe_column[LAST][0];
  assign sweep0_wr_addr = pipe_column[LAST][9:1];
  assign sweep1_wr_addr = pipe_column[LAST][9:1];
  assign sweep0_wr_data = stored_word;
  assign sweep1_wr_data = stored_word;

  assign res_valid = pipe_valid[LAST];
  assign res_data = pipe_valid[LAST] ? {13'b0, result_source, result_confidence, result_disparity, pipe_data[LAST][30:0]} : '0;
  assign res_user = pipe_valid[LAST] ? pipe_user[LAST] : '0;
  assign res_last = pipe_valid[LAST] && pipe_last[LAST];

  assign idle = pipe_valid == '0;

  // a window read must come after the write of the row above at that column; the late read of
  // column 0 at a line start is issued by the pixel in stage 1
  logic [8:0] pipe_row [LAST:1];
  logic       late_even_read;

  always_ff @(posedge clk) begin
    pipe_row[1] <= pix_v;
    for (int k = 2; k <= LAST; k++) begin
      pipe_row[k] <= pipe_row[k-1];
    end
  end

  assign late_even_read = ABOVE_WINDOW >= 4 && pipe_valid[1] && pipe_column[1] == '0 && pipe_row[1] != '0;

  function automatic logic written_later(input logic [9:0] column, input logic [8:0] row);
    for (int k = 1; k <= LAST; k++) begin
      if (pipe_valid[k] && pipe_column[k] == column && pipe_row[k] + 9'd1 == row) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always_ff @(posedge clk) begin
    assert (!(sweep0_rd_en && written_later({sweep0_rd_addr, 1'b0}, late_even_read ? pipe_row[1] : pix_v)))
      else $error("row-above read of an even column before its write");
    assert (!(sweep1_rd_en && written_later({sweep1_rd_addr, 1'b1}, pix_v)))
      else $error("row-above read of an odd column before its write");
  end

endmodule
