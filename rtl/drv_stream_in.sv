module drv_stream_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,

  input  logic [9:0]  width,
  input  logic [8:0]  height,
  input  logic        hold,
  input  logic        sof_grant,
  input  logic        frame_flagged,
  input  logic        credit_ok,
  input  logic        pipe_empty,

  output logic        pix_valid,
  output logic [63:0] pix_data,
  output logic [1:0]  pix_pass,
  output logic [9:0]  pix_u,
  output logic [8:0]  pix_v,
  output logic [9:0]  pix_x,
  output logic [8:0]  pix_y,
  output logic        pix_sof,
  output logic        pix_last,
  output logic        pix_flag,
  output logic [9:0]  frame_width,
  output logic [8:0]  frame_height,

  output logic        sof_request,
  output logic [1:0]  sof_pass,
  output logic        frame_done,
  output logic [1:0]  done_pass,
  output logic        frame_abort,
  output logic        beat_dropped,
  output logic        frame_active,
  output logic        pix_issue
);

  localparam int ROW_SPACING = 16;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  pass;
    logic [9:0]  u;
    logic [8:0]  v;
    logic [9:0]  x;
    logic [8:0]  y;
    logic        sof;
    logic        last;
    logic        line_flag;
    logic        frame_end;
    logic [4:0]  gap_after;
  } beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic [2:0]  user;
    logic        last;
  } port_beat_t;

  // port registers and held beats
  port_beat_t port_beat;
  logic       port_valid_raw;
  logic       port_ready;
  logic       port_valid;
  port_beat_t held [2];
  logic [1:0] held_count;
  logic [1:0] held_count_next;
  port_beat_t front;
  logic       front_valid;
  logic       frame_ready;
  logic       frame_ready_next;

  // frame state at the input
  logic [9:0] accept_width;
  logic [8:0] accept_height;
  logic [1:0] accept_pass;
  logic [9:0] next_u;
  logic [8:0] next_v;
  logic [9:0] next_x;
  logic [8:0] next_y;
  logic [4:0] spacing_count;
  logic [4:0] spacing_next;
  logic       sof_wait;
  logic       sof_wait_next;
  logic       end_wait;
  logic       end_wait_next;

  // skid buffer
  beat_t      head;
  beat_t      tail;
  beat_t      incoming;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       sof_granted;
  logic [4:0] issue_gap;
  logic       issue;
  logic [1:0] skid_ends;
  logic       end_issue;

  // aborts held behind frame ends
  logic [1:0] abort_taken;
  logic [1:0] abort_held;
  logic [1:0] aborts;
  logic [1:0] ends_ahead;
  logic [1:0] ends_counted;
  logic [1:0] ends_before;
  logic       abort_release;

  // beat classification
  logic       accept;
  logic       beat_sof;
  logic       bad_pass;
  logic       start_frame;
  logic       drop;
  logic       pixel_accept;
  logic       abort_by_sof;
  logic       line_abort;
  logic [9:0] beat_width;
  logic [8:0] beat_height;
  logic [1:0] beat_pass;
  logic       reverse;
  logic [9:0] beat_u;
  logic [8:0] beat_v;
  logic [9:0] beat_x;
  logic [8:0] beat_y;
  logic       column_end;
  logic       row_end;
  logic       bad_line;
  logic       line_end;
  logic       beat_frame_end;
  logic [4:0] row_gap;

  // Every stream input is captured in a register at the port, so that its
  // 4.8 ns input delay meets no logic. The frame logic sees each beat a cycle
  // late, so the beat after one that starts a hold can already be accepted.
  // It waits in the held buffer, and s_axis_tready stays low until the
  // buffer is empty and the frame logic can take beats.
  always_ff @(posedge clk) begin
    port_beat.data <= s_axis_tdata;
    port_beat.user <= s_axis_tuser;
    port_beat.last <= s_axis_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_raw <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid_raw <= s_axis_tvalid;
      port_ready <= s_axis_tready;
    end
  end

  assign port_valid = port_valid_raw && port_ready;
  assign front = (held_count != 2'd0) ? held[0] : port_beat;
  assign front_valid = held_count != 2'd0 || port_valid;
  assign held_count_next = held_count + 2'(port_valid) - 2'(accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= 2'd0;
    end else begin
      held_count <= held_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && held_count == 2'd2) begin
      held[0] <= held[1];
    end else if (port_valid && (held_count == 2'd0 ? !accept : accept)) begin
      held[0] <= port_beat;
    end
    if (port_valid && (held_count == 2'd1 ? !accept : held_count == 2'd2)) begin
      held[1] <= port_beat;
    end
  end

  assign accept = front_valid && frame_ready;
  assign beat_sof = front.user[0];
  assign bad_pass = front.user[2:1] == 2'd3;
  assign start_frame = accept && beat_sof && !bad_pass;
  assign drop = accept && (beat_sof ? bad_pass : !frame_active);
  assign pixel_accept = accept && !drop;
  assign abort_by_sof = accept && beat_sof && frame_active;

  assign beat_width = beat_sof ? width : accept_width;
  assign beat_height = beat_sof ? height : accept_height;
  assign beat_pass = beat_sof ? front.user[2:1] : accept_pass;
  assign reverse = beat_pass == 2'd2;
  assign beat_u = beat_sof ? 10'd0 : next_u;
  assign beat_v = beat_sof ? 9'd0 : next_v;
  assign beat_x = !beat_sof ? next_x : reverse ? width - 10'd1 : 10'd0;
  assign beat_y = !beat_sof ? next_y : reverse ? height - 9'd1 : 9'd0;

  // line and frame checks
  assign column_end = beat_u == beat_width - 10'd1;
  assign row_end = beat_v == beat_height - 9'd1;
  assign bad_line = front.last != column_end;
  assign line_end = front.last && column_end;
  assign beat_frame_end = line_end && row_end;
  assign line_abort = pixel_accept && bad_line;
  assign row_gap = (beat_width < 10'(ROW_SPACING)) ? 5'(ROW_SPACING - beat_width) : 5'd0;

  always_comb begin
    incoming.data = front.data;
    incoming.pass = beat_pass;
    incoming.u = beat_u;
    incoming.v = beat_v;
    incoming.x = beat_x;
    incoming.y = beat_y;
    incoming.sof = beat_sof;
    incoming.last = front.last || bad_line;
    incoming.line_flag = bad_line;
    incoming.frame_end = beat_frame_end;
    incoming.gap_after = (line_end && !row_end) ? row_gap : 5'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      accept_width <= 10'd0;
      accept_height <= 9'd0;
      accept_pass <= 2'd0;
      next_u <= 10'd0;
      next_v <= 9'd0;
      next_x <= 10'd0;
      next_y <= 9'd0;
    end else begin
      if (accept && beat_sof) begin
        frame_active <= !bad_pass && !beat_frame_end && !bad_line;
      end else if (line_abort || (pixel_accept && beat_frame_end)) begin
        frame_active <= 1'b0;
      end

      if (start_frame) begin
        accept_width <= width;
        accept_height <= height;
        accept_pass <= front.user[2:1];
      end

      // coordinate counters, pass 3 counting down
      if (pixel_accept) begin
        if (line_end) begin
          next_u <= 10'd0;
          next_v <= beat_v + 9'd1;
          next_x <= reverse ? beat_width - 10'd1 : 10'd0;
          next_y <= reverse ? beat_y - 9'd1 : beat_y + 9'd1;
        end else begin
          next_u <= beat_u + 10'd1;
          next_v <= beat_v;
          next_x <= reverse ? beat_x - 10'd1 : beat_x + 10'd1;
          next_y <= beat_y;
        end
      end
    end
  end

  // frame events
  // An abort is raised when the frame logic takes the bad beat, while the
  // end of an earlier frame can still wait in the skid buffer. The abort is
  // held until every frame end taken before it has been issued, so that pass
  // control sees the events in frame order. Two aborts of one beat leave in
  // consecutive cycles.
  assign end_issue = issue && head.frame_end;
  assign abort_taken = 2'(abort_by_sof) + 2'(line_abort);
  assign aborts = abort_held + abort_taken;
  assign ends_counted = (abort_held != 2'd0) ? ends_ahead : skid_ends;
  assign ends_before = ends_counted - 2'(end_issue && ends_counted != 2'd0);
  assign abort_release = aborts != 2'd0 && ends_before == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_ends <= 2'd0;
      abort_held <= 2'd0;
      ends_ahead <= 2'd0;
      frame_abort <= 1'b0;
      beat_dropped <= 1'b0;
    end else begin
      skid_ends <= skid_ends + 2'(pixel_accept && incoming.frame_end) - 2'(end_issue);
      abort_held <= aborts - 2'(abort_release);
      ends_ahead <= ends_before;
      frame_abort <= abort_release;
      beat_dropped <= drop;
    end
  end

  // skid buffer
  assign skid_count_next = skid_count + 2'(pixel_accept) - 2'(issue);

  always_comb begin
    issue = 1'b0;
    if (skid_count != 2'd0 && credit_ok && issue_gap == 5'd0) begin
      issue = !head.sof || (sof_granted && pipe_empty);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_count == 2'd2 && issue) begin
      head <= tail;
    end else if (pixel_accept && (skid_count == 2'd0 || issue)) begin
      head <= incoming;
    end
    if (pixel_accept && skid_count != 2'd0 && !(skid_count == 2'd1 && issue)) begin
      tail <= incoming;
    end
  end

  // start of frame and frame end holds
  assign sof_wait_next = start_frame || (sof_wait && !(issue && head.sof));
  // a one-beat pass 1 frame sees the clear hold before its own end, so only a hold without a waiting start of frame releases it
  assign end_wait_next = (pixel_accept && beat_frame_end && beat_pass == 2'd0) || (end_wait && !(hold && !sof_wait));
  assign spacing_next = pixel_accept ? incoming.gap_after : (spacing_count != 5'd0) ? spacing_count - 5'd1 : 5'd0;
  assign sof_request = skid_count != 2'd0 && head.sof && !sof_granted;
  assign sof_pass = head.pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_wait <= 1'b0;
      end_wait <= 1'b0;
      spacing_count <= 5'd0;
      sof_granted <= 1'b0;
      issue_gap <= 5'd0;
      frame_ready <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      sof_wait <= sof_wait_next;
      end_wait <= end_wait_next;
      spacing_count <= spacing_next;
      if (sof_grant) begin
        sof_granted <= 1'b1;
      end else if (issue && head.sof) begin
        sof_granted <= 1'b0;
      end
      if (issue) begin
        issue_gap <= head.gap_after;
      end else if (issue_gap != 5'd0) begin
        issue_gap <= issue_gap - 5'd1;
      end
      frame_ready <= frame_ready_next;
      s_axis_tready <= frame_ready_next && held_count_next == 2'd0;
    end
  end

  assign frame_ready_next = !sof_wait_next && !end_wait_next && !hold && credit_ok && spacing_next == 5'd0 && skid_count_next != 2'd2;

  // pixel bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      pix_valid <= issue;
      frame_done <= issue && head.frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pix_data <= head.data;
      pix_pass <= head.pass;
      pix_u <= head.u;
      pix_v <= head.v;
      pix_x <= head.x;
      pix_y <= head.y;
      pix_sof <= head.sof;
      pix_last <= head.last;
      pix_flag <= head.line_flag || frame_flagged;
      done_pass <= head.pass;
    end
    if (issue && head.sof) begin
      frame_width <= accept_width;
      frame_height <= accept_height;
    end
  end

  assign pix_issue = pix_valid;

endmodule
