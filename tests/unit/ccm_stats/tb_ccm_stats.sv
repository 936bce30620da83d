// Unit testbench of the statistics unit, driven by the frames and STAT words of gen_vectors.py.
module tb_ccm_stats;
  import ccm_pkg::*;

  parameter int TERMS = 3;

  localparam int COMPLETE = 0;
  localparam int BUSY_WRITE_BANK = 1;
  localparam int BUSY_OTHER_BANK = 2;
  localparam int BUSY_AT_START = 3;
  localparam longint REQUEST_WINDOW = 24;  // cycles from the last pixel to the end-of-frame request

  logic         clk = 1'b0;
  logic         rst_n;
  logic         pix_valid;
  logic [35:0]  pix_rgb;
  logic [10:0]  pix_x;
  logic [10:0]  pix_y;
  logic [3:0]   pix_col;
  logic [2:0]   pix_row;
  logic         pix_sof;
  logic         pix_eol;
  logic         pix_eof;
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

  ccm_stats #(.TERMS(TERMS)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pix_valid(pix_valid),
    .pix_rgb(pix_rgb),
    .pix_x(pix_x),
    .pix_y(pix_y),
    .pix_col(pix_col),
    .pix_row(pix_row),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .cfg(cfg),
    .refit_req(refit_req),
    .refit_bank(refit_bank),
    .refit_busy(refit_busy),
    .refit_read_bank(refit_read_bank),
    .stat_rd_req(stat_rd_req),
    .stat_rd_addr(stat_rd_addr),
    .stat_rd_grant(stat_rd_grant),
    .stat_rd_data(stat_rd_data),
    .stat_rd_valid(stat_rd_valid)
  );

  always #5 clk = ~clk;

  // Inputs change and outputs are sampled on the falling edge.
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  // BANK MODEL
  logic [383:0] expected [2][96];
  bit           known [2];
  bit           completed_valid;
  bit           completed_bank;
  bit           next_bank;

  // SOLVER READ PORT
  typedef struct {
    logic [7:0]   address;
    longint       granted;
    logic [383:0] word;
    bit           check;
  } read_t;

  logic [7:0] read_queue [$];
  read_t      in_flight [$];
  bit         background;
  bit         background_bank;
  int         reads_checked = 0;
  int         reads_refused = 0;

  always @(negedge clk) begin
    read_t access;

    if (rst_n) begin
      if (background && read_queue.size() == 0 && $urandom_range(1, 0) == 1) begin
        read_queue.push_back({background_bank, 7'($urandom_range(95, 0))});
      end

      stat_rd_req = read_queue.size() != 0;
      stat_rd_addr = stat_rd_req ? read_queue[0] : 8'($urandom());
      #1;
      if (stat_rd_grant && !stat_rd_req) begin
        $display("ERROR cycle %0d: grant without a request", cycle);
        errors++;
      end
      if (stat_rd_req && !stat_rd_grant) begin
        reads_refused++;
      end
      if (stat_rd_grant) begin
        access.address = read_queue.pop_front();
        access.granted = cycle;
        access.word = expected[access.address[7]][access.address[6:0]];
        access.check = known[access.address[7]] && access.address[6:0] < 7'd96;
        in_flight.push_back(access);
      end

      if (stat_rd_valid) begin
        if (in_flight.size() == 0) begin
          $display("ERROR cycle %0d: read data without a grant", cycle);
          errors++;
        end else begin
          access = in_flight.pop_front();
          if (cycle != access.granted + 2) begin
            $display("ERROR cycle %0d: read of %02x granted at %0d", cycle, access.address, access.granted);
            errors++;
          end
          if (access.check) begin
            reads_checked++;
            if (stat_rd_data !== access.word) begin
              $display("ERROR cycle %0d: bank %0d tile %0d read %096x, expected %096x", cycle,
                       access.address[7], access.address[6:0], stat_rd_data, access.word);
              errors++;
            end
          end
        end
      end
    end
  end

  // PORT OWNERSHIP
  // Seen at the macro pins: a read that the solver was not granted starts a read-modify-write,
  // which owns the ports up to and including its write.
  bit     owned = 1'b0;
  longint write_backs = 0;

  always @(negedge clk) begin
    #2;
    if (rst_n) begin
      if (dut.u_stat_ram[0].u_ram.enable && !dut.u_stat_ram[0].u_ram.write && !stat_rd_grant) begin
        if (owned) begin
          $display("ERROR cycle %0d: read-modify-write read before the last one wrote", cycle);
          errors++;
        end
        owned = 1'b1;
      end
      if (stat_rd_grant && owned) begin
        $display("ERROR cycle %0d: solver read granted inside a read-modify-write", cycle);
        errors++;
      end
      if (dut.u_stat_ram[0].u_ram.enable && dut.u_stat_ram[0].u_ram.write) begin
        if (!owned) begin
          $display("ERROR cycle %0d: write without a read", cycle);
          errors++;
        end
        owned = 1'b0;
        write_backs++;
      end
    end
  end

  // REFIT REQUEST MONITOR
  typedef struct {
    longint first;
    longint last;
    bit     bank;
    string  reason;
  } request_t;

  request_t request_queue [$];
  int       requests_seen = 0;
  longint   end_latency = -1;

  always @(negedge clk) begin
    request_t request;

    if (rst_n) begin
      if (refit_req) begin
        requests_seen++;
        if (request_queue.size() == 0) begin
          $display("ERROR cycle %0d: unexpected refit request", cycle);
          errors++;
        end else begin
          request = request_queue.pop_front();
          if (cycle < request.first || cycle > request.last || refit_bank != request.bank) begin
            $display("ERROR cycle %0d: %s request on bank %0d, expected cycles %0d to %0d on bank %0d", cycle,
                     request.reason, refit_bank, request.first, request.last, request.bank);
            errors++;
          end
          // The end-of-frame request comes in the cycle after the frame's last pixel.
          if (request.reason == "frame end") begin
            end_latency = cycle - request.first + 1;
            if (end_latency != 1) begin
              $display("ERROR cycle %0d: end-of-frame request %0d cycles after the last pixel", cycle, end_latency);
              errors++;
            end
          end
        end
      end else if (request_queue.size() != 0 && cycle > request_queue[0].last) begin
        request = request_queue.pop_front();
        $display("ERROR cycle %0d: missing %s request", cycle, request.reason);
        errors++;
      end
    end
  end

  // STIMULUS
  task automatic idle_pixel();
    pix_valid = 1'b0;
    pix_rgb = 36'($urandom());
    pix_x = 11'($urandom());
    pix_y = 11'($urandom());
    pix_col = 4'($urandom());
    pix_row = 3'($urandom());
    pix_sof = 1'($urandom());
    pix_eol = 1'($urandom());
    pix_eof = 1'($urandom());
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic check_banks();
    for (int bank = 0; bank < 2; bank++) begin
      if (known[bank]) begin
        for (int tile = 0; tile < 96; tile++) begin
          read_queue.push_back({1'(bank), 7'(tile)});
        end
      end
    end
    while (read_queue.size() != 0 || in_flight.size() != 0) begin
      @(negedge clk);
    end
    if (completed_valid && refit_bank != completed_bank) begin
      $display("ERROR cycle %0d: completed bank %0d, expected %0d", cycle, refit_bank, completed_bank);
      errors++;
    end
  endtask

  int       vectors;
  int       frame_count;
  int       kind;
  int       width;
  int       height;
  int       sat_r;
  int       sat_c;
  int       sat_b;
  int       refit_line;
  int       busy;
  int       pixels;
  int       gap;
  int       follows;
  int       tile_w;
  logic [35:0]  frame [];
  logic [383:0] words [96];

  task automatic run_frame();
    bit write_bank;
    bit dropped;
    bit busy_held;
    int x;
    int y;

    write_bank = next_bank;
    dropped = busy == BUSY_WRITE_BANK || busy == BUSY_AT_START;
    busy_held = busy == BUSY_WRITE_BANK || busy == BUSY_OTHER_BANK;
    if (busy_held) begin
      @(negedge clk);
      refit_busy = 1'b1;
      refit_read_bank = (busy == BUSY_WRITE_BANK) ? write_bank : ~write_bank;
    end

    // The solver reads the bank that this frame leaves alone, from the frame's 64th pixel on.
    background_bank = dropped ? completed_bank : ~write_bank;

    for (int index = 0; index < pixels; index++) begin
      while ($urandom_range(99, 0) < gap) begin
        @(negedge clk);
        idle_pixel();
        refit_busy = busy_held;
      end
      @(negedge clk);
      refit_busy = busy_held;
      background = index >= 64 && known[background_bank] && (completed_valid || dropped);

      x = index % width;
      y = index / width;
      pix_valid = 1'b1;
      pix_rgb = frame[index];
      pix_x = 11'(x);
      pix_y = 11'(y);
      pix_col = 4'((x / tile_w > 11) ? 11 : x / tile_w);
      pix_row = 3'((y / (height / 8) > 7) ? 7 : y / (height / 8));
      pix_sof = index == 0;
      pix_eol = x == width - 1;
      pix_eof = index == width * height - 1;

      // The register set in force changes with the start-of-frame pixel.
      if (index == 0) begin
        cfg.width = 11'(width);
        cfg.height = 11'(height);
        cfg.sat_r = 13'(sat_r);
        cfg.sat_c = 13'(sat_c);
        cfg.sat_b = 13'(sat_b);
        cfg.refit_line = 11'(refit_line);
        cfg.tile_w = 8'(tile_w);
        cfg.tile_h = 8'(height / 8);
        cfg.last_w = 9'(width - 11 * tile_w);
        cfg.last_h = 9'(height - 7 * (height / 8));
        if (busy == BUSY_AT_START) begin
          refit_busy = 1'b1;
          refit_read_bank = write_bank;
        end
      end

      if (!dropped && !busy_held && x == 0 && y == refit_line && refit_line != 0 && completed_valid) begin
        request_queue.push_back('{cycle + 1, cycle + 1, completed_bank, "line"});
      end
      if (!dropped && !busy_held && pix_eof && refit_line == 0) begin
        request_queue.push_back('{cycle + 1, cycle + REQUEST_WINDOW, write_bank, "frame end"});
      end
    end

    @(negedge clk);
    idle_pixel();
    refit_busy = busy_held;
    background = 1'b0;

    if (!dropped) begin
      if (kind == COMPLETE) begin
        next_bank = ~write_bank;
        completed_valid = 1'b1;
        completed_bank = write_bank;
        expected[write_bank] = words;
        known[write_bank] = 1'b1;
      end else begin
        known[write_bank] = 1'b0;
      end
    end

    if (follows == 0) begin
      wait_cycles(int'(REQUEST_WINDOW) + 8);
      refit_busy = 1'b0;
      check_banks();
      wait_cycles(4);
    end
  endtask

  initial begin
    string path;
    int    status;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    vectors = $fopen(path, "r");
    if (vectors == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    cfg = cfg_reset();
    refit_busy = 1'b0;
    refit_read_bank = 1'b0;
    background = 1'b0;
    idle_pixel();
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);

    status = $fscanf(vectors, "%d", frame_count);
    for (int number = 0; number < frame_count; number++) begin
      status = $fscanf(vectors, "%d %d %d %d %d %d %d %d %d %d %d %d", kind, width, height, sat_r, sat_c, sat_b,
                       refit_line, busy, pixels, gap, follows, tile_w);
      if (status != 12) begin
        $fatal(1, "frame %0d: bad header in %s", number, path);
      end
      frame = new[pixels];
      for (int index = 0; index < pixels; index++) begin
        status = $fscanf(vectors, "%h", frame[index]);
      end
      if (kind == COMPLETE) begin
        for (int tile = 0; tile < 96; tile++) begin
          status = $fscanf(vectors, "%h", words[tile]);
        end
      end
      if (status != 1) begin
        $fatal(1, "frame %0d: vector file ends early", number);
      end
      $display("frame %0d: %0dx%0d, %0d pixels, REFIT_LINE %0d, busy mode %0d, bank %0d", number, width, height,
               pixels, refit_line, busy, next_bank);
      run_frame();
    end
    $fclose(vectors);

    wait_cycles(int'(REQUEST_WINDOW) + 8);
    if (request_queue.size() != 0) begin
      $display("ERROR: %0d refit requests never came", request_queue.size());
      errors++;
    end
    $display("TERMS %0d: %0d frames, %0d write-backs, %0d words checked, %0d refused reads, %0d refit requests",
             TERMS, frame_count, write_backs, reads_checked, reads_refused, requests_seen);
    $display("end-of-frame request %0d cycles after the last pixel", end_latency);
    if (errors != 0 || reads_checked == 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "time-out");
  end

endmodule
