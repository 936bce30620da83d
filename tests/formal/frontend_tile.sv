// Tile height of the register set in force, from any traffic after reset.
module frontend_tile_check
  import ccm_pkg::*;
(
  input logic     clk,
  input logic     rst_n,
  input logic     scan_en,
  input ccm_cfg_t cfg
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  // A size write outside 64 to 2047 lines is ignored, so every frame has tiles of at least 8 lines.
`ifdef NINE_LINES
  localparam logic [7:0] LEAST = 8'd9;
`else
  localparam logic [7:0] LEAST = 8'd8;
`endif

  always_comb begin
    if (started) begin
      assert (cfg.tile_h >= LEAST);
    end
  end

endmodule

bind ccm_frontend frontend_tile_check u_tile_check (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .cfg(cfg)
);
