// Unit bench of the smoother and apply units against vectors from the reference model.
module tb_ccm_apply;
  import ccm_pkg::*;

  localparam int MAX_PIXELS = 262144;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_REFITS = 8;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic         advance;
  logic         dec_valid;
  logic [35:0]  dec_rgb;
  logic [10:0]  dec_x;
  logic         dec_sof;
  logic         dec_eol;
  ccm_cfg_t     cfg;
  logic         pix_valid;
  logic         frame_start;

  logic         res_valid;
  logic [6:0]   res_tile;
  logic [191:0] res_coef;
  logic [3:0]   res_k;
  logic         res_ready;
  logic         grid_pending;
  logic         grid_rd_req;
  logic [6:0]   grid_rd_tile;
  logic [191:0] grid_rd_data;
  logic         grid_valid;
  logic [47:0]  grid_luma;

  logic [35:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic         m_axis_tuser;

  assign pix_valid = dec_valid && advance;
  assign frame_start = pix_valid && dec_sof;

  ccm_smoother u_smoother (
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
    .grid_luma(grid_luma)
  );

  ccm_apply u_apply (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pix_valid(pix_valid),
    .pix_rgb(dec_rgb),
    .pix_x(dec_x),
    .pix_y(11'd0),
    .pix_col(4'd0),
    .pix_row(3'd0),
    .pix_sof(dec_sof),
    .pix_eol(dec_eol),
    .pix_eof(1'b0),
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

  // VECTORS
  int           pixel_count = 0;
  int           frame_count = 0;
  int           refit_count = 0;
  logic [35:0]  pixel_rgb [MAX_PIXELS];
  logic [35:0]  pixel_expected [MAX_PIXELS];
  logic [10:0]  pixel_x [MAX_PIXELS];
  logic         pixel_last [MAX_PIXELS];
  int           pixel_frame [MAX_PIXELS];
  ccm_cfg_t     frame_cfg [MAX_FRAMES];
  logic [2:0]   frame_traffic [MAX_FRAMES];     // 1: no input bubble, 2: no output stall, 4: swap behind a stall
  int           refit_start [MAX_REFITS];
  int           refit_release [MAX_REFITS];
  logic [3:0]   refit_k [MAX_REFITS];
  logic [191:0] refit_coef [MAX_REFITS][97];
  logic [287:0] refit_state [MAX_REFITS][97];
  logic [191:0] refit_grid [MAX_REFITS][97];

  task automatic load_vectors(input string path);
    int     file;
    int     status;
    string  line;
    string  kind;
    int     index;
    int     value [14];
    logic [15:0] matrix [9];
    logic [35:0] rgb;
    logic [35:0] expected;
    int     x;
    int     last;
    int     tile;
    logic [191:0] coef;
    logic [287:0] state;
    logic [191:0] grid;
    ccm_cfg_t set;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open vectors %s", path);
    end
    while (!$feof(file)) begin
      status = $fgets(line, file);
      if (status == 0) begin
        break;
      end
      status = $sscanf(line, "%s", kind);
      if (kind == "P") begin
        status = $sscanf(line, "P %d %d %h %h", x, last, rgb, expected);
        pixel_x[pixel_count] = 11'(x);
        pixel_last[pixel_count] = last[0];
        pixel_rgb[pixel_count] = rgb;
        pixel_expected[pixel_count] = expected;
        pixel_frame[pixel_count] = frame_count - 1;
        pixel_count++;
      end else if (kind == "F") begin
        status = $sscanf(line, "F %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %h %h %h %h %h %h %h %h %h",
                         index, last, value[0], value[1], value[2], value[3], value[4], value[5], value[6],
                         value[7], value[8], value[9], value[10], value[11], value[12], value[13],
                         matrix[0], matrix[1], matrix[2], matrix[3], matrix[4], matrix[5], matrix[6],
                         matrix[7], matrix[8]);
        if (status != 25) begin
          $fatal(1, "bad frame line: %s", line);
        end
        set = cfg_reset();
        set.width = 11'(value[0]);
        set.height = 11'(value[1]);
        set.clip_knee = 12'(value[2]);
        set.clip_slope = 8'(value[3]);
        set.dis_thr = 12'(value[4]);
        set.dis_slope = 8'(value[5]);
        set.tile_w = 8'(value[6]);
        set.tile_h = 8'(value[7]);
        set.last_w = 9'(value[8]);
        set.last_h = 9'(value[9]);
        set.rx = 17'(value[10]);
        set.rx_last = 17'(value[11]);
        set.ry = 17'(value[12]);
        set.ry_last = 17'(value[13]);
        for (int m = 0; m < 9; m++) begin
          set.matrix[m] = matrix[m];
        end
        frame_cfg[frame_count] = set;
        frame_traffic[frame_count] = 3'(last);
        frame_count++;
      end else if (kind == "R") begin
        status = $sscanf(line, "R %d %d %d %d", index, value[0], value[1], value[2]);
        refit_start[index] = value[0];
        refit_release[index] = value[1];
        refit_k[index] = 4'(value[2]);
        refit_count++;
      end else if (kind == "T") begin
        status = $sscanf(line, "T %d %h %h %h", tile, coef, state, grid);
        refit_coef[refit_count - 1][tile] = coef;
        refit_state[refit_count - 1][tile] = state;
        refit_grid[refit_count - 1][tile] = grid;
      end
    end
    $fclose(file);
    $display("vectors: %0d frames, %0d pixels, %0d refits", frame_count, pixel_count, refit_count);
  endtask

  // RANDOM STALLS AND BUBBLES
  int unsigned seed = 1;
  int          errors = 0;

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // FRONT END MODEL
  // The decode register moves on advance; a start of frame waits while the plan holds it for a refit. A frame
  // marked 4 is not held here but waits at the decode stage behind an output stall (see the output check).
  int   feed_index = 0;
  int   feed_frame = -1;
  logic sof_taken [MAX_FRAMES];
  logic hold_for_grid;

  always_comb begin
    hold_for_grid = 1'b0;
    if (feed_index < pixel_count && pixel_frame[feed_index] != feed_frame) begin
      for (int r = 0; r < refit_count; r++) begin
        if (refit_release[r] + 1 == pixel_frame[feed_index] && !frame_traffic[pixel_frame[feed_index]][2]
            && !grid_pending) begin
          hold_for_grid = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_sof <= 1'b0;
      dec_eol <= 1'b0;
      dec_x <= '0;
      dec_rgb <= '0;
      cfg <= cfg_reset();
    end else begin
      if (frame_start) begin
        sof_taken[feed_frame] <= 1'b1;
      end
      if (advance) begin
        if (feed_index < pixel_count && !hold_for_grid
            && (frame_traffic[pixel_frame[feed_index]][0] || !chance(8))) begin
          dec_valid <= 1'b1;
          dec_rgb <= pixel_rgb[feed_index];
          dec_x <= pixel_x[feed_index];
          dec_eol <= pixel_last[feed_index];
          dec_sof <= (pixel_frame[feed_index] != feed_frame);
          if (pixel_frame[feed_index] != feed_frame) begin
            cfg <= frame_cfg[pixel_frame[feed_index]];
            feed_frame <= pixel_frame[feed_index];
          end
          feed_index <= feed_index + 1;
        end else begin
          dec_valid <= 1'b0;
        end
      end
    end
  end

  // SOLVER MODEL
  // Results go in tile order; tile 96 waits for the start of frame named in the plan, so the swap lands on
  // the frame after it.
  task automatic run_refit(input int r);
    if (refit_start[r] >= 0) begin
      wait (sof_taken[refit_start[r]] === 1'b1);
    end
    for (int tile = 0; tile < 97; tile++) begin
      if (tile == 96 && refit_release[r] >= 0) begin
        wait (sof_taken[refit_release[r]] === 1'b1);
      end
      // The results change 1 ns after an edge, clear of the design's sampling.
      repeat ($urandom % 24) @(posedge clk);
      #1;
      res_valid = 1'b1;
      res_tile = 7'(tile);
      res_coef = refit_coef[r][tile];
      res_k = refit_k[r];
      do begin
        @(posedge clk);
      end while (!res_ready);
      #1;
      res_valid = 1'b0;
      res_tile = 'x;
      res_coef = 'x;
      res_k = 'x;
    end
    @(posedge clk);
    check_memories(r);
  endtask

  function automatic logic [287:0] state_word(input int address);
    return {u_smoother.u_state_ram[5].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address],
            u_smoother.u_state_ram[4].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address],
            u_smoother.u_state_ram[3].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address],
            u_smoother.u_state_ram[2].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address],
            u_smoother.u_state_ram[1].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address],
            u_smoother.u_state_ram[0].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]};
  endfunction

  function automatic logic [191:0] grid_word(input int address);
    return {u_smoother.u_grid_ram[2].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address],
            u_smoother.u_grid_ram[1].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address],
            u_smoother.u_grid_ram[0].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]};
  endfunction

  // Refit r writes the back half, which is half 1 for the first refit and alternates with each swap.
  task automatic check_memories(input int r);
    int half;
    int wrong;
    half = (r % 2 == 0) ? 1 : 0;
    wrong = 0;
    for (int tile = 0; tile < 97; tile++) begin
      if (state_word(tile) !== refit_state[r][tile]) begin
        if (wrong < 4) begin
          $display("refit %0d tile %0d: state %h, model %h", r, tile, state_word(tile), refit_state[r][tile]);
        end
        wrong++;
      end
      if (grid_word(128 * half + tile) !== refit_grid[r][tile]) begin
        if (wrong < 4) begin
          $display("refit %0d tile %0d: grid %h, model %h", r, tile, grid_word(128 * half + tile),
                   refit_grid[r][tile]);
        end
        wrong++;
      end
    end
    errors += wrong;
    $display("refit %0d: 97 state and grid words checked, %0d wrong, grid half %0d", r, wrong, half);
  endtask

  // OUTPUT CHECK
  int      out_index = 0;
  longint  taken_cycle [MAX_PIXELS];
  longint  taken_stalls [MAX_PIXELS];
  longint  stalls = 0;                        // cycles so far with the output stalled
  int      latency_checked = 0;
  logic    hold_valid = 1'b0;
  logic [37:0] hold_beat;

  always @(posedge clk) begin
    if (pix_valid) begin
      taken_cycle[feed_index - 1] <= cycle;
      taken_stalls[feed_index - 1] <= stalls;
    end
    if (rst_n && (!m_axis_tready || !advance)) begin
      stalls <= stalls + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (hold_valid && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== hold_beat)) begin
        $display("cycle %0d: output changed before it was taken", cycle);
        errors++;
      end
      hold_valid <= m_axis_tvalid && !m_axis_tready;
      hold_beat <= {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (m_axis_tvalid && m_axis_tready) begin
        if (out_index >= pixel_count) begin
          $display("cycle %0d: output beyond the last pixel", cycle);
          errors++;
        end else begin
          logic want_sof;
          want_sof = (out_index == 0) || (pixel_frame[out_index] != pixel_frame[out_index - 1]);
          if (m_axis_tdata !== pixel_expected[out_index] || m_axis_tlast !== pixel_last[out_index]
              || m_axis_tuser !== want_sof) begin
            if (errors < 20) begin
              $display("pixel %0d (frame %0d, x %0d): got %h last %b sof %b, model %h last %b sof %b",
                       out_index, pixel_frame[out_index], pixel_x[out_index], m_axis_tdata, m_axis_tlast,
                       m_axis_tuser, pixel_expected[out_index], pixel_last[out_index], want_sof);
            end
            errors++;
          end
          if (taken_stalls[out_index] == stalls) begin
            if (cycle - taken_cycle[out_index] != 12) begin
              if (errors < 20) begin
                $display("pixel %0d: %0d cycles from the decode stage to the output handshake", out_index,
                         cycle - taken_cycle[out_index]);
              end
              errors++;
            end
            latency_checked++;
          end
        end
        out_index <= out_index + 1;
      end
    end
  end

  // From the start of frame before a frame marked 4 the output stalls until the grid is complete. The
  // pipeline then stops with that frame's start of frame at the decode stage, one or two steps after the
  // start of frame before it, and swaps the grid when it moves on.
  logic swap_stall = 1'b0;
  logic swap_stall_begin;

  assign swap_stall_begin = frame_start && feed_frame + 1 < frame_count && frame_traffic[feed_frame + 1][2];

  always @(posedge clk) begin
    if (swap_stall_begin) begin
      swap_stall <= 1'b1;
    end else if (grid_pending) begin
      swap_stall <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (swap_stall_begin || (swap_stall && !grid_pending)) begin
      m_axis_tready <= 1'b0;
    end else if (out_index < pixel_count && frame_traffic[pixel_frame[out_index]][1]) begin
      m_axis_tready <= 1'b1;
    end else begin
      m_axis_tready <= ($urandom % 100) < 70;
    end
  end

  // COVERAGE
  int grid_write_waits = 0;
  int two_row_sweeps = 0;
  int one_row_sweeps = 0;
  int frame_pairs = 0;
  int swap_starts_short = 0;                  // a frame of one or two steps starts on a swap
  int swap_ends_short = 0;                    // a swap ends a frame of one or two steps
  int sof_steps = 3;                          // steps since the last start of frame, up to 3
  logic sof_swapped = 1'b0;

  always @(posedge clk) begin
    if (rst_n && u_smoother.grid_due && grid_rd_req) begin
      grid_write_waits++;
    end
    if (rst_n && advance && u_apply.u_coef.sweep_start && !u_apply.u_coef.column_single) begin
      two_row_sweeps++;
    end
    if (rst_n && advance && u_apply.u_coef.sweep_start && u_apply.u_coef.column_single) begin
      one_row_sweeps++;
    end
    if (rst_n && advance && u_apply.u_coef.pair_mode && u_apply.u_coef.pair_index == 3'd5) begin
      frame_pairs++;
    end
    if (rst_n && advance) begin
      if (frame_start) begin
        if (sof_steps <= 2 && sof_swapped) begin
          swap_starts_short++;
        end
        if (sof_steps <= 2 && u_smoother.swap) begin
          swap_ends_short++;
        end
        sof_steps <= 1;
        sof_swapped <= u_smoother.swap;
      end else if (sof_steps < 3) begin
        sof_steps <= sof_steps + 1;
      end
    end
  end

  // RUN
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    load_vectors(path);
    for (int f = 0; f < MAX_FRAMES; f++) begin
      sof_taken[f] = 1'b0;
    end
    res_valid = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    fork
      begin
        for (int r = 0; r < refit_count; r++) begin
          run_refit(r);
        end
      end
    join_none
    fork
      begin
        wait (out_index == pixel_count);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (40 * pixel_count) @(posedge clk);
        $display("time-out with %0d of %0d pixels out", out_index, pixel_count);
        errors++;
      end
    join_any
    $display("%0d pixels compared, latency checked on %0d, %0d refits", out_index, latency_checked, refit_count);
    $display("covered: %0d grid writes held behind a read, %0d sweeps of two rows, %0d of one row, %0d frame starts",
             grid_write_waits, two_row_sweeps, one_row_sweeps, frame_pairs);
    $display("covered: %0d short frames started on a swap, %0d ended by one", swap_starts_short, swap_ends_short);
    if (swap_starts_short == 0 || swap_ends_short == 0) begin
      $display("the plan no longer has a short frame at a swap");
      errors++;
    end
    if (errors != 0 || out_index != pixel_count || latency_checked == 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "apply unit bench failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
