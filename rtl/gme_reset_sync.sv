// ============================================================================
// gme_reset_sync.sv   Reset synchronizer with scan bypass
// ============================================================================

module gme_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q <= 1'b0;
      sync_q  <= 1'b0;
    end else begin
      stage_q <= 1'b1;
      sync_q  <= stage_q;
    end
  end

  // Scan controls the reset directly from the pin
  assign rst_out_n = scan_mode ? rst_in_n : sync_q;

endmodule
