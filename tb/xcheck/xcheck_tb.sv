`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PIX_PERIOD_NS = 7.5;
  localparam real FAB_PERIOD_NS = 8.0;
  localparam real FAB_PHASE_NS = 1.37;
  localparam int TIMEOUT_CYCLES = 4000;
  localparam int LEAST_OUTPUTS = 200;
  localparam int OUTPUTS = 5;

  // CLOCKS
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;

  initial begin
    forever #(PIX_PERIOD_NS / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #(FAB_PHASE_NS);
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  end

  // DESIGN
  logic         rst_pix_n = 1'b1;
  logic         rst_fab_n = 1'b1;
  logic [35:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [1:0]   s_axis_tuser = '0;
  logic [35:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic [135:0] cross_in = '0;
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

  // RANDOM SOURCE
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // UNKNOWN MONITOR
  // Each output is judged on the falling edge of its clock from the first edge after its
  // reset was asserted, so the reset has acted on every flop it reaches.
  string output_name [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
                                   "cross_out"};
  int samples [OUTPUTS] = '{default: 0};
  int unknowns [OUTPUTS] = '{default: 0};
  realtime first_unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];
  bit pix_armed = 1'b0;
  bit fab_armed = 1'b0;

  task automatic judge(input int index, input bit unknown);
    samples[index]++;
    if (unknown) begin
      if (unknowns[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      last_unknown[index] = $realtime;
      unknowns[index]++;
    end
  endtask

  always @(negedge rst_pix_n) begin
    @(posedge clk_pix);
    pix_armed = 1'b1;
  end

  always @(negedge rst_fab_n) begin
    @(posedge clk_fab);
    fab_armed = 1'b1;
  end

  always @(negedge clk_pix) begin
    if (pix_armed) begin
      judge(0, $isunknown(s_axis_tready));
      judge(1, $isunknown(m_axis_tvalid));
      judge(2, $isunknown(m_axis_tlast));
      judge(3, $isunknown(m_axis_tuser));
    end
  end

  always @(negedge clk_fab) begin
    if (fab_armed) begin
      judge(4, $isunknown(cross_out));
    end
  end

  // FABRIC STIMULUS
  // The crossing word changes every cycle, and rst_fab_n is pulsed once in mid-run.
  initial begin
    #1;
    rst_fab_n = 1'b0;
    repeat (6) @(posedge clk_fab);
    #(FAB_PERIOD_NS / 8.0);
    rst_fab_n = 1'b1;
    repeat (300) @(posedge clk_fab);
    #(FAB_PERIOD_NS / 8.0);
    rst_fab_n = 1'b0;
    repeat (3) @(posedge clk_fab);
    #(FAB_PERIOD_NS / 8.0);
    rst_fab_n = 1'b1;
  end

  always @(negedge clk_fab) begin
    cross_in = {$urandom, $urandom, $urandom, $urandom, 8'($urandom)};
  end

  // PIXEL STIMULUS
  // Inputs change on the falling edge, so what is offered there meets the next rising edge.
  // A size packet starts the divider and the start of frame waits for it. Pixels then flow
  // with random input gaps and output stalls, and rst_pix_n falls once in mid-run.
  int taken = 0;
  int returned = 0;
  logic offered_valid = 1'b0;
  logic offered_ready = 1'b0;

  always @(negedge clk_pix) begin
    if (offered_valid === 1'b1 && offered_ready === 1'b1) begin
      returned++;
    end
    m_axis_tready = 4'(next_random()) != 4'd0;
    offered_valid = m_axis_tvalid;
    offered_ready = m_axis_tready;
  end

  task automatic beat(input logic [35:0] data, input logic [1:0] user, input logic last);
    logic ready_now;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      ready_now = s_axis_tready;
      @(negedge clk_pix);
    end while (ready_now !== 1'b1);
    s_axis_tvalid = 1'b0;
    taken++;
  endtask

  task automatic config_write(input logic [7:0] address, input logic [23:0] data, input logic last);
    beat({4'h0, address, data}, 2'b10, last);
  endtask

  task automatic pixels(input int count);
    for (int index = 0; index < count; index++) begin
      while (3'(next_random()) == 3'd0) begin
        @(negedge clk_pix);
      end
      beat({12'(next_random()), 12'(next_random()), 12'(next_random())}, {1'b0, index == 0}, 1'b0);
    end
  endtask

  bit finished = 1'b0;

  initial begin
    #1;
    rst_pix_n = 1'b0;
    repeat (8) @(posedge clk_pix);
    #(PIX_PERIOD_NS / 8.0);
    rst_pix_n = 1'b1;
    @(negedge clk_pix);

    config_write(8'h00, 24'd192, 1'b0);
    config_write(8'h01, 24'd64, 1'b0);
    config_write(8'h06, 24'd0, 1'b1);
    pixels(320);

    @(posedge clk_pix);
    #(PIX_PERIOD_NS / 8.0);
    rst_pix_n = 1'b0;
    repeat (4) @(posedge clk_pix);
    #(PIX_PERIOD_NS / 8.0);
    rst_pix_n = 1'b1;
    @(negedge clk_pix);

    pixels(260);
    repeat (40) @(negedge clk_pix);
    finished = 1'b1;
    report();
  end

  initial begin
    #(TIMEOUT_CYCLES * PIX_PERIOD_NS);
    report();
  end

  // RESULT
  task automatic report();
    int failed;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknowns[index] == 0) begin
        $display("XCHECK %s: %0d samples, none unknown", output_name[index], samples[index]);
      end else begin
        $display("XCHECK %s: %0d samples, %0d unknown, first at %0.2f ns, last at %0.2f ns", output_name[index],
                 samples[index], unknowns[index], first_unknown[index], last_unknown[index]);
      end
      if (unknowns[index] != 0 || samples[index] == 0) begin
        failed++;
      end
    end
    $display("XCHECK traffic: %0d beats taken, %0d pixels returned", taken, returned);
    if (!finished) begin
      $display("XCHECK stimulus did not finish within %0d cycles", TIMEOUT_CYCLES);
      failed++;
    end
    if (returned < LEAST_OUTPUTS) begin
      $display("XCHECK too little traffic: %0d pixels returned, at least %0d needed", returned, LEAST_OUTPUTS);
      failed++;
    end
    if (failed != 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endtask

endmodule
