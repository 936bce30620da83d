// Front end that decodes input beats into pixels and register writes.
module ccm_frontend
  import ccm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [35:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [1:0]  s_axis_tuser,

  input  logic        advance,

  output logic        pix_valid,
  output logic [35:0] pix_rgb,
  output logic [10:0] pix_x,
  output logic [10:0] pix_y,
  output logic [3:0]  pix_col,
  output logic [2:0]  pix_row,
  output logic        pix_sof,
  output logic        pix_eol,
  output logic        pix_eof,
  output logic        frame_start,
  output ccm_cfg_t    cfg
);

  // INPUT REGISTER AND SKID SLOT
  logic        in_valid;
  logic [35:0] in_data;
  logic [1:0]  in_user;
  logic        skid_valid;
  logic [35:0] skid_data;
  logic [1:0]  skid_user;
  logic        ready;

  logic        take;
  logic        in_config;
  logic        in_sof;
  logic        hold_sof;
  logic        decode;
  logic        in_load;
  logic        skid_load;
  logic        in_valid_next;
  logic        in_sof_next;
  logic        skid_valid_next;
  logic        divider_busy_next;
  logic        divider_busy;

  assign take = s_axis_tvalid & ready;
  assign in_config = in_user[1];
  assign in_sof = ~in_user[1] & in_user[0];

  // A start of frame waits here while the divider runs, so the frame starts with the new geometry.
  assign hold_sof = in_sof & divider_busy;
  assign decode = in_valid & advance & ~hold_sof;

  assign in_load = skid_valid ? decode : take & (~in_valid | decode);
  assign skid_load = take & in_valid & ~decode;

  assign in_valid_next = in_load | (in_valid & ~decode);
  assign skid_valid_next = skid_load | (skid_valid & ~decode);

  always_comb begin
    if (!in_load) begin
      in_sof_next = in_sof;
    end else if (skid_valid) begin
      in_sof_next = ~skid_user[1] & skid_user[0];
    end else begin
      in_sof_next = ~s_axis_tuser[1] & s_axis_tuser[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      skid_valid <= skid_valid_next;
      ready <= advance & ~skid_valid_next & ~(in_valid_next & in_sof_next & divider_busy_next);
    end
  end

  // BEAT TYPE AND DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_user <= 2'b00;
      skid_user <= 2'b00;
    end else begin
      if (in_load) begin
        in_user <= skid_valid ? skid_user : s_axis_tuser;
      end
      if (skid_load) begin
        skid_user <= s_axis_tuser;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_load) begin
      in_data <= skid_valid ? skid_data : s_axis_tdata;
    end
    if (skid_load) begin
      skid_data <= s_axis_tdata;
    end
  end

  assign s_axis_tready = ready;

  // CONFIGURATION WRITE
  typedef struct packed {
    logic [10:0] width;
    logic [10:0] height;
    logic [12:0] sat_r;
    logic [12:0] sat_c;
    logic [12:0] sat_b;
    logic [15:0] min_count;
    logic [23:0] det_min;
    logic signed [15:0] a_ref;
    logic signed [15:0] b_ref;
    logic signed [15:0] c_ref;
    logic signed [8:0][15:0] matrix;
    logic [3:0] smooth_k;
    logic [11:0] clip_knee;
    logic [7:0] clip_slope;
    logic [11:0] dis_thr;
    logic [7:0] dis_slope;
    logic [10:0] refit_line;
  } written_t;

  logic [7:0]  write_address;
  logic [23:0] write_data;
  logic        config_write;
  logic        width_write;
  logic        height_write;
  logic        size_write;
  logic        config_clk;
  written_t    written;

  assign write_address = in_data[31:24];
  assign write_data = in_data[23:0];
  assign config_write = decode & in_config;

  // Sizes are checked on the whole data field, so a value above 2047 is rejected rather than wrapped.
  assign width_write = config_write & (write_address == 8'h00) & (write_data[23:11] == 13'd0)
                       & (write_data[10:0] >= 11'd192);
  assign height_write = config_write & (write_address == 8'h01) & (write_data[23:11] == 13'd0)
                        & (write_data[10:0] >= 11'd64);
  assign size_write = width_write | height_write;

  // Both gates also open during reset, so their banks reset in a two-state simulator that sees no falling
  // reset edge at time zero.
  ccm_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      written.width <= 11'd1920;
      written.height <= 11'd1200;
      written.sat_r <= 13'd4032;
      written.sat_c <= 13'd4032;
      written.sat_b <= 13'd4032;
      written.min_count <= 16'd64;
      written.det_min <= 24'd16;
      written.a_ref <= 16'sd16384;
      written.b_ref <= 16'sd16384;
      written.c_ref <= 16'sd0;
      for (int index = 0; index < 9; index++) begin
        written.matrix[index] <= (index % 4 == 0) ? 16'sd4096 : 16'sd0;
      end
      written.smooth_k <= 4'd3;
      written.clip_knee <= 12'd3584;
      written.clip_slope <= 8'd16;
      written.dis_thr <= 12'd64;
      written.dis_slope <= 8'd16;
      written.refit_line <= 11'd0;
    end else begin
      if (width_write) begin
        written.width <= write_data[10:0];
      end
      if (height_write) begin
        written.height <= write_data[10:0];
      end
      case (write_address)
        8'h02: written.sat_r <= write_data[12:0];
        8'h03: written.sat_c <= write_data[12:0];
        8'h04: written.sat_b <= write_data[12:0];
        8'h05: written.min_count <= write_data[15:0];
        8'h06: written.det_min <= write_data;
        8'h07: written.a_ref <= write_data[15:0];
        8'h08: written.b_ref <= write_data[15:0];
        8'h09: written.c_ref <= write_data[15:0];
        8'h10: written.matrix[0] <= write_data[15:0];
        8'h11: written.matrix[1] <= write_data[15:0];
        8'h12: written.matrix[2] <= write_data[15:0];
        8'h13: written.matrix[3] <= write_data[15:0];
        8'h14: written.matrix[4] <= write_data[15:0];
        8'h15: written.matrix[5] <= write_data[15:0];
        8'h16: written.matrix[6] <= write_data[15:0];
        8'h17: written.matrix[7] <= write_data[15:0];
        8'h18: written.matrix[8] <= write_data[15:0];
        8'h19: written.smooth_k <= write_data[3:0];
        8'h1A: written.clip_knee <= write_data[11:0];
        8'h1B: written.clip_slope <= write_data[7:0];
        8'h1C: written.dis_thr <= write_data[11:0];
        8'h1D: written.dis_slope <= write_data[7:0];
        8'h1E: written.refit_line <= write_data[10:0];
        default: ;
      endcase
    end
  end

  // TILE GEOMETRY
  logic        divider_done;
  logic [7:0]  tile_w;
  logic [7:0]  tile_h;
  logic [8:0]  last_w;
  logic [8:0]  last_h;
  logic [16:0] rx;
  logic [16:0] rx_last;
  logic [16:0] ry;
  logic [16:0] ry_last;

  ccm_frontend_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(size_write),
    .width(written.width),
    .height(written.height),
    .busy(divider_busy),
    .done(divider_done),
    .tile_w(tile_w),
    .tile_h(tile_h),
    .last_w(last_w),
    .last_h(last_h),
    .rx(rx),
    .rx_last(rx_last),
    .ry(ry),
    .ry_last(ry_last)
  );

  assign divider_busy_next = size_write | (divider_busy & ~divider_done);

  // SHADOW SET
  ccm_cfg_t shadow;

  always_comb begin
    shadow.width = written.width;
    shadow.height = written.height;
    shadow.sat_r = written.sat_r;
    shadow.sat_c = written.sat_c;
    shadow.sat_b = written.sat_b;
    shadow.min_count = written.min_count;
    shadow.det_min = written.det_min;
    shadow.a_ref = written.a_ref;
    shadow.b_ref = written.b_ref;
    shadow.c_ref = written.c_ref;
    shadow.matrix = written.matrix;
    shadow.smooth_k = written.smooth_k;
    shadow.clip_knee = written.clip_knee;
    shadow.clip_slope = written.clip_slope;
    shadow.dis_thr = written.dis_thr;
    shadow.dis_slope = written.dis_slope;
    shadow.refit_line = written.refit_line;
    shadow.tile_w = tile_w;
    shadow.tile_h = tile_h;
    shadow.last_w = last_w;
    shadow.last_h = last_h;
    shadow.rx = rx;
    shadow.rx_last = rx_last;
    shadow.ry = ry;
    shadow.ry_last = ry_last;
  end

  // SET IN FORCE
  logic frame_load;
  logic force_clk;

  assign frame_load = decode & in_sof;

  ccm_clock_gate u_force_gate (
    .clk(clk),
    .enable(frame_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(force_clk)
  );

  always_ff @(posedge force_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= cfg_reset();
    end else begin
      cfg <= shadow;
    end
  end

  // PIXEL COUNTERS
  logic       in_frame;
  logic       stage_valid;
  logic [7:0] column_offset;              // position inside the tile column
  logic [7:0] row_offset;                 // line inside the tile row
  logic       column_end;                 // pixel is the last of a tile column other than 11
  logic       row_end;                    // line is the last of a tile row other than 7
  logic       last_line;
  logic       pixel_load;
  logic       next_eol;
  logic       next_eof;
  logic       next_last_line;

  assign pixel_load = decode & ~in_config & (in_sof | in_frame);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= pixel_load;
      if (pixel_load) begin
        in_frame <= ~next_eof;
      end
    end
  end

  assign next_eol = ~in_sof & ~pix_eol & (pix_x == cfg.width - 11'd2);
  assign next_last_line = ~in_sof & (pix_eol ? (pix_y == cfg.height - 11'd2) : last_line);
  assign next_eof = next_eol & next_last_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_x <= 11'd0;
      pix_y <= 11'd0;
      pix_col <= 4'd0;
      pix_row <= 3'd0;
      pix_sof <= 1'b0;
      pix_eol <= 1'b0;
      pix_eof <= 1'b0;
      column_offset <= 8'd0;
      row_offset <= 8'd0;
      column_end <= 1'b0;
      row_end <= 1'b0;
      last_line <= 1'b0;
    end else if (pixel_load) begin
      pix_sof <= in_sof;
      pix_eol <= next_eol;
      pix_eof <= next_eof;
      last_line <= next_last_line;

      // Tiles are at least 16 wide and 8 high, so the first pixel of a tile never ends it.
      if (in_sof || pix_eol) begin
        pix_x <= 11'd0;
        pix_col <= 4'd0;
        column_offset <= 8'd0;
        column_end <= 1'b0;
      end else if (column_end) begin
        pix_x <= pix_x + 11'd1;
        pix_col <= pix_col + 4'd1;
        column_offset <= 8'd0;
        column_end <= 1'b0;
      end else begin
        pix_x <= pix_x + 11'd1;
        column_offset <= column_offset + 8'd1;
        column_end <= (pix_col != 4'd11) & (column_offset == cfg.tile_w - 8'd2);
      end

      if (in_sof) begin
        pix_y <= 11'd0;
        pix_row <= 3'd0;
        row_offset <= 8'd0;
        row_end <= 1'b0;
      end else if (pix_eol) begin
        pix_y <= pix_y + 11'd1;
        if (row_end) begin
          pix_row <= pix_row + 3'd1;
          row_offset <= 8'd0;
          row_end <= 1'b0;
        end else begin
          row_offset <= row_offset + 8'd1;
          row_end <= (pix_row != 3'd7) & (row_offset == cfg.tile_h - 8'd2);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_load) begin
      pix_rgb <= in_data;
    end
  end

  assign pix_valid = stage_valid & advance;
  assign frame_start = stage_valid & pix_sof & advance;

endmodule
