// Lane input buffer with the alignment after reset and the marker lead limit.
module hdn_lane_in
  import hdn_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_next_n,          // value of rst_n after the next edge
  input  logic             scan_en,

  // LANE PORT
  input  logic             hit_valid,
  input  logic             hit_eoe,
  input  logic [HIT_W-1:0] hit_data,
  output logic             hit_ready,

  // ALIGNMENT
  output logic             positioned,
  output logic [TAG_W-1:0] position,
  output logic [TAG_W-1:0] marker_count,         // markers passed since alignment, wraps
  input  logic             target_valid,
  input  logic [TAG_W-1:0] target,
  input  logic [TAG_W-1:0] min_marker_count,     // fewest of all lanes, a few cycles old

  // HEAD TO THE LOOKUP
  output logic             head_valid,
  output logic             head_eoe,
  output logic [HIT_W-1:0] head_data,
  input  logic             head_pop,

  // HIT COUNTER
  output logic             hit_accept
);

  localparam int LEAD_MAX = 15;                  // markers one lane may pass ahead of the slowest

  typedef enum logic [1:0] {
    FIND_POSITION,
    WAIT_TARGET,
    CATCH_UP,
    PASS
  } align_state_t;

  align_state_t     state_q;
  align_state_t     state_next;
  logic [TAG_W-1:0] position_q;
  logic [TAG_W-1:0] marker_count_q;
  logic             hit_ready_q;
  logic             hit_accept_q;

  logic             accept;
  logic             accept_marker;
  logic             push;
  logic             push_marker;
  logic [TAG_W-1:0] tag_offset;
  logic             tag_reached;
  logic [TAG_W-1:0] lead;
  logic             lead_ok;
  logic             ready_next;

  logic             write_ptr_q;
  logic             read_ptr_q;
  logic [1:0]       count_q;
  logic [1:0]       count_next;
  logic [1:0]       entry_write;
  logic [HIT_W-1:0] entry_data_in;
  logic [1:0]       entry_eoe;
  logic [HIT_W-1:0] entry_data [2];

  // LANE HANDSHAKE
  assign accept        = hit_valid & hit_ready_q;
  assign accept_marker = accept & hit_eoe;
  assign push          = accept & (state_q == PASS);
  assign push_marker   = push & hit_eoe;

  assign tag_offset  = hit_data[HIT_TAG_LSB +: TAG_W] - target;
  assign tag_reached = ~tag_offset[TAG_W-1];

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
          state_next = (position_q == target) ? PASS : CATCH_UP;
        end
      end
      CATCH_UP: begin
        if (accept_marker && tag_reached) begin
          state_next = PASS;
        end
      end
      default: begin
        state_next = PASS;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= FIND_POSITION;
      position_q     <= '0;
      marker_count_q <= '0;
    end else begin
      state_q <= state_next;
      if (state_q == FIND_POSITION && accept_marker) begin
        position_q <= hit_data[HIT_TAG_LSB +: TAG_W];
      end
      if (push_marker) begin
        marker_count_q <= marker_count_q + 1'b1;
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
  assign entry_data_in = hit_eoe ? {{(HIT_W-TAG_W){1'b0}}, hit_data[HIT_TAG_LSB +: TAG_W]} : hit_data;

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
      eoe_q  <= hit_eoe;
      data_q <= entry_data_in;
    end

    assign entry_eoe[k]  = eoe_q;
    assign entry_data[k] = data_q;
  end

  assign head_valid = (count_q != 2'd0);
  assign head_eoe   = entry_eoe[read_ptr_q];
  assign head_data  = entry_data[read_ptr_q];

  // READY
  // The slowest count only ever grows, so a stale copy of it can stop a lane
  // early but never late. The own count is taken after this edge's marker.
  assign lead    = marker_count_q - min_marker_count;
  assign lead_ok = push_marker ? (lead < TAG_W'(LEAD_MAX - 1)) : (lead < TAG_W'(LEAD_MAX));

  always_comb begin
    case (state_next)
      FIND_POSITION: ready_next = 1'b1;
      CATCH_UP:      ready_next = 1'b1;
      WAIT_TARGET:   ready_next = 1'b0;
      default:       ready_next = (count_next != 2'd2) & lead_ok;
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
  assign hit_ready    = hit_ready_q;
  assign hit_accept   = hit_accept_q;
  assign positioned   = (state_q != FIND_POSITION);
  assign position     = position_q;
  assign marker_count = marker_count_q;

endmodule
