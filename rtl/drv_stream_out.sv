module drv_stream_out #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        res_valid,
  input  logic [63:0] res_data,
  input  logic [3:0]  res_user,
  input  logic        res_last,
  input  logic        pix_issue,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [3:0]  m_axis_tuser,
  output logic        m_axis_tlast,

  output logic        credit_ok
);

  // the output register is the last of the DEPTH entries
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  // bits 63:51 of a result are 0 at the output in every pass (interface
  // description, the pass output formats), and both result sources drive
  // them 0; the store and the output register hold only the bits below, so
  // that no register holds a bit that only this invariant keeps at 0
  localparam int DATA_BITS = 51;

  logic [DATA_BITS+4:0]     store [STORE_DEPTH];
  logic [DATA_BITS-1:0]     tdata_held;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   store_count;
  logic [COUNT_WIDTH-1:0]   reserved;
  logic [COUNT_WIDTH-1:0]   reserved_next;

  logic take;
  logic output_free;
  logic store_empty;
  logic bypass;
  logic from_store;
  logic push;

  assign take = m_axis_tvalid && m_axis_tready;
  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign store_empty = store_count == '0;
  assign bypass = output_free && store_empty && res_valid;
  assign from_store = output_free && !store_empty;
  assign push = res_valid && !bypass;

  // result store
  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= {res_last, res_user, res_data[DATA_BITS-1:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      store_count <= store_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(from_store);
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= res_valid || !store_empty;
    end
  end

  // line end and user bits are reset, so that no control output is unknown after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (from_store) begin
      {m_axis_tlast, m_axis_tuser} <= store[read_pointer][DATA_BITS+4:DATA_BITS];
    end else if (bypass) begin
      {m_axis_tlast, m_axis_tuser} <= {res_last, res_user};
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      tdata_held <= store[read_pointer][DATA_BITS-1:0];
    end else if (bypass) begin
      tdata_held <= res_data[DATA_BITS-1:0];
    end
  end

  assign m_axis_tdata = {(64 - DATA_BITS)'(0), tdata_held};

  // credit for pixels in flight
  assign reserved_next = reserved + COUNT_WIDTH'(pix_issue) - COUNT_WIDTH'(take);

  // the input has already decided on one more pixel when it sees credit_ok, so room for two is required
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      credit_ok <= 1'b0;
    end else begin
      reserved <= reserved_next;
      credit_ok <= reserved_next <= COUNT_WIDTH'(DEPTH - 2);
    end
  end

endmodule
