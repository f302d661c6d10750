module amo_reset_sync (
  input  logic clock,
  input  logic reset_pin_n,
  output logic reset_n
);

  amo_sync #(
    .WIDTH(1)
  ) u_sync (
    .clock(clock),
    .async_in(reset_pin_n),
    .sync_out(reset_n)
  );

endmodule
