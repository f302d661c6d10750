package amo_ref_model;

  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_AND = 2'd1;
  localparam logic [1:0] OP_OR = 2'd2;
  localparam logic [1:0] OP_XOR = 2'd3;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_LENGTH = 2'd1;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PACKETS = 12'h010;
  localparam logic [11:0] REG_ELEMENTS = 12'h014;
  localparam logic [11:0] REG_HITS = 12'h018;
  localparam logic [11:0] REG_MISSES = 12'h01C;
  localparam logic [11:0] REG_WRITEBACKS = 12'h020;
  localparam logic [11:0] REG_DISCARDED_FILLS = 12'h024;
  localparam logic [11:0] REG_MALFORMED = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h414D_4F01;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // address mapping
  // the XOR fold written as one parity per bank bit, since Verilator inlines and
  // unrolls a loop here at every call and the bench's C++ then takes many minutes to compile
  function automatic logic [2:0] line_bank(logic [57:0] line);
    return {^(line & 58'h124924924924924), ^(line & 58'h092492492492492), ^(line & 58'h249249249249249)};
  endfunction

  function automatic logic [3:0] line_set(logic [57:0] line);
    return line[6:3];
  endfunction

  function automatic logic [57:0] make_line(logic [2:0] bank, logic [3:0] set, logic [50:0] tag);
    logic [57:0] line;
    line = {tag, set, 3'b000};
    line[2:0] = bank ^ line_bank(line);
    return line;
  endfunction

  function automatic logic [63:0] word_address(logic [57:0] line, logic [2:0] word);
    return {line, word, 3'b000};
  endfunction

  // preloaded host memory contents, a fixed hash of the word address
  function automatic logic [63:0] initial_word(logic [60:0] word);
    logic [63:0] value;
    value = {3'b000, word} * 64'h9E37_79B9_7F4A_7C15;
    value = value ^ (value >> 29);
    value = value * 64'hBF58_476D_1CE4_E5B9;
    value = value ^ (value >> 32);
    return value;
  endfunction

  function automatic logic [511:0] initial_line(logic [57:0] line);
    logic [511:0] data;
    for (int word = 0; word < 8; word++)
      data[64*word +: 64] = initial_word({line, word[2:0]});
    return data;
  endfunction

  function automatic logic [63:0] apply_op(logic [1:0] opcode, logic [63:0] value, logic [63:0] operand);
    case (opcode)
      OP_ADD: return value + operand;
      OP_AND: return value & operand;
      OP_OR: return value | operand;
      default: return value ^ operand;
    endcase
  endfunction

  // flit builders
  function automatic logic [511:0] header_flit(logic [1:0] opcode, logic [15:0] id, logic [15:0] count);
    logic [511:0] flit;
    flit = '0;
    flit[1:0] = opcode;
    flit[31:16] = id;
    flit[47:32] = count;
    return flit;
  endfunction

  function automatic logic [127:0] element(logic [63:0] address, logic [63:0] operand);
    return {operand, address};
  endfunction

  // host memory contents, seen by both the host memory model and the scoreboard
  logic [511:0] host_lines [logic [57:0]];

  function automatic logic [511:0] host_read(logic [57:0] line);
    if (host_lines.exists(line))
      return host_lines[line];
    return initial_line(line);
  endfunction

  function automatic void host_write(logic [57:0] line, logic [511:0] data);
    host_lines[line] = data;
  endfunction

  // one packet as seen at the ingress
  class packet_record;
    logic [1:0] opcode;
    logic [15:0] id;
    int count;
    int data_flits;
    int applied;
    logic [1:0] status;
    longint header_cycle;
    longint last_cycle;
    logic [57:0] lines [$];
    longint line_cycles [$];
  endclass

  class reference_model;

    // expected word values; a word not listed keeps its value from the last core reset
    logic [63:0] image [logic [60:0]];
    logic [511:0] baseline [logic [57:0]];

    packet_record current;
    packet_record outstanding [logic [15:0]];

    // a packet cut by a core reset alone is taken at the pins and dropped up to its last flit
    bit dropping;
    int unsigned dropped_flits;

    // STATUS bit 2, and a flush written but not yet seen to end
    bit flush_open;
    bit flush_aborted;

    // counters of the register map, since the last core reset
    int unsigned packets;
    int unsigned elements;
    int unsigned malformed;

    int unsigned total_packets;
    int unsigned total_elements;

    function new();
      current = null;
      dropping = 0;
      dropped_flits = 0;
      flush_open = 0;
      flush_aborted = 0;
      packets = 0;
      elements = 0;
      malformed = 0;
      total_packets = 0;
      total_elements = 0;
    endfunction

    function logic [63:0] expected_word(logic [60:0] word);
      logic [511:0] data;
      if (image.exists(word))
        return image[word];
      if (baseline.exists(word[60:3]))
        data = baseline[word[60:3]];
      else
        data = initial_line(word[60:3]);
      return data[64*word[2:0] +: 64];
    endfunction

    function logic [511:0] expected_line(logic [57:0] line);
      logic [511:0] data;
      for (int word = 0; word < 8; word++)
        data[64*word +: 64] = expected_word({line, word[2:0]});
      return data;
    endfunction

    // one accepted flit, applied in flit order; returns a complaint or ""
    function string flit(logic [511:0] data, logic last, longint cycle);
      string complaint;
      complaint = "";
      if (current == null && dropping) begin
        dropped_flits++;
        if (last)
          dropping = 0;
        return complaint;
      end
      if (current == null) begin
        current = new();
        current.opcode = data[1:0];
        current.id = data[31:16];
        current.count = int'(data[47:32]);
        current.data_flits = 0;
        current.applied = 0;
        current.header_cycle = cycle;
        if (outstanding.exists(current.id))
          complaint = $sformatf("bench reused packet id %0d while in flight", current.id);
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          int index;
          logic [63:0] address;
          logic [63:0] operand;
          index = 4 * current.data_flits + lane;
          address = data[128*lane +: 64];
          operand = data[128*lane+64 +: 64];
          if (index < current.count) begin
            image[address[63:3]] = apply_op(current.opcode, expected_word(address[63:3]), operand);
            current.applied++;
            current.lines.push_back(address[63:6]);
            current.line_cycles.push_back(cycle);
            elements++;
            total_elements++;
          end
        end
        current.data_flits++;
      end
      if (last) begin
        current.last_cycle = cycle;
        current.status = (current.data_flits == (current.count + 3) / 4) ? STATUS_OK : STATUS_LENGTH;
        outstanding[current.id] = current;
        current = null;
      end
      return complaint;
    endfunction

    // one accepted completion; returns the packet, or null with a complaint
    function packet_record completion(logic [15:0] id, logic [1:0] status, longint cycle, output string complaint);
      packet_record record;
      complaint = "";
      if (!outstanding.exists(id)) begin
        complaint = $sformatf("completion for id %0d, which has no packet in flight", id);
        return null;
      end
      record = outstanding[id];
      if (status != record.status)
        complaint = $sformatf("completion id %0d status %0d, expected %0d (count %0d, data flits %0d)",
                              id, status, record.status, record.count, record.data_flits);
      else if (cycle <= record.last_cycle)
        complaint = $sformatf("completion id %0d at cycle %0d, not after its last flit at cycle %0d", id, cycle, record.last_cycle);
      outstanding.delete(id);
      packets++;
      total_packets++;
      if (status == STATUS_LENGTH)
        malformed++;
      return record;
    endfunction

    // host memory against the expected image; the first few wrong words are described in mismatches
    string mismatches [$];

    function int compare_host(string when);
      logic [57:0] lines [$];
      bit listed [logic [57:0]];
      int wrong;
      wrong = 0;
      mismatches.delete();
      foreach (image[word]) begin
        if (!listed.exists(word[60:3])) begin
          listed[word[60:3]] = 1;
          lines.push_back(word[60:3]);
        end
      end
      foreach (host_lines[line]) begin
        if (!listed.exists(line)) begin
          listed[line] = 1;
          lines.push_back(line);
        end
      end
      foreach (lines[index]) begin
        logic [511:0] expected;
        logic [511:0] actual;
        expected = expected_line(lines[index]);
        actual = host_read(lines[index]);
        for (int word = 0; word < 8; word++) begin
          if (actual[64*word +: 64] != expected[64*word +: 64]) begin
            wrong++;
            if (wrong <= 8)
              mismatches.push_back($sformatf("%s: host memory word %h (line %h word %0d, bank %0d) holds %h, expected %h", when,
                                             {lines[index], word[2:0], 3'b000}, lines[index], word, line_bank(lines[index]),
                                             actual[64*word +: 64], expected[64*word +: 64]));
          end
        end
      end
      if (wrong > 0)
        mismatches.push_back($sformatf("%s: %0d of %0d words in host memory differ from the model", when, wrong, 8 * lines.size()));
      return wrong;
    endfunction

    function bit idle();
      return current == null && outstanding.size() == 0;
    endfunction

    // a core reset discards the caches, so the expected image becomes the host memory
    function void core_reset(bit both_domains);
      if (both_domains) begin
        dropping = 0;
        flush_aborted = 0;
      end else if (current != null) begin
        dropping = 1;
      end
      flush_open = 0;
      current = null;
      outstanding.delete();
      image.delete();
      baseline = host_lines;
      packets = 0;
      elements = 0;
      malformed = 0;
    endfunction

    // a core reset aborts a flush that is open when it comes
    function void core_reset_started();
      if (flush_open)
        flush_aborted = 1;
      flush_open = 0;
    endfunction

    // a CONTROL write that takes effect during a core reset is ignored and requests nothing
    function void flush_requested(bit during_core_reset);
      if (during_core_reset)
        return;
      flush_open = 1;
      flush_aborted = 0;
    endfunction

    function void flush_ended();
      flush_open = 0;
    endfunction

  endclass

endpackage
