// Radix-2 restoring divider for the solver, one quotient bit a cycle.
module ccm_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load_divisor,
  input  logic [35:0]        divisor_in,
  input  logic               start,
  input  logic [49:0]        dividend,          // magnitude; the quotient saturates at 32767
  input  logic               negative,
  input  logic [1:0]         destination_in,
  output logic [4:0]         remaining,         // cycles until done, 0 when idle
  output logic               done,
  output logic [1:0]         destination,
  output logic signed [15:0] quotient
);

  logic [4:0]  count;
  logic [35:0] divisor;
  logic [34:0] partial;
  logic [15:0] bits;                            // dividend bits still to come, then quotient bits
  logic        zero;
  logic        sign;
  logic        divisor_clk;

  assign remaining = count;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
      done <= 1'b0;
      destination <= 2'd0;
    end else begin
      done <= count == 5'd1;
      if (start) begin
        count <= 5'd16;
        destination <= destination_in;
      end else if (count != 5'd0) begin
        count <= count - 5'd1;
      end
    end
  end

  // STEP
  // The first of the 16 steps compares the dividend's top bits with the divisor, so its quotient bit is the
  // saturation flag and the remaining 15 bits are the quotient.
  logic [35:0] shifted;
  logic [36:0] difference;
  logic        fits;

  assign shifted = {partial[34:0], bits[15]};
  assign difference = {1'b0, shifted} - {1'b0, divisor};
  assign fits = !difference[36];

  ccm_clock_gate u_divisor_gate (
    .clk(clk),
    .enable(load_divisor),
    .test_enable(scan_en),
    .gated_clk(divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor <= divisor_in;
  end

  // The step registers run free; their value counts only from a start to the done cycle.
  always_ff @(posedge clk) begin
    if (start) begin
      partial <= {1'b0, dividend[49:16]};
      bits <= dividend[15:0];
      sign <= negative;
    end else begin
      partial <= fits ? difference[34:0] : shifted[34:0];
      bits <= {bits[14:0], fits};
    end
  end

  // A zero dividend gives 0 even against a zero divisor, so it is noted before the first step changes it.
  always_ff @(posedge clk) begin
    if (count == 5'd16) begin
      zero <= partial == 35'd0 && bits == 16'd0;
    end
  end

  // RESULT
  logic [14:0] magnitude;

  assign magnitude = bits[15] ? 15'h7fff : bits[14:0];
  assign quotient = zero ? 16'sd0 : (sign ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude}));

  // A new division may start on the done cycle, while the result is taken, but never earlier.
  assert property (@(posedge clk) disable iff (!rst_n) !(start && count != 5'd0));

endmodule
