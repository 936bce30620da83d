// One 256x64 single-port SRAM macro with its read data held in a clock-gated bank.
module ccm_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data           // valid two cycles after the request, held until the next read
);

  logic [63:0] macro_dout;
  logic        read_pending;
  logic        capture_clk;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(enable & ~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // CAPTURE AT THE PIN EDGE
  // The macro's access takes most of the period, so its output goes straight into these flops. The bank is
  // clock-gated because a read enable on every flop would span the whole pin edge.
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  ccm_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_dout;
  end

endmodule
