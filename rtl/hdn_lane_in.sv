// Lane input buffer with the alignment after reset and the marker lead limit.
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
  output logic             positioned,
  output logic [TAG_W-1:0] position,
  output logic             aligned,             // discarded through the target, waiting or passing
  output logic [TAG_W-1:0] marker_tag,          // last accepted marker, the target until the start
  input  logic             target_valid,
  input  logic [TAG_W-1:0] target,
  input  logic             start,
  input  logic [31:0]      tag_present,         // some lane's marker_tag, a few cycles old

  // HEAD TO THE LOOKUP
  output logic             head_valid,
  output logic             head_eoe,
  output logic [HIT_W-1:0] head_data,
  output logic             head_enable,         // lane enable when the head was accepted
  input  logic             head_pop,

  // HIT COUNTER
  output logic             hit_accept
);

  typedef enum logic [2:0] {
    FIND_POSITION,
    WAIT_TARGET,
    CATCH_UP,
    WAIT_START,
    PASS
  } align_state_t;

  align_state_t     state_q;
  align_state_t     state_next;
  logic [TAG_W-1:0] position_q;
  logic [TAG_W-1:0] tag_q;
  logic [TAG_W-1:0] tag_next;
  logic             held_q;
  logic             held_next;
  logic             hit_ready_q;
  logic             hit_accept_q;

  logic             accept;
  logic             accept_marker;
  logic [TAG_W-1:0] hit_tag;
  logic             push;
  logic [TAG_W-1:0] tag_offset;
  logic [TAG_W-1:0] position_offset;
  logic             tag_reached;
  logic             position_reached;
  logic [TAG_W-1:0] tag_minus_15;
  logic [TAG_W-1:0] tag_minus_16;
  logic             tag_moved;
  logic             in_window;
  logic             ready_next;

  logic             write_ptr_q;
  logic             read_ptr_q;
  logic [1:0]       count_q;
  logic [1:0]       count_next;
  logic [1:0]       entry_write;
  logic [HIT_W-1:0] entry_data_in;
  logic [1:0]       entry_eoe;
  logic [1:0]       entry_enable;
  logic [HIT_W-1:0] entry_data [2];

  // LANE HANDSHAKE
  assign accept        = hit_valid & hit_ready_q;
  assign accept_marker = accept & hit_eoe;
  assign hit_tag       = hit_data[HIT_TAG_LSB +: TAG_W];
  assign push          = accept & (state_q == PASS);

  // A tag is at the target or newer when it is 0 to 15 ahead of it
  assign tag_offset       = hit_tag - target;
  assign position_offset  = position_q - target;
  assign tag_reached      = ~tag_offset[TAG_W-1];
  assign position_reached = ~position_offset[TAG_W-1];

  // ALIGNMENT STATE
  always_comb begin
    state_next = state_q;
    case (state_q)
      FIND_POSITION: begin
        if (accept_marker) begin
          state_next = WAIT_TARGET;
        end
      end
      WAIT_TARGET: begin
        if (target_valid) begin
          state_next = position_reached ? WAIT_START : CATCH_UP;
        end
      end
      CATCH_UP: begin
        if (accept_marker && tag_reached) begin
          state_next = WAIT_START;
        end
      end
      WAIT_START: begin
        if (start) begin
          state_next = PASS;
        end
      end
      default: begin
        state_next = PASS;
      end
    endcase
  end

  // Until the start the tag follows the target, so every lane's tag reads T
  // in the lead-limit mask by the time the start is seen.
  always_comb begin
    tag_next = tag_q;
    if (state_q != PASS) begin
      tag_next = target;
    end else if (accept_marker) begin
      tag_next = hit_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q    <= FIND_POSITION;
      position_q <= '0;
      tag_q      <= '0;
    end else begin
      state_q <= state_next;
      tag_q   <= tag_next;
      if (state_q == FIND_POSITION && accept_marker) begin
        position_q <= hit_tag;
      end
    end
  end

  // BUFFER POINTERS
  assign count_next = count_q + {1'b0, push} - {1'b0, head_pop};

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
  assign entry_data_in = hit_eoe ? {{(HIT_W-TAG_W){1'b0}}, hit_tag} : hit_data;

  for (genvar k = 0; k < 2; k++) begin : gen_entry
    logic             gated_clk;
    logic             eoe_q;
    logic             enable_q;
    logic [HIT_W-1:0] data_q;

    assign entry_write[k] = push & (write_ptr_q == 1'(k));

    hdn_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      eoe_q    <= hit_eoe;
      enable_q <= lane_enable;
      data_q   <= entry_data_in;
    end

    assign entry_eoe[k]    = eoe_q;
    assign entry_enable[k] = enable_q;
    assign entry_data[k] = data_q;
  end

  assign head_valid  = (count_q != 2'd0);
  assign head_eoe    = entry_eoe[read_ptr_q];
  assign head_data   = entry_data[read_ptr_q];
  assign head_enable = entry_enable[read_ptr_q];

  // LEAD LIMIT
  // Each copy in the mask lags its lane's tag by a few cycles, so it can only
  // make that lane look further behind. The own tag is taken after this
  // edge's marker, so the ready loaded with that marker already stops a lane
  // that it puts 15 ahead of a copy (16 after one skipped tag). Copies only
  // move forward, so with tags in sequence no lane gets more than 15 ahead of
  // another, and every distance modulo 32 reads the right way round.
  assign tag_minus_15 = tag_next - TAG_W'(15);
  assign tag_minus_16 = tag_next - TAG_W'(16);
  assign in_window    = tag_present[tag_minus_15] | tag_present[tag_minus_16];

  // A distance of 16 reads the same from both lanes. Only the lane whose own
  // marker made it is held, otherwise both lanes would wait for each other.
  assign tag_moved = accept_marker & (state_q == PASS) & (hit_tag != tag_q);
  assign held_next = in_window & (held_q | tag_moved);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= held_next;
    end
  end

  // READY
  always_comb begin
    case (state_next)
      FIND_POSITION: ready_next = 1'b1;
      CATCH_UP:      ready_next = 1'b1;
      PASS:          ready_next = (count_next != 2'd2) & ~held_next;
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
  assign positioned = (state_q != FIND_POSITION);
  assign position   = position_q;
  assign aligned    = (state_q == WAIT_START) || (state_q == PASS);
  assign marker_tag = tag_q;

endmodule
