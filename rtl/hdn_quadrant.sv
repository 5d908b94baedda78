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

  localparam int L4_SPAN_W = 2*3 + 2*4;   // span widths at each level's input
  localparam int L5_SPAN_W = 2*3 + 2*3;
  localparam int L6_SPAN_W = 2*2 + 2*3;
  localparam int COUNT_W   = $clog2(NODE_FIFO_DEPTH + 1);

  // LEVEL 3, COLUMN BIT 3
  logic [3:0]             level3_valid;     // lane l half c3 at index 2*l+c3
  logic [3:0]             level3_eoe;
  logic [4*HIT_W-1:0]     level3_hit;
  logic [4*L4_SPAN_W-1:0] level3_span;
  logic [3:0]             level3_ready;

  hdn_splitter #(
    .COL_W     (4),
    .ROW_W     (4),
    .SPLIT_ROW (1'b0)
  ) u_level3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (lane_valid),
    .in_eoe    (lane_eoe),
    .in_hit    (lane_hit),
    .in_span   (lane_span),
    .in_ready  (lane_ready),
    .out_valid (level3_valid),
    .out_eoe   (level3_eoe),
    .out_hit   (level3_hit),
    .out_span  (level3_span),
    .out_ready (level3_ready)
  );

  // LEVEL 4, ROW BIT 3
  logic [1:0][3:0]             level4_valid;      // [c3], lane l half r3 at index 2*l+r3
  logic [1:0][3:0]             level4_eoe;
  logic [1:0][4*HIT_W-1:0]     level4_hit;
  logic [1:0][4*L5_SPAN_W-1:0] level4_span;
  logic [1:0][3:0]             level4_ready;

  for (genvar c3 = 0; c3 < 2; c3++) begin : g_level4
    logic [1:0] lane_ready_4;

    hdn_splitter #(
      .COL_W     (3),
      .ROW_W     (4),
      .SPLIT_ROW (1'b1)
    ) u_splitter (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  ({level3_valid[2+c3], level3_valid[c3]}),
      .in_eoe    ({level3_eoe[2+c3], level3_eoe[c3]}),
      .in_hit    ({level3_hit[HIT_W*(2+c3) +: HIT_W], level3_hit[HIT_W*c3 +: HIT_W]}),
      .in_span   ({level3_span[L4_SPAN_W*(2+c3) +: L4_SPAN_W], level3_span[L4_SPAN_W*c3 +: L4_SPAN_W]}),
      .in_ready  (lane_ready_4),
      .out_valid (level4_valid[c3]),
      .out_eoe   (level4_eoe[c3]),
      .out_hit   (level4_hit[c3]),
      .out_span  (level4_span[c3]),
      .out_ready (level4_ready[c3])
    );

    assign level3_ready[c3]   = lane_ready_4[0];
    assign level3_ready[2+c3] = lane_ready_4[1];
  end

  // LEVEL 5, COLUMN BIT 2
  logic [3:0][3:0]             level5_valid;      // [{c3,r3}], lane l half c2 at index 2*l+c2
  logic [3:0][3:0]             level5_eoe;
  logic [3:0][4*HIT_W-1:0]     level5_hit;
  logic [3:0][4*L6_SPAN_W-1:0] level5_span;
  logic [3:0][3:0]             level5_ready;

  for (genvar s = 0; s < 4; s++) begin : g_level5
    localparam int C3 = s / 2;
    localparam int R3 = s % 2;

    logic [1:0] lane_ready_5;

    hdn_splitter #(
      .COL_W     (3),
      .ROW_W     (3),
      .SPLIT_ROW (1'b0)
    ) u_splitter (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  ({level4_valid[C3][2+R3], level4_valid[C3][R3]}),
      .in_eoe    ({level4_eoe[C3][2+R3], level4_eoe[C3][R3]}),
      .in_hit    ({level4_hit[C3][HIT_W*(2+R3) +: HIT_W], level4_hit[C3][HIT_W*R3 +: HIT_W]}),
      .in_span   ({level4_span[C3][L5_SPAN_W*(2+R3) +: L5_SPAN_W], level4_span[C3][L5_SPAN_W*R3 +: L5_SPAN_W]}),
      .in_ready  (lane_ready_5),
      .out_valid (level5_valid[s]),
      .out_eoe   (level5_eoe[s]),
      .out_hit   (level5_hit[s]),
      .out_span  (level5_span[s]),
      .out_ready (level5_ready[s])
    );

    assign level4_ready[C3][R3]   = lane_ready_5[0];
    assign level4_ready[C3][2+R3] = lane_ready_5[1];
  end

  // LEVEL 6, ROW BIT 2, LANE 0 ON INPUT 0
  logic [7:0][1:0]         level6_valid;          // [{c3,r3,c2}], half r2
  logic [7:0][1:0]         level6_eoe;
  logic [7:0][2*HIT_W-1:0] level6_hit;
  logic [7:0][1:0]         level6_ready;

  for (genvar n = 0; n < 8; n++) begin : g_level6
    localparam int S  = n / 2;
    localparam int C2 = n % 2;

    logic [1:0]                 node_ready;
    logic [2*COUNT_W-1:0]       unused_count;
    logic [1:0]                 unused_pop;
    logic [2*(L6_SPAN_W-2)-1:0] unused_span;

    hdn_node #(
      .COL_W     (2),
      .ROW_W     (3),
      .SPLIT_ROW (1'b1)
    ) u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  ({level5_valid[S][2+C2], level5_valid[S][C2]}),
      .in_eoe    ({level5_eoe[S][2+C2], level5_eoe[S][C2]}),
      .in_hit    ({level5_hit[S][HIT_W*(2+C2) +: HIT_W], level5_hit[S][HIT_W*C2 +: HIT_W]}),
      .in_span   ({level5_span[S][L6_SPAN_W*(2+C2) +: L6_SPAN_W], level5_span[S][L6_SPAN_W*C2 +: L6_SPAN_W]}),
      .in_ready  (node_ready),
      .in_count  (unused_count),
      .in_pop    (unused_pop),
      .out_valid (level6_valid[n]),
      .out_eoe   (level6_eoe[n]),
      .out_hit   (level6_hit[n]),
      .out_span  (unused_span),
      .out_ready (level6_ready[n])
    );

    assign level5_ready[S][C2]   = node_ready[0];
    assign level5_ready[S][2+C2] = node_ready[1];
  end

  // ENGINE PORTS, INDEX {c3, r3, c2, r2}
  for (genvar p = 0; p < 16; p++) begin : g_port
    hdn_port u_port (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (level6_valid[p/2][p%2]),
      .in_eoe    (level6_eoe[p/2][p%2]),
      .in_hit    (level6_hit[p/2][HIT_W*(p%2) +: HIT_W]),
      .in_ready  (level6_ready[p/2][p%2]),
      .eng_valid (eng_valid[p]),
      .eng_eoe   (eng_eoe[p]),
      .eng_data  (eng_data[HIT_W*p +: HIT_W]),
      .eng_ready (eng_ready[p])
    );
  end

  // SCAN
  logic unused_scan;

  // Scan chains are stitched after placement, so the ports stay open here
  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

endmodule
