module drv_plane_accum (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               acc_valid,
  input  logic [8:0]         acc_segment,
  input  logic [1:0]         acc_weight,
  input  logic [7:0]         acc_disp,
  input  logic [9:0]         acc_x,
  input  logic [8:0]         acc_y,
  input  logic               acc_gx_valid,
  input  logic signed [4:0]  acc_gx,
  input  logic               acc_gy_valid,
  input  logic signed [4:0]  acc_gy,

  input  logic               clear_start,
  output logic               clear_done,
  output logic               idle,

  output logic [4:0]         seg_wr_en,
  output logic [8:0]         seg_wr_addr,
  output logic [159:0]       seg_wr_data,
  output logic               seg_rd_en,
  output logic [8:0]         seg_rd_addr,
  input  logic [159:0]       seg_rd_data
);

  logic               read_valid;
  logic [8:0]         read_segment;
  logic [1:0]         read_weight;
  logic [7:0]         read_disp;
  logic [9:0]         read_x;
  logic [8:0]         read_y;
  logic               read_gx_valid;
  logic signed [4:0]  read_gx;
  logic               read_gy_valid;
  logic signed [4:0]  read_gy;

  logic               wait_valid;
  logic [8:0]         wait_segment;
  logic [1:0]         wait_weight;
  logic [9:0]         wait_weighted_disp;
  logic [11:0]        wait_weighted_x;
  logic [10:0]        wait_weighted_y;
  logic               wait_gx_valid;
  logic signed [4:0]  wait_gx;
  logic               wait_gy_valid;
  logic signed [4:0]  wait_gy;
  logic               wait_from_write;
  logic               wait_forward_write;
  logic               wait_forward_written;

  logic               add_valid;
  logic [8:0]         add_segment;
  logic [1:0]         add_weight;
  logic [9:0]         add_weighted_disp;
  logic [11:0]        add_weighted_x;
  logic [10:0]        add_weighted_y;
  logic               add_gx_valid;
  logic signed [4:0]  add_gx;
  logic               add_gy_valid;
  logic signed [4:0]  add_gy;
  logic               add_from_write;
  logic               add_from_forward;

  logic               write_valid;
  logic               write_clear;
  logic [4:0]         write_enable;
  logic [8:0]         write_segment;
  logic [1:0]         write_weight_low;
  logic [13:0]        write_weight_high;
  logic               write_weight_carry;
  logic [15:0]        write_counts;
  logic [9:0]         write_disp_low;
  logic [13:0]        write_disp_high;
  logic               write_disp_carry;
  logic [11:0]        write_x_low;
  logic [13:0]        write_x_high;
  logic               write_x_carry;
  logic [10:0]        write_y_low;
  logic [13:0]        write_y_high;
  logic               write_y_carry;
  logic [25:0]        write_word4;

  logic [31:0]        write_word0;
  logic [23:0]        write_word1;
  logic [25:0]        write_word2;
  logic [24:0]        write_word3;

  logic [31:0]        written_word0;
  logic [23:0]        written_word1;
  logic [25:0]        written_word2;
  logic [24:0]        written_word3;
  logic [25:0]        written_word4;

  logic [31:0]        forward_word0;
  logic [23:0]        forward_word1;
  logic [25:0]        forward_word2;
  logic [24:0]        forward_word3;
  logic [25:0]        forward_word4;

  logic               clear_active;
  logic [8:0]         clear_address;

  logic               hit_wait;
  logic               hit_add;
  logic               hit_write;

  // input stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= acc_valid;
  end

  always_ff @(posedge clk) begin
    read_segment <= acc_segment;
    read_weight <= acc_weight;
    read_disp <= acc_disp;
    read_x <= acc_x;
    read_y <= acc_y;
    read_gx_valid <= acc_gx_valid;
    read_gx <= acc_gx;
    read_gy_valid <= acc_gy_valid;
    read_gy <= acc_gy;
  end

  // matches against older pixels in flight
  assign hit_wait = wait_valid && wait_segment == read_segment;
  assign hit_add = add_valid && add_segment == read_segment;
  assign hit_write = write_valid && write_segment == read_segment;

  // A pixel whose segment is still in flight takes its sums from the
  // pipeline and issues no read. This also keeps the read off an address
  // that is written in the same cycle.
  assign seg_rd_en = read_valid && !hit_wait && !hit_add && !hit_write;
  assign seg_rd_addr = read_segment;

  // read stage to wait stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_from_write <= 1'b0;
      wait_forward_write <= 1'b0;
      wait_forward_written <= 1'b0;
    end else begin
      wait_valid <= read_valid;
      wait_from_write <= read_valid && hit_wait;
      wait_forward_write <= read_valid && hit_add;
      wait_forward_written <= read_valid && hit_write;
    end
  end

  // weighted terms
  always_ff @(posedge clk) begin
    wait_segment <= read_segment;
    wait_weight <= read_weight;
    wait_weighted_disp <= (read_weight[1] ? {1'b0, read_disp, 1'b0} : 10'd0) + (read_weight[0] ? {2'b0, read_disp} : 10'd0);
    wait_weighted_x <= (read_weight[1] ? {1'b0, read_x, 1'b0} : 12'd0) + (read_weight[0] ? {2'b0, read_x} : 12'd0);
    wait_weighted_y <= (read_weight[1] ? {1'b0, read_y, 1'b0} : 11'd0) + (read_weight[0] ? {2'b0, read_y} : 11'd0);
    wait_gx_valid <= read_gx_valid;
    wait_gx <= read_gx;
    wait_gy_valid <= read_gy_valid;
    wait_gy <= read_gy;
  end

  // wait stage to add stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_from_write <= 1'b0;
      add_from_forward <= 1'b0;
    end else begin
      add_valid <= wait_valid;
      add_from_write <= wait_from_write;
      add_from_forward <= wait_forward_write || wait_forward_written;
    end
  end

  always_ff @(posedge clk) begin
    add_segment <= wait_segment;
    add_weight <= wait_weight;
    add_weighted_disp <= wait_weighted_disp;
    add_weighted_x <= wait_weighted_x;
    add_weighted_y <= wait_weighted_y;
    add_gx_valid <= wait_gx_valid;
    add_gx <= wait_gx;
    add_gy_valid <= wait_gy_valid;
    add_gy <= wait_gy;
  end

  // Sums of a pixel two or three places ahead are picked a cycle early, so
  // the add stage chooses only between the write stage, this register and
  // the memory.
  always_ff @(posedge clk) begin
    if (wait_forward_write) begin
      forward_word0 <= write_word0;
      forward_word1 <= write_word1;
      forward_word2 <= write_word2;
      forward_word3 <= write_word3;
      forward_word4 <= write_word4;
    end else begin
      forward_word0 <= written_word0;
      forward_word1 <= written_word1;
      forward_word2 <= written_word2;
      forward_word3 <= written_word3;
      forward_word4 <= written_word4;
    end
  end

  // The weight group sums keep the carry out of their low bits in the write
  // stage and add it to the upper bits on the way out. The loop from the
  // write stage back into the add stage then holds only the short low add.
  assign write_word0 = {write_counts, write_weight_high + {13'd0, write_weight_carry}, write_weight_low};
  assign write_word1 = {write_disp_high + {13'd0, write_disp_carry}, write_disp_low};
  assign write_word2 = {write_x_high + {13'd0, write_x_carry}, write_x_low};
  assign write_word3 = {write_y_high + {13'd0, write_y_carry}, write_y_low};

  // weight sum and gradient counts
  logic [31:0] old_word0;
  logic [2:0]  weight_low;
  logic        weight_add;
  logic        gradient_x_add;
  logic        gradient_y_add;
  logic [15:0] new_counts;

  always_comb begin
    old_word0 = seg_rd_data[31:0];
    if (add_from_forward)
      old_word0 = forward_word0;
    if (add_from_write)
      old_word0 = write_word0;

    weight_low = {1'b0, old_word0[1:0]} + {1'b0, add_weight};
    weight_add = add_weight != 2'd0 && (old_word0[15:2] != 14'h3fff || add_weight <= ~old_word0[1:0]);
    gradient_x_add = add_gx_valid && old_word0[23:16] != 8'hff;
    gradient_y_add = add_gy_valid && old_word0[31:24] != 8'hff;

    new_counts = old_word0[31:16];
    if (gradient_x_add)
      new_counts[7:0] = old_word0[23:16] + 8'd1;
    if (gradient_y_add)
      new_counts[15:8] = old_word0[31:24] + 8'd1;
  end

  // weighted disparity sum
  logic [23:0] old_word1;
  logic [10:0] disp_low;

  always_comb begin
    old_word1 = seg_rd_data[55:32];
    if (add_from_forward)
      old_word1 = forward_word1;
    if (add_from_write)
      old_word1 = write_word1;

    disp_low = {1'b0, old_word1[9:0]} + {1'b0, add_weighted_disp};
  end

  // weighted column sum
  logic [25:0] old_word2;
  logic [12:0] x_low;

  always_comb begin
    old_word2 = seg_rd_data[89:64];
    if (add_from_forward)
      old_word2 = forward_word2;
    if (add_from_write)
      old_word2 = write_word2;

    x_low = {1'b0, old_word2[11:0]} + {1'b0, add_weighted_x};
  end

  // weighted row sum
  logic [24:0] old_word3;
  logic [11:0] y_low;

  always_comb begin
    old_word3 = seg_rd_data[120:96];
    if (add_from_forward)
      old_word3 = forward_word3;
    if (add_from_write)
      old_word3 = write_word3;

    y_low = {1'b0, old_word3[10:0]} + {1'b0, add_weighted_y};
  end

  // gradient sums
  logic [25:0] old_word4;
  logic [25:0] new_word4;

  always_comb begin
    old_word4 = {seg_rd_data[156:144], seg_rd_data[140:128]};
    if (add_from_forward)
      old_word4 = forward_word4;
    if (add_from_write)
      old_word4 = write_word4;

    new_word4 = old_word4;
    if (gradient_x_add)
      new_word4[12:0] = old_word4[12:0] + {{8{add_gx[4]}}, add_gx};
    if (gradient_y_add)
      new_word4[25:13] = old_word4[25:13] + {{8{add_gy[4]}}, add_gy};
  end

  // clear sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_address <= 9'd0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_active && clear_address == 9'd511;
      if (clear_start) begin
        clear_active <= 1'b1;
        clear_address <= 9'd0;
      end else if (clear_active) begin
        clear_active <= clear_address != 9'd511;
        clear_address <= clear_address + 9'd1;
      end
    end
  end

  // write stage, shared with the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_clear <= 1'b0;
      write_enable <= 5'd0;
    end else begin
      write_valid <= add_valid && !clear_active;
      write_clear <= clear_active;
      if (clear_active)
        write_enable <= 5'b11111;
      else if (add_valid)
        write_enable <= {gradient_x_add || gradient_y_add, {3{weight_add}}, weight_add || gradient_x_add || gradient_y_add};
      else
        write_enable <= 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    write_segment <= clear_active ? clear_address : add_segment;
    write_weight_high <= old_word0[15:2];
    write_counts <= new_counts;
    write_disp_high <= old_word1[23:10];
    write_x_high <= old_word2[25:12];
    write_y_high <= old_word3[24:11];
    write_word4 <= new_word4;
    if (weight_add) begin
      write_weight_low <= weight_low[1:0];
      write_weight_carry <= weight_low[2];
      write_disp_low <= disp_low[9:0];
      write_disp_carry <= disp_low[10];
      write_x_low <= x_low[11:0];
      write_x_carry <= x_low[12];
      write_y_low <= y_low[10:0];
      write_y_carry <= y_low[11];
    end else begin
      write_weight_low <= old_word0[1:0];
      write_weight_carry <= 1'b0;
      write_disp_low <= old_word1[9:0];
      write_disp_carry <= 1'b0;
      write_x_low <= old_word2[11:0];
      write_x_carry <= 1'b0;
      write_y_low <= old_word3[10:0];
      write_y_carry <= 1'b0;
    end
  end

  // Zero the clear data at the output, which keeps the gating out of the
  // forwarding loop.
  assign seg_wr_en = write_enable;
  assign seg_wr_addr = write_segment;
  assign seg_wr_data = write_clear ? 160'd0 : {3'd0, write_word4[25:13], 3'd0, write_word4[12:0], 7'd0, write_word3, 6'd0, write_word2, 8'd0, write_word1, write_word0};

  always_ff @(posedge clk) begin
    written_word0 <= write_word0;
    written_word1 <= write_word1;
    written_word2 <= write_word2;
    written_word3 <= write_word3;
    written_word4 <= write_word4;
  end

  assign idle = !acc_valid && !read_valid && !wait_valid && !add_valid && write_enable == 5'd0 && !clear_active;

endmodule
