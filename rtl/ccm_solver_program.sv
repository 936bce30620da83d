// Micro-program of the solver: one refit, tile by tile, then the luma reference.
module ccm_solver_program
  import ccm_solver_pkg::*;
#(
  parameter int TERMS = 3
) (
  input  logic [7:0] pc,
  output micro_t     step
);

  localparam int MOMENTS = (TERMS == 4) ? 9 : 5;

  // SECTION ADDRESSES
  localparam int ENTRY = 0;
  localparam int HEAD = 1;
  localparam int HEAD_LENGTH = (TERMS == 2) ? 3 : 2;
  localparam int CENTRE_FIRST = HEAD + HEAD_LENGTH;
  localparam int CENTRE_LENGTH = (TERMS == 2) ? 0 : 2 * MOMENTS;
  localparam int CENTRE_SECOND = CENTRE_FIRST + CENTRE_LENGTH;
  localparam int FOUR = CENTRE_SECOND + CENTRE_LENGTH;
  localparam int FOUR_LENGTH = (TERMS == 4) ? 41 : 0;
  localparam int SYSTEM_FIRST = FOUR + FOUR_LENGTH;
  localparam int SYSTEM_CHECK = SYSTEM_FIRST + 6;
  localparam int SYSTEM_SECOND = SYSTEM_CHECK + 1;
  localparam int SYSTEM_WAIT = SYSTEM_SECOND + 4;
  localparam int SYSTEM_LAST = SYSTEM_WAIT + 1;
  localparam int OFFSET = SYSTEM_LAST + 2;
  localparam int OFFSET_LENGTH = (TERMS == 2) ? 0 : 3;
  localparam int TAIL = OFFSET + OFFSET_LENGTH;
  localparam int GAINS = TAIL + 1;
  localparam int OFFSETS = GAINS + 15;
  localparam int FETCH_NEXT = OFFSETS + 3;
  localparam int NEXT = FETCH_NEXT + 1;
  localparam int LUMA = NEXT + 1;
  localparam int LUMA_WAIT = LUMA + 9;
  localparam int LUMA_RESULT = LUMA_WAIT + 1;
  localparam int LUMA_ZERO = LUMA_RESULT + 7;
  localparam int FINISH = LUMA_ZERO + 9;
  localparam int REFERENCE = FINISH + 1;
  localparam int THREE = REFERENCE + 2;
  localparam int THREE_CENTRE = THREE + 3;

  // Offsets inside the four-term section
  localparam int COFACTOR_FIRST = 0;
  localparam int COFACTOR_SECOND = 10;
  localparam int SOLVE_FIRST = 20;
  localparam int SOLVE_CHECK = 29;
  localparam int SOLVE_SECOND = 30;
  localparam int SOLVE_WAIT = 36;
  localparam int SOLVE_LAST = 37;
  localparam int SOLVE_JUMP = 40;

  // BUILDERS
  function automatic micro_t mul(input x_t x, input y_t y, input alu_t alu, input preset_t preset = P0,
                                 input wb_t wb = WB_NONE, input logic [3:0] arg = 4'd0, input ns_t ns = NS_0);
    micro_t m;
    m.op = OP_MUL;
    m.x = x;
    m.y = y;
    m.alu = alu;
    m.preset = preset;
    m.action.wb = wb;
    m.action.arg = arg;
    m.action.ns = ns;
    m.target = 8'd0;
    return m;
  endfunction

  function automatic micro_t control(input op_t op, input logic [3:0] arg = 4'd0, input logic [7:0] target = 8'd0);
    micro_t m;
    m = mul(X_R0, Y_ZERO, ALU_LOAD);
    m.op = op;
    m.action.arg = arg;
    m.target = target;
    return m;
  endfunction

  // Centred second moment of entry i, n * Q_i - (s_u * s_v >> 8), summed at scale 2^8
  function automatic micro_t centre(input int offset, input wb_t wb, input ns_t ns);
    int entry;
    x_t sum_x;
    y_t sum_y;
    logic [3:0] arg;
    entry = offset / 2;
    case (entry)
      0: begin sum_x = X_SR; sum_y = Y_SR; end
      1: begin sum_x = X_SR; sum_y = Y_SB; end
      2: begin sum_x = X_SB; sum_y = Y_SB; end
      3: begin sum_x = X_SR; sum_y = Y_SC; end
      4: begin sum_x = X_SB; sum_y = Y_SC; end
      5: begin sum_x = X_SR; sum_y = Y_SM; end
      6: begin sum_x = X_SB; sum_y = Y_SM; end
      7: begin sum_x = X_SM; sum_y = Y_SM; end
      default: begin sum_x = X_SM; sum_y = Y_SC; end
    endcase
    if (wb == WB_WRITE) begin
      arg = 4'(entry);
    end else if (TERMS == 4) begin
      arg = (entry < 5) ? (T_E5 | T_E9) : T_E9;
    end else begin
      arg = T_E5;
    end
    if (offset % 2 == 0) begin
      return mul(x_t'(entry), Y_N256, ALU_LOAD, P255);
    end
    return mul(sum_x, sum_y, ALU_SUB, P0, wb, arg, ns);
  endfunction

  // Determinant and numerators of the two-regressor system in R0..R4 (rr, rb, bb, rc, bc)
  function automatic micro_t system(input int offset, input logic second);
    wb_t wb;
    case (offset)
      0: return mul(X_R0, Y_R2, ALU_LOAD);
      2: return mul(X_R3, Y_R2, ALU_LOAD);
      4: return mul(X_R4, Y_R0, ALU_LOAD);
      default: ;
    endcase
    case (offset)
      1: wb = second ? WB_DIV_DEN : WB_TRACK_DET;
      3: wb = second ? WB_DIV_A : WB_TRACK;
      default: wb = second ? WB_DIV_B : WB_TRACK;
    endcase
    case (offset)
      1: return mul(X_R1, Y_R1, ALU_SUB, P0, wb, T_D, second ? NS_D : NS_0);
      3: return mul(X_R4, Y_R1, ALU_SUB, P0, wb, T_D, second ? NS_D : NS_0);
      default: return mul(X_R3, Y_R1, ALU_SUB, P0, wb, T_D, second ? NS_D : NS_0);
    endcase
  endfunction

  // Cofactors of the three-regressor system, R0..R8 (rr, rb, bb, rc, bc, rm, bm, mm, mc) into R9..R13
  function automatic micro_t cofactor(input int offset, input logic second);
    wb_t wb;
    logic [3:0] arg;
    ns_t ns;
    wb = second ? WB_WRITE : WB_TRACK;
    arg = second ? 4'(9 + offset / 2) : T_A;
    ns = second ? NS_A : NS_0;
    case (offset)
      0: return mul(X_R2, Y_R7, ALU_LOAD);
      1: return mul(X_R6, Y_R6, ALU_SUB, P0, wb, arg, ns);
      2: return mul(X_R6, Y_R5, ALU_LOAD);
      3: return mul(X_R1, Y_R7, ALU_SUB, P0, wb, arg, ns);
      4: return mul(X_R1, Y_R6, ALU_LOAD);
      5: return mul(X_R2, Y_R5, ALU_SUB, P0, wb, arg, ns);
      6: return mul(X_R0, Y_R7, ALU_LOAD);
      7: return mul(X_R5, Y_R5, ALU_SUB, P0, wb, arg, ns);
      8: return mul(X_R1, Y_R5, ALU_LOAD);
      default: return mul(X_R0, Y_R6, ALU_SUB, P0, wb, arg, ns);
    endcase
  endfunction

  // det3, xr and xb from the entries and the cofactors
  function automatic micro_t eliminate(input int offset, input wb_t wb, input logic [3:0] arg, input ns_t ns);
    case (offset)
      0: return mul(X_R0, Y_R9, ALU_LOAD);
      1: return mul(X_R1, Y_R10, ALU_ADD);
      2: return mul(X_R5, Y_R11, ALU_ADD, P0, wb, arg, ns);
      3: return mul(X_R9, Y_R3, ALU_LOAD);
      4: return mul(X_R10, Y_R4, ALU_ADD);
      5: return mul(X_R11, Y_R8, ALU_ADD, P0, wb, arg, ns);
      6: return mul(X_R10, Y_R3, ALU_LOAD);
      7: return mul(X_R12, Y_R4, ALU_ADD);
      default: return mul(X_R13, Y_R8, ALU_ADD, P0, wb, arg, ns);
    endcase
  endfunction

  function automatic micro_t four(input int offset);
    if (offset < COFACTOR_SECOND) begin
      return cofactor(offset - COFACTOR_FIRST, 1'b0);
    end
    if (offset < SOLVE_FIRST) begin
      return cofactor(offset - COFACTOR_SECOND, 1'b1);
    end
    if (offset < SOLVE_CHECK) begin
      case (offset - SOLVE_FIRST)
        2: return eliminate(2, WB_TRACK_DET, T_D, NS_0);
        5: return eliminate(5, WB_TRACK, T_D, NS_0);
        default: return eliminate(offset - SOLVE_FIRST, WB_TRACK, T_D, NS_0);
      endcase
    end
    if (offset == SOLVE_CHECK) begin
      return control(OP_BRANCH_DET, 4'd0, 8'(THREE));
    end
    if (offset < SOLVE_WAIT) begin
      case (offset - SOLVE_SECOND)
        2: return eliminate(2, WB_DIV_DEN, 4'd0, NS_D);
        5: return eliminate(5, WB_DIV_A, 4'd0, NS_D);
        default: return eliminate(offset - SOLVE_SECOND, WB_NONE, 4'd0, NS_0);
      endcase
    end
    if (offset == SOLVE_WAIT) begin
      return control(OP_WAIT_DIV, 4'(int'(y_digits(Y_R3)) + int'(y_digits(Y_R4)) + int'(y_digits(Y_R8)) + 3));
    end
    if (offset < SOLVE_JUMP) begin
      case (offset - SOLVE_LAST)
        2: return eliminate(8, WB_DIV_B, 4'd0, NS_D);
        default: return eliminate(6 + offset - SOLVE_LAST, WB_NONE, 4'd0, NS_0);
      endcase
    end
    return control(OP_JUMP, 4'd0, 8'(OFFSET));
  endfunction

  // Tile matrix: T_i0, T_i1, T_i2 for each row
  function automatic micro_t gains(input int offset);
    int row;
    x_t m0;
    x_t m1;
    x_t m2;
    row = offset / 5;
    m0 = x_t'(int'(X_M00) + 3 * row);
    m1 = x_t'(int'(X_M00) + 3 * row + 1);
    m2 = x_t'(int'(X_M00) + 3 * row + 2);
    case (offset % 5)
      0: return mul(m0, Y_16384, ALU_LOAD, P16383);
      1: return mul(m1, Y_GA, ALU_SUB, P0, WB_RESULT, 4'd0, NS_14);
      2: return mul(m1, Y_ONE, ALU_LOAD, P0, WB_RESULT);
      3: return mul(m2, Y_16384, ALU_LOAD, P16383);
      default: return mul(m1, Y_GB, ALU_SUB, P0, WB_RESULT, 4'd0, NS_14);
    endcase
  endfunction

  // Luma reference: L_j into R0..R2, then p, q, r and nine zeros
  function automatic micro_t luma(input int offset);
    int column;
    column = offset / 3;
    case (offset % 3)
      0: return mul(x_t'(int'(X_M00) + column), Y_77, ALU_LOAD);
      1: return mul(x_t'(int'(X_M10) + column), Y_150, ALU_ADD);
      default: return mul(x_t'(int'(X_M20) + column), Y_29, ALU_ADD, P0, WB_WRITE, 4'(column), NS_8);
    endcase
  endfunction

  function automatic micro_t luma_result(input int offset);
    case (offset)
      0: return mul(X_R0, Y_16384, ALU_LOAD);
      1: return mul(X_R1, Y_16384, ALU_SUB);
      2: return mul(X_R1, Y_AREF, ALU_ADD, P0, WB_RESULT, 4'd0, NS_14);
      3: return mul(X_R2, Y_16384, ALU_LOAD);
      4: return mul(X_R1, Y_16384, ALU_SUB);
      5: return mul(X_R1, Y_BREF, ALU_ADD, P0, WB_RESULT, 4'd0, NS_14);
      default: return mul(X_R1, Y_CREF, ALU_LOAD, P0, WB_RESULT, 4'd0, NS_12);
    endcase
  endfunction

  // PROGRAM
  int address;

  always_comb begin
    address = int'(pc);
    step = control(OP_END);
    if (address == ENTRY) begin
      step = control(OP_FETCH);
    end else if (address == HEAD) begin
      step = control(OP_CLEAR, T_E5 | T_E9 | T_A | T_D);
    end else if (address == HEAD + 1) begin
      step = control(OP_STAT, 4'd0, 8'(REFERENCE));
    end else if (address == HEAD + 2 && TERMS == 2) begin
      step = control(OP_REFERENCE, 4'b0010);
    end else if (address >= CENTRE_FIRST && address < CENTRE_SECOND) begin
      step = centre(address - CENTRE_FIRST, WB_TRACK, NS_8);
    end else if (address >= CENTRE_SECOND && address < FOUR) begin
      step = centre(address - CENTRE_SECOND, WB_WRITE, (TERMS == 4) ? NS_E9 : NS_E5);
    end else if (address >= FOUR && address < SYSTEM_FIRST) begin
      step = four(address - FOUR);
    end else if (address >= SYSTEM_FIRST && address < SYSTEM_CHECK) begin
      step = system(address - SYSTEM_FIRST, 1'b0);
    end else if (address == SYSTEM_CHECK) begin
      step = control(OP_BRANCH_DET, 4'd0, 8'(REFERENCE));
    end else if (address >= SYSTEM_SECOND && address < SYSTEM_WAIT) begin
      step = system(address - SYSTEM_SECOND, 1'b1);
    end else if (address == SYSTEM_WAIT) begin
      step = control(OP_WAIT_DIV, 4'(int'(y_digits(Y_R0)) + int'(y_digits(Y_R1)) + 3));
    end else if (address >= SYSTEM_LAST && address < OFFSET) begin
      step = system(address - SYSTEM_LAST + 4, 1'b1);
    end else if (address == OFFSET && TERMS >= 3) begin
      step = mul(X_SC, Y_16384, ALU_LOAD);
    end else if (address == OFFSET + 1 && TERMS >= 3) begin
      step = mul(X_SR, Y_A, ALU_SUB);
    end else if (address == OFFSET + 2 && TERMS >= 3) begin
      step = mul(X_SB, Y_B, ALU_SUB, P0, WB_DIV_C, 4'd0, NS_14);
    end else if (address == TAIL) begin
      step = control(OP_RESULT_WAIT);
    end else if (address >= GAINS && address < OFFSETS) begin
      step = gains(address - GAINS);
    end else if (address >= OFFSETS && address < FETCH_NEXT) begin
      step = mul(x_t'(int'(X_M01) + 3 * (address - OFFSETS)), Y_NDC, ALU_LOAD, P0,
                 (address == OFFSETS + 2) ? WB_RESULT_LAST : WB_RESULT, 4'd0, NS_12);
    end else if (address == FETCH_NEXT) begin
      step = control(OP_FETCH, 4'd1);
    end else if (address == NEXT) begin
      step = control(OP_NEXT, 4'd0, 8'(HEAD));
    end else if (address >= LUMA && address < LUMA_WAIT) begin
      step = luma(address - LUMA);
    end else if (address == LUMA_WAIT) begin
      step = control(OP_RESULT_WAIT);
    end else if (address >= LUMA_RESULT && address < LUMA_ZERO) begin
      step = luma_result(address - LUMA_RESULT);
    end else if (address >= LUMA_ZERO && address < FINISH) begin
      step = mul(X_R0, Y_ZERO, ALU_LOAD, P0, (address == FINISH - 1) ? WB_RESULT_LAST : WB_RESULT);
    end else if (address == FINISH) begin
      step = control(OP_END);
    end else if (address == REFERENCE) begin
      step = control(OP_REFERENCE, 4'b0011);
    end else if (address == REFERENCE + 1) begin
      step = control(OP_JUMP, 4'd0, 8'(TAIL));
    end else if (address == THREE && TERMS == 4) begin
      step = control(OP_FETCH);
    end else if (address == THREE + 1 && TERMS == 4) begin
      step = control(OP_STAT, 4'd0, 8'(REFERENCE));
    end else if (address == THREE + 2 && TERMS == 4) begin
      step = control(OP_CLEAR, T_D);
    end else if (address >= THREE_CENTRE && address < THREE_CENTRE + 10 && TERMS == 4) begin
      step = centre(address - THREE_CENTRE, WB_WRITE, NS_E5);
    end else if (address == THREE_CENTRE + 10 && TERMS == 4) begin
      step = control(OP_JUMP, 4'd0, 8'(SYSTEM_FIRST));
    end
  end

endmodule
