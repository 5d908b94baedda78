// Two-entry feed stage that carries one lane from level 2 to its partition.
module hdn_feed
  import hdn_pkg::*;
#(
  localparam int SPAN_W = 4 * Q_BOUND_W
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // FROM LEVEL 2
  input  logic              in_valid,
  input  logic              in_eoe,
  input  logic [HIT_W-1:0]  in_hit,
  input  logic [SPAN_W-1:0] in_span,
  output logic              in_ready,

  // TO THE PARTITION
  output logic              out_valid,
  output logic              out_eoe,
  output logic [HIT_W-1:0]  out_hit,
  output logic [SPAN_W-1:0] out_span,
  input  logic              out_ready
);

  localparam int WORD_W = 1 + HIT_W + SPAN_W;

  // The output entry drives the partition pins straight from its flops. The
  // spare entry takes a push while the output entry is held.
  logic              head_valid_q;
  logic              spare_valid_q;
  logic              in_ready_q;

  logic              pop;
  logic              head_write;
  logic              spare_write;
  logic              head_valid_next;
  logic              spare_valid_next;

  logic [WORD_W-1:0] in_word;
  logic [WORD_W-1:0] head_word_q;
  logic [WORD_W-1:0] spare_word_q;
  logic              head_clk;
  logic              spare_clk;

  // CONTROL
  assign pop = head_valid_q & out_ready;

  assign head_write  = spare_valid_q ? pop : (in_valid & (~head_valid_q | pop));
  assign spare_write = in_valid & head_valid_q & ~pop;

  assign head_valid_next  = spare_valid_q | in_valid | (head_valid_q & ~pop);
  assign spare_valid_next = spare_valid_q ? ~pop : spare_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
      in_ready_q    <= 1'b0;
    end else begin
      head_valid_q  <= head_valid_next;
      spare_valid_q <= spare_valid_next;
      in_ready_q    <= ~spare_valid_next;
    end
  end

  // ENTRIES
  assign in_word = {in_eoe, in_hit, in_span};

  hdn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_write),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  hdn_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_write),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word_q <= spare_valid_q ? spare_word_q : in_word;
  end

  always_ff @(posedge spare_clk) begin
    spare_word_q <= in_word;
  end

  // OUTPUTS
  assign in_ready  = in_ready_q;
  assign out_valid = head_valid_q;
  assign {out_eoe, out_hit, out_span} = head_word_q;

endmodule
