// Unsigned 12x12 product in two register stages.
module ccm_stats_product (
  input  logic        clk,
  input  logic [11:0] multiplicand,
  input  logic [11:0] multiplier,
  output logic [23:0] product               // two cycles after the operands
);

  logic [15:0] partial_0;
  logic [15:0] partial_1;
  logic [15:0] partial_2;

  // PARTIAL PRODUCTS
  // One partial product for each four bits of the multiplier.
  always_ff @(posedge clk) begin
    partial_0 <= {4'd0, multiplicand} * {12'd0, multiplier[3:0]};
    partial_1 <= {4'd0, multiplicand} * {12'd0, multiplier[7:4]};
    partial_2 <= {4'd0, multiplicand} * {12'd0, multiplier[11:8]};
  end

  // FINAL SUM
  always_ff @(posedge clk) begin
    product <= {8'd0, partial_0} + {4'd0, partial_1, 4'd0} + {partial_2, 8'd0};
  end

endmodule
