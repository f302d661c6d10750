module amo_tb;
  import amo_ref_model::*;
  import amo_stimulus::*;

  // clock, resets and cycle count
  real period_ns;
  logic core_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic [63:0] cycle;
  bit started;

  // ports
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

  // a request or response can be cut by a core reset, so the hold checks pause around one
  logic core_quiet;

  amo_host_memory u_memory (
    .clock     (core_clk),
    .enable    (started),
    .quiet     (core_quiet),
    .cycle     (cycle),
    .req_valid (mem_req_valid),
    .req_ready (mem_req_ready),
    .req_write (mem_req_write),
    .req_addr  (mem_req_addr),
    .req_tag   (mem_req_tag),
    .req_data  (mem_req_data),
    .rsp_valid (mem_rsp_valid),
    .rsp_ready (mem_rsp_ready),
    .rsp_tag   (mem_rsp_tag),
    .rsp_data  (mem_rsp_data)
  );

  reference_model model;
  string test_name;
  string waiting_for;
  int unsigned failures;
  int unsigned watchdog_cycles;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30)
      $display("BENCH FAIL test %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic abort(string message);
    $display("BENCH FAIL test %s cycle %0d: %s", test_name, cycle, message);
    $fatal(1, "BENCH FAIL test %s stopped", test_name);
  endtask

  // clock from +period_ns
  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // watchdog
  always @(posedge core_clk) begin
    if (cycle > 64'(watchdog_cycles))
      abort($sformatf("watchdog after %0d cycles, waiting for %s", cycle, waiting_for));
  end

  // pins follow the requests at the next clock edge, so the sequence sets them between edges
  bit core_reset_request;
  bit reg_reset_request;
  bit axi_hold_request;

  always @(posedge core_clk) begin
    core_rst_n <= !core_reset_request;
    reg_rst_n <= !reg_reset_request;
    axi_hold <= axi_hold_request;
  end

  // synchronizers as the specification places them, both on core_clk, to know when each domain is in reset;
  // the core reset passes one register more after its synchronizer, the register reset one reg_clk register
  logic core_sync1;
  logic core_sync2;
  logic core_sync3;
  logic reg_sync1;
  logic reg_sync2;
  int core_released_for;
  int reg_released_for;
  int reg_held_for;
  int both_free_for;
  int both_held_for;
  logic phase_last;

  always @(posedge core_clk) begin
    core_sync1 <= core_rst_n;
    core_sync2 <= core_sync1;
    core_sync3 <= core_sync2;
    reg_sync1 <= reg_rst_n;
    reg_sync2 <= reg_sync1;
    core_released_for <= core_sync3 ? core_released_for + 1 : 0;
    reg_released_for <= reg_sync2 ? reg_released_for + 1 : 0;
    reg_held_for <= reg_sync2 ? 0 : reg_held_for + 1;
    both_free_for <= (!core_sync2 && !reg_sync2) ? 0 : both_free_for + 1;
    both_held_for <= (!core_sync2 && !reg_sync2) ? both_held_for + 1 : 0;
    phase_last <= reg_clk_phase;
  end

  assign core_quiet = !core_rst_n || core_released_for < 2;

  // no port takes a transfer while its domain is in reset
  always @(posedge core_clk) begin
    if (started) begin
      if (!core_sync3 && (in_ready || mem_req_valid || mem_rsp_ready || cpl_valid))
        fail($sformatf("core domain in reset but in_ready %b mem_req_valid %b mem_rsp_ready %b cpl_valid %b",
                       in_ready, mem_req_valid, mem_rsp_ready, cpl_valid));
      if (!reg_sync2 && reg_held_for >= 3 && (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid))
        fail($sformatf("register domain in reset but awready %b wready %b bvalid %b arready %b rvalid %b",
                       axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
    end
  end

  // reg_clk checker
  // three cycles on each side of a reset of both domains are left out, for the divider's own register
  int unsigned clock_faults;
  bit axi_seen;
  logic [4:0] axi_handshakes_last;
  logic [1:0] bresp_last;
  logic [33:0] read_data_last;

  function automatic void clock_fault(string message);
    if (clock_faults == 0)
      fail(message);
    clock_faults++;
  endfunction

  always @(posedge core_clk) begin
    bit both_now;
    logic [4:0] handshakes;
    both_now = !core_sync2 && !reg_sync2;
    handshakes = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
    if (started) begin
      if (!both_now && both_free_for >= 3 && reg_clk_phase == phase_last)
        clock_fault($sformatf("reg_clk_phase stayed %b for two core cycles outside a reset of both domains (core_rst_n %b, reg_rst_n %b)",
                              reg_clk_phase, core_rst_n, reg_rst_n));
      if (both_now && both_held_for >= 2 && reg_clk_phase)
        clock_fault("reg_clk_phase high during a reset of both domains");

      // register outputs move only on reg_clk edges, that is after a core cycle with reg_clk_phase high
      if (axi_seen && reg_rst_n && reg_released_for >= 6 && both_free_for >= 3 && !phase_last) begin
        if (handshakes != axi_handshakes_last)
          clock_fault($sformatf("AXI4-Lite ready or valid changed from %b to %b on a core edge that is not a reg_clk edge",
                                axi_handshakes_last, handshakes));
        else if (axi_bvalid && axi_bresp != bresp_last)
          clock_fault("axi_bresp changed on a core edge that is not a reg_clk edge");
        else if (axi_rvalid && {axi_rresp, axi_rdata} != read_data_last)
          clock_fault("axi_rdata or axi_rresp changed on a core edge that is not a reg_clk edge");
      end
    end
    axi_seen <= started;
    axi_handshakes_last <= handshakes;
    bresp_last <= axi_bresp;
    read_data_last <= {axi_rresp, axi_rdata};
  end

  // ingress driver

  logic flit_present;
  logic [511:0] flit_data;
  logic flit_last;
  logic flit_measured;
  bit ingress_paused;
  bit ingress_drop;
  int ingress_gap_percent;

  int unsigned flits_accepted;
  int unsigned headers_accepted;
  bit header_next;
  longint last_header_cycle;
  longint measured_cycles [$];

  assign in_valid = flit_present;
  assign in_data = flit_data;
  assign in_last = flit_last;

  always @(posedge core_clk) begin
    bit taken;
    taken = 0;
    if (started && in_valid && in_ready) begin
      string complaint;
      taken = 1;
      complaint = model.flit(flit_data, flit_last, longint'(cycle));
      if (complaint != "")
        fail(complaint);
      flits_accepted++;
      if (header_next) begin
        headers_accepted++;
        last_header_cycle = longint'(cycle);
      end
      header_next = flit_last;
      if (flit_measured)
        measured_cycles.push_back(longint'(cycle));
    end
    if (ingress_drop) begin
      source.flits.delete();
      flit_present <= 0;
      header_next = 1;
      ingress_drop = 0;
      ingress_paused = 0;
    end else if (taken || !flit_present) begin
      flit_present <= 0;
      while (!ingress_paused && source.flits.size() > 0 && source.flits[0].stop) begin
        ingress_paused = 1;
        void'(source.flits.pop_front());
      end
      if (!ingress_paused && source.flits.size() > 0 && ($urandom_range(99) >= ingress_gap_percent)) begin
        flit_entry entry;
        entry = source.flits.pop_front();
        if (!entry.bubble) begin
          flit_present <= 1;
          flit_data <= entry.data;
          flit_last <= entry.last;
          flit_measured <= entry.measured;
        end
      end
    end
  end

  // completion monitor
  int cpl_ready_percent;
  bit cpl_hold;
  int unsigned completions;
  longint first_valid [logic [15:0]];
  int latency_last;
  bit cpl_last_valid;
  bit cpl_last_ready;
  logic [15:0] cpl_last_id;
  logic [1:0] cpl_last_status;

  always @(posedge core_clk) begin
    if (started) begin
      if (cpl_valid && !first_valid.exists(cpl_id))
        first_valid[cpl_id] = longint'(cycle);
      if (cpl_last_valid && !cpl_last_ready && !core_quiet) begin
        if (!cpl_valid)
          fail($sformatf("cpl_valid dropped before cpl_ready (id %0d)", cpl_last_id));
        else if (cpl_id != cpl_last_id || cpl_status != cpl_last_status)
          fail($sformatf("completion changed from id %0d status %0d to id %0d status %0d while waiting for cpl_ready",
                         cpl_last_id, cpl_last_status, cpl_id, cpl_status));
      end
      if (cpl_valid && cpl_ready) begin
        packet_record record;
        string complaint;
        record = model.completion(cpl_id, cpl_status, longint'(cycle), complaint);
        if (complaint != "")
          fail(complaint);
        if (record != null) begin
          for (int index = 0; index < record.lines.size(); index++)
            u_memory.note_applied(record.lines[index], record.line_cycles[index]);
          if (first_valid.exists(cpl_id))
            latency_last = int'(first_valid[cpl_id] - 1 - record.last_cycle);
        end
        first_valid.delete(cpl_id);
        completions++;
      end
      cpl_last_valid <= cpl_valid;
      cpl_last_ready <= cpl_ready;
      cpl_last_id <= cpl_id;
      cpl_last_status <= cpl_status;
      cpl_ready <= !cpl_hold && ($urandom_range(99) < cpl_ready_percent);
    end
  end

  // AXI4-Lite master on core_clk, enabled by reg_clk_phase
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    int delay;
  } write_command;

  typedef struct {
    logic [11:0] address;
    bit check;
    logic [1:0] response;
    logic [31:0] expected;
    logic [31:0] mask;
    string name;
  } read_command;

  typedef struct {
    logic [1:0] response;
    logic [31:0] data;
    bit core_reset;
  } axi_result;

  write_command write_commands [$];
  read_command read_commands [$];
  read_command read_current;
  axi_result write_results [$];
  axi_result read_results [$];

  logic aw_register;
  logic w_register;
  logic ar_register;
  logic axi_hold;
  bit axi_master_free;
  bit read_preload;
  int axi_ready_percent;
  bit write_busy;
  bit aw_done;
  bit w_done;
  int aw_wait;
  int w_wait;
  bit read_busy;
  bit ar_done;
  int unsigned axi_aborted;
  bit b_last_valid;
  bit b_last_ready;
  bit b_core_reset;
  logic [1:0] b_last_response;
  bit r_last_valid;
  bit r_last_ready;
  logic [1:0] r_last_response;
  logic [31:0] r_last_data;

  assign axi_awvalid = aw_register && !axi_hold;
  assign axi_wvalid = w_register && !axi_hold;
  assign axi_arvalid = ar_register && !axi_hold;
  assign axi_wstrb = 4'hF;

  always @(posedge core_clk) begin
    if (!started) begin
      aw_register <= 0;
      w_register <= 0;
      ar_register <= 0;
    end else if (!reg_rst_n && !axi_master_free) begin
      // the master is reset with the register domain unless a test sets axi_master_free
      if (write_busy)
        axi_aborted++;
      write_busy = 0;
      aw_register <= 0;
      w_register <= 0;
      if (read_busy && !read_preload) begin
        axi_aborted++;
        read_busy = 0;
        ar_register <= 0;
      end
      if (read_preload && !read_busy && read_commands.size() > 0) begin
        read_busy = 1;
        ar_done = 0;
        ar_register <= 1;
        read_current = read_commands.pop_front();
        axi_araddr <= read_current.address;
      end
      b_last_valid = 0;
      r_last_valid = 0;
      axi_bready <= 1;
      axi_rready <= 1;
    end else if (reg_clk_phase) begin
      bit aw_before;
      bit w_before;
      bit ar_before;
      aw_before = aw_done;
      w_before = w_done;
      ar_before = ar_done;

      // write channel
      // a register reset may withdraw B or R, which this master sees only while axi_master_free is set
      if (reg_rst_n && b_last_valid && !b_last_ready && (!axi_bvalid || axi_bresp != b_last_response))
        fail("B response changed or dropped before axi_bready");
      if (reg_rst_n && r_last_valid && !r_last_ready && (!axi_rvalid || axi_rresp != r_last_response || axi_rdata != r_last_data))
        fail("R response changed or dropped before axi_rready");
      if (axi_awvalid && axi_awready) begin
        aw_register <= 0;
        aw_done = 1;
      end
      if (axi_wvalid && axi_wready) begin
        w_register <= 0;
        w_done = 1;
      end
      // a CONTROL write during a core reset is ignored, so note the core domain as the response appears
      if (axi_bvalid && !b_last_valid)
        b_core_reset = !core_sync3;
      if (axi_bvalid && axi_bready) begin
        axi_result result;
        if (!write_busy || !aw_before || !w_before)
          fail("axi_bvalid before both AW and W were accepted");
        result.response = axi_bresp;
        result.data = '0;
        result.core_reset = b_core_reset;
        if (write_busy)
          write_results.push_back(result);
        write_busy = 0;
      end
      if (write_busy) begin
        if (!aw_done && aw_wait > 0) begin
          aw_wait--;
          if (aw_wait == 0)
            aw_register <= 1;
        end
        if (!w_done && w_wait > 0) begin
          w_wait--;
          if (w_wait == 0)
            w_register <= 1;
        end
      end else if (write_commands.size() > 0) begin
        write_command command;
        command = write_commands.pop_front();
        write_busy = 1;
        aw_done = 0;
        w_done = 0;
        axi_awaddr <= command.address;
        axi_wdata <= command.data;
        aw_wait = command.delay < 0 ? -command.delay : 0;
        w_wait = command.delay > 0 ? command.delay : 0;
        aw_register <= (aw_wait == 0);
        w_register <= (w_wait == 0);
      end

      // read channel
      if (axi_arvalid && axi_arready) begin
        ar_register <= 0;
        ar_done = 1;
        read_preload = 0;
      end
      if (axi_rvalid && axi_rready) begin
        axi_result result;
        if (!read_busy || !ar_before)
          fail("axi_rvalid before AR was accepted");
        result.response = axi_rresp;
        result.data = axi_rdata;
        if (read_busy && read_current.check) begin
          if (axi_rresp != read_current.response)
            fail($sformatf("read of %s (0x%03h) answered %b, expected %b", read_current.name, read_current.address,
                           axi_rresp, read_current.response));
          else if ((axi_rdata & read_current.mask) != (read_current.expected & read_current.mask))
            fail($sformatf("%s reads 0x%08h, expected 0x%08h", read_current.name, axi_rdata & read_current.mask,
                           read_current.expected & read_current.mask));
        end else if (read_busy) begin
          read_results.push_back(result);
        end
        read_busy = 0;
      end
      if (!read_busy && read_commands.size() > 0) begin
        read_busy = 1;
        ar_done = 0;
        ar_register <= 1;
        read_current = read_commands.pop_front();
        axi_araddr <= read_current.address;
      end

      b_last_valid = axi_bvalid;
      b_last_ready = axi_bready;
      b_last_response = axi_bresp;
      r_last_valid = axi_rvalid;
      r_last_ready = axi_rready;
      r_last_response = axi_rresp;
      r_last_data = axi_rdata;
      axi_bready <= ($urandom_range(99) < axi_ready_percent);
      axi_rready <= ($urandom_range(99) < axi_ready_percent);
    end
  end

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ingress_empty(int limit);
    int waited;
    waited = 0;
    waiting_for = "the ingress to take every queued flit";
    while (source.flits.size() > 0 || flit_present) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        abort($sformatf("ingress took no more flits for %0d cycles (%0d queued, in_ready %b)", limit, source.flits.size(), in_ready));
    end
  endtask

  task automatic wait_completions(int limit);
    int waited;
    waited = 0;
    wait_ingress_empty(limit);
    waiting_for = "every packet to complete";
    while (!model.idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        abort($sformatf("%0d packets without completion after %0d cycles", model.outstanding.size(), limit));
    end
  endtask

  // register access
  function automatic void queue_read(logic [11:0] address);
    read_command command;
    command.address = address;
    command.check = 0;
    command.response = RESP_OKAY;
    command.expected = '0;
    command.mask = '0;
    command.name = "";
    read_commands.push_back(command);
  endfunction

  function automatic void queue_check(logic [11:0] address, logic [1:0] response, logic [31:0] expected, logic [31:0] mask, string name);
    read_command command;
    command.address = address;
    command.check = 1;
    command.response = response;
    command.expected = expected;
    command.mask = mask;
    command.name = name;
    read_commands.push_back(command);
  endfunction

  // every queued register read answered
  task automatic registers_settle();
    int waited;
    waited = 0;
    waiting_for = "register reads";
    while (read_commands.size() > 0 || read_busy) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000)
        abort("register reads got no response");
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    axi_result result;
    waited = 0;
    queue_read(address);
    waiting_for = "a register read";
    while (read_results.size() == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400)
        abort($sformatf("register read of 0x%03h got no response", address));
    end
    result = read_results.pop_front();
    data = result.data;
    response = result.response;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int delay, output logic [1:0] response);
    int waited;
    write_command command;
    axi_result result;
    waited = 0;
    command.address = address;
    command.data = data;
    command.delay = delay;
    write_commands.push_back(command);
    waiting_for = $sformatf("a register write of 0x%03h", address);
    while (write_results.size() == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400)
        abort($sformatf("register write of 0x%03h got no response", address));
    end
    result = write_results.pop_front();
    response = result.response;
    if (address == REG_CONTROL && data[0] && response == RESP_OKAY)
      model.flush_requested(result.core_reset);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    queue_check(address, RESP_OKAY, expected, mask, name);
    registers_settle();
  endtask

  task automatic write_okay(logic [11:0] address, logic [31:0] data, int delay);
    logic [1:0] response;
    reg_write(address, data, delay, response);
    if (response != RESP_OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h answered %b, expected OKAY", data, address, response));
  endtask

  // whole block idle: packets complete, memory answered, STATUS busy low
  task automatic wait_idle(int limit);
    logic [31:0] status;
    logic [1:0] response;
    int waited;
    wait_completions(limit);
    waited = 0;
    waiting_for = "STATUS busy to fall";
    forever begin
      reg_read(REG_STATUS, status, response);
      if (response == RESP_OKAY && status[0] == 0)
        break;
      waited++;
      if (waited > limit / 8)
        abort($sformatf("STATUS stays busy (0x%08h), %0d memory reads open", status, u_memory.outstanding()));
    end
    if (status != {29'h0, model.flush_aborted, 2'b00})
      fail($sformatf("STATUS reads 0x%08h with the block idle, expected 0x%08h", status, {29'h0, model.flush_aborted, 2'b00}));
    if (!u_memory.idle())
      fail($sformatf("STATUS busy low with %0d memory reads unanswered", u_memory.outstanding()));
  endtask

  // counters against the model and the host memory; returns the hit count
  task automatic check_counters(output int unsigned hits);
    logic [31:0] data;
    logic [1:0] response;
    wait_cycles(8);
    queue_check(REG_PACKETS, RESP_OKAY, model.packets, '1, "PACKETS");
    queue_check(REG_ELEMENTS, RESP_OKAY, model.elements, '1, "ELEMENTS");
    queue_check(REG_MISSES, RESP_OKAY, u_memory.reads, '1, "MISSES");
    queue_check(REG_WRITEBACKS, RESP_OKAY, u_memory.writes, '1, "WRITEBACKS");
    queue_check(REG_DISCARDED_FILLS, RESP_OKAY, u_memory.stale_delivered + u_memory.unsolicited_delivered, '1, "DISCARDED_FILLS");
    queue_check(REG_MALFORMED, RESP_OKAY, model.malformed, '1, "MALFORMED");
    reg_read(REG_HITS, data, response);
    hits = data;
    if (response != RESP_OKAY || data > model.elements)
      fail($sformatf("HITS reads 0x%08h (%b), more than the %0d elements", data, response, model.elements));
  endtask

  // host memory against the model's image
  function automatic void compare_memory(string when);
    if (model.compare_host(when) != 0)
      foreach (model.mismatches[index])
        fail(model.mismatches[index]);
  endfunction

  // flush by register, then memory must match the model
  task automatic flush_and_compare(string when, int limit);
    logic [31:0] data;
    logic [1:0] response;
    int waited;
    int unsigned writes_at_end;
    wait_completions(limit);
    write_okay(REG_CONTROL, 32'h1, 0);
    waited = 0;
    waiting_for = "the flush to end";
    forever begin
      reg_read(REG_CONTROL, data, response);
      if (response == RESP_OKAY && data[0] == 0)
        break;
      waited++;
      if (waited > limit / 8)
        abort($sformatf("flush did not end, CONTROL reads 0x%08h", data));
    end
    model.flush_ended();
    writes_at_end = u_memory.total_writes;
    expect_register(REG_STATUS, 32'h0, 32'h0000_0007, "STATUS busy, flush and flush aborted after the flush");
    compare_memory(when);

    // nothing is queued, so a later writeback belongs to the flush that CONTROL called ended
    wait_cycles(20);
    if (u_memory.total_writes != writes_at_end)
      fail($sformatf("%s: %0d writebacks after CONTROL read 0 at the end of the flush", when, u_memory.total_writes - writes_at_end));
  endtask

  // resets, each pin held low for at least 16 cycles
  // with both domains, the sender starts again with a header and the memory port is reset with the block
  task automatic reset_both();
    @(negedge core_clk);
    core_reset_request = 1;
    reg_reset_request = 1;
    ingress_drop = 1;
    wait_cycles(17);
    @(negedge core_clk);
    model.core_reset(1);
    u_memory.reset_with_block();
    core_reset_request = 0;
    reg_reset_request = 0;
    wait_cycles(6);
  endtask

  // core alone: the sender and the memory carry on, so the release returns as the pin rises
  task automatic core_reset_assert();
    @(negedge core_clk);
    model.core_reset_started();
    core_reset_request = 1;
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    model.core_reset(0);
    u_memory.core_reset_released();
    core_reset_request = 0;
  endtask

  task automatic reset_core(int length);
    core_reset_assert();
    wait_cycles(length);
    core_reset_release();
  endtask

  task automatic wait_core_running();
    waiting_for = "the end of the core reset";
    while (!core_rst_n || core_released_for < 2)
      @(posedge core_clk);
  endtask

  // register reset released on an edge of the given parity, with an ID read offered in the first cycle after it
  task automatic register_reset(int parity, int length);
    @(negedge core_clk);
    reg_reset_request = 1;
    axi_hold_request = 1;
    wait_cycles(length);
    read_results.delete();
    write_results.delete();
    read_commands.delete();
    read_preload = 1;
    queue_read(REG_ID);
    wait_cycles(2);
    @(negedge core_clk);
    while (cycle[0] != 1'(parity))
      @(negedge core_clk);
    reg_reset_request = 0;
    axi_hold_request = 0;
    expect_register_after_preload(parity);
  endtask

  // packets
  flit_source source;

  function automatic logic [57:0] test_line(int region, int bank, int set, int index);
    return flit_source::test_line(region, bank, set, index);
  endfunction

  function automatic void stage(logic [57:0] line, int word, logic [63:0] operand);
    source.stage(line, word, operand);
  endfunction

  function automatic logic [15:0] push_packet(logic [1:0] opcode, bit measured);
    return source.push_packet(opcode, measured);
  endfunction

  function automatic logic [15:0] push_shaped(logic [1:0] opcode, int count, int data_flits, bit measured);
    return source.push_shaped(opcode, count, data_flits, measured);
  endfunction

  function automatic logic [63:0] random_operand(logic [1:0] opcode);
    return flit_source::random_operand(opcode);
  endfunction

  // warm lines with one update each, so later elements hit
  task automatic warm(logic [57:0] pool [$], int limit);
    source.warm_packets(pool);
    wait_idle(limit);
  endtask

  // figures
  string figure_names [$];
  string figure_values [$];

  function automatic void figure(string name, string value);
    figure_names.push_back(name);
    figure_values.push_back(value);
  endfunction

  // flits per cycle over the measured flits, leaving out the first ones while queues fill
  function automatic real measured_rate(int skip);
    int count;
    count = measured_cycles.size();
    if (count < skip + 2)
      return 0.0;
    return real'(count - 1 - skip) / real'(measured_cycles[count - 1] - measured_cycles[skip]);
  endfunction

  // working sets
  logic [57:0] lines [$];

  function automatic void lines_in_sets(int region, int first_bank, int banks, int sets, int per_set);
    lines.delete();
    for (int bank = first_bank; bank < first_bank + banks; bank++)
      for (int set = 0; set < sets; set++)
        for (int index = 0; index < per_set; index++)
          lines.push_back(test_line(region, bank, set, index));
  endfunction

  function automatic void random_packets(int count, int longest, logic [57:0] pool [$]);
    source.random_packets(count, longest, pool);
  endfunction

  task automatic wait_reads(int count, int limit);
    int waited;
    waited = 0;
    waiting_for = $sformatf("%0d memory reads outstanding", count);
    while (u_memory.outstanding() < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        abort($sformatf("only %0d of %0d memory reads issued", u_memory.outstanding(), count));
    end
  endtask

  task automatic wait_flush_done(int limit);
    logic [31:0] data;
    logic [1:0] response;
    int waited;
    waited = 0;
    waiting_for = "the flush to end";
    forever begin
      reg_read(REG_CONTROL, data, response);
      if (response == RESP_OKAY && data[0] == 0)
        break;
      waited++;
      if (waited > limit / 8)
        abort($sformatf("flush did not end, CONTROL reads 0x%08h", data));
    end
    model.flush_ended();
  endtask

  task automatic wait_ingress_stall(int quiet, int limit);
    int quiet_for;
    int waited;
    int unsigned accepted;
    quiet_for = 0;
    waited = 0;
    accepted = flits_accepted;
    waiting_for = "the ingress to stall";
    while (quiet_for < quiet) begin
      @(posedge core_clk);
      quiet_for = (flits_accepted == accepted) ? quiet_for + 1 : 0;
      accepted = flits_accepted;
      waited++;
      if (waited > limit)
        abort($sformatf("ingress still taking flits after %0d cycles", limit));
    end
  endtask

  task automatic wait_memory_open(int count, int limit);
    int waited;
    waited = 0;
    waiting_for = $sformatf("all but %0d memory reads answered", count);
    while (u_memory.outstanding() > count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        abort($sformatf("%0d memory reads still open, %0d expected", u_memory.outstanding(), count));
    end
  endtask

  function automatic logic [511:0] random_line_data();
    logic [511:0] data;
    for (int part = 0; part < 16; part++)
      data[32*part +: 32] = $urandom;
    return data;
  endfunction

  // count elements to one line in each bank, staged so that every flit holds at most one
  // element of a bank and each bank receives them in the order staged
  function automatic void stage_every_bank(int region, int set, int count);
    for (int index = 0; index < count; index++)
      for (int bank = 0; bank < 8; bank++)
        stage(test_line(region, bank, set, 0), index % 8, 64'(index + 1));
  endfunction

  // cycles from the acceptance of a flush's only writeback to the first header taken after
  // the flush, with a response that answers no read taken lead cycles before the writeback
  // (none for a negative lead)
  task automatic flush_end_delay(int lead, output longint delay);
    logic [57:0] dirty_line;
    logic [57:0] next_line;
    int unsigned writes_before;
    int unsigned headers_before;
    int waited;
    dirty_line = test_line(52, 2, 5, lead + 1);
    next_line = test_line(53, 5, 9, lead + 1);
    u_memory.configure(100, 0, 1, 4, 1);
    flush_and_compare($sformatf("before the flush with a response %0d cycles ahead", lead), 5000);
    stage(dirty_line, 1, 64'h3);
    void'(push_packet(OP_ADD, 0));
    wait_idle(5000);

    // the walks end with the writeback held on the port and a header waiting at the pins
    writes_before = u_memory.total_writes;
    u_memory.ready_percent = 0;
    write_okay(REG_CONTROL, 32'h1, 0);
    wait_cycles(20);
    headers_before = headers_accepted;
    stage(next_line, 0, 64'h1);
    void'(push_packet(OP_ADD, 0));
    wait_cycles(300);
    if (headers_accepted != headers_before)
      fail("a header was taken while a flush was requested");
    if (u_memory.total_writes != writes_before)
      fail("bench: a writeback was accepted with mem_req_ready held low");

    // both leave the memory model on the edge after they are set, so lead counts cycles
    @(negedge core_clk);
    if (lead >= 0) begin
      u_memory.inject({1'b0, 3'd6, 6'(lead)}, random_line_data());
      repeat (lead) @(negedge core_clk);
    end
    u_memory.ready_percent = 100;
    waited = 0;
    waiting_for = "the first header after the flush";
    while (headers_accepted == headers_before) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000)
        abort("no header taken after the flush writeback was accepted");
    end
    if (u_memory.total_writes != writes_before + 1)
      fail($sformatf("the flush wrote back %0d lines, 1 was dirty", u_memory.total_writes - writes_before));
    delay = last_header_cycle - u_memory.last_write[dirty_line];
    if (lead >= 0 && u_memory.last_write[dirty_line] - u_memory.unsolicited_cycle != longint'(lead))
      fail($sformatf("bench: the response was taken %0d cycles before the writeback, %0d intended",
                     u_memory.last_write[dirty_line] - u_memory.unsolicited_cycle, lead));
    wait_flush_done(5000);
    wait_idle(5000);
  endtask

  // sustained hits on every bank
  task automatic test_workload();
    int unsigned hits_before;
    int unsigned hits_after;
    int unsigned elements_before;
    real rate;
    lines_in_sets(1, 0, 8, 16, 2);
    warm(lines, 40000);
    check_counters(hits_before);
    elements_before = model.elements;

    // lanes of one flit go to four banks and the next flit to the other four
    measured_cycles.delete();
    for (int packet = 0; packet < 150; packet++) begin
      logic [1:0] opcode;
      opcode = 2'($urandom_range(3));
      for (int index = 0; index < 64; index++) begin
        int flit;
        int bank;
        flit = 16 * packet + index / 4;
        bank = (2 * (index % 4) + flit) % 8;
        stage(lines[32 * bank + $urandom_range(31)], $urandom_range(7), random_operand(opcode));
      end
      void'(push_packet(opcode, 1));
    end
    wait_idle(40000);
    rate = measured_rate(32);
    figure("flits_per_cycle", $sformatf("%0.3f", rate));
    if (rate < 0.99)
      fail($sformatf("flits_per_cycle %0.3f for sustained hits, the specification asks at least 0.99", rate));
    check_counters(hits_after);
    if (hits_after - hits_before != model.elements - elements_before)
      fail($sformatf("HITS rose by %0d for %0d elements on resident lines", hits_after - hits_before, model.elements - elements_before));
    flush_and_compare("workload", 40000);
  endtask

  // uniformly scattered hits
  task automatic test_scattered();
    int unsigned hits_before;
    int unsigned hits_after;
    int unsigned elements_before;
    real rate;
    lines_in_sets(2, 0, 8, 16, 2);
    warm(lines, 40000);
    check_counters(hits_before);
    elements_before = model.elements;
    measured_cycles.delete();
    for (int packet = 0; packet < 100; packet++) begin
      logic [1:0] opcode;
      opcode = 2'($urandom_range(3));
      for (int index = 0; index < 64; index++)
        stage(lines[$urandom_range(lines.size() - 1)], $urandom_range(7), random_operand(opcode));
      void'(push_packet(opcode, 1));
    end
    wait_idle(40000);
    rate = measured_rate(32);
    figure("scattered_flits_per_cycle", $sformatf("%0.3f", rate));
    check_counters(hits_after);
    if (hits_after - hits_before != model.elements - elements_before)
      fail($sformatf("HITS rose by %0d for %0d elements on resident lines", hits_after - hits_before, model.elements - elements_before));
    flush_and_compare("scattered", 40000);
  endtask

  // one packet alone on a warm line, once for each bank
  task automatic test_latency();
    int worst;
    int unsigned hits_before;
    int unsigned hits_after;
    lines.delete();
    for (int bank = 0; bank < 8; bank++)
      lines.push_back(test_line(3, bank, bank + 2, 0));
    warm(lines, 10000);
    check_counters(hits_before);
    worst = -1;
    for (int bank = 0; bank < 8; bank++) begin
      wait_cycles(30);
      latency_last = -1;
      stage(lines[bank], $urandom_range(7), 64'(bank + 5));
      void'(push_packet(2'(bank % 4), 0));
      wait_completions(2000);
      if (latency_last < 0)
        fail($sformatf("no latency measured for bank %0d", bank));
      if (latency_last > worst)
        worst = latency_last;
      $display("hit latency bank %0d: %0d cycles", bank, latency_last);
    end
    figure("hit_latency_cycles", $sformatf("%0d", worst));
    if (worst > 12)
      fail($sformatf("hit_latency_cycles %0d, the specification allows at most 12", worst));
    wait_idle(2000);
    check_counters(hits_after);
    if (hits_after - hits_before != 8)
      fail($sformatf("HITS rose by %0d for 8 elements on resident lines", hits_after - hits_before));
    flush_and_compare("latency", 10000);
  endtask

  // a run of elements all to one bank
  task automatic test_one_bank();
    int unsigned hits_before;
    int unsigned hits_after;
    int unsigned elements_before;
    real rate;
    lines_in_sets(4, 3, 1, 16, 3);
    warm(lines, 20000);
    check_counters(hits_before);
    elements_before = model.elements;
    measured_cycles.delete();
    for (int index = 0; index < 2048; index++)
      stage(lines[$urandom_range(lines.size() - 1)], $urandom_range(7), {$urandom, $urandom});
    void'(push_packet(OP_ADD, 1));
    wait_idle(20000);
    rate = 4.0 * measured_rate(64);
    figure("one_bank_elements_per_cycle", $sformatf("%0.3f", rate));
    if (rate < 0.99)
      fail($sformatf("one_bank_elements_per_cycle %0.3f, the specification asks at least 0.99", rate));

    // back-to-back updates of two words of one line
    for (int index = 0; index < 256; index++)
      stage(lines[0], index % 2, 64'(index));
    void'(push_packet(OP_XOR, 0));
    wait_idle(20000);
    check_counters(hits_after);
    if (hits_after - hits_before != model.elements - elements_before)
      fail($sformatf("HITS rose by %0d for %0d elements on resident lines", hits_after - hits_before, model.elements - elements_before));
    flush_and_compare("one bank", 20000);
  endtask

  // misses, evictions and re-misses against a slow, reordering memory
  task automatic test_misses();
    int unsigned hits;
    int unsigned reads_before;
    u_memory.configure(75, 25, 4, 60, 0);
    u_memory.reserved_noise = 1;
    ingress_gap_percent = 10;
    cpl_ready_percent = 80;
    lines_in_sets(5, 0, 8, 4, 8);
    random_packets(90, 24, lines);
    wait_idle(60000);
    check_counters(hits);
    if (u_memory.writes == 0)
      fail("no writeback seen, the run did not evict a dirty line");
    flush_and_compare("misses", 60000);
    check_counters(hits);

    // every line is invalid after the flush
    reads_before = u_memory.reads;
    stage(lines[0], 3, 64'h55);
    void'(push_packet(OP_ADD, 0));
    wait_idle(5000);
    if (u_memory.reads != reads_before + 1)
      fail($sformatf("an element to a line written back by the flush caused %0d reads, expected 1", u_memory.reads - reads_before));
    flush_and_compare("misses, second flush", 5000);
    check_counters(hits);

    // a response that answers no read, for every line of every bank, all lines resident
    // such responses also lower the block's count of open reads, so a reset of both domains follows
    reset_both();
    u_memory.configure(100, 0, 1, 4, 1);
    lines_in_sets(50, 0, 8, 16, 4);
    warm(lines, 20000);
    for (int bank = 0; bank < 8; bank++)
      for (int index = 0; index < 64; index++)
        u_memory.inject({1'b0, 3'(bank), 6'(index)}, random_line_data());
    wait_memory_open(0, 5000);
    wait_idle(5000);
    if (u_memory.unsolicited_delivered != 512)
      fail($sformatf("bench: %0d responses without a read delivered, 512 expected", u_memory.unsolicited_delivered));
    check_counters(hits);
    flush_and_compare("responses that answer no read", 20000);

    // such a response taken with the flush's last writeback, or one cycle before it, spends
    // two cycles in the response queue and the broadcast register, and the flush waits for both
    begin
      longint delays [3];
      for (int lead = -1; lead <= 1; lead++)
        flush_end_delay(lead, delays[lead + 1]);
      $display("flush end to header: %0d cycles alone, %0d and %0d with a response 0 and 1 cycles ahead",
               delays[0], delays[1], delays[2]);
      if (delays[1] < delays[0] + 2)
        fail($sformatf("flush ended %0d cycles after its writeback with a response taken on the same edge, %0d without",
                       delays[1], delays[0]));
      if (delays[2] < delays[0] + 1)
        fail($sformatf("flush ended %0d cycles after its writeback with a response taken one edge before it, %0d without",
                       delays[2], delays[0]));
    end
    check_counters(hits);
    reset_both();
    lines_in_sets(51, 0, 8, 2, 2);
    random_packets(12, 8, lines);
    wait_idle(10000);
    check_counters(hits);
    flush_and_compare("after responses that answer no read", 10000);
  endtask

  // every opcode, and repeated updates of one word at distances 1 to 4
  task automatic test_opcodes();
    int unsigned hits;
    logic [63:0] operands [8];
    logic [57:0] cold [$];
    operands[0] = 64'hFFFF_FFFF_FFFF_FFFF;
    operands[1] = 64'h0000_0000_0000_0001;
    operands[2] = 64'h8000_0000_0000_0000;
    operands[3] = 64'h0000_0000_0000_0000;
    operands[4] = 64'h00FF_00FF_F0F0_0F0F;
    operands[5] = 64'h7FFF_FFFF_FFFF_FFFF;
    operands[6] = {$urandom, $urandom};
    operands[7] = {$urandom, $urandom};
    lines.delete();
    for (int index = 0; index < 8; index++)
      lines.push_back(test_line(6, 5, index, 0));
    warm(lines, 10000);

    // each opcode with edge operands on resident lines
    for (int opcode = 0; opcode < 4; opcode++) begin
      for (int index = 0; index < 8; index++)
        stage(lines[index], index, operands[index]);
      void'(push_packet(2'(opcode), 0));
    end

    // one word at distance d, other words of the same bank between
    for (int opcode = 0; opcode < 4; opcode++) begin
      for (int distance = 1; distance <= 4; distance++) begin
        for (int index = 0; index < 32; index++) begin
          if (index % distance == 0)
            stage(lines[0], 2, random_operand(2'(opcode)) | 64'h1);
          else
            stage(lines[1 + index % 7], index % 8, random_operand(2'(opcode)));
        end
        void'(push_packet(2'(opcode), 0));
      end
    end

    // one element a packet with bubbles between, opcodes changing
    for (int gap = 0; gap < 4; gap++) begin
      for (int index = 0; index < 8; index++) begin
        stage(lines[0], 2, {$urandom, $urandom});
        void'(push_packet(2'(index % 4), 0));
        source.push_bubbles(gap);
      end
    end
    wait_idle(20000);

    // packets of different opcodes queued on one missing word replay in flit order
    lines_in_sets(7, 6, 1, 4, 1);
    cold = lines;
    for (int round = 0; round < 4; round++) begin
      for (int opcode = 0; opcode < 4; opcode++) begin
        for (int index = 0; index < 5; index++)
          stage(cold[round], index % 2, random_operand(2'((opcode + round) % 4)));
        void'(push_packet(2'((opcode + round) % 4), 0));
      end
    end
    wait_idle(20000);
    check_counters(hits);
    flush_and_compare("opcodes", 20000);
  endtask

  // length errors
  task automatic test_malformed();
    int unsigned hits;
    lines_in_sets(8, 0, 8, 1, 1);
    warm(lines, 10000);
    for (int round = 0; round < 2; round++) begin
      ingress_gap_percent = round * 30;
      // short: count 8, one data flit
      for (int index = 0; index < 4; index++)
        stage(lines[index], index, 64'h10 + index);
      void'(push_shaped(OP_ADD, 8, 1, 0));
      // normal
      for (int index = 0; index < 3; index++)
        stage(lines[index + 4], index, 64'h3);
      void'(push_packet(OP_XOR, 0));
      // long: count 4, three data flits
      for (int index = 0; index < 4; index++)
        stage(lines[index], 7 - index, 64'h20 + index);
      void'(push_shaped(OP_ADD, 4, 3, 0));
      // zero count with data
      void'(push_shaped(OP_OR, 0, 1, 0));
      // count with no data
      void'(push_shaped(OP_ADD, 5, 0, 0));
      // zero count alone is well formed
      void'(push_shaped(OP_ADD, 0, 0, 0));
      // count 5 in two flits, unused lanes ignored
      for (int index = 0; index < 5; index++)
        stage(lines[index], 5, 64'h40 + index);
      void'(push_shaped(OP_ADD, 5, 2, 0));
      // count 5 in three flits
      for (int index = 0; index < 5; index++)
        stage(lines[7 - index], 4, 64'h50 + index);
      void'(push_shaped(OP_XOR, 5, 3, 0));
      // count 9 in two flits
      for (int index = 0; index < 8; index++)
        stage(lines[index], 6, 64'h60 + index);
      void'(push_shaped(OP_ADD, 9, 2, 0));
      wait_idle(10000);
    end
    if (model.malformed != 12)
      fail($sformatf("bench counted %0d malformed packets, expected 12", model.malformed));
    check_counters(hits);
    flush_and_compare("malformed", 10000);
  endtask

  // completions held back, then memory port back-pressure
  task automatic test_backpressure();
    int unsigned hits;
    int unsigned accepted;
    int unsigned completions_before;
    int quiet_for;
    logic [31:0] status;
    logic [1:0] response;
    logic [57:0] cold [$];
    lines_in_sets(9, 0, 8, 2, 1);
    warm(lines, 10000);

    // more than 16 packets with cpl_ready low
    cpl_hold = 1;
    wait_cycles(2);
    completions_before = completions;
    for (int packet = 0; packet < 24; packet++) begin
      for (int index = 0; index < 4; index++)
        stage(lines[(packet + index) % 16], index, 64'(packet));
      void'(push_packet(OP_ADD, 0));
    end
    quiet_for = 0;
    accepted = flits_accepted;
    waiting_for = "the ingress to stall on a full packet tracker";
    while (quiet_for < 100) begin
      @(posedge core_clk);
      quiet_for = (flits_accepted == accepted) ? quiet_for + 1 : 0;
      accepted = flits_accepted;
    end
    if (completions != completions_before)
      fail("a completion was accepted with cpl_ready low");
    if (source.flits.size() == 0 && !flit_present)
      fail("the ingress took 24 packets with no completion accepted");
    reg_read(REG_STATUS, status, response);
    if (status[20:16] != 16 || status[0] != 1)
      fail($sformatf("STATUS reads 0x%08h with 16 packets held, expected busy and 16 in flight", status));
    if (!cpl_valid)
      fail("cpl_valid low with finished packets waiting");
    cpl_hold = 0;
    cpl_ready_percent = 50;
    wait_idle(10000);

    // eight packets to eight banks finishing close together
    cold.delete();
    for (int bank = 0; bank < 8; bank++)
      cold.push_back(test_line(10, bank, 3, 0));
    u_memory.configure(100, 0, 1, 1, 1);
    u_memory.hold = 1;
    for (int bank = 0; bank < 8; bank++) begin
      stage(cold[bank], bank, 64'(bank + 1));
      void'(push_packet(OP_ADD, 0));
    end
    wait_reads(8, 2000);
    cpl_hold = 1;
    u_memory.hold = 0;
    wait_cycles(100);
    cpl_hold = 0;
    wait_idle(10000);

    // memory port back-pressure and response gaps
    u_memory.configure(20, 60, 1, 40, 0);
    lines_in_sets(11, 0, 8, 2, 6);
    random_packets(50, 16, lines);
    wait_idle(60000);
    check_counters(hits);
    flush_and_compare("backpressure", 60000);
  endtask

  // remaining design-review cases
  task automatic test_review();
    int unsigned hits;
    int unsigned headers_before;
    int unsigned writes_before;
    longint request_cycle;
    logic [31:0] data;
    logic [1:0] response;
    logic [57:0] warm_lines [$];
    logic [57:0] resident [$];

    // back-to-back fills to one bank under a full hit stream, memory answering every cycle
    u_memory.configure(100, 0, 1, 1, 1);
    lines_in_sets(12, 1, 1, 16, 1);
    warm(lines, 10000);
    for (int index = 0; index < 600; index++) begin
      if (index % 3 == 2)
        stage(test_line(13, 1, (index / 3) % 16, index / 48), index % 8, 64'(index));
      else
        stage(lines[index % 16], index % 8, 64'(index));
    end
    void'(push_packet(OP_ADD, 0));
    wait_idle(20000);

    // hits to three ways of a set, then at once a miss to that set; a replay tail, then an eviction
    u_memory.configure(100, 0, 8, 8, 1);
    lines.delete();
    for (int way = 0; way < 4; way++)
      lines.push_back(test_line(14, 2, 7, way));
    warm(lines, 10000);
    for (int delay = 0; delay < 16; delay++) begin
      stage(lines[0], delay % 8, 64'h1);
      stage(lines[1], delay % 8, 64'h2);
      stage(lines[2], delay % 8, 64'h4);
      stage(test_line(15, 2, 7, delay), 0, 64'h8);
      void'(push_packet(OP_ADD, 0));
      for (int index = 0; index < 4; index++)
        stage(test_line(16, 2, 7, delay), index, 64'h10);
      void'(push_packet(OP_ADD, 0));
      source.push_bubbles(delay);
      stage(lines[delay % 4], 1, 64'h20);
      stage(lines[(delay + 1) % 4], 1, 64'h20);
      stage(lines[(delay + 2) % 4], 1, 64'h20);
      stage(test_line(17, 2, 7, delay), 1, 64'h40);
      void'(push_packet(OP_ADD, 0));
      wait_idle(5000);
    end

    // an update right after the miss that evicts its line
    u_memory.configure(90, 10, 2, 30, 0);
    lines.delete();
    for (int way = 0; way < 4; way++)
      lines.push_back(test_line(18, 4, 9, way));
    warm(lines, 10000);
    for (int way = 0; way < 4; way++)
      stage(lines[way], 3, 64'h100);
    void'(push_packet(OP_ADD, 0));
    wait_idle(10000);
    resident = lines;
    for (int round = 0; round < 12; round++) begin
      logic [57:0] incoming;
      incoming = test_line(19, 4, 9, round);
      stage(incoming, round % 8, 64'h1000);
      void'(push_packet(OP_XOR, 0));
      source.push_bubbles(round % 4);
      for (int way = 0; way < resident.size(); way++)
        stage(resident[way], (round + way) % 8, 64'(round + 1));
      void'(push_packet(OP_ADD, 0));
      resident.push_back(incoming);
      if (resident.size() > 5)
        void'(resident.pop_front());
      wait_idle(10000);
    end
    flush_and_compare("review, evictions", 20000);

    // flush requested in the middle of a packet
    u_memory.configure(100, 0, 4, 20, 0);
    lines_in_sets(20, 0, 8, 2, 1);
    warm(lines, 10000);
    warm_lines = lines;
    for (int index = 0; index < 24; index++)
      stage(warm_lines[index % 16], index % 8, 64'(index));
    begin
      logic [15:0] id;
      logic [511:0] data_flits [$];
      id = push_packet(OP_ADD, 0);
      // hold back all but the header and two data flits
      for (int index = 0; index < 4; index++) begin
        flit_entry entry;
        entry = source.flits.pop_back();
        data_flits.push_back(entry.data);
      end
      source.push_stop();
      for (int index = 3; index >= 0; index--)
        source.push_flit(data_flits[index], index == 0, 0);
    end
    for (int index = 0; index < 4; index++)
      stage(warm_lines[index], 7, 64'h77);
    void'(push_packet(OP_OR, 0));
    waiting_for = "the ingress to stop in mid-packet";
    while (!ingress_paused || flit_present)
      @(posedge core_clk);
    headers_before = headers_accepted;
    writes_before = u_memory.total_writes;
    request_cycle = longint'(cycle);
    write_okay(REG_CONTROL, 32'h1, 0);
    expect_register(REG_CONTROL, 32'h1, 32'h1, "CONTROL flush with a packet open");
    expect_register(REG_STATUS, 32'h0001_0001, 32'h001F_0001, "STATUS with one packet open");
    wait_cycles(40);
    if (u_memory.total_writes != writes_before)
      fail("flush wrote back lines before the open packet completed");
    ingress_paused = 0;
    wait_flush_done(20000);
    wait_completions(5000);
    for (int index = 0; index < warm_lines.size(); index++) begin
      if (!u_memory.last_write.exists(warm_lines[index]) || u_memory.last_write[warm_lines[index]] < request_cycle)
        fail($sformatf("flush did not write back dirty line %h", warm_lines[index]));
      else if (headers_accepted > headers_before + 1 && u_memory.last_write[warm_lines[index]] > last_header_cycle)
        fail($sformatf("header taken at cycle %0d before the flush wrote back line %h", last_header_cycle, warm_lines[index]));
    end
    if (headers_accepted != headers_before + 1)
      fail($sformatf("%0d headers taken after the flush request, expected 1", headers_accepted - headers_before));
    wait_idle(10000);
    flush_and_compare("review, flush in mid-packet", 20000);

    // flush requested with misses outstanding
    u_memory.hold = 1;
    lines_in_sets(21, 0, 8, 1, 1);
    for (int index = 0; index < 8; index++)
      stage(lines[index], index, 64'(index + 9));
    void'(push_packet(OP_ADD, 0));
    wait_reads(8, 2000);
    write_okay(REG_CONTROL, 32'h1, 0);
    headers_before = headers_accepted;
    for (int index = 0; index < 4; index++)
      stage(lines[index], 0, 64'h5);
    void'(push_packet(OP_XOR, 0));
    wait_cycles(40);
    expect_register(REG_CONTROL, 32'h1, 32'h1, "CONTROL flush with misses outstanding");
    if (headers_accepted != headers_before)
      fail("a header was taken while a flush was requested");
    u_memory.hold = 0;
    wait_flush_done(20000);
    wait_idle(10000);
    check_counters(hits);
    flush_and_compare("review, flush with misses outstanding", 20000);
  endtask

  // one-domain resets against open packets, open reads and a flush
  task automatic test_review2();
    int unsigned hits;
    int unsigned writes_before;
    int unsigned completions_before;
    int unsigned flits_before;
    int unsigned aborted_before;
    int waited;
    longint cycle_before;
    logic [57:0] warm_lines [$];
    logic [511:0] snapshot [$];

    // ten-flit packet cut by a core reset
    // variants: flit 5 held back (0), flit 5 offered during the reset (1), cut after the header (2), two resets (3)
    u_memory.configure(100, 0, 2, 10, 0);
    lines_in_sets(40, 0, 8, 2, 1);
    warm(lines, 10000);
    warm_lines = lines;
    for (int variant = 0; variant < 4; variant++) begin
      int unsigned dropped_before;
      int held_back;
      logic [15:0] cut_id;
      held_back = (variant == 2) ? 9 : 6;
      for (int index = 0; index < 36; index++)
        stage(warm_lines[(index + variant) % 16], index % 8, random_operand(OP_XOR) | 64'h1);
      cut_id = push_packet(OP_XOR, 0);
      source.hold_back(held_back);
      waiting_for = "the ingress to stop in mid-packet";
      while (!ingress_paused || flit_present)
        @(posedge core_clk);
      wait_cycles(4);
      dropped_before = model.dropped_flits;
      if (variant == 1) begin
        core_reset_assert();
        wait_cycles(8);
        ingress_paused = 0;
        wait_cycles(9);
        core_reset_release();
        if (!flit_present)
          fail("bench: flit 5 not offered during the core reset");
      end else begin
        reset_core(16);
        if (variant == 3) begin
          wait_core_running();
          wait_cycles(12);
          reset_core(16);
        end
      end
      wait_core_running();
      ingress_paused = 0;
      for (int index = 0; index < 6; index++)
        stage(warm_lines[2 * index + variant], index, 64'(index + 17));
      void'(push_packet(OP_ADD, 0));
      wait_idle(10000);
      if (model.dropped_flits - dropped_before != held_back)
        fail($sformatf("bench: %0d flits of packet %0d dropped after the core reset, %0d expected", model.dropped_flits - dropped_before,
                       cut_id, held_back));
      check_counters(hits);
      flush_and_compare($sformatf("packet cut by a core reset, variant %0d", variant), 10000);
    end

    // packet cut by a reset of both domains
    for (int index = 0; index < 36; index++)
      stage(warm_lines[index % 16], index % 8, random_operand(OP_XOR) | 64'h1);
    void'(push_packet(OP_XOR, 0));
    source.hold_back(6);
    waiting_for = "the ingress to stop in mid-packet";
    while (!ingress_paused || flit_present)
      @(posedge core_clk);
    reset_both();
    for (int index = 0; index < 6; index++)
      stage(warm_lines[3 * index], index, 64'(index + 33));
    void'(push_packet(OP_ADD, 0));
    wait_idle(10000);
    check_counters(hits);
    flush_and_compare("packet cut by a reset of both domains", 10000);

    // read of A open across core resets, B on the same bank, way and set
    // with two resets, an old read of another bank is answered between them
    for (int resets = 1; resets <= 2; resets++) begin
      logic [57:0] line_a;
      logic [57:0] line_b;
      logic [9:0] tag_a;
      reset_both();
      u_memory.configure(100, 0, 1, 1, 1);
      u_memory.hold = 1;
      line_a = test_line(41, 5, 6 + resets, 0);
      line_b = test_line(41, 5, 6 + resets, 1);
      stage(line_a, 2, 64'hA5A5_0000_0000_0001);
      if (resets == 2)
        stage(test_line(41, 2, 6 + resets, 0), 3, 64'h1234);
      void'(push_packet(OP_XOR, 0));
      wait_reads(resets, 2000);
      tag_a = u_memory.read_tag[line_a];
      u_memory.keep[line_a] = 1;
      u_memory.keep[line_b] = 1;
      reset_core(16);
      wait_core_running();
      u_memory.hold = 0;
      if (resets == 2) begin
        waited = 0;
        waiting_for = "the old read of the other bank to be answered";
        while (u_memory.stale_delivered == 0) begin
          @(posedge core_clk);
          waited++;
          if (waited > 2000)
            abort("the response to the old read of the other bank was not taken after the core reset");
        end
        reset_core(16);
        wait_core_running();
      end
      stage(line_b, 2, 64'h0F0F_0000_0000_0002);
      void'(push_packet(OP_XOR, 0));
      wait_cycles(200);
      if (u_memory.reads != 0)
        fail($sformatf("read of line B sent with the read of line A from before %0d core resets unanswered", resets));
      u_memory.keep.delete(line_a);
      waited = 0;
      waiting_for = "the read of line B";
      while (u_memory.reads == 0) begin
        @(posedge core_clk);
        waited++;
        if (waited > 2000)
          abort("no read of line B after the old read of line A was answered");
      end
      if (!u_memory.read_tag.exists(line_b) || u_memory.read_tag[line_b][8:0] != tag_a[8:0])
        fail($sformatf("bench: line B was not read with the tag of line A (%h), the case did not arise", tag_a));
      u_memory.keep.delete(line_b);
      wait_idle(5000);
      if (u_memory.stale_delivered != 1)
        fail($sformatf("bench: %0d old responses delivered after the last core reset, 1 expected", u_memory.stale_delivered));
      check_counters(hits);
      flush_and_compare($sformatf("read of line A across %0d core resets", resets), 5000);
    end

    // register reset during a register write, traffic running
    reset_both();
    u_memory.configure(90, 10, 2, 20, 0);
    lines_in_sets(43, 0, 8, 2, 2);
    warm(lines, 10000);
    writes_before = u_memory.total_writes;
    random_packets(60, 12, lines);
    flits_before = flits_accepted;
    waiting_for = "traffic before the register reset";
    while (flits_accepted < flits_before + 20)
      @(posedge core_clk);
    aborted_before = axi_aborted;
    begin
      write_command command;
      command.address = REG_CONTROL;
      command.data = 32'h0;
      command.delay = 6;
      write_commands.push_back(command);
    end
    waiting_for = "the register write to start";
    while (!write_busy || !aw_done)
      @(posedge core_clk);
    flits_before = flits_accepted;
    cycle_before = longint'(cycle);
    register_reset(1, 16);
    if (axi_aborted == aborted_before)
      fail("bench: no register write was in progress at the register reset");
    if (2 * (flits_accepted - flits_before) < longint'(cycle) - cycle_before)
      fail($sformatf("%0d flits taken in the %0d cycles of a register reset alone", flits_accepted - flits_before,
                     longint'(cycle) - cycle_before));
    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after a register reset alone");
    expect_register(REG_STATUS, 32'h0, 32'h0000_0006, "STATUS flush bits after a register reset alone");
    wait_idle(20000);
    if (u_memory.total_writes != writes_before)
      fail($sformatf("%0d writebacks after a register reset alone, with no flush requested and no eviction",
                     u_memory.total_writes - writes_before));
    check_counters(hits);

    // register reset during a flush, packets waiting at the ingress
    // variants: in the walk (0), while the flush waits for a packet held by its miss (1)
    for (int variant = 0; variant < 2; variant++) begin
      int unsigned dirty_count;
      u_memory.configure(100, 0, 2, 10, 0);
      lines_in_sets(44 + 4 * variant, 0, 8, 4, 4);
      warm(lines, 20000);
      warm_lines = lines;
      dirty_count = warm_lines.size();
      completions_before = completions;
      if (variant == 1) begin
        u_memory.hold = 1;
        warm_lines.push_back(test_line(49, 3, 9, 0));
        stage(warm_lines[dirty_count], 4, 64'h4242);
        void'(push_packet(OP_ADD, 0));
        wait_reads(1, 2000);
        dirty_count++;
      end
      snapshot.delete();
      foreach (warm_lines[index])
        snapshot.push_back(model.expected_line(warm_lines[index]));
      u_memory.configure(5, 0, 2, 10, 0);
      writes_before = u_memory.total_writes;
      write_okay(REG_CONTROL, 32'h1, 0);
      for (int packet = 0; packet < 6; packet++) begin
        for (int index = 0; index < 8; index++)
          stage(warm_lines[$urandom_range(warm_lines.size() - 1)], $urandom_range(7), 64'(packet + 1));
        void'(push_packet(2'(packet % 4), 0));
      end
      if (variant == 0) begin
        waiting_for = "writebacks of the flush walk";
        while (u_memory.total_writes < writes_before + 16)
          @(posedge core_clk);
      end else begin
        wait_cycles(30);
      end
      register_reset(variant, 16);
      if (u_memory.total_writes >= writes_before + dirty_count)
        fail("bench: the flush walk ended before the register reset was released");
      expect_register(REG_CONTROL, 32'h1, 32'h1, $sformatf("CONTROL after a register reset during the flush, variant %0d", variant));
      u_memory.hold = 0;
      wait_flush_done(60000);
      if (completions - completions_before != variant)
        fail($sformatf("%0d packets completed before the flush ended, %0d expected (variant %0d)", completions - completions_before,
                       variant, variant));
      if (u_memory.total_writes - writes_before != dirty_count)
        fail($sformatf("the flush wrote back %0d lines, %0d were dirty (variant %0d)", u_memory.total_writes - writes_before, dirty_count, variant));
      foreach (warm_lines[index])
        if (host_read(warm_lines[index]) != snapshot[index])
          fail($sformatf("line %h holds other data after the flush than before the waiting packets (variant %0d)", warm_lines[index], variant));
      u_memory.configure(100, 0, 2, 10, 0);
      wait_idle(20000);
      check_counters(hits);
      flush_and_compare($sformatf("register reset during a flush, variant %0d", variant), 20000);
    end

    // core reset during a flush walk
    for (int round = 0; round < 2; round++) begin
      u_memory.configure(100, 0, 2, 10, 0);
      lines_in_sets(45 + round, 0, 8, 4, 4);
      warm(lines, 20000);
      u_memory.configure(5, 0, 2, 10, 0);
      writes_before = u_memory.total_writes;
      write_okay(REG_CONTROL, 32'h1, 0);
      waiting_for = "writebacks of the flush walk";
      while (u_memory.total_writes < writes_before + 16)
        @(posedge core_clk);
      reset_core(16);
      if (u_memory.total_writes >= writes_before + lines.size())
        fail("bench: the flush walk ended before the core reset");
      wait_core_running();
      expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after a core reset during the flush walk");
      expect_register(REG_STATUS, 32'h4, 32'h0000_0007, "STATUS after a core reset during the flush walk");
      u_memory.configure(100, 0, 2, 10, 0);
      wait_idle(20000);
      check_counters(hits);
      if (round == 0) begin
        reset_core(16);
        wait_core_running();
        expect_register(REG_STATUS, 32'h4, 32'h0000_0007, "STATUS after a core reset with no flush");
        write_okay(REG_CONTROL, 32'h0, 0);
        expect_register(REG_STATUS, 32'h4, 32'h0000_0007, "STATUS after a write of 0 to CONTROL");
        random_packets(8, 8, lines);
        wait_idle(10000);
        u_memory.configure(5, 0, 2, 10, 0);
        flush_and_compare("flush after an aborted flush", 20000);
        u_memory.configure(100, 0, 2, 10, 0);
      end else begin
        reset_both();
        expect_register(REG_STATUS, 32'h0, '1, "STATUS after a reset of both domains");
        flush_and_compare("flush after a reset of both domains", 20000);
      end
    end
  endtask

  // core reset alone and register reset alone, each in mid-traffic
  task automatic test_resets();
    int unsigned hits;
    logic [57:0] dirty_lines [$];
    logic [511:0] snapshot [$];
    logic [57:0] cold [$];
    logic [31:0] data;
    logic [1:0] response;
    int unsigned stale_expected;
    int read_errors;
    bit reads_done;

    // lines left dirty in the caches
    u_memory.configure(100, 0, 2, 30, 0);
    lines_in_sets(22, 0, 8, 2, 1);
    warm(lines, 10000);
    dirty_lines = lines;
    for (int index = 0; index < dirty_lines.size(); index++)
      stage(dirty_lines[index], 1, 64'h99);
    void'(push_packet(OP_ADD, 0));
    wait_idle(10000);
    foreach (dirty_lines[index])
      snapshot.push_back(host_read(dirty_lines[index]));

    // reads held at the memory, hits still flowing
    u_memory.hold = 1;
    cold.delete();
    for (int bank = 0; bank < 8; bank++)
      cold.push_back(test_line(23, bank, 5, 0));
    for (int bank = 0; bank < 8; bank++)
      stage(cold[bank], bank, 64'h5);
    void'(push_packet(OP_ADD, 0));
    for (int packet = 0; packet < 40; packet++) begin
      for (int index = 0; index < 8; index++)
        stage(dirty_lines[$urandom_range(15)], $urandom_range(7), 64'(packet));
      void'(push_packet(OP_XOR, 0));
    end
    wait_reads(8, 2000);
    wait_cycles(5);
    if (source.flits.size() == 0)
      fail("bench: traffic ended before the core reset");

    // register block must keep answering across the core reset
    read_errors = 0;
    reads_done = 0;
    fork
      begin
        for (int index = 0; index < 6; index++) begin
          logic [31:0] value;
          logic [1:0] answer;
          reg_read(REG_ID, value, answer);
          if (answer != RESP_OKAY || value != ID_VALUE)
            read_errors++;
        end
        reads_done = 1;
      end
    join_none

    // core reset alone; the sender carries on, so a flit is offered in the first cycle after it
    reset_core(16);
    stale_expected = u_memory.stale_open();
    if (!flit_present)
      fail("bench: no flit ready at the core reset release");
    if (stale_expected != 8)
      fail($sformatf("bench: %0d reads open at the core reset release, 8 expected", stale_expected));
    foreach (dirty_lines[index])
      if (host_read(dirty_lines[index]) != snapshot[index])
        fail($sformatf("line %h written back across the core reset, its dirty data should have been discarded", dirty_lines[index]));
    waiting_for = "ID reads across the core reset";
    while (!reads_done)
      @(posedge core_clk);
    if (read_errors != 0)
      fail($sformatf("%0d ID reads failed across the core reset", read_errors));

    // old reads answered, then traffic resumes
    wait_cycles(200);
    if (u_memory.reads != 0)
      fail($sformatf("%0d reads sent with reads made before the core reset unanswered", u_memory.reads));
    u_memory.configure(100, 0, 1, 4, 1);
    u_memory.hold = 0;
    wait_idle(10000);
    if (u_memory.stale_delivered != stale_expected)
      fail($sformatf("bench: %0d stale responses delivered, %0d expected", u_memory.stale_delivered, stale_expected));
    check_counters(hits);
    flush_and_compare("after the core reset", 10000);

    // register reset alone in mid-traffic, released at both parities
    u_memory.configure(80, 20, 4, 40, 0);
    lines_in_sets(25, 0, 8, 2, 3);
    for (int parity = 0; parity < 2; parity++) begin
      int unsigned flits_before;
      random_packets(40, 12, lines);
      flits_before = flits_accepted;
      waiting_for = "traffic before the register reset";
      while (flits_accepted < flits_before + 20)
        @(posedge core_clk);
      queue_read(REG_STATUS);
      wait_cycles(3);
      register_reset(parity, 16);
      if (source.flits.size() == 0)
        fail("bench: traffic ended before the register reset was released");
      wait_idle(60000);
      check_counters(hits);
    end

    // register reset while a flush runs
    random_packets(10, 12, lines);
    wait_idle(20000);
    write_okay(REG_CONTROL, 32'h1, 0);
    register_reset(0, 16);
    wait_flush_done(20000);
    wait_idle(10000);
    compare_memory("register reset during a flush");
    check_counters(hits);

    // lists that skip entries taken by another line
    // after a reset the free list hands out entries in order, so the first line's list
    // runs through entries 0 to 13 and then jumps over the second line's two to entry 16
    reset_both();
    u_memory.configure(100, 0, 1, 4, 1);
    u_memory.hold = 1;
    for (int bank = 0; bank < 8; bank++) begin
      logic [57:0] first_line;
      logic [57:0] second_line;
      first_line = test_line(27, bank, 3, 0);
      second_line = test_line(27, bank, 4, 0);
      for (int index = 0; index < 14; index++)
        stage(first_line, index % 8, 64'(index + 1));
      stage(second_line, 0, 64'h20);
      stage(second_line, 1, 64'h21);
      stage(first_line, 5, 64'h22);
      stage(first_line, 6, 64'h23);
      void'(push_packet(OP_ADD, 0));
    end
    wait_ingress_empty(2000);
    wait_reads(16, 2000);
    wait_cycles(30);
    u_memory.hold = 0;
    wait_idle(10000);
    check_counters(hits);
    flush_and_compare("pending lists after a reset of both domains", 10000);

    // one list per bank through all 64 pending entries, two more elements waiting for a free entry
    reset_both();
    u_memory.configure(100, 0, 1, 4, 1);
    u_memory.hold = 1;
    for (int index = 0; index < 66; index++)
      for (int bank = 0; bank < 8; bank++)
        stage(test_line(33, bank, 6, 0), index % 8, 64'(index + 1));
    void'(push_packet(OP_ADD, 0));
    wait_reads(8, 2000);
    wait_cycles(100);
    u_memory.hold = 0;
    wait_idle(10000);
    check_counters(hits);
    flush_and_compare("64 pending entries on one line", 10000);

    // free list after replays out of allocation order, then two rounds through the whole table
    // in each bank A takes entries 0 to 19, B 20 to 23, C 24 to 26 and D 27; C is answered last,
    // so D's entry returns to the free list on top of B's
    reset_both();
    u_memory.configure(100, 0, 1, 4, 1);
    u_memory.hold = 1;
    stage_every_bank(54, 3, 20);
    stage_every_bank(54, 1, 4);
    stage_every_bank(54, 4, 3);
    stage_every_bank(54, 2, 1);
    void'(push_packet(OP_ADD, 0));
    wait_ingress_empty(2000);
    wait_reads(32, 2000);
    wait_cycles(30);
    for (int bank = 0; bank < 8; bank++)
      u_memory.keep[test_line(54, bank, 4, 0)] = 1;
    u_memory.hold = 0;
    wait_memory_open(8, 2000);
    wait_cycles(200);

    // 61 entries free in each bank, 64 elements to one line, reads held
    u_memory.hold = 1;
    stage_every_bank(55, 5, 64);
    void'(push_packet(OP_XOR, 0));
    wait_reads(16, 2000);
    wait_ingress_stall(100, 5000);
    u_memory.keep.delete();
    u_memory.hold = 0;
    wait_idle(10000);

    // the whole table once more
    u_memory.hold = 1;
    stage_every_bank(56, 6, 66);
    void'(push_packet(OP_ADD, 0));
    wait_reads(8, 2000);
    wait_ingress_stall(100, 5000);
    u_memory.hold = 0;
    wait_idle(10000);
    check_counters(hits);
    flush_and_compare("free list after replays out of order", 10000);

    // 512 reads open across a core reset, one for each line of the banks
    reset_both();
    u_memory.configure(100, 0, 1, 4, 1);
    u_memory.hold = 1;
    for (int round = 0; round < 2; round++) begin
      lines_in_sets(28 + round, 0, 8, 16, 4);
      lines.shuffle();
      for (int index = 0; index < lines.size(); index++) begin
        stage(lines[index], $urandom_range(7), 64'(index + 1));
        if (index % 64 == 63)
          void'(push_packet(OP_ADD, 0));
      end
      if (round == 0) begin
        wait_reads(512, 20000);
        reset_core(16);
      end
    end
    wait_cycles(300);
    if (u_memory.reads != 0)
      fail($sformatf("%0d reads sent with 512 reads made before the core reset unanswered", u_memory.reads));
    u_memory.hold = 0;
    wait_idle(20000);
    if (u_memory.stale_delivered != 512)
      fail($sformatf("bench: %0d stale responses delivered, 512 expected", u_memory.stale_delivered));
    check_counters(hits);
    flush_and_compare("512 reads open across a core reset", 20000);

    // reads open at a reset of both domains, memory port reset with the block
    u_memory.hold = 1;
    lines_in_sets(31, 0, 8, 2, 1);
    for (int index = 0; index < lines.size(); index++)
      stage(lines[index], index % 8, 64'(index + 3));
    void'(push_packet(OP_OR, 0));
    wait_reads(16, 2000);
    reset_both();
    u_memory.hold = 0;
    lines_in_sets(32, 0, 8, 2, 1);
    random_packets(8, 8, lines);
    wait_idle(10000);
    if (u_memory.stale_delivered != 0)
      fail($sformatf("bench: %0d stale responses delivered after the memory port was reset", u_memory.stale_delivered));
    check_counters(hits);
    flush_and_compare("reads dropped by a reset of both domains", 10000);

    // one set at a time from an empty cache, fills in order, so each line is the only
    // one of its bank ready to replay when its fill lands
    u_memory.configure(100, 0, 4, 4, 1);
    for (int set = 0; set < 16; set++) begin
      for (int way = 0; way < 4; way++)
        for (int bank = 0; bank < 8; bank++)
          stage(test_line(30, bank, set, way), way + 2, 64'(set + 1));
      void'(push_packet(OP_XOR, 0));
      wait_idle(5000);
    end
    check_counters(hits);
    flush_and_compare("each line replayed alone", 10000);
  endtask

  task automatic expect_register_after_preload(int parity);
    int waited;
    axi_result result;
    waited = 0;
    waiting_for = "the ID read offered as the register reset ended";
    while (read_results.size() == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400)
        abort("ID read offered as the register reset ended got no response");
    end
    result = read_results.pop_front();
    if (result.response != RESP_OKAY || result.data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after a register reset (release parity %0d) gave 0x%08h response %b",
                     parity, result.data, result.response));
    read_preload = 0;
  endtask

  // every register, responses, write channel order, and resets at both parities
  task automatic test_axi();
    int unsigned hits;
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] unmapped [6];
    logic [11:0] read_only [9];
    int unsigned writes_before;
    unmapped[0] = 12'h00C;
    unmapped[1] = 12'h02C;
    unmapped[2] = 12'h030;
    unmapped[3] = 12'h100;
    unmapped[4] = 12'h7FC;
    unmapped[5] = 12'hFFC;
    read_only[0] = REG_ID;
    read_only[1] = REG_STATUS;
    read_only[2] = REG_PACKETS;
    read_only[3] = REG_ELEMENTS;
    read_only[4] = REG_HITS;
    read_only[5] = REG_MISSES;
    read_only[6] = REG_WRITEBACKS;
    read_only[7] = REG_DISCARDED_FILLS;
    read_only[8] = REG_MALFORMED;

    lines_in_sets(26, 0, 8, 1, 2);
    warm(lines, 10000);
    stage(lines[0], 0, 64'h1);
    void'(push_shaped(OP_ADD, 2, 1, 0));
    wait_idle(10000);

    // reads of every register
    expect_register(REG_ID, ID_VALUE, '1, "ID");
    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL");
    expect_register(REG_STATUS, 32'h0, '1, "STATUS");
    check_counters(hits);
    for (int index = 0; index < 6; index++)
      queue_check(unmapped[index], RESP_SLVERR, 32'h0, '1, "an unmapped address");
    registers_settle();

    // writes, with W ahead of AW, together, and behind
    writes_before = u_memory.total_writes;
    for (int index = 0; index < 9; index++)
      write_okay(read_only[index], $urandom, index % 5 - 2);
    for (int index = 0; index < 6; index++) begin
      reg_write(unmapped[index], $urandom, index % 3 - 1, response);
      if (response != RESP_SLVERR)
        fail($sformatf("write of unmapped 0x%03h answered %b, expected SLVERR", unmapped[index], response));
    end
    for (int delay = -3; delay <= 3; delay++)
      write_okay(REG_CONTROL, 32'h0, delay);
    wait_cycles(20);
    if (u_memory.total_writes != writes_before)
      fail("writes of 0 to CONTROL or writes to read-only registers started a flush");
    expect_register(REG_ID, ID_VALUE, '1, "ID after writes");
    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after writes of 0");
    check_counters(hits);

    // a write and a read outstanding together, ready signals random
    axi_ready_percent = 40;
    for (int index = 0; index < 12; index++) begin
      write_command command;
      command.address = read_only[index % 9];
      command.data = $urandom;
      command.delay = index % 7 - 3;
      write_commands.push_back(command);
      expect_register(REG_ID, ID_VALUE, '1, "ID with a write outstanding");
      while (write_results.size() == 0)
        @(posedge core_clk);
      if (write_results[0].response != RESP_OKAY)
        fail("write to a read-only register with a read outstanding was not OKAY");
      void'(write_results.pop_front());
    end
    axi_ready_percent = 100;

    // flush by a write with W ahead of AW
    write_okay(REG_CONTROL, 32'h1, -2);
    wait_flush_done(10000);
    compare_memory("flush written W first");
    if (u_memory.total_writes == writes_before)
      fail("CONTROL flush wrote nothing back");

    // register resets released at both parities, traffic on the register port
    for (int parity = 0; parity < 2; parity++) begin
      for (int index = 0; index < 6; index++)
        queue_read(REG_ID);
      wait_cycles(7 + parity);
      register_reset(parity, 16 + 3 * parity);
      for (int index = 0; index < 8; index++) begin
        expect_register(REG_ID, ID_VALUE, '1, "ID after a register reset");
        write_okay(REG_CONTROL, 32'h0, index % 3 - 1);
      end
      check_counters(hits);
    end
  endtask

  // one dirty line in each bank
  task automatic dirty_each_bank(int region);
    for (int bank = 0; bank < 8; bank++)
      stage(test_line(region, bank, 3, 0), bank, 64'(bank + 1));
    void'(push_packet(OP_ADD, 0));
    wait_idle(5000);
  endtask

  task automatic wait_writeback_offered(int limit, output bit offered);
    int waited;
    waited = 0;
    waiting_for = "a writeback on the host-memory port";
    offered = 1;
    while (!mem_req_valid || !mem_req_write) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        offered = 0;
        break;
      end
    end
  endtask

  // flush cut short by a core reset, which sets STATUS bit 2
  task automatic abort_flush(int region);
    bit offered;
    dirty_each_bank(region);
    u_memory.ready_percent = 0;
    write_okay(REG_CONTROL, 32'h1, 0);
    wait_writeback_offered(200, offered);
    if (!offered)
      abort("no writeback offered within 200 cycles of a flush request");
    reset_core(16);
    wait_core_running();
    u_memory.ready_percent = 100;
    expect_register(REG_STATUS, 32'h4, '1, "STATUS after a core reset cut a flush short");
  endtask

  // CONTROL flush write whose AW and W are accepted together on the reg_clk edge R, with
  // reg_rst_n falling just after edge R - lead; the write must take effect if and only if its
  // response is raised
  task automatic write_across_register_reset(int lead, string name);
    write_command command;
    int unsigned writes_before;
    bit accepted;
    bit raised;
    bit offered;
    int request_step;
    int ready_low_step;

    // writebacks held at the port, so a flush stays in view
    dirty_each_bank(60);
    u_memory.ready_percent = 0;
    writes_before = u_memory.total_writes;
    wait_cycles(4);

    // the master keeps AW and W offered through the reset pin so that both are taken at R
    waiting_for = "a reg_clk edge";
    @(negedge core_clk);
    while (!reg_clk_phase)
      @(negedge core_clk);
    if (!axi_awready || !axi_wready || !in_ready)
      fail($sformatf("bench: %s: awready %b wready %b in_ready %b ahead of the write, all expected high", name,
                     axi_awready, axi_wready, in_ready));
    command.address = REG_CONTROL;
    command.data = 32'h1;
    command.delay = 0;
    write_commands.push_back(command);
    axi_master_free = 1;
    accepted = 0;
    raised = 0;
    request_step = -1;
    ready_low_step = -1;

    // step s is the cycle that ends on edge R - 2 + s, so a change seen in it was made on edge R - 3 + s
    for (int step = 0; step < 60; step++) begin
      if (step == 2 - lead)
        reg_reset_request = 1;
      if (step == 18 - lead)
        reg_reset_request = 0;
      if (step == 10)
        axi_master_free = 0;
      if (step == 2)
        accepted = axi_awvalid && axi_awready && axi_wvalid && axi_wready;
      if (step > 2) begin
        if (axi_bvalid)
          raised = 1;
        if (mem_req_valid && request_step < 0)
          request_step = step;
        if (!in_ready && ready_low_step < 0)
          ready_low_step = step;
      end
      @(negedge core_clk);
    end
    write_results.delete();
    if (!accepted)
      fail($sformatf("bench: %s: AW and W were not accepted together on the planned reg_clk edge", name));
    if (lead == 2 && raised)
      fail($sformatf("%s: axi_bvalid rose, though the register domain must be in reset by R+2", name));

    // expected outcome follows the response
    if (raised) begin
      model.flush_requested(0);
      wait_writeback_offered(200, offered);
      if (!offered)
        fail($sformatf("%s: no writeback offered, though the write response was raised", name));
      expect_register(REG_CONTROL, 32'h1, '1, $sformatf("CONTROL after %s", name));
      expect_register(REG_STATUS, 32'h2, 32'h6, $sformatf("STATUS flush bits after %s", name));
      u_memory.ready_percent = 100;
      wait_flush_done(5000);
      if (u_memory.total_writes - writes_before != 8)
        fail($sformatf("%s: the flush wrote back %0d lines, 8 were dirty", name, u_memory.total_writes - writes_before));
      compare_memory(name);
    end else begin
      if (request_step >= 0)
        fail($sformatf("%s: mem_req_valid rose at R+%0d, though no write response was raised", name, request_step - 3));
      if (ready_low_step >= 0)
        fail($sformatf("%s: in_ready fell at R+%0d with no flush requested", name, ready_low_step - 3));
      expect_register(REG_CONTROL, 32'h0, '1, $sformatf("CONTROL after %s", name));
      expect_register(REG_STATUS, {29'h0, model.flush_aborted, 2'b00}, '1, $sformatf("STATUS after %s", name));
      u_memory.ready_percent = 100;
      wait_cycles(100);
      if (u_memory.total_writes != writes_before)
        fail($sformatf("%s: %0d lines written back with no flush requested", name, u_memory.total_writes - writes_before));
    end
    wait_idle(5000);
  endtask

  // CONTROL writes cut by resets of either domain
  task automatic test_reset_writes();
    write_command command;
    int unsigned writes_before;
    int waited;
    bit offered;
    u_memory.configure(100, 0, 2, 10, 0);

    // response hidden by a register reset, with STATUS bit 2 clear and then set
    // at lead 0 the response can come out before the reset, and the flush it then starts clears bit 2
    for (int aborted = 0; aborted < 2; aborted++) begin
      if (aborted)
        abort_flush(61);
      for (int lead = 2; lead >= 0; lead--) begin
        string name;
        if (lead > 0)
          name = $sformatf("a CONTROL write taken at R, reg_rst_n falling after edge R-%0d", lead);
        else
          name = "a CONTROL write taken at R, reg_rst_n falling after edge R";
        if (aborted)
          name = {name, ", flush aborted before"};
        write_across_register_reset(lead, name);
      end
    end

    // response raised and held by axi_bready low when the register reset comes
    dirty_each_bank(62);
    u_memory.ready_percent = 0;
    writes_before = u_memory.total_writes;
    axi_ready_percent = 0;
    command.address = REG_CONTROL;
    command.data = 32'h1;
    command.delay = 0;
    write_commands.push_back(command);
    axi_master_free = 1;
    waited = 0;
    waiting_for = "the CONTROL write response";
    while (!axi_bvalid) begin
      @(negedge core_clk);
      waited++;
      if (waited > 100)
        abort("CONTROL write with axi_bready low got no response");
    end
    wait_cycles(4);
    @(negedge core_clk);
    reg_reset_request = 1;
    wait_cycles(10);
    axi_master_free = 0;
    axi_ready_percent = 100;
    wait_cycles(6);
    @(negedge core_clk);
    reg_reset_request = 0;
    wait_cycles(10);
    write_results.delete();
    model.flush_requested(0);
    wait_writeback_offered(200, offered);
    if (!offered)
      fail("no writeback offered after a CONTROL write whose response was raised before the register reset");
    expect_register(REG_CONTROL, 32'h1, '1, "CONTROL after a register reset hid a raised write response");
    u_memory.ready_percent = 100;
    wait_flush_done(5000);
    if (u_memory.total_writes - writes_before != 8)
      fail($sformatf("the flush whose response a register reset hid wrote back %0d lines, 8 were dirty", u_memory.total_writes - writes_before));
    compare_memory("flush requested before a register reset");
    wait_idle(5000);

    // CONTROL write during a core reset that aborted a flush
    dirty_each_bank(63);
    u_memory.ready_percent = 0;
    write_okay(REG_CONTROL, 32'h1, 0);
    wait_writeback_offered(200, offered);
    if (!offered)
      abort("no writeback offered within 200 cycles of a flush request");
    core_reset_assert();
    wait_cycles(10);
    expect_register(REG_STATUS, 32'h4, '1, "STATUS ten cycles into a core reset that cut a flush short");
    write_okay(REG_CONTROL, 32'h1, 0);
    expect_register(REG_STATUS, 32'h4, '1, "STATUS after a CONTROL write during the core reset");
    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after a write during the core reset");
    for (int index = 0; index < 6; index++) begin
      wait_cycles(50);
      expect_register(REG_STATUS, 32'h4, '1, "STATUS later in the core reset");
    end
    core_reset_release();
    wait_core_running();
    writes_before = u_memory.total_writes;
    u_memory.ready_percent = 100;
    expect_register(REG_STATUS, 32'h4, '1, "STATUS after a core reset with a CONTROL write ignored");
    expect_register(REG_CONTROL, 32'h0, '1, "CONTROL after a core reset with a CONTROL write ignored");
    wait_idle(5000);
    if (u_memory.total_writes != writes_before)
      fail($sformatf("%0d writebacks after a core reset, with its CONTROL write ignored", u_memory.total_writes - writes_before));

    // a flush requested outside a core reset clears bit 2
    dirty_each_bank(64);
    write_okay(REG_CONTROL, 32'h1, 0);
    expect_register(REG_STATUS, 32'h0, 32'h4, "STATUS bit 2 after a flush request outside a core reset");
    wait_flush_done(5000);
    compare_memory("flush after a CONTROL write ignored during a core reset");
    wait_idle(5000);

    // a reset of both domains clears bit 2
    abort_flush(65);
    reset_both();
    expect_register(REG_STATUS, 32'h0, '1, "STATUS after a reset of both domains");
    flush_and_compare("flush after a reset of both domains", 5000);
  endtask

  initial begin
    core_rst_n = 0;
    reg_rst_n = 0;
    core_reset_request = 1;
    reg_reset_request = 1;
    axi_hold_request = 0;
    cycle = '0;
    started = 0;
    failures = 0;
    watchdog_cycles = 200000;
    waiting_for = "the start";
    init_bench();
  end

  function automatic void init_bench();
    flit_present = 0;
    flit_data = '0;
    flit_last = 0;
    flit_measured = 0;
    ingress_paused = 0;
    ingress_drop = 0;
    ingress_gap_percent = 0;
    flits_accepted = 0;
    headers_accepted = 0;
    header_next = 1;
    last_header_cycle = 0;
    cpl_ready = 0;
    cpl_ready_percent = 100;
    cpl_hold = 0;
    completions = 0;
    latency_last = -1;
    cpl_last_valid = 0;
    cpl_last_ready = 0;
    cpl_last_id = '0;
    cpl_last_status = '0;
    aw_register = 0;
    w_register = 0;
    ar_register = 0;
    axi_hold = 0;
    axi_master_free = 0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_araddr = '0;
    axi_bready = 1;
    axi_rready = 1;
    axi_ready_percent = 100;
    read_preload = 0;
    write_busy = 0;
    aw_done = 0;
    w_done = 0;
    aw_wait = 0;
    w_wait = 0;
    read_busy = 0;
    ar_done = 0;
    axi_aborted = 0;
    b_last_valid = 0;
    b_last_ready = 0;
    b_core_reset = 0;
    b_last_response = '0;
    r_last_valid = 0;
    r_last_ready = 0;
    r_last_response = '0;
    r_last_data = '0;
    core_sync1 = 0;
    core_sync2 = 0;
    core_sync3 = 0;
    reg_sync1 = 0;
    reg_sync2 = 0;
    reg_held_for = 0;
    core_released_for = 0;
    reg_released_for = 0;
    both_free_for = 0;
    both_held_for = 0;
    phase_last = 0;
    clock_faults = 0;
    axi_seen = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
  endfunction

  initial begin
    int seed;
    string test_list;
    string tests [$];
    int first;
    model = new();
    source = new(model);
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // a run may hold several tests, separated by commas
    first = 0;
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list[index] == ",") begin
        tests.push_back(test_list.substr(first, index - 1));
        first = index + 1;
      end
    end
    test_name = tests[0];
    #1;
    wait_cycles(4);
    started = 1;
    reset_both();

    foreach (tests[index]) begin
      test_name = tests[index];
      if (index > 0) begin
        wait_completions(20000);
        reset_both();
      end
      case (test_name)
        "workload": test_workload();
        "scattered": test_scattered();
        "latency": test_latency();
        "one_bank": test_one_bank();
        "misses": test_misses();
        "opcodes": test_opcodes();
        "resets": test_resets();
        "malformed": test_malformed();
        "backpressure": test_backpressure();
        "review": test_review();
        "axi": test_axi();
        "review2": test_review2();
        "reset_writes": test_reset_writes();
        default: abort($sformatf("unknown test %s", test_name));
      endcase
    end
    test_name = test_list;

    // end of run
    wait_completions(20000);
    wait_cycles(20);
    if (!model.idle())
      fail("packets still in flight at the end");
    if (u_memory.outstanding() != 0)
      fail($sformatf("%0d memory reads never answered", u_memory.outstanding()));
    if (clock_faults > 1)
      fail($sformatf("%0d reg_clk_phase or register output faults in all", clock_faults));
    if (u_memory.early_requests > 1)
      fail($sformatf("mem_req_valid high in %0d cycles with reads made before a core reset unanswered", u_memory.early_requests));
    if (u_memory.reserved_set > 1)
      fail($sformatf("%0d requests with the reserved tag bit set", u_memory.reserved_set));
    failures += u_memory.failures;
    $display("FIGURE cycles %0d", cycle);
    foreach (figure_names[index])
      $display("FIGURE %s %s", figure_names[index], figure_values[index]);
    $display("run %s: %0d packets, %0d elements, %0d memory reads, %0d writebacks, %0d cycles",
             test_name, model.total_packets, model.total_elements, u_memory.total_reads, u_memory.total_writes, cycle);
    if (failures != 0)
      $fatal(1, "BENCH FAIL test %s: %0d checks failed", test_name, failures);
    $display("BENCH PASS");
    $finish;
  end

endmodule
