module amo_bank_fill (
  input  logic              clock,
  input  logic              reset,
  input  logic              test_enable,

  input  logic              fill_valid,
  input  logic [5:0]        fill_index,
  input  logic [511:0]      fill_data,

  output logic [5:0]        line,
  input  logic              line_waiting,
  output logic              bubble,

  // writes through the data macro write ports when S3 is empty
  input  logic              slot_free,
  output logic              write,
  output logic [6:0]        write_address,
  output logic [3:0][63:0]  write_data,

  output logic              accept,
  output logic              written,
  output logic              active,
  output logic              fill_credit,
  output logic              fill_discard
);

  logic [7:0][63:0] word;
  logic fill_clock;
  logic land;
  logic land_delayed;
  logic half;
  logic discard;

  // fill register
  amo_clock_gate u_gate (
    .clock(clock),
    .enable(fill_valid),
    .test_enable(test_enable),
    .gated_clock(fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    word <= fill_data;
    line <= fill_index;
  end

  // S0 issues nothing in the landing cycle and the next, so two empty slots reach S3
  // within four cycles whatever the hit stream
  always_ff @(posedge clock) begin
    if (reset) begin
      land <= 1'b0;
      land_delayed <= 1'b0;
    end else begin
      land <= fill_valid;
      land_delayed <= land;
    end
  end

  assign bubble = land | land_delayed;
  assign accept = land & line_waiting;
  assign discard = land & ~line_waiting;

  // two writes, words 2k then words 2k+1 into macro k
  assign write = active & slot_free;
  assign written = write & half;
  assign write_address = {line, half};

  for (genvar k = 0; k < 4; k++) begin : g_write
    assign write_data[k] = half ? word[2 * k + 1] : word[2 * k];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      half <= 1'b0;
      fill_credit <= 1'b0;
      fill_discard <= 1'b0;
    end else begin
      if (accept)
        active <= 1'b1;
      else if (written)
        active <= 1'b0;
      if (write)
        half <= ~half;
      fill_credit <= written | discard;
      fill_discard <= discard;
    end
  end

endmodule
