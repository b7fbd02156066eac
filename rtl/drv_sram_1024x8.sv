module drv_sram_1024x8 (
  input  logic       clk,
  input  logic       wr_en,
  input  logic [9:0] wr_addr,
  input  logic [7:0] wr_data,
  input  logic       rd_en,
  input  logic [9:0] rd_addr,
  output logic [7:0] rd_data
);

  logic [7:0] macro_data;
  logic       read_pending;

  // port 0 only writes, so its read data stays open
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
    .clk0   (clk),
    .csb0   (!wr_en),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // read capture
  always_ff @(posedge clk) begin
    read_pending <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= macro_data;
    end
  end

endmodule
