// ============================================================================
// gme_tp.sv   Test-port handshake, registers and crossings
// ============================================================================

module gme_tp (
  input  logic        tp_clk,
  input  logic        tp_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tp_req,
  input  logic        tp_we,
  input  logic [7:0]  tp_addr,
  input  logic [31:0] tp_wdata,
  output logic        tp_ack,
  output logic [31:0] tp_rdata,
  output logic        tp_err,

  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [7:0]  core_req_addr,
  output logic [31:0] core_req_wdata,
  input  logic        core_req_done,
  input  logic [31:0] core_req_rdata,
  input  logic        core_req_err
);

  localparam logic [3:0] LOCAL_PAGE      = 4'hF;
  localparam logic [7:0] ADDR_TP_SCRATCH = 8'hF0;
  localparam logic [7:0] ADDR_TP_STATUS  = 8'hF1;

  // tp_clk edges before the next forwarded request, after one was dropped
  // without an answer or after the test-port reset
  localparam logic [1:0] SETTLE_EDGES    = 2'd3;

  // tp_clk edges that a seen answer waits, the crossing time of the core
  // reset flag
  localparam logic [1:0] HOLD_EDGES      = 2'd2;

  // --------------------------------------------------------------------------
  // Test-port side
  // --------------------------------------------------------------------------

  logic        request_level;
  logic        transfer_write;
  logic [7:0]  transfer_addr;
  logic [31:0] transfer_wdata;
  logic        core_reset_flag;
  logic        core_reset_seen;
  logic        answer_seen;
  logic [1:0]  hold_count;
  logic [1:0]  settle_count;
  logic [31:0] scratch;
  logic [15:0] reset_count;

  logic        local_access;
  logic        local_err;
  logic [31:0] local_rdata;
  logic        crossing_free;
  logic        forward;
  logic        refuse;
  logic        abandon;

  // Core side, declared here for the crossing
  logic        request_seen;
  logic        reset_flag_seen;
  logic [1:0]  sync_fill;
  logic        armed;
  logic        answer_level;
  logic        answer_err;
  logic [31:0] answer_rdata;

  // Local registers
  assign local_access = (tp_addr[7:4] == LOCAL_PAGE);

  always_comb begin
    local_err   = 1'b0;
    local_rdata = '0;
    case (tp_addr)
      ADDR_TP_SCRATCH: begin
        local_rdata = tp_we ? '0 : scratch;
      end
      ADDR_TP_STATUS: begin
        local_err   = tp_we;
        local_rdata = tp_we ? '0 : {16'd0, reset_count};
      end
      default: begin
        local_err   = 1'b1;
      end
    endcase
  end

  // Request decisions
  // The core may still answer a dropped request until it sees the request
  // low, about four core cycles. The next request waits three tp_clk edges,
  // so that such an answer has come and gone through the synchronizer before
  // a new one is looked for. A request that arrives while the core reset is
  // still seen is refused without being forwarded. A waiting request ends on
  // the core reset even when its answer has been seen, because the reset
  // undid what the core did.
  assign crossing_free = (settle_count == 2'd0) && !answer_seen;
  assign forward       = !tp_ack && !request_level && tp_req && !local_access &&
                         !core_reset_seen && crossing_free;
  assign refuse        = !tp_ack && !request_level && tp_req && !local_access &&
                         core_reset_seen;
  assign abandon       = request_level && core_reset_seen;

  // Handshake
  always_ff @(posedge tp_clk or negedge tp_rst_n) begin
    if (!tp_rst_n) begin
      tp_ack        <= 1'b0;
      tp_rdata      <= '0;
      tp_err        <= 1'b0;
      request_level <= 1'b0;
      hold_count    <= '0;
      settle_count  <= SETTLE_EDGES;
      scratch       <= '0;
      reset_count   <= '0;
    end else begin
      if (abandon) begin
        settle_count <= SETTLE_EDGES;
      end else if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end

      if (abandon || refuse) begin
        if (reset_count != 16'hFFFF) begin
          reset_count <= reset_count + 16'd1;
        end
      end

      if (tp_ack) begin
        if (!tp_req) begin
          tp_ack <= 1'b0;
        end
      end else if (request_level) begin
        // The answer can cross ahead of a core reset that came after the core
        // acted. It is held until the reset flag would have crossed too.
        if (abandon) begin
          tp_ack        <= 1'b1;
          tp_rdata      <= '0;
          tp_err        <= 1'b1;
          request_level <= 1'b0;
          hold_count    <= '0;
        end else if (hold_count == HOLD_EDGES) begin
          tp_ack        <= 1'b1;
          tp_rdata      <= answer_rdata;
          tp_err        <= answer_err;
          request_level <= 1'b0;
          hold_count    <= '0;
        end else if (answer_seen || (hold_count != 2'd0)) begin
          hold_count <= hold_count + 2'd1;
        end
      end else if (tp_req) begin
        if (local_access) begin
          tp_ack   <= 1'b1;
          tp_rdata <= local_rdata;
          tp_err   <= local_err;
          if (tp_we && (tp_addr == ADDR_TP_SCRATCH)) begin
            scratch <= tp_wdata;
          end
        end else if (refuse) begin
          tp_ack   <= 1'b1;
          tp_rdata <= '0;
          tp_err   <= 1'b1;
        end else if (forward) begin
          request_level <= 1'b1;
        end
      end
    end
  end

  // Crossing words, held from one transfer to the next
  always_ff @(posedge tp_clk) begin
    if (forward) begin
      transfer_write <= tp_we;
      transfer_addr  <= tp_addr;
      transfer_wdata <= tp_wdata;
    end
  end

  // Core reset flag
  // Set asynchronously by the core reset and cleared only once the
  // synchronizer has shown it, so a reset shorter than tp_clk is still seen.
  always_ff @(posedge tp_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (core_reset_seen) begin
      core_reset_flag <= 1'b0;
    end
  end

  gme_sync u_core_reset_flag_sync (
    .clk   (tp_clk),
    .rst_n (tp_rst_n),
    .d     (core_reset_flag),
    .q     (core_reset_seen)
  );

  gme_sync u_answer_sync (
    .clk   (tp_clk),
    .rst_n (tp_rst_n),
    .d     (answer_level),
    .q     (answer_seen)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  gme_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  gme_sync u_reset_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_flag),
    .q     (reset_flag_seen)
  );

  // Arming and access
  // The core arms once the test-port side has seen its reset (flag cleared)
  // and the request is low. A host request raised before a short reset but
  // forwarded after it is then still high when the flag clears, and is
  // refused. The synchronizers read low for two cycles after the reset
  // whatever their input, so arming waits until they have filled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_fill      <= 2'b00;
      armed          <= 1'b0;
      core_req_valid <= 1'b0;
      answer_level   <= 1'b0;
    end else begin
      sync_fill <= {sync_fill[0], 1'b1};

      if (sync_fill[1] && !request_seen && !reset_flag_seen) begin
        armed <= 1'b1;
      end

      if (core_req_done) begin
        core_req_valid <= 1'b0;
      end else if (armed && request_seen && !answer_level) begin
        core_req_valid <= 1'b1;
      end

      if (core_req_done && request_seen) begin
        answer_level <= 1'b1;
      end else if (!request_seen) begin
        answer_level <= 1'b0;
      end
    end
  end

  // Answer word, held while answer_level is high
  always_ff @(posedge clk) begin
    if (core_req_done) begin
      answer_rdata <= core_req_rdata;
      answer_err   <= core_req_err;
    end
  end

  assign core_req_write = transfer_write;
  assign core_req_addr  = transfer_addr;
  assign core_req_wdata = transfer_wdata;

endmodule
