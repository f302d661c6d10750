module lyttelton_amo
  import amo_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          reg_rst_n,

  // ingress flits
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [511:0]  in_data,
  input  logic          in_last,

  // host memory requests
  output logic          mem_req_valid,
  input  logic          mem_req_ready,
  output logic          mem_req_write,
  output logic [57:0]   mem_req_addr,
  output logic [9:0]    mem_req_tag,
  output logic [511:0]  mem_req_data,

  // host memory responses
  input  logic          mem_rsp_valid,
  output logic          mem_rsp_ready,
  input  logic [9:0]    mem_rsp_tag,
  input  logic [511:0]  mem_rsp_data,

  // completions
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [15:0]   cpl_id,
  output logic [1:0]    cpl_status,

  // AXI4-Lite registers on reg_clk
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
  output logic          reg_clk_phase,

  // scan, stitched after synthesis
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

endmodule
