// ============================================================================
// gme_output.sv   South stream: parameter, label and status packets
// ============================================================================

module gme_output
  import gme_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             bist_mode,

  input  logic                             send,
  input  logic [15:0]                      send_frame,
  input  logic                             send_buffer,
  input  logic [3:0]                       send_passes,
  input  logic [MODELS_BITS-1:0]           models,
  input  logic [LAYERS-1:0]                live,
  input  logic [LAYERS*THRESHOLD_BITS-1:0] thresholds,
  input  logic [LAYERS*N_BITS-1:0]         inliers,
  input  logic [31:0]                      err_frame,

  output logic                             lrd_en,
  output logic                             lrd_buffer,
  output logic [7:0]                       lrd_addr,
  input  logic [63:0]                      lrd_data,

  input  logic                             rep_valid,
  input  logic [63:0]                      rep_data,
  output logic                             rep_ready,

  output logic                             s_valid,
  output logic [63:0]                      s_data,
  output logic [1:0]                       s_kind,
  output logic                             s_last,
  input  logic                             s_ready,

  output logic                             param_busy,
  output logic [1:0]                       label_busy,
  output logic                             frame_sent
);

  localparam logic [3:0] PARAM_LAST_BEAT = 4'd8;
  localparam logic [7:0] LABEL_LAST_BEAT = 8'd255;
  localparam logic [7:0] LABEL_LAST_READ = 8'd254;

  // A status beat carries status 0 or 1, so bits 62:57 are not stored
  localparam int         REPLY_BITS      = 57;

  // --------------------------------------------------------------------------
  // Queued packets
  // --------------------------------------------------------------------------

  // At most one parameter packet waits, because the next frame's seed waits
  // for it. Label packets of both buffers may wait, and the one whose buffer
  // is not the waiting parameter packet's belongs to the older frame.
  logic        param_todo;
  logic        param_buffer;
  logic [15:0] param_frame;
  logic [3:0]  param_passes;
  logic [1:0]  label_todo;
  logic [1:0]  read_todo;
  logic [31:0] label_frame;

  logic        older_buffer;

  assign older_buffer = param_todo ? !param_buffer : label_todo[1] && !label_todo[0];

  // --------------------------------------------------------------------------
  // Reply queue
  // --------------------------------------------------------------------------

  logic [3:0][REPLY_BITS-1:0] reply_entry;
  logic [1:0]                 reply_write;
  logic [1:0]                 reply_read;
  logic [2:0]                 reply_count;
  logic                       reply_pop;
  logic [2:0]                 reply_count_next;

  assign reply_count_next = reply_count + {2'd0, rep_valid} - {2'd0, reply_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_write <= '0;
      reply_read  <= '0;
      reply_count <= '0;
      rep_ready   <= 1'b0;
    end else begin
      if (rep_valid) begin
        reply_write <= reply_write + 2'd1;
      end
      if (reply_pop) begin
        reply_read <= reply_read + 2'd1;
      end
      reply_count <= reply_count_next;
      rep_ready   <= (reply_count_next != 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (rep_valid && (reply_write == 2'(entry))) begin
        reply_entry[entry] <= rep_data[REPLY_BITS-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Label reads
  // --------------------------------------------------------------------------

  // Reads run ahead of the packet into a four-beat queue. A read returns two
  // cycles later, so the two reads in flight are counted against the space.
  // The queue then never overflows and still passes one beat a cycle.
  logic [3:0][63:0] label_entry;
  logic [1:0]       label_write;
  logic [1:0]       label_read;
  logic [2:0]       label_count;
  logic             label_pop;
  logic [1:0]       read_in_flight;
  logic [7:0]       read_addr;
  logic [2:0]       label_space_used;

  assign label_space_used = label_count + {2'd0, read_in_flight[0]} + {2'd0, read_in_flight[1]};

  assign lrd_buffer = (read_todo == 2'b11) ? older_buffer : read_todo[1];
  assign lrd_addr   = read_addr;
  assign lrd_en     = !bist_mode && (read_todo != 2'b00) && (label_space_used < 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_in_flight <= '0;
      read_addr      <= '0;
      label_write    <= '0;
      label_read     <= '0;
      label_count    <= '0;
    end else begin
      read_in_flight <= {read_in_flight[0], lrd_en};
      if (lrd_en) begin
        read_addr <= (read_addr == LABEL_LAST_READ) ? 8'd0 : read_addr + 8'd1;
      end
      if (read_in_flight[1]) begin
        label_write <= label_write + 2'd1;
      end
      if (label_pop) begin
        label_read <= label_read + 2'd1;
      end
      label_count <= label_count + {2'd0, read_in_flight[1]} - {2'd0, label_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (read_in_flight[1] && (label_write == 2'(entry))) begin
        label_entry[entry] <= lrd_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Parameter beats
  // --------------------------------------------------------------------------

  // Beat 0 is the header, with ERR_FRAME as read in the cycle in which the
  // header loads. Beats 2k+1 and 2k+2 carry layer k.
  logic [3:0]  param_index;
  logic [1:0]  layer;
  logic [63:0] param_beat;

  assign layer = param_index[2:1] - {1'b0, !param_index[0]};

  always_comb begin
    param_beat = '0;
    if (param_index == 4'd0) begin
      param_beat[15:0]  = param_frame;
      param_beat[19:16] = live;
      param_beat[23:20] = param_passes;
      param_beat[55:24] = err_frame;
    end else if (live[layer]) begin
      if (param_index[0]) begin
        param_beat[47:0]  = models[layer*MODEL_BITS +: 48];
        param_beat[59:48] = thresholds[layer*THRESHOLD_BITS +: THRESHOLD_BITS];
      end else begin
        param_beat[47:0]  = models[layer*MODEL_BITS + 48 +: 48];
        param_beat[61:48] = inliers[layer*N_BITS +: N_BITS];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat selection
  // --------------------------------------------------------------------------

  logic        packet_active;
  logic        packet_labels;
  logic        packet_buffer;
  logic [7:0]  beat;

  logic        advance;
  logic        accepted;
  logic        next_valid;
  logic [63:0] next_data;
  logic [1:0]  next_kind;
  logic        next_last;
  logic        start_param;
  logic        start_labels;

  assign advance  = !bist_mode && (!s_valid || s_ready);
  assign accepted = s_valid && s_ready;

  assign param_index = packet_active ? beat[3:0] : 4'd0;

  // A waiting reply goes first at a packet boundary, then packets in frame order
  always_comb begin
    next_valid   = 1'b0;
    next_data    = '0;
    next_kind    = S_KIND_STATUS;
    next_last    = 1'b0;
    start_param  = 1'b0;
    start_labels = 1'b0;
    reply_pop    = 1'b0;
    label_pop    = 1'b0;

    if (packet_active && !packet_labels) begin
      next_valid = 1'b1;
      next_data  = param_beat;
      next_kind  = S_KIND_PARAMS;
      next_last  = (beat[3:0] == PARAM_LAST_BEAT);
    end else if (packet_active) begin
      next_valid = (label_count != 3'd0);
      next_data  = label_entry[label_read];
      next_kind  = S_KIND_LABELS;
      next_last  = (beat == LABEL_LAST_BEAT);
      label_pop  = advance && next_valid;
    end else if (reply_count != 3'd0) begin
      next_valid = 1'b1;
      next_data  = {{(64-REPLY_BITS){1'b0}}, reply_entry[reply_read]};
      next_kind  = S_KIND_STATUS;
      next_last  = 1'b1;
      reply_pop  = advance;
    end else if (param_todo && !label_todo[older_buffer]) begin
      next_valid  = 1'b1;
      next_data   = param_beat;
      next_kind   = S_KIND_PARAMS;
      start_param = advance;
    end else if (label_todo != 2'b00) begin
      next_valid   = 1'b1;
      next_data    = {48'd0, label_frame[older_buffer*16 +: 16]};
      next_kind    = S_KIND_LABELS;
      start_labels = advance;
    end
  end

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_todo    <= 1'b0;
      param_buffer  <= 1'b0;
      param_frame   <= '0;
      param_passes  <= '0;
      label_todo    <= '0;
      read_todo     <= '0;
      label_frame   <= '0;
      param_busy    <= 1'b0;
      label_busy    <= '0;
      packet_active <= 1'b0;
      packet_labels <= 1'b0;
      packet_buffer <= 1'b0;
      beat          <= '0;
      frame_sent    <= 1'b0;
    end else begin
      // Queue at send
      if (send) begin
        param_todo                        <= 1'b1;
        param_buffer                      <= send_buffer;
        param_frame                       <= send_frame;
        param_passes                      <= send_passes;
        for (int b = 0; b < 2; b++) begin
          if (send_buffer == b[0]) begin
            label_frame[b*16 +: 16] <= send_frame;
          end
        end
      end

      if (start_param) begin
        param_todo    <= 1'b0;
        packet_active <= 1'b1;
        packet_labels <= 1'b0;
        beat          <= 8'd1;
      end else if (start_labels) begin
        packet_active <= 1'b1;
        packet_labels <= 1'b1;
        packet_buffer <= older_buffer;
        beat          <= 8'd1;
      end else if (advance && next_valid && packet_active) begin
        packet_active <= !next_last;
        beat          <= beat + 8'd1;
      end

      for (int b = 0; b < 2; b++) begin
        if (send && (send_buffer == b[0])) begin
          label_todo[b] <= 1'b1;
          read_todo[b]  <= 1'b1;
        end else begin
          if (start_labels && (older_buffer == b[0])) begin
            label_todo[b] <= 1'b0;
          end
          if (lrd_en && (lrd_buffer == b[0]) && (read_addr == LABEL_LAST_READ)) begin
            read_todo[b] <= 1'b0;
          end
        end
      end

      // Busy until the last beat is accepted
      if (send) begin
        param_busy <= 1'b1;
      end else if (accepted && s_last && (s_kind == S_KIND_PARAMS)) begin
        param_busy <= 1'b0;
      end

      for (int b = 0; b < 2; b++) begin
        if (send && (send_buffer == b[0])) begin
          label_busy[b] <= 1'b1;
        end else if (accepted && s_last && (s_kind == S_KIND_LABELS) && (packet_buffer == b[0])) begin
          label_busy[b] <= 1'b0;
        end
      end

      frame_sent <= accepted && s_last && (s_kind == S_KIND_PARAMS);
    end
  end

  // --------------------------------------------------------------------------
  // South stream registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_kind  <= S_KIND_PARAMS;
      s_last  <= 1'b0;
    end else if (advance) begin
      s_valid <= next_valid;
      s_kind  <= next_kind;
      s_last  <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s_data <= next_data;
    end
  end

  // The input unit offers a reply only when there is space
  no_reply_overrun : assert property (
    @(posedge clk) disable iff (!rst_n)
      !rep_valid || rep_ready
  );

  // The frame control never queues a third frame
  no_queue_overrun : assert property (
    @(posedge clk) disable iff (!rst_n)
      !send || (!param_todo && !label_todo[send_buffer])
  );

endmodule
