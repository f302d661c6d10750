module amo_flush_control
  import amo_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      power_reset,

  input  logic                      flush_write,
  input  logic                      reg_clk_phase,

  input  logic [4:0]                slots_in_flight,
  input  logic                      ingress_idle,
  input  logic [BANKS-1:0]          bank_busy,
  input  logic                      request_pending,
  input  logic                      fill_pending,

  output logic                      flush_hold,
  output logic                      ctrl_flush,
  output logic                      busy,
  output logic                      aborted
);

  logic requested;
  logic walking;
  logic [1:0] settle;
  logic [BANKS-1:0] bank_busy_q;
  logic start;
  logic finish;

  assign start = requested & slots_in_flight == 5'd0 & ingress_idle;
  assign finish = walking & settle == 2'd0 & ~|bank_busy_q & ~request_pending & ~fill_pending;

  always_ff @(posedge clock) begin
    if (reset) begin
      requested <= 1'b0;
      walking <= 1'b0;
      settle <= '0;
      ctrl_flush <= 1'b0;
      bank_busy_q <= '0;
    end else begin
      bank_busy_q <= bank_busy;
      ctrl_flush <= start;
      // the write pulse from the register block lasts two core cycles, so it is taken only in the cycle that ends on a register clock edge
      if (start)
        requested <= 1'b0;
      else if (flush_write && reg_clk_phase)
        requested <= 1'b1;
      if (start)
        walking <= 1'b1;
      else if (finish)
        walking <= 1'b0;
      if (start)
        settle <= 2'd3;
      else if (settle != 2'd0)
        settle <= settle - 2'd1;
    end
  end

  // a core reset that cuts a flush short is reported until the next request, which a write during
  // the core reset is not
  always_ff @(posedge clock) begin
    if (power_reset)
      aborted <= 1'b0;
    else if (reset && flush_hold)
      aborted <= 1'b1;
    else if (flush_write && reg_clk_phase && !reset)
      aborted <= 1'b0;
  end

  assign flush_hold = requested | walking;
  assign busy = slots_in_flight != 5'd0 | (|bank_busy_q) | request_pending | fill_pending;

endmodule
