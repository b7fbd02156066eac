`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int PREFIX_CYCLES = 32;
  localparam int EXTRA_CYCLES = 128;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic [3:0] m_axis_tuser;
  logic m_axis_tlast;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  drv_top dut (
    .clk(clk),
    .rst_n(1'b1),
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
    .ring_rst_n(1'b1),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at 50 ns, in phase
  always #25.0 begin
    clk = ~clk;
    ring_clk = clk;
  end

  int lengths [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int cycles;

  // 0011 repeated, then a pseudo-random sequence seeded by the chain number,
  // so that a cut, a swap or a wrong length shows
  task automatic make_patterns();
    for (int k = 0; k < CHAINS; k++) begin
      logic [15:0] lfsr = 16'hace1 ^ (16'h1000 * (k + 1));
      for (int t = 0; t < cycles; t++) begin
        if (t < PREFIX_CYCLES) begin
          sent[k][t] = t[1];
        end else begin
          sent[k][t] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  function automatic int mismatches(input int k, input int delay);
    int count = 0;
    for (int t = delay; t < cycles; t++) begin
      if (seen[k][t] !== sent[k][t - delay])
        count++;
    end
    return count;
  endfunction

  // the delay at which scan_out matches, -1 when none does
  function automatic int measured_delay(input int k);
    for (int delay = 0; delay < cycles - EXTRA_CYCLES / 2; delay++) begin
      if (mismatches(k, delay) == 0)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int failed;
    int count;
    int delay;
    string result;
    string first_failure;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), count) || count < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", k);
        $finish;
      end
      lengths[k] = count;
      if (lengths[k] > longest)
        longest = lengths[k];
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the bench", longest);
      $finish;
    end
    make_patterns();

    // sample after each rising edge has settled, then drive the next bit
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        scan_in[k] = sent[k][t];
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      count = mismatches(k, lengths[k]);
      if (count > 0) begin
        delay = measured_delay(k);
        if (delay < 0)
          result = "matches at no delay";
        else
          result = $sformatf("matches at a delay of %0d", delay);
        $display("chain %0d: %0d of %0d bits differ at a delay of %0d, %s", k, count, cycles - lengths[k],
                 lengths[k], result);
        if (failed == 0)
          first_failure = $sformatf("chain %0d expected %0d, %s", k, lengths[k], result);
        failed++;
      end else begin
        $display("chain %0d: %0d bits at a delay of %0d", k, cycles - lengths[k], lengths[k]);
      end
    end

    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains shift with their lengths over %0d cycles", CHAINS, cycles);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains, %s", failed, CHAINS, first_failure);
    $finish;
  end

endmodule
