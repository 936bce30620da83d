// Shared types and constants of the colour-correction engine.
package ccm_pkg;

  localparam int PIXEL_BITS = 12;
  localparam int TILE_COLUMNS = 12;
  localparam int TILE_ROWS = 8;
  localparam int TILES = 96;
  localparam int LUMA_TILE = 96;          // tile index of the luma reference
  localparam int COEFFICIENTS = 12;
  localparam int LATENCY = 14;

  // REGISTER SET AND GEOMETRY
  typedef struct packed {
    logic [10:0] width;
    logic [10:0] height;
    logic [12:0] sat_r;
    logic [12:0] sat_c;
    logic [12:0] sat_b;
    logic [15:0] min_count;
    logic [23:0] det_min;
    logic signed [15:0] a_ref;            // Q2.14
    logic signed [15:0] b_ref;            // Q2.14
    logic signed [15:0] c_ref;            // counts
    logic signed [8:0][15:0] matrix;      // Q4.12, index 3 * row + column
    logic [3:0] smooth_k;
    logic [11:0] clip_knee;
    logic [7:0] clip_slope;               // Q4.4
    logic [11:0] dis_thr;
    logic [7:0] dis_slope;                // Q4.4
    logic [10:0] refit_line;
    logic [7:0] tile_w;
    logic [7:0] tile_h;
    logic [8:0] last_w;
    logic [8:0] last_h;
    logic [16:0] rx;
    logic [16:0] rx_last;
    logic [16:0] ry;
    logic [16:0] ry_last;
  } ccm_cfg_t;

  // RESET VALUES
  function automatic ccm_cfg_t cfg_reset();
    ccm_cfg_t cfg;
    cfg.width = 11'd1920;
    cfg.height = 11'd1200;
    cfg.sat_r = 13'd4032;
    cfg.sat_c = 13'd4032;
    cfg.sat_b = 13'd4032;
    cfg.min_count = 16'd64;
    cfg.det_min = 24'd16;
    cfg.a_ref = 16'sd16384;
    cfg.b_ref = 16'sd16384;
    cfg.c_ref = 16'sd0;
    for (int index = 0; index < 9; index++) begin
      cfg.matrix[index] = (index % 4 == 0) ? 16'sd4096 : 16'sd0;
    end
    cfg.smooth_k = 4'd3;
    cfg.clip_knee = 12'd3584;
    cfg.clip_slope = 8'd16;
    cfg.dis_thr = 12'd64;
    cfg.dis_slope = 8'd16;
    cfg.refit_line = 11'd0;
    cfg.tile_w = 8'd160;
    cfg.tile_h = 8'd150;
    cfg.last_w = 9'd160;
    cfg.last_h = 9'd150;
    cfg.rx = 17'd409;
    cfg.rx_last = 17'd409;
    cfg.ry = 17'd436;
    cfg.ry_last = 17'd436;
    return cfg;
  endfunction

endpackage
