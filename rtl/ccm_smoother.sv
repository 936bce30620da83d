// Temporal filter of the tile results and owner of the double-buffered coefficient grid.
module ccm_smoother
  import ccm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         res_valid,
  input  logic [6:0]   res_tile,
  input  logic [191:0] res_coef,
  input  logic [3:0]   res_k,
  output logic         res_ready,
  output logic         grid_pending,

  input  logic         frame_start,

  input  logic         grid_rd_req,
  input  logic [6:0]   grid_rd_tile,
  output logic [191:0] grid_rd_data,
  output logic         grid_valid,
  output logic [47:0]  grid_luma
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    CALC,
    DONE
  } phase_t;

  phase_t      phase;
  logic [3:0]  count;                     // coefficient being issued
  logic        issuing;
  logic [96:0] loaded;
  logic        loaded_pick;
  logic        tile_loaded;                // loaded flag of the tile in work, taken in READ

  logic        front;                     // grid half that apply reads
  logic        back_complete;
  logic        grid_exists;
  logic        swap;

  logic [5:0]   state_enable;
  logic [5:0]   state_write;
  logic [287:0] state_rd_data;
  logic [47:0]  state_wr_data;

  logic [2:0]   grid_enable;
  logic [2:0]   grid_write;
  logic [7:0]   grid_address;
  logic [63:0]  grid_wr_data;
  logic         grid_write_go;

  // FILTER PIPELINE
  // Each coefficient passes the difference, the sum and the rounding, one a cycle. A STATE macro is written
  // as soon as its two coefficients have their sums, and a GRID macro once its four are rounded; the
  // pipeline waits while apply holds the grid port.
  logic                flow;
  logic                issue;
  logic signed [23:0]  state_old;
  logic signed [15:0]  coef_new;
  logic [3:0]          shift;
  logic [23:0]         state_pick;

  logic                diff_valid;
  logic [3:0]          diff_index;
  logic signed [24:0]  diff;
  logic signed [23:0]  diff_state;
  logic [3:0]          diff_shift;

  logic                sum_valid;
  logic [3:0]          sum_index;
  logic signed [23:0]  sum;
  logic signed [24:0]  sum_shifted;
  logic [23:0]         sum_even;          // sum of the even coefficient of the STATE macro

  logic                round_valid;
  logic [3:0]          round_index;
  logic [15:0]         rounded;
  logic [2:0][15:0]    rounded_held;      // first three coefficients of the GRID macro
  logic                grid_due;

  assign grid_due = round_valid && round_index[1:0] == 2'd3;
  assign flow = !(grid_due && grid_rd_req);
  assign issue = issuing && flow;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
      issuing <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (res_valid) begin
            phase <= READ;
          end
        end
        READ: begin
          phase <= CALC;
          count <= '0;
          issuing <= 1'b1;
        end
        CALC: begin
          if (issue) begin
            count <= count + 4'd1;
            if (count == 4'd11) begin
              issuing <= 1'b0;
            end
          end
          if (grid_write_go && round_index == 4'd11) begin
            phase <= DONE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign res_ready = (phase == DONE);

  // LOADED FLAGS
  always_comb begin
    loaded_pick = 1'b0;
    for (int tile = 0; tile < 97; tile++) begin
      if (res_tile == 7'(tile)) begin
        loaded_pick = loaded[tile];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= '0;
      tile_loaded <= 1'b0;
    end else begin
      if (phase == READ) begin
        tile_loaded <= loaded_pick;
      end
      if (grid_write_go && round_index == 4'd11) begin
        loaded[res_tile] <= 1'b1;
      end
    end
  end

  // STATE MEMORIES
  // The word is read when a result arrives, and each wrapper holds its part of it through CALC.
  always_comb begin
    for (int ram = 0; ram < 6; ram++) begin
      state_write[ram] = flow && sum_valid && sum_index == 4'(2 * ram + 1);
      state_enable[ram] = (phase == IDLE && res_valid) || state_write[ram];
    end
  end

  assign state_wr_data = {sum, sum_even};

  ccm_sram_256x48 u_state_ram [5:0] (
    .clk(clk),
    .scan_en(scan_en),
    .enable(state_enable),
    .write(state_write),
    .address({1'b0, res_tile}),
    .write_data(state_wr_data),
    .read_data(state_rd_data)
  );

  // FILTER
  // A tile seen for the first time loads x * 256, which is the update with an old state of 0 and k = 0.
  always_comb begin
    state_pick = '0;
    coef_new = '0;
    for (int n = 0; n < 12; n++) begin
      if (count == 4'(n)) begin
        state_pick = state_rd_data[24 * n +: 24];
        coef_new = res_coef[16 * n +: 16];
      end
    end
  end

  assign state_old = tile_loaded ? state_pick : 24'sd0;
  assign shift = tile_loaded ? res_k : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      sum_valid <= 1'b0;
      round_valid <= 1'b0;
    end else if (flow) begin
      diff_valid <= issue;
      sum_valid <= diff_valid;
      round_valid <= sum_valid;
    end
  end

  logic filter_clk;

  ccm_clock_gate u_filter_gate (
    .clk(clk),
    .enable(phase == CALC && flow),
    .test_enable(scan_en),
    .gated_clk(filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    diff_index <= count;
    diff <= {coef_new[15], coef_new, 8'd0} - {state_old[23], state_old};
    diff_state <= state_old;
    diff_shift <= shift;
  end

  always_ff @(posedge filter_clk) begin
    sum_index <= diff_index;
    sum <= diff_state + 24'(diff >>> diff_shift);
    if (sum_valid && !sum_index[0]) begin
      sum_even <= sum;
    end
  end

  // GRID ROUNDING
  assign sum_shifted = (25'(sum) + 25'sd128) >>> 8;

  always_ff @(posedge filter_clk) begin
    round_index <= sum_index;
    if (sum_shifted > 25'sd32767) begin
      rounded <= 16'h7fff;
    end else begin
      rounded <= sum_shifted[15:0];
    end
    if (round_valid && round_index[1:0] != 2'd3) begin
      rounded_held[round_index[1:0]] <= rounded;
    end
  end

  // GRID CONTROL
  assign swap = frame_start && back_complete;
  assign grid_write_go = grid_due && !grid_rd_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front <= 1'b0;
      back_complete <= 1'b0;
      grid_exists <= 1'b0;
    end else begin
      if (swap) begin
        front <= ~front;
        back_complete <= 1'b0;
        grid_exists <= 1'b1;
      end else if (grid_write_go && round_index == 4'd11 && res_tile == 7'(LUMA_TILE)) begin
        back_complete <= 1'b1;
      end
    end
  end

  assign grid_pending = back_complete;
  assign grid_valid = grid_exists;

  // GRID PORT
  // The read takes the half chosen by a swap in the same cycle, so the first read of a frame sees the new grid.
  always_comb begin
    for (int ram = 0; ram < 3; ram++) begin
      grid_write[ram] = grid_write_go && round_index[3:2] == 2'(ram);
      grid_enable[ram] = grid_rd_req || grid_write[ram];
    end
  end

  assign grid_address = grid_rd_req ? {front ^ swap, grid_rd_tile} : {~front, res_tile};
  assign grid_wr_data = {rounded, rounded_held[2], rounded_held[1], rounded_held[0]};

  ccm_sram_256x64 u_grid_ram [2:0] (
    .clk(clk),
    .scan_en(scan_en),
    .enable(grid_enable),
    .write(grid_write),
    .address(grid_address),
    .write_data(grid_wr_data),
    .read_data(grid_rd_data)
  );

  // LUMA REFERENCE OF EACH HALF
  // Tile 96's p, q and r are also kept in flops, one set a half, so apply needs no port read for them. A swap
  // only copies the back set forward, which is enough because the next swap waits for the next tile 96 write.
  logic [47:0] luma_back;
  logic [47:0] luma_front;

  always_ff @(posedge clk) begin
    if (grid_write[0] && res_tile == 7'(LUMA_TILE)) begin
      luma_back <= grid_wr_data[47:0];
    end
    if (swap) begin
      luma_front <= luma_back;
    end
  end

  assign grid_luma = luma_front;

  // RULES
  // The solver holds its result until res_ready, and sends none while a completed grid waits.
  res_stable: assert property (@(posedge clk) disable iff (!rst_n)
    (res_valid && !res_ready) |=> (res_valid && $stable(res_tile) && $stable(res_coef) && $stable(res_k)));
  no_write_while_pending: assert property (@(posedge clk) disable iff (!rst_n)
    grid_write_go |-> !back_complete);

endmodule
