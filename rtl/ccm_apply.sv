// Per-pixel conversion with the interpolated tile matrices, chroma pull and the output stream.
module ccm_apply
  import ccm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pix_valid,
  input  logic [35:0]  pix_rgb,
  input  logic [10:0]  pix_x,
  input  logic [10:0]  pix_y,
  input  logic [3:0]   pix_col,
  input  logic [2:0]   pix_row,
  input  logic         pix_sof,
  input  logic         pix_eol,
  input  logic         pix_eof,
  input  ccm_cfg_t     cfg,
  output logic         advance,

  output logic         grid_rd_req,
  output logic [6:0]   grid_rd_tile,
  input  logic [191:0] grid_rd_data,
  input  logic         grid_valid,
  input  logic [47:0]  grid_luma,

  output logic [35:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser
);

  // The unit tracks its own tile centres, so these decoded fields go unused.
  logic unused_position;
  assign unused_position = ^{pix_y, pix_col, pix_row, pix_eof};

  // STAGE VALID, START OF FRAME AND END OF LINE
  // Index k holds the pixel that left the decode stage k steps ago.
  logic [11:1] stage_valid;
  logic [11:1] stage_sof;
  logic [11:1] stage_eol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_sof <= '0;
      stage_eol <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[10:1], pix_valid};
      stage_sof <= {stage_sof[10:1], pix_sof};
      stage_eol <= {stage_eol[10:1], pix_eol};
    end
  end

  logic stage_clk;

  ccm_clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // COEFFICIENTS
  logic [191:0] coef;
  logic         coef_grid;

  ccm_apply_coef u_coef (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .step_clk(stage_clk),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_x(pix_x),
    .cfg(cfg),
    .grid_valid(grid_valid),
    .grid_rd_req(grid_rd_req),
    .grid_rd_tile(grid_rd_tile),
    .grid_rd_data(grid_rd_data),
    .coef(coef),
    .coef_grid(coef_grid)
  );

  // STEP 0: CLIP EXCESS
  // Every register field that a later stage needs travels with the pixel, so a frame keeps its set to the end.
  logic [11:0] red;
  logic [11:0] clear;
  logic [11:0] blue;
  logic [11:0] largest;
  logic [12:0] excess_signed;

  assign red = pix_rgb[35:24];
  assign clear = pix_rgb[23:12];
  assign blue = pix_rgb[11:0];
  assign largest = (red >= clear) ? ((red >= blue) ? red : blue) : ((clear >= blue) ? clear : blue);
  assign excess_signed = {1'b0, largest} - {1'b0, cfg.clip_knee};

  logic [35:0] s1_rgb;
  logic [11:0] s1_excess;
  logic [7:0]  s1_clip_slope;
  logic [11:0] s1_dis_thr;
  logic [7:0]  s1_dis_slope;

  always_ff @(posedge stage_clk) begin
    s1_rgb <= pix_rgb;
    s1_excess <= excess_signed[12] ? 12'd0 : excess_signed[11:0];
    s1_clip_slope <= cfg.clip_slope;
    s1_dis_thr <= cfg.dis_thr;
    s1_dis_slope <= cfg.dis_slope;
  end

  // STEP 1: CLIP PULL
  logic [19:0] clip_product;
  logic [35:0] s2_rgb;
  logic [8:0]  s2_clip;
  logic [11:0] s2_dis_thr;
  logic [7:0]  s2_dis_slope;

  assign clip_product = s1_excess * s1_clip_slope;

  always_ff @(posedge stage_clk) begin
    s2_rgb <= s1_rgb;
    s2_clip <= (clip_product[19:12] != 8'd0) ? 9'd256 : {1'b0, clip_product[11:4]};
    s2_dis_thr <= s1_dis_thr;
    s2_dis_slope <= s1_dis_slope;
  end

  // LUMA REFERENCE OF THE FRAME
  // p, q and r of the front half are taken as the start of frame passes step 1, where the coefficient unit
  // takes the grid flag.
  logic [47:0] frame_luma;

  always_ff @(posedge clk) begin
    if (advance && stage_valid[1] && stage_sof[1]) begin
      frame_luma <= grid_luma;
    end
  end

  // STEP 2: REFERENCE LUMA
  // The coefficient unit runs its accumulators in this step. r is added in units of 2^12 before the shift, as
  // the offsets are.
  logic signed [15:0] coef_p;
  logic signed [15:0] coef_q;
  logic signed [15:0] coef_r;
  logic signed [30:0] reference_sum;

  assign coef_p = frame_luma[15:0];
  assign coef_q = frame_luma[31:16];
  assign coef_r = frame_luma[47:32];
  assign reference_sum = 31'(coef_p * signed'({1'b0, s2_rgb[35:24]}))
                       + 31'(coef_q * signed'({1'b0, s2_rgb[11:0]}))
                       + 31'sd2048 + (31'(coef_r) <<< 12);

  logic [35:0] s3_rgb;
  logic [18:0] s3_reference;
  logic [8:0]  s3_clip;
  logic [11:0] s3_dis_thr;
  logic [7:0]  s3_dis_slope;

  always_ff @(posedge stage_clk) begin
    s3_rgb <= s2_rgb;
    s3_reference <= reference_sum[30:12];
    s3_clip <= s2_clip;
    s3_dis_thr <= s2_dis_thr;
    s3_dis_slope <= s2_dis_slope;
  end

  // STEP 3: MATRIX PRODUCTS AND OFFSETS
  // The offset is added in units of 2^12 before the shift, which leaves the floor unchanged.
  logic [2:0][18:0] primary;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      logic signed [15:0] gain_red;
      logic signed [15:0] gain_clear;
      logic signed [15:0] gain_blue;
      logic signed [15:0] offset;
      logic signed [30:0] sum;
      gain_red = coef[16 * (3 * row) +: 16];
      gain_clear = coef[16 * (3 * row + 1) +: 16];
      gain_blue = coef[16 * (3 * row + 2) +: 16];
      offset = coef[16 * (9 + row) +: 16];
      sum = 31'(gain_red * signed'({1'b0, s3_rgb[35:24]}))
          + 31'(gain_clear * signed'({1'b0, s3_rgb[23:12]}))
          + 31'(gain_blue * signed'({1'b0, s3_rgb[11:0]}))
          + 31'sd2048 + (31'(offset) <<< 12);
      primary[row] = sum[30:12];
    end
  end

  logic [2:0][18:0] s4_primary;
  logic [18:0]      s4_reference;
  logic [8:0]       s4_clip;
  logic [11:0]      s4_dis_thr;
  logic [7:0]       s4_dis_slope;
  logic             s4_grid;

  always_ff @(posedge stage_clk) begin
    s4_primary <= primary;
    s4_reference <= s3_reference;
    s4_clip <= s3_clip;
    s4_dis_thr <= s3_dis_thr;
    s4_dis_slope <= s3_dis_slope;
    s4_grid <= coef_grid;
  end

  // STEP 4: LUMA
  logic signed [27:0] luma_sum;

  assign luma_sum = 28'sd77 * 28'(signed'(s4_primary[0]))
                  + 28'sd150 * 28'(signed'(s4_primary[1]))
                  + 28'sd29 * 28'(signed'(s4_primary[2]))
                  + 28'sd128;

  logic [18:0]      s5_luma;
  logic [2:0][18:0] s5_primary;
  logic [18:0]      s5_reference;
  logic [8:0]       s5_clip;
  logic [11:0]      s5_dis_thr;
  logic [7:0]       s5_dis_slope;
  logic             s5_grid;

  always_ff @(posedge stage_clk) begin
    s5_luma <= luma_sum[26:8];
    s5_primary <= s4_primary;
    s5_reference <= s4_reference;
    s5_clip <= s4_clip;
    s5_dis_thr <= s4_dis_thr;
    s5_dis_slope <= s4_dis_slope;
    s5_grid <= s4_grid;
  end

  // STEP 5: CHROMA
  logic [2:0][19:0] chroma;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      chroma[row] = 20'(signed'(s5_primary[row])) - 20'(signed'(s5_luma));
    end
  end

  logic [18:0]      s6_luma;
  logic [18:0]      s6_reference;
  logic [2:0][19:0] s6_chroma;
  logic [8:0]       s6_clip;
  logic [11:0]      s6_dis_thr;
  logic [7:0]       s6_dis_slope;
  logic             s6_grid;

  always_ff @(posedge stage_clk) begin
    s6_luma <= s5_luma;
    s6_reference <= s5_reference;
    s6_chroma <= chroma;
    s6_clip <= s5_clip;
    s6_dis_thr <= s5_dis_thr;
    s6_dis_slope <= s5_dis_slope;
    s6_grid <= s5_grid;
  end

  // STEP 6: DISAGREEMENT ABOVE THE THRESHOLD
  // |Y - Y_ref| - DIS_THR is the larger of the two differences below, and at most one of them is positive.
  logic signed [20:0] above;
  logic signed [20:0] below;
  logic [20:0]        disagreement;
  logic [12:0]        disagreement_limited;

  assign above = 21'(signed'(s6_luma)) - 21'(signed'(s6_reference)) - 21'({1'b0, s6_dis_thr});
  assign below = 21'(signed'(s6_reference)) - 21'(signed'(s6_luma)) - 21'({1'b0, s6_dis_thr});
  assign disagreement = (above > 21'sd0) ? above : ((below > 21'sd0) ? below : 21'd0);
  assign disagreement_limited = (disagreement > 21'd4096) ? 13'd4096 : disagreement[12:0];

  logic [12:0]      s7_disagreement;
  logic [18:0]      s7_luma;
  logic [2:0][19:0] s7_chroma;
  logic [8:0]       s7_clip;
  logic [7:0]       s7_dis_slope;
  logic             s7_grid;

  always_ff @(posedge stage_clk) begin
    s7_disagreement <= disagreement_limited;
    s7_luma <= s6_luma;
    s7_chroma <= s6_chroma;
    s7_clip <= s6_clip;
    s7_dis_slope <= s6_dis_slope;
    s7_grid <= s6_grid;
  end

  // STEP 7: BLEND FACTOR
  logic [20:0] disagreement_product;
  logic [8:0]  disagreement_pull;
  logic [8:0]  alpha;
  logic [8:0]  keep;

  assign disagreement_product = s7_disagreement * s7_dis_slope;
  assign disagreement_pull = !s7_grid ? 9'd0
                           : (disagreement_product[20:12] != 9'd0) ? 9'd256
                           : {1'b0, disagreement_product[11:4]};
  assign alpha = (disagreement_pull > s7_clip) ? disagreement_pull : s7_clip;
  assign keep = 9'd256 - alpha;

  logic [8:0]       s8_keep;
  logic [18:0]      s8_luma;
  logic [2:0][19:0] s8_chroma;

  always_ff @(posedge stage_clk) begin
    s8_keep <= keep;
    s8_luma <= s7_luma;
    s8_chroma <= s7_chroma;
  end

  // STEP 8: CHROMA PULL
  // Only the bits above the shift by 8 of the pulled chroma are kept.
  logic [2:0][28:0] pulled;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      pulled[row] = 29'(signed'(s8_chroma[row]) * signed'({1'b0, s8_keep}));
    end
  end

  logic [2:0][20:0] s9_pulled;
  logic [18:0]      s9_luma;

  always_ff @(posedge stage_clk) begin
    for (int row = 0; row < 3; row++) begin
      s9_pulled[row] <= pulled[row][28:8];
    end
    s9_luma <= s8_luma;
  end

  // STEP 9: CLAMP
  logic [35:0] clamped;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      logic signed [21:0] value;
      value = 22'(signed'(s9_luma)) + 22'(signed'(s9_pulled[row]));
      if (value < 22'sd0) begin
        clamped[24 - 12 * row +: 12] = 12'd0;
      end else if (value > 22'sd4095) begin
        clamped[24 - 12 * row +: 12] = 12'd4095;
      end else begin
        clamped[24 - 12 * row +: 12] = value[11:0];
      end
    end
  end

  // STEP 10: OUTPUT DELAY
  // The result waits here, where it is narrowest, to keep the latency of 14 cycles.
  logic [35:0] s10_out;
  logic [35:0] s11_out;

  always_ff @(posedge stage_clk) begin
    s10_out <= clamped;
    s11_out <= s10_out;
  end

  // STEP 11: OUTPUT SKID BUFFER
  ccm_apply_skid u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(stage_valid[11]),
    .in_data({stage_sof[11], stage_eol[11], s11_out}),
    .advance(advance),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

endmodule
