// A solver result waiting for res_ready keeps res_valid and res_tile.
module solver_result (
  input logic clk,
  input logic rst_n,
  input logic res_ready
);

  logic       res_valid;
  logic [6:0] res_tile;

  // The inputs left open are free.
  ccm_solver dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .res_valid(res_valid),
    .res_tile(res_tile),
    .res_ready(res_ready)
  );

  // START IN RESET
`ifndef ANY_START
  initial assume (!rst_n);
`endif

  logic       held;
  logic [6:0] held_tile;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
`ifdef READY_IGNORED
      held <= res_valid;
`else
      held <= res_valid && !res_ready;
`endif
      held_tile <= res_tile;
    end
  end

  always @(*) begin
    if (rst_n && held) begin
      assert (res_valid && res_tile == held_tile);
    end
  end

endmodule
