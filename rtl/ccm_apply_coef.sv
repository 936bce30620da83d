// Grid fetch, vertical and horizontal interpolation of the twelve coefficients for the pixel stream.
module ccm_apply_coef
  import ccm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic [10:0]  pix_x,
  input  ccm_cfg_t     cfg,
  input  logic         grid_valid,

  output logic         grid_rd_req,
  output logic [6:0]   grid_rd_tile,
  input  logic [191:0] grid_rd_data,

  output logic [191:0] coef,              // coefficients of the pixel in stage 3
  output logic         coef_grid,         // that pixel's frame runs on a grid
  output logic [47:0]  luma_ref           // p, q and r, valid for the start of frame at step 4
);

  localparam logic [2:0] TAG_NONE = 3'd0;
  localparam logic [2:0] TAG_BANK0 = 3'd1;
  localparam logic [2:0] TAG_BANK1 = 3'd2;
  localparam logic [2:0] TAG_LOW = 3'd3;

  localparam logic [1:0] DEST_STEP = 2'd0;
  localparam logic [1:0] DEST_BANK0 = 2'd1;
  localparam logic [1:0] DEST_BANK1 = 2'd2;

  localparam logic [1:0] SLOT_COPY = 2'd0;
  localparam logic [1:0] SLOT_STEP = 2'd1;
  localparam logic [1:0] SLOT_PRODUCE = 2'd2;

  // GEOMETRY
  logic [12:0] rx;
  logic [12:0] rx_last;
  logic [13:0] ry;
  logic [13:0] ry_last;
  logic [10:0] centre_step_x;
  logic [10:0] centre_step_x_last;
  logic [10:0] centre_step_y;
  logic [10:0] centre_step_y_last;

  assign rx = cfg.rx[12:0];
  assign rx_last = cfg.rx_last[12:0];
  assign ry = cfg.ry[13:0];
  assign ry_last = cfg.ry_last[13:0];
  assign centre_step_x = {3'd0, cfg.tile_w};
  assign centre_step_x_last = 11'(cfg.tile_w - {1'b0, cfg.tile_w[7:1]}) + 11'(cfg.last_w[8:1]);
  assign centre_step_y = {3'd0, cfg.tile_h};
  assign centre_step_y_last = 11'(cfg.tile_h - {1'b0, cfg.tile_h[7:1]}) + 11'(cfg.last_h[8:1]);

  // CENTRE CROSSINGS AT THE DECODE STAGE
  // Each line has a load of V_0 at x = 0, a step change at cx_0, a load and step change at cx_1 .. cx_10 and a
  // load of V_11 at cx_11.
  logic [10:0] centre_x;
  logic [3:0]  centre_index;              // 12 once the line has no centre left
  logic        line_start;
  logic        centre_hit;
  logic        event_load;
  logic        event_step;
  logic        frame_begin;

  assign frame_begin = pix_valid && pix_sof;
  assign line_start = (pix_x == 11'd0);
  assign centre_hit = !line_start && centre_index < 4'd12 && pix_x == centre_x;
  assign event_load = line_start || (centre_hit && centre_index != 4'd0);
  assign event_step = centre_hit && centre_index <= 4'd10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_x <= '0;
      centre_index <= 4'd12;
    end else if (pix_valid) begin
      if (line_start) begin
        centre_x <= {4'd0, cfg.tile_w[7:1]};
        centre_index <= 4'd0;
      end else if (centre_hit) begin
        centre_x <= centre_x + (centre_index == 4'd10 ? centre_step_x_last : centre_step_x);
        centre_index <= centre_index + 4'd1;
      end
    end
  end

  // STAGES 1 AND 2
  logic s1_valid;
  logic s1_sof;
  logic s1_load;
  logic s1_step;
  logic s2_valid;
  logic s2_sof;
  logic s2_load;
  logic s2_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sof <= 1'b0;
      s1_load <= 1'b0;
      s1_step <= 1'b0;
      s2_valid <= 1'b0;
      s2_sof <= 1'b0;
      s2_load <= 1'b0;
      s2_step <= 1'b0;
    end else if (advance) begin
      s1_valid <= pix_valid;
      s1_sof <= pix_sof;
      s1_load <= event_load;
      s1_step <= event_step;
      s2_valid <= s1_valid;
      s2_sof <= s1_sof;
      s2_load <= s1_load;
      s2_step <= s1_step;
    end
  end

  // START OF FRAME
  // Tile (0, 0) is read at the decode stage, in the cycle of the swap, tile (0, 1) one step later and the luma
  // reference after it. The row reads wait until step 5, so the memory wrapper still holds tile 96 when the
  // start of frame takes it at step 4. The reference matrix passes through bank 1 and the V slot to reach the
  // accumulators of a frame without a grid on time.
  logic [2:0] sof_phase;                  // steps since the start of frame, up to 5
  logic       frame_grid;
  logic       engine_on;
  logic       reads_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_phase <= 3'd5;
      frame_grid <= 1'b0;
    end else if (advance) begin
      if (frame_begin) begin
        sof_phase <= 3'd1;
      end else if (sof_phase != 3'd5) begin
        sof_phase <= sof_phase + 3'd1;
      end
      if (sof_phase == 3'd1) begin
        frame_grid <= grid_valid;
      end
    end
  end

  assign engine_on = frame_grid && sof_phase >= 3'd3;
  assign reads_on = frame_grid && sof_phase == 3'd5;

  // REFERENCE MATRIX
  logic [11:0][15:0] reference;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      reference[3 * row] = sat16(17'(signed'(cfg.matrix[3 * row])) - 17'(signed'(cfg.matrix[3 * row + 1])));
      reference[3 * row + 1] = cfg.matrix[3 * row + 1];
      reference[3 * row + 2] = sat16(17'(signed'(cfg.matrix[3 * row + 2])) - 17'(signed'(cfg.matrix[3 * row + 1])));
      reference[9 + row] = 16'd0;
    end
  end

  function automatic logic [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // READ SCHEDULE
  // The two words of a column are read one column ahead of the slot that uses them: the low row into its
  // register, the high row last, so the memory wrapper holds it through the sweep, since no read comes before
  // the slot releases the rows. Rows in the clamp regions and on a centre row have fy = 0 and need only the
  // low row.
  logic [10:0] read_y;
  logic [10:0] read_next_cy;
  logic [2:0]  read_row;
  logic        read_started;              // y has reached cy_0
  logic        read_bottom;               // y has reached cy_7
  logic [15:0] read_fy;
  logic [3:0]  read_col;
  logic        read_high_next;
  logic        rows_loaded;
  logic [1:0]  rows_wait;
  logic        rows_ready;
  logic [15:0] rows_fy;
  logic        read_low;
  logic        read_high;
  logic        column_done;
  logic [2:0]  row_next;
  logic        row_enter;
  logic [2:0]  read_row_b;
  logic [2:0]  read_tile_row;
  logic [6:0]  read_tile;
  logic        rows_release;

  assign read_low = reads_on && !rows_loaded && !read_high_next && !frame_begin;
  assign read_high = reads_on && read_high_next && !frame_begin;
  assign column_done = (read_low && read_fy == 16'd0) || read_high;
  assign row_next = read_started ? read_row + 3'd1 : 3'd0;
  assign row_enter = !read_bottom && (read_y + 11'd1 == read_next_cy);
  assign read_row_b = read_bottom ? 3'd7 : read_row + 3'd1;
  assign read_tile_row = read_high ? read_row_b : read_row;
  assign read_tile = 7'({read_tile_row, 3'd0}) + 7'({read_tile_row, 2'd0}) + 7'(read_col);
  assign rows_ready = rows_loaded && rows_wait == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_y <= '0;
      read_next_cy <= '0;
      read_row <= '0;
      read_started <= 1'b0;
      read_bottom <= 1'b0;
      read_fy <= '0;
      read_col <= '0;
      read_high_next <= 1'b0;
      rows_loaded <= 1'b0;
      rows_wait <= '0;
      rows_fy <= '0;
    end else if (advance) begin
      if (frame_begin) begin
        read_y <= '0;
        read_next_cy <= {4'd0, cfg.tile_h[7:1]};
        read_row <= '0;
        read_started <= 1'b0;
        read_bottom <= 1'b0;
        read_fy <= '0;
        read_col <= 4'd2;
        read_high_next <= 1'b0;
        rows_loaded <= 1'b0;
        rows_wait <= '0;
      end else begin
        if (read_low) begin
          rows_fy <= read_fy;
          read_high_next <= (read_fy != 16'd0);
        end
        if (read_high) begin
          read_high_next <= 1'b0;
        end
        if (column_done) begin
          rows_loaded <= 1'b1;
          rows_wait <= 2'd2;
        end else if (rows_release) begin
          rows_loaded <= 1'b0;
        end else if (rows_wait != 2'd0) begin
          rows_wait <= rows_wait - 2'd1;
        end
        if (column_done) begin
          if (read_col == 4'd11) begin
            read_col <= 4'd0;
            read_y <= read_y + 11'd1;
            if (row_enter) begin
              read_row <= row_next;
              read_started <= 1'b1;
              read_bottom <= (row_next == 3'd7);
              read_fy <= '0;
              read_next_cy <= read_next_cy + (row_next == 3'd6 ? centre_step_y_last : centre_step_y);
            end else if (read_started && !read_bottom) begin
              read_fy <= read_fy + 16'(read_row == 3'd6 ? ry_last : ry);
            end
          end else begin
            read_col <= read_col + 4'd1;
          end
        end
      end
    end
  end

  // GRID PORT
  // A read takes the port only in a step, so its data lands two clock cycles later whatever the stall; the tag
  // pipeline runs on every clock and captures it there.
  logic       read_b1;
  logic       read_luma;
  logic [2:0] read_tag;
  logic [2:0] tag1;
  logic [2:0] tag2;

  assign read_b1 = advance && !frame_begin && sof_phase == 3'd1 && grid_valid;
  assign read_luma = advance && !frame_begin && sof_phase == 3'd2 && frame_grid;

  always_comb begin
    grid_rd_req = 1'b0;
    grid_rd_tile = '0;
    read_tag = TAG_NONE;
    if (frame_begin) begin
      grid_rd_req = 1'b1;
      grid_rd_tile = 7'd0;
      read_tag = TAG_BANK0;
    end else if (read_b1) begin
      grid_rd_req = 1'b1;
      grid_rd_tile = 7'd1;
      read_tag = TAG_BANK1;
    end else if (read_luma) begin
      grid_rd_req = 1'b1;
      grid_rd_tile = 7'(LUMA_TILE);
      read_tag = TAG_NONE;
    end else if (advance && (read_low || read_high)) begin
      grid_rd_req = 1'b1;
      grid_rd_tile = read_tile;
      read_tag = read_high ? TAG_NONE : TAG_LOW;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= TAG_NONE;
      tag2 <= TAG_NONE;
    end else begin
      tag1 <= read_tag;
      tag2 <= tag1;
    end
  end

  // ROW WORDS AND LUMA REFERENCE
  logic [11:0][15:0] row_low;
  logic [11:0][15:0] row_high;

  assign row_high = grid_rd_data;
  assign luma_ref = grid_rd_data[47:0];

  always_ff @(posedge clk) begin
    if (tag2 == TAG_LOW) begin
      row_low <= grid_rd_data;
    end
  end

  // SLOTS
  // Slot k copies V_k into the V slot, sweeps S_k = (V_k+1 - V_k) * rx_k into the step slot and produces V_k+2
  // into the bank that held V_k. Each wait is on a pixel event, so the slots run one centre ahead of the pixels.
  logic [3:0] slot;
  logic [1:0] slot_phase;
  logic [2:0] sweep;
  logic       value_full;
  logic       step_free;
  logic       step_full;
  logic       copy_value;
  logic       issue_step;
  logic       issue_value;
  logic       copy_rows;
  logic       slot_end;
  logic       old_bank;                   // bank holding V_k of the slot

  assign old_bank = slot[0];
  assign copy_value = engine_on && slot_phase == SLOT_COPY && !value_full;
  assign issue_step = engine_on && slot_phase == SLOT_STEP && (step_free || sweep != 3'd0);
  assign copy_rows = engine_on && slot_phase == SLOT_PRODUCE && rows_ready && rows_fy == 16'd0;
  assign issue_value = engine_on && slot_phase == SLOT_PRODUCE && rows_ready && rows_fy != 16'd0;
  assign slot_end = copy_rows || (issue_value && sweep == 3'd5);
  assign rows_release = slot_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      slot_phase <= SLOT_COPY;
      sweep <= '0;
    end else if (advance) begin
      if (frame_begin) begin
        slot <= '0;
        slot_phase <= SLOT_STEP;
        sweep <= '0;
      end else begin
        if (copy_value) begin
          slot_phase <= (slot == 4'd11) ? SLOT_PRODUCE : SLOT_STEP;
        end
        if (issue_step) begin
          sweep <= (sweep == 3'd5) ? 3'd0 : sweep + 3'd1;
          if (sweep == 3'd5) begin
            slot_phase <= SLOT_PRODUCE;
          end
        end
        if (issue_value) begin
          sweep <= (sweep == 3'd5) ? 3'd0 : sweep + 3'd1;
        end
        if (slot_end) begin
          slot_phase <= SLOT_COPY;
          slot <= (slot == 4'd11) ? 4'd0 : slot + 4'd1;
        end
      end
    end
  end

  // LANES
  logic [11:0][15:0] bank0;
  logic [11:0][15:0] bank1;
  logic [11:0][15:0] bank0_now;
  logic [11:0][15:0] bank1_now;
  logic [11:0][15:0] bank_old;
  logic [11:0][15:0] bank_new;
  logic [1:0]        lane_issue_dest;
  logic [15:0]       lane_scalar;
  logic [1:0]        lane_valid;
  logic [1:0][4:0]   lane_tag;
  logic [1:0][33:0]  lane_result;
  logic              flush;

  // Tile (0, 1) may land in the step that sweeps it first, so the sweep reads a landing word from the port.
  assign bank0_now = (tag2 == TAG_BANK0) ? grid_rd_data : bank0;
  assign bank1_now = (tag2 == TAG_BANK1) ? grid_rd_data : bank1;
  assign bank_old = old_bank ? bank1_now : bank0_now;
  assign bank_new = old_bank ? bank0_now : bank1_now;
  assign lane_issue_dest = issue_step ? DEST_STEP : (old_bank ? DEST_BANK1 : DEST_BANK0);
  assign lane_scalar = issue_step ? 16'(slot == 4'd10 ? rx_last : rx) : rows_fy;
  assign flush = frame_begin;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [15:0] operand_a;
    logic signed [15:0] operand_b;
    logic signed [15:0] addend;
    logic signed [15:0] pick_new;
    logic signed [15:0] pick_old;
    logic signed [15:0] pick_high;
    logic signed [15:0] pick_low;

    always_comb begin
      pick_new = '0;
      pick_old = '0;
      pick_high = '0;
      pick_low = '0;
      for (int pair = 0; pair < 6; pair++) begin
        if (sweep == 3'(pair)) begin
          pick_new = bank_new[2 * pair + lane];
          pick_old = bank_old[2 * pair + lane];
          pick_high = row_high[2 * pair + lane];
          pick_low = row_low[2 * pair + lane];
        end
      end
    end

    assign operand_a = issue_step ? pick_new : pick_high;
    assign operand_b = issue_step ? pick_old : pick_low;
    assign addend = issue_step ? 16'sd0 : pick_low;

    ccm_apply_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .advance(advance),
      .flush(flush),
      .issue(issue_step || issue_value),
      .issue_tag({lane_issue_dest, sweep}),
      .operand_a(operand_a),
      .operand_b(operand_b),
      .scalar(lane_scalar),
      .addend(addend),
      .result_valid(lane_valid[lane]),
      .result_tag(lane_tag[lane]),
      .result(lane_result[lane])
    );
  end

  // V BANKS
  // A word that lands from the port has priority, since only a new frame reads into the banks.
  logic [11:0] bank0_lands;
  logic [11:0] bank1_lands;
  logic [11:0] step_lands;

  always_comb begin
    for (int n = 0; n < 12; n++) begin
      logic lands;
      lands = lane_valid[n % 2] && lane_tag[n % 2][2:0] == 3'(n / 2);
      bank0_lands[n] = lands && lane_tag[n % 2][4:3] == DEST_BANK0;
      bank1_lands[n] = lands && lane_tag[n % 2][4:3] == DEST_BANK1;
      step_lands[n] = lands && lane_tag[n % 2][4:3] == DEST_STEP;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 12; n++) begin
      if (tag2 == TAG_BANK0) begin
        bank0[n] <= grid_rd_data[16 * n +: 16];
      end else if (advance) begin
        if (copy_rows && !old_bank) begin
          bank0[n] <= row_low[n];
        end else if (bank0_lands[n]) begin
          bank0[n] <= lane_result[n % 2][31:16];
        end
      end
      if (tag2 == TAG_BANK1) begin
        bank1[n] <= grid_rd_data[16 * n +: 16];
      end else if (advance) begin
        if (frame_begin) begin
          bank1[n] <= reference[n];
        end else if (copy_rows && old_bank) begin
          bank1[n] <= row_low[n];
        end else if (bank1_lands[n]) begin
          bank1[n] <= lane_result[n % 2][31:16];
        end
      end
    end
  end

  // V AND STEP SLOTS
  logic [11:0][15:0] value_slot;
  logic [11:0][28:0] step_slot;
  logic              step_last;
  logic              consume_value;
  logic              consume_step;

  assign step_last = lane_valid[0] && lane_tag[0][4:3] == DEST_STEP && lane_tag[0][2:0] == 3'd5;
  assign consume_value = advance && s2_valid && !s2_sof && s2_load && frame_grid;
  assign consume_step = advance && s2_valid && !s2_sof && s2_step && frame_grid;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (sof_phase == 3'd1) begin
        value_slot <= bank1;
      end else if (copy_value) begin
        value_slot <= old_bank ? bank1 : bank0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 12; n++) begin
      if (advance && step_lands[n]) begin
        step_slot[n] <= lane_result[n % 2][28:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_full <= 1'b0;
      step_free <= 1'b1;
      step_full <= 1'b0;
    end else if (advance) begin
      if (sof_phase == 3'd1) begin
        value_full <= 1'b0;
        step_free <= 1'b1;
        step_full <= 1'b0;
      end else begin
        if (copy_value) begin
          value_full <= 1'b1;
        end else if (consume_value) begin
          value_full <= 1'b0;
        end
        if (issue_step && sweep == 3'd0) begin
          step_free <= 1'b0;
        end else if (consume_step) begin
          step_free <= 1'b1;
        end
        if (step_last) begin
          step_full <= 1'b1;
        end else if (consume_step) begin
          step_full <= 1'b0;
        end
      end
    end
  end

  // ACCUMULATORS
  // acc holds V_j * 2^16 plus the steps taken since cx_j. The step register takes the step slot at the centre
  // pixel; a sweep result that lands on that edge goes straight in, which gives the sweep one more cycle.
  logic              acc_clk;
  logic              acc_enable;
  logic [11:0][31:0] acc;
  logic [11:0][28:0] step;
  logic [11:0][15:0] load_word;

  assign acc_enable = advance && s2_valid;
  assign load_word = (s2_sof && frame_grid) ? bank0_now : value_slot;

  ccm_clock_gate u_acc_gate (
    .clk(clk),
    .enable(acc_enable),
    .test_enable(scan_en),
    .gated_clk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int n = 0; n < 12; n++) begin
      if (s2_sof || (frame_grid && s2_load)) begin
        acc[n] <= {load_word[n], 16'd0};
      end else if (frame_grid) begin
        acc[n] <= acc[n] + 32'(signed'(step[n]));
      end
      if (s2_sof || (frame_grid && s2_load && !s2_step)) begin
        step[n] <= '0;
      end else if (frame_grid && s2_step) begin
        step[n] <= step_lands[n] ? lane_result[n % 2][28:0] : step_slot[n];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_grid <= 1'b0;
    end else if (advance) begin
      coef_grid <= frame_grid;
    end
  end

  for (genvar n = 0; n < 12; n++) begin : g_coef
    assign coef[16 * n +: 16] = acc[n][31:16];
  end

  // RULES
  // Every centre must find its V and step values complete; at 16-pixel tiles the first step of a frame has no
  // cycle to spare.
  value_on_time: assert property (@(posedge clk) disable iff (!rst_n) consume_value |-> value_full);
  step_on_time: assert property (@(posedge clk) disable iff (!rst_n) consume_step |-> (step_full || step_last));

endmodule
