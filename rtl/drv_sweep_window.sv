module drv_sweep_window #(
  parameter int ABOVE_WINDOW = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          issue,
  input  logic [9:0]                    column,
  input  logic                          top_row,
  input  logic [9:0]                    frame_width,

  output logic                          even_rd_en,
  output logic [8:0]                    even_rd_addr,
  input  logic [31:0]                   even_rd_data,
  output logic                          odd_rd_en,
  output logic [8:0]                    odd_rd_addr,
  input  logic [31:0]                   odd_rd_data,

  output logic [ABOVE_WINDOW-1:0][31:0] window
);

  localparam int BEHIND = (ABOVE_WINDOW - 1) / 2;
  localparam int AHEAD = ABOVE_WINDOW / 2;

  logic [10:0] ahead_column;
  logic        own_read;
  logic        own_odd;
  logic        first_read;
  logic        extra_read;
  logic        late_read;

  logic [3:1]  stage_valid;
  logic [3:1]  stage_line_start;
  logic [3:1]  stage_own_read;
  logic [3:1]  stage_own_odd;
  logic        stage_first_read;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:1]  stage_extra_read;
  logic [3:2]  stage_late_read;
  // verilator lint_on UNUSEDSIGNAL

  logic [31:0] even_data;
  logic [31:0] odd_data;
  logic [31:0] own_word;

  // read issue
  assign ahead_column = {1'b0, column} + 11'(AHEAD);
  assign own_read = issue && !top_row && ahead_column < {1'b0, frame_width};
  assign own_odd = ahead_column[0];

  // a line start also reads the columns before its own read: column AHEAD - 1 from the
  // other memory now, and column 0 (AHEAD = 2) from the same memory one cycle later
  assign first_read = issue && !top_row && column == '0;
  assign extra_read = first_read && AHEAD >= 1 && 10'(AHEAD - 1) < frame_width;
  assign late_read = stage_first_read && AHEAD == 2;

  // the reads of a line start are at columns 0 and 1, address 0
  assign even_rd_en = (own_read && !own_odd) || (extra_read && own_odd) || late_read;
  assign odd_rd_en = (own_read && own_odd) || (extra_read && !own_odd);
  assign even_rd_addr = own_read && !own_odd ? ahead_column[9:1] : '0;
  assign odd_rd_addr = own_read && own_odd ? ahead_column[9:1] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_own_read <= '0;
      stage_extra_read <= '0;
      stage_first_read <= 1'b0;
      stage_late_read <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], issue};
      stage_own_read <= {stage_own_read[2:1], own_read};
      stage_extra_read <= {stage_extra_read[2:1], extra_read};
      stage_first_read <= first_read;
      stage_late_read <= {stage_late_read[2], late_read};
    end
  end

  always_ff @(posedge clk) begin
    stage_line_start <= {stage_line_start[2:1], column == '0};
    stage_own_odd <= {stage_own_odd[2:1], own_odd};
  end

  // hold the data of the first reads for one cycle, until the late read arrives
  always_ff @(posedge clk) begin
    even_data <= even_rd_data;
    odd_data <= odd_rd_data;
  end

  assign own_word = !stage_own_read[3] ? '0 : stage_own_odd[3] ? odd_data : even_data;

  // window shift, entry k holds column u + k - BEHIND
  for (genvar k = 0; k < ABOVE_WINDOW; k++) begin : g_entry
    localparam int OFFSET = k - BEHIND;
    logic [31:0] start_word;
    logic [31:0] next_word;

    if (OFFSET == AHEAD) begin : g_own
      assign start_word = own_word;
    end else if (OFFSET == AHEAD - 1 && OFFSET >= 0) begin : g_extra
      assign start_word = !stage_extra_read[3] ? '0 : stage_own_odd[3] ? even_data : odd_data;
    end else if (OFFSET == AHEAD - 2 && OFFSET >= 0) begin : g_late
      assign start_word = stage_late_read[3] ? even_rd_data : '0;
    end else begin : g_outside
      assign start_word = '0;
    end

    if (k == ABOVE_WINDOW - 1) begin : g_last
      assign next_word = own_word;
    end else begin : g_shift
      assign next_word = window[k+1];
    end

    always_ff @(posedge clk) begin
      if (stage_valid[3]) begin
        window[k] <= stage_line_start[3] ? start_word : next_word;
      end
    end
  end

  // two reads of one memory in a cycle; the row spacing rules this out
  always_ff @(posedge clk) begin
    assert (!(late_read && ((own_read && !own_odd) || (extra_read && own_odd))))
      else $error("window reads collide on the even memory");
  end

endmodule
