`timescale 1ns / 1ps

module four_state_tb;
  localparam int RESET_CYCLES = 20;
  localparam int EXIT_EDGES = 4;
  localparam int IDLE_CYCLES = 16;
  localparam int READ_TIMEOUT = 64;
  localparam int CONTROLS = 11;
  localparam logic [31:0] ID_VALUE = 32'h414D_4F01;

  logic          core_clk;
  logic          core_rst_n;
  logic          reg_rst_n;
  logic          in_valid;
  logic          in_ready;
  logic [511:0]  in_data;
  logic          in_last;
  logic          mem_req_valid;
  logic          mem_req_ready;
  logic          mem_req_write;
  logic [57:0]   mem_req_addr;
  logic [9:0]    mem_req_tag;
  logic [511:0]  mem_req_data;
  logic          mem_rsp_valid;
  logic          mem_rsp_ready;
  logic [9:0]    mem_rsp_tag;
  logic [511:0]  mem_rsp_data;
  logic          cpl_valid;
  logic          cpl_ready;
  logic [15:0]   cpl_id;
  logic [1:0]    cpl_status;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [11:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          reg_clk_phase;
  logic          scan_en;
  logic          scan_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  lyttelton_amo dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_tag   (mem_req_tag),
    .mem_req_data  (mem_req_data),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_data  (mem_rsp_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_id        (cpl_id),
    .cpl_status    (cpl_status),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .reg_clk_phase (reg_clk_phase),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clock
  initial
    core_clk = 1'b0;

  always #0.5
    core_clk = ~core_clk;

  // control outputs
  logic [CONTROLS-1:0] control;

  assign control = {in_ready, mem_req_valid, mem_req_write, mem_rsp_ready, cpl_valid, axi_awready, axi_wready,
                    axi_bvalid, axi_arready, axi_rvalid, reg_clk_phase};

  function automatic string control_name(input int index);
    case (index)
      10: return "in_ready";
      9: return "mem_req_valid";
      8: return "mem_req_write";
      7: return "mem_rsp_ready";
      6: return "cpl_valid";
      5: return "axi_awready";
      4: return "axi_wready";
      3: return "axi_bvalid";
      2: return "axi_arready";
      1: return "axi_rvalid";
      default: return "reg_clk_phase";
    endcase
  endfunction

  // unknown controls, counted from the edge by which both domains have left reset
  bit released;
  int edges_after_release;
  int checked_edges;
  int unknown_edges;

  always @(posedge core_clk) begin
    if (released) begin
      edges_after_release++;
      if (edges_after_release >= EXIT_EDGES) begin
        checked_edges++;
        if ($isunknown(control)) begin
          unknown_edges++;
          if (unknown_edges <= 8)
            for (int index = CONTROLS - 1; index >= 0; index--)
              if ($isunknown(control[index]))
                $display("four_state: edge %0d after release: %s is %b", edges_after_release,
                         control_name(index), control[index]);
        end
      end
    end
  end

  // one core edge that is also a reg_clk edge
  task automatic register_edge();
    do
      @(posedge core_clk);
    while (reg_clk_phase !== 1'b1);
  endtask

  // stimulus
  int waited;
  bit read_done;
  logic [31:0] read_data;
  logic [1:0] read_response;
  int failures;

  initial begin
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    mem_req_ready = 1'b1;
    mem_rsp_valid = 1'b0;
    mem_rsp_tag = '0;
    mem_rsp_data = '0;
    cpl_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    repeat (RESET_CYCLES)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;

    repeat (EXIT_EDGES + IDLE_CYCLES)
      @(posedge core_clk);

    // read of the ID register
    waited = 0;
    while (reg_clk_phase !== 1'b1 && waited < READ_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    axi_arvalid <= 1'b1;
    axi_araddr <= 12'h000;
    do begin
      register_edge();
      waited++;
    end while (axi_arready !== 1'b1 && waited < READ_TIMEOUT);
    axi_arvalid <= 1'b0;
    axi_rready <= 1'b1;
    do begin
      register_edge();
      waited++;
    end while (axi_rvalid !== 1'b1 && waited < READ_TIMEOUT);
    read_done = axi_rvalid === 1'b1;
    read_data = axi_rdata;
    read_response = axi_rresp;
    axi_rready <= 1'b0;

    repeat (IDLE_CYCLES)
      @(posedge core_clk);

    // verdict
    if (checked_edges == 0) begin
      $display("four_state: no edge was checked");
      failures++;
    end
    if (unknown_edges != 0) begin
      $display("four_state: %0d of %0d edges after reset with an unknown control output", unknown_edges,
               checked_edges);
      failures++;
    end
    if (!read_done) begin
      $display("four_state: no read response from ID within %0d register cycles", READ_TIMEOUT);
      failures++;
    end
    else if (read_data !== ID_VALUE || read_response !== 2'b00) begin
      $display("four_state: ID read 0x%h response %b, expected 0x%h response 00", read_data, read_response,
               ID_VALUE);
      failures++;
    end

    if (failures != 0) begin
      $display("FOUR-STATE FAIL: %0d failed checks, listed above", failures);
      $fatal(1);
    end
    $display("FOUR-STATE PASS: %0d control outputs known on %0d edges after reset, ID read 0x%h", CONTROLS,
             checked_edges, read_data);
    $finish;
  end

endmodule
