`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int PIXEL_CHAINS = 8;
  localparam int MAX_EDGES = 8192;
  localparam real PERIOD_NS = 40.0;
  localparam real FAB_PHASE_NS = 13.0;

  // CHAIN LENGTHS
  int length [CHAINS];
  int edges;

  initial begin
    int longest;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
        $fatal(1, "no length for chain %0d (+length%0d=N)", k, k);
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    edges = 2 * longest + 16;
    if (edges > MAX_EDGES) begin
      $fatal(1, "chains too long for the pattern store");
    end
  end

  // PATTERNS
  // Each chain gets its own xorshift sequence, so a chain read out on another chain's port fails.
  bit pattern [CHAINS][MAX_EDGES];

  initial begin
    logic [31:0] state;
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (k + 1));
      for (int e = 0; e < MAX_EDGES; e++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][e] = state[0];
      end
    end
  end

  // CLOCKS
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;

  initial begin
    forever #(PERIOD_NS / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #(FAB_PHASE_NS);
    forever #(PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  end

  // DESIGN IN SHIFT MODE
  // Resets stay released; test_mode routes the ports straight to the flops, so nothing
  // clears them and every flop starts unknown.
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic s_axis_tready;
  logic [35:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic [135:0] cross_out;

  ccm dut (
    .clk_pix(clk_pix),
    .rst_pix_n(1'b1),
    .s_axis_tdata(36'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(2'd0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .clk_fab(clk_fab),
    .rst_fab_n(1'b1),
    .cross_in(136'd0),
    .cross_out(cross_out),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT AND COMPARE
  // The bit driven ahead of edge e must be on scan_out after edge e + length - 1,
  // that is after exactly length edges. Both are handled on the falling edge.
  int pix_edge = 0;
  int fab_edge = 0;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      checked[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end
  end

  task automatic compare(input int k, input int edge_index);
    int source;
    source = edge_index - length[k] + 1;
    if (source < 0 || edge_index >= edges) begin
      return;
    end
    checked[k]++;
    if (scan_out[k] !== pattern[k][source]) begin
      if (mismatches[k] == 0) begin
        first_mismatch[k] = edge_index;
        $display("chain %0d: scan_out %b after edge %0d, expected %b (bit %0d)", k, scan_out[k],
                 edge_index, pattern[k][source], source);
      end
      mismatches[k]++;
    end
  endtask

  initial begin
    #1;
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern[k][0];
    end
  end

  always @(negedge clk_pix) begin
    for (int k = 0; k < PIXEL_CHAINS; k++) begin
      compare(k, pix_edge);
      scan_in[k] = pattern[k][pix_edge + 1];
    end
    pix_edge++;
  end

  always @(negedge clk_fab) begin
    compare(PIXEL_CHAINS, fab_edge);
    scan_in[PIXEL_CHAINS] = pattern[PIXEL_CHAINS][fab_edge + 1];
    fab_edge++;
  end

  // RESULT
  initial begin
    int failed;
    wait (edges > 0);
    wait (pix_edge > edges && fab_edge > edges);
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("CHAIN %0d length %0d checked %0d mismatches %0d first %0d", k, length[k], checked[k],
               mismatches[k], first_mismatch[k]);
      if (mismatches[k] != 0 || checked[k] < length[k]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
