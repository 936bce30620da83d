// Raw-capture bus carried across the block in two fabric-clock stages.
module ccm_crossing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [135:0] cross_in,
  output logic [135:0] cross_out
);

  logic [135:0] stage1;                   // placed at the west pins
  logic [135:0] stage2;                   // placed at the east pins

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
    end else begin
      stage1 <= cross_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= '0;
    end else begin
      stage2 <= stage1;
    end
  end

  assign cross_out = stage2;

endmodule
