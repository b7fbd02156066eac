module drv_pass_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       sof_request,
  input  logic [1:0] sof_pass,
  input  logic       frame_done,
  input  logic [1:0] done_pass,
  input  logic       frame_abort,
  input  logic       frame_active,
  input  logic       pipe_empty,
  input  logic       validate_idle,
  input  logic       accum_idle,
  input  logic       sweep_idle,
  input  logic       clear_done,
  input  logic       solve_done,

  output logic       sof_grant,
  output logic       frame_flagged,
  output logic       hold,
  output logic       clear_start,
  output logic       solve_start,
  output logic [1:0] pass_active,
  output logic [1:0] seg_owner,
  output logic       planes_valid,
  output logic [4:0] status,
  output logic       frame_counted,
  output logic       frame_aborted,

  output logic       validate_clock_en,
  output logic       accum_clock_en,
  output logic       solve_clock_en,
  output logic       sweep_clock_en
);

  localparam logic [1:0] OWNER_ACCUM = 2'd0;
  localparam logic [1:0] OWNER_SOLVE = 2'd1;
  localparam logic [1:0] OWNER_SWEEP = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR_SETUP,
    CLEAR,
    SOLVE_WAIT,
    SOLVE_SETUP,
    SOLVE,
    SOLVE_END
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] sequence_state;
  logic [1:0] quiet_count;
  logic       quiet;
  logic [1:0] end_count;
  logic       grant_allowed;
  logic       pass1_running;
  logic       pass1_running_next;
  logic [1:0] pass_active_next;
  logic       solve_phase_next;

  // the units hand pixels on through output registers, so the pipeline counts as empty only after three quiet cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 2'd0;
    end else if (!pipe_empty) begin
      quiet_count <= 2'd0;
    end else if (quiet_count != 2'd3) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  assign quiet = pipe_empty && quiet_count == 2'd3;

  // a frame event in this cycle may still change the sequence, so the grant waits for it
  assign grant_allowed = state == IDLE && sof_request && !sof_grant && quiet && !frame_abort && !frame_done;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (frame_done && done_pass == 2'd0) begin
          state_next = SOLVE_WAIT;
        end else if (grant_allowed && sof_pass == 2'd0) begin
          state_next = CLEAR_SETUP;
        end
      end
      CLEAR_SETUP: state_next = CLEAR;
      CLEAR: begin
        if (clear_done) begin
          state_next = IDLE;
        end
      end
      SOLVE_WAIT: begin
        if (quiet && accum_idle) begin
          state_next = SOLVE_SETUP;
        end
      end
      SOLVE_SETUP: state_next = SOLVE;
      SOLVE: begin
        if (solve_done) begin
          state_next = SOLVE_END;
        end
      end
      SOLVE_END: begin
        if (end_count == 2'd0) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  // sequence and grants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sequence_state <= 2'd0;
      planes_valid <= 1'b0;
      sof_grant <= 1'b0;
      frame_flagged <= 1'b0;
      clear_start <= 1'b0;
      solve_start <= 1'b0;
      pass_active <= 2'd0;
      seg_owner <= OWNER_ACCUM;
      pass1_running <= 1'b0;
      end_count <= 2'd0;
      frame_counted <= 1'b0;
      frame_aborted <= 1'b0;
    end else begin
      state <= state_next;
      pass_active <= pass_active_next;
      pass1_running <= pass1_running_next;
      sof_grant <= 1'b0;
      clear_start <= state == CLEAR_SETUP;
      solve_start <= state == SOLVE_SETUP;
      frame_counted <= frame_done && done_pass == 2'd2 && !frame_flagged;
      frame_aborted <= frame_abort;

      if (state == IDLE && state_next == CLEAR_SETUP) begin
        seg_owner <= OWNER_ACCUM;
        planes_valid <= 1'b0;
        sequence_state <= 2'd0;
      end

      if (state == CLEAR && clear_done) begin
        sof_grant <= 1'b1;
        frame_flagged <= 1'b0;
      end

      if (state == IDLE && state_next == IDLE && grant_allowed && sof_pass != 2'd0) begin
        sof_grant <= 1'b1;
        seg_owner <= OWNER_SWEEP;
        frame_flagged <= (sof_pass == 2'd1) ? sequence_state != 2'd1 : sequence_state != 2'd2;
      end

      if (frame_abort) begin
        sequence_state <= 2'd0;
      end else if (frame_done && done_pass == 2'd1) begin
        sequence_state <= frame_flagged ? 2'd0 : 2'd2;
      end else if (frame_done && done_pass == 2'd2) begin
        sequence_state <= 2'd0;
      end

      if (state == SOLVE_WAIT && state_next == SOLVE_SETUP) begin
        seg_owner <= OWNER_SOLVE;
      end

      if (state == SOLVE && solve_done) begin
        planes_valid <= 1'b1;
        sequence_state <= 2'd1;
        end_count <= 2'd2;
      end else if (end_count != 2'd0) begin
        end_count <= end_count - 2'd1;
      end
    end
  end

  always_comb begin
    pass_active_next = pass_active;
    pass1_running_next = pass1_running;
    if (state == IDLE && state_next == CLEAR_SETUP) begin
      pass_active_next = 2'd0;
      pass1_running_next = 1'b1;
    end
    if (state == IDLE && state_next == IDLE && grant_allowed && sof_pass != 2'd0) begin
      pass_active_next = sof_pass;
      pass1_running_next = 1'b0;
    end
    if (state == SOLVE_WAIT && state_next == SOLVE_SETUP) begin
      pass1_running_next = 1'b0;
    end
  end

  assign solve_phase_next = state_next == SOLVE_SETUP || state_next == SOLVE || state_next == SOLVE_END;

  // clock enables switch only while the unit is idle, and stay on in reset so that every unit is clocked through it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      validate_clock_en <= 1'b1;
      accum_clock_en <= 1'b1;
      solve_clock_en <= 1'b1;
      sweep_clock_en <= 1'b1;
    end else begin
      validate_clock_en <= pass1_running_next || !validate_idle;
      accum_clock_en <= pass1_running_next || !accum_idle;
      solve_clock_en <= solve_phase_next;
      sweep_clock_en <= pass_active_next != 2'd0 || !sweep_idle;
    end
  end

  assign hold = state != IDLE;
  assign status = {hold, frame_active, sequence_state, planes_valid};

endmodule
