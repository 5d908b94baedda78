// Lane input buffer with the alignment after reset, the lane enable and the marker lead limit.
module hdn_lane_in
  import hdn_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_next_n,          // value of rst_n after the next edge
  input  logic             scan_en,
  input  logic             lane_enable,         // from the AXI domain, timed

  // LANE PORT
  input  logic             hit_valid,
  input  logic             hit_eoe,
  input  logic [HIT_W-1:0] hit_data,
  output logic             hit_ready,

  // ALIGNMENT
  output logic             in_set,              // enabled and aligning
  output logic             positioned,
  output logic [TAG_W-1:0] position,
  output logic             aligned,             // discarded through the target, waiting or passing
  output logic             joined,
  output logic [TAG_W-1:0] marker_tag,          // lane position, the target until the start
  input  logic             target_valid,
  input  logic [TAG_W-1:0] target,
  input  logic             start,
  input  logic [31:0]      tag_present,         // some lane's marker_tag, a few cycles old
  input  logic [TAG_W-1:0] network_position,
  input  logic             any_joined,

  // HEAD TO THE LOOKUP
  output logic             head_valid,
  output logic             head_eoe,
  output logic [HIT_W-1:0] head_data,
  input  logic             head_pop,

  // HIT COUNTER
  output logic             hit_accept
);

  typedef enum logic [3:0] {
    FIND_POSITION,
    WAIT_TARGET,
    CATCH_UP,
    WAIT_START,
    ALIGN_OFF,
    PASS,
    OFF,
    SEEK,
    SEEK_CHECK,
    JOIN_WAIT
  } lane_state_t;

  lane_state_t      state_q;
  lane_state_t      state_next;
  logic [TAG_W-1:0] position_q;
  logic [TAG_W-1:0] tag_q;
  logic [TAG_W-1:0] tag_next;
  logic [TAG_W-1:0] join_tag_q;
  logic             held_q;
  logic             held_next;
  logic             hit_ready_q;
  logic             hit_accept_q;

  logic             accept;
  logic             accept_marker;
  logic [TAG_W-1:0] hit_tag;
  logic             passing;
  logic             started;
  logic             push_link;
  logic             push_own;
  logic             push;
  logic [TAG_W-1:0] position_offset;
  logic             position_at_target;
  logic             position_newer;
  logic             exact_q;                    // catching up from a position newer than the target
  logic [31:0]      ahead_mask;                 // tags 1 to 15 ahead of the position
  logic             tag_ahead;
  logic [TAG_W-1:0] join_offset;
  logic             candidate;
  logic [TAG_W-1:0] mark_offset;
  logic             joinable;
  logic             marker_in;
  logic [TAG_W-1:0] network_offset;
  logic             behind_network;
  logic [TAG_W-1:0] own_tag;
  logic             window_q;
  logic             at_join_tag;
  logic             follow;
  logic             room;
  logic [TAG_W-1:0] tag_base;
  logic             take_hit_tag;
  logic [31:0]      window_mask;                // tags that a copy reads 15 or 16 behind
  logic [31:0]      catch_mask;                 // tags that end the catch-up
  logic             pass_next;
  logic             tag_moved;
  logic             in_window;
  logic             fills;
  logic             full_next;
  logic             ready_next;

  logic             write_ptr_q;
  logic             read_ptr_q;
  logic [1:0]       count_q;
  logic [1:0]       count_next;
  logic [1:0]       entry_write;
  logic             entry_eoe_in;
  logic [HIT_W-1:0] entry_data_in;
  logic [1:0]       entry_eoe;
  logic [HIT_W-1:0] entry_data [2];

  // TAG MASKS
  // Both tests on the tag at the lane port are made from registered values
  // ahead of the transfer, as one bit per tag, so that the port only selects
  // a bit. Bit t of the ahead mask is set when t is 1 to 15 ahead of the
  // position, and bit t of the window mask when some lane's copy reads t - 15
  // or t - 16.
  assign ahead_mask  = (32'h0000_FFFE << tag_q) | (32'h0000_FFFE >> (6'd32 - {1'b0, tag_q}));
  assign window_mask = {tag_present[16:0], tag_present[31:17]} | {tag_present[15:0], tag_present[31:16]};

  // A catching-up lane stops at the target's own tag, or else at any tag 0 to
  // 15 ahead of the target.
  assign catch_mask = exact_q ? (32'd1 << target) :
                      (32'h0000_FFFF << target) | (32'h0000_FFFF >> (6'd32 - {1'b0, target}));

  // LANE HANDSHAKE
  // A transfer is handled with the enable of the cycle before its edge. Only a
  // joined lane that is still enabled writes what it accepts, and of the
  // markers only those 1 to 15 ahead of its position. A repeated or older
  // tag would otherwise hold the position while lanes that follow it wait.
  assign accept        = hit_valid & hit_ready_q;
  assign accept_marker = accept & hit_eoe;
  assign hit_tag       = hit_data[HIT_TAG_LSB +: TAG_W];
  assign passing       = (state_q == PASS) & lane_enable;
  assign started       = (state_q == PASS) | (state_q == OFF) | (state_q == SEEK) | (state_q == SEEK_CHECK) |
                         (state_q == JOIN_WAIT);
  assign tag_ahead     = ahead_mask[hit_tag];
  assign push_link     = accept & passing & (~hit_eoe | tag_ahead);

  // A lane whose position is newer than the target, which only the target's
  // fallback gives, waits for the target's own tag to come round.
  assign position_offset    = position_q - target;
  assign position_at_target = (position_offset == '0);
  assign position_newer     = (position_offset != '0) & ~position_offset[TAG_W-1];

  // A seeking lane keeps each marker that it accepts and tests it in the next
  // cycle, with its ready low, so that the test stays off the path from the
  // lane port to the ready flop. The joining marker is 0 to 15 ahead of the
  // network position and not behind the lane's own position, which may have
  // passed a late copy of it.
  assign candidate   = accept_marker & lane_enable & ((state_q == OFF) | (state_q == SEEK));
  assign join_offset = join_tag_q - network_position;
  assign mark_offset = join_tag_q - tag_q;
  assign joinable    = ~join_offset[TAG_W-1] & ~mark_offset[TAG_W-1];

  // LANE STATE
  always_comb begin
    state_next = state_q;
    case (state_q)
      FIND_POSITION: begin
        if (start) begin
          state_next = lane_enable ? SEEK : OFF;
        end else if (!lane_enable) begin
          state_next = ALIGN_OFF;
        end else if (accept_marker) begin
          state_next = WAIT_TARGET;
        end
      end
      WAIT_TARGET: begin
        if (start) begin
          state_next = lane_enable ? SEEK : OFF;
        end else if (!lane_enable) begin
          state_next = ALIGN_OFF;
        end else if (target_valid) begin
          state_next = position_at_target ? WAIT_START : CATCH_UP;
        end
      end
      CATCH_UP: begin
        if (start) begin
          state_next = lane_enable ? SEEK : OFF;
        end else if (!lane_enable) begin
          state_next = ALIGN_OFF;
        end else if (accept_marker && catch_mask[hit_tag]) begin
          state_next = WAIT_START;
        end
      end
      WAIT_START: begin
        if (start) begin
          state_next = lane_enable ? PASS : OFF;
        end else if (!lane_enable) begin
          state_next = ALIGN_OFF;
        end
      end
      ALIGN_OFF: begin
        if (start) begin
          state_next = lane_enable ? SEEK : OFF;
        end else if (lane_enable && !target_valid) begin
          state_next = FIND_POSITION;
        end
      end
      PASS: begin
        if (!lane_enable) begin
          state_next = OFF;
        end
      end
      OFF, SEEK: begin
        if (!lane_enable) begin
          state_next = OFF;
        end else if (candidate) begin
          state_next = SEEK_CHECK;
        end else begin
          state_next = SEEK;
        end
      end
      SEEK_CHECK: begin
        if (!lane_enable) begin
          state_next = OFF;
        end else if (joinable) begin
          state_next = JOIN_WAIT;
        end else begin
          state_next = SEEK;
        end
      end
      JOIN_WAIT: begin
        if (!lane_enable) begin
          state_next = OFF;
        end else if (at_join_tag) begin
          state_next = PASS;
        end
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  // OWN MARKERS
  // A lane that is not joined writes every tag from its position up to the
  // network position, so a node never drops a joined lane's marker against
  // it. A joining lane stops at its joining tag. With no lane joined it
  // moves there on its own while no position is 15 or 16 behind its own,
  // which the lead-limit mask of the last cycle gives for the current tag.
  assign network_offset = network_position - tag_q;
  assign behind_network = (network_offset != '0) & ~network_offset[TAG_W-1];
  assign own_tag        = tag_q + TAG_W'(1);
  assign at_join_tag    = (tag_q == join_tag_q);

  always_comb begin
    follow = 1'b0;
    if (state_q == JOIN_WAIT) begin
      follow = ~at_join_tag & (behind_network | (~any_joined & ~window_q));
    end else if (started && !passing && state_q != SEEK_CHECK) begin
      follow = behind_network;
    end
  end

  // A pop in this cycle does not make room, to keep the lookup's pop off the
  // lead-limit path.
  assign room     = (count_q != 2'd2);
  assign push_own = follow & room;
  assign push     = push_link | push_own;

  // LANE POSITION
  // Until the start the position follows the target, so every lane's tag
  // reads T in the lead-limit mask by the time the start is seen.
  always_comb begin
    tag_base = tag_q;
    if (!started) begin
      tag_base = target;
    end else if (push_own) begin
      tag_base = own_tag;
    end
  end

  assign take_hit_tag = push_link & hit_eoe;
  assign tag_next     = take_hit_tag ? hit_tag : tag_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q    <= FIND_POSITION;
      position_q <= '0;
      tag_q      <= '0;
      join_tag_q <= '0;
      exact_q    <= 1'b0;
    end else begin
      state_q <= state_next;
      tag_q   <= tag_next;
      if (state_q == FIND_POSITION && accept_marker) begin
        position_q <= hit_tag;
      end
      if (state_q == WAIT_TARGET && target_valid) begin
        exact_q <= position_newer;
      end
      if (candidate) begin
        join_tag_q <= hit_tag;
      end
    end
  end

  // BUFFER POINTERS
  // The three counts are ready before push and the pop arrive, which only select one.
  always_comb begin
    case ({push, head_pop})
      2'b10:   count_next = count_q + 2'd1;
      2'b01:   count_next = count_q - 2'd1;
      default: count_next = count_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 1'b0;
      read_ptr_q  <= 1'b0;
      count_q     <= '0;
    end else begin
      write_ptr_q <= write_ptr_q ^ push;
      read_ptr_q  <= read_ptr_q ^ head_pop;
      count_q     <= count_next;
    end
  end

  // BUFFER ENTRIES
  // A marker keeps only its tag, so it leaves every port with the other bits zero
  always_comb begin
    entry_eoe_in  = hit_eoe;
    entry_data_in = hit_eoe ? {{(HIT_W-TAG_W){1'b0}}, hit_tag} : hit_data;
    if (push_own) begin
      entry_eoe_in  = 1'b1;
      entry_data_in = {{(HIT_W-TAG_W){1'b0}}, own_tag};
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_entry
    logic             gated_clk;
    logic             eoe_q;
    logic [HIT_W-1:0] data_q;

    assign entry_write[k] = push & (write_ptr_q == 1'(k));

    hdn_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      eoe_q  <= entry_eoe_in;
      data_q <= entry_data_in;
    end

    assign entry_eoe[k]  = eoe_q;
    assign entry_data[k] = data_q;
  end

  assign head_valid = (count_q != 2'd0);
  assign head_eoe   = entry_eoe[read_ptr_q];
  assign head_data  = entry_data[read_ptr_q];

  // LEAD LIMIT
  // Each copy in the mask lags its lane's position by a few cycles, so it can
  // only make that lane look further behind. The own tag is taken after this
  // edge's marker, so the ready loaded with that marker already stops a lane
  // that it puts 15 ahead of a copy (16 after one skipped tag). Copies only
  // move forward, so with tags in sequence no lane gets more than 15 ahead of
  // another, and every distance modulo 32 reads the right way round. Only a
  // joined lane is held.
  // The window is read for the tag of any marker that a joined lane accepts,
  // written or dropped, because the test that a marker is written comes late
  // on the path from the lane port to the ready flop. A dropped repeat reads
  // the lane's own tag. A dropped older tag can release a held lane for one
  // marker, which the limit then holds 16 ahead, as after a skipped tag.
  assign marker_in = accept_marker & passing;
  assign in_window = marker_in ? window_mask[hit_tag] : window_mask[tag_base];

  // A distance of 16 reads the same from both lanes. Only the lane whose own
  // marker made it is held, otherwise both lanes would wait for each other.
  assign tag_moved = marker_in & (hit_tag != tag_q);
  // The lane passes after this edge in three cases, none of which waits for
  // the lane port.
  assign pass_next = lane_enable & ((state_q == PASS) | ((state_q == WAIT_START) & start) |
                                    ((state_q == JOIN_WAIT) & at_join_tag));
  assign held_next = in_window & (held_q | tag_moved) & pass_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q   <= 1'b0;
      window_q <= 1'b1;
    end else begin
      held_q   <= held_next;
      window_q <= in_window;
    end
  end

  // READY
  // The lookup's pop is the late input, from the pop-to-issue path, so it
  // enters last.
  // A transfer that a joined lane accepts counts as written here, even a
  // marker that is dropped, to keep its test off the ready path.
  assign fills     = (count_q == 2'd2) | ((count_q == 2'd1) & ((accept & passing) | push_own));
  assign full_next = fills & ~head_pop;

  always_comb begin
    case (state_next)
      FIND_POSITION: ready_next = 1'b1;
      CATCH_UP:      ready_next = 1'b1;
      ALIGN_OFF:     ready_next = 1'b1;
      OFF:           ready_next = 1'b1;
      SEEK:          ready_next = 1'b1;
      PASS:          ready_next = ~full_next & ~held_next;
      default:       ready_next = 1'b0;
    endcase
  end

  // Ready drops one edge ahead of the core reset, so no transfer is taken at
  // the first reset edge and lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_ready_q  <= 1'b0;
      hit_accept_q <= 1'b0;
    end else begin
      hit_ready_q  <= ready_next & rst_next_n;
      hit_accept_q <= accept & ~hit_eoe;
    end
  end

  // OUTPUTS
  assign hit_ready  = hit_ready_q;
  assign hit_accept = hit_accept_q;
  assign in_set     = lane_enable & ~started & (state_q != ALIGN_OFF);
  assign positioned = (state_q != FIND_POSITION);
  assign position   = position_q;
  assign aligned    = (state_q == WAIT_START) | (state_q == PASS);
  assign joined     = (state_q == PASS);
  assign marker_tag = tag_q;

endmodule
