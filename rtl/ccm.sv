// Adaptive colour-correction engine with its raw-capture crossing bus.
module ccm
  import ccm_pkg::*;
#(
  parameter int TERMS = 3
) (
  input  logic         clk_pix,
  input  logic         rst_pix_n,
  input  logic [35:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,
  output logic [35:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic [135:0] cross_in,
  output logic [135:0] cross_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS
  logic pix_rst_n;
  logic fab_rst_n;

  ccm_reset_sync u_reset_pix (
    .clk(clk_pix),
    .reset_n(rst_pix_n),
    .test_mode(test_mode),
    .sync_reset_n(pix_rst_n)
  );

  ccm_reset_sync u_reset_fab (
    .clk(clk_fab),
    .reset_n(rst_fab_n),
    .test_mode(test_mode),
    .sync_reset_n(fab_rst_n)
  );

  // FRONT END
  logic        advance;
  logic        pix_valid;
  logic [35:0] pix_rgb;
  logic [10:0] pix_x;
  logic [10:0] pix_y;
  logic [3:0]  pix_col;
  logic [2:0]  pix_row;
  logic        pix_sof;
  logic        pix_eol;
  logic        pix_eof;
  logic        frame_start;
  ccm_cfg_t    cfg;

  // Configuration packets end with tlast, but every beat stands alone, so tlast is not read.
  ccm_frontend u_frontend (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .advance(advance),
    .pix_valid(pix_valid),
    .pix_rgb(pix_rgb),
    .pix_x(pix_x),
    .pix_y(pix_y),
    .pix_col(pix_col),
    .pix_row(pix_row),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .frame_start(frame_start),
    .cfg(cfg)
  );

  // STATISTICS
  logic         refit_req;
  logic         refit_bank;
  logic         refit_busy;
  logic         refit_read_bank;
  logic         stat_rd_req;
  logic [7:0]   stat_rd_addr;
  logic         stat_rd_grant;
  logic [383:0] stat_rd_data;
  logic         stat_rd_valid;

  ccm_stats #(
    .TERMS(TERMS)
  ) u_stats (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .scan_en(scan_en),
    .pix_valid(pix_valid),
    .pix_rgb(pix_rgb),
    .pix_x(pix_x),
    .pix_y(pix_y),
    .pix_col(pix_col),
    .pix_row(pix_row),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .cfg(cfg),
    .refit_req(refit_req),
    .refit_bank(refit_bank),
    .refit_busy(refit_busy),
    .refit_read_bank(refit_read_bank),
    .stat_rd_req(stat_rd_req),
    .stat_rd_addr(stat_rd_addr),
    .stat_rd_grant(stat_rd_grant),
    .stat_rd_data(stat_rd_data),
    .stat_rd_valid(stat_rd_valid)
  );

  // SOLVER
  logic         res_valid;
  logic [6:0]   res_tile;
  logic [191:0] res_coef;
  logic [3:0]   res_k;
  logic         res_ready;
  logic         grid_pending;

  ccm_solver #(
    .TERMS(TERMS)
  ) u_solver (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .refit_req(refit_req),
    .refit_bank(refit_bank),
    .refit_busy(refit_busy),
    .refit_read_bank(refit_read_bank),
    .stat_rd_req(stat_rd_req),
    .stat_rd_addr(stat_rd_addr),
    .stat_rd_grant(stat_rd_grant),
    .stat_rd_data(stat_rd_data),
    .stat_rd_valid(stat_rd_valid),
    .grid_pending(grid_pending),
    .res_valid(res_valid),
    .res_tile(res_tile),
    .res_coef(res_coef),
    .res_k(res_k),
    .res_ready(res_ready)
  );

  // SMOOTHER
  logic         grid_rd_req;
  logic [6:0]   grid_rd_tile;
  logic [191:0] grid_rd_data;
  logic         grid_valid;
  logic [47:0]  grid_luma;

  ccm_smoother u_smoother (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .scan_en(scan_en),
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
    .grid_luma(grid_luma)
  );

  // APPLY
  ccm_apply u_apply (
    .clk(clk_pix),
    .rst_n(pix_rst_n),
    .scan_en(scan_en),
    .pix_valid(pix_valid),
    .pix_rgb(pix_rgb),
    .pix_x(pix_x),
    .pix_y(pix_y),
    .pix_col(pix_col),
    .pix_row(pix_row),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .cfg(cfg),
    .advance(advance),
    .grid_rd_req(grid_rd_req),
    .grid_rd_tile(grid_rd_tile),
    .grid_rd_data(grid_rd_data),
    .grid_valid(grid_valid),
    .grid_luma(grid_luma),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

  // CROSSING
  ccm_crossing u_crossing (
    .clk(clk_fab),
    .rst_n(fab_rst_n),
    .cross_in(cross_in),
    .cross_out(cross_out)
  );

  // SCAN
  // The chains are stitched in the layout, which drives scan_out and reads scan_in.
  assign scan_out = 9'd0;

endmodule
