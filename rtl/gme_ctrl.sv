// ============================================================================
// gme_ctrl.sv   Frame sequence: seed, passes, solve, send
// ============================================================================

module gme_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_last,
  input  logic [3:0]  ws_passes,

  output logic        seed_start,
  input  logic        seed_done,
  output logic        pass_start,
  output logic        pass_buffer,
  input  logic        pass_read_done,
  input  logic        pass_done,
  output logic        solve_start,
  input  logic        solve_done,

  output logic        field_busy,
  input  logic        param_busy,
  input  logic [1:0]  label_busy,

  output logic        send,
  output logic [15:0] send_frame,
  output logic        send_buffer,
  output logic [3:0]  send_passes,
  output logic        frame_busy
);

  typedef enum logic [2:0] {
    IDLE,
    SEED_WAIT,
    SEED,
    PASS_WAIT,
    PASS,
    SOLVE
  } state_t;

  state_t      state_q;
  logic        frame_waiting_q;
  logic [15:0] frame_q;
  logic [3:0]  passes_q;
  logic [3:0]  pass_q;
  logic        last_pass;

  assign last_pass = (pass_q == passes_q - 4'd1);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // A frame's seed starts three cycles after frame_last at the earliest,
  // through IDLE and SEED_WAIT. The histogram pipelines write the frame's
  // last votes in that time, and the seed reads the macros with no
  // forwarding.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      frame_waiting_q <= 1'b0;
      frame_q         <= 16'hFFFF;
      passes_q        <= 4'd1;
      pass_q          <= 4'd0;
      seed_start      <= 1'b0;
      pass_start      <= 1'b0;
      solve_start     <= 1'b0;
      send            <= 1'b0;
      field_busy      <= 1'b0;
      frame_busy      <= 1'b0;
    end else begin
      seed_start  <= 1'b0;
      pass_start  <= 1'b0;
      solve_start <= 1'b0;
      send        <= 1'b0;

      case (state_q)
        IDLE: begin
          if (frame_waiting_q) begin
            frame_waiting_q <= 1'b0;
            state_q         <= SEED_WAIT;
          end
        end

        // The previous frame's parameter packet must have left
        SEED_WAIT: begin
          if (!param_busy) begin
            seed_start <= 1'b1;
            frame_busy <= 1'b1;
            frame_q    <= frame_q + 16'd1;
            passes_q   <= ws_passes;
            pass_q     <= 4'd0;
            state_q    <= SEED;
          end
        end

        SEED: begin
          if (seed_done) begin
            state_q <= PASS_WAIT;
          end
        end

        // The label packet of two frames back must have left this buffer
        PASS_WAIT: begin
          if (!label_busy[frame_q[0]]) begin
            pass_start <= 1'b1;
            state_q    <= PASS;
          end
        end

        PASS: begin
          if (pass_read_done && last_pass) begin
            field_busy <= 1'b0;
          end
          if (pass_done) begin
            solve_start <= 1'b1;
            state_q     <= SOLVE;
          end
        end

        SOLVE: begin
          if (solve_done) begin
            if (last_pass) begin
              send       <= 1'b1;
              frame_busy <= 1'b0;
              state_q    <= IDLE;
            end else begin
              pass_start <= 1'b1;
              pass_q     <= pass_q + 4'd1;
              state_q    <= PASS;
            end
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase

      if (frame_last) begin
        frame_waiting_q <= 1'b1;
        field_busy      <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame outputs
  // --------------------------------------------------------------------------

  // The frame number starts at all ones, so the first seed after reset
  // makes it 0
  assign pass_buffer = frame_q[0];
  assign send_frame  = frame_q;
  assign send_buffer = frame_q[0];
  assign send_passes = passes_q;

endmodule
