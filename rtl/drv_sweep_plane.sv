module drv_sweep_plane (
  input  logic               clk,

  input  logic               planes_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [159:0]       plane_words,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               reverse,
  input  logic [9:0]         image_x,
  input  logic [8:0]         image_y,

  output logic               usable,
  output logic signed [11:0] step_x,
  output logic signed [11:0] step_y,
  output logic signed [21:0] value
);

  logic               plane_valid;
  logic [13:0]        mean;
  logic [15:0]        center_x;
  logic [14:0]        center_y;
  logic signed [10:0] slope_x;
  logic signed [10:0] slope_y;

  logic signed [10:0] factor_x;
  logic signed [10:0] factor_y;
  logic signed [16:0] distance_x;
  logic signed [15:0] distance_y;
  logic [13:0]        mean_delay [4:1];

  logic signed [15:0] part_x [5];
  logic signed [15:0] part_y [4];
  logic signed [19:0] pair_x [2];
  logic signed [19:0] pair_y [2];
  logic signed [11:0] top_x;
  logic signed [27:0] product_x;
  logic signed [27:0] product_y;
  logic signed [27:0] total;

  // plane words
  assign plane_valid = plane_words[0];
  assign mean = plane_words[45:32];
  assign center_x = plane_words[79:64];
  assign center_y = plane_words[110:96];
  assign slope_x = plane_words[138:128];
  assign slope_y = plane_words[154:144];

  // steps and distances to the centroid
  always_ff @(posedge clk) begin
    usable <= planes_valid && plane_valid;
    step_x <= !(planes_valid && plane_valid) ? '0 : reverse ? -12'(slope_x) : 12'(slope_x);
    step_y <= !(planes_valid && plane_valid) ? '0 : reverse ? -12'(slope_y) : 12'(slope_y);
    factor_x <= slope_x;
    factor_y <= slope_y;
    distance_x <= $signed({1'b0, image_x, 6'b0} - {1'b0, center_x});
    distance_y <= $signed({1'b0, image_y, 6'b0} - {1'b0, center_y});
    mean_delay[1] <= mean;
  end

  // products in 4-bit slices of the distance, the top slice signed
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      part_x[k] <= factor_x * $signed({1'b0, distance_x[4*k+:4]});
    end
    part_x[4] <= distance_x[16] ? -16'(factor_x) : '0;
    for (int k = 0; k < 3; k++) begin
      part_y[k] <= factor_y * $signed({1'b0, distance_y[4*k+:4]});
    end
    part_y[3] <= factor_y * $signed(distance_y[15:12]);
    mean_delay[2] <= mean_delay[1];
  end

  always_ff @(posedge clk) begin
    pair_x[0] <= 20'(part_x[0]) + (20'(part_x[1]) <<< 4);
    pair_x[1] <= 20'(part_x[2]) + (20'(part_x[3]) <<< 4);
    top_x <= 12'(part_x[4]);
    pair_y[0] <= 20'(part_y[0]) + (20'(part_y[1]) <<< 4);
    pair_y[1] <= 20'(part_y[2]) + (20'(part_y[3]) <<< 4);
    mean_delay[3] <= mean_delay[2];
  end

  always_ff @(posedge clk) begin
    product_x <= 28'(pair_x[0]) + (28'(pair_x[1]) <<< 8) + (28'(top_x) <<< 16);
    product_y <= 28'(pair_y[0]) + (28'(pair_y[1]) <<< 8);
    mean_delay[4] <= mean_delay[3];
  end

  // mean added below the shift, which gives the same floor
  assign total = product_x + product_y + $signed(28'({mean_delay[4], 6'b0}));

  always_ff @(posedge clk) begin
    value <= 22'(total >>> 6);
  end

endmodule
