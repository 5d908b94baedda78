// Two-flop reset synchronizer with synchronous assertion and release.
module hdn_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic sync_rst_n
);

  logic stage1_q;
  logic stage2_q;

  // Plain flops, no asynchronous pin, so a shifted value clears nothing
  always_ff @(posedge clk) begin
    stage1_q <= raw_rst_n;
    stage2_q <= stage1_q;
  end

  assign sync_rst_n = stage2_q;

endmodule
