module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  // latch open while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable <= GATE || SCE;
  end

  assign GCLK = CLK && enable;

endmodule
