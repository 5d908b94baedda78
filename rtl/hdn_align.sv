// Alignment target, common start and lead-limit tag mask across the eight lanes.
module hdn_align
  import hdn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // FROM THE LANES
  input  logic [LANES-1:0]       lane_positioned,
  input  logic [LANES*TAG_W-1:0] lane_position,
  input  logic [LANES-1:0]       lane_aligned,
  input  logic [LANES*TAG_W-1:0] lane_marker_tag,

  // TO THE LANES
  output logic                   target_valid,
  output logic [TAG_W-1:0]       target,
  output logic                   start,
  output logic [31:0]            tag_present
);

  // Inputs and outputs are registered because the lanes are spread over the
  // die. The start and the tag mask pass the same two stages, so the mask
  // already shows every lane at the target when the lanes start.

  logic [LANES-1:0] positioned_q;
  logic [TAG_W-1:0] position_q [LANES];
  logic [LANES-1:0] aligned_q;
  logic [TAG_W-1:0] tag_q [LANES];

  logic             target_valid_q;
  logic [TAG_W-1:0] target_q;
  logic             start_q;
  logic [31:0]      tag_present_q;

  logic [LANES-1:0] newest;
  logic [TAG_W-1:0] target_next;
  logic [31:0]      tag_present_next;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      positioned_q <= '0;
      aligned_q    <= '0;
      for (int i = 0; i < LANES; i++) begin
        position_q[i] <= '0;
        tag_q[i]      <= '0;
      end
    end else begin
      positioned_q <= lane_positioned;
      aligned_q    <= lane_aligned;
      for (int i = 0; i < LANES; i++) begin
        position_q[i] <= lane_position[i*TAG_W +: TAG_W];
        tag_q[i]      <= lane_marker_tag[i*TAG_W +: TAG_W];
      end
    end
  end

  // NEWEST POSITION
  // Position i is the newest when every other position is 0 to 15 behind it.
  // Lane 0 is the fallback when the positions are spread wider than that.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      newest[i] = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        logic [TAG_W-1:0] distance;
        distance = position_q[i] - position_q[j];
        if (distance[TAG_W-1]) begin
          newest[i] = 1'b0;
        end
      end
    end

    target_next = position_q[0];
    for (int i = LANES - 1; i >= 0; i--) begin
      if (newest[i]) begin
        target_next = position_q[i];
      end
    end
  end

  // LEAD-LIMIT TAG MASK
  always_comb begin
    tag_present_next = '0;
    for (int i = 0; i < LANES; i++) begin
      tag_present_next[tag_q[i]] = 1'b1;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid_q <= 1'b0;
      target_q       <= '0;
      start_q        <= 1'b0;
      tag_present_q  <= '0;
    end else begin
      target_valid_q <= &positioned_q;
      target_q       <= target_next;
      start_q        <= &aligned_q;
      tag_present_q  <= tag_present_next;
    end
  end

  assign target_valid = target_valid_q;
  assign target       = target_q;
  assign start        = start_q;
  assign tag_present  = tag_present_q;

endmodule
