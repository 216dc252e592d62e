// ============================================================================
// reset_sync.sv  Reset synchronizer with test-mode bypass
// ============================================================================

// rst_n asserts the output at once and releases it on the second clk edge.
// request_n asserts and releases it on the second clk edge, so the registers
// that it clears change only at clock edges of their own domain.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic request_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= request_n;
      stage2 <= stage1;
    end
  end

  // The scan reset must reach every flop directly in test mode, so the
  // synchronizer is bypassed there.
  assign sync_rst_n = test_mode ? rst_n & request_n : stage2;

endmodule
