`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 5;
  localparam int RUN_CYCLES = 30;
  localparam int SHOWN_UNKNOWNS = 10;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic [3:0] m_axis_tuser;
  logic m_axis_tlast;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [8:0] scan_out;

  drv_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(3'd0),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // clocks, the ring clock offset so that no edges meet
  always #6.0 clk = ~clk;

  initial begin
    #7.3;
    forever begin
      ring_clk = ~ring_clk;
      #25.0;
    end
  end

  // unknown outputs
  bit checking = 0;
  int unknowns = 0;
  string first_unknown = "";

  function automatic void check(input string name, input bit unknown);
    if (!unknown)
      return;
    unknowns++;
    if (unknowns == 1)
      first_unknown = $sformatf("%s at %0.1f ns", name, $realtime);
    if (unknowns <= SHOWN_UNKNOWNS)
      $display("unknown %s at %0.1f ns", name, $realtime);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      check("s_axis_tready", $isunknown(s_axis_tready));
      check("m_axis_tvalid", $isunknown(m_axis_tvalid));
      check("m_axis_tuser", $isunknown(m_axis_tuser));
      check("m_axis_tlast", $isunknown(m_axis_tlast));
      check("m_axis_tdata", m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata));
      check("scan_out", $isunknown(scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check("ring_out_valid", $isunknown(ring_out_valid));
      check("ring_out_data", ring_out_valid === 1'b1 && $isunknown(ring_out_data));
    end
  end

  // both resets from a known edge, then release and run
  initial begin
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1;
    repeat (RUN_CYCLES)
      @(posedge ring_clk);
    if (unknowns == 0)
      $display("RESET XCHECK PASS: no unknown control output in %0d ring_clk cycles after reset", RUN_CYCLES);
    else
      $display("RESET XCHECK FAIL: %0d unknown samples, first %s", unknowns, first_unknown);
    $finish;
  end

endmodule
