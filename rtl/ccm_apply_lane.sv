// One interpolation lane that forms (a - b) * scale, plus b * 2^16 for a base, one step later.
module ccm_apply_lane #(
  parameter int SCALE_BITS = 16,
  parameter bit WITH_BASE = 1'b1
) (
  input  logic                  step_clk,        // clock of the steps, gated by the pipeline enable
  input  logic signed [15:0]    operand_a,
  input  logic signed [15:0]    operand_b,
  input  logic                  base_enable,     // adds operand_b * 2^16 to the product
  input  logic [SCALE_BITS-1:0] scale,
  output logic signed [33:0]    result
);

  // DIFFERENCE
  logic signed [16:0]    difference;
  logic signed [15:0]    base;
  logic [SCALE_BITS-1:0] scale_held;

  always_ff @(posedge step_clk) begin
    difference <= 17'(operand_a) - 17'(operand_b);
    scale_held <= scale;
  end

  if (WITH_BASE) begin : g_base
    always_ff @(posedge step_clk) begin
      base <= base_enable ? operand_b : 16'sd0;
    end
  end else begin : g_no_base
    logic unused_base;
    assign unused_base = base_enable;
    assign base = 16'sd0;
  end

  // PRODUCT
  assign result = 34'(difference) * signed'({1'b0, scale_held}) + (34'(base) <<< 16);

endmodule
