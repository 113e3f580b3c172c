// =============================================================================
// numbat_reset_sync.sv : Reset synchronizer, released on the clock edge
// =============================================================================

module numbat_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n,
  output logic rst_edge_n
);

  logic reset_gated_n;
  logic stage1;
  logic stage2;
  logic stage3;

  // Test mode holds every asynchronous reset inactive
  assign reset_gated_n = rst_n | scan_mode;

  always_ff @(posedge clk or negedge reset_gated_n) begin
    if (!reset_gated_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_sync_n = stage2 | scan_mode;

  // Copy that asserts one edge after the synchronized reset, for registers
  // whose outputs reach SRAM controls and must change only after an edge
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  assign rst_edge_n = stage3 | scan_mode;

endmodule
