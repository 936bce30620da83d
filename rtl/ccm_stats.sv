// Per-tile statistics: masked moments, segment accumulators and the STAT bank write-back.
module ccm_stats
  import ccm_pkg::*;
#(
  parameter int TERMS = 3
) (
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

  output logic         refit_req,
  output logic         refit_bank,
  input  logic         refit_busy,
  input  logic         refit_read_bank,

  input  logic         stat_rd_req,
  input  logic [7:0]   stat_rd_addr,
  output logic         stat_rd_grant,
  output logic [383:0] stat_rd_data,
  output logic         stat_rd_valid
);

  // Channels in word order: R, B, C and, at four terms, m = min(R, B).
  localparam int CHANNELS = (TERMS == 4) ? 4 : 3;
  localparam int MOMENTS = (TERMS == 4) ? 9 : 5;
  localparam int SUM_BASE = 16;
  localparam int SUM_WIDTH = 28;
  localparam int MOMENT_BASE = SUM_BASE + CHANNELS * SUM_WIDTH;
  localparam int MOMENT_WIDTH = (TERMS == 4) ? 28 : 40;
  localparam int MOMENT_SHIFT = (TERMS == 4) ? 12 : 0;
  localparam int WORD_BITS = MOMENT_BASE + MOMENTS * MOMENT_WIDTH;

  // Channel pairs of the second moments: rr, rb, bb, rc, bc, rm, bm, mm, mc
  localparam int MOMENT_LEFT [9] = '{0, 0, 1, 0, 1, 0, 1, 3, 3};
  localparam int MOMENT_RIGHT [9] = '{0, 1, 1, 2, 2, 3, 3, 3, 2};

  typedef struct packed {
    logic       valid;
    logic       pass;
    logic       start;                    // first pixel of a frame
    logic       last;                     // last pixel of a segment
    logic       keep;                     // the frame's statistics are written
    logic       first_line;               // first line of a tile row
    logic       bank;
    logic [6:0] tile;
  } tag_t;

  // MASK
  logic [11:0] red;
  logic [11:0] clear;
  logic [11:0] blue;
  logic        pass;
  logic [CHANNELS-1:0][11:0] pixel_channel;

  assign red = pix_rgb[35:24];
  assign clear = pix_rgb[23:12];
  assign blue = pix_rgb[11:0];
  assign pass = ({1'b0, red} < cfg.sat_r) & ({1'b0, clear} < cfg.sat_c) & ({1'b0, blue} < cfg.sat_b);

  assign pixel_channel[0] = pass ? red : 12'd0;
  assign pixel_channel[1] = pass ? blue : 12'd0;
  assign pixel_channel[2] = pass ? clear : 12'd0;

  if (TERMS == 4) begin : g_minimum
    logic [11:0] minimum;

    assign minimum = (red < blue) ? red : blue;
    assign pixel_channel[3] = pass ? minimum : 12'd0;
  end

  // SEGMENTS AND TILES
  logic [7:0] column_position;            // pixels of the segment before this one
  logic [7:0] position;
  logic       segment_last;
  logic [2:0] line_row;                   // tile row of the last finished line
  logic       first_line;
  logic [6:0] tile;

  assign position = pix_sof ? 8'd0 : column_position;
  assign segment_last = pix_eol | ((pix_col != 4'd11) & (position == cfg.tile_w - 8'd1));
  assign first_line = (pix_y == 11'd0) | (pix_row != line_row);
  assign tile = {1'b0, pix_row, 3'b000} + {2'b00, pix_row, 2'b00} + {3'b000, pix_col};

  // FRAME AND BANK CONTROL
  logic frame_keep;
  logic frame_bank;
  logic next_bank;                        // bank that the next frame writes
  logic start_keep;
  logic pixel_keep;
  logic pixel_bank;
  logic line_request;

  // A frame that would write the bank of a running refit is dropped as a whole.
  assign start_keep = ~(refit_busy & (refit_read_bank == next_bank));
  assign pixel_keep = pix_sof ? start_keep : frame_keep;
  assign pixel_bank = pix_sof ? next_bank : frame_bank;
  assign line_request = pix_valid & pixel_keep & (pix_x == 11'd0) & (cfg.refit_line != 11'd0)
                        & (pix_y == cfg.refit_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_keep <= 1'b0;
      frame_bank <= 1'b0;
      next_bank <= 1'b0;
      column_position <= 8'd0;
      line_row <= 3'd0;
    end else if (pix_valid) begin
      frame_keep <= pixel_keep & ~pix_eof;
      frame_bank <= pixel_bank;
      column_position <= segment_last ? 8'd0 : position + 8'd1;
      if (pix_eof && pixel_keep) begin
        next_bank <= ~pixel_bank;
      end
      if (pix_eol) begin
        line_row <= pix_row;
      end
    end
  end

  // PIXEL STAGE
  tag_t pixel_tag;
  tag_t tag_1;
  tag_t tag_2;
  tag_t tag_3;
  logic [CHANNELS-1:0][11:0] channel_1;
  logic [CHANNELS-1:0][11:0] channel_2;
  logic [CHANNELS-1:0][11:0] channel_3;

  assign pixel_tag.valid = pix_valid;
  assign pixel_tag.pass = pass;
  assign pixel_tag.start = pix_sof;
  assign pixel_tag.last = segment_last;
  assign pixel_tag.keep = pixel_keep;
  assign pixel_tag.first_line = first_line;
  assign pixel_tag.bank = pixel_bank;
  assign pixel_tag.tile = tile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_1 <= '0;
      tag_2 <= '0;
      tag_3 <= '0;
    end else begin
      tag_1 <= pixel_tag;
      tag_2 <= tag_1;
      tag_3 <= tag_2;
    end
  end

  always_ff @(posedge clk) begin
    channel_1 <= pixel_channel;
    channel_2 <= channel_1;
    channel_3 <= channel_2;
  end

  // PRODUCTS
  logic [MOMENTS-1:0][23:0] product_3;

  for (genvar q = 0; q < MOMENTS; q++) begin : g_product
    ccm_stats_product u_product (
      .clk(clk),
      .multiplicand(channel_1[MOMENT_LEFT[q]]),
      .multiplier(channel_1[MOMENT_RIGHT[q]]),
      .product(product_3[q])
    );
  end

  // SEGMENT ACCUMULATORS
  // Every sum is split at bit 16. The high half adds the low half's carry one cycle later, so no
  // stage holds more than a 16-bit add. At a segment's last pixel both halves are copied into the
  // segment registers, which the write-back reads while the next segment accumulates.
  tag_t                      tag_4;
  logic                      segment_open;
  logic                      restart_3;
  logic                      restart_4;
  logic                      write_start;
  logic                      low_clk;
  logic                      high_clk;
  logic                      segment_clk;
  logic [7:0]                count_running;
  logic [7:0]                count_total;
  logic [CHANNELS-1:0][15:0] sum_low;
  logic [CHANNELS-1:0]       sum_carry;
  logic [CHANNELS-1:0][16:0] sum_low_total;
  logic [CHANNELS-1:0][3:0]  sum_high;
  logic [CHANNELS-1:0][3:0]  sum_high_total;
  logic [MOMENTS-1:0][15:0]  moment_low;
  logic [MOMENTS-1:0]        moment_carry;
  logic [MOMENTS-1:0][16:0]  moment_low_total;
  logic [MOMENTS-1:0][7:0]   product_high_4;
  logic [MOMENTS-1:0][15:0]  moment_high;
  logic [MOMENTS-1:0][15:0]  moment_high_total;
  logic [7:0]                segment_count;
  logic [CHANNELS-1:0][19:0] segment_sum;
  logic [MOMENTS-1:0][31:0]  segment_moment;

  assign restart_3 = tag_3.start | ~segment_open;
  assign write_start = tag_4.valid & tag_4.last & tag_4.keep;

  // low halves
  assign count_total = (restart_3 ? 8'd0 : count_running) + {7'd0, tag_3.pass};

  for (genvar k = 0; k < CHANNELS; k++) begin : g_sum_low
    assign sum_low_total[k] = {1'b0, restart_3 ? 16'd0 : sum_low[k]} + {5'd0, channel_3[k]};
  end

  for (genvar q = 0; q < MOMENTS; q++) begin : g_moment_low
    assign moment_low_total[q] = {1'b0, restart_3 ? 16'd0 : moment_low[q]} + {1'b0, product_3[q][15:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_open <= 1'b0;
      restart_4 <= 1'b0;
      tag_4 <= '0;
    end else begin
      if (tag_3.valid) begin
        segment_open <= ~tag_3.last;
      end
      restart_4 <= restart_3;
      tag_4 <= tag_3;
    end
  end

  ccm_clock_gate u_low_gate (
    .clk(clk),
    .enable(tag_3.valid),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    count_running <= count_total;
    for (int k = 0; k < CHANNELS; k++) begin
      sum_low[k] <= sum_low_total[k][15:0];
      sum_carry[k] <= sum_low_total[k][16];
    end
    for (int q = 0; q < MOMENTS; q++) begin
      moment_low[q] <= moment_low_total[q][15:0];
      moment_carry[q] <= moment_low_total[q][16];
      product_high_4[q] <= product_3[q][23:16];
    end
  end

  // high halves
  for (genvar k = 0; k < CHANNELS; k++) begin : g_sum_high
    assign sum_high_total[k] = (restart_4 ? 4'd0 : sum_high[k]) + {3'd0, sum_carry[k]};
  end

  for (genvar q = 0; q < MOMENTS; q++) begin : g_moment_high
    assign moment_high_total[q] = (restart_4 ? 16'd0 : moment_high[q]) + {8'd0, product_high_4[q]}
                                  + {15'd0, moment_carry[q]};
  end

  ccm_clock_gate u_high_gate (
    .clk(clk),
    .enable(tag_4.valid),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge high_clk) begin
    sum_high <= sum_high_total;
    moment_high <= moment_high_total;
  end

  // segment registers
  ccm_clock_gate u_segment_gate (
    .clk(clk),
    .enable(write_start),
    .test_enable(scan_en),
    .gated_clk(segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment_count <= count_running;
    for (int k = 0; k < CHANNELS; k++) begin
      segment_sum[k] <= {sum_high_total[k], sum_low[k]};
    end
    for (int q = 0; q < MOMENTS; q++) begin
      segment_moment[q] <= {moment_high_total[q], moment_low[q]};
    end
  end

  // READ-MODIFY-WRITE
  // Read, wait for the wrapper's flop, add the low halves, add the high halves, write. The six
  // ports stay owned for all five cycles.
  logic       rmw_read;
  logic       rmw_wait;
  logic       rmw_low;
  logic       rmw_high;
  logic       rmw_write;
  logic [7:0] rmw_address;
  logic       rmw_first_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_read <= 1'b0;
      rmw_wait <= 1'b0;
      rmw_low <= 1'b0;
      rmw_high <= 1'b0;
      rmw_write <= 1'b0;
    end else begin
      rmw_read <= write_start;
      rmw_wait <= rmw_read;
      rmw_low <= rmw_wait;
      rmw_high <= rmw_low;
      rmw_write <= rmw_high;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_address <= 8'd0;
      rmw_first_line <= 1'b0;
    end else if (write_start) begin
      rmw_address <= {tag_4.bank, tag_4.tile};
      rmw_first_line <= tag_4.first_line;
    end
  end

  // WRITE-BACK SUMS
  // Each field adds its low 16 bits in the cycle that takes the old word from the wrappers and
  // the rest, with the carry, in the next. On the first line of a tile row the old word is taken
  // as zero, so a bank is never cleared.
  localparam int FIELDS = CHANNELS + MOMENTS;

  logic [383:0]            read_word;
  logic [383:0]            write_data;
  logic [FIELDS-1:0][31:0] addend;
  logic [15:0]             old_count;
  logic [15:0]             partial_count;
  logic [15:0]             write_count;
  logic                    partial_clk;
  logic                    write_clk;

  for (genvar k = 0; k < CHANNELS; k++) begin : g_sum_addend
    assign addend[k] = {12'd0, segment_sum[k]};
  end

  // At four terms only the segment's bits from 2^12 up are added.
  for (genvar q = 0; q < MOMENTS; q++) begin : g_moment_addend
    assign addend[CHANNELS + q] = segment_moment[q] >> MOMENT_SHIFT;
  end

  ccm_clock_gate u_partial_gate (
    .clk(clk),
    .enable(rmw_low),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  ccm_clock_gate u_write_gate (
    .clk(clk),
    .enable(rmw_high),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  // pixel count
  assign old_count = rmw_first_line ? 16'd0 : read_word[15:0];

  always_ff @(posedge partial_clk) begin
    partial_count <= old_count + {8'd0, segment_count};
  end

  always_ff @(posedge write_clk) begin
    write_count <= partial_count;
  end

  assign write_data[15:0] = write_count;

  // sums and second moments
  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    localparam int BASE = (f < CHANNELS) ? SUM_BASE + SUM_WIDTH * f : MOMENT_BASE + MOMENT_WIDTH * (f - CHANNELS);
    localparam int WIDTH = (f < CHANNELS) ? SUM_WIDTH : MOMENT_WIDTH;

    logic [WIDTH-1:0]  old_field;
    logic [16:0]       low_total;
    logic [WIDTH-17:0] partial_high;
    logic [15:0]       partial_low;
    logic              partial_carry;
    logic [WIDTH-1:0]  write_field;

    assign old_field = rmw_first_line ? '0 : read_word[BASE +: WIDTH];
    assign low_total = {1'b0, old_field[15:0]} + {1'b0, addend[f][15:0]};

    always_ff @(posedge partial_clk) begin
      partial_high <= old_field[WIDTH-1:16];
      partial_low <= low_total[15:0];
      partial_carry <= low_total[16];
    end

    always_ff @(posedge write_clk) begin
      write_field[WIDTH-1:16] <= partial_high + (WIDTH-16)'(addend[f][31:16]) + {{(WIDTH-17){1'b0}}, partial_carry};
      write_field[15:0] <= partial_low;
    end

    assign write_data[BASE +: WIDTH] = write_field;
  end

  assign write_data[383:WORD_BITS] = '0;

  // STAT PORTS
  // The solver is granted only in cycles that no read-modify-write owns.
  logic       ports_owned;
  logic       ram_enable;
  logic [7:0] ram_address;
  logic       grant_1;

  assign ports_owned = rmw_read | rmw_wait | rmw_low | rmw_high | rmw_write;
  assign stat_rd_grant = stat_rd_req & ~ports_owned;
  assign ram_enable = rmw_read | rmw_write | stat_rd_grant;
  assign ram_address = ports_owned ? rmw_address : stat_rd_addr;

  // Word bit i lies in macro i mod 6, so every macro holds a share of the word at every TERMS.
  logic [383:0] macro_write_data;
  logic [383:0] macro_read_data;

  for (genvar bit_index = 0; bit_index < 384; bit_index++) begin : u_interleave
    assign macro_write_data[64 * (bit_index % 6) + bit_index / 6] = write_data[bit_index];
    assign read_word[bit_index] = macro_read_data[64 * (bit_index % 6) + bit_index / 6];
  end

  for (genvar k = 0; k < 6; k++) begin : u_stat_ram
    ccm_sram_256x64 u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(ram_enable),
      .write(rmw_write),
      .address(ram_address),
      .write_data(macro_write_data[64 * k +: 64]),
      .read_data(macro_read_data[64 * k +: 64])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_1 <= 1'b0;
      stat_rd_valid <= 1'b0;
    end else begin
      grant_1 <= stat_rd_grant;
      stat_rd_valid <= grant_1;
    end
  end

  assign stat_rd_data = read_word;

  // BANKS AND REFIT REQUESTS
  // A frame completes when its last pixel passes, so an end-of-frame refit latches that frame's
  // register set. Its last write-backs are still in flight then; they touch the last row of tiles,
  // which the solver reads last.
  logic frame_done;
  logic frame_request;
  logic completed_valid;
  logic completed_bank;

  assign frame_done = pix_valid & pix_eof & pixel_keep;
  assign frame_request = frame_done & (cfg.refit_line == 11'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed_valid <= 1'b0;
      completed_bank <= 1'b0;
      refit_req <= 1'b0;
    end else begin
      refit_req <= ((line_request & completed_valid) | frame_request) & ~refit_busy;
      if (frame_done) begin
        completed_valid <= 1'b1;
        completed_bank <= pixel_bank;
      end
    end
  end

  assign refit_bank = completed_bank;

  // ASSERTIONS
  // The completed frame's last write-backs drain within 16 cycles of its last pixel. The solver
  // reads tiles in order, at most one a cycle, so it reaches the last row long after that.
  logic [4:0] drain_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 5'd0;
    end else if (frame_done) begin
      drain_count <= 5'd16;
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  // no STAT write into the bank of a running refit, but for that drain
  assert property (@(posedge clk) disable iff (!rst_n)
    (rmw_write & refit_busy & (rmw_address[7] == refit_read_bank)) |-> (drain_count != 5'd0));

  // Segments of at least 16 pixels let a write-back take its sums before the next one ends.
  assert property (@(posedge clk) disable iff (!rst_n)
    write_start |-> ~(rmw_read | rmw_wait | rmw_low | rmw_high));

endmodule
