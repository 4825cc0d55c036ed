// Reset synchronizer

module lmu_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_en,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // assert asynchronously, release after two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Hold the reset inactive during scan shift, so that a 0 shifted through
  // these flops cannot clear the chains.
  assign sync_rst_n = stage2 | scan_en;

endmodule
