// One interpolation lane: (addend * 2^16 + (a - b) * scalar), three cycles from issue to result.
module ccm_apply_lane #(
  parameter int TAG_BITS = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               flush,             // drops the operations in flight

  input  logic               issue,
  input  logic [TAG_BITS-1:0] issue_tag,         // destination, returned with the result
  input  logic signed [15:0] operand_a,
  input  logic signed [15:0] operand_b,
  input  logic [15:0]        scalar,
  input  logic signed [15:0] addend,

  output logic               result_valid,
  output logic [TAG_BITS-1:0] result_tag,
  output logic signed [33:0] result
);

  // DIFFERENCE
  logic               diff_valid;
  logic [TAG_BITS-1:0] diff_tag;
  logic signed [16:0] diff;
  logic [15:0]        diff_scalar;
  logic signed [15:0] diff_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else if (advance) begin
      diff_valid <= issue && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      diff_tag <= issue_tag;
      diff <= 17'(operand_a) - 17'(operand_b);
      diff_scalar <= scalar;
      diff_addend <= addend;
    end
  end

  // PARTIAL PRODUCTS
  logic               product_valid;
  logic [TAG_BITS-1:0] product_tag;
  logic signed [25:0] product_low;
  logic signed [25:0] product_high;
  logic signed [15:0] product_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= diff_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product_tag <= diff_tag;
      product_low <= 26'(diff) * signed'({1'b0, diff_scalar[7:0]});
      product_high <= 26'(diff) * signed'({1'b0, diff_scalar[15:8]});
      product_addend <= diff_addend;
    end
  end

  // SUM
  assign result_valid = product_valid;
  assign result_tag = product_tag;
  assign result = 34'(product_low) + (34'(product_high) <<< 8) + (34'(product_addend) <<< 16);

endmodule
