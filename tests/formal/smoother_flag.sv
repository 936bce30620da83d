// The smoother's loaded flag of the tile in work, against the same flag taken in every phase but READ.
module smoother_flag (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         res_valid,
  input  logic [6:0]   res_tile,
  input  logic [191:0] res_coef,
  input  logic [3:0]   res_k,
  input  logic         frame_start,
  input  logic         grid_rd_req,
  input  logic [6:0]   grid_rd_tile
);

  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] CALC = 2'd2;

  logic         res_ready;
  logic         grid_pending;
  logic [191:0] grid_rd_data;
  logic         grid_valid;
  logic [47:0]  grid_luma;
  logic [1:0]   phase;
  logic         loaded_pick;
  logic         tile_loaded;

  // phase, loaded_pick and tile_loaded are the design's own nets, made ports by the script
  ccm_smoother dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .res_valid(res_valid),
    .res_tile(res_tile),
    .res_coef(res_coef),
    .res_k(res_k),
    .res_ready(res_ready),
    .grid_pending(grid_pending),
    .frame_start(frame_start),
    .grid_rd_req(grid_rd_req),
    .grid_rd_tile(grid_rd_tile),
    .grid_rd_data(grid_rd_data),
    .grid_valid(grid_valid),
    .grid_luma(grid_luma),
    .phase(phase),
    .loaded_pick(loaded_pick),
    .tile_loaded(tile_loaded)
  );

  // FLAG TAKEN OUTSIDE READ
  logic other_flag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_flag <= 1'b0;
    end else if (phase != READ) begin
      other_flag <= loaded_pick;
    end
  end

  // START IN RESET
  initial assume (!rst_n);

  // SOLVER RESULT
  // The solver opens a result only while res_valid is low, so a result waiting for res_ready stands still.
  logic       held;
  logic [6:0] held_tile;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= res_valid && !res_ready;
      held_tile <= res_tile;
    end
  end

`ifndef FREE_RESULT
  always @(*) begin
    if (rst_n && held) begin
      assume (res_valid && res_tile == held_tile);
    end
  end
`endif

  // The filter takes the flag only in CALC.
  always @(posedge clk) begin
    if (rst_n && phase == CALC) begin
      assert (other_flag == tile_loaded);
    end
  end

endmodule
