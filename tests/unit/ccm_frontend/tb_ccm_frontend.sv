// Self-checking testbench of the front end behind its reset synchronizer.
module tb_ccm_frontend;
  import ccm_pkg::*;

  localparam int MAX_BEATS = 1 << 18;
  localparam int MAX_CONFIGS = 1 << 12;
  localparam int MAX_WAIT = 128;

  logic clk = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_n;
  logic [35:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [1:0] s_axis_tuser = '0;
  logic advance = 1'b1;
  logic pix_valid;
  logic [35:0] pix_rgb;
  logic [10:0] pix_x;
  logic [10:0] pix_y;
  logic [3:0] pix_col;
  logic [2:0] pix_row;
  logic pix_sof;
  logic pix_eol;
  logic pix_eof;
  logic frame_start;
  ccm_cfg_t cfg;

  always #3.75 clk = ~clk;

  ccm_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n(rst_pix_n),
    .test_mode(1'b0),
    .sync_reset_n(rst_n)
  );

  ccm_frontend u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .advance(advance),
    .pix_valid(pix_valid),
    .pix_rgb(pix_rgb),
    .pix_x(pix_x),
    .pix_y(pix_y),
    .pix_col(pix_col),
    .pix_row(pix_row),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .frame_start(frame_start),
    .cfg(cfg)
  );

  task automatic fail(string message);
    if (errors < 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  // VECTORS
  logic [63:0] beats [MAX_BEATS];
  logic [91:0] expected [MAX_BEATS];
  logic [$bits(ccm_cfg_t)-1:0] configs [MAX_CONFIGS];
  int beat_count;
  int expected_count;
  int config_count;

  string vector_dir;
  int errors = 0;
  int cycle = 0;
  int stall_count = 0;
  int expected_index = 0;
  int release_edge = -1;
  int first_take_edge = -1;
  int take_edge_queue[$];
  int take_stall_queue[$];
  bit take_sof_queue[$];
  bit done = 1'b0;
  int longest_wait = 0;
  int outputs = 0;
  int frames = 0;

  initial begin
    int handle;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    handle = $fopen({vector_dir, "/counts.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/counts.txt", vector_dir);
    end
    if ($fscanf(handle, "%d %d %d", beat_count, expected_count, config_count) != 3) begin
      $fatal(1, "counts.txt unreadable");
    end
    $fclose(handle);
    if (beat_count > MAX_BEATS || expected_count > MAX_BEATS || config_count > MAX_CONFIGS || beat_count == 0) begin
      $fatal(1, "vector counts out of range: %0d %0d %0d", beat_count, expected_count, config_count);
    end
    $readmemh({vector_dir, "/beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({vector_dir, "/expected.hex"}, expected, 0, expected_count - 1);
    $readmemh({vector_dir, "/configs.hex"}, configs, 0, config_count - 1);
  end

  // OUTPUT STALL PATTERN
  // Every 3000 cycles the pattern changes: free running, random, or long bursts.
  int burst_left = 0;
  bit burst_value = 1'b1;

  always @(negedge clk) begin
    int mode;
    mode = (cycle / 3000) % 3;
    if (release_edge >= 0 && cycle < release_edge + 8) begin
      advance = 1'b1;
    end else if (mode == 0) begin
      advance = 1'b1;
    end else if (mode == 1) begin
      advance = ($urandom % 5) != 0;
    end else begin
      if (burst_left == 0) begin
        burst_value = ~burst_value;
        burst_left = burst_value ? 1 + $urandom % 60 : 1 + $urandom % 30;
      end
      burst_left = burst_left - 1;
      advance = burst_value;
    end
  end

  // SOURCE
  initial begin
    logic [63:0] word;
    int gap;

    // Reset is low from time zero, with no falling edge.
    repeat (4) @(negedge clk);
    #1 rst_pix_n = 1'b1;
    for (int index = 0; index < beat_count; index++) begin
      word = beats[index];
      gap = int'(word[59:44]);
      if (word[63:60] == 4'd1) begin
        s_axis_tvalid = 1'b0;
        #1 rst_pix_n = 1'b0;
        #0.1;
        if (s_axis_tready !== 1'b0) begin
          fail("tready not cleared by the asynchronous reset");
        end
        while (expected_index < expected_count && expected[expected_index][91:88] != 4'd1) begin
          expected_index++;
        end
        expected_index++;
        take_edge_queue.delete();
        take_stall_queue.delete();
        take_sof_queue.delete();
        first_take_edge = -1;
        repeat (gap) @(negedge clk);
        #1 rst_pix_n = 1'b1;
        continue;
      end
      repeat (gap) begin
        s_axis_tvalid = 1'b0;
        @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = word[35:0];
      s_axis_tuser = word[37:36];
      while (s_axis_tready !== 1'b1) begin
        @(negedge clk);
      end
      if (first_take_edge < 0) begin
        first_take_edge = cycle + 1;
      end
      if (word[40]) begin
        take_edge_queue.push_back(cycle + 1);
        take_stall_queue.push_back(stall_count);
        take_sof_queue.push_back(word[36]);
      end
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
    repeat (300) @(negedge clk);
    done = 1'b1;
  end

  // CHECKS AT EACH EDGE
  bit advance_before = 1'b1;
  bit reset_before = 1'b0;
  ccm_cfg_t cfg_before;
  int busy_cycles = 0;
  bit seen_release = 1'b0;

  always @(posedge clk) begin
    int edge_number;
    logic [91:0] entry;
    bit hold;
    edge_number = cycle + 1;
    hold = u_dut.in_valid & u_dut.in_sof & u_dut.divider_busy;

    // Reset release: P0 is the first edge with the port sampled high.
    if (rst_pix_n && !seen_release) begin
      seen_release = 1'b1;
      release_edge = edge_number;
    end
    // Before the first edge even the synchronizer holds its start value.
    if (!rst_pix_n) begin
      seen_release = 1'b0;
      if (cycle > 0 && (s_axis_tready !== 1'b0 || pix_valid !== 1'b0)) begin
        fail("tready or pix_valid high during reset");
      end
    end
    if (seen_release && edge_number <= release_edge + 2 && s_axis_tready !== 1'b0) begin
      fail($sformatf("tready high before edge P2 (edge %0d, P0 %0d)", edge_number, release_edge));
    end
    if (seen_release && edge_number == release_edge + 3 && s_axis_tready !== 1'b1) begin
      fail("tready not high after edge P2");
    end
    if (seen_release && edge_number == release_edge + 3 && first_take_edge != -1 && first_take_edge != edge_number) begin
      fail($sformatf("first beat after reset taken at edge %0d, P3 is %0d", first_take_edge, edge_number));
    end

    // Ready follows the stall within a cycle, and falls only for a stall or a waiting start of frame.
    if (rst_n && reset_before) begin
      if (!advance_before && s_axis_tready) begin
        fail("tready high one cycle after a stall cycle");
      end
      if (advance_before && !hold && !s_axis_tready) begin
        fail("tready low without a stall or a waiting start of frame");
      end
    end
    if (hold && s_axis_tready) begin
      fail("tready high while a start of frame waits for the divider");
    end

    // Divider run time from its last start.
    if (u_dut.size_write) begin
      busy_cycles = 0;
    end else if (u_dut.divider_busy) begin
      busy_cycles++;
      if (busy_cycles > MAX_WAIT) begin
        fail($sformatf("divider busy for more than %0d cycles", MAX_WAIT));
      end
    end

    // The set in force changes only with a start of frame entering the decode stage.
    if (rst_n && reset_before && cfg != cfg_before && !(u_dut.stage_valid && pix_sof)) begin
      fail("set in force changed without a start of frame");
    end

    if (frame_start !== (pix_valid & pix_sof)) begin
      fail("frame_start differs from a start-of-frame pixel leaving the decode stage");
    end

    // Decoded pixels against the expected stream.
    if (rst_n && pix_valid) begin
      outputs++;
      if (expected_index >= expected_count) begin
        fail($sformatf("unexpected pixel at edge %0d", edge_number));
      end else begin
        entry = expected[expected_index];
        expected_index++;
        if (entry[91:88] != 4'd0) begin
          fail("pixel output where a reset was expected");
        end
        if (pix_rgb !== entry[35:0] || pix_x !== entry[46:36] || pix_y !== entry[57:47]
            || pix_col !== entry[61:58] || pix_row !== entry[64:62] || pix_eof !== entry[65]
            || pix_eol !== entry[66] || pix_sof !== entry[67]) begin
          fail($sformatf("pixel %0d: got x %0d y %0d col %0d row %0d sof %b eol %b eof %b rgb %h, expected x %0d y %0d col %0d row %0d sof %b eol %b eof %b rgb %h",
                 expected_index - 1, pix_x, pix_y, pix_col, pix_row, pix_sof, pix_eol, pix_eof, pix_rgb,
                 entry[46:36], entry[57:47], entry[61:58], entry[64:62], entry[67], entry[66], entry[65],
                 entry[35:0]));
        end
        if (pix_sof) begin
          frames++;
          if (cfg !== configs[int'(entry[87:72])]) begin
            fail($sformatf("frame %0d: set in force %h, expected %h", entry[87:72], cfg, configs[int'(entry[87:72])]));
          end
        end
      end

      // Two cycles from the take, plus stall cycles and the wait of a start of frame.
      if (take_edge_queue.size() == 0) begin
        fail("pixel output without a recorded take");
      end else begin
        int take_edge;
        int stalls;
        bit sof;
        int latency;
        take_edge = take_edge_queue.pop_front();
        stalls = stall_count - take_stall_queue.pop_front();
        sof = take_sof_queue.pop_front();
        latency = edge_number - take_edge;
        if (!sof && stalls == 0 && latency != 2) begin
          fail($sformatf("latency %0d without stalls", latency));
        end
        if (sof && stalls == 0) begin
          if (latency - 2 > longest_wait) begin
            longest_wait = latency - 2;
          end
          if (latency > 2 + MAX_WAIT) begin
            fail($sformatf("start of frame waited %0d cycles", latency - 2));
          end
        end
      end
    end

    if (!advance) begin
      stall_count++;
    end
    advance_before = advance;
    reset_before = rst_n;
    cfg_before = cfg;
    cycle++;

    if (done) begin
      if (expected_index != expected_count) begin
        fail($sformatf("%0d of %0d expected entries seen", expected_index, expected_count));
      end
      $display("frontend: %0d beats, %0d pixels out, %0d frames checked, longest start-of-frame wait %0d cycles, %0d stall cycles, %0d cycles",
               beat_count, outputs, frames, longest_wait, stall_count, cycle);
      if (errors != 0) begin
        $fatal(1, "FAIL: %0d errors", errors);
      end
      $display("PASS");
      $finish;
    end
  end

endmodule
