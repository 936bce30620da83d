`timescale 1ns / 1ps

module ccm_tb;

  // PROGRAM OPCODES
  localparam logic [7:0] OP_FRAME = 8'h02;
  localparam logic [7:0] OP_BEATS = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_READY = 8'h05;
  localparam logic [7:0] OP_GAPS = 8'h06;
  localparam logic [7:0] OP_DRAIN = 8'h07;
  localparam logic [7:0] OP_RESET_PIX = 8'h08;
  localparam logic [7:0] OP_RESUME = 8'h09;
  localparam logic [7:0] OP_RESET_FAB = 8'h0A;
  localparam logic [7:0] OP_PROBE = 8'h0B;
  localparam logic [7:0] OP_MEASURE_BEGIN = 8'h0C;
  localparam logic [7:0] OP_MEASURE_END = 8'h0D;
  localparam logic [7:0] OP_MARK_REFIT = 8'h0E;
  localparam logic [7:0] OP_FAB_MODE = 8'h0F;
  localparam logic [7:0] OP_SCENE = 8'h10;
  localparam logic [7:0] OP_LOAD_WINDOW = 8'h11;
  localparam logic [7:0] OP_END = 8'hFF;
  localparam logic [7:0] OP_NONE = 8'h00;

  localparam logic [31:0] PROGRAM_MAGIC = 32'hCC3B_0001;
  localparam int PROGRAM_DEPTH = 1 << 16;
  localparam int EXPECTED_DEPTH = 1 << 18;
  localparam int SCENES = 8;
  localparam int TILES = 96;
  localparam int WINDOWS = 4;
  localparam int LATENCY = 14;
  localparam int MAX_IN_FLIGHT = 16;      // 14 pipeline positions, the skid buffer and the second input entry
  localparam int DIVIDER_WINDOW = 140;     // the divider's 128 cycles plus the decode stages
  localparam int READY_LOG = 256;
  localparam int ERROR_LIMIT = 10;
  localparam int DRAIN_LIMIT = 2000;
  localparam real FAB_PERIOD_NS = 8.0;
  localparam real FAB_PHASE_NS = 1.37;

  // CLOCKS
  real pix_period_ns;
  logic clk_pix;
  logic clk_fab;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period_ns)) begin
      pix_period_ns = 7.5;
    end
    clk_pix = 1'b0;
    forever #(pix_period_ns / 2.0) clk_pix = ~clk_pix;
  end

  // The fractional offset keeps the two clock edges apart, and the period difference walks them past each other.
  initial begin
    clk_fab = 1'b0;
    #(FAB_PHASE_NS);
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  end

  // DESIGN
  logic         rst_pix_n;
  logic         rst_fab_n;
  logic [35:0]  s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [1:0]   s_axis_tuser;
  logic [35:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic [135:0] cross_in;
  logic [135:0] cross_out;
  logic [8:0]   scan_out;

  ccm dut (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .cross_in(cross_in),
    .cross_out(cross_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // CASE FILES
  string test_name;
  string case_folder;
  logic [63:0] program_words [PROGRAM_DEPTH];
  logic [39:0] expected_words [EXPECTED_DEPTH];
  longint max_edges;
  logic print_figures;
  longint trace_from;                     // edges printed with +trace_from and +trace_to
  longint trace_to;

  // SCENES
  logic [63:0] scene_word0 [SCENES][TILES];
  logic [63:0] scene_word1 [SCENES][TILES];
  logic        scene_random [SCENES];

  // EDGES
  longint pix_edge;
  longint pix_assert_edge;
  longint pix_release_edge;
  longint fab_edge;
  longint fab_assert_edge;
  longint fab_release_edge;

  // SCOREBOARD
  typedef struct packed {
    logic [37:0] expect_word;             // {tuser, tlast, tdata}
    logic [37:0] alternate_word;          // probe pixel on the new grid
    logic        probe;
    logic        probe_first;
    logic        measure;
    logic [1:0]  window;
    logic        divider;
    logic        load;
    logic [63:0] take_edge;
  } entry_t;

  entry_t scoreboard [$];
  longint outputs_checked;
  longint outputs_flushed;

  // OUTPUT SIDE STATE
  logic [2:0]  ready_mode;
  logic [7:0]  ready_a;
  logic [7:0]  ready_b;
  logic        ready_level;
  int          ready_run;
  logic [7:0]  ready_history;             // bit k: m_axis_tready at edge pix_edge - k
  longint      last_ready_low_edge;
  logic        input_ready_log [READY_LOG];   // s_axis_tready as each edge sampled it
  logic        previous_m_valid;
  logic        previous_m_take;
  logic [37:0] previous_m_word;

  // RESET STATE
  logic   pix_in_reset;
  longint p0_edge;
  logic   pix_reset_armed;
  logic   pix_reset_fired;

  // INPUT SIDE STATE
  int          pc;
  int          expected_index;
  logic [7:0]  op;
  logic        offer_valid;
  logic [35:0] offer_data;
  logic [1:0]  offer_user;
  logic        offer_last;
  logic [38:0] offer_expect;
  logic [38:0] offer_alternate;
  logic        offer_probe;
  logic        offer_probe_first;
  logic [7:0]  gap_density;
  longint      last_take_edge;
  longint      size_write_edge;
  longint      divider_hold_until;
  logic        frame_divider;
  logic        measure_on;
  int          measure_window;
  logic        finished;
  longint      finish_edge;

  // frame operation
  int          frame_scene;
  int          frame_width;
  int          frame_height;
  int          frame_tile_w;
  int          frame_tile_h;
  int          frame_index;
  int          frame_end;
  logic [31:0] frame_checksum;
  logic [31:0] frame_expected_checksum;

  // beats, idle and probe operations
  int          beats_left;
  int          idle_left;
  int          probe_period;
  int          probe_max;
  int          probe_beats;
  int          probe_beat;
  int          probe_count;
  int          probe_pc;
  int          probe_expected;
  longint      probe_start_edge;
  longint      probe_sof_edge;            // edge that took the last probe's start of frame
  logic        probe_new_seen;

  // FABRIC DOMAIN STATE
  logic         fab_in_reset;
  longint       f0_edge;
  logic         fab_alternating;
  logic [135:0] crossing_history [8];

  // FIGURES
  longint window_count [WINDOWS];
  longint window_first [WINDOWS];
  longint window_last [WINDOWS];
  longint latency_max;
  longint refit_mark_edge;
  longint refit_cycles;
  int     crossing_measured;
  logic   crossing_consistent;
  longint crossing_checked;

  // load window for power, from the first pixel taken to the last one out
  logic   load_on;
  logic   load_declared;
  logic   load_sof_first;
  longint load_taken;
  longint load_out;
  real    load_from_ns;
  real    load_to_ns;

  // ERRORS
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR pix edge %0d, %0.1f ns: %s", pix_edge, $realtime, message);
    end
  endfunction

  function automatic void finish_run();
    finish_figures();
    $display("pixels checked %0d, outputs dropped by resets %0d, crossing words checked %0d",
             outputs_checked, outputs_flushed, crossing_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // PSEUDO-RANDOM SOURCES
  // Every generator is a 32-bit xorshift, mirrored bit for bit by the case generator for the pixels.
  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] pixel_state;
  logic [31:0] ready_state;
  logic [31:0] gap_state;
  logic [31:0] fab_state;

  function automatic logic [31:0] pixel_draw();
    pixel_state = xorshift(pixel_state);
    return pixel_state;
  endfunction

  // PIXEL SYNTHESIS
  function automatic int clamp_channel(int value);
    if (value < 0) return 0;
    if (value > 4095) return 4095;
    return value;
  endfunction

  function automatic logic [35:0] make_pixel(int scene, int tile);
    logic [63:0] word0;
    logic [63:0] word1;
    logic [31:0] draw;
    logic [31:0] span;
    int gain_r;
    int gain_b;
    int offset;
    int noise;
    int outlier;
    int period;
    int r;
    int b;
    int c;
    int r_out;
    int c_out;
    int b_out;

    if (scene_random[scene]) begin
      r_out = int'(pixel_draw() & 32'hFFF);
      c_out = int'(pixel_draw() & 32'hFFF);
      b_out = int'(pixel_draw() & 32'hFFF);
      return {r_out[11:0], c_out[11:0], b_out[11:0]};
    end

    word0 = scene_word0[scene][tile];
    word1 = scene_word1[scene][tile];
    gain_r = int'($signed(word0[63:48]));
    gain_b = int'($signed(word0[47:32]));
    offset = int'($signed(word0[31:16]));
    noise = int'(word0[15:8]);
    period = int'(word0[7:0]);
    outlier = int'($signed(word1[15:0]));

    draw = pixel_draw();
    span = 32'(word1[51:40]) + 32'd1;
    r = int'(word1[63:52]) + int'(draw % span);
    draw = pixel_draw();
    span = 32'(word1[27:16]) + 32'd1;
    b = int'(word1[39:28]) + int'(draw % span);
    r = clamp_channel(r);
    b = clamp_channel(b);

    c = ((gain_r * r + gain_b * b) >>> 14) + offset;
    draw = pixel_draw();
    span = 32'(2 * noise + 1);
    c = c + int'(draw % span) - noise;
    draw = pixel_draw();
    if (period != 0 && (draw % 32'(period)) == 32'd0) begin
      c = draw[31] ? c - outlier : c + outlier;
    end
    c = clamp_channel(c);
    return {r[11:0], c[11:0], b[11:0]};
  endfunction

  // RESET CONTROL
  // Resets change a little after a rising edge, so every falling edge sees settled outputs.
  // The reset falls at 0.1 ns, so asynchronously reset flops behind closed clock gates see an edge.
  initial begin
    rst_pix_n = 1'b1;
    #0.1;
    rst_pix_n = 1'b0;
    forever begin
      @(posedge clk_pix);
      #(pix_period_ns / 8.0);
      if (pix_edge == pix_release_edge) begin
        rst_pix_n = 1'b1;
      end
      if (pix_edge == pix_assert_edge) begin
        rst_pix_n = 1'b0;
      end
    end
  end

  // The reset falls at 0.1 ns, so asynchronously reset flops behind closed clock gates see an edge.
  initial begin
    rst_fab_n = 1'b1;
    #0.1;
    rst_fab_n = 1'b0;
    forever begin
      @(posedge clk_fab);
      #(FAB_PERIOD_NS / 8.0);
      if (fab_edge == fab_release_edge) begin
        rst_fab_n = 1'b1;
      end
      if (fab_edge == fab_assert_edge) begin
        rst_fab_n = 1'b0;
      end
    end
  end

  // SETUP
  initial begin
    errors = 0;
    pix_edge = 0;
    fab_edge = 0;
    pix_assert_edge = -1;
    pix_release_edge = 10;
    fab_assert_edge = -1;
    fab_release_edge = 12;
    pix_in_reset = 1'b1;
    p0_edge = -1;
    pix_reset_armed = 1'b0;
    pix_reset_fired = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    cross_in = '0;
    ready_mode = 3'd0;
    ready_a = 8'd0;
    ready_b = 8'd0;
    ready_level = 1'b1;
    ready_run = 0;
    ready_state = 32'd1;
    ready_history = 8'hFF;
    last_ready_low_edge = -100;
    previous_m_valid = 1'b0;
    previous_m_take = 1'b0;
    previous_m_word = '0;
    gap_state = 32'd1;
    gap_density = 8'd0;
    fab_state = 32'h1234_5678;
    pc = 2;
    expected_index = 0;
    op = OP_NONE;
    offer_valid = 1'b0;
    offer_data = '0;
    offer_user = '0;
    offer_last = 1'b0;
    offer_expect = '0;
    offer_alternate = '0;
    offer_probe = 1'b0;
    offer_probe_first = 1'b0;
    last_take_edge = -1;
    size_write_edge = -1000;
    divider_hold_until = -1;
    frame_divider = 1'b0;
    measure_on = 1'b0;
    measure_window = 0;
    finished = 1'b0;
    finish_edge = 0;
    outputs_checked = 0;
    outputs_flushed = 0;
    probe_new_seen = 1'b0;
    probe_sof_edge = -1000;
    latency_max = 0;
    refit_mark_edge = -1;
    refit_cycles = -1;
    crossing_measured = -1;
    crossing_consistent = 1'b1;
    crossing_checked = 0;
    load_on = 1'b0;
    load_declared = 1'b0;
    load_sof_first = 1'b0;
    load_taken = 0;
    load_out = 0;
    load_from_ns = -1.0;
    load_to_ns = -1.0;
    for (int w = 0; w < WINDOWS; w++) begin
      window_count[w] = 0;
      window_first[w] = -1;
      window_last[w] = -1;
    end
    for (int s = 0; s < SCENES; s++) begin
      scene_random[s] = 1'b0;
    end
    fab_in_reset = 1'b1;
    f0_edge = -1;
    fab_alternating = 1'b0;
    for (int k = 0; k < 8; k++) begin
      crossing_history[k] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    $readmemh({case_folder, "/", test_name, ".program.hex"}, program_words);
    $readmemh({case_folder, "/", test_name, ".expected.hex"}, expected_words);
    if (program_words[0][63:32] !== PROGRAM_MAGIC) begin
      $display("%s/%s.program.hex is missing or not a program", case_folder, test_name);
      $display("BENCH FAIL");
      $finish;
    end
    max_edges = longint'(program_words[0][31:0]);
    print_figures = program_words[1][0];
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -2;
    $display("run %s: watchdog at %0d pixel cycles, clk_pix %0.3f ns, clk_fab %0.3f ns",
             test_name, max_edges, pix_period_ns, FAB_PERIOD_NS);

    forever begin
      @(negedge clk_pix);
      pix_step();
    end
  end

  initial begin
    forever begin
      @(negedge clk_fab);
      fab_step();
    end
  end

  // PIXEL DOMAIN, ONE FALLING EDGE
  // Inputs set here are sampled at the next rising edge (pix_edge), and the outputs seen here are the values
  // that edge samples, so both handshakes of that edge are decided here.
  function automatic void pix_step();
    logic m_take;
    logic s_take;
    logic [37:0] got;

    pix_edge++;
    if (pix_edge > max_edges) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_edges));
      finish_run();
      return;
    end

    // RESET
    if (!rst_pix_n) begin
      if (!pix_in_reset) begin
        pix_in_reset = 1'b1;
        on_pix_reset();
      end
      if (pix_edge > 4 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        fail($sformatf("in reset: s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      end
    end else if (pix_in_reset) begin
      pix_in_reset = 1'b0;
      p0_edge = pix_edge;
    end
    if (!pix_in_reset && p0_edge >= 0 && pix_edge - p0_edge <= 3) begin
      if (pix_edge - p0_edge < 3 && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready high at P%0d after reset", pix_edge - p0_edge));
      end
      if (pix_edge - p0_edge == 3 && s_axis_tready !== 1'b1) begin
        fail("s_axis_tready low at P3 after reset");
      end
    end

    // OUTPUT HANDSHAKE
    m_axis_tready = next_ready();
    ready_history = {ready_history[6:0], m_axis_tready};
    if (!m_axis_tready) begin
      last_ready_low_edge = pix_edge;
    end
    got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (!pix_in_reset && previous_m_valid && !previous_m_take) begin
      if (m_axis_tvalid !== 1'b1 || got !== previous_m_word) begin
        fail($sformatf("m_axis changed before it was taken: was %h, now valid %b %h",
                       previous_m_word, m_axis_tvalid, got));
      end
    end
    m_take = !pix_in_reset && m_axis_tvalid === 1'b1 && m_axis_tready;
    if (m_take) begin
      check_output(got);
    end
    previous_m_valid = !pix_in_reset && m_axis_tvalid === 1'b1;
    previous_m_take = m_take;
    previous_m_word = got;

    // INPUT READY RULES
    input_ready_log[pix_edge % READY_LOG] = s_axis_tready === 1'b1;
    if (!pix_in_reset && p0_edge >= 0 && pix_edge - p0_edge > 3) begin
      if (scoreboard.size() > MAX_IN_FLIGHT) begin
        fail($sformatf("%0d pixels taken and not yet output, more than %0d", scoreboard.size(), MAX_IN_FLIGHT));
      end
      if (ready_history[4:1] == 4'b1111 && pix_edge > divider_hold_until && s_axis_tready !== 1'b1) begin
        fail("s_axis_tready low while m_axis_tready is high");
      end
    end

    // INPUT HANDSHAKE
    if (finished) begin
      s_axis_tvalid = 1'b0;
      if (scoreboard.size() == 0) begin
        finish_run();
      end else if (pix_edge - finish_edge > DRAIN_LIMIT) begin
        fail($sformatf("%0d pixels never came out", scoreboard.size()));
        finish_run();
      end
      return;
    end
    if (!offer_valid) begin
      driver_next();
    end
    s_axis_tvalid = offer_valid;
    s_axis_tdata = offer_valid ? offer_data : 36'd0;
    s_axis_tuser = offer_valid ? offer_user : 2'd0;
    s_axis_tlast = offer_valid ? offer_last : 1'b0;
    s_take = offer_valid && !pix_in_reset && s_axis_tready === 1'b1;
    if (pix_edge >= trace_from && pix_edge <= trace_to) begin
      $display("edge %0d: s valid %b ready %b user %b data %h | m valid %b ready %b user %b last %b data %h",
               pix_edge, s_axis_tvalid, s_axis_tready, s_axis_tuser, s_axis_tdata, m_axis_tvalid, m_axis_tready,
               m_axis_tuser, m_axis_tlast, m_axis_tdata);
    end
    if (s_take) begin
      on_take();
      offer_valid = 1'b0;
    end
  endfunction

  // OUTPUT CHECK
  function automatic void check_output(logic [37:0] got);
    entry_t entry;
    longint latency;

    if (scoreboard.size() == 0) begin
      fail($sformatf("output %h with no pixel in flight", got));
      return;
    end
    entry = scoreboard.pop_front();
    outputs_checked++;

    if (entry.probe) begin
      if (!probe_new_seen) begin
        if (got === entry.expect_word) begin
        end else if (got === entry.alternate_word && entry.probe_first) begin
          probe_new_seen = 1'b1;
          refit_cycles = longint'(entry.take_edge) - refit_mark_edge;
        end else begin
          fail($sformatf("probe pixel: expected %h (old grid) or %h (new grid), got %h",
                         entry.expect_word, entry.alternate_word, got));
        end
      end else if (got !== entry.alternate_word) begin
        fail($sformatf("probe pixel after the swap: expected %h, got %h", entry.alternate_word, got));
      end
    end else if (got !== entry.expect_word) begin
      fail($sformatf("pixel taken at edge %0d: expected %h, got %h (tuser, tlast, tdata)",
                     entry.take_edge, entry.expect_word, got));
    end

    latency = pix_edge - longint'(entry.take_edge);
    if (entry.divider && entry.expect_word[37] && last_ready_low_edge < longint'(entry.take_edge) - 16) begin
      check_divider_hold(longint'(entry.take_edge), latency - LATENCY);
    end
    if (latency < LATENCY) begin
      fail($sformatf("latency %0d below %0d", latency, LATENCY));
    end else if (entry.divider) begin
      if (latency > LATENCY + DIVIDER_WINDOW) begin
        fail($sformatf("latency %0d behind a divider wait", latency));
      end
    end else if (last_ready_low_edge < longint'(entry.take_edge) - 16 && latency != LATENCY) begin
      fail($sformatf("latency %0d with m_axis_tready high, expected %0d", latency, LATENCY));
    end

    if (entry.load) begin
      load_to_ns = edge_ns();
      load_out++;
    end

    if (entry.measure) begin
      if (window_first[entry.window] < 0) begin
        window_first[entry.window] = pix_edge;
      end
      window_last[entry.window] = pix_edge;
      window_count[entry.window]++;
      if (latency > latency_max) latency_max = latency;
    end
  endfunction

  // A start of frame held behind the divider delays its output by the hold, and s_axis_tready is low for
  // exactly the edges of the hold. Its output tells the hold, so the edges after its take are judged here.
  function automatic void check_divider_hold(longint take_edge, longint hold);
    logic expected;
    if (hold < 0 || hold > DIVIDER_WINDOW) return;
    for (longint edge_number = take_edge + 1; edge_number <= take_edge + hold + 1; edge_number++) begin
      expected = edge_number > take_edge + hold;
      if (input_ready_log[edge_number % READY_LOG] != expected) begin
        fail($sformatf("start of frame taken at edge %0d and held %0d cycles: s_axis_tready %b at edge %0d",
                       take_edge, hold, !expected, edge_number));
        return;
      end
    end
  endfunction

  function automatic logic next_ready();
    logic [31:0] draw;
    case (ready_mode)
      3'd1: begin
        if (ready_run == 0) begin
          ready_state = xorshift(ready_state);
          draw = ready_state;
          ready_level = draw[7:0] < ready_a;
          ready_run = 1 + int'(draw[23:8] % 16'(ready_b));
        end
        ready_run--;
        return ready_level;
      end
      3'd2: return (pix_edge % longint'(ready_b)) >= longint'(ready_a);
      3'd3: return 1'b0;
      3'd4: return pix_edge != probe_sof_edge + longint'(ready_a);
      default: return 1'b1;
    endcase
  endfunction

  // RESET DURING TRAFFIC
  function automatic void on_pix_reset();
    outputs_flushed += scoreboard.size();
    scoreboard.delete();
    previous_m_valid = 1'b0;
    previous_m_take = 1'b0;
    divider_hold_until = -1;
    frame_divider = 1'b0;
    offer_valid = 1'b0;
    if (!pix_reset_armed) begin
      fail("rst_pix_n fell with no reset in the program");
      return;
    end
    pix_reset_armed = 1'b0;
    pix_reset_fired = 1'b1;
    skip_to_resume();
  endfunction

  // The rest of the operation in progress, and every operation up to RESUME, is abandoned together with its
  // expected words.
  function automatic void skip_to_resume();
    logic [63:0] word;
    if (op == OP_FRAME) begin
      expected_index += frame_end - frame_index;
    end else if (op == OP_BEATS) begin
      for (int k = 0; k < beats_left; k++) begin
        if (!program_words[pc + k][41]) expected_index++;
      end
      pc += beats_left;
    end else if (op == OP_PROBE) begin
      fail("reset during a probe");
    end
    op = OP_NONE;
    while (1) begin
      word = program_words[pc];
      case (word[63:56])
        OP_RESUME: begin
          pc++;
          return;
        end
        OP_FRAME: begin
          expected_index += int'(program_words[pc + 2][21:0]);
          pc += 3;
        end
        OP_BEATS: begin
          for (int k = 1; k <= int'(word[31:0]); k++) begin
            if (!program_words[pc + k][41]) expected_index++;
          end
          pc += 1 + int'(word[31:0]);
        end
        OP_SCENE: pc += 1 + 2 * TILES;
        OP_END: begin
          fail("reset with no RESUME after it");
          return;
        end
        default: pc++;
      endcase
    end
  endfunction

  // PROGRAM INTERPRETER
  // Returns with a beat in offer_* or with an idle cycle. Operations that take no cycle run back to back.
  function automatic void driver_next();
    logic [63:0] word;
    int x;
    int y;
    int tile;

    while (1) begin
      if (op == OP_NONE) begin
        word = program_words[pc];
        op = word[63:56];
        case (op)
          OP_FRAME: begin
            frame_scene = int'(word[55:48]);
            frame_width = int'(word[42:32]);
            frame_height = int'(word[26:16]);
            frame_tile_w = frame_width / 12;
            frame_tile_h = frame_height / 8;
            pixel_state = program_words[pc + 1][63:32];
            frame_expected_checksum = program_words[pc + 1][31:0];
            frame_index = int'(program_words[pc + 2][53:32]);
            frame_end = frame_index + int'(program_words[pc + 2][21:0]);
            frame_checksum = 32'd0;
            pc += 3;
          end
          OP_BEATS: begin
            beats_left = int'(word[31:0]);
            pc++;
          end
          OP_IDLE: begin
            idle_left = int'(word[31:0]);
            pc++;
          end
          OP_READY: begin
            ready_mode = word[50:48];
            ready_a = word[47:40];
            ready_b = word[39:32];
            ready_state = word[31:0];
            ready_run = 0;
            if (ready_mode == 3'd1 && ready_b == 8'd0) ready_b = 8'd1;
            if (ready_mode == 3'd2 && ready_b == 8'd0) ready_b = 8'd1;
            op = OP_NONE;
            pc++;
            continue;
          end
          OP_GAPS: begin
            gap_density = word[47:40];
            gap_state = word[31:0];
            op = OP_NONE;
            pc++;
            continue;
          end
          OP_DRAIN: pc++;
          OP_RESET_PIX: begin
            pix_assert_edge = pix_edge + longint'(word[47:24]);
            pix_release_edge = pix_assert_edge + longint'(word[23:0]);
            pix_reset_armed = 1'b1;
            pix_reset_fired = 1'b0;
            op = OP_NONE;
            pc++;
            continue;
          end
          OP_RESUME: begin
            if (!pix_reset_fired) begin
              fail("the program reached RESUME before the reset cut the traffic");
            end
            pix_reset_fired = 1'b0;
            op = OP_NONE;
            pc++;
            continue;
          end
          OP_RESET_FAB: begin
            fab_assert_edge = fab_edge + longint'(word[47:24]);
            fab_release_edge = fab_assert_edge + longint'(word[23:0]);
            op = OP_NONE;
            pc++;
            continue;
          end
          OP_PROBE: begin
            probe_period = int'(word[55:40]);
            probe_max = int'(word[39:16]);
            probe_beats = int'(word[15:0]);
            probe_pc = pc + 1;
            probe_expected = expected_index;
            probe_beat = 0;
            probe_count = 0;
            probe_new_seen = 1'b0;
            probe_start_edge = pix_edge;
            pc += 1 + probe_beats;
          end
          OP_MEASURE_BEGIN: begin
            measure_on = 1'b1;
            measure_window = int'(word[1:0]);
            op = OP_NONE;
            pc++;
            continue;
          end
          OP_MEASURE_END: begin
            measure_on = 1'b0;
            op = OP_NONE;
            pc++;
            continue;
          end
          OP_MARK_REFIT: begin
            refit_mark_edge = last_take_edge;
            op = OP_NONE;
            pc++;
            continue;
          end
          OP_LOAD_WINDOW: begin
            load_on = word[0];
            load_declared = 1'b1;
            op = OP_NONE;
            pc++;
            continue;
          end
          OP_FAB_MODE: begin
            fab_alternating = word[0];
            op = OP_NONE;
            pc++;
            continue;
          end
          OP_SCENE: begin
            scene_random[word[50:48]] = word[0];
            for (int t = 0; t < TILES; t++) begin
              scene_word0[word[50:48]][t] = program_words[pc + 1 + 2 * t];
              scene_word1[word[50:48]][t] = program_words[pc + 2 + 2 * t];
            end
            op = OP_NONE;
            pc += 1 + 2 * TILES;
            continue;
          end
          OP_END: begin
            finished = 1'b1;
            finish_edge = pix_edge;
            return;
          end
          default: begin
            fail($sformatf("unknown operation %h at program word %0d", word, pc));
            finished = 1'b1;
            finish_edge = pix_edge;
            return;
          end
        endcase
      end

      case (op)
        OP_FRAME: begin
          if (frame_index >= frame_end) begin
            if (frame_checksum != frame_expected_checksum) begin
              fail($sformatf("pixels of scene %0d differ from the case generator's (checksum %h, expected %h)",
                             frame_scene, frame_checksum, frame_expected_checksum));
            end
            op = OP_NONE;
            continue;
          end
          if (gap()) return;
          x = frame_index % frame_width;
          y = frame_index / frame_width;
          tile = 12 * ((y / frame_tile_h > 7) ? 7 : y / frame_tile_h) + ((x / frame_tile_w > 11) ? 11 : x / frame_tile_w);
          offer_data = make_pixel(frame_scene, tile);
          offer_user = {1'b0, frame_index == 0};
          offer_last = pixel_state[7];          // ignored on pixel beats, so it carries junk
          offer_expect = expected_words[expected_index][38:0];
          offer_probe = 1'b0;
          offer_valid = 1'b1;
          return;
        end
        OP_BEATS: begin
          if (beats_left == 0) begin
            op = OP_NONE;
            continue;
          end
          if (gap()) return;
          word = program_words[pc];
          offer_data = word[35:0];
          offer_user = word[41:40];
          offer_last = word[42];
          offer_expect = word[41] ? 39'd0 : expected_words[expected_index][38:0];
          offer_probe = 1'b0;
          offer_valid = 1'b1;
          return;
        end
        OP_IDLE: begin
          if (idle_left == 0) begin
            op = OP_NONE;
            continue;
          end
          idle_left--;
          return;
        end
        OP_DRAIN: begin
          if (scoreboard.size() == 0) begin
            op = OP_NONE;
            continue;
          end
          return;
        end
        OP_PROBE: begin
          if (probe_beat < probe_beats) begin
            word = program_words[probe_pc + probe_beat];
            offer_data = word[35:0];
            offer_user = word[41:40];
            offer_last = word[42];
            offer_expect = expected_words[probe_expected + probe_beat][38:0];
            offer_alternate = expected_words[probe_expected + probe_beats + probe_beat][38:0];
            offer_probe = 1'b1;
            offer_probe_first = probe_beat == 0;
            offer_valid = 1'b1;
            return;
          end
          if (pix_edge < probe_start_edge + longint'(probe_period)) return;
          if (probe_new_seen) begin
            expected_index = probe_expected + 2 * probe_beats;
            op = OP_NONE;
            continue;
          end
          probe_count++;
          if (probe_count >= probe_max) begin
            fail($sformatf("no probe showed the new grid after %0d probes", probe_count));
            expected_index = probe_expected + 2 * probe_beats;
            op = OP_NONE;
            continue;
          end
          probe_beat = 0;
          probe_start_edge = pix_edge;
          continue;
        end
        default: begin
          fail($sformatf("operation %h left running", op));
          op = OP_NONE;
        end
      endcase
    end
  endfunction

  function automatic logic gap();
    if (gap_density == 8'd0) return 1'b0;
    gap_state = xorshift(gap_state);
    return gap_state[7:0] < gap_density;
  endfunction

  // A beat is taken at the coming edge.
  function automatic void on_take();
    entry_t entry;
    int address;
    int data;

    last_take_edge = pix_edge;

    if (offer_user[1]) begin
      address = int'(offer_data[31:24]);
      data = int'(offer_data[23:0]);
      if ((address == 0 && data >= 192 && data <= 2047) || (address == 1 && data >= 64 && data <= 2047)) begin
        size_write_edge = pix_edge;
      end
      if (op == OP_BEATS) begin
        beats_left--;
        pc++;
      end
      return;
    end

    if (offer_user[0]) begin
      frame_divider = pix_edge - size_write_edge <= DIVIDER_WINDOW;
      divider_hold_until = frame_divider ? size_write_edge + DIVIDER_WINDOW : -1;
    end

    if (offer_probe ? 1'b1 : offer_expect[38]) begin
      entry.expect_word = offer_expect[37:0];
      entry.alternate_word = offer_alternate[37:0];
      entry.probe = offer_probe;
      entry.probe_first = offer_probe_first;
      entry.measure = measure_on;
      entry.window = measure_window[1:0];
      entry.divider = frame_divider;
      entry.load = load_on;
      entry.take_edge = pix_edge;
      scoreboard.push_back(entry);
      if (load_on) begin
        if (load_taken == 0) begin
          load_from_ns = edge_ns();
          load_sof_first = offer_user[0];
        end
        load_taken++;
      end
    end

    case (op)
      OP_FRAME: begin
        frame_checksum = frame_checksum * 32'd33 + offer_data[31:0] + 32'(offer_data[35:32]);
        frame_index++;
        expected_index++;
      end
      OP_BEATS: begin
        beats_left--;
        pc++;
        expected_index++;
      end
      OP_PROBE: begin
        if (offer_probe_first) probe_sof_edge = pix_edge;
        probe_beat++;
      end
      default: fail("beat taken outside an operation");
    endcase
  endfunction

  // FIGURES
  // pix_step runs on the falling edge ahead of the rising edge whose handshakes it decides.
  function automatic real edge_ns();
    return $realtime + pix_period_ns / 2.0;
  endfunction

  function automatic void finish_load_window();
    if (!load_declared) return;
    if (load_on) begin
      fail("the load window is still open at the end of the program");
    end else if (load_taken == 0) begin
      fail("no pixel was taken in the load window");
    end else if (!load_sof_first) begin
      fail("the load window does not open on a start of frame");
    end else if (load_out != load_taken) begin
      fail($sformatf("the load window took %0d pixels and returned %0d", load_taken, load_out));
    end else begin
      $display("load window: %0d pixels, %0.2f ns to %0.2f ns", load_taken, load_from_ns, load_to_ns);
      $display("FIGURE load_from_ns %0d", longint'($floor(load_from_ns)));
      $display("FIGURE load_to_ns %0d", longint'($ceil(load_to_ns)));
    end
  endfunction

  function automatic void finish_figures();
    longint rate;
    longint rate_min;
    finish_load_window();
    rate_min = -1;
    for (int w = 0; w < WINDOWS; w++) begin
      if (window_count[w] > 0) begin
        rate = window_count[w] * 1000 / (window_last[w] - window_first[w] + 1);
        $display("window %0d: %0d pixels out in %0d cycles", w, window_count[w], window_last[w] - window_first[w] + 1);
        if (rate < 1000) begin
          fail($sformatf("window %0d: %0d output pixels per 1000 cycles", w, rate));
        end
        if (rate_min < 0 || rate < rate_min) rate_min = rate;
      end
    end
    if (!print_figures) return;
    if (rate_min < 0 || refit_cycles < 0 || crossing_measured < 0 || !crossing_consistent) begin
      fail("a figure was not measured");
    end
    $display("FIGURE pixels_per_kcycle %0d", rate_min);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE crossing_cycles %0d", crossing_measured);
    $display("FIGURE refit_cycles %0d", refit_cycles);
  endfunction

  // FABRIC DOMAIN, ONE FALLING EDGE
  function automatic logic [135:0] fab_word();
    logic [135:0] word;
    word = '0;
    if (fab_alternating) begin
      return fab_edge[0] ? {17{8'h55}} : {17{8'hAA}};
    end
    for (int k = 0; k < 5; k++) begin
      fab_state = xorshift(fab_state);
      word = {word[103:0], fab_state};
    end
    return word;
  endfunction

  function automatic void fab_step();
    longint age;
    int found;

    fab_edge++;
    if (!rst_fab_n) begin
      fab_in_reset = 1'b1;
      if (fab_edge > 3 && cross_out !== '0) begin
        fail($sformatf("cross_out %h while rst_fab_n is low", cross_out));
      end
    end else if (fab_in_reset) begin
      fab_in_reset = 1'b0;
      f0_edge = fab_edge;
    end

    if (!fab_in_reset && f0_edge >= 0) begin
      age = fab_edge - f0_edge;
      if (age <= 3) begin
        if (cross_out !== '0) begin
          fail($sformatf("cross_out %h at F%0d after the fabric reset", cross_out, age));
        end
      end else begin
        crossing_checked++;
        if (cross_out !== crossing_history[(fab_edge - 2) & 7]) begin
          fail($sformatf("fab edge %0d: cross_out %h, expected %h", fab_edge, cross_out,
                         crossing_history[(fab_edge - 2) & 7]));
        end
        if (!fab_alternating) begin
          found = -1;
          for (int k = 1; k < 7; k++) begin
            if (found < 0 && cross_out === crossing_history[(fab_edge - k) & 7]) found = k;
          end
          if (crossing_measured < 0) crossing_measured = found;
          if (found != crossing_measured) crossing_consistent = 1'b0;
        end
      end
    end

    cross_in = fab_word();
    crossing_history[fab_edge & 7] = cross_in;
  endfunction

endmodule
