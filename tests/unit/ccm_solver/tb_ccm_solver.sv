// Unit testbench of the solver: refits from gen_vectors.py through the STAT read port, results to a smoother model.
module tb_ccm_solver;
  import ccm_pkg::*;

  parameter int TERMS = 3;

  logic         clk = 1'b0;
  logic         rst_n;
  ccm_cfg_t     cfg;
  logic         refit_req;
  logic         refit_bank;
  logic         refit_busy;
  logic         refit_read_bank;
  logic         stat_rd_req;
  logic [7:0]   stat_rd_addr;
  logic         stat_rd_grant;
  logic [383:0] stat_rd_data;
  logic         stat_rd_valid;
  logic         res_valid;
  logic [6:0]   res_tile;
  logic [191:0] res_coef;
  logic [3:0]   res_k;
  logic         res_ready;
  logic         grid_pending = 1'b0;

  ccm_solver #(.TERMS(TERMS)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .res_valid(res_valid),
    .res_tile(res_tile),
    .res_coef(res_coef),
    .res_k(res_k),
    .res_ready(res_ready),
    .grid_pending(grid_pending)
  );

  always #5 clk = ~clk;

  longint cycle = 0;
  int     errors = 0;
  bit     budget;                       // STAT port always granted, results always taken

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // STAT PORT
  // Grants are refused at random, and the held read data changes between the solver's reads as the statistics
  // unit's own reads would change it.
  logic [383:0] bank_words [256];
  logic [7:0]   read_address;
  bit           read_granted;
  int           reads;
  bit           grant_open;

  always @(negedge clk) begin
    grant_open <= budget || $urandom_range(99) < 60;
  end

  assign stat_rd_grant = stat_rd_req && grant_open;

  always @(posedge clk) begin
    read_granted <= stat_rd_req && stat_rd_grant;
    read_address <= stat_rd_addr;
    stat_rd_valid <= read_granted;
    if (read_granted) begin
      stat_rd_data <= bank_words[read_address];
      reads <= reads + 1;
    end else if (!budget && $urandom_range(99) < 30) begin
      stat_rd_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                       $urandom, $urandom, $urandom};
    end
  end

  // SMOOTHER MODEL
  logic [191:0] expected [97];
  logic [3:0]   expected_k;
  bit           expected_bank;
  int           next_tile;
  bit           refit_open = 1'b0;
  longint       first_cycle;
  longint       last_cycle;
  longint       tile_start;
  longint       longest_tile;
  bit           busy_at_end;            // refit_busy in the cycle that takes the last result

  // The smoother takes most results at once and now and then stalls for a while.
  int stall = 0;

  // The write of tile 96 completes the back half before that result is taken, so grid_pending is already high in
  // the cycle that takes it. The refit ends in that cycle. A start of frame then clears grid_pending after
  // swap_delay cycles, one at the least.
  int swap_delay = 1;
  int swap_countdown = 0;

  always @(negedge clk) begin
    bit ready;
    if (stall > 0) begin
      stall <= stall - 1;
    end else if (!budget && $urandom_range(999) == 0) begin
      stall <= $urandom_range(300, 50);
    end
    ready = budget || (stall == 0 && $urandom_range(99) < 70);
    res_ready <= ready;

    if (rst_n && ready && res_valid && res_tile == 7'd96) begin
      grid_pending <= 1'b1;
      swap_countdown <= swap_delay - 1;
    end else if (swap_countdown > 0) begin
      swap_countdown <= swap_countdown - 1;
    end else begin
      grid_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && refit_open && next_tile < 97 && !refit_busy && !grid_pending) begin
      fail($sformatf("refit ended before the grid write of its last result, at tile %0d", next_tile));
    end
    if (rst_n && res_valid && grid_pending && !(res_ready && res_tile == 7'd96)) begin
      fail($sformatf("result for tile %0d offered while a completed grid waits", res_tile));
    end
    if (rst_n && res_valid && res_ready) begin
      if (res_tile != 7'(next_tile)) begin
        fail($sformatf("result for tile %0d, expected tile %0d", res_tile, next_tile));
      end else if (res_coef !== expected[next_tile]) begin
        fail($sformatf("tile %0d: coefficients %h, expected %h", next_tile, res_coef, expected[next_tile]));
      end
      if (res_k !== expected_k) begin
        fail($sformatf("tile %0d: k %0d, expected %0d", next_tile, res_k, expected_k));
      end
      if (cycle - tile_start > longest_tile) begin
        longest_tile = cycle - tile_start;
      end
      if (next_tile == 96) begin
        busy_at_end = refit_busy;
      end
      tile_start = cycle;
      next_tile++;
      last_cycle = cycle;
    end
  end

  // Control outputs are known from the first cycle after reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({refit_busy, refit_read_bank, stat_rd_req, stat_rd_addr, res_valid, res_tile})) begin
      fail("control output unknown after reset");
    end
  end

  // Reads follow the tiles in order, from the bank of the refit
  always @(posedge clk) begin
    if (rst_n && stat_rd_req && stat_rd_grant) begin
      if (stat_rd_addr[7] !== expected_bank || !refit_busy || stat_rd_addr[6:0] > 7'd95) begin
        fail($sformatf("read of address %0d outside the refit", stat_rd_addr));
      end
    end
  end

  // Divider overlap
  // The products of b's numerator issue while a divides, so the divider must take b in the cycle that a's quotient
  // is ready. A product held without cause changes no result and only lengthens the refit, so it shows here.
  int a_quotients = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_datapath.quotient_valid && dut.u_datapath.quotient_destination == 2'd0) begin
      a_quotients++;
      if (!dut.u_datapath.division_started) begin
        fail("the divider did not take b in the cycle that a's quotient was ready");
      end
    end
  end

  // REQUESTS
  // A request is raised at once, so a caller on a falling edge gets it sampled at the next rising edge. Every caller
  // stands on a falling edge or on a change of grid_pending, which the smoother model moves on a falling edge.
  task automatic request(input bit bank);
    refit_req = 1'b1;
    refit_bank = bank;
    @(negedge clk);
    refit_req = 1'b0;
  endtask

  // A request that must be dropped: nothing may change
  task automatic dropped_request(input string reason);
    bit     busy_before;
    bit     bank_before;
    int     tile_before;
    busy_before = refit_busy;
    bank_before = refit_read_bank;
    tile_before = next_tile;
    request(!refit_read_bank);
    if (refit_busy !== busy_before || refit_read_bank !== bank_before) begin
      fail($sformatf("request %s was not dropped", reason));
    end
  endtask

  // RUN
  int     file;
  string  keyword;
  int     tile;
  int     bank;
  int     smooth_k;
  logic [449:0] packed_cfg;
  logic [383:0] word;
  logic [191:0] coefs;
  int     refits;
  longint total_cycles;
  int     one_cycle_waits;
  int     starts_after_one_cycle_wait;
  int     grid_drops;
  int     end_drops;
  int     ends_on_time;
  bit     last_wait_one_cycle;

  // The simulator runs the calling process on to its next wait after $finish, so the task waits there.
  task automatic abort(input string message);
    $display("BENCH FAIL: %s", message);
    $finish;
    forever @(negedge clk);
  endtask

  initial begin
    string path;
    budget = $test$plusargs("budget");
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      abort($sformatf("cannot open %s", path));
    end

    rst_n = 1'b0;
    refit_req = 1'b0;
    refit_bank = 1'b0;
    cfg = cfg_reset();
    reads = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    refits = 0;
    total_cycles = 0;
    one_cycle_waits = 0;
    starts_after_one_cycle_wait = 0;
    grid_drops = 0;
    end_drops = 0;
    ends_on_time = 0;
    last_wait_one_cycle = 1'b0;
    forever begin
      if ($fscanf(file, "%s", keyword) != 1) begin
        abort($sformatf("vectors end after %0d refits without 'end'", refits));
      end
      if (keyword == "end") begin
        break;
      end
      if (keyword != "refit" || $fscanf(file, "%d %d %h", bank, smooth_k, packed_cfg) != 3 || bank > 1) begin
        abort($sformatf("unreadable refit %0d in the vectors at '%s'", refits, keyword));
      end
      for (int index = 0; index < 96; index++) begin
        if ($fscanf(file, "%s %d %h", keyword, tile, word) != 3 || keyword != "word" || tile != index) begin
          abort($sformatf("unreadable word %0d of refit %0d in the vectors", index, refits));
        end
        bank_words[128 * bank + tile] = word;
      end
      for (int index = 0; index < 97; index++) begin
        if ($fscanf(file, "%s %d %h", keyword, tile, coefs) != 3 || keyword != "expect" || tile != index) begin
          abort($sformatf("unreadable result %0d of refit %0d in the vectors", index, refits));
        end
        expected[tile] = coefs;
      end
      run_refit(bank, smooth_k, packed_cfg);
      refits++;
    end

    if (refits == 0) begin
      fail("no refits in the vectors");
    end
    if (a_quotients == 0) begin
      fail("no division of a, so the divider overlap went unchecked");
    end
    if (!budget && starts_after_one_cycle_wait == 0) begin
      fail("no refit started right after a one-cycle grid wait");
    end
    if (!budget && grid_drops == 0) begin
      fail("no request made while a grid waits");
    end
    if (!budget && end_drops == 0) begin
      fail("no request made in the end cycle of a refit");
    end
    if (budget) begin
      $display("TERMS %0d: %0d cycles a tile on average, %0d at most, STAT port always granted", TERMS,
               total_cycles / (97 * refits), longest_tile);
    end
    $display("TERMS %0d: %0d refits, %0d tile results checked, %0d STAT reads", TERMS, refits, 97 * refits, reads);
    $display("TERMS %0d: %0d divisions of a checked for the start of b in the same cycle", TERMS, a_quotients);
    $display("TERMS %0d: %0d refits ended in the cycle that takes their last result", TERMS, ends_on_time);
    $display("TERMS %0d: %0d one-cycle grid waits, %0d refits started right after one", TERMS, one_cycle_waits,
             starts_after_one_cycle_wait);
    $display("TERMS %0d: requests dropped: %0d while a grid waited, %0d in a refit's end cycle", TERMS, grid_drops,
             end_drops);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  task automatic run_refit(input int bank, input int smooth_k, input logic [449:0] packed_cfg);
    longint start;
    int     wait_cycles;
    expected_bank = bank[0];
    expected_k = 4'(smooth_k);
    next_tile = 0;
    longest_tile = 0;

    // Start of frame after the last result
    if (budget || refits % 4 == 1) begin
      swap_delay = 1;
    end else if (refits % 4 == 3) begin
      swap_delay = $urandom_range(3000, 20);
    end else begin
      case ($urandom_range(3))
        0: swap_delay = 1;
        1: swap_delay = $urandom_range(4, 2);
        2: swap_delay = $urandom_range(40, 5);
        default: swap_delay = $urandom_range(3000, 100);
      endcase
    end

    cfg = ccm_cfg_t'(packed_cfg);
    request(bank[0]);
    start = cycle;
    tile_start = cycle;
    if (!refit_busy || refit_read_bank !== bank[0]) begin
      fail("request not accepted");
    end
    if (last_wait_one_cycle) begin
      starts_after_one_cycle_wait++;
    end
    refit_open = 1'b1;

    // The latched set must be used, whatever the set in force does later
    if (!budget) begin
      @(negedge clk);
      cfg = ccm_cfg_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                        $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      repeat ($urandom_range(2000, 50)) @(negedge clk);
      dropped_request("during a refit");
    end

    // Request in the refit's end cycle
    // grid_pending rises on a falling edge, so the request is sampled at the edge that takes the last result.
    // refit_busy is low then and the grid waits, so the request must be dropped.
    if (!budget && (refits % 4 == 1 || $urandom_range(1) == 1)) begin
      wait (grid_pending || next_tile == 97);
      if (next_tile < 97) begin
        request(!refit_read_bank);
        if (refit_read_bank !== expected_bank) begin
          fail("request in the end cycle of a refit was not dropped");
        end
        end_drops++;
      end
    end

    wait_cycles = 0;
    while (next_tile < 97 && wait_cycles < 400000) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (next_tile < 97) begin
      fail($sformatf("refit stopped at tile %0d", next_tile));
      $display("BENCH FAIL");
      $finish;
      return;
    end
    total_cycles += last_cycle - start;

    // Refit end, whatever grid_pending does
    while (refit_busy && cycle - last_cycle < 100) begin
      @(negedge clk);
    end
    if (refit_busy) begin
      fail($sformatf("refit still running %0d cycles after its last result was taken, grid_pending %b",
                     cycle - last_cycle, grid_pending));
      $display("BENCH FAIL");
      $finish;
      return;
    end else if (busy_at_end) begin
      fail($sformatf("refit ended %0d cycles after its last result was taken, not in the cycle that takes it",
                     cycle - last_cycle));
    end else begin
      ends_on_time++;
    end
    refit_open = 1'b0;

    // Requests while a grid waits
    // A request is made only if grid_pending stays high through the rising edge that samples it.
    if (!budget) begin
      repeat ($urandom_range(3, 1)) begin
        if (grid_pending && swap_countdown > 0) begin
          dropped_request("while a grid waits");
          grid_drops++;
        end
      end
    end

    // Next request on the first free cycle
    if (swap_delay == 1) begin
      one_cycle_waits++;
    end
    last_wait_one_cycle = swap_delay == 1;
    wait (!grid_pending);
  endtask

endmodule
