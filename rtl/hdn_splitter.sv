// Dual splitter that carries two lanes side by side without mixing them.
module hdn_splitter
  import hdn_pkg::*;
#(
  parameter int  COL_W      = 4,    // bits of one column bound at the input
  parameter int  ROW_W      = 4,    // bits of one row bound at the input
  parameter bit  SPLIT_ROW  = 1'b0, // 0 splits on the column MSB, 1 on the row MSB
  localparam int SPAN_IN_W  = 2*COL_W + 2*ROW_W,
  localparam int SPAN_OUT_W = SPLIT_ROW ? 2*COL_W + 2*(ROW_W-1) : 2*(COL_W-1) + 2*ROW_W
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // INPUT FIFOS, ONE PER LANE
  input  logic [1:0]              in_valid,
  input  logic [1:0]              in_eoe,
  input  logic [2*HIT_W-1:0]      in_hit,     // lane l in bits HIT_W*l +: HIT_W
  input  logic [2*SPAN_IN_W-1:0]  in_span,    // {row_hi, row_lo, col_hi, col_lo} per lane
  output logic [1:0]              in_ready,

  // OUTPUTS, LANE l HALF h AT INDEX 2*l+h
  output logic [3:0]              out_valid,
  output logic [3:0]              out_eoe,
  output logic [4*HIT_W-1:0]      out_hit,
  output logic [4*SPAN_OUT_W-1:0] out_span,   // split axis one bit narrower
  input  logic [3:0]              out_ready
);

  localparam int ENTRY_W  = 1 + SPAN_IN_W + HIT_W;
  localparam int COUNT_W  = $clog2(NODE_FIFO_DEPTH + 1);

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [ENTRY_W-1:0]     head_entry;
    logic                   head_valid;
    logic                   head_eoe;
    logic [SPAN_IN_W-1:0]   head_span;
    logic [HIT_W-1:0]       head_hit;
    logic [1:0]             lane_ready;
    logic [1:0]             need;
    logic [1:0]             target;     // halves written when the head moves
    logic                   move;
    logic [COL_W-1:0]       col_lo;
    logic [COL_W-1:0]       col_hi;
    logic [ROW_W-1:0]       row_lo;
    logic [ROW_W-1:0]       row_hi;
    logic                   span_empty;
    logic [1:0][SPAN_OUT_W-1:0] clip_span;
    logic [COUNT_W-1:0]     unused_count;

    // INPUT FIFO
    hdn_fifo #(
      .WIDTH (ENTRY_W),
      .DEPTH (NODE_FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (in_valid[l]),
      .push_data  ({in_eoe[l], in_span[SPAN_IN_W*l +: SPAN_IN_W], in_hit[HIT_W*l +: HIT_W]}),
      .ready      (in_ready[l]),
      .pop        (move),
      .head_valid (head_valid),
      .head_data  (head_entry),
      .count      (unused_count)
    );

    assign head_hit  = head_entry[HIT_W-1:0];
    assign head_span = head_entry[HIT_W +: SPAN_IN_W];
    assign head_eoe  = head_entry[ENTRY_W-1];

    // SPAN DECODE AND CLIP
    assign col_lo = head_span[0 +: COL_W];
    assign col_hi = head_span[COL_W +: COL_W];
    assign row_lo = head_span[2*COL_W +: ROW_W];
    assign row_hi = head_span[2*COL_W+ROW_W +: ROW_W];

    assign span_empty = (col_lo > col_hi) || (row_lo > row_hi);

    if (SPLIT_ROW) begin : g_row
      assign need[0] = !span_empty && !row_lo[ROW_W-1];
      assign need[1] = !span_empty && row_hi[ROW_W-1];
      assign clip_span[0] = {row_hi[ROW_W-2:0] | {(ROW_W-1){row_hi[ROW_W-1]}}, row_lo[ROW_W-2:0], col_hi, col_lo};
      assign clip_span[1] = {row_hi[ROW_W-2:0], row_lo[ROW_W-2:0] & {(ROW_W-1){row_lo[ROW_W-1]}}, col_hi, col_lo};
    end else begin : g_col
      assign need[0] = !span_empty && !col_lo[COL_W-1];
      assign need[1] = !span_empty && col_hi[COL_W-1];
      assign clip_span[0] = {row_hi, row_lo, col_hi[COL_W-2:0] | {(COL_W-1){col_hi[COL_W-1]}}, col_lo[COL_W-2:0]};
      assign clip_span[1] = {row_hi, row_lo, col_hi[COL_W-2:0], col_lo[COL_W-2:0] & {(COL_W-1){col_lo[COL_W-1]}}};
    end

    // MOVE DECISION
    assign lane_ready = out_ready[2*l +: 2];
    assign target     = head_eoe ? 2'b11 : need;
    assign move       = head_valid && ((target & ~lane_ready) == 2'b00);

    // OUTPUTS
    for (genvar h = 0; h < 2; h++) begin : g_output
      assign out_valid[2*l+h] = move && target[h];
      assign out_eoe[2*l+h]   = head_eoe;
      assign out_hit[HIT_W*(2*l+h) +: HIT_W] = head_hit;
      assign out_span[SPAN_OUT_W*(2*l+h) +: SPAN_OUT_W] = clip_span[h];
    end
  end

endmodule
