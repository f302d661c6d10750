module amo_regs (
  input  logic          clock,
  input  logic          reset,

  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  input  logic          status_busy,
  input  logic          status_flush,
  input  logic          status_aborted,
  input  logic [4:0]    status_in_flight,
  input  logic [31:0]   packets,
  input  logic [31:0]   elements,
  input  logic [31:0]   hits,
  input  logic [31:0]   misses,
  input  logic [31:0]   writebacks,
  input  logic [31:0]   discarded_fills,
  input  logic [31:0]   malformed,

  output logic          flush_write
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_PACKETS = 12'h010;
  localparam logic [11:0] ADDRESS_ELEMENTS = 12'h014;
  localparam logic [11:0] ADDRESS_HITS = 12'h018;
  localparam logic [11:0] ADDRESS_MISSES = 12'h01C;
  localparam logic [11:0] ADDRESS_WRITEBACKS = 12'h020;
  localparam logic [11:0] ADDRESS_DISCARDED_FILLS = 12'h024;
  localparam logic [11:0] ADDRESS_MALFORMED = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h414D_4F01;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  function automatic logic mapped(input logic [11:0] address);
    return address[1:0] == 2'b00
        && (address <= ADDRESS_STATUS || (address >= ADDRESS_PACKETS && address <= ADDRESS_MALFORMED));
  endfunction

  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic arready_q;
  logic rvalid_q;
  logic address_held;
  logic data_held;
  logic read_held;
  logic [11:0] write_address;
  logic data_bit;
  logic [11:0] read_address;
  logic write_now;
  logic read_now;
  logic [31:0] read_value;
  logic flush_write_q;

  // write channels, either order
  assign write_now = address_held & data_held & ~bvalid_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      bvalid_q <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      flush_write_q <= 1'b0;
      axi_bresp <= RESPONSE_OKAY;
    end else begin
      if (axi_awvalid && axi_awready) begin
        address_held <= 1'b1;
        awready_q <= 1'b0;
      end else if (write_now) begin
        address_held <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        data_held <= 1'b1;
        wready_q <= 1'b0;
      end else if (write_now) begin
        data_held <= 1'b0;
      end
      if (write_now) begin
        bvalid_q <= 1'b1;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
        if (bvalid_q) begin
          awready_q <= 1'b1;
          wready_q <= 1'b1;
        end
      end
      flush_write_q <= write_now & write_address == ADDRESS_CONTROL & data_bit;
      if (write_now)
        axi_bresp <= mapped(write_address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end
  end

  always_ff @(posedge clock) begin
    if (axi_awvalid && axi_awready)
      write_address <= axi_awaddr;
    if (axi_wvalid && axi_wready)
      data_bit <= axi_wdata[0] & axi_wstrb[0];
  end

  // read channels
  assign read_now = read_held & ~rvalid_q;

  always_comb begin
    case (read_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {31'd0, status_flush};
      ADDRESS_STATUS: read_value = {11'd0, status_in_flight, 13'd0, status_aborted, status_flush, status_busy};
      ADDRESS_PACKETS: read_value = packets;
      ADDRESS_ELEMENTS: read_value = elements;
      ADDRESS_HITS: read_value = hits;
      ADDRESS_MISSES: read_value = misses;
      ADDRESS_WRITEBACKS: read_value = writebacks;
      ADDRESS_DISCARDED_FILLS: read_value = discarded_fills;
      ADDRESS_MALFORMED: read_value = malformed;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      arready_q <= 1'b1;
      rvalid_q <= 1'b0;
      read_held <= 1'b0;
      axi_rresp <= RESPONSE_OKAY;
    end else begin
      if (axi_arvalid && axi_arready) begin
        read_held <= 1'b1;
        arready_q <= 1'b0;
      end else if (read_now) begin
        read_held <= 1'b0;
      end
      if (read_now) begin
        rvalid_q <= 1'b1;
        axi_rresp <= mapped(read_address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end else if (axi_rready && rvalid_q) begin
        rvalid_q <= 1'b0;
        arready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (axi_arvalid && axi_arready)
      read_address <= axi_araddr;
    if (read_now)
      axi_rdata <= read_value;
  end

  assign axi_awready = awready_q & ~reset;
  assign axi_wready = wready_q & ~reset;
  assign axi_bvalid = bvalid_q & ~reset;
  assign axi_arready = arready_q & ~reset;
  assign axi_rvalid = rvalid_q & ~reset;
  // a write takes effect with its response: a reset that hides the response drops the write too
  assign flush_write = flush_write_q & ~reset;

endmodule
