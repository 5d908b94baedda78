// Two-input splitter-router node with round-robin arbitration and marker merge.
module hdn_node
  import hdn_pkg::*;
#(
  parameter int  COL_W      = 5,    // bits of one column bound at the input
  parameter int  ROW_W      = 5,    // bits of one row bound at the input
  parameter bit  SPLIT_ROW  = 1'b0, // 0 splits on the column MSB, 1 on the row MSB
  localparam int SPAN_IN_W  = 2*COL_W + 2*ROW_W,
  localparam int SPAN_OUT_W = SPLIT_ROW ? 2*COL_W + 2*(ROW_W-1) : 2*(COL_W-1) + 2*ROW_W,
  localparam int COUNT_W    = $clog2(NODE_FIFO_DEPTH + 1)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // INPUT FIFOS
  input  logic [1:0]              in_valid,
  input  logic [1:0]              in_eoe,
  input  logic [2*HIT_W-1:0]      in_hit,     // input i in bits HIT_W*i +: HIT_W
  input  logic [2*SPAN_IN_W-1:0]  in_span,    // {row_hi, row_lo, col_hi, col_lo} per input
  output logic [1:0]              in_ready,
  output logic [2*COUNT_W-1:0]    in_count,
  output logic [1:0]              in_pop,

  // OUTPUTS, 0 LOW HALF AND 1 HIGH HALF
  output logic [1:0]              out_valid,
  output logic [1:0]              out_eoe,
  output logic [2*HIT_W-1:0]      out_hit,
  output logic [2*SPAN_OUT_W-1:0] out_span,   // split axis one bit narrower
  input  logic [1:0]              out_ready
);

  localparam int ENTRY_W = 1 + SPAN_IN_W + HIT_W;

  logic [1:0][ENTRY_W-1:0]          head_entry;
  logic [1:0]                       head_valid;
  logic [1:0]                       head_eoe;
  logic [1:0][SPAN_IN_W-1:0]        head_span;
  logic [1:0][HIT_W-1:0]            head_hit;
  logic [1:0][TAG_W-1:0]            head_tag;
  logic [1:0]                       span_empty;
  logic [1:0][1:0]                  need;       // need[i][h]: input i reaches half h
  logic [1:0][1:0][SPAN_OUT_W-1:0]  clip_span;  // clip_span[i][h]
  logic [1:0]                       pop;

  // INPUT FIFOS
  for (genvar i = 0; i < 2; i++) begin : g_input
    hdn_fifo #(
      .WIDTH (ENTRY_W),
      .DEPTH (NODE_FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (in_valid[i]),
      .push_data  ({in_eoe[i], in_span[SPAN_IN_W*i +: SPAN_IN_W], in_hit[HIT_W*i +: HIT_W]}),
      .ready      (in_ready[i]),
      .pop        (pop[i]),
      .head_valid (head_valid[i]),
      .head_data  (head_entry[i]),
      .count      (in_count[COUNT_W*i +: COUNT_W])
    );

    assign head_hit[i]  = head_entry[i][HIT_W-1:0];
    assign head_span[i] = head_entry[i][HIT_W +: SPAN_IN_W];
    assign head_eoe[i]  = head_entry[i][ENTRY_W-1];
    assign head_tag[i]  = head_hit[i][HIT_TAG_LSB +: TAG_W];
  end

  // SPAN DECODE AND CLIP
  for (genvar i = 0; i < 2; i++) begin : g_span
    logic [COL_W-1:0] col_lo;
    logic [COL_W-1:0] col_hi;
    logic [ROW_W-1:0] row_lo;
    logic [ROW_W-1:0] row_hi;

    assign col_lo = head_span[i][0 +: COL_W];
    assign col_hi = head_span[i][COL_W +: COL_W];
    assign row_lo = head_span[i][2*COL_W +: ROW_W];
    assign row_hi = head_span[i][2*COL_W+ROW_W +: ROW_W];

    assign span_empty[i] = (col_lo > col_hi) || (row_lo > row_hi);

    // The low half saturates the high bound, the high half clears the low bound
    if (SPLIT_ROW) begin : g_row
      assign need[i][0] = !span_empty[i] && !row_lo[ROW_W-1];
      assign need[i][1] = !span_empty[i] && row_hi[ROW_W-1];
      assign clip_span[i][0] = {row_hi[ROW_W-2:0] | {(ROW_W-1){row_hi[ROW_W-1]}}, row_lo[ROW_W-2:0], col_hi, col_lo};
      assign clip_span[i][1] = {row_hi[ROW_W-2:0], row_lo[ROW_W-2:0] & {(ROW_W-1){row_lo[ROW_W-1]}}, col_hi, col_lo};
    end else begin : g_col
      assign need[i][0] = !span_empty[i] && !col_lo[COL_W-1];
      assign need[i][1] = !span_empty[i] && col_hi[COL_W-1];
      assign clip_span[i][0] = {row_hi, row_lo, col_hi[COL_W-2:0] | {(COL_W-1){col_hi[COL_W-1]}}, col_lo[COL_W-2:0]};
      assign clip_span[i][1] = {row_hi, row_lo, col_hi[COL_W-2:0], col_lo[COL_W-2:0] & {(COL_W-1){col_lo[COL_W-1]}}};
    end
  end

  // HIT ARBITRATION
  logic [1:0] hit_head;
  logic [1:0] hit_able;
  logic       hit_conflict;
  logic       contest;
  logic       priority_q;   // input that wins the next contest
  logic [1:0] hit_grant;

  for (genvar i = 0; i < 2; i++) begin : g_able
    assign hit_head[i] = head_valid[i] && !head_eoe[i];
    assign hit_able[i] = hit_head[i] && ((need[i] & ~out_ready) == 2'b00);
  end

  assign hit_conflict = |(need[0] & need[1]);
  assign contest      = hit_able[0] && hit_able[1] && hit_conflict;
  assign hit_grant[0] = hit_able[0] && !(contest && priority_q);
  assign hit_grant[1] = hit_able[1] && !(contest && !priority_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= 1'b0;
    end else if (contest) begin
      priority_q <= !priority_q;
    end
  end

  // MARKER MERGE AND DROP
  logic             both_markers;
  logic             tags_equal;
  logic [TAG_W-1:0] tag_distance;
  logic             input0_older;
  logic             merge;
  logic [1:0]       drop;

  assign both_markers = head_valid[0] && head_eoe[0] && head_valid[1] && head_eoe[1];
  assign tags_equal   = (head_tag[0] == head_tag[1]);
  assign tag_distance = head_tag[1] - head_tag[0];

  // A distance of exactly half the tag range goes to input 0, so every pair of tags resolves
  assign input0_older = (tag_distance != '0) && (tag_distance <= TAG_W'(16));

  assign merge   = both_markers && tags_equal && (&out_ready);
  assign drop[0] = both_markers && !tags_equal && input0_older;
  assign drop[1] = both_markers && !tags_equal && !input0_older;

  assign pop    = hit_grant | drop | {2{merge}};
  assign in_pop = pop;

  // OUTPUTS
  for (genvar h = 0; h < 2; h++) begin : g_output
    logic from_input1;

    assign from_input1  = hit_grant[1] && need[1][h];
    assign out_valid[h] = (hit_grant[0] && need[0][h]) || from_input1 || merge;
    assign out_eoe[h]   = merge;
    assign out_hit[HIT_W*h +: HIT_W] = from_input1 ? head_hit[1] : head_hit[0];
    assign out_span[SPAN_OUT_W*h +: SPAN_OUT_W] = from_input1 ? clip_span[1][h] : clip_span[0][h];
  end

endmodule
