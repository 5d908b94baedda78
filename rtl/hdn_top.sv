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

  localparam int COUNT_W       = $clog2(NODE_FIFO_DEPTH + 1);
  localparam int L1_SPAN_IN_W  = 4 * BOUND_W;             // 5-bit columns and rows
  localparam int L1_SPAN_OUT_W = 2 * (BOUND_W - 1) + 2 * BOUND_W;
  localparam int L2_SPAN_OUT_W = 4 * Q_BOUND_W;           // 4-bit columns and rows

  // CORE RESET
  logic                          core_sync_n;
  logic [RESET_PIPE_STAGES-1:0]  core_reset_pipe_q;
  logic                          core_rst_n;
  logic                          core_rst_next_n;
  logic                          core_running;

  // AXI RESET
  logic                          axi_rst_n;

  // LANES AND ALIGNMENT
  logic [LANES-1:0]              lane_in_set;
  logic [LANES-1:0]              lane_positioned;
  logic [LANES*TAG_W-1:0]        lane_position;
  logic [LANES-1:0]              lane_aligned;
  logic [LANES-1:0]              lane_joined;
  logic [LANES*TAG_W-1:0]        lane_marker_tag;
  logic                          target_valid;
  logic [TAG_W-1:0]              target;
  logic                          start;
  logic [31:0]                   tag_present;
  logic [TAG_W-1:0]              network_position;
  logic                          any_joined;
  logic [LANES-1:0]              lane_status;
  logic [LANES-1:0]              hit_accept;
  logic [LANES-1:0]              lane_enable;

  // LOOKUP
  logic [LANES-1:0]              head_valid;
  logic [LANES-1:0]              head_eoe;
  logic [LANES-1:0][HIT_W-1:0]   head_data;
  logic [LANES-1:0]              head_pop;
  logic [LANES-1:0]              read_enable;
  logic [LANES-1:0][TABLE_ADDR_W-1:0] read_addr;
  logic [LANES-1:0][TABLE_DATA_W-1:0] read_data;

  // TABLE WRITES
  logic [LANES-1:0]              table_write;
  logic [3:0]                    table_write_mask;
  logic [TABLE_ADDR_W-1:0]       table_write_addr;
  logic [TABLE_DATA_W-1:0]       table_write_data;

  // LEVEL-1 INPUTS, LANE ORDER
  logic [LANES-1:0]              level1_push;
  logic [LANES-1:0]              level1_eoe;
  logic [LANES*HIT_W-1:0]        level1_hit;
  logic [LANES*L1_SPAN_IN_W-1:0] level1_span;
  logic [LANES*COUNT_W-1:0]      level1_count;
  logic [LANES-1:0]              level1_pop;
  logic [LANES-1:0]              unused_level1_ready;

  // LEVEL-1 OUTPUTS, WEST THEN EAST
  logic [3:0][1:0]               level1_out_valid;
  logic [3:0][1:0]               level1_out_eoe;
  logic [3:0][2*HIT_W-1:0]       level1_out_hit;
  logic [3:0][2*L1_SPAN_OUT_W-1:0] level1_out_span;
  logic [3:0][1:0]               level1_out_ready;

  // LEVEL-2 COUNTS, NOT USED
  logic [3:0][2*COUNT_W-1:0]     unused_level2_count;
  logic [3:0][1:0]               unused_level2_pop;

  // FEEDS, INDEX 2q+l FOR QUADRANT q LANE l
  logic [7:0]                    feed_in_valid;
  logic [7:0]                    feed_in_eoe;
  logic [7:0][HIT_W-1:0]         feed_in_hit;
  logic [7:0][L2_SPAN_OUT_W-1:0] feed_in_span;
  logic [7:0]                    feed_in_ready;
  logic [7:0]                    feed_valid;
  logic [7:0]                    feed_eoe;
  logic [8*HIT_W-1:0]            feed_hit;
  logic [8*L2_SPAN_OUT_W-1:0]    feed_span;
  logic [7:0]                    feed_ready;

  logic [4:0]                    unused_scan_in;

  // CORE RESET PIPELINE
  // Every core register at the top and in the partitions takes the last
  // stage, so the whole core domain enters and leaves reset at one edge.
  hdn_reset_sync u_core_reset_sync (
    .clk        (clk),
    .raw_rst_n  (rst_n),
    .sync_rst_n (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_pipe_q <= {core_reset_pipe_q[RESET_PIPE_STAGES-2:0], core_sync_n};
  end

  assign core_rst_n      = core_reset_pipe_q[RESET_PIPE_STAGES-1];
  assign core_rst_next_n = core_reset_pipe_q[RESET_PIPE_STAGES-2];
  assign core_running    = core_sync_n & (&core_reset_pipe_q);

  // AXI RESET
  hdn_reset_sync u_axi_reset_sync (
    .clk        (s_axi_aclk),
    .raw_rst_n  (s_axi_aresetn),
    .sync_rst_n (axi_rst_n)
  );

  // LANES, LOOKUP AND TABLES
  for (genvar n = 0; n < LANES; n++) begin : gen_lane
    hdn_lane_in u_lane_in (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .rst_next_n       (core_rst_next_n),
      .scan_en          (scan_en),
      .lane_enable      (lane_enable[n]),
      .hit_valid        (hit_valid[n]),
      .hit_eoe          (hit_eoe[n]),
      .hit_data         (hit_data[n*HIT_W +: HIT_W]),
      .hit_ready        (hit_ready[n]),
      .in_set           (lane_in_set[n]),
      .positioned       (lane_positioned[n]),
      .position         (lane_position[n*TAG_W +: TAG_W]),
      .aligned          (lane_aligned[n]),
      .joined           (lane_joined[n]),
      .marker_tag       (lane_marker_tag[n*TAG_W +: TAG_W]),
      .target_valid     (target_valid),
      .target           (target),
      .start            (start),
      .tag_present      (tag_present),
      .network_position (network_position),
      .any_joined       (any_joined),
      .head_valid       (head_valid[n]),
      .head_eoe         (head_eoe[n]),
      .head_data        (head_data[n]),
      .head_pop         (head_pop[n]),
      .hit_accept       (hit_accept[n])
    );

    hdn_lookup u_lookup (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .head_valid  (head_valid[n]),
      .head_eoe    (head_eoe[n]),
      .head_data   (head_data[n]),
      .head_pop    (head_pop[n]),
      .table_write (table_write[n]),
      .read_enable (read_enable[n]),
      .read_addr   (read_addr[n]),
      .read_data   (read_data[n]),
      .fifo_count  (level1_count[n*COUNT_W +: COUNT_W]),
      .fifo_pop    (level1_pop[n]),
      .fifo_push   (level1_push[n]),
      .fifo_eoe    (level1_eoe[n]),
      .fifo_hit    (level1_hit[n*HIT_W +: HIT_W]),
      .fifo_span   (level1_span[n*L1_SPAN_IN_W +: L1_SPAN_IN_W])
    );

    hdn_table_ram u_table (
      .clk          (clk),
      .write_enable (table_write[n]),
      .write_mask   (table_write_mask),
      .write_addr   (table_write_addr),
      .write_data   (table_write_data),
      .read_enable  (read_enable[n]),
      .read_addr    (read_addr[n]),
      .read_data    (read_data[n])
    );
  end

  // ALIGNMENT AND LEAD LIMIT
  hdn_align u_align (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .lane_in_set      (lane_in_set),
    .lane_positioned  (lane_positioned),
    .lane_position    (lane_position),
    .lane_aligned     (lane_aligned),
    .lane_joined      (lane_joined),
    .lane_marker_tag  (lane_marker_tag),
    .target_valid     (target_valid),
    .target           (target),
    .start            (start),
    .tag_present      (tag_present),
    .network_position (network_position),
    .any_joined       (any_joined),
    .joined           (lane_status)
  );

  // LEVEL 1, COLUMN BIT 4
  // Node k takes lanes 2k and 2k+1. The lookup pushes on its own credit
  // count, so the FIFO ready is left unused.
  for (genvar k = 0; k < 4; k++) begin : gen_level1
    hdn_node #(
      .COL_W     (BOUND_W),
      .ROW_W     (BOUND_W),
      .SPLIT_ROW (1'b0)
    ) u_node (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (level1_push[2*k +: 2]),
      .in_eoe    (level1_eoe[2*k +: 2]),
      .in_hit    (level1_hit[2*k*HIT_W +: 2*HIT_W]),
      .in_span   (level1_span[2*k*L1_SPAN_IN_W +: 2*L1_SPAN_IN_W]),
      .in_ready  (unused_level1_ready[2*k +: 2]),
      .in_count  (level1_count[2*k*COUNT_W +: 2*COUNT_W]),
      .in_pop    (level1_pop[2*k +: 2]),
      .out_valid (level1_out_valid[k]),
      .out_eoe   (level1_out_eoe[k]),
      .out_hit   (level1_out_hit[k]),
      .out_span  (level1_out_span[k]),
      .out_ready (level1_out_ready[k])
    );
  end

  // LEVEL 2, ROW BIT 4
  // Node (side, pair) takes the side's outputs of level-1 nodes 2*pair and
  // 2*pair+1. Its low half feeds quadrant 2*side, its high half quadrant
  // 2*side+1, both on quadrant lane pair.
  for (genvar side = 0; side < 2; side++) begin : gen_level2_side
    for (genvar pair = 0; pair < 2; pair++) begin : gen_level2_pair
      localparam int NODE_A = 2 * pair;
      localparam int NODE_B = 2 * pair + 1;
      localparam int FEED_LOW  = 2 * (2 * side) + pair;
      localparam int FEED_HIGH = 2 * (2 * side + 1) + pair;

      logic [1:0] in_ready;
      logic [1:0] out_valid;
      logic [1:0] out_eoe;
      logic [2*HIT_W-1:0] out_hit;
      logic [2*L2_SPAN_OUT_W-1:0] out_span;

      hdn_node #(
        .COL_W     (BOUND_W - 1),
        .ROW_W     (BOUND_W),
        .SPLIT_ROW (1'b1)
      ) u_node (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  ({level1_out_valid[NODE_B][side], level1_out_valid[NODE_A][side]}),
        .in_eoe    ({level1_out_eoe[NODE_B][side], level1_out_eoe[NODE_A][side]}),
        .in_hit    ({level1_out_hit[NODE_B][side*HIT_W +: HIT_W], level1_out_hit[NODE_A][side*HIT_W +: HIT_W]}),
        .in_span   ({level1_out_span[NODE_B][side*L1_SPAN_OUT_W +: L1_SPAN_OUT_W],
                     level1_out_span[NODE_A][side*L1_SPAN_OUT_W +: L1_SPAN_OUT_W]}),
        .in_ready  (in_ready),
        .in_count  (unused_level2_count[2*side+pair]),
        .in_pop    (unused_level2_pop[2*side+pair]),
        .out_valid (out_valid),
        .out_eoe   (out_eoe),
        .out_hit   (out_hit),
        .out_span  (out_span),
        .out_ready ({feed_in_ready[FEED_HIGH], feed_in_ready[FEED_LOW]})
      );

      assign level1_out_ready[NODE_A][side] = in_ready[0];
      assign level1_out_ready[NODE_B][side] = in_ready[1];

      assign feed_in_valid[FEED_LOW]  = out_valid[0];
      assign feed_in_eoe[FEED_LOW]    = out_eoe[0];
      assign feed_in_hit[FEED_LOW]    = out_hit[0 +: HIT_W];
      assign feed_in_span[FEED_LOW]   = out_span[0 +: L2_SPAN_OUT_W];
      assign feed_in_valid[FEED_HIGH] = out_valid[1];
      assign feed_in_eoe[FEED_HIGH]   = out_eoe[1];
      assign feed_in_hit[FEED_HIGH]   = out_hit[HIT_W +: HIT_W];
      assign feed_in_span[FEED_HIGH]  = out_span[L2_SPAN_OUT_W +: L2_SPAN_OUT_W];
    end
  end

  // FEED STAGES
  for (genvar f = 0; f < 8; f++) begin : gen_feed
    hdn_feed u_feed (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (feed_in_valid[f]),
      .in_eoe    (feed_in_eoe[f]),
      .in_hit    (feed_in_hit[f]),
      .in_span   (feed_in_span[f]),
      .in_ready  (feed_in_ready[f]),
      .out_valid (feed_valid[f]),
      .out_eoe   (feed_eoe[f]),
      .out_hit   (feed_hit[f*HIT_W +: HIT_W]),
      .out_span  (feed_span[f*L2_SPAN_OUT_W +: L2_SPAN_OUT_W]),
      .out_ready (feed_ready[f])
    );
  end

  // QUADRANTS, WEST TO EAST
  hdn_quadrant u_quadrant_0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .lane_valid (feed_valid[1:0]),
    .lane_eoe   (feed_eoe[1:0]),
    .lane_hit   (feed_hit[0*2*HIT_W +: 2*HIT_W]),
    .lane_span  (feed_span[0*2*L2_SPAN_OUT_W +: 2*L2_SPAN_OUT_W]),
    .lane_ready (feed_ready[1:0]),
    .eng_valid  (eng_valid[15:0]),
    .eng_eoe    (eng_eoe[15:0]),
    .eng_data   (eng_data[0*Q_PORTS*HIT_W +: Q_PORTS*HIT_W]),
    .eng_ready  (eng_ready[15:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  hdn_quadrant u_quadrant_1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .lane_valid (feed_valid[3:2]),
    .lane_eoe   (feed_eoe[3:2]),
    .lane_hit   (feed_hit[1*2*HIT_W +: 2*HIT_W]),
    .lane_span  (feed_span[1*2*L2_SPAN_OUT_W +: 2*L2_SPAN_OUT_W]),
    .lane_ready (feed_ready[3:2]),
    .eng_valid  (eng_valid[31:16]),
    .eng_eoe    (eng_eoe[31:16]),
    .eng_data   (eng_data[1*Q_PORTS*HIT_W +: Q_PORTS*HIT_W]),
    .eng_ready  (eng_ready[31:16]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  hdn_quadrant u_quadrant_2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .lane_valid (feed_valid[5:4]),
    .lane_eoe   (feed_eoe[5:4]),
    .lane_hit   (feed_hit[2*2*HIT_W +: 2*HIT_W]),
    .lane_span  (feed_span[2*2*L2_SPAN_OUT_W +: 2*L2_SPAN_OUT_W]),
    .lane_ready (feed_ready[5:4]),
    .eng_valid  (eng_valid[47:32]),
    .eng_eoe    (eng_eoe[47:32]),
    .eng_data   (eng_data[2*Q_PORTS*HIT_W +: Q_PORTS*HIT_W]),
    .eng_ready  (eng_ready[47:32]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  hdn_quadrant u_quadrant_3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .lane_valid (feed_valid[7:6]),
    .lane_eoe   (feed_eoe[7:6]),
    .lane_hit   (feed_hit[3*2*HIT_W +: 2*HIT_W]),
    .lane_span  (feed_span[3*2*L2_SPAN_OUT_W +: 2*L2_SPAN_OUT_W]),
    .lane_ready (feed_ready[7:6]),
    .eng_valid  (eng_valid[63:48]),
    .eng_eoe    (eng_eoe[63:48]),
    .eng_data   (eng_data[3*Q_PORTS*HIT_W +: Q_PORTS*HIT_W]),
    .eng_ready  (eng_ready[63:48]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // Chains of the top are stitched after placement
  assign scan_out[20:16] = '0;
  assign unused_scan_in  = scan_in[20:16];

  // REGISTERS
  hdn_axi_regs u_axi_regs (
    .s_axi_aclk       (s_axi_aclk),
    .axi_rst_n        (axi_rst_n),
    .axi_rst_pin_n    (s_axi_aresetn),
    .core_running     (core_running),
    .scan_en          (scan_en),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .lane_enable      (lane_enable),
    .lane_status      (lane_status),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .hit_accept       (hit_accept),
    .table_write      (table_write),
    .table_write_mask (table_write_mask),
    .table_write_addr (table_write_addr),
    .table_write_data (table_write_data)
  );

endmodule
