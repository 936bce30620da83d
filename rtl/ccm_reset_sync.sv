// Reset synchronizer: asynchronous assertion, release after two clock edges.
module ccm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test modes the port drives every reset directly, so scan can control it.
  assign sync_reset_n = test_mode ? reset_n : stage2;

endmodule
