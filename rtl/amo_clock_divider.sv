module amo_clock_divider (
  input  logic core_clk,
  input  logic reg_reset,
  input  logic scan_mode,
  output logic reg_clk,
  output logic reg_clk_phase
);

  logic toggle;

  always_ff @(posedge core_clk) begin
    if (reg_reset)
      toggle <= 1'b0;
    else
      toggle <= ~toggle;
  end

  // the gate stays open during the register reset so that the reset synchronizer and the register block see edges
  amo_clock_gate u_gate (
    .clock(core_clk),
    .enable(toggle | reg_reset),
    .test_enable(scan_mode),
    .gated_clock(reg_clk)
  );

  assign reg_clk_phase = toggle;

endmodule
