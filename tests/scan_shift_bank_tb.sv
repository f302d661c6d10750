`timescale 1ns / 1ps

module scan_shift_bank_tb;
  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 64;
  localparam int MAX_CYCLES = 8192;
  localparam int REPORTED = 4;

  logic          core_clk;
  logic          credit_return;
  logic          retire_valid;
  logic [3:0]    retire_slot;
  logic          memreq_valid;
  logic          memreq_write;
  logic [54:0]   memreq_line;
  logic [5:0]    memreq_index;
  logic [255:0]  wb_data;
  logic          fill_credit;
  logic          ctrl_busy;
  logic          ctrl_hit;
  logic          ctrl_fill_discard;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  amo_bank dut (
    .core_clk          (core_clk),
    .ctrl_rst_n        (1'b1),
    .elem_valid        (1'b0),
    .elem_tag          (51'd0),
    .elem_set          (4'd0),
    .elem_word         (3'd0),
    .elem_operand      (64'd0),
    .elem_opcode       (2'd0),
    .elem_slot         (4'd0),
    .credit_return     (credit_return),
    .retire_valid      (retire_valid),
    .retire_slot       (retire_slot),
    .memreq_valid      (memreq_valid),
    .memreq_ready      (1'b0),
    .memreq_write      (memreq_write),
    .memreq_line       (memreq_line),
    .memreq_index      (memreq_index),
    .wb_pull           (1'b0),
    .wb_data           (wb_data),
    .fill_valid        (1'b0),
    .fill_index        (6'd0),
    .fill_data         (512'd0),
    .fill_credit       (fill_credit),
    .ctrl_flush        (1'b0),
    .ctrl_busy         (ctrl_busy),
    .ctrl_hit          (ctrl_hit),
    .ctrl_fill_discard (ctrl_fill_discard),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // shift clock, 10 ns
  initial
    core_clk = 1'b0;

  always #5
    core_clk = ~core_clk;

  // chain lengths and output polarity from the netlist trace
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int missing;
  int given_length;
  int given_invert;

  initial begin
    longest = 0;
    missing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("scan_shift: no length or polarity given for chain %0d", chain);
        missing++;
        continue;
      end
      length[chain] = given_length;
      invert[chain] = given_invert[0];
      if (length[chain] < 1 || length[chain] + EXTRA_CYCLES > MAX_CYCLES) begin
        $display("scan_shift: chain %0d length %0d out of range", chain, length[chain]);
        missing++;
      end
      else if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // pattern in at the falling edge, recorded at each shift, and scan outputs compared at the next falling edge
  logic [CHAINS-1:0] shifted [MAX_CYCLES];
  int shifts;
  int seed;
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic expected;
  int failures;

  always @(posedge core_clk) begin
    shifts++;
    shifted[shifts] = scan_in;
  end

  initial begin
    seed = 32'h5CA7_0001;
    scan_in = CHAINS'($urandom(seed));
    #1;
    if (missing != 0) begin
      $display("SCAN-SHIFT FAIL: %0d chains without a usable length", missing);
      $fatal(1);
    end

    while (shifts < longest + EXTRA_CYCLES) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++)
        if (shifts >= length[chain]) begin
          expected = shifted[shifts - length[chain] + 1][chain] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED)
              $display("scan_shift: chain %0d after shift %0d: scan_out %b, expected %b", chain, shifts,
                       scan_out[chain], expected);
          end
        end
      scan_in = CHAINS'($urandom);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d: %0d flops, inversion %0d, %0d bits compared, %0d mismatches", chain,
               length[chain], invert[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0)
        failures++;
    end
    if (failures != 0) begin
      $display("SCAN-SHIFT FAIL: %0d of %0d chains do not shift the pattern", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN-SHIFT PASS: %0d chains shift %0d cycles of a pseudo-random pattern", CHAINS,
             longest + EXTRA_CYCLES);
    $finish;
  end

endmodule
