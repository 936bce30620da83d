// Per-tile least-squares fit and matrix derivation, run once a refit.
module ccm_solver
  import ccm_pkg::*;
  import ccm_solver_pkg::*;
#(
  parameter int TERMS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  ccm_cfg_t     cfg,

  input  logic         refit_req,
  input  logic         refit_bank,
  output logic         refit_busy,
  output logic         refit_read_bank,

  output logic         stat_rd_req,
  output logic [7:0]   stat_rd_addr,
  input  logic         stat_rd_grant,
  input  logic [383:0] stat_rd_data,
  input  logic         stat_rd_valid,

  output logic         res_valid,
  output logic [6:0]   res_tile,
  output logic [191:0] res_coef,
  output logic [3:0]   res_k,
  input  logic         res_ready,

  input  logic         grid_pending
);

  localparam int REGISTERS = (TERMS == 4) ? 14 : 5;

  // REFIT CONTROL
  // A refit ends with the grid write of its last result, which raises grid_pending. refit_busy falls in that
  // cycle, so the swap, the bank check and the request drop all see the same end. Until a start of frame swaps
  // the grid, grid_pending drops requests.
  logic       running;
  logic       accept;
  logic [7:0] pc;
  logic [6:0] tile;

  assign refit_busy = running && !grid_pending;
  assign accept = refit_req && !refit_busy && !grid_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      refit_read_bank <= 1'b0;
    end else if (accept) begin
      running <= 1'b1;
      refit_read_bank <= refit_bank;
    end else if (grid_pending) begin
      running <= 1'b0;
    end
  end

  // PROGRAM
  // The step register is loaded from the program at the next address, so the operand selects start at a flop.
  logic [7:0] pc_next;
  micro_t     step_next;
  micro_t     step;

  ccm_solver_program #(
    .TERMS(TERMS)
  ) u_program (
    .pc(pc_next),
    .step(step_next)
  );

  // DATAPATH
  logic       issue;
  logic       multiplier_ready;
  logic       pipeline_idle;
  logic       stat_load;
  logic       count_low;
  logic       clear;
  logic       reference;
  logic       write_valid;
  logic [3:0] write_index;
  logic       quotient_valid;
  logic [1:0] quotient_destination;
  logic       division_started;
  logic [4:0] divider_remaining;
  logic       det_done;
  logic       det_ok;
  logic       result_written;
  logic       result_open;

  ccm_solver_datapath #(
    .TERMS(TERMS)
  ) u_datapath (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .config_load(accept),
    .cfg(cfg),
    .stat_load(stat_load),
    .stat_data(stat_rd_data),
    .count_low(count_low),
    .issue(issue),
    .x_select(step.x),
    .y_select(step.y),
    .alu(step.alu),
    .preset(step.preset),
    .action(step.action),
    .multiplier_ready(multiplier_ready),
    .pipeline_idle(pipeline_idle),
    .clear(clear),
    .clear_trackers(step.action.arg),
    .reference(reference),
    .reference_select(step.action.arg[1:0]),
    .write_valid(write_valid),
    .write_index(write_index),
    .quotient_valid(quotient_valid),
    .quotient_destination(quotient_destination),
    .division_started(division_started),
    .divider_remaining(divider_remaining),
    .det_done(det_done),
    .det_ok(det_ok),
    .result_written(result_written),
    .result_open(result_open),
    .tile(tile),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_tile(res_tile),
    .res_coef(res_coef),
    .res_k(res_k)
  );

  // TILE WORD REQUESTS
  logic       fetch_request;
  logic       fetch_wait;
  logic       stat_loaded;
  logic [6:0] fetch_tile;
  logic       fetch;
  logic       consume;

  assign stat_rd_req = fetch_request;
  assign stat_rd_addr = {refit_read_bank, fetch_tile};
  assign stat_load = stat_rd_valid && fetch_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_request <= 1'b0;
      fetch_wait <= 1'b0;
      stat_loaded <= 1'b0;
      fetch_tile <= 7'd0;
    end else begin
      if (fetch) begin
        fetch_request <= 1'b1;
        fetch_tile <= tile + 7'(step.action.arg[0]);
      end else if (stat_rd_grant) begin
        fetch_request <= 1'b0;
      end
      if (fetch_request && stat_rd_grant) begin
        fetch_wait <= 1'b1;
      end else if (stat_rd_valid) begin
        fetch_wait <= 1'b0;
      end
      if (stat_load) begin
        stat_loaded <= 1'b1;
      end else if (consume) begin
        stat_loaded <= 1'b0;
      end
    end
  end

  // SCOREBOARD
  // Registers and fit coefficients that a product in flight will write; a product that reads one waits.
  logic [REGISTERS-1:0] register_pending;
  logic                 a_pending;
  logic                 b_pending;
  logic                 c_pending;
  logic                 result_pending;
  logic                 division_pending;   // a product that starts a division is in flight
  logic                 hazard;

  always_comb begin
    hazard = 1'b0;
    for (int index = 0; index < REGISTERS; index++) begin
      if (register_pending[index] && (step.x == x_t'(index) || (index < 12 && step.y == y_t'(index)))) begin
        hazard = 1'b1;
      end
    end
    if (a_pending && (step.y == Y_A || step.y == Y_GA)) begin
      hazard = 1'b1;
    end
    if (b_pending && (step.y == Y_B || step.y == Y_GB)) begin
      hazard = 1'b1;
    end
    if (c_pending && step.y == Y_NDC) begin
      hazard = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_pending <= '0;
      a_pending <= 1'b0;
      b_pending <= 1'b0;
      c_pending <= 1'b0;
      result_pending <= 1'b0;
      division_pending <= 1'b0;
    end else begin
      for (int index = 0; index < REGISTERS; index++) begin
        if (issue && step.action.wb == WB_WRITE && step.action.arg == 4'(index)) begin
          register_pending[index] <= 1'b1;
        end else if (write_valid && write_index == 4'(index)) begin
          register_pending[index] <= 1'b0;
        end
      end
      if (issue && step.action.wb == WB_DIV_A) begin
        a_pending <= 1'b1;
      end else if (quotient_valid && quotient_destination == 2'd0) begin
        a_pending <= 1'b0;
      end
      if (issue && step.action.wb == WB_DIV_B) begin
        b_pending <= 1'b1;
      end else if (quotient_valid && quotient_destination == 2'd1) begin
        b_pending <= 1'b0;
      end
      if (issue && step.action.wb == WB_DIV_C) begin
        c_pending <= 1'b1;
      end else if (quotient_valid && quotient_destination == 2'd2) begin
        c_pending <= 1'b0;
      end
      if (issue && (step.action.wb == WB_DIV_A || step.action.wb == WB_DIV_B || step.action.wb == WB_DIV_C)) begin
        division_pending <= 1'b1;
      end else if (division_started) begin
        division_pending <= 1'b0;
      end
      if (issue && step.action.wb == WB_RESULT_LAST) begin
        result_pending <= 1'b1;
      end else if (result_written) begin
        result_pending <= 1'b0;
      end
    end
  end

  // SEQUENCER
  logic go;
  logic jump;
  logic result_free;

  assign result_free = !res_valid && !result_pending;

  always_comb begin
    go = 1'b0;
    jump = 1'b0;
    case (step.op)
      OP_MUL: go = multiplier_ready && !hazard;
      OP_STAT: begin
        go = stat_loaded;
        jump = count_low;
      end
      OP_BRANCH_DET: begin
        go = det_done;
        jump = !det_ok;
      end
      OP_CLEAR: go = pipeline_idle;
      OP_WAIT_DIV: go = !division_pending && divider_remaining <= 5'(step.action.arg);
      OP_RESULT_WAIT: go = result_free;
      OP_NEXT: begin
        go = 1'b1;
        jump = tile != 7'(TILES - 1);
      end
      OP_JUMP: begin
        go = 1'b1;
        jump = 1'b1;
      end
      OP_END: go = 1'b0;
      default: go = 1'b1;
    endcase
    go = go && running;
  end

  assign issue = go && step.op == OP_MUL;
  assign fetch = go && step.op == OP_FETCH && !(step.action.arg[0] && tile == 7'(TILES - 1));
  assign consume = go && step.op == OP_STAT;
  assign clear = go && step.op == OP_CLEAR;
  assign reference = go && step.op == OP_REFERENCE;
  assign result_open = go && step.op == OP_RESULT_WAIT;

  always_comb begin
    if (accept) begin
      pc_next = 8'd0;
    end else if (go) begin
      pc_next = jump ? step.target : pc + 8'd1;
    end else begin
      pc_next = pc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc <= 8'd0;
      step <= '0;
      tile <= 7'd0;
    end else begin
      pc <= pc_next;
      step <= step_next;
      if (accept) begin
        tile <= 7'd0;
      end else if (go && step.op == OP_NEXT) begin
        tile <= tile + 7'd1;
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) $past(stat_rd_req && stat_rd_grant, 2) |-> stat_rd_valid);
  assert property (@(posedge clk) disable iff (!rst_n) stat_rd_req && !stat_rd_grant |=> stat_rd_req);
  assert property (@(posedge clk) disable iff (!rst_n) !(fetch && (fetch_request || fetch_wait || stat_loaded)));

endmodule
