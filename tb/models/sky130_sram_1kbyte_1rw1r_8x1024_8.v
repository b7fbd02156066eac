module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  parameter NUM_WMASKS = 1;
  parameter DATA_WIDTH = 8;
  parameter ADDR_WIDTH = 10;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter MASK_WIDTH = DATA_WIDTH / NUM_WMASKS;
  parameter DELAY = 3;
  parameter T_HOLD = 1;

  input                       clk0;
  input                       csb0;
  input                       web0;
  input      [NUM_WMASKS-1:0] wmask0;
  input      [ADDR_WIDTH-1:0] addr0;
  input      [DATA_WIDTH-1:0] din0;
  output reg [DATA_WIDTH-1:0] dout0;
  input                       clk1;
  input                       csb1;
  input      [ADDR_WIDTH-1:0] addr1;
  output reg [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg                  csb0_reg;
  reg                  web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;

  integer i;

  // input registers
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // port 0 write
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (i = 0; i < NUM_WMASKS; i = i + 1) begin
        if (wmask0_reg[i]) begin
          mem[addr0_reg][i*MASK_WIDTH +: MASK_WIDTH] <= din0_reg[i*MASK_WIDTH +: MASK_WIDTH];
        end
      end
    end
  end

  // read data is unknown from T_HOLD after the rising edge until DELAY after the falling edge
  always @(clk0) begin
    if (clk0) begin
      dout0 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
    end else if (!csb0_reg && web0_reg) begin
      dout0 <= #(DELAY) mem[addr0_reg];
    end
  end

  always @(clk1) begin
    if (clk1) begin
      dout1 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
    end else if (!csb1_reg) begin
      dout1 <= #(DELAY) mem[addr1_reg];
    end
  end

endmodule
