module drv_plane_solve (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         solve_start,
  output logic         solve_done,

  output logic [4:0]   seg_wr_en,
  output logic [8:0]   seg_wr_addr,
  output logic [159:0] seg_wr_data,
  output logic         seg_rd_en,
  output logic [8:0]   seg_rd_addr,
  input  logic [159:0] seg_rd_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    LOAD,
    DIVIDE,
    STORE
  } state_t;

  state_t       state;
  logic [8:0]   segment;
  logic [2:0]   field;
  logic [3:0]   step;
  logic [15:0]  remainder;
  logic [15:0]  quotient;
  logic [15:0]  divisor;
  logic [10:0]  slope_x;

  // Take the sums straight from the capture register of the memory, which
  // holds them until the next read.
  logic [15:0]  sum_weight;
  logic [7:0]   count_x;
  logic [7:0]   count_y;
  logic [23:0]  sum_disp;
  logic [25:0]  sum_x;
  logic [24:0]  sum_y;
  logic [12:0]  gradient_x;
  logic [12:0]  gradient_y;

  assign sum_weight = seg_rd_data[15:0];
  assign count_x = seg_rd_data[23:16];
  assign count_y = seg_rd_data[31:24];
  assign sum_disp = seg_rd_data[55:32];
  assign sum_x = seg_rd_data[89:64];
  assign sum_y = seg_rd_data[120:96];
  assign gradient_x = seg_rd_data[140:128];
  assign gradient_y = seg_rd_data[156:144];

  logic [12:0]  magnitude_x;
  logic [12:0]  magnitude_y;

  assign magnitude_x = gradient_x[12] ? -gradient_x : gradient_x;
  assign magnitude_y = gradient_y[12] ? -gradient_y : gradient_y;

  // operands of the current field
  logic [31:0]  dividend;
  logic [15:0]  field_divisor;

  always_comb begin
    case (field)
      3'd0: begin
        dividend = {2'd0, sum_disp, 6'd0};
        field_divisor = sum_weight;
      end
      3'd1: begin
        dividend = {sum_x, 6'd0};
        field_divisor = sum_weight;
      end
      3'd2: begin
        dividend = {1'd0, sum_y, 6'd0};
        field_divisor = sum_weight;
      end
      3'd3: begin
        dividend = {13'd0, magnitude_x, 6'd0};
        field_divisor = {8'd0, count_x};
      end
      default: begin
        dividend = {13'd0, magnitude_y, 6'd0};
        field_divisor = {8'd0, count_y};
      end
    endcase
  end

  // A segment without weight gets all five words zero, its slopes included.
  logic skip;

  assign skip = field_divisor == 16'd0 || sum_weight == 16'd0;

  // restoring step
  logic [16:0]  partial;
  logic [16:0]  difference;
  logic         fits;

  // The remainder stays below the divisor, so partial is below twice the
  // divisor and bit 16 of the difference is the borrow.
  assign partial = {remainder, quotient[15]};
  assign difference = partial - {1'b0, divisor};
  assign fits = !difference[16];

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      segment <= 9'd0;
      field <= 3'd0;
      step <= 4'd0;
      solve_done <= 1'b0;
    end else begin
      solve_done <= 1'b0;
      case (state)
        IDLE: begin
          if (solve_start) begin
            state <= READ;
            segment <= 9'd0;
          end
        end
        READ: begin
          state <= WAIT;
        end
        WAIT: begin
          state <= LOAD;
          field <= 3'd0;
        end
        LOAD: begin
          if (skip) begin
            state <= STORE;
          end else begin
            state <= DIVIDE;
          end
          step <= 4'd0;
        end
        DIVIDE: begin
          step <= step + 4'd1;
          if (step == 4'd15)
            state <= STORE;
        end
        STORE: begin
          if (field != 3'd4) begin
            state <= LOAD;
            field <= field + 3'd1;
          end else if (segment != 9'd511) begin
            state <= READ;
            segment <= segment + 9'd1;
          end else begin
            state <= IDLE;
            solve_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // divider
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      remainder <= dividend[31:16];
      quotient <= skip ? 16'd0 : dividend[15:0];
      divisor <= field_divisor;
    end else if (state == DIVIDE) begin
      remainder <= fits ? difference[15:0] : partial[15:0];
      quotient <= {quotient[14:0], fits};
    end
  end

  // signed slopes
  logic [10:0]  slope;

  assign slope = (field == 3'd3 ? gradient_x[12] : gradient_y[12]) ? -quotient[10:0] : quotient[10:0];

  always_ff @(posedge clk) begin
    if (state == STORE && field == 3'd3)
      slope_x <= slope;
  end

  // plane words
  always_comb begin
    seg_wr_en = 5'd0;
    if (state == STORE) begin
      case (field)
        3'd0: seg_wr_en = 5'b00010;
        3'd1: seg_wr_en = 5'b00100;
        3'd2: seg_wr_en = 5'b01000;
        3'd4: seg_wr_en = 5'b10001;
        default: seg_wr_en = 5'd0;
      endcase
    end
  end

  assign seg_wr_addr = segment;
  assign seg_wr_data = {5'd0, slope, 5'd0, slope_x, 17'd0, quotient[14:0], 16'd0, quotient, 18'd0, quotient[13:0], 31'd0, sum_weight != 16'd0};

  assign seg_rd_en = state == READ;
  assign seg_rd_addr = segment;

endmodule
