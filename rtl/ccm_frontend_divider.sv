// Sequential divider for the tile geometry of the shadow frame size.
module ccm_frontend_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,              // an accepted size write, restarts a running sequence
  input  logic [10:0] width,
  input  logic [10:0] height,
  output logic        busy,
  output logic        done,               // last step of the sequence, busy falls after this edge
  output logic [7:0]  tile_w,
  output logic [7:0]  tile_h,
  output logic [8:0]  last_w,
  output logic [8:0]  last_h,
  output logic [16:0] rx,
  output logic [16:0] rx_last,
  output logic [16:0] ry,
  output logic [16:0] ry_last
);

  localparam logic [2:0] PHASE_TILE_W = 3'd0;
  localparam logic [2:0] PHASE_TILE_H = 3'd1;
  localparam logic [2:0] PHASE_RX = 3'd2;
  localparam logic [2:0] PHASE_RY = 3'd3;
  localparam logic [2:0] PHASE_RX_LAST = 3'd4;
  localparam logic [2:0] PHASE_RY_LAST = 3'd5;
  localparam logic [4:0] LAST_STEP = 5'd17;

  logic [2:0]  phase;
  logic [4:0]  step;
  logic [8:0]  remainder;
  logic [16:0] quotient;                  // dividend bits shift out as quotient bits shift in
  logic [8:0]  divisor;
  logic [8:0]  centre_dx;                 // cx_11 - cx_10
  logic [8:0]  centre_dy;                 // cy_7 - cy_6

  logic [16:0] dividend;
  logic [8:0]  next_divisor;
  logic [9:0]  partial;
  logic [9:0]  difference;
  logic        quotient_bit;
  logic [8:0]  next_remainder;
  logic [16:0] next_quotient;
  logic        load;
  logic        finish;

  // OPERAND SELECT
  always_comb begin
    case (phase)
      PHASE_TILE_W: begin
        dividend = {6'd0, width};
        next_divisor = 9'd12;
      end
      PHASE_TILE_H: begin
        dividend = {6'd0, height};
        next_divisor = 9'd8;
      end
      PHASE_RX: begin
        dividend = 17'h10000;
        next_divisor = {1'b0, tile_w};
      end
      PHASE_RY: begin
        dividend = 17'h10000;
        next_divisor = {1'b0, tile_h};
      end
      PHASE_RX_LAST: begin
        dividend = 17'h10000;
        next_divisor = centre_dx;
      end
      default: begin
        dividend = 17'h10000;
        next_divisor = centre_dy;
      end
    endcase
  end

  // RESTORING STEP
  assign partial = {remainder, quotient[16]};
  assign difference = partial - {1'b0, divisor};
  assign quotient_bit = ~difference[9];
  assign next_remainder = quotient_bit ? difference[8:0] : partial[8:0];
  assign next_quotient = {quotient[15:0], quotient_bit};

  assign load = busy & (step == 5'd0);
  assign finish = busy & (step == LAST_STEP);
  assign done = finish & (phase == PHASE_RY_LAST);

  // SEQUENCE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= PHASE_TILE_W;
      step <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      phase <= PHASE_TILE_W;
      step <= 5'd0;
    end else if (finish) begin
      busy <= ~done;
      phase <= phase + 3'd1;
      step <= 5'd0;
    end else if (busy) begin
      step <= step + 5'd1;
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= 9'd0;
      quotient <= dividend;
      divisor <= next_divisor;
    end else if (busy) begin
      remainder <= next_remainder;
      quotient <= next_quotient;
    end
  end

  // LAST COLUMN AND ROW
  // Recomputed on every busy cycle, so they settle two cycles after a new tile size and long before the last
  // two reciprocals load them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_w <= 9'd160;
      last_h <= 9'd150;
      centre_dx <= 9'd160;
      centre_dy <= 9'd150;
    end else if (busy) begin
      last_w <= 9'(width - 11'(11 * tile_w));
      last_h <= 9'(height - 11'(7 * tile_h));
      centre_dx <= 9'(tile_w) + 9'(last_w[8:1]) - 9'(tile_w[7:1]);
      centre_dy <= 9'(tile_h) + 9'(last_h[8:1]) - 9'(tile_h[7:1]);
    end
  end

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_w <= 8'd160;
      tile_h <= 8'd150;
      rx <= 17'd409;
      rx_last <= 17'd409;
      ry <= 17'd436;
      ry_last <= 17'd436;
    end else if (finish) begin
      case (phase)
        PHASE_TILE_W: tile_w <= next_quotient[7:0];
        PHASE_TILE_H: tile_h <= next_quotient[7:0];
        PHASE_RX: rx <= next_quotient;
        PHASE_RY: ry <= next_quotient;
        PHASE_RX_LAST: rx_last <= next_quotient;
        default: ry_last <= next_quotient;
      endcase
    end
  end

endmodule
