// Grid reads and vertical and horizontal interpolation of the twelve coefficients for the pixel stream.
module ccm_apply_coef
  import ccm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         step_clk,          // clk gated by advance

  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic [10:0]  pix_x,
  input  ccm_cfg_t     cfg,
  input  logic         grid_valid,

  output logic         grid_rd_req,
  output logic [6:0]   grid_rd_tile,
  input  logic [191:0] grid_rd_data,

  output logic [191:0] coef,              // coefficients of the pixel in stage 3
  output logic         coef_grid          // that pixel's frame runs on a grid
);

  // GEOMETRY
  logic [12:0] rx;
  logic [12:0] rx_last;
  logic [13:0] ry;
  logic [13:0] ry_last;
  logic [10:0] centre_step_x_last;
  logic [10:0] centre_step_y;
  logic [10:0] centre_step_y_last;

  assign rx = cfg.rx[12:0];
  assign rx_last = cfg.rx_last[12:0];
  assign ry = cfg.ry[13:0];
  assign ry_last = cfg.ry_last[13:0];
  assign centre_step_x_last = 11'(cfg.tile_w - {1'b0, cfg.tile_w[7:1]}) + 11'(cfg.last_w[8:1]);
  assign centre_step_y = {3'd0, cfg.tile_h};
  assign centre_step_y_last = 11'(cfg.tile_h - {1'b0, cfg.tile_h[7:1]}) + 11'(cfg.last_h[8:1]);

  // CENTRE CROSSINGS AT THE DECODE STAGE
  logic [10:0] centre_x;
  logic [3:0]  centre_index;              // 12 once the line has no centre left
  logic        frame_begin;
  logic        line_start;
  logic        centre_hit;

  assign frame_begin = pix_valid && pix_sof;
  assign line_start = (pix_x == 11'd0);
  assign centre_hit = !line_start && centre_index < 4'd12 && pix_x == centre_x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_x <= '0;
      centre_index <= 4'd12;
    end else if (pix_valid) begin
      if (line_start) begin
        centre_x <= {4'd0, cfg.tile_w[7:1]};
        centre_index <= 4'd0;
      end else if (centre_hit) begin
        centre_x <= centre_x + (centre_index == 4'd10 ? centre_step_x_last : {3'd0, cfg.tile_w});
        centre_index <= centre_index + 4'd1;
      end
    end
  end

  // EVENTS TO STAGE 2
  // A line loads V_0 at x = 0, takes S_0 at cx_0, loads V_j and takes S_j at cx_1 .. cx_10 and loads V_11 at
  // cx_11; the accumulators stand still before cx_0 and after cx_11. Every centre copies V of the column after
  // next into the load register.
  logic [4:0] decoded_event;              // start of frame, load, step, copy, run
  logic [4:0] s1_event;
  logic [4:0] s2_event;
  logic       s2_sof;
  logic       s2_load;
  logic       s2_step;
  logic       s2_copy;
  logic       s2_run;

  assign decoded_event[4] = frame_begin;
  assign decoded_event[3] = pix_valid && (line_start || (centre_hit && centre_index != 4'd0));
  assign decoded_event[2] = pix_valid && centre_hit && centre_index <= 4'd10;
  assign decoded_event[1] = pix_valid && centre_hit;
  assign decoded_event[0] = pix_valid && !line_start && !centre_hit && centre_index != 4'd0
                            && centre_index <= 4'd11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_event <= '0;
      s2_event <= '0;
    end else if (advance) begin
      s1_event <= decoded_event;
      s2_event <= s1_event;
    end
  end

  assign {s2_sof, s2_load, s2_step, s2_copy, s2_run} = s2_event;

  // START OF FRAME
  // Tile 0 is read in the step of the swap and tile 1 in the step after it. Steps 3 to 8 form S_0 and V_1 of the
  // first line two coefficients at a time, with tile 0 taken back from the accumulators; at tw = 16 the first
  // centre takes S_0 in step 10.
  logic [3:0] sof_phase;                  // steps since the start of frame, up to 9
  logic       frame_grid;
  logic       pair_mode;
  logic [2:0] pair_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_phase <= 4'd9;
      frame_grid <= 1'b0;
      coef_grid <= 1'b0;
    end else if (advance) begin
      if (frame_begin) begin
        sof_phase <= 4'd1;
      end else if (sof_phase != 4'd9) begin
        sof_phase <= sof_phase + 4'd1;
      end
      if (sof_phase == 4'd1) begin
        frame_grid <= grid_valid;
      end
      coef_grid <= frame_grid;
    end
  end

  assign pair_mode = frame_grid && sof_phase >= 4'd3 && sof_phase <= 4'd8;
  assign pair_index = 3'(sof_phase - 4'd3);

  // REFERENCE MATRIX
  logic [11:0][15:0] reference;

  function automatic logic [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      reference[3 * row] = sat16(17'(signed'(cfg.matrix[3 * row])) - 17'(signed'(cfg.matrix[3 * row + 1])));
      reference[3 * row + 1] = cfg.matrix[3 * row + 1];
      reference[3 * row + 2] = sat16(17'(signed'(cfg.matrix[3 * row + 2])) - 17'(signed'(cfg.matrix[3 * row + 1])));
      reference[9 + row] = 16'd0;
    end
  end

  // READ LINE
  // The line whose columns are read next, with its row pair and fy. Rows in the clamp regions and on a centre
  // row have fy = 0 and take one read, of the low row.
  logic [10:0] read_lines_left;           // lines to go before the next centre row
  logic [2:0]  read_row;
  logic        read_started;              // y has reached cy_0
  logic        read_bottom;               // y has reached cy_7
  logic [15:0] read_fy;
  logic [3:0]  read_col;
  logic        read_high;                 // the low row of this column is read
  logic        read_done;                 // every read of this column is issued
  logic [1:0]  read_settle;               // steps until the last read has landed
  logic        read_single;
  logic        read_allowed;
  logic        column_ready;
  logic        column_single;             // the ready column was read once
  logic [15:0] column_fy;
  logic [2:0]  row_next;
  logic        row_enter;
  logic [2:0]  read_tile_row;
  logic [6:0]  read_tile;

  assign read_single = (read_fy == 16'd0);
  assign row_next = read_started ? read_row + 3'd1 : 3'd0;
  assign row_enter = !read_bottom && read_lines_left == 11'd0;
  assign read_tile_row = !read_high ? read_row : (read_bottom ? 3'd7 : read_row + 3'd1);
  assign read_tile = 7'({read_tile_row, 3'd0}) + 7'({read_tile_row, 2'd0}) + 7'(read_col);
  assign column_ready = read_done && read_settle == 2'd0;

  // SWEEPS
  // A sweep issues the 12 coefficients of one column, one a step, while the read pointer already names the next
  // column. Lane A interpolates V vertically; lane B forms S = (V - V_previous) * rx from V and the previous
  // column's V leaving the sweep register. Each sweep waits for a centre seen at the decode stage, so its first
  // V enters the sweep register after that centre's copy.
  logic       sweep_active;
  logic [3:0] sweep_k;                    // coefficient issued in this step, 0 while idle
  logic [1:0] gate_count;                 // centres seen and not yet swept after
  logic       sweep_start;
  logic       sweep_issue;
  logic       engine_on;
  logic       port_free;

  assign engine_on = frame_grid && !frame_begin && sof_phase == 4'd9;
  assign sweep_start = engine_on && !sweep_active && column_ready && gate_count != 2'd0;
  assign sweep_issue = sweep_start || (engine_on && sweep_active);

  // The last issue of a sweep, or of the start-of-frame pairs, still reads the port data; a read in that step
  // lands two cycles later.
  assign port_free = (frame_grid && sof_phase == 4'd8) || (engine_on && (!sweep_active || sweep_k == 4'd11));
  assign read_allowed = frame_grid && !frame_begin && sof_phase >= 4'd8 && !read_done && port_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lines_left <= '0;
      read_row <= '0;
      read_started <= 1'b0;
      read_bottom <= 1'b0;
      read_fy <= '0;
      read_col <= '0;
      read_high <= 1'b0;
      read_done <= 1'b0;
      read_settle <= '0;
      column_single <= 1'b0;
      column_fy <= '0;
      sweep_active <= 1'b0;
      sweep_k <= '0;
      gate_count <= '0;
    end else if (advance) begin
      if (frame_begin) begin
        read_lines_left <= {4'd0, cfg.tile_h[7:1]} - 11'd1;
        read_row <= '0;
        read_started <= 1'b0;
        read_bottom <= 1'b0;
        read_fy <= '0;
        read_col <= 4'd2;
        read_high <= 1'b0;
        read_done <= 1'b0;
        read_settle <= '0;
        sweep_active <= 1'b0;
        sweep_k <= '0;
        gate_count <= '0;
      end else begin
        if (read_settle != 2'd0) begin
          read_settle <= read_settle - 2'd1;
        end
        if (read_allowed) begin
          if (read_single || read_high) begin
            read_done <= 1'b1;
            read_settle <= 2'd2;
            column_single <= read_single;
            column_fy <= read_fy;
          end else begin
            read_high <= 1'b1;
          end
        end
        if (sweep_start) begin
          read_done <= 1'b0;
          read_high <= 1'b0;
          if (read_col == 4'd11) begin
            read_col <= 4'd0;
            if (row_enter) begin
              read_row <= row_next;
              read_started <= 1'b1;
              read_bottom <= (row_next == 3'd7);
              read_fy <= '0;
              read_lines_left <= (row_next == 3'd6 ? centre_step_y_last : centre_step_y) - 11'd1;
            end else begin
              read_lines_left <= read_lines_left - 11'd1;
              if (read_started && !read_bottom) begin
                read_fy <= read_fy + 16'(read_row == 3'd6 ? ry_last : ry);
              end
            end
          end else begin
            read_col <= read_col + 4'd1;
          end
        end
        if (sweep_issue) begin
          sweep_active <= (sweep_k != 4'd11);
          sweep_k <= (sweep_k == 4'd11) ? 4'd0 : sweep_k + 4'd1;
        end
        gate_count <= gate_count + 2'(frame_grid && decoded_event[1]) - 2'(sweep_start);
      end
    end
  end

  // GRID PORT
  // A read takes the port only in a step. The history register takes the port data on the cycle after each read,
  // before the read lands, so it holds the word read before the last one: the low row of a column and tile 0 at
  // the first pixel of a frame. Tile 1 stays on the port through the start-of-frame pairs.
  logic         read_tile1;
  logic         read_landing;             // a read was issued in the last cycle
  logic [191:0] history;
  logic [191:0] history_next;

  assign read_tile1 = advance && !frame_begin && sof_phase == 4'd1 && grid_valid;

  always_comb begin
    grid_rd_req = 1'b0;
    grid_rd_tile = '0;
    if (frame_begin) begin
      grid_rd_req = 1'b1;
      grid_rd_tile = 7'd0;
    end else if (read_tile1) begin
      grid_rd_req = 1'b1;
      grid_rd_tile = 7'd1;
    end else if (advance && read_allowed) begin
      grid_rd_req = 1'b1;
      grid_rd_tile = read_tile;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_landing <= 1'b0;
    end else begin
      read_landing <= grid_rd_req;
    end
  end

  assign history_next = read_landing ? grid_rd_data : history;

  always_ff @(posedge clk) begin
    history <= history_next;
  end

  // OPERANDS
  logic [11:0][31:0] acc;
  logic [2:0]        select_pair;
  logic [31:0]       port_pair;
  logic [31:0]       history_pair;
  logic [31:0]       value_pair;
  logic [15:0]       port_word;
  logic [15:0]       history_word;

  assign select_pair = pair_mode ? pair_index : sweep_k[3:1];

  always_comb begin
    port_pair = '0;
    history_pair = '0;
    value_pair = '0;
    for (int pair = 0; pair < 6; pair++) begin
      if (select_pair == 3'(pair)) begin
        port_pair = grid_rd_data[32 * pair +: 32];
        history_pair = history_next[32 * pair +: 32];
        value_pair = {acc[2 * pair + 1][31:16], acc[2 * pair][31:16]};
      end
    end
  end

  assign port_word = sweep_k[0] ? port_pair[31:16] : port_pair[15:0];
  assign history_word = sweep_k[0] ? history_pair[31:16] : history_pair[15:0];

  // LANE A
  // V = low + ((high - low) * fy) >>> 16, the low row from the history register and the high row from the port;
  // after a single read both come from the port. In the start-of-frame pairs it forms S_0 of the even
  // coefficients.
  logic               a1_valid;
  logic               a1_odd;
  logic               a1_step;            // the sweep forms steps
  logic               a1_last;            // with RX_LAST
  logic signed [15:0] lane_a_first;
  logic signed [15:0] lane_a_second;
  logic signed [33:0] lane_a_result;
  logic               a2_valid;
  logic               a2_odd;
  logic               a2_step;
  logic               a2_last;
  logic [15:0]        a2_value;

  // sweep_k stays 0 until the pairs are done, so port_word is also the even word of tile 1 there.
  assign lane_a_first = port_word;
  assign lane_a_second = pair_mode ? value_pair[15:0] : (column_single ? port_word : history_word);

  ccm_apply_lane #(
    .SCALE_BITS(16),
    .WITH_BASE(1'b1)
  ) u_lane_a (
    .step_clk(step_clk),
    .operand_a(lane_a_first),
    .operand_b(lane_a_second),
    .base_enable(!pair_mode),
    .scale(pair_mode ? 16'(rx) : column_fy),
    .result(lane_a_result)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
    end else if (advance) begin
      a1_valid <= sweep_issue;
      a2_valid <= a1_valid && !frame_begin;
    end
  end

  always_ff @(posedge step_clk) begin
    a1_odd <= sweep_k[0];
    a1_step <= sweep_start ? (read_col != 4'd0) : (read_col != 4'd1);
    a1_last <= sweep_start ? (read_col == 4'd11) : (read_col == 4'd0);
    a2_odd <= a1_odd;
    a2_step <= a1_step;
    a2_last <= a1_last;
    a2_value <= lane_a_result[31:16];
  end

  // SWEEP REGISTER
  // V of the column after next, in chains of the even and the odd coefficients. V_k enters at the tail as V_k of
  // the column before leaves at the head. A frame without a grid loads its reference matrix here in the step of
  // its start of frame; the load register takes it over a step later.
  logic [5:0][15:0] value_even;
  logic [5:0][15:0] value_odd;
  logic             even_shift;
  logic             odd_shift;
  logic [15:0]      value_leaving;
  logic             value_even_clk;
  logic             value_odd_clk;

  assign even_shift = pair_mode || (a2_valid && !a2_odd);
  assign odd_shift = pair_mode || (a2_valid && a2_odd);
  assign value_leaving = a2_odd ? value_odd[0] : value_even[0];

  ccm_clock_gate u_value_even_gate (
    .clk(clk),
    .enable(advance && (frame_begin || even_shift)),
    .test_enable(scan_en),
    .gated_clk(value_even_clk)
  );

  ccm_clock_gate u_value_odd_gate (
    .clk(clk),
    .enable(advance && (frame_begin || odd_shift)),
    .test_enable(scan_en),
    .gated_clk(value_odd_clk)
  );

  always_ff @(posedge value_even_clk) begin
    for (int p = 0; p < 6; p++) begin
      if (frame_begin) begin
        value_even[p] <= reference[2 * p];
      end else if (p == 5) begin
        value_even[p] <= pair_mode ? port_pair[15:0] : a2_value;
      end else begin
        value_even[p] <= value_even[p + 1];
      end
    end
  end

  always_ff @(posedge value_odd_clk) begin
    for (int p = 0; p < 6; p++) begin
      if (frame_begin) begin
        value_odd[p] <= reference[2 * p + 1];
      end else if (p == 5) begin
        value_odd[p] <= pair_mode ? port_pair[31:16] : a2_value;
      end else begin
        value_odd[p] <= value_odd[p + 1];
      end
    end
  end

  // LANE B
  logic               b1_valid;
  logic               b1_pair;
  logic               b1_odd;
  logic               lane_b_issue;
  logic signed [15:0] lane_b_first;
  logic signed [15:0] lane_b_second;
  logic signed [33:0] lane_b_result;

  assign lane_b_issue = !frame_begin && (pair_mode || (a2_valid && a2_step));
  assign lane_b_first = pair_mode ? port_pair[31:16] : a2_value;
  assign lane_b_second = pair_mode ? value_pair[31:16] : value_leaving;

  ccm_apply_lane #(
    .SCALE_BITS(13),
    .WITH_BASE(1'b0)
  ) u_lane_b (
    .step_clk(step_clk),
    .operand_a(lane_b_first),
    .operand_b(lane_b_second),
    .base_enable(1'b0),
    .scale(a2_last && !pair_mode ? rx_last : rx),
    .result(lane_b_result)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
    end else if (advance) begin
      b1_valid <= lane_b_issue;
    end
  end

  always_ff @(posedge step_clk) begin
    b1_pair <= pair_mode;
    b1_odd <= a2_odd;
  end

  // SLOPE REGISTER
  // S of the next centre, in chains like the sweep register; in the start-of-frame pairs lane A feeds the even
  // chain.
  logic [5:0][28:0] slope_even;
  logic [5:0][28:0] slope_odd;
  logic             slope_even_clk;
  logic             slope_odd_clk;

  ccm_clock_gate u_slope_even_gate (
    .clk(clk),
    .enable(advance && b1_valid && (b1_pair || !b1_odd)),
    .test_enable(scan_en),
    .gated_clk(slope_even_clk)
  );

  ccm_clock_gate u_slope_odd_gate (
    .clk(clk),
    .enable(advance && b1_valid && (b1_pair || b1_odd)),
    .test_enable(scan_en),
    .gated_clk(slope_odd_clk)
  );

  always_ff @(posedge slope_even_clk) begin
    slope_even <= {(b1_pair ? lane_a_result[28:0] : lane_b_result[28:0]), slope_even[5:1]};
  end

  always_ff @(posedge slope_odd_clk) begin
    slope_odd <= {lane_b_result[28:0], slope_odd[5:1]};
  end

  // LOAD REGISTER
  // V of the next column to load, copied from the sweep register at every centre and in the step after a start
  // of frame.
  logic [11:0][15:0] load_value;
  logic              copy;
  logic              load_clk;

  assign copy = (frame_grid && s2_copy) || sof_phase == 4'd1;

  ccm_clock_gate u_load_gate (
    .clk(clk),
    .enable(advance && copy),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    for (int p = 0; p < 6; p++) begin
      load_value[2 * p] <= value_even[p];
      load_value[2 * p + 1] <= value_odd[p];
    end
  end

  // ACCUMULATORS
  // acc holds V_j * 2^16 plus the steps taken since cx_j. The first pixel of a frame with a grid loads tile 0
  // from the history register.
  logic [11:0][28:0] step;
  logic              take_step;
  logic              step_taken_clk;
  logic              acc_load;
  logic              acc_from_history;
  logic              acc_run;
  logic              acc_clk;

  assign take_step = frame_grid && s2_step;
  assign acc_load = frame_grid ? s2_load : s2_sof;
  assign acc_from_history = frame_grid && s2_sof;
  assign acc_run = frame_grid && s2_run;

  ccm_clock_gate u_step_gate (
    .clk(clk),
    .enable(advance && take_step),
    .test_enable(scan_en),
    .gated_clk(step_taken_clk)
  );

  always_ff @(posedge step_taken_clk) begin
    for (int p = 0; p < 6; p++) begin
      step[2 * p] <= slope_even[p];
      step[2 * p + 1] <= slope_odd[p];
    end
  end

  ccm_clock_gate u_acc_gate (
    .clk(clk),
    .enable(advance && (acc_load || acc_run)),
    .test_enable(scan_en),
    .gated_clk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int n = 0; n < 12; n++) begin
      if (acc_load) begin
        acc[n] <= {acc_from_history ? history_next[16 * n +: 16] : load_value[n], 16'd0};
      end else begin
        acc[n] <= acc[n] + 32'(signed'(step[n]));
      end
    end
  end

  for (genvar n = 0; n < 12; n++) begin : g_coef
    assign coef[16 * n +: 16] = acc[n][31:16];
  end

  // RULES
  // A sweep that issues its last coefficient two steps before the next centre reaches the decode stage has its
  // V and S in place when that centre copies and steps. At tw = 16 this leaves two steps to spare, and one in
  // the first line of a frame.
  sweep_on_time: assert property (@(posedge clk) disable iff (!rst_n)
    (advance && frame_grid && decoded_event[1]) |-> (gate_count == 2'd0 && !sweep_active && !a1_valid
                                                      && sof_phase >= 4'd8));

endmodule
