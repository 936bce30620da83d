// Captures of the STATE memory that holds coefficients 10 and 11, by the design and by a bank that captures on
// every edge but the one after a read. The macro's read data changes only at the edge of a read, which is the
// edge before read_pending is high. Once both have captured after the last read, they hold the same word.
module state_capture (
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

  localparam logic [1:0] CALC = 2'd2;

  logic         res_ready;
  logic         grid_pending;
  logic [191:0] grid_rd_data;
  logic         grid_valid;
  logic [47:0]  grid_luma;
  logic [1:0]   phase;
  logic [3:0]   count;
  logic         pending;

  // phase, count and read_pending of u_state_ram[5] are the design's own nets, made ports by the script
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
    .count(count),
    .state5_pending(pending)
  );

  // CAPTURES SINCE THE LAST READ
  // The design captures on the edge with read_pending high, the other bank on each edge with it low.
  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] DESIGN = 2'd1;
  localparam logic [1:0] BOTH = 2'd2;

  logic [1:0] captured = NONE;

  always @(posedge clk) begin
    if (pending) begin
      captured <= DESIGN;
    end else if (captured != NONE) begin
      captured <= BOTH;
    end
  end

  // START IN RESET
  initial assume (!rst_n);

  // The filter takes this memory's word only in CALC, at coefficients 10 and 11.
`ifdef ANY_COEFFICIENT
  wire used = phase == CALC;
`else
  wire used = phase == CALC && (count == 4'd10 || count == 4'd11);
`endif

  always @(posedge clk) begin
    if (rst_n && used) begin
      assert (captured == BOTH);
    end
  end

endmodule
