module amo_bank_writeback (
  input  logic              clock,
  input  logic              reset,
  input  logic              test_enable,

  // eviction chosen in S0
  input  logic              start,
  input  logic [5:0]        start_line,

  // readout through the macro read ports
  output logic              readout_slot,
  output logic [6:0]        readout_address,
  input  logic [3:0][63:0]  read_data,

  input  logic              wb_pull,
  output logic [255:0]      wb_data,
  output logic              held,
  output logic              full
);

  logic [4:0] sequence_step;
  logic [5:0] readout_line;
  logic capture_even;
  logic capture_odd;
  logic second_pull;
  logic beat;
  logic [1:0][63:0] lower_even;
  logic [1:0][63:0] lower_odd;
  logic [1:0][63:0] upper_even;
  logic [1:0][63:0] upper_odd;
  logic lower_even_clock;
  logic lower_odd_clock;
  logic upper_even_clock;
  logic upper_odd_clock;

  // readout sequence
  // the two read slots come three cycles after the victim is chosen, once every
  // older update to the line has been written by S3
  always_ff @(posedge clock) begin
    if (reset)
      sequence_step <= '0;
    else
      sequence_step <= {sequence_step[3:0], start};
  end

  always_ff @(posedge clock) begin
    if (start)
      readout_line <= start_line;
  end

  assign readout_slot = sequence_step[2] | sequence_step[3];
  assign readout_address = {readout_line, sequence_step[3]};
  assign capture_even = sequence_step[3];
  assign capture_odd = sequence_step[4];

  // buffer
  // macro k returns words 2k and 2k+1 in the two slots, and the upper beat moves
  // down on the second pull, so wb_data is always the lower half
  assign second_pull = wb_pull & beat;

  amo_clock_gate u_lower_even_gate (
    .clock(clock),
    .enable(capture_even | second_pull),
    .test_enable(test_enable),
    .gated_clock(lower_even_clock)
  );

  amo_clock_gate u_lower_odd_gate (
    .clock(clock),
    .enable(capture_odd | second_pull),
    .test_enable(test_enable),
    .gated_clock(lower_odd_clock)
  );

  amo_clock_gate u_upper_even_gate (
    .clock(clock),
    .enable(capture_even),
    .test_enable(test_enable),
    .gated_clock(upper_even_clock)
  );

  amo_clock_gate u_upper_odd_gate (
    .clock(clock),
    .enable(capture_odd),
    .test_enable(test_enable),
    .gated_clock(upper_odd_clock)
  );

  // words {2, 0}, {3, 1}, {6, 4} and {7, 5}
  always_ff @(posedge lower_even_clock) begin
    lower_even <= beat ? upper_even : read_data[1:0];
  end

  always_ff @(posedge lower_odd_clock) begin
    lower_odd <= beat ? upper_odd : read_data[1:0];
  end

  always_ff @(posedge upper_even_clock) begin
    upper_even <= read_data[3:2];
  end

  always_ff @(posedge upper_odd_clock) begin
    upper_odd <= read_data[3:2];
  end

  assign wb_data = {lower_odd[1], lower_even[1], lower_odd[0], lower_even[0]};

  // buffer state, held from the eviction until the second pull
  always_ff @(posedge clock) begin
    if (reset) begin
      beat <= 1'b0;
      held <= 1'b0;
      full <= 1'b0;
    end else begin
      if (wb_pull)
        beat <= ~beat;
      if (start)
        held <= 1'b1;
      else if (second_pull)
        held <= 1'b0;
      if (capture_odd)
        full <= 1'b1;
      else if (second_pull)
        full <= 1'b0;
    end
  end

endmodule
