// One quadrant of the network: levels 3 to 6 and sixteen engine ports.
module hdn_quadrant
  import hdn_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,            // synchronous, from the top's reset pipeline

  // LANES FROM THE FEED STAGES
  input  logic [1:0]    lane_valid,
  input  logic [1:0]    lane_eoe,
  input  logic [55:0]   lane_hit,         // lane l in bits 28l+27:28l
  input  logic [31:0]   lane_span,        // lane l in bits 16l+15:16l, col_lo col_hi row_lo row_hi from bit 0
  output logic [1:0]    lane_ready,

  // ENGINE PORTS
  output logic [15:0]   eng_valid,
  output logic [15:0]   eng_eoe,
  output logic [447:0]  eng_data,         // port p in bits 28p+27:28p
  input  logic [15:0]   eng_ready,

  // SCAN
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  // BODY TO FOLLOW

endmodule
