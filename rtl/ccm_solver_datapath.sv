// Solver datapath: operands, multiplier, write-back, divider and the result register.
module ccm_solver_datapath
  import ccm_pkg::*;
  import ccm_solver_pkg::*;
#(
  parameter int TERMS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 config_load,
  input  ccm_cfg_t             cfg,

  input  logic                 stat_load,
  input  logic [383:0]         stat_data,
  output logic                 count_low,

  input  logic                 issue,
  input  x_t                   x_select,
  input  y_t                   y_select,
  input  alu_t                 alu,
  input  preset_t              preset,
  input  action_t              action,
  output logic                 multiplier_ready,
  output logic                 pipeline_idle,

  input  logic                 clear,
  input  logic [3:0]           clear_trackers,
  input  logic                 reference,
  input  logic [1:0]           reference_select,

  output logic                 write_valid,
  output logic [3:0]           write_index,
  output logic                 quotient_valid,
  output logic [1:0]           quotient_destination,
  output logic                 division_started,
  output logic [4:0]           divider_remaining,
  output logic                 det_done,
  output logic                 det_ok,
  output logic                 result_written,

  input  logic                 result_open,
  input  logic [6:0]           tile,
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [6:0]           res_tile,
  output logic [191:0]         res_coef,
  output logic [3:0]           res_k
);

  localparam int REGISTERS = (TERMS == 4) ? 14 : 5;
  localparam int Y_REGISTERS = (TERMS == 4) ? 12 : 3;
  localparam int MOMENTS = (TERMS == 4) ? 9 : 5;

  // LATCHED REGISTER SET
  logic               config_clk;
  logic [15:0]        min_count;
  logic [23:0]        det_min;
  logic signed [15:0] a_ref;
  logic signed [15:0] b_ref;
  logic signed [15:0] c_ref;
  logic signed [15:0] matrix [9];

  ccm_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    min_count <= cfg.min_count;
    det_min <= cfg.det_min;
    a_ref <= cfg.a_ref;
    b_ref <= cfg.b_ref;
    c_ref <= cfg.c_ref;
    res_k <= cfg.smooth_k;
    for (int index = 0; index < 9; index++) begin
      matrix[index] <= cfg.matrix[index];
    end
  end

  // TILE WORD
  // The second moments go straight into the registers that later hold the centred entries.
  logic        sums_clk;
  logic [15:0] count;
  logic [27:0] sum_r;
  logic [27:0] sum_b;
  logic [27:0] sum_c;
  logic [27:0] sum_m;
  logic [31:0] moment [MOMENTS];

  always_comb begin
    for (int index = 0; index < MOMENTS; index++) begin
      if (TERMS == 4) begin
        moment[index] = {stat_data[128 + 28 * index +: 28], 4'b0000};
      end else begin
        moment[index] = stat_data[108 + 40 * index +: 32];
      end
    end
  end

  ccm_clock_gate u_sums_gate (
    .clk(clk),
    .enable(stat_load),
    .test_enable(scan_en),
    .gated_clk(sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    count <= stat_data[15:0];
  end

  assign count_low = count < min_count || count == 16'd0;

  generate
    if (TERMS >= 3) begin : g_sums
      always_ff @(posedge sums_clk) begin
        sum_r <= stat_data[43:16];
        sum_b <= stat_data[71:44];
        sum_c <= stat_data[99:72];
      end
    end else begin : g_no_sums
      assign sum_r = 28'd0;
      assign sum_b = 28'd0;
      assign sum_c = 28'd0;
    end
    if (TERMS == 4) begin : g_sum_m
      always_ff @(posedge sums_clk) begin
        sum_m <= stat_data[127:100];
      end
    end else begin : g_no_sum_m
      assign sum_m = 28'd0;
    end
  endgenerate

  // FIT COEFFICIENTS
  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [15:0] c;
  logic signed [15:0] quotient;

  always_ff @(posedge clk) begin
    if (reference && reference_select[0]) begin
      a <= a_ref;
      b <= b_ref;
    end else if (quotient_valid && quotient_destination == 2'd0) begin
      a <= quotient;
    end else if (quotient_valid && quotient_destination == 2'd1) begin
      b <= quotient;
    end
    if (reference && reference_select[1]) begin
      c <= c_ref;
    end else if (quotient_valid && quotient_destination == 2'd2) begin
      c <= quotient;
    end
  end

  // OPERANDS
  logic signed [35:0] register_file [REGISTERS];
  logic signed [35:0] x_value;
  logic [35:0]        y_value;
  logic signed [15:0] gain_plus;
  logic signed [15:0] gain_minus;
  logic signed [17:0] gain;

  // Only one of 16384 + a - A_REF, 16384 + b - B_REF and C_REF - c is read at a time.
  always_comb begin
    case (y_select)
      Y_GA: begin
        gain_plus = a;
        gain_minus = a_ref;
      end
      Y_GB: begin
        gain_plus = b;
        gain_minus = b_ref;
      end
      default: begin
        gain_plus = c_ref;
        gain_minus = c;
      end
    endcase
    gain = 18'(gain_plus) - 18'(gain_minus) + ((y_select == Y_NDC) ? 18'sd0 : 18'sd16384);
  end

  always_comb begin
    x_value = 36'sd0;
    case (x_select)
      X_SR: x_value = {8'd0, sum_r};
      X_SB: x_value = {8'd0, sum_b};
      X_SC: x_value = {8'd0, sum_c};
      X_SM: x_value = {8'd0, sum_m};
      X_M00, X_M01, X_M02, X_M10, X_M11, X_M12, X_M20, X_M21, X_M22: begin
        for (int index = 0; index < 9; index++) begin
          if (x_select == x_t'(int'(X_M00) + index)) begin
            x_value = 36'(matrix[index]);
          end
        end
      end
      default: begin
        for (int index = 0; index < REGISTERS; index++) begin
          if (x_select == x_t'(index)) begin
            x_value = register_file[index];
          end
        end
      end
    endcase
  end

  always_comb begin
    y_value = 36'd0;
    case (y_select)
      Y_N256: y_value = {12'd0, count, 8'd0};
      Y_SR: y_value = {8'd0, sum_r};
      Y_SB: y_value = {8'd0, sum_b};
      Y_SC: y_value = {8'd0, sum_c};
      Y_SM: y_value = {8'd0, sum_m};
      Y_A: y_value = 36'(a);
      Y_B: y_value = 36'(b);
      Y_GA, Y_GB, Y_NDC: y_value = 36'(gain);
      Y_AREF: y_value = 36'(a_ref);
      Y_BREF: y_value = 36'(b_ref);
      Y_CREF: y_value = 36'(c_ref);
      Y_ONE: y_value = 36'd1;
      Y_77: y_value = 36'd77;
      Y_150: y_value = 36'd150;
      Y_29: y_value = 36'd29;
      Y_16384: y_value = 36'd16384;
      Y_ZERO: y_value = 36'd0;
      default: begin
        for (int index = 0; index < Y_REGISTERS; index++) begin
          if (y_select == y_t'(index)) begin
            y_value = register_file[index];
          end
        end
      end
    endcase
  end

  // MULTIPLIER
  logic               multiplier_idle;
  logic               sum_valid;
  logic signed [71:0] accumulator;
  action_t            sum_action;
  logic [3:0]         preset_bits;

  always_comb begin
    case (preset)
      P255: preset_bits = 4'd8;
      P16383: preset_bits = 4'd14;
      default: preset_bits = 4'd0;
    endcase
  end

  ccm_multiplier #(
    .DIGIT(DIGIT),
    .TAG_BITS($bits(action_t))
  ) u_multiplier (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue(issue),
    .ready(multiplier_ready),
    .idle(multiplier_idle),
    .x(x_value),
    .y(y_value),
    .y_unsigned(y_unsigned(y_select)),
    .digits(y_digits(y_select)),
    .load(alu == ALU_LOAD),
    .subtract(alu == ALU_SUB),
    .preset(preset_bits),
    .tag(action),
    .sum_valid(sum_valid),
    .accumulator(accumulator),
    .sum_tag(sum_action)
  );

  // WRITE-BACK
  // The shift works on the one's complement, so the signed result and its magnitude come from one shifter:
  // acc >>> s is the shifted word inverted back, and |acc >>> s| is the shifted word plus the sign.
  logic [5:0]  track_e5;
  logic [5:0]  track_e9;
  logic [5:0]  track_a;
  logic [5:0]  track_d;
  logic [5:0]  shift;
  logic        sign;
  logic [71:0] ones;
  logic [35:0] window;
  logic [35:0] value;
  logic        increment;
  logic [35:0] magnitude;
  logic        is_wb [10];

  always_comb begin
    for (int kind = 0; kind < 10; kind++) begin
      is_wb[kind] = sum_valid && sum_action.wb == wb_t'(kind);
    end
  end

  // The centred entries are summed at scale 2^8.
  always_comb begin
    case (sum_action.ns)
      NS_8: shift = 6'd8;
      NS_12: shift = 6'd12;
      NS_14: shift = 6'd14;
      NS_E5: shift = track_e5 + 6'd8;
      NS_E9: shift = track_e9 + 6'd8;
      NS_A: shift = track_a;
      NS_D: shift = (track_d == 6'd0) ? 6'd0 : track_d - 6'd1;
      default: shift = 6'd0;
    endcase
  end

  // For the offset, |sum| >> 14 is wanted rather than |sum >>> 14|: they differ by the carry out of the low bits.
  assign sign = accumulator[71];
  assign ones = accumulator ^ {72{sign}};
  assign window = 36'(ones >> shift);
  assign value = window ^ {36{sign}};
  assign increment = sign && (sum_action.wb != WB_DIV_C || accumulator[13:0] == 14'd0);
  assign magnitude = window + 36'(increment);

  // TRACKERS
  // Bits of the magnitude from 34 up, so that a tracker holds max(0, bitlen - 34); centred entries are
  // looked at eight bits higher.
  logic        track;
  logic        scaled;
  logic [37:0] top_ones;
  logic        carry;
  logic        run;
  logic [37:0] top;
  logic [5:0]  excess;

  // |acc| is the one's complement plus the sign. The carry into the top part changes its bit length only when
  // that part is a run of ones from bit 0, and then it adds one bit.
  assign track = is_wb[WB_TRACK] || is_wb[WB_TRACK_DET];
  assign scaled = sum_action.ns == NS_8;
  assign top_ones = scaled ? {8'd0, ones[71:42]} : ones[71:34];
  assign carry = sign && (scaled ? ones[41:8] == '1 : ones[33:0] == '1);
  assign run = (~top_ones[36:0] & top_ones[37:1]) == 37'd0;
  assign top = (carry && run) ? {top_ones[36:0], 1'b1} : top_ones;

  always_comb begin
    excess = 6'd0;
    for (int position = 0; position < 38; position++) begin
      if (top[position]) begin
        excess = 6'(position + 1);
      end
    end
  end

  // The trackers and the determinant check take effect a cycle after the write-back, which is long before a
  // second-pass sum reads them.
  logic       noted;
  logic       noted_det;
  logic [3:0] noted_trackers;
  logic [5:0] noted_excess;
  logic       det_above;

  assign pipeline_idle = multiplier_idle && !noted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noted <= 1'b0;
      noted_det <= 1'b0;
      noted_trackers <= 4'd0;
      noted_excess <= 6'd0;
      det_above <= 1'b0;
    end else begin
      noted <= track;
      noted_det <= is_wb[WB_TRACK_DET];
      noted_trackers <= sum_action.arg;
      noted_excess <= excess;
      det_above <= accumulator > $signed({4'd0, det_min, 44'd0});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_e5 <= 6'd0;
      track_e9 <= 6'd0;
      track_a <= 6'd0;
      track_d <= 6'd0;
      det_done <= 1'b0;
      det_ok <= 1'b0;
    end else begin
      if (clear && clear_trackers[0]) begin
        track_e5 <= 6'd0;
      end else if (noted && noted_trackers[0] && noted_excess > track_e5) begin
        track_e5 <= noted_excess;
      end
      if (clear && clear_trackers[1]) begin
        track_e9 <= 6'd0;
      end else if (noted && noted_trackers[1] && noted_excess > track_e9) begin
        track_e9 <= noted_excess;
      end
      if (clear && clear_trackers[2]) begin
        track_a <= 6'd0;
      end else if (noted && noted_trackers[2] && noted_excess > track_a) begin
        track_a <= noted_excess;
      end
      if (clear && clear_trackers[3]) begin
        track_d <= 6'd0;
        det_done <= 1'b0;
      end else begin
        if (noted && noted_trackers[3] && noted_excess > track_d) begin
          track_d <= noted_excess;
        end
        if (noted_det) begin
          det_done <= 1'b1;
          det_ok <= det_above;
        end
      end
    end
  end

  // REGISTER FILE
  assign write_valid = is_wb[WB_WRITE];
  assign write_index = sum_action.arg;

  generate
    for (genvar index = 0; index < REGISTERS; index++) begin : g_register
      logic               register_clk;
      logic               written;
      logic signed [35:0] stored;

      assign written = write_valid && write_index == 4'(index);
      assign register_file[index] = stored;

      if (index < MOMENTS) begin : g_loaded
        ccm_clock_gate u_gate (
          .clk(clk),
          .enable(stat_load || written),
          .test_enable(scan_en),
          .gated_clk(register_clk)
        );

        always_ff @(posedge register_clk) begin
          stored <= stat_load ? {4'd0, moment[index]} : value;
        end
      end else begin : g_written
        ccm_clock_gate u_gate (
          .clk(clk),
          .enable(written),
          .test_enable(scan_en),
          .gated_clk(register_clk)
        );

        always_ff @(posedge register_clk) begin
          stored <= value;
        end
      end
    end
  endgenerate

  // DIVIDER
  logic        divide_start;
  logic [49:0] dividend;
  logic [1:0]  destination;

  assign divide_start = is_wb[WB_DIV_A] || is_wb[WB_DIV_B] || is_wb[WB_DIV_C];
  assign division_started = divide_start;
  assign dividend = is_wb[WB_DIV_C] ? {14'd0, magnitude} : {magnitude, 14'd0};
  assign destination = is_wb[WB_DIV_A] ? 2'd0 : (is_wb[WB_DIV_B] ? 2'd1 : 2'd2);

  ccm_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_divisor(is_wb[WB_DIV_DEN] || is_wb[WB_DIV_C]),
    .divisor_in(is_wb[WB_DIV_C] ? {20'd0, count} : value),
    .start(divide_start),
    .dividend(dividend),
    .negative(sign),
    .destination_in(destination),
    .remaining(divider_remaining),
    .done(quotient_valid),
    .destination(quotient_destination),
    .quotient(quotient)
  );

  // RESULT
  // Every coefficient written here fits in 36 bits before saturation.
  logic               result_clk;
  logic               result_write;
  logic signed [15:0] saturated;

  assign result_write = is_wb[WB_RESULT] || is_wb[WB_RESULT_LAST];
  assign result_written = is_wb[WB_RESULT_LAST];

  always_comb begin
    if ($signed(value) > 36'sd32767) begin
      saturated = 16'sd32767;
    end else if ($signed(value) < -36'sd32768) begin
      saturated = -16'sd32768;
    end else begin
      saturated = value[15:0];
    end
  end

  ccm_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_write),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_coef <= {saturated, res_coef[191:16]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_tile <= 7'd0;
    end else begin
      if (result_open) begin
        res_tile <= tile;
      end
      if (result_written) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(result_write && res_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(stat_load && write_valid));
  assert property (@(posedge clk) disable iff (!rst_n) res_valid && !res_ready |=> $stable(res_coef));

endmodule
