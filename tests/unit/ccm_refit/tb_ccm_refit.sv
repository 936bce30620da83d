// Grid swaps and bank checks of the whole block at start-of-frame pixels near the last grid write of a refit.
`timescale 1ns / 1ps

module tb_ccm_refit #(
  parameter int TERMS = 3
);

  localparam int WIDTH = 192;
  localparam int HEIGHT = 64;
  localparam int FRAME = WIDTH * HEIGHT;
  localparam int FRAMES = 4;                // A, B, C and D
  localparam int PROBE = 4;
  localparam int CONFIG_BEATS = 6;
  localparam int PIXEL_WORDS = FRAMES * FRAME + PROBE;
  localparam int CONFIG_WORDS = 3 * CONFIG_BEATS;
  localparam int EXPECTED_WORDS = FRAMES * FRAME + 2 * PROBE;
  localparam int CONFLICT_WORDS = 6 * FRAME;  // A, B, then C and D with C kept, then with C dropped
  localparam logic [35:0] END_MARK = 36'hCC3B00E5D;
  localparam int IDLE_AFTER_CONFIG = 150;
  localparam int PROBE_GAP = 300;

  // A refit in blanking ends within 20,000 cycles of its request at TERMS = 3. Other TERMS are held only to 900
  // cycles a tile, and their blanking is stretched to match.
  localparam int REFIT_LIMIT = (TERMS == 3) ? 20000 : 86400;
  localparam int BLANKING = REFIT_LIMIT + 200;
  localparam int REQUEST_LIMIT = 64;
  localparam int SEARCH_LIMIT = 200000;
  localparam int SPAN = 3;
  localparam int ERROR_LIMIT = 12;
  localparam int MISMATCH_LIMIT = 3;
  localparam int LUMA_TILE = 96;
  localparam int LINE_FRAMES = 8;

  // At TERMS = 2 a refit is shorter than a frame, so frame B requests A's refit at a late refit line and outlasts
  // it. The other TERMS request it at A's end.
  localparam int CONFLICT_PACKET = (TERMS == 2) ? 2 : 0;
  localparam int CONFLICT_GAP = 42;         // from A's last pixel to B's start of frame

  // CLOCKS AND DESIGN
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;

  always #3.75 clk_pix = ~clk_pix;
  always #4.0 clk_fab = ~clk_fab;

  logic         rst_pix_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic [35:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [1:0]   s_axis_tuser = '0;
  logic [35:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic [135:0] cross_out;
  logic [8:0]   scan_out;

  ccm #(
    .TERMS(TERMS)
  ) dut (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .cross_in(136'd0),
    .cross_out(cross_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // STIMULUS AND EXPECTED OUTPUT
  logic [35:0] pixels [PIXEL_WORDS + 1];
  logic [39:0] config_words [CONFIG_WORDS + 1];
  logic [39:0] expected [EXPECTED_WORDS + 1];
  logic [39:0] conflict_expected [CONFLICT_WORDS + 1];

  int errors = 0;
  int trial_errors = 0;
  int trial_messages = 0;
  int mismatches [5];                     // output pixels of A, the probe frame, B, C and D
  string trial_name = "";

  // String literals in a conditional operator are packed vectors to the simulator and come out padded.
  function automatic string choose(logic condition, string when_true, string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  task automatic error(string message);
    errors++;
    trial_errors++;
    trial_messages++;
    if (trial_messages <= ERROR_LIMIT) begin
      $display("ERROR %s: %s", trial_name, message);
    end
  endtask

  // MONITOR
  // Everything is sampled at the falling edge, where the values are those that the next rising edge samples;
  // an event seen there is given the number of that rising edge.
  int edge_count = 0;
  int reset_edge = 0;                     // first edge with the block out of reset and ready

  always @(posedge clk_pix) begin
    edge_count <= edge_count + 1;
  end

  logic monitor = 1'b0;
  logic front_seen;
  logic busy_seen;
  int   last_write_edge;                  // last grid write of tile 96
  int   first_write_edge;
  int   pending_write_edge;               // the same while no swap has taken it
  int   start_edge;                       // last frame_start
  int   request_edge;
  int   accept_edge;
  int   first_accept_edge;
  int   finish_edge;
  int   swaps;
  int   requests;
  int   accepts;
  logic last_start_swapped;
  int   sof_takes [$];

  logic probe_swap;                       // the probe frame's outputs are those of a swap
  logic conflict_run;                     // outputs of the bank conflict trials
  logic conflict_keep;                    // frame C is kept, so D runs on C's grid
  int   out_index;
  logic out_check;

  function automatic int frame_of(int index);
    if (conflict_run) begin
      return (index < FRAME) ? 0 : 1 + index / FRAME;
    end
    if (index < FRAME) begin
      return 0;
    end else if (index < FRAME + PROBE) begin
      return 1;
    end
    return 2 + (index - FRAME - PROBE) / FRAME;
  endfunction

  function automatic int expected_index(int index);
    if (conflict_run) begin
      return (index < 2 * FRAME || conflict_keep) ? index : index + 2 * FRAME;
    end
    if (index < FRAME) begin
      return index;
    end else if (index < FRAME + PROBE) begin
      return FRAMES * FRAME + (probe_swap ? PROBE : 0) + index - FRAME;
    end
    return index - PROBE;
  endfunction

  task automatic monitor_clear();
    last_write_edge = -1;
    first_write_edge = -1;
    pending_write_edge = -1;
    start_edge = -1;
    request_edge = -1;
    accept_edge = -1;
    first_accept_edge = -1;
    finish_edge = -1;
    swaps = 0;
    requests = 0;
    accepts = 0;
    last_start_swapped = 1'b0;
    sof_takes.delete();
    out_index = 0;
    out_check = 1'b0;
    probe_swap = 1'b0;
    conflict_run = 1'b0;
    conflict_keep = 1'b0;
    mismatches = '{default: 0};
  endtask

  always @(negedge clk_pix) begin
    if (monitor) begin
      automatic int now = edge_count + 1;
      automatic logic swapped = dut.u_smoother.front != front_seen;

      // SWAPS
      // A swap changes the front half at the edge of its frame_start, so it shows one sample later. A
      // frame_start on the cycle after the last grid write, or later, swaps; an earlier one does not.
      if (start_edge == edge_count) begin
        automatic logic rule = pending_write_edge >= 0 && pending_write_edge < start_edge;
        last_start_swapped = swapped;
        if (swapped != rule) begin
          error($sformatf("frame_start at edge %0d %s, but the last grid write %s", start_edge,
                          choose(swapped, "swaps", "does not swap"),
                          choose(pending_write_edge < 0, "is not waiting",
                                 $sformatf("was at edge %0d", pending_write_edge))));
        end
        if (swapped && dut.grid_valid !== 1'b1) begin
          error($sformatf("the swap at edge %0d leaves no valid grid", start_edge));
        end
      end else if (swapped) begin
        error($sformatf("the grid halves swap at edge %0d without a start of frame", edge_count));
      end
      if (swapped) begin
        swaps++;
        pending_write_edge = -1;
      end
      front_seen = dut.u_smoother.front;

      // START OF FRAME
      // The input register and the decode stage lie between the port and frame_start.
      if (dut.frame_start) begin
        start_edge = now;
        if (sof_takes.size() == 0) begin
          error($sformatf("frame_start at edge %0d with no start of frame taken", now));
        end else begin
          automatic int taken = sof_takes.pop_front();
          if (now != taken + 2) begin
            error($sformatf("start of frame taken at edge %0d reaches frame_start at edge %0d", taken, now));
          end
        end
      end

      // LAST GRID WRITE
      if (dut.u_smoother.grid_write[2] && dut.u_smoother.res_tile == 7'(LUMA_TILE)) begin
        last_write_edge = now;
        pending_write_edge = now;
        if (first_write_edge < 0) begin
          first_write_edge = now;
        end
      end

      // REQUESTS AND REFITS
      if (dut.refit_busy && !busy_seen) begin
        accepts++;
        accept_edge = edge_count;
        if (first_accept_edge < 0) begin
          first_accept_edge = edge_count;
        end
        if (request_edge != edge_count) begin
          error($sformatf("a refit starts at edge %0d without a request on that edge", edge_count));
        end
      end
      if (!dut.refit_busy && busy_seen) begin
        finish_edge = edge_count;
      end
      busy_seen = dut.refit_busy;
      if (dut.refit_req) begin
        requests++;
        request_edge = now;
      end

      // OUTPUT
      if (m_axis_tvalid) begin
        if (out_check) begin
          automatic logic [37:0] got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
          automatic logic [37:0] want;
          if (out_index >= (conflict_run ? FRAMES * FRAME : FRAMES * FRAME + PROBE)) begin
            error($sformatf("output pixel %0d at edge %0d beyond the expected stream", out_index, now));
          end else begin
            want = conflict_run ? conflict_expected[expected_index(out_index)][37:0]
                                : expected[expected_index(out_index)][37:0];
            if (got !== want) begin
              errors++;
              trial_errors++;
              mismatches[frame_of(out_index)]++;
              if (mismatches.sum() <= MISMATCH_LIMIT) begin
                $display("ERROR %s: output pixel %0d at edge %0d is %010x, expected %010x", trial_name, out_index,
                         now, got, want);
              end
            end
          end
        end
        out_index++;
      end
    end else begin
      front_seen = dut.u_smoother.front;
      busy_seen = dut.refit_busy;
    end
  end

  // DRIVER
  // The driver acts just after each falling edge, once the monitor has seen it: a beat offered there with
  // s_axis_tready high is taken at the next rising edge.
  logic in_frame_stream = 1'b0;

  task automatic tick();
    @(negedge clk_pix);
    #1;
  endtask

  task automatic reset_block();
    monitor = 1'b0;
    s_axis_tvalid = 1'b0;
    tick();
    rst_pix_n = 1'b0;
    repeat (8) tick();
    rst_pix_n = 1'b1;
    monitor_clear();
    while (!s_axis_tready) tick();
    reset_edge = edge_count + 1;
    monitor = 1'b1;
  endtask

  task automatic offer(input logic [35:0] data, input logic [1:0] user, input logic last, output int taken);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    while (!s_axis_tready) begin
      if (in_frame_stream) begin
        error($sformatf("s_axis_tready low at edge %0d within a frame", edge_count + 1));
      end
      tick();
    end
    taken = edge_count + 1;
    if (user == 2'b01) begin
      sof_takes.push_back(taken);
    end
    tick();
    s_axis_tvalid = 1'b0;
  endtask

  task automatic configure(int packet);
    int taken;
    for (int beat = 0; beat < CONFIG_BEATS; beat++) begin
      offer(config_words[packet * CONFIG_BEATS + beat][35:0], 2'b10, config_words[packet * CONFIG_BEATS + beat][36],
            taken);
    end
    repeat (IDLE_AFTER_CONFIG) tick();
  endtask

  task automatic send_frame(int frame, output int last);
    in_frame_stream = 1'b1;
    for (int index = 0; index < FRAME; index++) begin
      offer(pixels[frame * FRAME + index], index == 0 ? 2'b01 : 2'b00, 1'b0, last);
    end
    in_frame_stream = 1'b0;
  endtask

  task automatic idle_until(int edge_number);
    s_axis_tvalid = 1'b0;
    while (edge_count + 1 < edge_number) tick();
  endtask

  // REFIT CHECKS
  task automatic check_refit(string frame, int last, output int duration);
    duration = -1;
    while (request_edge <= last && edge_count - last < REQUEST_LIMIT) tick();
    if (request_edge <= last) begin
      error($sformatf("frame %s ended at edge %0d raises no refit request within %0d cycles", frame, last,
                      REQUEST_LIMIT));
      return;
    end
    tick();
    if (accept_edge != request_edge) begin
      error($sformatf("frame %s's refit request at edge %0d is dropped (refit running %0b, grid waiting %0b)",
                      frame, request_edge, dut.refit_busy, dut.grid_pending));
      return;
    end
    while ((last_write_edge < request_edge || finish_edge < request_edge)
           && edge_count - request_edge <= REFIT_LIMIT) begin
      tick();
    end
    if (last_write_edge < request_edge || last_write_edge - request_edge > REFIT_LIMIT) begin
      error($sformatf("frame %s's refit, requested at edge %0d, writes no last grid word within %0d cycles", frame,
                      request_edge, REFIT_LIMIT));
    end else begin
      duration = last_write_edge - request_edge;
    end
    if (finish_edge < request_edge || finish_edge - request_edge > REFIT_LIMIT) begin
      error($sformatf("frame %s's refit, requested at edge %0d, is still running %0d cycles later", frame,
                      request_edge, REFIT_LIMIT));
    end
  endtask

  task automatic report_mismatches();
    if (mismatches.sum() != 0) begin
      $display("ERROR %s: output pixels unlike the model's: A %0d, probe %0d, B %0d, C %0d, D %0d", trial_name,
               mismatches[0], mismatches[1], mismatches[2], mismatches[3], mismatches[4]);
    end
  endtask

  task automatic check_start(string frame, logic want_swap);
    tick();
    tick();
    if (start_edge < 0 || last_start_swapped !== want_swap) begin
      error($sformatf("the start of frame of %s at edge %0d %s", frame, start_edge,
                      choose(want_swap, "does not swap in the new grid", "swaps the halves")));
    end
  endtask

  task automatic drain();
    s_axis_tvalid = 1'b0;
    repeat (40) tick();
  endtask

  // MEASURING RUN
  int frame_end;                          // edge R of frame A's last pixel, counted from reset_edge
  int write_after = -1;                   // last grid write, cycles after R
  int boundary;                           // first swapping start of frame by the rule, cycles after R

  task automatic measure();
    int duration;
    trial_name = $sformatf("TERMS %0d measure", TERMS);
    trial_errors = 0;
    trial_messages = 0;
    reset_block();
    configure(0);
    out_check = 1'b1;
    send_frame(0, frame_end);
    frame_end -= reset_edge;
    check_refit("A", frame_end + reset_edge, duration);
    drain();
    report_mismatches();
    if (out_index != FRAME) begin
      error($sformatf("frame A gives %0d output pixels, expected %0d", out_index, FRAME));
    end
    if (duration < 0) begin
      return;
    end
    write_after = last_write_edge - reset_edge - frame_end;

    // A pixel taken at the port at edge e reaches frame_start at e + 2, which swaps if it comes after the
    // last grid write.
    boundary = write_after - 1;
  endtask

  // TRIALS
  logic trial_swapped [2 * SPAN + 1];

  task automatic trial(int offset);
    int last;
    int taken;
    int a_end;
    int wait_start;
    int duration [3];
    logic want_swap;
    string probe_grid;
    string durations;
    trial_name = $sformatf("TERMS %0d start of frame at R + %0d", TERMS, boundary + offset);
    trial_errors = 0;
    trial_messages = 0;
    reset_block();
    configure(0);
    out_check = 1'b1;

    // Frame A and its refit
    send_frame(0, a_end);
    if (a_end - reset_edge != frame_end) begin
      error($sformatf("frame A ends at edge %0d after the reset, not at edge %0d as in the measuring run",
                      a_end - reset_edge, frame_end));
    end

    // Probe frame at the chosen edge
    idle_until(a_end + boundary + offset);
    offer(pixels[FRAMES * FRAME], 2'b01, 1'b0, taken);
    if (taken != a_end + boundary + offset) begin
      error($sformatf("probe start of frame taken at edge %0d, not %0d", taken, a_end + boundary + offset));
    end
    want_swap = pending_write_edge >= 0 && pending_write_edge < taken + 2;
    probe_swap = want_swap;
    if (want_swap != (offset >= 0)) begin
      error($sformatf("the last grid write at edge %0d puts the probe taken at edge %0d %s the boundary",
                      pending_write_edge, taken, choose(want_swap, "past", "before")));
    end
    for (int index = 1; index < PROBE; index++) begin
      offer(pixels[FRAMES * FRAME + index], 2'b00, 1'b0, taken);
    end
    check_start("the probe frame", want_swap);
    trial_swapped[offset + SPAN] = last_start_swapped;

    // A's refit ends
    while (last_write_edge < 0 && edge_count - a_end < SEARCH_LIMIT) tick();
    wait_start = edge_count;
    while (finish_edge < 0 && edge_count - wait_start < REQUEST_LIMIT) tick();
    if (last_write_edge < 0) begin
      error("frame A's refit writes no last grid word");
    end else if (last_write_edge != a_end + write_after) begin
      $display("NOTE %s: A's last grid write at R + %0d, at R + %0d in the measuring run without the probe frame",
               trial_name, last_write_edge - a_end, write_after);
      if (offset >= 0) begin
        error("A's last grid write moves although the probe comes after it");
      end
    end
    if (finish_edge < 0) begin
      error($sformatf("frame A's refit is still running %0d cycles after its last grid write", REQUEST_LIMIT));
    end
    idle_until(taken + PROBE_GAP + 1);

    // Frame B on A's grid, and B's refit
    send_frame(1, last);
    check_start("frame B", !want_swap);
    check_refit("B", last, duration[0]);

    // Frame C on B's grid, and C's refit
    idle_until(last + BLANKING + 1);
    send_frame(2, last);
    check_start("frame C", 1'b1);
    check_refit("C", last, duration[1]);

    // Frame D on C's grid, and D's refit
    idle_until(last + BLANKING + 1);
    send_frame(3, last);
    check_start("frame D", 1'b1);
    check_refit("D", last, duration[2]);
    drain();
    if (out_index != FRAMES * FRAME + PROBE) begin
      error($sformatf("%0d output pixels, expected %0d", out_index, FRAMES * FRAME + PROBE));
    end
    report_mismatches();
    probe_grid = choose(trial_swapped[offset + SPAN], "on A's grid", "on the reference matrix");
    durations = "";
    foreach (duration[index]) begin
      string separator;
      string value;
      separator = choose(index == 2, " and ", ", ");
      value = choose(duration[index] < 0, "none", $sformatf("%0d", duration[index]));
      durations = index == 0 ? value : {durations, separator, value};
    end
    $display("TRIAL %s: probe frame %s, %0d swaps, %0d of %0d requests accepted, %s, %0d errors", trial_name,
             probe_grid, swaps, accepts, requests,
             {"last grid write of the refits of B, C and D ", durations, " cycles after the request"}, trial_errors);
  endtask

  // REFIT AT LINE 1
  // Frames stream back to back at a pixel a clock; the second one's line 1 requests a refit of the first.
  int line_request = -1;
  int line_write = -1;

  task automatic line_refit();
    int taken;
    trial_name = $sformatf("TERMS %0d refit at line 1", TERMS);
    trial_errors = 0;
    trial_messages = 0;
    reset_block();
    configure(1);
    in_frame_stream = 1'b1;
    for (int frame = 0; frame < LINE_FRAMES && (frame < 2 || first_write_edge < 0); frame++) begin
      for (int index = 0; index < FRAME; index++) begin
        offer(pixels[(frame % FRAMES) * FRAME + index], index == 0 ? 2'b01 : 2'b00, 1'b0, taken);
        if (frame == 1 && index == WIDTH) begin
          line_request = taken;
        end
      end
    end
    in_frame_stream = 1'b0;
    if (first_accept_edge <= line_request || first_accept_edge > line_request + REQUEST_LIMIT) begin
      error($sformatf("the line 1 request of the second frame (pixel taken at edge %0d) is not accepted",
                      line_request));
    end else if (first_write_edge < 0) begin
      error($sformatf("the refit requested at line 1 writes no last grid word within %0d frames", LINE_FRAMES));
    end else begin
      line_write = first_write_edge;
    end
    drain();
  endtask

  // BANK CONFLICT
  // Frame B completes while A's refit runs, so the next frame would write the bank that the refit reads. That
  // frame's start of frame is moved across the refit's last grid write: one that swaps in A's grid has found the
  // refit ended and must keep its frame, and one that does not swap must drop it.
  int conflict_end;                       // edge R of A's last pixel, counted from reset_edge
  int conflict_write = -1;                // A's last grid write, cycles after R
  int conflict_boundary;
  logic conflict_swapped [2 * SPAN + 1];

  // A and B, with A's refit running on bank 0 and B's end pointing the next frame at bank 0
  task automatic conflict_frames(output int a_end, output int b_end);
    int b_request;
    configure(CONFLICT_PACKET);
    out_check = 1'b1;
    conflict_run = 1'b1;
    send_frame(0, a_end);
    idle_until(a_end + CONFLICT_GAP);
    send_frame(1, b_end);
    b_request = request_edge;
    repeat (REQUEST_LIMIT) tick();
    if (accepts != 1 || !dut.refit_busy || dut.refit_read_bank !== 1'b0) begin
      error($sformatf("after frame B (last pixel at edge %0d) %0d refits were accepted, refit running %0b on bank %0b",
                      b_end, accepts, dut.refit_busy, dut.refit_read_bank));
    end
    if (TERMS == 2 && (b_request <= a_end || b_request > b_end)) begin
      error("A's refit is not requested by B's refit line");
    end
    if (dut.u_stats.next_bank !== 1'b0) begin
      error("frame B's end does not point the next frame at bank 0");
    end
    if (TERMS == 2) begin
      configure(0);
    end
  endtask

  task automatic measure_conflict();
    int a_end;
    int b_end;
    trial_name = $sformatf("TERMS %0d bank conflict measure", TERMS);
    trial_errors = 0;
    trial_messages = 0;
    reset_block();
    conflict_frames(a_end, b_end);
    while (last_write_edge < 0 && edge_count - b_end < SEARCH_LIMIT) tick();
    drain();
    report_mismatches();
    if (last_write_edge < 0) begin
      error("A's refit writes no last grid word");
      return;
    end
    conflict_end = a_end - reset_edge;
    conflict_write = last_write_edge - a_end;
    conflict_boundary = conflict_write - 1;
  endtask

  task automatic conflict_trial(int offset);
    int a_end;
    int b_end;
    int c_start;
    int c_end;
    int d_end;
    int duration [2];
    logic want_swap;
    trial_name = $sformatf("TERMS %0d bank conflict, C's start of frame at R + %0d", TERMS, conflict_boundary + offset);
    trial_errors = 0;
    trial_messages = 0;
    reset_block();
    conflict_frames(a_end, b_end);
    if (a_end - reset_edge != conflict_end) begin
      error($sformatf("frame A ends at edge %0d after the reset, not at edge %0d as in the measuring run",
                      a_end - reset_edge, conflict_end));
    end

    // Frame C from the chosen edge
    idle_until(a_end + conflict_boundary + offset);
    conflict_keep = offset >= 0;
    send_frame(2, c_end);
    c_start = start_edge - 2;
    if (c_start != a_end + conflict_boundary + offset) begin
      error($sformatf("C's start of frame taken at edge %0d, not %0d", c_start, a_end + conflict_boundary + offset));
    end
    if (last_write_edge < 0) begin
      error("A's refit writes no last grid word before C ends");
    end else if (last_write_edge != a_end + conflict_write) begin
      $display("NOTE %s: A's last grid write at R + %0d, at R + %0d in the measuring run without frame C",
               trial_name, last_write_edge - a_end, conflict_write);
      if (offset >= 0) begin
        error("A's last grid write moves although C starts after it");
      end
    end
    want_swap = last_write_edge >= 0 && last_write_edge < start_edge;
    conflict_swapped[offset + SPAN] = last_start_swapped;
    if (want_swap != (offset >= 0)) begin
      error($sformatf("the last grid write at edge %0d puts C's start of frame at edge %0d %s the boundary",
                      last_write_edge, c_start, choose(want_swap, "past", "before")));
    end

    // C kept: bank flip and an accepted refit of C. C dropped: neither.
    if (last_start_swapped) begin
      check_refit("C", c_end, duration[0]);
      if (dut.u_stats.next_bank !== 1'b1) begin
        error("frame C is kept but its end does not flip the bank");
      end
    end else begin
      repeat (REQUEST_LIMIT) tick();
      if (request_edge > c_end || accepts != 1) begin
        error($sformatf("frame C is dropped but raises a request at edge %0d", request_edge));
      end
      if (dut.u_stats.next_bank !== 1'b0) begin
        error("frame C is dropped but its end flips the bank");
      end
      duration[0] = -1;
    end

    // D on C's grid, or on A's if C was dropped
    idle_until(c_end + BLANKING + 1);
    send_frame(3, d_end);
    check_start("frame D", 1'b1);
    check_refit("D", d_end, duration[1]);
    drain();
    if (out_index != FRAMES * FRAME) begin
      error($sformatf("%0d output pixels, expected %0d", out_index, FRAMES * FRAME));
    end
    report_mismatches();
    $display("TRIAL %s: C %s, %0d swaps, %0d of %0d requests accepted, refit of C %s, %0d errors", trial_name,
             choose(conflict_swapped[offset + SPAN], "swaps in A's grid and is kept",
                    "runs on the reference matrix and is dropped"),
             swaps, accepts, requests, choose(duration[0] < 0, "none", $sformatf("%0d cycles", duration[0])),
             trial_errors);
  endtask

  // Trials swap exactly from the boundary on: the first swapping edge, or -1
  function automatic int swap_edge(logic swapped [2 * SPAN + 1], int base);
    for (int offset = -SPAN; offset <= SPAN; offset++) begin
      if (swapped[offset + SPAN] !== (offset >= 0)) begin
        return -1;
      end
    end
    return base;
  endfunction

  // SEQUENCE
  initial begin
    string pixel_file;
    string config_file;
    string expected_file;
    string conflict_file;
    int first_swap;

    if (!$value$plusargs("pixels=%s", pixel_file) || !$value$plusargs("config=%s", config_file)
        || !$value$plusargs("expected=%s", expected_file) || !$value$plusargs("conflict=%s", conflict_file)) begin
      $fatal(1, "+pixels, +config, +expected and +conflict are required");
    end
    pixels[PIXEL_WORDS] = '0;
    config_words[CONFIG_WORDS] = '0;
    expected[EXPECTED_WORDS] = '0;
    conflict_expected[CONFLICT_WORDS] = '0;
    $readmemh(pixel_file, pixels);
    $readmemh(config_file, config_words);
    $readmemh(expected_file, expected);
    $readmemh(conflict_file, conflict_expected);
    if (pixels[PIXEL_WORDS] != END_MARK || config_words[CONFIG_WORDS] != 40'(END_MARK)
        || expected[EXPECTED_WORDS] != 40'(END_MARK) || conflict_expected[CONFLICT_WORDS] != 40'(END_MARK)) begin
      $fatal(1, "a stimulus or expected-output file does not end where the bench expects");
    end

    rst_fab_n = 1'b1;
    measure();
    if (write_after < 0) begin
      errors++;
      $display("ERROR TERMS %0d: no last grid write after frame A, so no boundary to try", TERMS);
    end else begin
      $display("TERMS %0d: frame A's last pixel taken at edge R = %0d after the reset, last grid write at R + %0d",
               TERMS, frame_end, write_after);
      for (int offset = -SPAN; offset <= SPAN; offset++) begin
        trial(offset);
      end
      first_swap = swap_edge(trial_swapped, boundary);
      if (first_swap < 0) begin
        errors++;
        $display("ERROR TERMS %0d: the probe frames from R + %0d to R + %0d do not swap exactly from R + %0d", TERMS,
                 boundary - SPAN, boundary + SPAN, boundary);
      end else begin
        $display("refit TERMS %0d: last grid write at R + %0d, first swapping start of frame at R + %0d", TERMS,
                 write_after, first_swap);
      end
    end

    line_refit();
    if (line_write >= 0) begin
      $display("refit TERMS %0d at line 1: request at edge Q (first pixel of line 1 taken), last grid write at Q + %0d",
               TERMS, line_write - line_request);
    end

    measure_conflict();
    if (conflict_write < 0) begin
      errors++;
      $display("ERROR TERMS %0d: no last grid write after frame B, so no boundary to try", TERMS);
    end else begin
      $display("TERMS %0d bank conflict: frame A's last pixel at edge R = %0d after the reset, %s %0d", TERMS,
               conflict_end, "A's last grid write at R +", conflict_write);
      for (int offset = -SPAN; offset <= SPAN; offset++) begin
        conflict_trial(offset);
      end
      first_swap = swap_edge(conflict_swapped, conflict_boundary);
      if (first_swap < 0) begin
        errors++;
        $display("ERROR TERMS %0d: C's starts of frame from R + %0d to R + %0d do not swap exactly from R + %0d", TERMS,
                 conflict_boundary - SPAN, conflict_boundary + SPAN, conflict_boundary);
      end else begin
        $display("conflict TERMS %0d: last grid write at R + %0d, first swapping start of frame at R + %0d", TERMS,
                 conflict_write, first_swap);
      end
    end

    $display("TERMS %0d: %0d errors", TERMS, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
