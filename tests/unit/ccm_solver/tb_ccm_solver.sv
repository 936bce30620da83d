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
  logic         grid_pending;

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
  longint       first_cycle;
  longint       last_cycle;
  longint       tile_start;
  longint       longest_tile;

  // The smoother takes most results at once and now and then stalls for a while.
  int stall = 0;

  always @(negedge clk) begin
    if (stall > 0) begin
      stall <= stall - 1;
    end else if (!budget && $urandom_range(999) == 0) begin
      stall <= $urandom_range(300, 50);
    end
    res_ready <= budget || (stall == 0 && $urandom_range(99) < 70);
  end

  always @(posedge clk) begin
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

  // REQUESTS
  task automatic request(input bit bank);
    @(negedge clk);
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

  initial begin
    string path;
    budget = $test$plusargs("budget");
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("BENCH FAIL: no +vectors");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end

    rst_n = 1'b0;
    refit_req = 1'b0;
    refit_bank = 1'b0;
    grid_pending = 1'b0;
    cfg = cfg_reset();
    reads = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    refits = 0;
    total_cycles = 0;
    while ($fscanf(file, "%s", keyword) == 1 && keyword != "end") begin
      if (keyword != "refit") begin
        $display("BENCH FAIL: unexpected '%s' in the vectors", keyword);
        $finish;
      end
      void'($fscanf(file, "%d %d %h", bank, smooth_k, packed_cfg));
      for (int index = 0; index < 96; index++) begin
        void'($fscanf(file, "%s %d %h", keyword, tile, word));
        bank_words[128 * bank + tile] = word;
      end
      for (int index = 0; index < 97; index++) begin
        void'($fscanf(file, "%s %d %h", keyword, tile, coefs));
        expected[tile] = coefs;
      end
      run_refit(bank, smooth_k, packed_cfg);
      refits++;
    end

    if (refits == 0) begin
      fail("no refits in the vectors");
    end
    if (budget) begin
      $display("TERMS %0d: %0d cycles a tile on average, %0d at most, STAT port always granted", TERMS,
               total_cycles / (97 * refits), longest_tile);
    end
    $display("TERMS %0d: %0d refits, %0d tile results checked, %0d STAT reads", TERMS, refits, 97 * refits, reads);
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

    // A completed grid is still waiting: the request is dropped
    if (!budget && refits % 2 == 1) begin
      @(negedge clk);
      grid_pending = 1'b1;
      dropped_request("while a grid waits");
      if (refit_busy) begin
        fail("refit accepted while a grid waits");
      end
      @(negedge clk);
      grid_pending = 1'b0;
    end

    cfg = ccm_cfg_t'(packed_cfg);
    request(bank[0]);
    start = cycle;
    tile_start = cycle;
    if (!refit_busy || refit_read_bank !== bank[0]) begin
      fail("request not accepted");
    end

    // The latched set must be used, whatever the set in force does later
    if (!budget) begin
      @(negedge clk);
      cfg = ccm_cfg_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                        $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      repeat ($urandom_range(2000, 50)) @(negedge clk);
      dropped_request("during a refit");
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
    end
    total_cycles += last_cycle - start;

    // The refit ends only when the smoother reports the grid complete
    repeat (budget ? 1 : $urandom_range(6, 1)) begin
      @(negedge clk);
      if (!refit_busy) begin
        fail("refit ended before the grid was complete");
      end
    end
    if (!budget) begin
      dropped_request("before the grid is complete");
    end
    // A start of frame right after the last grid write makes grid_pending a one-cycle pulse.
    grid_pending = 1'b1;
    @(negedge clk);
    if (!budget && $urandom_range(1) == 1) begin
      grid_pending = 1'b0;
    end
    if (refit_busy) begin
      fail("refit still running after the grid was complete");
    end
    if (!budget && grid_pending) begin
      repeat ($urandom_range(3, 0)) begin
        dropped_request("while a grid waits");
      end
    end
    @(negedge clk);
    grid_pending = 1'b0;
  endtask

endmodule
