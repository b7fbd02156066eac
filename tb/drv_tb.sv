`timescale 1ns/1ps

module drv_tb;

  localparam int ROW_SPACING = 16;
  localparam int CLEAR_CYCLES = 512;
  localparam int HELD_BEATS = 2;
  localparam int SEGMENTS = 512;
  localparam int EMPTY_SEGMENT_CYCLES = 12;
  localparam int START_CYCLES = 4;
  localparam int FRAME_CYCLE_LIMIT = 1050000;
  localparam int SHOWN_ERRORS = 20;
  localparam int RING_TIMEOUT = 200;
  localparam int STALL_LIMIT = 150000;
  localparam longint WATCHDOG_CYCLES = 4000000;

  localparam int SOURCE_WORKLOAD = 0;
  localparam int SOURCE_INPUT = 1;
  localparam int SOURCE_PASS1 = 2;
  localparam int SOURCE_PASS2 = 3;
  localparam int SOURCE_RANDOM = 4;

  localparam int DEFECT_SHORT = 1;
  localparam int DEFECT_LONG = 2;
  localparam int DEFECT_RESTART = 3;
  localparam int DEFECT_BAD_PASS = 4;

  localparam int KIND_WRITE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_RESPONSE = 2;
  localparam int KIND_ERROR = 3;
  localparam int KIND_NONE = -1;
  localparam int KIND_BAD = -2;

  localparam int REG_UNMAPPED = 0;
  localparam int REG_CONFIG = 1;
  localparam int REG_COUNTER = 2;
  localparam int REG_STATUS = 3;

  localparam logic [7:0] ADDR_WIDTH = 8'h00;
  localparam logic [7:0] ADDR_HEIGHT = 8'h01;
  localparam logic [7:0] ADDR_LR_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_CONF_SHIFT = 8'h03;
  localparam logic [7:0] ADDR_FRAMES = 8'h10;
  localparam logic [7:0] ADDR_MALFORMED = 8'h11;
  localparam logic [7:0] ADDR_DROPPED = 8'h12;
  localparam logic [7:0] ADDR_STATUS = 8'h13;

  string case_names [15] = '{"basic", "random", "lrcheck", "occluder", "gradient", "noplane", "fallback",
                             "window", "seg511", "saturate", "width1", "width2", "width16", "width64", "clamp"};
  string narrow_names [4] = '{"width1", "width2", "width16", "width64"};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [2:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [3:0] m_axis_tuser;
  logic m_axis_tlast;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  drv_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 12.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // the ring clock starts at an odd offset so that its edges never meet those of clk
  initial begin
    #7.3;
    forever begin
      ring_clk = ~ring_clk;
      #25.0;
    end
  end

  // cycle counts change on the falling edges, so that every rising edge sees them settled
  longint cycle = 0;
  longint ring_cycle = 0;

  always @(negedge clk)
    cycle = cycle + 1;

  always @(negedge ring_clk)
    ring_cycle = ring_cycle + 1;

  // errors and the end of a run
  string test_name = "none";
  string cases_dir = "tests/cases";
  int seed = 1;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  int accepted_beats = 0;
  int output_beats = 0;

  function automatic void finish_test();
    $display("%s: %0d input beats, %0d output beats, %0d errors", test_name, accepted_beats, output_beats, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endfunction

  always @(posedge clk) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      fail("watchdog time-out");
      finish_test();
    end
  end

  // random numbers, one generator for each side so that a seed repeats exactly
  bit [31:0] source_state = 32'h1234_5678;
  bit [31:0] sink_state = 32'h8765_4321;
  bit [31:0] test_state = 32'h0BAD_F00D;

  function automatic bit [31:0] xorshift(input bit [31:0] state);
    bit [31:0] next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  function automatic bit [31:0] source_bits();
    source_state = xorshift(source_state);
    return source_state;
  endfunction

  function automatic bit [31:0] sink_bits();
    sink_state = xorshift(sink_state);
    return sink_state;
  endfunction

  function automatic bit [31:0] test_bits();
    test_state = xorshift(test_state);
    return test_state;
  endfunction

  function automatic int source_below(input int range);
    return int'(source_bits() % range);
  endfunction

  function automatic int sink_below(input int range);
    return int'(sink_bits() % range);
  endfunction

  function automatic int test_below(input int range);
    return int'(test_bits() % range);
  endfunction

  function automatic void seed_random();
    source_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    sink_state = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    test_state = 32'h0BAD_F00D ^ (seed * 32'hC2B2_AE35);
    if (source_state == 0)
      source_state = 1;
    if (sink_state == 0)
      sink_state = 1;
    if (test_state == 0)
      test_state = 1;
  endfunction

  // register map
  function automatic int register_type(input logic [7:0] address);
    if (address <= 8'h04)
      return REG_CONFIG;
    if (address >= 8'h08 && address <= 8'h0F)
      return REG_CONFIG;
    if (address >= ADDR_FRAMES && address <= ADDR_DROPPED)
      return REG_COUNTER;
    if (address == ADDR_STATUS)
      return REG_STATUS;
    return REG_UNMAPPED;
  endfunction

  function automatic logic [15:0] register_mask(input logic [7:0] address);
    case (address)
      8'h00: return 16'h03FF;
      8'h01: return 16'h01FF;
      8'h02: return 16'h00FF;
      8'h03: return 16'h0007;
      8'h04: return 16'h000F;
      default: return 16'hFFFF;
    endcase
  endfunction

  function automatic logic [15:0] register_reset(input logic [7:0] address);
    case (address)
      8'h00: return 16'd640;
      8'h01: return 16'd480;
      8'h02: return 16'd1;
      8'h03: return 16'd2;
      8'h04: return 16'd2;
      8'h08, 8'h0C: return 16'h4321;
      8'h09, 8'h0D: return 16'h8765;
      8'h0A, 8'h0E: return 16'hCBA9;
      8'h0B, 8'h0F: return 16'hFFED;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit write_allowed(input logic [7:0] address, input logic [15:0] value);
    case (register_type(address))
      REG_CONFIG: begin
        if (address == ADDR_WIDTH)
          return value >= 1 && value <= 640;
        if (address == ADDR_HEIGHT)
          return value >= 1 && value <= 480;
        return 1'b1;
      end
      REG_COUNTER: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // model of the core
  logic [15:0] shadow [16];
  bit frame_active = 0;
  int frame_pass = 0;
  bit frame_flagged = 0;
  int frame_width = 1;
  int frame_height = 1;
  int column = 0;
  int row = 0;
  int frame_beat = 0;
  longint frame_first_cycle = 0;
  longint frame_last_cycle = 0;
  int last_span_pass = -1;
  longint last_span = 0;
  int sequence_state = 0;
  bit planes_valid = 0;
  int frames_count = 0;
  int malformed_count = 0;
  int dropped_count = 0;
  int dropped_total = 0;
  longint pass1_start_cycle = 0;
  longint pass1_end_cycle = 0;
  longint pass2_start_cycle = 0;
  longint column_taken [640];
  longint last_taken = 0;
  bit data_check = 0;
  bit crc_mode = 0;

  typedef struct packed {
    logic [3:0] user;
    logic last;
    logic check;
    logic [1:0] pass;
    logic [31:0] index;
    logic [31:0] line;
  } expect_t;

  expect_t expect_queue [$];

  // port holds
  typedef struct {
    longint start;
    longint ends;
    string what;
    bit reported;
  } hold_t;

  hold_t port_holds [$];

  // spacing checks wait for the beat three places on
  typedef struct {
    bit armed;
    longint above;
    int pass;
    int column;
    int line;
  } spacing_t;

  spacing_t spacing_checks [HELD_BEATS + 2];

  function automatic logic [15:0] model_status();
    return {11'd0, 1'b0, frame_active, 2'(sequence_state), planes_valid};
  endfunction

  function automatic logic [15:0] saturated(input int count);
    return count > 65535 ? 16'hFFFF : 16'(count);
  endfunction

  function automatic logic [15:0] expected_register(input logic [7:0] address);
    case (register_type(address))
      REG_CONFIG: return shadow[address[3:0]];
      REG_COUNTER: begin
        if (address == ADDR_FRAMES)
          return saturated(frames_count);
        if (address == ADDR_MALFORMED)
          return saturated(malformed_count);
        return saturated(dropped_count);
      end
      REG_STATUS: return model_status();
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void apply_write(input logic [7:0] address, input logic [15:0] value);
    if (!write_allowed(address, value))
      return;
    if (register_type(address) == REG_CONFIG)
      shadow[address[3:0]] = value & register_mask(address);
    else if (address == ADDR_FRAMES)
      frames_count = 0;
    else if (address == ADDR_MALFORMED)
      malformed_count = 0;
    else if (address == ADDR_DROPPED)
      dropped_count = 0;
  endfunction

  bit dma_abort = 0;
  bit holding = 0;
  logic [31:0] line_crc = 32'hFFFF_FFFF;

  function automatic void model_reset();
    for (int address = 0; address < 16; address++)
      shadow[address] = register_reset(8'(address));
    frame_active = 0;
    sequence_state = 0;
    planes_valid = 0;
    frames_count = 0;
    malformed_count = 0;
    dropped_count = 0;
    port_holds.delete();
    foreach (spacing_checks[i])
      spacing_checks[i].armed = 0;
    last_taken = 0;
    expect_queue.delete();
    holding = 0;
    line_crc = 32'hFFFF_FFFF;
    dma_abort = 1;
  endfunction

  always @(negedge rst_n)
    model_reset();

  function automatic void drop_beat();
    dropped_count++;
    dropped_total++;
  endfunction

  // the port takes up to two beats after the one that starts a hold, and is low from the third cycle until the hold ends
  function automatic void start_hold(input longint ends, input string what);
    hold_t hold;
    hold.start = cycle;
    hold.ends = ends;
    hold.what = what;
    hold.reported = 0;
    if (ends > cycle + HELD_BEATS + 1)
      port_holds.push_back(hold);
  endfunction

  function automatic void check_holds();
    string event_name;
    foreach (port_holds[i])
      if (!port_holds[i].reported && cycle > port_holds[i].start + HELD_BEATS && cycle < port_holds[i].ends
          && s_axis_tready !== 1'b0) begin
        port_holds[i].reported = 1;
        event_name = "s_axis_tready high";
        if (s_axis_tvalid === 1'b1)
          event_name = "beat accepted";
        fail($sformatf("%s %0d cycles after %s", event_name, cycle - port_holds[i].start, port_holds[i].what));
      end
    for (int i = port_holds.size() - 1; i >= 0; i--)
      if (port_holds[i].ends <= cycle)
        port_holds.delete(i);
  endfunction

  function automatic void abort_frame();
    frame_active = 0;
    malformed_count++;
    sequence_state = 0;
  endfunction

  function automatic void start_frame(input int pass);
    frame_active = 1;
    frame_pass = pass;
    frame_width = int'(shadow[0]);
    frame_height = int'(shadow[1]);
    column = 0;
    row = 0;
    frame_beat = 0;
    frame_first_cycle = cycle;
    if (pass == 0) begin
      frame_flagged = 0;
      sequence_state = 0;
      planes_valid = 0;
      pass1_start_cycle = cycle;
      start_hold(last_taken + CLEAR_CYCLES - 1, "a pass 1 start of frame, while the sums clear");
    end
    else begin
      frame_flagged = sequence_state != pass;
      if (frame_flagged)
        sequence_state = 0;
      if (pass == 1)
        pass2_start_cycle = cycle;
    end
  endfunction

  function automatic void complete_frame();
    frame_active = 0;
    last_span_pass = frame_pass;
    last_span = frame_last_cycle - frame_first_cycle;
    if (frame_pass == 0) begin
      planes_valid = 1;
      sequence_state = 1;
      pass1_end_cycle = cycle;

      // the shortest solve has no weighted segment
      start_hold(last_taken + SEGMENTS * EMPTY_SEGMENT_CYCLES - 1, "the last beat of a pass 1, while the solve runs");
    end
    else if (frame_pass == 1) begin
      if (!frame_flagged)
        sequence_state = 2;
    end
    else begin
      if (!frame_flagged)
        frames_count++;
      sequence_state = 0;
    end
  endfunction

  function automatic void input_beat(input logic [63:0] data, input logic [2:0] user, input logic last);
    expect_t expected;
    bit line_end;
    bit malformed;
    int slot;
    int earlier;
    longint taken;
    accepted_beats++;

    // Only the port register and the two-beat buffer lie ahead of the frame logic, so the beat three places back
    // was taken by now. The earliest cycle of the line above against this one bounds the spacing from above.
    slot = accepted_beats % $size(spacing_checks);
    earlier = (accepted_beats + 1) % $size(spacing_checks);
    if (spacing_checks[earlier].armed && cycle - spacing_checks[earlier].above < ROW_SPACING)
      fail($sformatf("pass %0d column %0d of line %0d taken at most %0d cycles after the line above",
                     spacing_checks[earlier].pass + 1, spacing_checks[earlier].column, spacing_checks[earlier].line,
                     cycle - spacing_checks[earlier].above));
    spacing_checks[earlier].armed = 0;
    spacing_checks[slot].armed = 0;
    taken = cycle + 1 > last_taken + 1 ? cycle + 1 : last_taken + 1;
    last_taken = taken;

    if (user[0] && user[2:1] == 2'd3) begin
      if (frame_active)
        abort_frame();
      drop_beat();
      return;
    end
    if (user[0]) begin
      if (frame_active)
        abort_frame();
      start_frame(int'(user[2:1]));
    end
    else if (!frame_active) begin
      drop_beat();
      return;
    end

    line_end = column == frame_width - 1;
    malformed = last != line_end;
    if (row > 0)
      spacing_checks[slot] = '{1, column_taken[column], frame_pass, column, row};
    column_taken[column] = taken;
    frame_last_cycle = cycle;

    expected.user = {frame_flagged | malformed, 2'(frame_pass), frame_beat == 0};
    expected.last = last | line_end;
    expected.check = data_check & !frame_flagged & !malformed;
    expected.pass = 2'(frame_pass);
    expected.index = frame_beat;
    expected.line = row;
    expect_queue.push_back(expected);
    frame_beat++;

    if (malformed)
      abort_frame();
    else if (last) begin
      column = 0;
      row++;
      if (row == frame_height)
        complete_frame();
      else if (frame_width < ROW_SPACING)
        start_hold(taken + ROW_SPACING - frame_width,
                   $sformatf("the last beat of pass %0d line %0d, within the row spacing", frame_pass + 1, row - 1));
    end
    else
      column++;
  endfunction

  // expected data and captured outputs
  logic [63:0] file_words [$];
  logic [63:0] settings [$];
  logic [63:0] input_words [$];
  logic [63:0] random_words [$];
  logic [63:0] expected1 [$];
  logic [63:0] expected2 [$];
  logic [63:0] expected3 [$];
  logic [63:0] crc_expected [$];
  logic [63:0] capture1 [$];
  logic [63:0] capture2 [$];
  logic [31:0] crc_table [256];
  longint last_output_cycle = 0;
  string case_name = "";

  function automatic void fill_crc_table();
    logic [31:0] value;
    for (int i = 0; i < 256; i++) begin
      value = 32'(i);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
      crc_table[i] = value;
    end
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] next = crc;
    for (int byte_index = 0; byte_index < 8; byte_index++)
      next = crc_table[next[7:0] ^ word[8*byte_index +: 8]] ^ (next >> 8);
    return next;
  endfunction

  function automatic logic [63:0] expected_word(input int pass, input int index, output bit found);
    found = 1;
    if (pass == 0 && index < expected1.size())
      return expected1[index];
    if (pass == 1 && index < expected2.size())
      return expected2[index];
    if (pass == 2 && index < expected3.size())
      return expected3[index];
    found = 0;
    return '0;
  endfunction

  function automatic void compare_data(input expect_t expected);
    logic [63:0] word;
    logic [31:0] crc;
    int position;
    bit found;
    if (crc_mode) begin
      line_crc = crc_word(line_crc, m_axis_tdata);
      if (expected.last) begin
        crc = ~line_crc;
        line_crc = 32'hFFFF_FFFF;
        position = int'(expected.pass) * 480 + int'(expected.line);
        if (position >= crc_expected.size())
          fail($sformatf("pass %0d line %0d has no expected crc", expected.pass + 1, expected.line));
        else if (crc != crc_expected[position][31:0])
          fail($sformatf("pass %0d output line %0d: crc %08h, expected %08h",
                         expected.pass + 1, expected.line, crc, crc_expected[position][31:0]));
      end
      return;
    end
    word = expected_word(int'(expected.pass), int'(expected.index), found);
    if (!found)
      fail($sformatf("%s pass %0d beat %0d has no expected word", case_name, expected.pass + 1, expected.index));
    else if (m_axis_tdata !== word)
      fail($sformatf("%s pass %0d beat %0d (line %0d): %016h, expected %016h",
                     case_name, expected.pass + 1, expected.index, expected.line, m_axis_tdata, word));
  endfunction

  function automatic void output_beat();
    expect_t expected;
    output_beats++;
    last_output_cycle = cycle;
    if (expect_queue.size() == 0) begin
      fail($sformatf("output beat %016h with no input beat left to answer", m_axis_tdata));
      return;
    end
    expected = expect_queue.pop_front();
    if (m_axis_tuser !== expected.user)
      fail($sformatf("pass %0d beat %0d: tuser %04b, expected %04b",
                     expected.pass + 1, expected.index, m_axis_tuser, expected.user));
    if (m_axis_tlast !== expected.last)
      fail($sformatf("pass %0d beat %0d: tlast %b, expected %b",
                     expected.pass + 1, expected.index, m_axis_tlast, expected.last));
    if (expected.pass == 0 && m_axis_tdata[63:31] !== '0)
      fail($sformatf("pass 1 beat %0d: bits 63:31 are %h, not zero", expected.index, m_axis_tdata[63:31]));
    if (expected.pass != 0 && m_axis_tdata[63:51] !== '0)
      fail($sformatf("pass %0d beat %0d: bits 63:51 are %h, not zero",
                     expected.pass + 1, expected.index, m_axis_tdata[63:51]));
    if (expected.pass == 0) begin
      if (expected.index == 0)
        capture1.delete();
      capture1.push_back(m_axis_tdata);
    end
    else if (expected.pass == 1) begin
      if (expected.index == 0)
        capture2.delete();
      capture2.push_back(m_axis_tdata);
    end
    if (expected.check)
      compare_data(expected);
  endfunction

  // checks at the stream ports
  bit checks_on = 0;
  int cycles_since_release = 0;
  logic [63:0] held_data = '0;
  logic [3:0] held_user = '0;
  logic held_last = 1'b0;

  always @(posedge clk) begin
    if (checks_on) begin
      if (!rst_n || cycles_since_release < (test_mode ? 1 : 2)) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready high during core reset or its synchronizer cycles");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid high during core reset or its synchronizer cycles");
      end
      if (rst_n) begin
        if ($isunknown({s_axis_tready, m_axis_tvalid}))
          fail("unknown stream handshake output");
        else if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
          fail("unknown output payload");
        if (holding) begin
          if (m_axis_tvalid !== 1'b1)
            fail("m_axis_tvalid fell before the beat was taken");
          else if (m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last)
            fail("output payload changed while m_axis_tready was low");
        end
        holding = m_axis_tvalid && !m_axis_tready;
        held_data = m_axis_tdata;
        held_user = m_axis_tuser;
        held_last = m_axis_tlast;
        check_holds();
        if (s_axis_tvalid && s_axis_tready)
          input_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast);
        if (m_axis_tvalid && m_axis_tready)
          output_beat();
      end
    end
    if (!rst_n)
      cycles_since_release = 0;
    else if (cycles_since_release < 1000)
      cycles_since_release++;
  end

  // output back-pressure
  int sink_mode = 0;
  int ready_percent = 100;
  int burst_left = 0;

  always @(negedge clk) begin
    if (sink_mode == 0)
      m_axis_tready = 1'b1;
    else if (sink_mode == 1)
      m_axis_tready = sink_below(100) < ready_percent;
    else if (burst_left > 0) begin
      burst_left--;
      m_axis_tready = 1'b0;
    end
    else begin
      m_axis_tready = 1'b1;
      if (sink_below(100) < 3)
        burst_left = 1 + sink_below(120);
    end
  end

  // ring monitor
  bit ring_checks = 0;
  logic [63:0] run_bytes = '0;
  int run_length = 0;
  longint run_start = 0;
  logic [63:0] ring_runs [$];
  int ring_run_lengths [$];
  longint ring_run_starts [$];

  always @(posedge ring_clk) begin
    if (ring_checks) begin
      if (!ring_rst_n) begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid high during ring reset");
        run_length = 0;
        run_bytes = '0;
      end
      else if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data)))
        fail("unknown ring output");
      else if (ring_out_valid) begin
        if (run_length == 0)
          run_start = ring_cycle;
        if (run_length < 8)
          run_bytes[8*run_length +: 8] = ring_out_data;
        run_length++;
      end
      else if (run_length > 0) begin
        ring_runs.push_back(run_bytes);
        ring_run_lengths.push_back(run_length);
        ring_run_starts.push_back(run_start);
        run_length = 0;
        run_bytes = '0;
      end
    end
  end

  // ring controller
  longint ring_sent_first = 0;
  longint ring_sent_last = 0;
  bit ring_send_done = 0;

  function automatic logic [63:0] packet(input int kind, input int hop, input logic [7:0] address,
                                         input logic [15:0] value);
    return {32'h0, value, address, 2'(kind), 6'(hop)};
  endfunction

  function automatic void ring_clear_runs();
    ring_runs.delete();
    ring_run_lengths.delete();
    ring_run_starts.delete();
  endfunction

  task automatic ring_send(input logic [63:0] bytes, input int count);
    @(negedge ring_clk);
    for (int i = 0; i < count; i++) begin
      ring_in_data = bytes[8*i +: 8];
      ring_in_valid = 1'b1;
      @(posedge ring_clk);
      if (i == 0)
        ring_sent_first = ring_cycle;
      ring_sent_last = ring_cycle;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_wait_run(input int timeout, output bit found, output logic [63:0] bytes,
                               output int length, output longint start);
    int waited = 0;
    while (ring_runs.size() == 0 && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    found = ring_runs.size() > 0;
    bytes = '0;
    length = 0;
    start = 0;
    if (found) begin
      bytes = ring_runs.pop_front();
      length = ring_run_lengths.pop_front();
      start = ring_run_starts.pop_front();
    end
  endtask

  function automatic int response_kind(input int request, input logic [7:0] address, input logic [63:0] bytes,
                                       input int length);
    int kind = int'(bytes[7:6]);
    if (length != 4 || bytes[5:0] != 6'd0 || bytes[15:8] != address || kind < KIND_RESPONSE) begin
      fail($sformatf("malformed response to %s of 0x%02h: %0d bytes %h",
                     request == KIND_READ ? "read" : "write", address, length, bytes));
      return KIND_BAD;
    end
    if (kind == KIND_RESPONSE && request == KIND_WRITE && bytes[31:16] != 16'h0000)
      fail($sformatf("response to a write of 0x%02h carries data %04h", address, bytes[31:16]));
    return kind;
  endfunction

  task automatic plain_access(input int request, input logic [7:0] address, input logic [15:0] value,
                              output int kind, output logic [15:0] data);
    bit found;
    logic [63:0] bytes;
    int length;
    longint start;
    ring_clear_runs();
    ring_send(packet(request, 0, address, value), 4);
    ring_wait_run(RING_TIMEOUT, found, bytes, length, start);
    kind = KIND_NONE;
    data = bytes[31:16];
    if (found)
      kind = response_kind(request, address, bytes, length);
  endtask

  task automatic serve_write(input logic [7:0] address, input logic [15:0] value);
    int kind;
    logic [15:0] data;
    bit allowed = write_allowed(address, value);
    plain_access(KIND_WRITE, address, value, kind, data);
    if (kind == KIND_NONE)
      fail($sformatf("no response to a write of %04h to 0x%02h", value, address));
    else if (kind == KIND_RESPONSE && !allowed)
      fail($sformatf("write of %04h to 0x%02h answered without error", value, address));
    else if (kind == KIND_ERROR && allowed)
      fail($sformatf("write of %04h to 0x%02h answered with an error", value, address));
    apply_write(address, value);
  endtask

  task automatic serve_read(input logic [7:0] address, output int kind, output logic [15:0] data);
    bit mapped = register_type(address) != REG_UNMAPPED;
    plain_access(KIND_READ, address, 16'h0000, kind, data);
    if (kind == KIND_NONE)
      fail($sformatf("no response to a read of 0x%02h", address));
    else if (kind == KIND_RESPONSE && !mapped)
      fail($sformatf("read of unmapped 0x%02h answered without error", address));
    else if (kind == KIND_ERROR && mapped)
      fail($sformatf("read of 0x%02h answered with an error", address));
  endtask

  task automatic serve_check(input logic [7:0] address);
    int kind;
    logic [15:0] data;
    serve_read(address, kind, data);
    if (kind == KIND_RESPONSE && register_type(address) != REG_UNMAPPED && data !== expected_register(address))
      fail($sformatf("register 0x%02h reads %04h, expected %04h", address, data, expected_register(address)));
  endtask

  // idle means the output drained and neither the clear nor the solve running
  task automatic serve_idle();
    int kind;
    logic [15:0] status;
    bit busy = 1;
    wait_drained();
    for (int poll = 0; poll < 100 && busy; poll++) begin
      serve_read(ADDR_STATUS, kind, status);
      busy = kind != KIND_RESPONSE || status[4];
      if (kind == KIND_RESPONSE && status[4] && status[0])
        fail("planes_valid set while the clear or the solve runs");
      if (busy)
        repeat (1000)
          @(posedge clk);
    end
    if (busy)
      fail("the clear or the solve never ends");
    for (int address = ADDR_FRAMES; address <= ADDR_STATUS; address++)
      serve_check(8'(address));
  endtask

  // the simulator copies a task into every caller, so one process makes every access and the tasks below hand it jobs
  localparam int JOB_PLAIN = 0;
  localparam int JOB_WRITE = 1;
  localparam int JOB_READ = 2;
  localparam int JOB_CHECK = 3;
  localparam int JOB_IDLE = 4;
  localparam int JOB_ALL = 5;

  int job_type = JOB_PLAIN;
  int job_request = KIND_READ;
  logic [7:0] job_address = '0;
  logic [15:0] job_value = '0;
  int job_kind = KIND_NONE;
  logic [15:0] job_data = '0;
  bit ring_start = 0;
  bit ring_done = 0;

  initial begin
    forever begin
      wait (ring_start);
      case (job_type)
        JOB_PLAIN: plain_access(job_request, job_address, job_value, job_kind, job_data);
        JOB_WRITE: serve_write(job_address, job_value);
        JOB_READ: serve_read(job_address, job_kind, job_data);
        JOB_CHECK: serve_check(job_address);
        JOB_IDLE: serve_idle();
        default:
          for (int address = 0; address < 20; address++)
            if (register_type(8'(address)) != REG_UNMAPPED)
              serve_check(8'(address));
      endcase
      ring_done = 1;
      wait (!ring_start);
      ring_done = 0;
    end
  end

  task automatic ring_job(input int job, input int request, input logic [7:0] address, input logic [15:0] value);
    job_type = job;
    job_request = request;
    job_address = address;
    job_value = value;
    ring_start = 1;
    wait (ring_done);
    ring_start = 0;
    wait (!ring_done);
  endtask

  task automatic ring_access(input int request, input logic [7:0] address, input logic [15:0] value,
                             output int kind, output logic [15:0] data);
    ring_job(JOB_PLAIN, request, address, value);
    kind = job_kind;
    data = job_data;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] value);
    ring_job(JOB_WRITE, KIND_WRITE, address, value);
  endtask

  task automatic reg_read(input logic [7:0] address, output int kind, output logic [15:0] data);
    ring_job(JOB_READ, KIND_READ, address, 16'h0000);
    kind = job_kind;
    data = job_data;
  endtask

  task automatic reg_check(input logic [7:0] address);
    ring_job(JOB_CHECK, KIND_READ, address, 16'h0000);
  endtask

  task automatic check_all_registers();
    ring_job(JOB_ALL, KIND_READ, 8'h00, 16'h0000);
  endtask

  task automatic check_idle();
    ring_job(JOB_IDLE, KIND_READ, 8'h00, 16'h0000);
  endtask

  task automatic set_geometry(input int width, input int height);
    reg_write(ADDR_WIDTH, 16'(width));
    reg_write(ADDR_HEIGHT, 16'(height));
  endtask

  // dma
  int gap_percent = 0;
  int gap_length = 1;
  bit junk_bits = 0;
  bit hold_frames = 0;
  int pause_beat = -1;
  bit dma_paused = 0;
  bit pause_release = 0;

  function automatic logic [63:0] workload_word(input int x, input int y);
    bit [31:0] ux = 32'(x);
    bit [31:0] uy = 32'(y);
    bit [31:0] h0 = (ux * 32'd73856093) ^ (uy * 32'd19349663);
    bit [31:0] h = h0 * 32'd1103515245 + 32'd12345;
    bit [31:0] n = (h >> 16) & 32'hFFFF;
    bit box = x >= 200 && x < 360 && y >= 150 && y < 330;
    bit [31:0] d_true = box ? 32'd48 : 32'd20 + (uy >> 4);
    bit [31:0] segment = box ? 32'd300 + ((uy - 32'd150) >> 5) * 32'd5 + ((ux - 32'd200) >> 5)
                             : (uy >> 5) * 32'd20 + (ux >> 5);
    bit [31:0] dl = (n & 32'd15) == 0 ? (n >> 4) & 32'hFF : d_true;
    bit [31:0] intensity = ((ux * 32'd3 + uy * 32'd5 + ((n >> 8) & 32'd15)) & 32'hFF) ^ (box ? 32'h80 : 32'h0);
    bit [31:0] c1 = n & 32'h3F;
    bit [31:0] c2 = c1 + ((n >> 6) & 32'hFF);
    return {7'd0, segment[8:0], c2[11:0], c1[11:0], intensity[7:0], d_true[7:0], dl[7:0]};
  endfunction

  function automatic int source_size(input int source);
    case (source)
      SOURCE_WORKLOAD: return 640 * 480;
      SOURCE_INPUT: return input_words.size();
      SOURCE_PASS1: return capture1.size();
      SOURCE_PASS2: return capture2.size();
      default: return random_words.size();
    endcase
  endfunction

  function automatic logic [63:0] frame_word(input int source, input int index, input int width, input int count);
    case (source)
      SOURCE_WORKLOAD: return workload_word(index % width, index / width);
      SOURCE_INPUT: return input_words[index];
      SOURCE_PASS1: return capture1[index];
      SOURCE_PASS2: return capture2[count - 1 - index];
      default: return random_words[index];
    endcase
  endfunction

  // fill the bits that each pass ignores with noise where asked
  function automatic logic [63:0] add_junk(input int pass, input logic [63:0] word);
    logic [63:0] junk;
    if (!junk_bits)
      return word;
    junk = {source_bits(), source_bits()};
    if (pass == 0)
      return {junk[63:57], word[56:0]};
    if (pass == 1)
      return {junk[63:31], word[30:0]};
    return {junk[63:51], word[50:0]};
  endfunction

  function automatic void make_random_words(input int count);
    random_words.delete();
    for (int i = 0; i < count; i++)
      random_words.push_back({test_bits(), test_bits()});
  endfunction

  // inputs change on the falling edge of clk, and the rising edge decides the transfer
  task automatic send_beat(input logic [63:0] data, input logic [2:0] user, input logic last);
    int waited = 0;
    if (dma_abort)
      return;
    if (gap_percent > 0 && source_below(100) < gap_percent) begin
      s_axis_tvalid = 1'b0;
      repeat (1 + source_below(gap_length))
        @(negedge clk);
    end
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    forever begin
      @(posedge clk);
      if (dma_abort || (rst_n && s_axis_tready === 1'b1))
        break;
      waited++;
      if (waited == STALL_LIMIT) begin
        fail($sformatf("input not ready for %0d cycles", STALL_LIMIT));
        finish_test();
      end
    end
    @(negedge clk);
    if (dma_abort)
      s_axis_tvalid = 1'b0;
  endtask

  task automatic dma_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 3'b000;
    s_axis_tlast = 1'b0;
  endtask

  task automatic pause_dma();
    s_axis_tvalid = 1'b0;
    dma_paused = 1;
    wait (pause_release);
    @(negedge clk);
    dma_paused = 0;
    pause_release = 0;
    pause_beat = -1;
  endtask

  task automatic send_frame_beats(input int pass, input int width, input int height, input int source,
                                  input int defect, input int defect_line, input int defect_column);
    int count = width * height;
    int index;
    if (source_size(source) < count) begin
      fail($sformatf("pass %0d input has %0d words, the frame needs %0d", pass + 1, source_size(source), count));
      return;
    end
    while (hold_frames)
      @(negedge clk);
    @(negedge clk);
    for (int line = 0; line < height && !dma_abort; line++) begin
      for (int col = 0; col < width; col++) begin
        index = line * width + col;
        if (index == pause_beat)
          pause_dma();
        if (line == defect_line && col == defect_column) begin
          if (defect == DEFECT_RESTART)
            return;
          if (defect == DEFECT_BAD_PASS)
            send_beat(frame_word(source, index, width, count), 3'b111, 1'b0);
          if (defect == DEFECT_SHORT) begin
            send_beat(frame_word(source, index, width, count), {2'(pass), index == 0}, 1'b1);
            break;
          end
          if (defect == DEFECT_LONG) begin
            send_beat(frame_word(source, index, width, count), {2'(pass), index == 0}, 1'b0);
            send_beat(frame_word(source, 0, width, count), {2'(pass), 1'b0}, 1'b0);
            send_beat(frame_word(source, 1, width, count), {2'(pass), 1'b0}, 1'b1);
            continue;
          end
        end
        send_beat(add_junk(pass, frame_word(source, index, width, count)), {2'(pass), index == 0},
                  col == width - 1);
      end
    end
  endtask

  // one process sends every frame, for the same reason
  int dma_pass = 0;
  int dma_width = 1;
  int dma_height = 1;
  int dma_source = SOURCE_RANDOM;
  int dma_defect = 0;
  int dma_defect_line = -1;
  int dma_defect_column = -1;
  int dma_stray = 0;
  bit dma_start = 0;
  bit dma_done = 0;

  initial begin
    forever begin
      wait (dma_start);
      if (dma_stray > 0) begin
        @(negedge clk);
        for (int i = 0; i < dma_stray; i++)
          send_beat({test_bits(), test_bits()}, 3'b000, i % 4 == 3);
      end
      else
        send_frame_beats(dma_pass, dma_width, dma_height, dma_source, dma_defect, dma_defect_line,
                         dma_defect_column);
      dma_idle();
      dma_done = 1;
      wait (!dma_start);
      dma_done = 0;
    end
  end

  task automatic dma_run(input int pass, input int width, input int height, input int source, input int defect,
                         input int defect_line, input int defect_column, input int stray);
    dma_pass = pass;
    dma_width = width;
    dma_height = height;
    dma_source = source;
    dma_defect = defect;
    dma_defect_line = defect_line;
    dma_defect_column = defect_column;
    dma_stray = stray;
    dma_start = 1;
    wait (dma_done);
    dma_start = 0;
    wait (!dma_done);
  endtask

  task automatic send_frame(input int pass, input int width, input int height, input int source);
    dma_run(pass, width, height, source, 0, -1, -1, 0);
  endtask

  task automatic send_defect_frame(input int pass, input int width, input int height, input int source,
                                   input int defect, input int defect_line, input int defect_column);
    dma_run(pass, width, height, source, defect, defect_line, defect_column, 0);
  endtask

  task automatic send_stray(input int count);
    dma_run(0, 1, 1, SOURCE_RANDOM, 0, -1, -1, count);
  endtask

  // waiting for the block
  task automatic wait_drained();
    int idle = 0;
    int seen = output_beats;
    while (expect_queue.size() > 0) begin
      @(posedge clk);
      if (output_beats != seen) begin
        seen = output_beats;
        idle = 0;
      end
      else
        idle++;
      if (idle == STALL_LIMIT) begin
        fail($sformatf("%0d output beats missing", expect_queue.size()));
        finish_test();
      end
    end
  endtask

  // without pauses or back-pressure a line takes its width, or the row spacing where that is longer
  function automatic void check_span(input int pass, input int width, input int height);
    int pitch = width < ROW_SPACING ? ROW_SPACING + 1 : width;
    longint limit = longint'(height - 1) * pitch + width - 1 + START_CYCLES;
    if (pass == 0)
      limit += CLEAR_CYCLES + ROW_SPACING;
    if (last_span_pass != pass)
      fail($sformatf("pass %0d did not complete", pass + 1));
    else if (last_span > limit)
      fail($sformatf("%s pass %0d took %0d cycles from its first to its last beat, more than %0d",
                     case_name, pass + 1, last_span, limit));
  endfunction

  // cases
  function automatic int read_words(input string path);
    int fd;
    int status;
    logic [63:0] word;
    file_words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return -1;
    end
    forever begin
      status = $fscanf(fd, "%h", word);
      if (status != 1)
        break;
      file_words.push_back(word);
    end
    if (!$feof(fd))
      fail($sformatf("unreadable line %0d in %s", file_words.size() + 1, path));
    $fclose(fd);
    return file_words.size();
  endfunction

  function automatic bit load_case(input string name);
    string folder = {cases_dir, "/", name};
    int count;
    case_name = name;
    if (read_words({folder, "/settings.hex"}) < 2)
      return 0;
    settings = file_words;
    if (settings[0][23:16] != ADDR_WIDTH || settings[1][23:16] != ADDR_HEIGHT) begin
      fail($sformatf("%s settings do not begin with WIDTH and HEIGHT", name));
      return 0;
    end
    foreach (settings[i])
      if (settings[i][63:24] != 0) begin
        fail($sformatf("%s setting %0d is wider than six digits", name, i));
        return 0;
      end
    count = int'(settings[0][15:0]) * int'(settings[1][15:0]);
    if (read_words({folder, "/input.hex"}) != count) begin
      fail($sformatf("%s input.hex does not hold %0d words", name, count));
      return 0;
    end
    input_words = file_words;
    if (read_words({folder, "/pass1.hex"}) != count) begin
      fail($sformatf("%s pass1.hex does not hold %0d words", name, count));
      return 0;
    end
    expected1 = file_words;
    if (read_words({folder, "/pass2.hex"}) != count) begin
      fail($sformatf("%s pass2.hex does not hold %0d words", name, count));
      return 0;
    end
    expected2 = file_words;
    if (read_words({folder, "/pass3.hex"}) != count) begin
      fail($sformatf("%s pass3.hex does not hold %0d words", name, count));
      return 0;
    end
    expected3 = file_words;
    return 1;
  endfunction

  // settings not named by a case are back at their reset values
  task automatic apply_settings();
    for (int address = 2; address < 16; address++)
      if (register_type(8'(address)) == REG_CONFIG && shadow[address] != register_reset(8'(address)))
        reg_write(8'(address), register_reset(8'(address)));
    foreach (settings[i])
      reg_write(settings[i][23:16], settings[i][15:0]);
  endtask

  bit case_done = 0;

  task automatic send_pass(input int pass, input int width, input int height, input int source);
    bit steady = gap_percent == 0 && sink_mode == 0;
    last_span_pass = -1;
    send_frame(pass, width, height, source);
    wait_drained();
    if (steady)
      check_span(pass, width, height);
  endtask

  task automatic run_case_frames(input bit final_check);
    int width = int'(shadow[0]);
    int height = int'(shadow[1]);
    case_done = 0;
    data_check = 1;
    send_pass(0, width, height, SOURCE_INPUT);
    send_pass(1, width, height, SOURCE_PASS1);
    send_pass(2, width, height, SOURCE_PASS2);
    data_check = 0;
    case_done = 1;
    if (final_check)
      check_idle();
  endtask

  task automatic run_case(input string name);
    if (!load_case(name))
      return;
    dma_abort = 0;
    apply_settings();
    run_case_frames(1);
  endtask

  // tests
  task automatic test_workload();
    longint frame_cycles;
    if (read_words({cases_dir, "/workload/crc.hex"}) != 3 * 480) begin
      fail("workload crc.hex does not hold 1440 lines");
      return;
    end
    crc_expected = file_words;
    case_name = "workload";
    crc_mode = 1;
    data_check = 1;
    send_pass(0, 640, 480, SOURCE_WORKLOAD);
    send_pass(1, 640, 480, SOURCE_PASS1);
    send_pass(2, 640, 480, SOURCE_PASS2);
    data_check = 0;
    crc_mode = 0;
    frame_cycles = last_output_cycle - pass1_start_cycle;
    $display("FIGURE solve_cycles %0d", pass2_start_cycle - pass1_end_cycle);
    $display("FIGURE frame_cycles %0d", frame_cycles);
    if (frame_cycles > FRAME_CYCLE_LIMIT)
      fail($sformatf("frame took %0d cycles, more than %0d", frame_cycles, FRAME_CYCLE_LIMIT));
    check_idle();
  endtask

  task automatic test_cases();
    foreach (case_names[i])
      run_case(case_names[i]);
  endtask

  task automatic test_stalls();
    int order [$size(case_names)];
    int pick;
    int swap;
    foreach (order[i])
      order[i] = i;
    foreach (order[i]) begin
      pick = i + test_below($size(case_names) - i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    junk_bits = 1;
    for (int i = 0; i < 4; i++) begin
      gap_percent = 5 + test_below(40);
      gap_length = 1 + test_below(30);
      sink_mode = 1 + test_below(2);
      ready_percent = 20 + test_below(70);
      run_case(case_names[order[i]]);
    end
    junk_bits = 0;
    sink_mode = 0;
    gap_percent = 0;
  endtask

  task automatic test_narrow();
    foreach (narrow_names[i]) begin
      gap_percent = 0;
      run_case(narrow_names[i]);
      gap_percent = 30;
      gap_length = 40;
      run_case(narrow_names[i]);
    end
    gap_percent = 0;
  endtask

  task automatic test_malformed();
    dma_abort = 0;
    set_geometry(8, 4);
    make_random_words(32);

    // stray beats before any start of frame
    send_stray(3);
    check_idle();

    // pass 1 short line, then passes that follow the aborted frame
    send_defect_frame(0, 8, 4, SOURCE_RANDOM, DEFECT_SHORT, 1, 3);
    check_idle();
    send_frame(1, 8, 4, SOURCE_RANDOM);
    check_idle();
    send_frame(2, 8, 4, SOURCE_RANDOM);
    check_idle();

    // pass 1 long line
    send_defect_frame(0, 8, 4, SOURCE_RANDOM, DEFECT_LONG, 2, 7);
    check_idle();

    // pass 2 short and long lines
    send_frame(0, 8, 4, SOURCE_RANDOM);
    check_idle();
    send_defect_frame(1, 8, 4, SOURCE_PASS1, DEFECT_SHORT, 2, 0);
    check_idle();
    send_frame(2, 8, 4, SOURCE_RANDOM);
    check_idle();
    send_frame(0, 8, 4, SOURCE_RANDOM);
    check_idle();
    send_defect_frame(1, 8, 4, SOURCE_PASS1, DEFECT_LONG, 0, 7);
    check_idle();

    // pass 3 short and long lines
    send_frame(0, 8, 4, SOURCE_RANDOM);
    check_idle();
    send_frame(1, 8, 4, SOURCE_PASS1);
    check_idle();
    send_defect_frame(2, 8, 4, SOURCE_PASS2, DEFECT_SHORT, 3, 6);
    check_idle();
    send_frame(0, 8, 4, SOURCE_RANDOM);
    check_idle();
    send_frame(1, 8, 4, SOURCE_PASS1);
    check_idle();
    send_defect_frame(2, 8, 4, SOURCE_PASS2, DEFECT_LONG, 1, 7);
    check_idle();

    // start of frame during a frame
    send_defect_frame(0, 8, 4, SOURCE_RANDOM, DEFECT_RESTART, 2, 5);
    send_frame(0, 8, 4, SOURCE_RANDOM);
    check_idle();
    send_defect_frame(1, 8, 4, SOURCE_PASS1, DEFECT_RESTART, 1, 2);
    send_frame(1, 8, 4, SOURCE_PASS1);
    check_idle();

    // start of frame with pass bits 3, during a frame and between frames
    send_defect_frame(0, 8, 4, SOURCE_RANDOM, DEFECT_BAD_PASS, 1, 4);
    check_idle();
    @(negedge clk);
    send_beat(random_words[0], 3'b111, 1'b0);
    dma_idle();
    check_idle();

    // recovery
    run_case(case_names[0]);
  endtask

  task automatic test_order();
    dma_abort = 0;
    set_geometry(8, 4);
    make_random_words(32);

    // pass 2 and pass 3 with no pass 1 since reset
    send_frame(1, 8, 4, SOURCE_RANDOM);
    check_idle();
    send_frame(2, 8, 4, SOURCE_RANDOM);
    check_idle();

    // pass 3 straight after pass 1, then pass 2
    send_frame(0, 8, 4, SOURCE_RANDOM);
    check_idle();
    send_frame(2, 8, 4, SOURCE_RANDOM);
    check_idle();
    send_frame(1, 8, 4, SOURCE_PASS1);
    check_idle();

    // pass 2 twice
    send_frame(0, 8, 4, SOURCE_RANDOM);
    check_idle();
    send_frame(1, 8, 4, SOURCE_PASS1);
    check_idle();
    send_frame(1, 8, 4, SOURCE_PASS1);
    check_idle();
    send_frame(2, 8, 4, SOURCE_PASS2);
    check_idle();

    // pass 3 twice
    send_frame(0, 8, 4, SOURCE_RANDOM);
    check_idle();
    send_frame(1, 8, 4, SOURCE_PASS1);
    check_idle();
    send_frame(2, 8, 4, SOURCE_PASS2);
    check_idle();
    send_frame(2, 8, 4, SOURCE_PASS2);
    check_idle();

    // pass 1 cut by a pass 2 start of frame
    send_defect_frame(0, 8, 4, SOURCE_RANDOM, DEFECT_RESTART, 2, 3);
    send_frame(1, 8, 4, SOURCE_RANDOM);
    check_idle();
  endtask

  // flagged output beats, counted at the port
  int flagged_beats = 0;

  always @(posedge clk)
    if (checks_on && rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tuser[3] === 1'b1)
      flagged_beats++;

  task automatic expect_register(input logic [7:0] address, input logic [15:0] value, input string when);
    int kind;
    logic [15:0] data;
    reg_read(address, kind, data);
    if (kind == KIND_RESPONSE && data !== value)
      fail($sformatf("register 0x%02h reads %04h %s, expected %04h", address, data, when, value));
  endtask

  task automatic expect_flagged(input int since, input int count, input string what);
    if (flagged_beats - since != count)
      fail($sformatf("%s: %0d output beats flagged, expected %0d", what, flagged_beats - since, count));
  endtask

  // A solved pass 1 and a complete pass 2, then in the cycle after the last pass 2 beat is accepted a start of
  // frame whose first beat is already a bad line end: long at width 1, short otherwise. The end of pass 2 can
  // still wait inside the block behind the row spacing or for output room, and the abort must not overtake it.
  task automatic abort_after_pass2(input int width, input int height, input int bad_pass, input int held_cycles);
    string what = $sformatf("width %0d height %0d, pass %0d aborted after pass 2", width, height, bad_pass + 1);
    int flagged_before;
    int saved_sink_mode = sink_mode;
    set_geometry(width, height);
    reg_write(ADDR_FRAMES, 16'h0000);
    reg_write(ADDR_MALFORMED, 16'h0000);
    make_random_words(width * height);

    // solved pass 1
    send_frame(0, width, height, SOURCE_RANDOM);
    check_idle();
    expect_register(ADDR_STATUS, 16'h0003, {"after pass 1, ", what});

    // pass 2 and the bad start of frame, the output held from the first pass 2 beat where asked
    if (held_cycles > 0) begin
      @(posedge clk);
      sink_mode = 2;
      burst_left = held_cycles;
    end
    flagged_before = flagged_beats;
    fork
      begin
        send_frame(1, width, height, SOURCE_PASS1);
        send_beat(random_words[0], {2'(bad_pass), 1'b1}, width == 1 ? 1'b0 : 1'b1);
        dma_idle();
      end
      if (held_cycles > 0) begin
        wait (burst_left == 0);
        sink_mode = saved_sink_mode;
      end
    join
    check_idle();
    expect_flagged(flagged_before, 1, {"pass 2 and the bad beat, ", what});
    expect_register(ADDR_MALFORMED, 16'h0001, {"after the bad beat, ", what});
    expect_register(ADDR_STATUS, 16'h0001, {"after the bad beat, ", what});

    // complete pass 3, flagged throughout and not counted
    flagged_before = flagged_beats;
    send_frame(2, width, height, SOURCE_RANDOM);
    check_idle();
    expect_flagged(flagged_before, width * height, {"pass 3, ", what});
    expect_register(ADDR_FRAMES, 16'h0000, {"after pass 3, ", what});
    expect_register(ADDR_STATUS, 16'h0001, {"after pass 3, ", what});
  endtask

  task automatic test_frame_order();
    int width;
    int height;
    dma_abort = 0;

    // width 1: pass 3 long line, then pass 2 long line, on the start beat
    abort_after_pass2(1, 2, 2, 0);
    abort_after_pass2(1, 2, 1, 0);

    // width 13 with the output held for 300 cycles: pass 3 short line on the start beat
    abort_after_pass2(13, 1, 2, 300);

    // random output stalls, a fresh draw of m_axis_tready each cycle
    sink_mode = 1;
    for (int run = 0; run < 8; run++) begin
      width = 9 + test_below(38);
      height = 1 + test_below(2);
      ready_percent = 20 + test_below(70);
      abort_after_pass2(width, height, 2 - run % 2, 0);
    end
    sink_mode = 0;
  endtask

  task automatic pulse_core_reset(input int low_cycles);
    #2.9;
    rst_n = 1'b0;
    repeat (low_cycles)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  // a core reset cut into a ring access; phase counts ring cycles from the first request byte
  task automatic core_reset_in_access(input int phase, input int request, input int low_cycles);
    logic [7:0] address = request == KIND_READ ? ADDR_LR_THRESHOLD : ADDR_CONF_SHIFT;
    logic [15:0] old_value = shadow[address[3:0]];
    bit found;
    logic [63:0] bytes;
    int length;
    longint start;
    int kind;
    ring_clear_runs();
    fork
      ring_send(packet(request, 0, address, 16'h0005), 4);
      begin
        @(negedge ring_clk);
        repeat (phase)
          @(posedge ring_clk);
        pulse_core_reset(low_cycles);
      end
    join
    ring_wait_run(RING_TIMEOUT, found, bytes, length, start);
    if (!found) begin
      fail($sformatf("no response to an access cut by a core reset at phase %0d", phase));
      return;
    end
    kind = response_kind(request, address, bytes, length);
    if (phase <= 4 && kind != KIND_ERROR)
      fail($sformatf("access cut by a core reset at phase %0d was not answered with an error", phase));
    else if (kind == KIND_RESPONSE && request == KIND_READ && bytes[31:16] != old_value)
      fail($sformatf("read finished before a core reset gives %04h, expected %04h", bytes[31:16], old_value));
  endtask

  task automatic test_core_reset();
    int phases [8] = '{1, 2, 3, 4, 5, 6, 8, 12};
    int kind;
    logic [15:0] data;
    int waited;
    make_random_words(512);
    sink_mode = 1;
    ready_percent = 40;

    // resets in mid-traffic with a ring access in flight
    foreach (phases[p]) begin
      dma_abort = 0;
      set_geometry(32, 16);
      reg_write(ADDR_LR_THRESHOLD, 16'(16 + p));
      fork
        send_frame(0, 32, 16, SOURCE_RANDOM);
        begin
          repeat (600 + 37 * p)
            @(posedge clk);
          core_reset_in_access(phases[p], p % 2 == 1 ? KIND_READ : KIND_WRITE, p < 4 ? 6 : 40);
        end
      join
      wait_ring_cycles(20);
      check_all_registers();
    end
    sink_mode = 0;

    // a reset during the solve, then a pass 2 that no solved pass 1 precedes
    dma_abort = 0;
    set_geometry(8, 4);
    send_frame(0, 8, 4, SOURCE_RANDOM);
    wait_drained();
    repeat (3000)
      @(posedge clk);
    reg_read(ADDR_STATUS, kind, data);
    if (kind == KIND_RESPONSE && (data & 16'h0011) != 16'h0010)
      fail($sformatf("STATUS reads %04h during the solve", data));
    pulse_core_reset(10);
    wait_ring_cycles(20);
    dma_abort = 0;
    set_geometry(8, 4);
    send_frame(1, 8, 4, SOURCE_PASS1);
    check_idle();

    // an access while the core is held in reset
    #3.3;
    rst_n = 1'b0;
    ring_access(KIND_READ, ADDR_WIDTH, 16'h0000, kind, data);
    if (kind != KIND_ERROR)
      fail("read during core reset not answered with an error");

    // a beat and a ring access in the first cycle after the reset ends
    dma_abort = 0;
    fork
      begin
        @(negedge clk);
        send_beat({test_bits(), test_bits()}, 3'b000, 1'b0);
        dma_idle();
      end
      begin
        repeat (3)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        ring_access(KIND_READ, ADDR_WIDTH, 16'h0000, kind, data);
        if (kind == KIND_NONE)
          fail("no response to a read in the first cycle after core reset");
        else if (kind == KIND_RESPONSE && data != 16'd640)
          fail($sformatf("WIDTH reads %04h just after core reset", data));
        reg_check(ADDR_HEIGHT);
      end
    join
    wait_drained();
    check_all_registers();

    // then a full case
    run_case(case_names[0]);

    // in test mode the reset ends as its port rises, and the core serves the ring and the streams as before
    test_mode = 1'b1;
    pulse_core_reset(6);
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited <= START_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready still low %0d cycles after a test-mode core reset", waited));
    wait_ring_cycles(20);
    check_all_registers();
    dma_abort = 0;
    set_geometry(8, 4);
    send_frame(1, 8, 4, SOURCE_PASS1);
    check_idle();
    test_mode = 1'b0;
  endtask

  // a ring reset cut into an access; phase counts ring cycles from the first request byte
  task automatic ring_reset_episode(input int phase, input int request, input logic [7:0] address);
    logic [15:0] old_value = shadow[address[3:0]];
    logic [15:0] new_value = old_value == 16'd17 ? 16'd23 : 16'd17;
    int runs_before = 0;
    bit found;
    logic [63:0] bytes;
    int length;
    longint start;
    int kind = KIND_NONE;
    logic [15:0] data;
    ring_clear_runs();
    ring_send_done = 0;
    fork
      begin
        ring_send(packet(request, 0, address, new_value), 4);
        ring_send_done = 1;
      end
      begin
        @(negedge ring_clk);
        repeat (phase)
          @(posedge ring_clk);
        #4.3;
        runs_before = ring_runs.size();
        ring_rst_n = 1'b0;
        wait (ring_send_done);
        repeat (2)
          @(posedge ring_clk);
        #5.1;
        ring_rst_n = 1'b1;
      end
    join

    if (ring_runs.size() > runs_before)
      fail($sformatf("response sent after a ring reset at phase %0d", phase));
    if (runs_before > 0) begin
      kind = response_kind(request, address, ring_runs[0], ring_run_lengths[0]);
      if (kind == KIND_RESPONSE && request == KIND_READ && ring_runs[0][31:16] != old_value)
        fail($sformatf("read before a ring reset gives %04h, expected %04h", ring_runs[0][31:16], old_value));
    end

    // an access in the first ring cycle after the reset may be lost or refused, never wrong
    ring_clear_runs();
    ring_send(packet(KIND_READ, 0, ADDR_WIDTH, 16'h0000), 4);
    ring_wait_run(60, found, bytes, length, start);
    if (found) begin
      kind = response_kind(KIND_READ, ADDR_WIDTH, bytes, length);
      if (kind == KIND_RESPONSE && bytes[31:16] != shadow[0]
          && !(address == ADDR_WIDTH && request == KIND_WRITE && phase > 3 && bytes[31:16] == new_value))
        fail($sformatf("WIDTH reads %04h just after a ring reset", bytes[31:16]));
    end
    ring_clear_runs();

    // the register holds the old or the new value, and the old one where the request never completed
    kind = KIND_NONE;
    for (int attempt = 0; attempt < 4 && kind != KIND_RESPONSE; attempt++)
      ring_access(KIND_READ, address, 16'h0000, kind, data);
    if (kind != KIND_RESPONSE)
      fail("no good read after a ring reset");
    else if (data != old_value && !(request == KIND_WRITE && phase > 3 && data == new_value))
      fail($sformatf("register 0x%02h reads %04h after a ring reset at phase %0d, before %04h, written %04h",
                     address, data, phase, old_value, new_value));
    else if (data != old_value)
      reg_write(address, old_value);
  endtask

  task automatic test_ring_reset();
    int phases [10] = '{1, 2, 3, 4, 5, 6, 7, 9, 12, 16};
    int waited;
    if (!load_case("saturate"))
      return;
    dma_abort = 0;
    apply_settings();
    fork
      run_case_frames(0);
      for (int e = 0; e < 20; e++) begin
        waited = 0;
        while (!frame_active && !case_done && waited < 100000) begin
          @(posedge clk);
          waited++;
        end
        hold_frames = 1;
        ring_reset_episode(phases[e % 10], e < 10 ? KIND_WRITE : KIND_READ, e % 2 == 0 ? ADDR_WIDTH : ADDR_HEIGHT);
        hold_frames = 0;
      end
    join
    check_idle();
    check_all_registers();

    // in test mode the reset ends as its port rises, so a packet in the first ring cycle after it passes on
    test_mode = 1'b1;
    ring_clear_runs();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring_cycles(2);
    #5.1;
    ring_rst_n = 1'b1;
    ring_send(packet(KIND_READ, 3, ADDR_STATUS, 16'h2468), 4);
    expect_pass(packet(KIND_READ, 2, ADDR_STATUS, 16'h2468), 4,
                "packet in the first ring cycle after a test-mode ring reset");
    test_mode = 1'b0;
    check_all_registers();
  endtask

  task automatic expect_pass(input logic [63:0] expected, input int count, input string what);
    bit found;
    logic [63:0] bytes;
    int length;
    longint start;
    logic [63:0] mask = count >= 8 ? '1 : (64'd1 << (8 * count)) - 1;
    ring_wait_run(20, found, bytes, length, start);
    if (!found)
      fail($sformatf("%s not passed on", what));
    else if (length != count || (bytes & mask) != (expected & mask))
      fail($sformatf("%s passed on as %0d bytes %h, expected %0d bytes %h", what, length, bytes, count, expected & mask));
    else if (start != ring_sent_first + 1)
      fail($sformatf("%s passed on %0d ring cycles after it came in", what, start - ring_sent_first));
  endtask

  task automatic expect_no_run(input int cycles, input string what);
    bit found;
    logic [63:0] bytes;
    int length;
    longint start;
    ring_wait_run(cycles, found, bytes, length, start);
    if (found)
      fail($sformatf("%s: unexpected ring output of %0d bytes %h", what, length, bytes));
  endtask

  task automatic test_ring();
    bit found;
    logic [63:0] bytes;
    int length;
    longint start;
    int kind;
    int waited;
    longint traffic_starts [8];

    // requests for other nodes pass with the hop count one lower, responses unchanged
    ring_clear_runs();
    ring_send(packet(KIND_WRITE, 1, ADDR_WIDTH, 16'h0005), 4);
    expect_pass(packet(KIND_WRITE, 0, ADDR_WIDTH, 16'h0005), 4, "write for the next node");
    ring_send(packet(KIND_READ, 63, ADDR_STATUS, 16'hA5C3), 4);
    expect_pass(packet(KIND_READ, 62, ADDR_STATUS, 16'hA5C3), 4, "read for the last node");
    ring_send(packet(KIND_RESPONSE, 0, ADDR_HEIGHT, 16'h1234), 4);
    expect_pass(packet(KIND_RESPONSE, 0, ADDR_HEIGHT, 16'h1234), 4, "response");
    ring_send(packet(KIND_ERROR, 9, 8'h77, 16'hFFFF), 4);
    expect_pass(packet(KIND_ERROR, 9, 8'h77, 16'hFFFF), 4, "error response");
    ring_send(packet(KIND_WRITE, 2, ADDR_LR_THRESHOLD, 16'h0033), 2);
    expect_pass(packet(KIND_WRITE, 1, ADDR_LR_THRESHOLD, 16'h0033), 2, "short run for another node");
    ring_send({16'h0000, 16'hC3A5, 32'(packet(KIND_WRITE, 2, ADDR_LR_THRESHOLD, 16'h0044))}, 6);
    expect_pass({16'h0000, 16'hC3A5, 32'(packet(KIND_WRITE, 1, ADDR_LR_THRESHOLD, 16'h0044))}, 6, "long run for another node");
    check_all_registers();

    // a short run for this node is dropped
    ring_clear_runs();
    ring_send(packet(KIND_WRITE, 0, ADDR_LR_THRESHOLD, 16'h0033), 3);
    expect_no_run(60, "short run for this node");
    reg_check(ADDR_LR_THRESHOLD);

    // bytes after the fourth pass on, and the first four are served
    ring_clear_runs();
    ring_send({16'h0000, 16'hC3A5, 32'(packet(KIND_WRITE, 0, ADDR_LR_THRESHOLD, 16'h0044))}, 6);
    ring_wait_run(20, found, bytes, length, start);
    if (!found || length != 2 || bytes[15:0] != 16'hC3A5)
      fail($sformatf("bytes after the fourth passed on as %0d bytes %h", length, bytes));
    else if (start != ring_sent_last)
      fail($sformatf("bytes after the fourth passed on late, at %0d", start - ring_sent_first));
    ring_wait_run(RING_TIMEOUT, found, bytes, length, start);
    if (!found)
      fail("no response to the first four bytes of a long run");
    else if (response_kind(KIND_WRITE, ADDR_LR_THRESHOLD, bytes, length) != KIND_RESPONSE)
      fail("write in a long run refused");
    apply_write(ADDR_LR_THRESHOLD, 16'h0044);
    reg_check(ADDR_LR_THRESHOLD);

    // a request that arrives before the previous access has ended is lost
    ring_clear_runs();
    ring_send(packet(KIND_READ, 0, ADDR_WIDTH, 16'h0000), 4);
    ring_send(packet(KIND_WRITE, 0, ADDR_LR_THRESHOLD, 16'h0077), 4);
    ring_wait_run(RING_TIMEOUT, found, bytes, length, start);
    if (!found)
      fail("no response to the first of two close requests");
    else if (response_kind(KIND_READ, ADDR_WIDTH, bytes, length) == KIND_RESPONSE && bytes[31:16] != shadow[0])
      fail($sformatf("WIDTH reads %04h", bytes[31:16]));
    expect_no_run(100, "second of two close requests");
    reg_check(ADDR_LR_THRESHOLD);

    // bytes that arrive while the node sends are lost, and the response stays whole
    ring_clear_runs();
    ring_send(packet(KIND_READ, 0, ADDR_HEIGHT, 16'h0000), 4);
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    ring_send(packet(KIND_WRITE, 1, ADDR_WIDTH, 16'h0009), 4);
    ring_wait_run(RING_TIMEOUT, found, bytes, length, start);
    if (!found || length < 4)
      fail($sformatf("response cut by arriving bytes: %0d bytes %h", length, bytes));
    else if (response_kind(KIND_READ, ADDR_HEIGHT, bytes, 4) == KIND_RESPONSE && bytes[31:16] != shadow[1])
      fail($sformatf("HEIGHT reads %04h", bytes[31:16]));
    wait_ring_cycles(20);

    // packets for other nodes keep passing while an access ends, and the response waits for an idle ring
    ring_clear_runs();
    ring_send(packet(KIND_READ, 0, ADDR_WIDTH, 16'h0000), 4);
    foreach (traffic_starts[i]) begin
      ring_send(packet(KIND_WRITE, i + 1, 8'(8'h20 + i), 16'(16'h1357 * (i + 1))), 4);
      traffic_starts[i] = ring_sent_first;
    end
    foreach (traffic_starts[i]) begin
      ring_wait_run(20, found, bytes, length, start);
      if (!found || length != 4 || bytes[31:0] != 32'(packet(KIND_WRITE, i, 8'(8'h20 + i), 16'(16'h1357 * (i + 1)))))
        fail($sformatf("packet %0d for another node passed on as %0d bytes %h", i, length, bytes));
      else if (start != traffic_starts[i] + 1)
        fail($sformatf("packet %0d for another node passed on %0d ring cycles after it came in", i,
                       start - traffic_starts[i]));
    end
    ring_wait_run(RING_TIMEOUT, found, bytes, length, start);
    if (!found)
      fail("no response to a read among packets for other nodes");
    else if (response_kind(KIND_READ, ADDR_WIDTH, bytes, length) == KIND_RESPONSE && bytes[31:16] != shadow[0])
      fail($sformatf("WIDTH reads %04h", bytes[31:16]));
    else if (start < ring_sent_last + 3)
      fail($sformatf("response sent %0d ring cycles after the last byte in, without an idle cycle",
                     start - ring_sent_last));
    wait_ring_cycles(20);
    ring_clear_runs();
    check_all_registers();
  endtask

  task automatic write_and_check(input logic [7:0] address, input logic [15:0] value);
    reg_write(address, value);
    reg_check(address);
  endtask

  task automatic test_registers();
    logic [15:0] patterns [4] = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    logic [15:0] widths [7] = '{16'd1, 16'd640, 16'd341, 16'd682, 16'd0, 16'd641, 16'd1023};
    logic [15:0] heights [7] = '{16'd1, 16'd480, 16'd341, 16'd170, 16'd0, 16'd481, 16'd511};
    logic [7:0] unmapped [11] = '{8'h05, 8'h06, 8'h07, 8'h14, 8'h15, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hC0, 8'hFF};
    int kind;
    logic [15:0] data;
    longint count_before;
    longint count_after;
    longint clear_start;
    longint clear_end;
    dma_abort = 0;

    // every address after reset
    for (int address = 0; address < 256; address++)
      reg_check(8'(address));

    // read-write registers and tables
    for (int address = 2; address < 16; address++)
      if (register_type(8'(address)) == REG_CONFIG) begin
        foreach (patterns[i])
          write_and_check(8'(address), patterns[i]);
        write_and_check(8'(address), 16'(test_bits()));
      end
    foreach (widths[i])
      write_and_check(ADDR_WIDTH, widths[i]);
    foreach (heights[i])
      write_and_check(ADDR_HEIGHT, heights[i]);

    // read-only and unmapped writes
    write_and_check(ADDR_STATUS, 16'h001F);
    foreach (unmapped[i])
      write_and_check(unmapped[i], 16'hFFFF);
    for (int address = 0; address < 16; address++)
      if (register_type(8'(address)) == REG_CONFIG)
        reg_write(8'(address), register_reset(8'(address)));

    // counters count and clear
    set_geometry(4, 2);
    make_random_words(16);
    send_stray(5);
    check_idle();
    for (int i = 0; i < 3; i++)
      send_defect_frame(0, 4, 2, SOURCE_RANDOM, DEFECT_SHORT, 0, 1);
    check_idle();
    write_and_check(ADDR_MALFORMED, 16'hBEEF);
    write_and_check(ADDR_DROPPED, 16'h0001);

    // status through a frame sequence, and FRAMES
    fork
      send_frame(0, 4, 2, SOURCE_RANDOM);
      begin
        while (!frame_active)
          @(posedge clk);
        reg_read(ADDR_STATUS, kind, data);
        if (kind == KIND_RESPONSE && data != 16'h0018)
          fail($sformatf("STATUS reads %04h while the sums clear, expected 0018", data));
      end
    join
    wait_drained();
    repeat (2000)
      @(posedge clk);
    reg_read(ADDR_STATUS, kind, data);
    if (kind == KIND_RESPONSE && (data & 16'h0011) != 16'h0010)
      fail($sformatf("STATUS reads %04h during the solve", data));
    check_idle();
    pause_beat = 5;
    fork
      send_frame(1, 4, 2, SOURCE_PASS1);
      begin
        wait (dma_paused);
        wait_drained();
        reg_check(ADDR_STATUS);
        pause_release = 1;
      end
    join
    check_idle();
    send_frame(2, 4, 2, SOURCE_PASS2);
    check_idle();
    write_and_check(ADDR_FRAMES, 16'h0000);

    // a counter read and cleared while it counts, then saturated
    fork
      send_stray(70000);
      begin
        repeat (300)
          @(posedge clk);
        for (int i = 0; i < 4; i++) begin
          count_before = dropped_total;
          reg_read(ADDR_DROPPED, kind, data);
          count_after = dropped_total;
          if (kind == KIND_RESPONSE && (data < count_before || data > count_after))
            fail($sformatf("DROPPED reads %0d while it counts from %0d to %0d", data, count_before, count_after));
        end
        clear_start = dropped_total;
        reg_write(ADDR_DROPPED, 16'h0000);
        clear_end = dropped_total;
        repeat (50)
          @(posedge clk);
        count_before = dropped_total;
        reg_read(ADDR_DROPPED, kind, data);
        count_after = dropped_total;
        if (kind == KIND_RESPONSE && (data < count_before - clear_end || data > count_after - clear_start || data == 0))
          fail($sformatf("DROPPED reads %0d after a clear while it counts, expected %0d to %0d",
                         data, count_before - clear_end, count_after - clear_start));
      end
    join
    check_idle();
    write_and_check(ADDR_DROPPED, 16'h0000);

    // WIDTH and HEIGHT written during a frame apply from the next frame
    set_geometry(8, 2);
    make_random_words(16);
    pause_beat = 3;
    fork
      send_frame(1, 8, 2, SOURCE_RANDOM);
      begin
        wait (dma_paused);
        set_geometry(4, 3);
        pause_release = 1;
      end
    join
    send_frame(1, 4, 3, SOURCE_RANDOM);
    check_idle();
    check_all_registers();
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases_dir=%s", cases_dir));
    seed_random();
    fill_crc_table();
    model_reset();
    foreach (column_taken[i])
      column_taken[i] = 0;

    // reset both domains, and judge the ports only once the reset has acted
    repeat (3)
      @(posedge clk);
    checks_on = 1;
    wait_ring_cycles(3);
    ring_checks = 1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ring_cycles(20);
    dma_abort = 0;

    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "stalls": test_stalls();
      "malformed": test_malformed();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "registers": test_registers();
      "narrow": test_narrow();
      "order": test_order();
      "frame_order": test_frame_order();
      "ring": test_ring();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // any late or extra output beat fails the run
    wait_drained();
    repeat (200)
      @(posedge clk);
    finish_test();
  end

endmodule
