// Self-checking testbench of the crossing bus behind its reset synchronizer.
module tb_ccm_crossing;

  logic clk = 1'b0;
  logic rst_fab_n = 1'b1;
  logic test_mode = 1'b0;
  logic rst_n;
  logic [135:0] cross_in = '0;
  logic [135:0] cross_out;

  always #4 clk = ~clk;

  ccm_reset_sync u_reset_sync (
    .clk(clk),
    .reset_n(rst_fab_n),
    .test_mode(test_mode),
    .sync_reset_n(rst_n)
  );

  ccm_crossing u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .cross_in(cross_in),
    .cross_out(cross_out)
  );

  int errors = 0;
  int cycle = 0;
  int checked = 0;
  int release_edge = -1000;
  bit in_reset = 1'b0;
  bit started = 1'b0;                     // no check before the first reset
  logic [135:0] history [3];

  task automatic fail(string message);
    if (errors < 20) begin
      $display("ERROR at edge %0d: %s", cycle, message);
    end
    errors++;
  endtask

  function automatic logic [135:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, 8'($urandom)};
  endfunction

  // A new word before every edge.
  always @(negedge clk) begin
    cross_in = random_word();
  end

  // cross_out sampled at edge E holds the word sampled at E - 2, and 0 while the pipe refills after a reset.
  always @(posedge clk) begin
    int first_out;
    cycle++;
    first_out = release_edge + (test_mode ? 2 : 4);
    if (started && (in_reset || cycle < first_out)) begin
      if (cross_out !== '0) begin
        fail($sformatf("cross_out %h not 0 (release edge %0d)", cross_out, release_edge));
      end
    end else if (started) begin
      checked++;
      if (cross_out !== history[1]) begin
        fail($sformatf("cross_out %h, expected %h", cross_out, history[1]));
      end
    end
    history[1] = history[0];
    history[0] = cross_in;
  end

  task automatic pulse_reset(int cycles, bit bypass);
    @(negedge clk);
    #1.5;
    test_mode = bypass;
    rst_fab_n = 1'b0;
    in_reset = 1'b1;
    started = 1'b1;
    #0.1;
    if (cross_out !== '0) begin
      fail("cross_out not cleared by the asynchronous reset");
    end
    repeat (cycles) @(negedge clk);
    #2.5 rst_fab_n = 1'b1;
    @(posedge clk);
    #0.1;
    release_edge = cycle;
    in_reset = 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    pulse_reset(4, 1'b0);
    repeat (500) @(negedge clk);
    pulse_reset(1, 1'b0);
    repeat (37) @(negedge clk);
    pulse_reset(9, 1'b0);
    repeat (1000) @(negedge clk);
    pulse_reset(3, 1'b1);
    repeat (200) @(negedge clk);
    pulse_reset(2, 1'b0);
    repeat (200) @(negedge clk);
    $display("crossing: %0d words checked over %0d edges, 5 resets", checked, cycle);
    if (errors != 0 || checked < 1900) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
