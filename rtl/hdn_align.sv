// Alignment target and slowest marker count across the eight lanes.
module hdn_align
  import hdn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // FROM THE LANES
  input  logic [LANES-1:0]       lane_positioned,
  input  logic [LANES*TAG_W-1:0] lane_position,
  input  logic [LANES*TAG_W-1:0] lane_marker_count,

  // TO THE LANES
  output logic                   target_valid,
  output logic [TAG_W-1:0]       target,
  output logic [TAG_W-1:0]       min_marker_count
);

  // Inputs and outputs are registered because the lanes are spread over the
  // die. The extra cycles only delay the start after alignment and make the
  // lead limit a little stricter.

  logic [LANES-1:0] positioned_q;
  logic [TAG_W-1:0] position_q [LANES];
  logic [TAG_W-1:0] count_q [LANES];

  logic             target_valid_q;
  logic [TAG_W-1:0] target_q;
  logic [TAG_W-1:0] min_count_q;

  logic [LANES-1:0] newest;
  logic [TAG_W-1:0] target_next;
  logic [TAG_W-1:0] offset [LANES];
  logic [TAG_W-1:0] min_offset_pair [LANES/2];
  logic [TAG_W-1:0] min_offset_quad [LANES/4];
  logic [TAG_W-1:0] min_offset;

  // Smaller of two offsets read as signed, both within 15 of zero
  function automatic logic [TAG_W-1:0] smaller(input logic [TAG_W-1:0] a, input logic [TAG_W-1:0] b);
    smaller = ($signed(a) < $signed(b)) ? a : b;
  endfunction

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      positioned_q <= '0;
      for (int i = 0; i < LANES; i++) begin
        position_q[i] <= '0;
        count_q[i]    <= '0;
      end
    end else begin
      positioned_q <= lane_positioned;
      for (int i = 0; i < LANES; i++) begin
        position_q[i] <= lane_position[i*TAG_W +: TAG_W];
        count_q[i]    <= lane_marker_count[i*TAG_W +: TAG_W];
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

  // SLOWEST MARKER COUNT
  // Counts wrap at 32 but never differ by more than 15, so offsets from
  // lane 0 read as signed numbers order them correctly.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      offset[i] = count_q[i] - count_q[0];
    end
    for (int i = 0; i < LANES / 2; i++) begin
      min_offset_pair[i] = smaller(offset[2*i], offset[2*i+1]);
    end
    for (int i = 0; i < LANES / 4; i++) begin
      min_offset_quad[i] = smaller(min_offset_pair[2*i], min_offset_pair[2*i+1]);
    end
    min_offset = smaller(min_offset_quad[0], min_offset_quad[1]);
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid_q <= 1'b0;
      target_q       <= '0;
      min_count_q    <= '0;
    end else begin
      target_valid_q <= &positioned_q;
      target_q       <= target_next;
      min_count_q    <= count_q[0] + min_offset;
    end
  end

  assign target_valid     = target_valid_q;
  assign target           = target_q;
  assign min_marker_count = min_count_q;

endmodule
