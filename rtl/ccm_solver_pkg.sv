// Micro-operation format shared by the solver's sequencer, program and datapath.
package ccm_solver_pkg;

  localparam int DIGIT = 12;              // multiplier digit of the y operand

  // SEQUENCER OPERATIONS
  typedef enum logic [3:0] {
    OP_MUL,                               // issue one product
    OP_FETCH,                             // request a tile word (arg[0]: next tile)
    OP_STAT,                              // wait for the word; below MIN_COUNT jumps
    OP_CLEAR,                             // clear the bit-length trackers in arg, once no sum is in flight
    OP_BRANCH_DET,                        // wait for the determinant check; fails jump
    OP_WAIT_DIV,                          // wait until the divider ends within arg cycles
    OP_REFERENCE,                         // a, b, c from the reference fit (arg[0] a and b, arg[1] c)
    OP_RESULT_WAIT,                       // wait until the result register is free
    OP_NEXT,                              // next tile; jumps unless the last fitted tile is done
    OP_JUMP,
    OP_END                                // halt until the next refit starts
  } op_t;

  // X OPERAND (36 bits)
  typedef enum logic [4:0] {
    X_R0, X_R1, X_R2, X_R3, X_R4, X_R5, X_R6, X_R7, X_R8, X_R9, X_R10, X_R11, X_R12, X_R13,
    X_SR, X_SB, X_SC, X_SM,
    X_M00, X_M01, X_M02, X_M10, X_M11, X_M12, X_M20, X_M21, X_M22
  } x_t;

  // Y OPERAND (split into digits)
  typedef enum logic [4:0] {
    Y_R0, Y_R1, Y_R2, Y_R3, Y_R4, Y_R5, Y_R6, Y_R7, Y_R8, Y_R9, Y_R10, Y_R11,
    Y_N256, Y_SR, Y_SB, Y_SC, Y_SM,
    Y_A, Y_B, Y_GA, Y_GB, Y_NDC,
    Y_AREF, Y_BREF, Y_CREF,
    Y_ONE, Y_ZERO, Y_77, Y_150, Y_29, Y_16384
  } y_t;

  // ACCUMULATE
  typedef enum logic [1:0] {
    ALU_LOAD,
    ALU_ADD,
    ALU_SUB
  } alu_t;

  // Start value of a sum. A chain that subtracts floor(P / 2^k) is summed at scale 2^k from 2^k - 1, and the
  // write-back shifts it down by k: base - floor(P / 2^k) = (base * 2^k + 2^k - 1 - P) >> k.
  typedef enum logic [1:0] {
    P0,
    P255,
    P16383
  } preset_t;

  // WRITE-BACK OF A FINISHED SUM
  typedef enum logic [3:0] {
    WB_NONE,
    WB_TRACK,                             // bit length into the trackers in arg
    WB_TRACK_DET,                         // the same, and the determinant check
    WB_WRITE,                             // register arg
    WB_RESULT,
    WB_RESULT_LAST,
    WB_DIV_DEN,
    WB_DIV_A,
    WB_DIV_B,
    WB_DIV_C
  } wb_t;

  // NORMALIZING SHIFT AT WRITE-BACK
  typedef enum logic [2:0] {
    NS_0,
    NS_8,
    NS_12,
    NS_14,
    NS_E5,                                // the five entries of the three-term system
    NS_E9,                                // all nine entries of the four-term system
    NS_A,                                 // cofactors
    NS_D                                  // determinant and numerators
  } ns_t;

  // Tracker bits in arg
  localparam logic [3:0] T_E5 = 4'b0001;
  localparam logic [3:0] T_E9 = 4'b0010;
  localparam logic [3:0] T_A = 4'b0100;
  localparam logic [3:0] T_D = 4'b1000;

  typedef struct packed {
    wb_t wb;
    logic [3:0] arg;
    ns_t ns;
  } action_t;

  typedef struct packed {
    op_t op;
    x_t x;
    y_t y;
    alu_t alu;
    preset_t preset;
    action_t action;
    logic [7:0] target;
  } micro_t;

  function automatic logic y_unsigned(input y_t y);
    return y inside {Y_N256, Y_SR, Y_SB, Y_SC, Y_SM};
  endfunction

  // Digits of a y operand, from the width its source can take
  function automatic logic [1:0] y_digits(input y_t y);
    int width;
    case (y)
      Y_N256: width = 24;
      Y_SR, Y_SB, Y_SC, Y_SM: width = 28;
      Y_A, Y_B, Y_AREF, Y_BREF, Y_CREF, Y_16384: width = 16;
      Y_GA, Y_GB, Y_NDC: width = 18;
      Y_ONE, Y_ZERO, Y_77, Y_150, Y_29: width = 9;
      default: width = 36;
    endcase
    return 2'((width + DIGIT - 1) / DIGIT);
  endfunction

endpackage
