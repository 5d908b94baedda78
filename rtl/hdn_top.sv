// Hit dispatcher network top level: lanes, tables, levels 1 and 2, feeds and registers.
module hdn_top
  import hdn_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic           clk,
  input  logic           rst_n,
  input  logic           s_axi_aclk,
  input  logic           s_axi_aresetn,

  // HIT LANES
  input  logic [7:0]     hit_valid,
  input  logic [7:0]     hit_eoe,
  input  logic [223:0]   hit_data,        // lane n in bits 28n+27:28n
  output logic [7:0]     hit_ready,

  // ENGINE PORTS
  output logic [63:0]    eng_valid,
  output logic [63:0]    eng_eoe,
  output logic [1791:0]  eng_data,        // port t in bits 28t+27:28t
  input  logic [63:0]    eng_ready,

  // AXI4-LITE
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [15:0]    s_axi_awaddr,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [15:0]    s_axi_araddr,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,

  // SCAN
  input  logic           scan_en,
  input  logic [20:0]    scan_in,
  output logic [20:0]    scan_out
);

  // BODY TO FOLLOW

endmodule
