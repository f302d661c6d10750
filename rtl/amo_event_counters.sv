module amo_event_counters
  import amo_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,

  input  logic                      packet_done,
  input  logic                      packet_malformed,
  input  logic [BANKS-1:0]          element_dispatched,
  input  logic [BANKS-1:0]          bank_hit,
  input  logic [BANKS-1:0]          bank_fill_discard,
  input  logic                      old_discard,
  input  logic                      read_sent,
  input  logic                      write_sent,

  output logic [31:0]               packets,
  output logic [31:0]               elements,
  output logic [31:0]               hits,
  output logic [31:0]               misses,
  output logic [31:0]               writebacks,
  output logic [31:0]               discarded_fills,
  output logic [31:0]               malformed
);

  logic [BANKS-1:0] hit_q;
  logic [BANKS-1:0] fill_discard_q;
  logic [3:0] element_step;
  logic [3:0] hit_step;
  logic [3:0] discard_step;
  logic packet_step;
  logic malformed_step;
  logic miss_step;
  logic writeback_step;

  function automatic logic [3:0] population(input logic [BANKS-1:0] bits);
    logic [3:0] sum;
    sum = '0;
    for (int bank = 0; bank < BANKS; bank++)
      sum = sum + 4'(bits[bank]);
    return sum;
  endfunction

  // events registered, then summed
  always_ff @(posedge clock) begin
    if (reset) begin
      hit_q <= '0;
      fill_discard_q <= '0;
      element_step <= '0;
      hit_step <= '0;
      discard_step <= '0;
      packet_step <= 1'b0;
      malformed_step <= 1'b0;
      miss_step <= 1'b0;
      writeback_step <= 1'b0;
    end else begin
      hit_q <= bank_hit;
      fill_discard_q <= bank_fill_discard;
      element_step <= population(element_dispatched);
      hit_step <= population(hit_q);
      discard_step <= population(fill_discard_q) + 4'(old_discard);
      packet_step <= packet_done;
      malformed_step <= packet_malformed;
      miss_step <= read_sent;
      writeback_step <= write_sent;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      packets <= '0;
      elements <= '0;
      hits <= '0;
      misses <= '0;
      writebacks <= '0;
      discarded_fills <= '0;
      malformed <= '0;
    end else begin
      packets <= packets + 32'(packet_step);
      elements <= elements + 32'(element_step);
      hits <= hits + 32'(hit_step);
      misses <= misses + 32'(miss_step);
      writebacks <= writebacks + 32'(writeback_step);
      discarded_fills <= discarded_fills + 32'(discard_step);
      malformed <= malformed + 32'(malformed_step);
    end
  end

endmodule
