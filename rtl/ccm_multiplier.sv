// Shared 36x36 signed multiplier and accumulator, pipelined, taking one digit of y a cycle.
module ccm_multiplier #(
  parameter int DIGIT = 12,
  parameter int TAG_BITS = 11
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                issue,            // taken when ready
  output logic                ready,
  output logic                idle,             // no digit or sum in flight
  input  logic signed [35:0]  x,
  input  logic [35:0]         y,                // fits in digits * DIGIT bits, signed unless y_unsigned
  input  logic                y_unsigned,
  input  logic [1:0]          digits,
  input  logic                load,             // the product starts a new sum at preset
  input  logic                subtract,
  input  logic [3:0]          preset,           // the sum starts at 2^preset - 1
  input  logic [TAG_BITS-1:0] tag,
  output logic                sum_valid,        // accumulator holds a finished product, with its tag
  output logic signed [71:0]  accumulator,
  output logic [TAG_BITS-1:0] sum_tag
);

  localparam int MAX_DIGITS = (36 + DIGIT - 1) / DIGIT;
  localparam int Y_BITS = MAX_DIGITS * DIGIT;

  // OPERANDS
  // Digits are taken least significant first; the last one carries the sign of y.
  logic                  take;
  logic                  busy;
  logic [1:0]            position;            // of the digit in digit
  logic [1:0]            last_position;
  logic                  operand_clk;
  logic signed [35:0]    x_hold;
  logic [Y_BITS-1:0]     y_wide;
  logic [Y_BITS-1:DIGIT] y_hold;               // digit 0 is taken straight from y
  logic                  y_hold_unsigned;
  logic                  hold_load;
  logic                  hold_subtract;
  logic [3:0]            hold_preset;
  logic [TAG_BITS-1:0]   hold_tag;
  logic                  more;
  logic [1:0]            next_position;
  logic [DIGIT-1:0]      next_bits;
  logic                  next_signed;
  logic signed [DIGIT:0] digit;

  assign y_wide = Y_BITS'(y);
  assign more = busy && position != last_position;
  assign ready = !more;
  assign take = issue && ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      position <= 2'd0;
      last_position <= 2'd0;
    end else if (take) begin
      busy <= 1'b1;
      position <= 2'd0;
      last_position <= digits - 2'd1;
    end else begin
      busy <= more;
      if (more) begin
        position <= position + 2'd1;
      end
    end
  end

  ccm_clock_gate u_operand_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    x_hold <= x;
    y_hold <= y_wide[Y_BITS-1:DIGIT];
    y_hold_unsigned <= y_unsigned;
    hold_load <= load;
    hold_subtract <= subtract;
    hold_preset <= preset;
    hold_tag <= tag;
  end

  // The digit register runs free: it takes digit 0 of a new operand, else the next digit of the one held.
  always_comb begin
    if (take) begin
      next_position = 2'd0;
      next_bits = y_wide[DIGIT-1:0];
      next_signed = digits == 2'd1 && !y_unsigned;
    end else begin
      next_position = position + 2'd1;
      next_bits = '0;
      for (int index = 1; index < MAX_DIGITS; index++) begin
        if (int'(next_position) == index) begin
          next_bits = y_hold[DIGIT * index +: DIGIT];
        end
      end
      next_signed = next_position == last_position && !y_hold_unsigned;
    end
  end

  always_ff @(posedge clk) begin
    digit <= {next_signed && next_bits[DIGIT-1], next_bits};
  end

  // PARTIAL PRODUCT
  logic                     part_valid;
  logic                     part_first;
  logic                     part_last;
  logic [1:0]               part_position;
  logic signed [36+DIGIT:0] part;
  logic                     part_load;
  logic                     part_subtract;
  logic [3:0]               part_preset;
  logic [TAG_BITS-1:0]      part_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_last <= 1'b0;
      part_position <= 2'd0;
    end else begin
      part_valid <= busy;
      part_first <= position == 2'd0;
      part_last <= position == last_position;
      part_position <= position;
    end
  end

  // The operand registers may take the next product while this digit is multiplied, so its controls follow it.
  always_ff @(posedge clk) begin
    part <= x_hold * digit;
    part_load <= hold_load;
    part_subtract <= hold_subtract;
    part_preset <= hold_preset;
    part_tag <= hold_tag;
  end

  assign idle = !busy && !part_valid && !sum_valid;

  // ACCUMULATE
  logic               accumulator_clk;
  logic signed [71:0] placed;
  logic signed [71:0] base;

  always_comb begin
    case (part_position)
      2'd1: placed = 72'(part) <<< DIGIT;
      2'd2: placed = 72'(part) <<< (2 * DIGIT);
      default: placed = 72'(part);
    endcase
    base = (part_load && part_first) ? (72'd1 << part_preset) - 72'd1 : accumulator;
  end

  ccm_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(part_valid),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= base + (placed ^ {72{part_subtract}}) + 72'(part_subtract);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= part_valid && part_last;
    end
  end

  always_ff @(posedge clk) begin
    sum_tag <= part_tag;
  end

endmodule
