// Line counter of the coefficient reads, which stays below 512 until the reads reach the last centre row.
module coef_lines (
  input logic clk,
  input logic rst_n
);

  logic [10:0] read_lines_left;
  logic        read_bottom;
  logic [10:0] centre_step_y;

  // read_lines_left, read_bottom and centre_step_y (the frame's tile height) are the design's own nets, made
  // ports by the script; the inputs left open are free.
  ccm_apply_coef dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .read_lines_left(read_lines_left),
    .read_bottom(read_bottom),
    .centre_step_y(centre_step_y)
  );

  // START IN RESET
  initial assume (!rst_n);

  // TILE HEIGHT
  // Proved separately: the register set in force has tiles of at least 8 lines.
`ifndef ANY_TILE
  always @(*) begin
    assume (centre_step_y >= 11'd8);
  end
`endif

  always @(*) begin
    if (rst_n && !read_bottom) begin
      assert (read_lines_left[10:9] == 2'd0);
    end
  end

endmodule
