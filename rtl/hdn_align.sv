// Alignment target, common start, network position and lead-limit tag mask across the eight lanes.
module hdn_align
  import hdn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // FROM THE LANES
  input  logic [LANES-1:0]       lane_in_set,
  input  logic [LANES-1:0]       lane_positioned,
  input  logic [LANES*TAG_W-1:0] lane_position,
  input  logic [LANES-1:0]       lane_aligned,
  input  logic [LANES-1:0]       lane_joined,
  input  logic [LANES*TAG_W-1:0] lane_marker_tag,

  // TO THE LANES
  output logic                   target_valid,
  output logic [TAG_W-1:0]       target,
  output logic                   start,
  output logic [31:0]            tag_present,
  output logic [TAG_W-1:0]       network_position,
  output logic                   any_joined,

  // TO THE REGISTERS
  output logic [LANES-1:0]       joined           // lane modes, as registered here
);

  // Inputs and outputs are registered because the lanes are spread over the
  // die. The start and the tag mask pass the same two stages, so the mask
  // already shows every lane at the target when the lanes start.

  logic [LANES-1:0] in_set_q;
  logic [LANES-1:0] positioned_q;
  logic [TAG_W-1:0] position_q [LANES];
  logic [LANES-1:0] aligned_q;
  logic [LANES-1:0] joined_q;
  logic [TAG_W-1:0] tag_q [LANES];

  logic             target_valid_q;
  logic [TAG_W-1:0] target_q;
  logic             start_q;
  logic [31:0]      tag_present_q;
  logic [TAG_W-1:0] network_position_q;
  logic             any_joined_q;

  logic [LANES-1:0] newest_position;
  logic [TAG_W-1:0] target_next;
  logic             set_positioned;
  logic             set_aligned;
  logic [31:0]      tag_present_next;
  localparam int LEVELS = $clog2(LANES);

  logic             oldest_valid [LEVELS+1][LANES];
  logic [TAG_W-1:0] oldest_tag [LEVELS+1][LANES];
  logic [TAG_W-1:0] newest_tag [LEVELS+1][LANES];

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_set_q     <= '0;
      positioned_q <= '0;
      aligned_q    <= '0;
      joined_q     <= '0;
      for (int i = 0; i < LANES; i++) begin
        position_q[i] <= '0;
        tag_q[i]      <= '0;
      end
    end else begin
      in_set_q     <= lane_in_set;
      positioned_q <= lane_positioned;
      aligned_q    <= lane_aligned;
      joined_q     <= lane_joined;
      for (int i = 0; i < LANES; i++) begin
        position_q[i] <= lane_position[i*TAG_W +: TAG_W];
        tag_q[i]      <= lane_marker_tag[i*TAG_W +: TAG_W];
      end
    end
  end

  // TARGET
  // Position i of the alignment set is the newest when every other position
  // of the set is 0 to 15 behind it. The lowest lane of the set is the
  // fallback when the positions are spread wider than that.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      newest_position[i] = in_set_q[i];
      for (int j = 0; j < LANES; j++) begin
        logic [TAG_W-1:0] distance;
        distance = position_q[i] - position_q[j];
        if (in_set_q[j] && distance[TAG_W-1]) begin
          newest_position[i] = 1'b0;
        end
      end
    end

    target_next = target_q;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (in_set_q[i]) begin
        target_next = position_q[i];
      end
    end
    for (int i = LANES - 1; i >= 0; i--) begin
      if (newest_position[i]) begin
        target_next = position_q[i];
      end
    end
  end

  assign set_positioned = (|in_set_q) & (&(positioned_q | ~in_set_q));
  assign set_aligned    = &(aligned_q | ~in_set_q);

  // NETWORK POSITION
  // The oldest joined lane's position, or the newest of all lanes while none
  // is joined, each found by a tree of pairwise choices. With every position
  // within 15 of the others, the older of two tags is the one that the other
  // is 0 to 15 ahead of. Of two tags 16 apart, which the lead limit allows
  // for one step, either may win.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      oldest_valid[0][i] = joined_q[i];
      oldest_tag[0][i]   = tag_q[i];
      newest_tag[0][i]   = tag_q[i];
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < (LANES >> level); i++) begin
        logic [TAG_W-1:0] distance;
        distance = oldest_tag[level-1][2*i+1] - oldest_tag[level-1][2*i];
        oldest_valid[level][i] = oldest_valid[level-1][2*i] | oldest_valid[level-1][2*i+1];
        if (!oldest_valid[level-1][2*i] || (oldest_valid[level-1][2*i+1] && distance[TAG_W-1])) begin
          oldest_tag[level][i] = oldest_tag[level-1][2*i+1];
        end else begin
          oldest_tag[level][i] = oldest_tag[level-1][2*i];
        end

        distance = newest_tag[level-1][2*i+1] - newest_tag[level-1][2*i];
        if ((distance != '0) && !distance[TAG_W-1]) begin
          newest_tag[level][i] = newest_tag[level-1][2*i+1];
        end else begin
          newest_tag[level][i] = newest_tag[level-1][2*i];
        end
      end
      for (int i = LANES >> level; i < LANES; i++) begin
        oldest_valid[level][i] = 1'b0;
        oldest_tag[level][i]   = '0;
        newest_tag[level][i]   = '0;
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
  // The target is fixed once every lane of the set has its position.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid_q     <= 1'b0;
      target_q           <= '0;
      start_q            <= 1'b0;
      tag_present_q      <= '0;
      network_position_q <= '0;
      any_joined_q       <= 1'b0;
    end else begin
      target_valid_q <= target_valid_q | set_positioned;
      if (!target_valid_q) begin
        target_q <= target_next;
      end
      start_q            <= target_valid_q & set_aligned;
      tag_present_q      <= tag_present_next;
      network_position_q <= oldest_valid[LEVELS][0] ? oldest_tag[LEVELS][0] : newest_tag[LEVELS][0];
      any_joined_q       <= |joined_q;
    end
  end

  assign target_valid     = target_valid_q;
  assign target           = target_q;
  assign start            = start_q;
  assign tag_present      = tag_present_q;
  assign network_position = network_position_q;
  assign any_joined       = any_joined_q;
  assign joined           = joined_q;

endmodule
