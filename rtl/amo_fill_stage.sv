module amo_fill_stage
  import amo_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      reg_reset,
  input  logic                      test_enable,

  input  logic                      mem_rsp_valid,
  output logic                      mem_rsp_ready,
  input  logic [9:0]                mem_rsp_tag,
  input  logic [511:0]              mem_rsp_data,

  output logic [BANKS-1:0]          fill_valid,
  output logic [5:0]                fill_index,
  output logic [511:0]              fill_data,
  input  logic [BANKS-1:0]          fill_credit,

  output logic                      epoch,
  output logic                      old_discard,
  output logic                      fill_pending
);

  localparam int ENTRIES = 2;

  logic reset_delayed;
  logic ready_q;
  logic [ENTRIES-1:0][9:0] entry_tag;
  logic [ENTRIES-1:0][511:0] entry_data;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] count;
  logic [BANKS-1:0] credit;

  logic accept;
  logic head_valid;
  logic [9:0] head_tag;
  logic [2:0] head_bank;
  logic head_old;
  logic send;
  logic pop;

  // epoch flips at every release of the core reset
  always_ff @(posedge clock) begin
    reset_delayed <= reset;
    if (reset && reg_reset)
      epoch <= 1'b0;
    else if (reset_delayed && !reset)
      epoch <= ~epoch;
  end

  // response queue, written straight from the pins
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clock;

    amo_clock_gate u_gate (
      .clock(clock),
      .enable(write_pointer == 1'(entry) && count != 2'd2),
      .test_enable(test_enable),
      .gated_clock(entry_clock)
    );

    logic [9:0] tag;
    logic [511:0] data;

    always_ff @(posedge entry_clock) begin
      tag <= mem_rsp_tag;
      data <= mem_rsp_data;
    end

    assign entry_tag[entry] = tag;
    assign entry_data[entry] = data;
  end

  assign accept = mem_rsp_valid & mem_rsp_ready;
  assign head_valid = count != 2'd0;
  assign head_tag = entry_tag[read_pointer];
  assign head_bank = head_tag[8:6];
  assign head_old = head_tag[9] != epoch;
  assign send = head_valid & ~head_old & credit[head_bank];
  assign old_discard = head_valid & head_old;
  assign pop = send | old_discard;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      ready_q <= 1'b0;
    end else begin
      if (accept)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
      count <= count + 2'(accept) - 2'(pop);
      ready_q <= (count + 2'(ready_q) - 2'(pop)) <= 2'd1;
    end
  end

  assign mem_rsp_ready = ready_q & ~reset;

  // broadcast to every bank, valid only at the target
  always_ff @(posedge clock) begin
    if (reset) begin
      fill_valid <= '0;
      credit <= '1;
    end else begin
      fill_valid <= send ? BANKS'(1) << head_bank : '0;
      credit <= (credit & ~(send ? BANKS'(1) << head_bank : '0)) | fill_credit;
    end
  end

  always_ff @(posedge clock) begin
    fill_index <= head_tag[5:0];
    fill_data <= entry_data[read_pointer];
  end

  assign fill_pending = head_valid | (|fill_valid);

endmodule
