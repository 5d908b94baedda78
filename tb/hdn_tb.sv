`timescale 1ns/1ps

module hdn_tb;
  import hdn_ref_model_pkg::*;

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 12.5;
  longint watchdog_cycles = 30000;
  bit verbose = 1'b0;

  // CLOCKS
  // The bench samples every pin 10 ps before each clk rising edge and drives
  // every input at the falling edge, so no check depends on the order in
  // which a simulator runs the processes of one edge.
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  event sample_point;
  event edge_done;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0 - 0.01);
      -> sample_point;
      #0.01;
      s_axi_aclk = ~s_axi_aclk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DESIGN
  logic           rst_n = 1'b1;
  logic           s_axi_aresetn = 1'b1;
  logic [7:0]     hit_valid = '0;
  logic [7:0]     hit_eoe = '0;
  logic [223:0]   hit_data = '0;
  wire  [7:0]     hit_ready;
  wire  [63:0]    eng_valid;
  wire  [63:0]    eng_eoe;
  wire  [1791:0]  eng_data;
  logic [63:0]    eng_ready = '0;
  logic           s_axi_awvalid = 1'b0;
  wire            s_axi_awready;
  logic [15:0]    s_axi_awaddr = '0;
  logic           s_axi_wvalid = 1'b0;
  wire            s_axi_wready;
  logic [31:0]    s_axi_wdata = '0;
  logic [3:0]     s_axi_wstrb = '0;
  wire            s_axi_bvalid;
  logic           s_axi_bready = 1'b0;
  wire  [1:0]     s_axi_bresp;
  logic           s_axi_arvalid = 1'b0;
  wire            s_axi_arready;
  logic [15:0]    s_axi_araddr = '0;
  wire            s_axi_rvalid;
  logic           s_axi_rready = 1'b0;
  wire  [31:0]    s_axi_rdata;
  wire  [1:0]     s_axi_rresp;
  logic           scan_en = 1'b0;
  logic [20:0]    scan_in = '0;
  wire  [20:0]    scan_out;

  hdn_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .hit_valid     (hit_valid),
    .hit_eoe       (hit_eoe),
    .hit_data      (hit_data),
    .hit_ready     (hit_ready),
    .eng_valid     (eng_valid),
    .eng_eoe       (eng_eoe),
    .eng_data      (eng_data),
    .eng_ready     (eng_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // MODEL AND STIMULUS STATE
  hdn_scoreboard board = new();
  hdn_random test_random;
  hdn_random drive_random;

  typedef struct {
    bit eoe;
    bit [27:0] data;
  } lane_item_t;

  lane_item_t lane_queue[LANES][$];
  bit  [LANES-1:0] lane_hold = '0;
  int  lane_gap[LANES];
  int  next_tag[LANES];
  int  sequence_number[LANES];
  bit  [LANES-1:0] event_open = '0;
  int  lane_entries[LANES][$];
  bit  [31:0] bench_table[int];

  int  ready_percent[PORTS];
  bit  [PORTS-1:0] port_stalled = '0;

  longint cycle = 0;
  longint lane_transfers = 0;
  longint port_transfers = 0;
  longint core_resets = 0;
  longint markers_held = 0;
  longint axi_resets = 0;
  int     checks_failed = 0;
  bit     lane_taken[LANES];

  // bursts for the one-per-cycle check
  bit     burst_watch = 1'b0;
  int     burst_lane = 0;
  longint burst_first = -1;
  longint burst_last = -1;
  longint burst_count = 0;

  // reset requests, served at falling edges
  int core_low_left = 0;
  bit core_low_on_axi_edge = 1'b0;
  int axi_low_left = 0;

  // RESET TRACKING
  // Bit k holds the reset pin as sampled k edges ago, bit 0 at this edge.
  bit [7:0] core_history = '1;
  bit [7:0] axi_history = '1;
  bit axi_edge;
  bit core_judged = 1'b0;
  bit axi_judged = 1'b0;
  bit core_reset_now;
  bit core_quiet_ready;
  bit core_quiet_valid;
  bit axi_reset_now;
  bit axi_quiet_ready;
  bit axi_quiet_response;

  // AXI MONITOR STATE
  bit        aw_taken = 1'b0;
  bit        w_taken = 1'b0;
  bit        write_open = 1'b0;
  bit [15:0] write_address;
  bit [31:0] write_data;
  bit [3:0]  write_strobe;
  longint    write_accept_cycle = -1;
  longint    write_answer_cycle = -1;
  bit        read_open = 1'b0;
  bit [15:0] read_address;
  longint    read_low;
  longint    read_clear_low;
  longint    read_resets;
  longint    read_accept_cycle = -1;
  longint    read_answer_cycle = -1;
  bit        last_bvalid = 1'b0;
  bit        last_bready = 1'b0;
  bit [1:0]  last_bresp;
  bit        last_rvalid = 1'b0;
  bit        last_rready = 1'b0;
  bit [1:0]  last_rresp;
  bit [31:0] last_rdata;
  longint    writes_answered = 0;
  longint    reads_answered = 0;
  longint    counter_reads_checked = 0;
  logic [31:0] counter_read;

  // links that send nothing, whatever the helpers push
  bit [LANES-1:0] link_dead = '0;

  // NOISE ON A LANE
  // A lane with a noise kind other than NOISE_NONE ignores its queue and is
  // driven from its own generator.
  typedef enum int { NOISE_NONE, NOISE_RANDOM, NOISE_BURST, NOISE_BEHIND, NOISE_REPEAT } noise_e;
  noise_e      noise_kind[LANES];
  hdn_random   noise_random[LANES];
  int          noise_tag[LANES];

  // RECORDS
  // One entry an edge while record_on is set: hit_ready and the port valids
  // and markers, to compare runs that must not differ.
  bit              record_on = 1'b0;
  bit [LANES-1:0]  record_ready[$];
  bit [63:0]       record_valid[$];
  bit [63:0]       record_eoe[$];

  // TRANSFERS AROUND AN ENABLE WRITE
  // With meet_lanes set, the next enable write puts meet_first[n] on lane n
  // at edge C+2 and meet_second[n] at C+3, in place of the hits queued there.
  bit [LANES-1:0] meet_lanes = '0;
  lane_item_t     meet_first[LANES];
  lane_item_t     meet_second[LANES];
  longint         meet_edge = -1;

  // STAGED TRANSFERS
  // While staged_armed is set, staged[n] goes onto lane n from the edge C at
  // which AW and W of the next write are taken together.
  bit             staged_armed = 1'b0;
  lane_item_t     staged[LANES][$];
  lane_item_t     staged_sent[LANES][$];
  longint         staged_edge = -1;
  bit             log_on = 1'b0;
  lane_item_t     lane_log[LANES][longint];

  // LANE ENABLE WATCH
  // While enable_watch is set, hits accepted on each lane are logged by edge
  // and hits delivered at the ports are counted by word.
  bit            enable_watch = 1'b0;
  bit [27:0]     accepted_at[LANES][longint];
  int            marker_at[LANES][longint];
  int            delivered_words[bit [27:0]];
  int            delivered_after[bit [27:0]];   // tag of the port's last marker before the hit
  longint        port_hit_count[PORTS];
  longint        port_marker_count[PORTS];
  longint        enable_write_cycle = -1;
  longint        axi_reset_start = -1;
  logic [31:0]   enable_read;
  int            trace_lane = -1;
  bit            ready_trace[$];
  int            stream_entry[LANES];
  int            empty_entry[LANES];
  int            grid_entry[LANES];

  // PIN WATCH
  // While pin_watch is set, hit_ready and the port valids and markers are
  // kept by edge, with the first marker that each port delivers.
  bit            pin_watch = 1'b0;
  bit [LANES-1:0] ready_at[longint];
  bit [63:0]     valid_at[longint];
  bit [63:0]     eoe_at[longint];
  int            first_marker_tag[PORTS];
  longint        first_marker_cycle[PORTS];

  // LANE STATUS
  // Each status read is checked against the model. The last read's data, the
  // model's value and the bits that the documents leave open are kept for the
  // cases.
  logic [31:0]   status_read;
  bit [LANES-1:0] status_expected;
  bit [LANES-1:0] status_free;
  longint        status_reads = 0;
  longint        core_reset_first = -1;     // S+4 of the last core reset
  longint        core_reset_last = -1;      // R+3 of the last core reset
  longint        axi_release_cycle = -1;    // R'+2 of the last AXI reset
  longint        arvalid_from = -1;         // first s_axi_aclk edge of the offered AR
  int            ar_wait = 0;               // s_axi_aclk edges from arvalid to AR at the last read

  // COUNTER LOADS
  // No pin loads a hit counter. The bench top hdn_counter_wrap_tb sets
  // counter_loader and writes counter_load_value into the counters at the
  // sample point where counter_load is raised.
  bit        counter_loader = 1'b0;
  bit [31:0] counter_load_value[LANES];
  event      counter_load;

  // outputs straight from flops, as seen at the falling edge
  logic [7:0]    fall_hit_ready;
  logic [63:0]   fall_eng_valid;
  logic [63:0]   fall_eng_eoe;
  logic [1791:0] fall_eng_data;
  bit          fall_seen = 1'b0;

  // port stability
  logic [63:0]   last_eng_valid = '0;
  logic [63:0]   last_eng_ready = '0;
  logic [63:0]   last_eng_eoe = '0;
  logic [1791:0] last_eng_data = '0;

  // AXI MASTER STATE
  class axi_request;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        address_wait;
    int        data_wait;
    int        response_wait;
    bit        address_done;
    bit        data_done;
    bit        done;
  endclass

  axi_request write_requests[$];
  axi_request read_requests[$];
  axi_request write_active;
  axi_request read_active;

  function automatic void fail(string message);
    checks_failed++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [27:0] lane_word(int lane);
    return hit_data[28*lane +: 28];
  endfunction

  function automatic logic [27:0] port_word(int port);
    return eng_data[28*port +: 28];
  endfunction

  // EDGE LOOP
  initial begin
    forever begin
      @(sample_point);
      sample_edge();
      -> edge_done;
      @(negedge clk);
      fall_hit_ready = hit_ready;
      fall_eng_valid = eng_valid;
      fall_eng_eoe = eng_eoe;
      fall_eng_data = eng_data;
      fall_seen = 1'b1;
      drive_inputs();
    end
  end

  // Pins as the coming rising edge will see them: checks and the model.
  function automatic void sample_edge();
    cycle++;
    board.cycle = cycle;
    axi_edge = !s_axi_aclk;

    core_history = {core_history[6:0], rst_n};
    core_reset_now = !core_history[4];
    core_quiet_ready = !core_history[4] || !core_history[5];
    core_quiet_valid = !core_history[5];
    if (axi_edge)
      axi_history = {axi_history[6:0], s_axi_aresetn};
    axi_reset_now = axi_edge && !axi_history[2];
    axi_quiet_ready = !axi_history[2] || !axi_history[3];
    axi_quiet_response = axi_history[3:0] != 4'b1111;

    // Flop outputs cannot move between the falling edge, where the bench
    // changes the inputs, and the rising edge.
    if (core_judged && fall_seen &&
        (hit_ready !== fall_hit_ready || eng_valid !== fall_eng_valid ||
         eng_eoe !== fall_eng_eoe || eng_data !== fall_eng_data))
      fail("hit_ready or an engine port output changed after the falling edge");

    // pins during and after reset
    if (core_judged) begin
      if ($isunknown(hit_ready) || $isunknown(eng_valid))
        fail($sformatf("hit_ready %b or eng_valid %h unknown", hit_ready, eng_valid));
      if (core_quiet_ready && hit_ready != 0)
        fail($sformatf("hit_ready %b high during core reset", hit_ready));
      if (core_quiet_valid && eng_valid != 0)
        fail($sformatf("eng_valid %h high during core reset", eng_valid));
    end
    if (axi_edge && axi_judged) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("AXI ready or valid output unknown");
      if (axi_quiet_ready && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI ready high during AXI reset");
      if (axi_quiet_response && (s_axi_bvalid || s_axi_rvalid))
        fail($sformatf("AXI B or R valid (%b%b) during AXI reset, reset pin as sampled %b (newest last)",
                       s_axi_bvalid, s_axi_rvalid, axi_history[3:0]));
    end

    if (core_judged && !core_quiet_ready)
      check_ready();

    if (axi_edge && axi_judged)
      axi_requests_seen();

    if (record_on) begin
      record_ready.push_back(hit_ready);
      record_valid.push_back(eng_valid);
      record_eoe.push_back(eng_eoe & eng_valid);
    end
    if (pin_watch) begin
      ready_at[cycle] = hit_ready;
      valid_at[cycle] = eng_valid;
      eoe_at[cycle] = eng_eoe & eng_valid;
    end

    // lane transfers
    board.begin_edge();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_taken[lane] = hit_valid[lane] && hit_ready[lane] === 1'b1;
      if (lane_taken[lane] && core_judged) begin
        board.lane_accept(lane, hit_eoe[lane], lane_word(lane));
        lane_transfers++;
        if (log_on)
          lane_log[lane][cycle] = '{eoe: hit_eoe[lane], data: lane_word(lane)};
        if (enable_watch && !hit_eoe[lane])
          accepted_at[lane][cycle] = lane_word(lane);
        if (enable_watch && hit_eoe[lane])
          marker_at[lane][cycle] = int'(hit_data[28*lane +: 5]);
        if (burst_watch && lane == burst_lane && !hit_eoe[lane]) begin
          if (burst_first < 0)
            burst_first = cycle;
          burst_last = cycle;
          burst_count++;
        end
      end
    end
    board.lanes_done();
    board.enable_edge();
    if (trace_lane >= 0)
      ready_trace.push_back(hit_ready[trace_lane] === 1'b1);

    // port transfers
    if (core_judged)
      for (int port = 0; port < PORTS; port++) begin
        if (last_eng_valid[port] === 1'b1 && last_eng_ready[port] === 1'b0 && !core_quiet_valid &&
            (eng_valid[port] !== 1'b1 || eng_eoe[port] !== last_eng_eoe[port] ||
             port_word(port) !== last_eng_data[28*port +: 28]))
          fail($sformatf("port %0d dropped or changed its offer before the transfer", port));
        if (eng_valid[port] === 1'b1 && eng_ready[port]) begin
          if ($isunknown({eng_eoe[port], port_word(port)}))
            fail($sformatf("port %0d transfers an unknown word", port));
          board.port_transfer(port, eng_eoe[port], port_word(port));
          port_transfers++;
          if (eng_eoe[port]) begin
            port_marker_count[port]++;
            if (pin_watch && first_marker_cycle[port] < 0) begin
              first_marker_tag[port] = int'(eng_data[28*port +: 5]);
              first_marker_cycle[port] = cycle;
            end
          end
          else begin
            port_hit_count[port]++;
            if (enable_watch) begin
              delivered_words[port_word(port)]++;
              delivered_after[port_word(port)] = board.last_port_tag[port];
            end
          end
        end
      end
    last_eng_valid = eng_valid;
    last_eng_ready = eng_ready;
    last_eng_eoe = eng_eoe;
    last_eng_data = eng_data;

    if (axi_edge && axi_judged)
      axi_responses_seen();
    if (axi_edge)
      master_progress();

    if (core_reset_now) begin
      if (core_history[5])
        core_reset_first = cycle;
      core_reset_last = cycle;
      board.core_reset_edge();
      core_judged = 1'b1;
      core_resets++;
    end
    board.status_edge(core_reset_now);
    if (axi_edge && axi_history[2:0] == 3'b111 && !axi_history[3])
      axi_release_cycle = cycle;
    if (axi_reset_now) begin
      if (axi_history[3])
        axi_reset_start = cycle;
      axi_dropped();
      axi_judged = 1'b1;
      axi_resets++;
    end

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
  endfunction

  // hit_ready against the lane modes of the model. A disabled, seeking or
  // still discarding lane shows it high. A lane that waits for the others in
  // the alignment or after its joining marker shows it low, and the lanes of
  // the alignment set, joined at J, raise it together at J+1.
  function automatic void check_ready();
    if (board.start_pending && cycle > board.target_cycle) begin
      bit any_high = 1'b0;
      bit all_high = 1'b1;
      // A lane at the target whose enable has fallen has left the set, so
      // it takes no part in the start.
      for (int lane = 0; lane < LANES; lane++)
        if (board.mode[lane] == LANE_AT && board.enable[lane]) begin
          if (hit_ready[lane] === 1'b1)
            any_high = 1'b1;
          else
            all_high = 1'b0;
        end
      if (cycle <= board.join_edge) begin
        if (any_high)
          fail($sformatf("hit_ready %b at cycle %0d, before the alignment set starts at J+1 (J = %0d, the last lane of the set at the target at %0d)",
                         hit_ready, cycle, board.join_edge, board.reach_cycle));
      end
      else begin
        if (!all_high)
          fail($sformatf("hit_ready %b at J+1 (cycle %0d, the last lane of the set at the target at %0d): every lane of the alignment set must rise there",
                         hit_ready, cycle, board.reach_cycle));
        board.start();
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int expected = board.ready_expected(lane);
      if (expected == 1 && hit_ready[lane] !== 1'b1)
        fail($sformatf("lane %0d hit_ready low while %s", lane, mode_text(lane)));
      if (expected == 0 && hit_ready[lane] !== 1'b0)
        fail($sformatf("lane %0d hit_ready high while %s", lane, mode_text(lane)));
    end
  endfunction

  function automatic string mode_text(int lane);
    case (board.mode[lane])
      LANE_FIRST:   return "it discards up to its first marker after a core reset";
      LANE_HOLD:    return "it waits for the other enabled lanes' first markers after a core reset";
      LANE_BEHIND:  return "it discards up to the alignment target";
      LANE_AT:      return "it has reached the alignment target and the other lanes have not";
      LANE_OUT:     return "it stays outside the alignment";
      LANE_OFF:     return "it is disabled";
      LANE_SEEKING: return board.seek_marker_cycle[lane] == cycle - 1 ?
                           "it tests the marker that it took at the last edge" : "it seeks its joining marker";
      LANE_WAITING: return $sformatf("it waits after its joining marker %0d", board.tag_of(board.join_key[lane]));
      default:      return "it is joined";
    endcase
  endfunction

  // Inputs for the coming rising edge.
  function automatic void drive_inputs();
    bit axi_next = !s_axi_aclk;

    // resets
    if (core_low_left > 0 && (!core_low_on_axi_edge || axi_next || !rst_n)) begin
      rst_n = 1'b0;
      core_low_left--;
    end
    else
      rst_n = 1'b1;
    if (axi_next) begin
      if (axi_low_left > 0) begin
        s_axi_aresetn = 1'b0;
        axi_low_left--;
      end
      else
        s_axi_aresetn = 1'b1;
    end

    // The slave's readys change only at s_axi_aclk edges and the master holds
    // its valids, so both handshakes of the coming edge are known here.
    if (staged_armed && axi_next && s_axi_awvalid && s_axi_wvalid &&
        s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
      staged_armed = 1'b0;
      staged_edge = cycle + 1;
      for (int lane = 0; lane < LANES; lane++)
        while (staged[lane].size() > 0)
          lane_queue[lane].push_back(staged[lane].pop_front());
    end

    // lanes
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_taken[lane] && noise_kind[lane] == NOISE_NONE)
        void'(lane_queue[lane].pop_front());
      if (meet_lanes[lane] && enable_write_cycle == cycle)
        plan_meet(lane);
      if (noise_kind[lane] != NOISE_NONE)
        drive_noise(lane);
      else if (!hit_valid[lane] || lane_taken[lane]) begin
        if (lane_queue[lane].size() > 0 && !lane_hold[lane] && !drive_random.chance(lane_gap[lane])) begin
          hit_valid[lane] = 1'b1;
          hit_eoe[lane] = lane_queue[lane][0].eoe;
          hit_data[28*lane +: 28] = lane_queue[lane][0].data;
        end
        else begin
          hit_valid[lane] = 1'b0;
          hit_eoe[lane] = 1'b0;
        end
      end
      if (hit_valid[lane] && hit_eoe[lane] && noise_kind[lane] == NOISE_NONE && join_unsure(lane)) begin
        hit_valid[lane] = 1'b0;
        hit_eoe[lane] = 1'b0;
        markers_held++;
      end
      lane_taken[lane] = 1'b0;
    end

    // engines
    for (int port = 0; port < PORTS; port++)
      eng_ready[port] = !port_stalled[port] &&
                        (ready_percent[port] >= 100 || drive_random.chance(ready_percent[port]));

    master_drive();
  endfunction

  // A marker that a lane may take while it seeks is held back for an edge
  // where the delay of R, which the documents give only to within an edge,
  // could decide whether it is the joining marker. So is a marker on a lane
  // enabled outside the alignment set, around the start.
  function automatic bit join_unsure(int lane);
    int key;
    longint next_edge = cycle + 1;
    if (!board.enable[lane])
      return 1'b0;
    if (!board.started)
      return board.mode[lane] == LANE_OUT && board.start_pending &&
             (board.target_by_leave || next_edge > board.target_cycle);
    if (board.started_out[lane] && next_edge - board.start_cycle <= 4)
      return 1'b1;
    if (!(board.mode[lane] inside {LANE_OFF, LANE_SEEKING}))
      return 1'b0;
    for (int other = 0; other < LANES; other++)
      if (board.mode[other] == LANE_JOINED && !board.enable[other])
        return 1'b1;
    return board.join_verdict(lane, int'(hit_data[28*lane +: 5]), next_edge, key) == JOIN_UNSURE;
  endfunction

  // The items for C+1, C+2 and C+3 are the first three of the queue, which
  // must all be hits; the plan replaces the second and third.
  function automatic void plan_meet(int lane);
    if (lane_queue[lane].size() < 3 || lane_queue[lane][1].eoe || lane_queue[lane][2].eoe ||
        lane_hold[lane] || lane_gap[lane] != 0) begin
      fail($sformatf("bench: lane %0d has no hits queued for edges C+1 to C+3 of the enable write", lane));
      return;
    end
    lane_queue[lane][1] = meet_first[lane];
    lane_queue[lane][2] = meet_second[lane];
    meet_edge = cycle;
  endfunction

  // Noise is offered at every edge whatever hit_ready shows.
  function automatic void drive_noise(int lane);
    hdn_random source = noise_random[lane];
    bit [31:0] word = source.next();
    case (noise_kind[lane])
      NOISE_RANDOM: begin
        hit_valid[lane] = source.chance(60);
        hit_eoe[lane] = source.chance(30);
        if (hit_eoe[lane] && source.chance(30))
          word[4:0] = 5'(noise_tag[lane]);
        else if (hit_eoe[lane])
          noise_tag[lane] = int'(word[4:0]);
      end
      NOISE_BURST: begin
        hit_valid[lane] = 1'b1;
        hit_eoe[lane] = source.chance(15);
        if (hit_eoe[lane])
          word[4:0] = 5'(noise_tag[lane]++);
      end
      // 15 events behind the network, which reads as behind, not ahead
      NOISE_BEHIND: begin
        hit_valid[lane] = 1'b1;
        hit_eoe[lane] = source.chance(40);
        if (hit_eoe[lane])
          word[4:0] = board.started ? 5'(board.tag_of(board.network_position()) - LEAD_LIMIT)
                                    : 5'(noise_tag[lane]);
      end
      default: begin
        hit_valid[lane] = source.chance(80);
        hit_eoe[lane] = source.chance(50);
        if (hit_eoe[lane])
          word[4:0] = 5'(noise_tag[lane]);
      end
    endcase
    hit_data[28*lane +: 28] = word[27:0];
  endfunction

  // AXI MASTER
  // The master gives up an access when its AXI reset starts and starts no
  // access while the reset pin is low, as AXI asks of a master.

  function automatic void master_progress();
    if (write_active != null) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        write_active.address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        write_active.data_done = 1'b1;
      if (s_axi_bvalid === 1'b1 && s_axi_bready)
        write_active.done = 1'b1;
      if (write_active.address_wait > 0)
        write_active.address_wait--;
      if (write_active.data_wait > 0)
        write_active.data_wait--;
      if (write_active.address_done && write_active.data_done && write_active.response_wait > 0)
        write_active.response_wait--;
      if (write_active.done)
        write_active = null;
    end
    if (read_active != null) begin
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        read_active.address_done = 1'b1;
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        read_active.done = 1'b1;
      if (read_active.address_done && read_active.response_wait > 0)
        read_active.response_wait--;
      if (read_active.done)
        read_active = null;
    end
  endfunction

  function automatic void master_drive();
    if (!s_axi_aresetn) begin
      if (write_active != null) begin
        write_active.done = 1'b1;
        write_active = null;
      end
      if (read_active != null) begin
        read_active.done = 1'b1;
        read_active = null;
      end
    end
    else begin
      if (write_active == null && write_requests.size() > 0)
        write_active = write_requests.pop_front();
      if (read_active == null && read_requests.size() > 0)
        read_active = read_requests.pop_front();
    end

    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (write_active != null) begin
      s_axi_awvalid = !write_active.address_done && write_active.address_wait == 0;
      s_axi_awaddr = write_active.address;
      s_axi_wvalid = !write_active.data_done && write_active.data_wait == 0;
      s_axi_wdata = write_active.data;
      s_axi_wstrb = write_active.strobe;
      s_axi_bready = write_active.address_done && write_active.data_done &&
                     write_active.response_wait == 0;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (read_active != null) begin
      s_axi_arvalid = !read_active.address_done;
      s_axi_araddr = read_active.address;
      s_axi_rready = read_active.address_done && read_active.response_wait == 0;
    end
  endfunction

  // order: 0 AW and W together, 1 W two cycles later, 2 AW two cycles later
  task automatic axi_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                           int order = 0, int response_delay = 0);
    axi_request request = new();
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.address_wait = order == 2 ? 2 : 0;
    request.data_wait = order == 1 ? 2 : 0;
    request.response_wait = response_delay;
    write_requests.push_back(request);
    wait (request.done);
  endtask

  task automatic axi_read(bit [15:0] address, int response_delay = 0);
    axi_request request = new();
    request.address = address;
    request.response_wait = response_delay;
    read_requests.push_back(request);
    wait (request.done);
  endtask

  // AXI MONITOR

  function automatic bit [1:0] write_response(bit [15:0] address);
    case (area_of(address))
      AREA_TABLE, AREA_CLEAR, AREA_ENABLE: return 2'b00;
      default: return 2'b10;
    endcase
  endfunction

  function automatic void axi_requests_seen();
    bit aw_now = s_axi_awvalid && s_axi_awready === 1'b1;
    bit w_now = s_axi_wvalid && s_axi_wready === 1'b1;
    bit ar_now = s_axi_arvalid && s_axi_arready === 1'b1;
    int lane = int'(s_axi_araddr[4:2]);
    if ((aw_now || w_now || ar_now) && core_quiet_ready)
      fail("AXI address or data transfer while the core is in reset");
    if (ar_now && (aw_taken || w_taken || read_open))
      fail("AR accepted while another access is open");
    if ((aw_now || w_now) && read_open)
      fail("AW or W accepted while a read is open");
    if (aw_now && aw_taken)
      fail("second AW accepted before the B handshake");
    if (w_now && w_taken)
      fail("second W accepted before the B handshake");
    if (aw_now) begin
      aw_taken = 1'b1;
      write_address = s_axi_awaddr;
    end
    if (w_now) begin
      w_taken = 1'b1;
      write_data = s_axi_wdata;
      write_strobe = s_axi_wstrb;
    end
    if (aw_taken && w_taken && !write_open) begin
      if (verbose)
        $display("cycle %0d: write %04h data %08h strobe %b accepted", cycle, write_address,
                 write_data, write_strobe);
      write_open = 1'b1;
      write_accept_cycle = cycle;
      if (area_of(write_address) == AREA_ENABLE && write_strobe[0])
        enable_write_cycle = cycle;
      board.write_accepted(write_address, write_data, write_strobe);
    end
    if (!s_axi_arvalid)
      arvalid_from = -1;
    else if (arvalid_from < 0)
      arvalid_from = cycle;
    if (ar_now) begin
      ar_wait = int'(cycle - arvalid_from) / 2;
      arvalid_from = -1;
      read_open = 1'b1;
      read_address = s_axi_araddr;
      read_accept_cycle = cycle;
      read_low = board.count_now(lane) - board.clear_high[lane];
      read_clear_low = board.clear_low[lane];
      read_resets = core_resets;
    end
  endfunction

  function automatic void axi_responses_seen();
    bit b_now = s_axi_bvalid === 1'b1 && s_axi_bready;
    bit r_now = s_axi_rvalid === 1'b1 && s_axi_rready;
    if (last_bvalid && !last_bready && !axi_quiet_response &&
        (s_axi_bvalid !== 1'b1 || s_axi_bresp !== last_bresp))
      fail("B response dropped or changed before its handshake");
    if (last_rvalid && !last_rready && !axi_quiet_response &&
        (s_axi_rvalid !== 1'b1 || s_axi_rresp !== last_rresp || s_axi_rdata !== last_rdata))
      fail("R response dropped or changed before its handshake");

    // An enable write loads the register and raises s_axi_bvalid at C+2, the
    // next s_axi_aclk edge after C, so B is seen at C+4.
    if (enable_write_cycle >= 0 && !axi_quiet_response) begin
      if (cycle == enable_write_cycle + 2 && s_axi_bvalid !== 1'b0)
        fail($sformatf("lane enable write accepted at cycle %0d has s_axi_bvalid high before C+2",
                       enable_write_cycle));
      if (cycle == enable_write_cycle + 4) begin
        if (s_axi_bvalid !== 1'b1)
          fail($sformatf("lane enable write accepted at cycle %0d has no s_axi_bvalid at C+4",
                         enable_write_cycle));
        enable_write_cycle = -1;
      end
    end

    last_bvalid = s_axi_bvalid === 1'b1;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid === 1'b1;
    last_rready = s_axi_rready;
    last_rresp = s_axi_rresp;
    last_rdata = s_axi_rdata;

    if (b_now) begin
      if (!write_open)
        fail("B handshake with no complete write open");
      else begin
        if (s_axi_bresp !== write_response(write_address))
          fail($sformatf("write to %04h answered %b, expected %b",
                         write_address, s_axi_bresp, write_response(write_address)));
        board.write_answered();
        if (verbose)
          $display("cycle %0d: write %04h answered %b", cycle, write_address, s_axi_bresp);
        writes_answered++;
        write_answer_cycle = cycle;
      end
      aw_taken = 1'b0;
      w_taken = 1'b0;
      write_open = 1'b0;
    end

    if (r_now) begin
      if (!read_open)
        fail("R handshake with no read open");
      else begin
        check_read(read_address, s_axi_rresp, s_axi_rdata);
        reads_answered++;
        read_answer_cycle = cycle;
      end
      read_open = 1'b0;
    end
  endfunction

  // A loaded counter reads its load value plus the hits since, modulo 2^32.
  function automatic void check_read(bit [15:0] address, bit [1:0] response, bit [31:0] data);
    int lane = int'(address[4:2]);
    longint low = read_low;
    longint high = board.count_now(lane) - read_clear_low;
    bit [31:0] offset = board.counter_offset[lane];
    bit [31:0] counted = data - offset;
    case (area_of(address))
      AREA_COUNTER: begin
        counter_read = data;
        if (response !== 2'b00)
          fail($sformatf("counter read at %04h answered %b", address, response));
        else if (board.counters_known) begin
          if (core_resets != read_resets)
            low = 0;
          if (longint'(counted) < low || longint'(counted) > high)
            fail($sformatf("counter of lane %0d reads %08h, expected %08h to %08h",
                           lane, data, offset + 32'(low), offset + 32'(high)));
          counter_reads_checked++;
        end
      end
      AREA_CLEAR:
        if (response !== 2'b00 || data !== 0)
          fail($sformatf("read of the clear register gave %b %h, expected OKAY 0", response, data));
      AREA_ENABLE: begin
        enable_read = data;
        if (response !== 2'b00 || data !== {24'h0, board.enable})
          fail($sformatf("read of the lane enable at %04h gave %b %h, expected OKAY %h",
                         address, response, data, {24'h0, board.enable}));
      end
      AREA_STATUS: begin
        status_read = data;
        if (!board.status_at(read_accept_cycle, status_expected, status_free))
          fail($sformatf("bench: no lane status known for the read taken at cycle %0d", read_accept_cycle));
        if (response !== 2'b00 || data[31:LANES] !== '0 ||
            (data[LANES-1:0] & ~status_free) !== (status_expected & ~status_free))
          fail($sformatf("read of the lane status at %04h, AR at cycle %0d, gave %b %h, expected OKAY %h%s",
                         address, read_accept_cycle, response, data, {24'h0, status_expected},
                         status_free != 0 ? $sformatf(" with bits %b open", status_free) : ""));
        status_reads++;
      end
      default:
        if (response !== 2'b10 || data !== 0)
          fail($sformatf("read at %04h gave %b %h, expected SLVERR 0", address, response, data));
    endcase
  endfunction

  // A write that has not reached the core is dropped and one that has is
  // performed, both without a response, so the model keeps either word.
  function automatic void axi_dropped();
    if (write_open)
      board.writes_dropped();
    board.enable_reset_edge();
    enable_write_cycle = -1;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    last_bvalid = 1'b0;
    last_rvalid = 1'b0;
  endfunction

  // END OF RUN

  function automatic void finish_run();
    longint disabled_total = 0;
    int joins_total = 0;
    board.final_check();
    if (aw_taken || w_taken || read_open)
      fail("an accepted AXI access was never answered");
    $display("hit lanes: %0d transfers, ports: %0d transfers, %0d hits and %0d markers checked, %0d tag wraps",
             lane_transfers, port_transfers, board.delivered_hits, board.delivered_markers,
             board.tag_wraps);
    $display("AXI: %0d writes and %0d reads answered, %0d counter values and %0d lane status values checked",
             writes_answered, reads_answered, counter_reads_checked, status_reads);
    $display("resets: %0d core reset edges, %0d AXI reset edges, %0d cycles",
             core_resets, axi_resets, cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      disabled_total += board.disabled_hits[lane];
      joins_total += board.joins[lane];
    end
    $display("lane enable: %0d hits accepted on disabled lanes, %0d joins, a marker held back at %0d edges",
             disabled_total, joins_total, markers_held);
    if (checks_failed + board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", checks_failed + board.errors);
    $finish;
  endfunction

  // STIMULUS HELPERS

  task automatic wait_cycles(int count);
    repeat (count) @(edge_done);
  endtask

  // Return after the sample of an s_axi_aclk edge.
  task automatic wait_axi_edge();
    do
      @(edge_done);
    while (!axi_edge);
  endtask

  function automatic bit [15:0] table_address(int lane, int index);
    return {2'b00, lane[2:0], index[8:0], 2'b00};
  endfunction

  function automatic void push_hit(int lane, int index, int layer = -1);
    bit [9:0] x;
    bit [9:0] y;
    bit [2:0] layer_field;
    bit [7:0] serial;
    lane_item_t item;
    if (link_dead[lane])
      return;
    layer_field = layer < 0 ? lane[2:0] : layer[2:0];
    serial = sequence_number[lane][7:0];
    x = {index[8:4], serial[4:0]};
    y = {index[3:0], lane[2:0], serial[7:5]};
    item.eoe = 1'b0;
    item.data = {layer_field, x, y, next_tag[lane][4:0]};
    sequence_number[lane]++;
    event_open[lane] = 1'b1;
    lane_queue[lane].push_back(item);
  endfunction

  // Marker data above the tag is filled, so the ports show that it is cleared.
  function automatic void push_marker(int lane);
    lane_item_t item;
    bit [31:0] filler;
    if (link_dead[lane])
      return;
    filler = test_random.next();
    item.eoe = 1'b1;
    item.data = {filler[22:0], next_tag[lane][4:0]};
    next_tag[lane]++;
    event_open[lane] = 1'b0;
    lane_queue[lane].push_back(item);
  endfunction

  function automatic int pick_entry(int lane);
    return lane_entries[lane][test_random.below(lane_entries[lane].size())];
  endfunction

  function automatic void push_event(int lane, int hits);
    for (int i = 0; i < hits; i++)
      push_hit(lane, pick_entry(lane));
    push_marker(lane);
  endfunction

  function automatic void push_events(int count, int low_hits, int high_hits);
    for (int e = 0; e < count; e++)
      for (int lane = 0; lane < LANES; lane++)
        push_event(lane, test_random.range(low_hits, high_hits));
  endfunction

  // Close the open event on every lane and bring all lanes to the same count.
  // Dead links take no part.
  function automatic void even_up();
    int newest = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (!link_dead[lane]) begin
        if (event_open[lane])
          push_marker(lane);
        if (next_tag[lane] > newest)
          newest = next_tag[lane];
      end
    for (int lane = 0; lane < LANES; lane++)
      while (!link_dead[lane] && next_tag[lane] < newest)
        push_marker(lane);
  endfunction

  function automatic bit lanes_empty();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_queue[lane].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain(int limit = 3000);
    int waited = 0;
    // The model restarts its lanes four edges after the pin falls, so the
    // lanes that still owe an alignment marker are only known once a core
    // reset in progress has ended.
    wait_core_settled();
    even_up();
    for (int lane = 0; lane < LANES; lane++)
      if (board.mode[lane] == LANE_FIRST && lane_queue[lane].size() == 0 && !link_dead[lane]) begin
        align_lanes();
        break;
      end
    while (!(lanes_empty() && board.drained() && !core_quiet_ready && rst_n) && waited < limit) begin
      @(edge_done);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("network did not drain within %0d cycles", limit));
      report_stuck();
    end
  endtask

  function automatic void report_stuck();
    for (int lane = 0; lane < LANES; lane++)
      $display("  lane %0d: %0d queued, valid %b ready %b, mode %s, position %0d",
               lane, lane_queue[lane].size(), hit_valid[lane], hit_ready[lane],
               board.mode[lane].name(), board.events[lane]);
    for (int port = 0; port < PORTS; port++)
      if (board.port_event[port] <= board.closed_events())
        $display("  port %0d: event %0d open, valid %b ready %0d%%%s", port, board.port_event[port],
                 eng_valid[port], ready_percent[port], port_stalled[port] ? " stalled" : "");
  endfunction

  function automatic void set_ready(int percent);
    for (int port = 0; port < PORTS; port++)
      ready_percent[port] = percent;
    port_stalled = '0;
  endfunction

  function automatic void set_gaps(int percent);
    for (int lane = 0; lane < LANES; lane++)
      lane_gap[lane] = percent;
  endfunction

  task automatic write_entry(int lane, int index, bit [31:0] word, int order = 0, int delay = 0);
    axi_write(table_address(lane, index), word, 4'hF, order, delay);
    bench_table[lane * TABLE_ENTRIES + index] = word;
  endtask

  task automatic read_counters();
    for (int lane = 0; lane < LANES; lane++)
      axi_read(16'h4000 + 16'(4 * lane), test_random.below(3));
  endtask

  task automatic clear_counters();
    axi_write(16'h4020, 32'h1);
  endtask

  // RESETS
  // Lengths count the edges that sample the pin low.

  // A core reset must not be repeated before every lane has sent a marker
  // since the last one, so the bench waits for that.
  task automatic wait_markers_since_reset();
    int waited = 0;
    while (core_judged && board.aligning() && !all_positions() && waited < 2000) begin
      @(edge_done);
      waited++;
    end
    if (waited >= 2000)
      fail("bench: a lane sent no marker since the last core reset, the next reset waits");
  endtask

  function automatic bit all_positions();
    for (int lane = 0; lane < LANES; lane++)
      if (board.mode[lane] == LANE_FIRST)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic core_reset(int length = 4);
    wait_markers_since_reset();
    core_low_on_axi_edge = 1'b0;
    core_low_left = length;
    wait (core_low_left == 0);
    @(edge_done);
  endtask

  task automatic axi_reset(int length = 2);
    axi_low_left = length;
    wait (axi_low_left == 0);
    wait_axi_edge();
  endtask

  // Both pins fall before the same s_axi_aclk edge.
  task automatic both_resets(int core_length = 4, int axi_length = 2);
    wait_markers_since_reset();
    core_low_on_axi_edge = 1'b1;
    core_low_left = core_length;
    axi_low_left = axi_length;
    wait (core_low_left == 0 && axi_low_left == 0);
    wait_axi_edge();
  endtask

  // Wait until the core has left reset (R+4) and the AXI side too.
  task automatic wait_out_of_reset();
    do
      @(edge_done);
    while (!core_judged || !axi_judged || core_history[4:0] != 5'b11111 ||
           axi_history[2:0] != 3'b111);
  endtask

  // Return once no core reset is requested, on the pin or in its four stages.
  task automatic wait_core_settled();
    while (core_low_left > 0 || !rst_n || core_history[4:0] != 5'b11111)
      @(edge_done);
  endtask

  // Return after the sample of edge R+4, the first normal edge of the core.
  task automatic wait_core_release();
    do
      @(edge_done);
    while (!(core_history[4:0] == 5'b11111 && !core_history[5]));
  endtask

  // Return after the sample of s_axi_aclk edge R'+2, the first normal AXI edge.
  task automatic wait_axi_release();
    do
      @(edge_done);
    while (!(axi_edge && axi_history[2:0] == 3'b111 && !axi_history[3]));
  endtask

  // Power-up with both resets held from the start.
  task automatic start_clean();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    both_resets(8, 4);
    wait_out_of_reset();
  endtask

  // No reset before the first one: the state is whatever the simulator gave.
  task automatic start_random();
    wait_cycles(6);
    both_resets(4, 2);
    wait_out_of_reset();
  endtask

  // Each lane's first event after a core reset only aligns it.
  function automatic void align_lanes();
    even_up();
    for (int lane = 0; lane < LANES; lane++)
      push_marker(lane);
  endfunction

  // Close the open events, then send empty events until every lane's last
  // marker carries last_tag.
  function automatic void markers_up_to(int last_tag);
    even_up();
    while (((next_tag[0] - 1) & 31) != last_tag)
      for (int lane = 0; lane < LANES; lane++)
        push_marker(lane);
  endfunction

  // The lane's next marker comes count tags late.
  function automatic void skip_tags(int lane, int count);
    next_tag[lane] += count;
  endfunction

  // The lane sends its last marker again.
  function automatic void repeat_marker(int lane);
    next_tag[lane]--;
    push_marker(lane);
  endfunction

  // Load the hit counters through the bench top, with every lane quiet.
  task automatic load_counters(bit [31:0] values[LANES]);
    if (!counter_loader) begin
      fail("counters cannot be loaded: run this test with the bench top hdn_counter_wrap_tb");
      return;
    end
    wait_cycles(4);
    if (!lanes_empty() || hit_valid != 0)
      fail("bench: counters loaded while lane transfers go on");
    counter_load_value = values;
    -> counter_load;
    for (int lane = 0; lane < LANES; lane++)
      board.load_counter(lane, values[lane]);
    wait_cycles(1);
  endtask

  // TABLES

  function automatic bit [31:0] random_span(int col_low, int col_high, int row_low, int row_high);
    int c0 = test_random.range(col_low, col_high);
    int c1 = test_random.range(c0, col_high);
    int r0 = test_random.range(row_low, row_high);
    int r1 = test_random.range(r0, row_high);
    return span_word(c0, c1, r0, r1, 12'(test_random.next()));
  endfunction

  function automatic bit [31:0] empty_span();
    int c0 = test_random.range(1, 31);
    int r0 = test_random.range(1, 31);
    case (test_random.below(3))
      0: return span_word(c0, test_random.range(0, c0 - 1), 0, 31);
      1: return span_word(0, 31, r0, test_random.range(0, r0 - 1));
      default: return span_word(c0, c0 - 1, r0, r0 - 1);
    endcase
  endfunction

  // Grid region that lane n can use without sharing a node output with
  // another lane: columns 8a to 8a+7 and rows 16b to 16b+15.
  function automatic int region_column(int lane);
    return 8 * ((lane & 1) * 2 + ((lane >> 2) & 1));
  endfunction

  function automatic int region_row(int lane);
    return 16 * ((lane >> 1) & 1);
  endfunction

  function automatic int fresh_index(int lane);
    int index;
    do
      index = test_random.below(TABLE_ENTRIES);
    while (bench_table.exists(lane * TABLE_ENTRIES + index));
    return index;
  endfunction

  task automatic load_entry(int lane, bit [31:0] word, bit use_it = 1'b1);
    int index = fresh_index(lane);
    write_entry(lane, index, word);
    if (use_it)
      lane_entries[lane].push_back(index);
  endtask

  task automatic load_random_tables(int per_lane, int empty_percent = 5);
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < per_lane; i++)
        load_entry(lane, test_random.chance(empty_percent) ? empty_span()
                                                          : random_span(0, 31, 0, 31));
  endtask

  task automatic load_region_tables(int per_lane);
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < per_lane; i++)
        load_entry(lane, random_span(region_column(lane), region_column(lane) + 7,
                                     region_row(lane), region_row(lane) + 15));
  endtask

  function automatic void forget_entries();
    for (int lane = 0; lane < LANES; lane++)
      lane_entries[lane].delete();
  endfunction

  // TESTS

  // Equal event lengths with each lane in its own region give the rate, then
  // mixed traffic gives the activity for power.
  task automatic test_workload();
    longint window_start;
    longint transfers_start;
    int window = 1200;
    real rate;
    start_clean();
    set_ready(100);
    load_region_tables(8);
    align_lanes();
    drain();

    for (int e = 0; e < (window + 200) / 16 + 2; e++)
      for (int lane = 0; lane < LANES; lane++)
        push_event(lane, 15);
    wait_cycles(60);
    window_start = cycle;
    transfers_start = lane_transfers;
    wait_cycles(window);
    rate = real'(lane_transfers - transfers_start) / real'(cycle - window_start);
    $display("FIGURE lane_rate %.3f", rate);
    if (rate < 7.9)
      fail($sformatf("lane rate %.3f below the specification's 7.9", rate));
    drain();

    forget_entries();
    load_random_tables(8);
    set_ready(80);
    port_stalled[test_random.below(PORTS)] = 1'b1;
    push_events(40, 2, 12);
    wait_cycles(400);
    port_stalled = '0;
    push_events(40, 0, 14);
    drain(6000);
  endtask

  // One hit at a time into an empty network, one probe per tile, then whole-grid hits.
  task automatic test_latency();
    int worst = 0;
    start_clean();
    set_ready(100);
    for (int tile = 0; tile < PORTS; tile++) begin
      int column = 4 * (((tile >> 5) & 1) << 2 | ((tile >> 3) & 1) << 1 | ((tile >> 1) & 1));
      int row = 4 * (((tile >> 4) & 1) << 2 | ((tile >> 2) & 1) << 1 | (tile & 1));
      load_entry(tile % LANES, random_span(column, column + 3, row, row + 3));
    end
    for (int lane = 0; lane < LANES; lane++)
      load_entry(lane, span_word(0, 31, 0, 31, 12'hFFF));
    align_lanes();
    drain();

    for (int probe = 0; probe < PORTS + LANES; probe++) begin
      int lane = probe % LANES;
      int entry = probe < PORTS ? lane_entries[lane][probe / LANES] : lane_entries[lane][$];
      board.worst_latency = 0;
      push_hit(lane, entry);
      wait_cycles(2);
      for (int waited = 0; waited < 40 && (board.live.size() > 0 || !lanes_empty()); waited++)
        @(edge_done);
      if (board.live.size() > 0)
        fail($sformatf("probe %0d on lane %0d not delivered within 40 cycles", probe, lane));
      if (probe < PORTS && !reach(bench_table[lane * TABLE_ENTRIES + entry])[probe])
        fail($sformatf("probe %0d does not aim at its own tile", probe));
      if (board.worst_latency > worst)
        worst = board.worst_latency;
      if (board.worst_latency > 11)
        fail($sformatf("probe %0d took %0d cycles, the limit is 11", probe, board.worst_latency));
      wait_cycles(4);
    end
    $display("FIGURE latency_cycles %0d", worst);
    drain();
  endtask

  // Spans at the grid edges and midlines, single cells and tiles, the whole
  // grid, empty spans and layer fields unlike the lane.
  task automatic test_spans();
    bit [31:0] spans[$];
    start_clean();
    spans = {span_word(0, 31, 0, 31), span_word(0, 31, 0, 31, 12'hFFF),
             span_word(0, 0, 0, 0), span_word(31, 31, 31, 31), span_word(0, 0, 31, 31),
             span_word(31, 31, 0, 0), span_word(28, 31, 0, 3, 12'hA5A), span_word(0, 3, 28, 31),
             span_word(15, 16, 15, 16), span_word(14, 17, 0, 31), span_word(0, 31, 15, 16),
             span_word(0, 31, 7, 7), span_word(19, 19, 0, 31), span_word(3, 4, 3, 4),
             span_word(7, 8, 23, 24), span_word(12, 12, 12, 12), span_word(16, 31, 16, 31),
             span_word(0, 15, 0, 15), span_word(20, 19, 0, 31), span_word(0, 31, 9, 8),
             span_word(31, 0, 31, 0), span_word(5, 4, 5, 4), span_word(16, 15, 16, 15),
             span_word(1, 0, 0, 31, 12'hFFF)};
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (spans[i])
        load_entry(lane, spans[i]);
      for (int i = 0; i < 6; i++)
        load_entry(lane, random_span(0, 31, 0, 31));
    end
    set_ready(100);
    align_lanes();

    for (int e = 0; e < 24; e++)
      for (int lane = 0; lane < LANES; lane++) begin
        int hits = test_random.range(0, 6);
        for (int i = 0; i < hits; i++) begin
          int entry = pick_entry(lane);
          int layer = test_random.chance(70) ? test_random.below(8) : lane;
          push_hit(lane, entry, layer);
        end
        push_marker(lane);
      end
    wait_cycles(200);
    set_ready(60);
    drain(6000);
  endtask

  // Random engine backpressure, a long stall on one port, markers skewed in
  // time across lanes and events back to back.
  task automatic test_backpressure();
    int port;
    start_clean();
    load_random_tables(12, 8);
    align_lanes();

    for (int p = 0; p < PORTS; p++)
      ready_percent[p] = test_random.range(20, 100);
    push_events(30, 0, 10);
    drain(8000);

    set_ready(100);
    port = test_random.below(PORTS);
    port_stalled[port] = 1'b1;
    push_events(30, 1, 8);
    wait_cycles(600);
    port_stalled[port] = 1'b0;
    drain(6000);

    // skewed markers: each lane runs with its own gaps
    for (int lane = 0; lane < LANES; lane++)
      lane_gap[lane] = 10 * lane;
    set_ready(70);
    push_events(30, 0, 6);
    drain(8000);
    set_gaps(0);

    // back to back: lone markers and one-hit events, no gaps
    set_ready(90);
    for (int e = 0; e < 40; e++)
      for (int lane = 0; lane < LANES; lane++)
        push_event(lane, e % 3 == 0 ? 0 : 1);
    drain(6000);
  endtask

  // Unequal event lengths, the lead limit with one lane stalled, then
  // senders that skip or repeat a tag.
  task automatic test_unequal();
    start_clean();
    load_random_tables(10);
    set_ready(100);
    align_lanes();
    for (int e = 0; e < 20; e++)
      for (int lane = 0; lane < LANES; lane++)
        push_event(lane, lane);
    drain(6000);
    set_ready(85);
    push_events(40, 0, 12);
    drain(8000);

    // the stop window follows tags modulo 32, so the slow lane stops at each
    for (int tag = 0; tag < 32; tag++) begin
      lead_limit_case((4 + 3 * tag) % LANES, tag);
      drain(8000);
    end

    // each lane in turn walks through all 32 tags as the slowest
    for (int lane = 0; lane < LANES; lane++) begin
      lead_limit_walk(lane);
      drain(8000);
    end

    skip_tag_cases();
    repeat_tag_cases();
  endtask

  // Lane stalls inside an event, just after its marker with the given tag,
  // while the others send empty events: the others must stop 15 markers
  // ahead, and the network recovers when it resumes.
  task automatic lead_limit_case(int slow_lane, int last_tag);
    int waited = 0;
    set_ready(100);
    even_up();
    while (((next_tag[slow_lane] - 1) & 31) != last_tag)
      for (int lane = 0; lane < LANES; lane++)
        push_marker(lane);
    drain();
    push_hit(slow_lane, pick_entry(slow_lane));
    push_hit(slow_lane, pick_entry(slow_lane));
    for (int lane = 0; lane < LANES; lane++)
      if (lane != slow_lane)
        for (int e = 0; e < 20; e++)
          push_marker(lane);
    while (board.lead_now() < LEAD_LIMIT && waited < 300) begin
      @(edge_done);
      waited++;
    end
    wait_cycles(30);
    if (board.lead_now() != LEAD_LIMIT)
      fail($sformatf("with lane %0d stalled after tag %0d the others lead by %0d markers, the limit is %0d",
                     slow_lane, last_tag, board.lead_now(), LEAD_LIMIT));
    push_marker(slow_lane);
  endtask

  // The slow lane sends one marker at a time and the others must follow it
  // exactly 15 markers ahead. Its tag takes all 32 values, so every bit of its
  // copy in the lead-limit tag mask has to stop the others once.
  task automatic lead_limit_walk(int slow_lane);
    int waited;
    set_ready(100);
    even_up();
    drain();
    for (int lane = 0; lane < LANES; lane++)
      if (lane != slow_lane)
        for (int e = 0; e < LEAD_LIMIT + 33; e++)
          push_marker(lane);
    for (int step = 0; step < 32; step++) begin
      waited = 0;
      while (board.lead_now() < LEAD_LIMIT && waited < 300) begin
        @(edge_done);
        waited++;
      end
      wait_cycles(10);
      if (board.lead_now() != LEAD_LIMIT)
        fail($sformatf("with lane %0d at tag %0d the others lead by %0d markers, the limit is %0d",
                       slow_lane, (next_tag[slow_lane] - 1) & 31, board.lead_now(), LEAD_LIMIT));
      push_marker(slow_lane);
      while (lane_queue[slow_lane].size() > 0)
        @(edge_done);
    end
  endtask

  // SKIPPED AND REPEATED TAGS

  // Lanes that skip: one lane on either input of its level-1 node, several
  // tags, a level-1 pair, a whole quadrant lane, across the wrap, with
  // engine and lane stalls, and at the lead limit. The lanes are then back
  // in step: events reach every port whole, and the others stop exactly 15
  // tags ahead of a lane that skipped.
  task automatic skip_tag_cases();
    int tag;
    int skipped;
    set_ready(100);
    skip_case(8'b0000_1000, 5, 1);
    skip_case(8'b0001_0000, 12, 1);
    skip_case(8'b0100_0000, 20, 4);
    skip_case(8'b0000_0011, 25, 1);
    skip_case(8'b1111_0000, 2, 2);
    skip_case(8'b1000_0000, 31, 1);
    set_ready(70);
    for (int lane = 0; lane < LANES; lane++)
      lane_gap[lane] = 10 * lane;
    tag = test_random.below(32);
    skipped = test_random.range(1, 3);
    skip_case(8'b0010_0100, tag, skipped);
    set_gaps(0);
    skip_at_limit_case(1, 6, test_random.below(32));
    drain(8000);
    skip_at_limit_case(5, 2, test_random.below(32));
    drain(8000);
    lead_limit_case(3, test_random.below(32));
    drain(8000);
    lead_limit_case(6, test_random.below(32));
    drain(8000);
  endtask

  // Lanes that send a marker twice: one lane on either input, a level-1
  // pair, a whole quadrant lane, every lane, across the wrap, with stalls,
  // and the slowest lane while the others wait at the lead limit.
  task automatic repeat_tag_cases();
    bit [LANES-1:0] repeaters;
    int tag;
    set_ready(100);
    repeat_case(8'b0010_0000, 6);
    repeat_case(8'b0000_0100, 13);
    repeat_case(8'b1100_0000, 21);
    repeat_case(8'b0000_1111, 27);
    repeat_case(8'b1111_1111, 9);
    repeat_case(8'b0000_0010, 31);
    set_ready(70);
    for (int lane = 0; lane < LANES; lane++)
      lane_gap[lane] = 10 * (LANES - 1 - lane);
    repeaters = 8'(test_random.range(1, 254));
    tag = test_random.below(32);
    repeat_case(repeaters, tag);
    set_gaps(0);
    repeat_at_limit_case(2, test_random.below(32));
    repeat_at_limit_case(7, test_random.below(32));
    lead_limit_case(5, test_random.below(32));
    drain(8000);
  endtask

  // The skipping lanes go from marker last_tag straight to last_tag +
  // skipped + 1, with hits before it, while the others send every tag. No
  // port sees a skipped tag, and the hits of the skipped events come in the
  // next event that every lane closes. The lanes start in step, because the
  // lead limit keeps only one skipped tag from opening the window.
  task automatic skip_case(bit [LANES-1:0] skippers, int last_tag, int skipped);
    markers_up_to(last_tag);
    drain();
    for (int lane = 0; lane < LANES; lane++)
      if (skippers[lane]) begin
        for (int i = 0; i < 3; i++)
          push_hit(lane, pick_entry(lane));
        skip_tags(lane, skipped);
        push_marker(lane);
      end
      else
        for (int e = 0; e <= skipped; e++)
          push_event(lane, test_random.range(1, 4));
    push_events(3, 0, 4);
    drain(6000);
  endtask

  // The slow lane stalls after last_tag while the others send empty events.
  // The skipper goes from 14 ahead to 16 ahead: it takes that marker, then
  // waits, while the others stop 15 ahead. The slow lane is not held by the
  // distance of 16, which it did not make, and all resume when it moves on.
  task automatic skip_at_limit_case(int slow_lane, int skipper, int last_tag);
    int waited = 0;
    int others = 0;
    set_ready(100);
    markers_up_to(last_tag);
    drain();
    push_hit(slow_lane, pick_entry(slow_lane));
    push_hit(slow_lane, pick_entry(slow_lane));
    for (int lane = 0; lane < LANES; lane++)
      if (lane != slow_lane)
        for (int e = 0; e < 20; e++) begin
          if (lane == skipper && e == LEAD_LIMIT - 1)
            skip_tags(lane, 1);
          push_marker(lane);
        end
    while (board.events[skipper] - board.events[slow_lane] < LEAD_LIMIT + 1 && waited < 400) begin
      @(edge_done);
      waited++;
    end
    wait_cycles(30);
    for (int lane = 0; lane < LANES; lane++)
      if (lane != skipper && board.events[lane] - board.events[slow_lane] > others)
        others = board.events[lane] - board.events[slow_lane];
    if (board.events[skipper] - board.events[slow_lane] != LEAD_LIMIT + 1 || others != LEAD_LIMIT)
      fail($sformatf("lane %0d skipped a tag with lane %0d stalled after tag %0d: it leads by %0d tags and the others by %0d, expected %0d and %0d",
                     skipper, slow_lane, last_tag, board.events[skipper] - board.events[slow_lane],
                     others, LEAD_LIMIT + 1, LEAD_LIMIT));
    push_marker(slow_lane);
  endtask

  // The repeating lanes send the marker of tag twice, with hits between.
  // A joined lane discards the repeated marker, so every port sees tag once,
  // also when every lane repeats it, and the hits between the two markers
  // come in the next event.
  task automatic repeat_case(bit [LANES-1:0] repeaters, int tag);
    markers_up_to((tag - 1) & 31);
    for (int lane = 0; lane < LANES; lane++)
      push_event(lane, test_random.range(1, 4));
    for (int lane = 0; lane < LANES; lane++)
      if (repeaters[lane]) begin
        for (int i = 0; i < 3; i++)
          push_hit(lane, pick_entry(lane));
        repeat_marker(lane);
      end
    push_events(3, 0, 4);
    drain(6000);
  endtask

  // The others wait 15 tags ahead of the slow lane, which then repeats its
  // last marker. The distance stays 15, so they keep waiting until its next
  // tag.
  task automatic repeat_at_limit_case(int slow_lane, int last_tag);
    int waited = 0;
    set_ready(100);
    markers_up_to(last_tag);
    drain();
    push_hit(slow_lane, pick_entry(slow_lane));
    for (int lane = 0; lane < LANES; lane++)
      if (lane != slow_lane)
        for (int e = 0; e < 20; e++)
          push_marker(lane);
    while (board.lead_now() < LEAD_LIMIT && waited < 300) begin
      @(edge_done);
      waited++;
    end
    wait_cycles(30);
    repeat_marker(slow_lane);
    wait_cycles(60);
    if (lane_queue[slow_lane].size() > 0)
      fail($sformatf("lane %0d did not take its repeated marker %0d", slow_lane, last_tag));
    if (board.lead_now() != LEAD_LIMIT)
      fail($sformatf("lane %0d repeated tag %0d while the others waited: they lead by %0d tags, expected %0d",
                     slow_lane, last_tag, board.lead_now(), LEAD_LIMIT));
    push_marker(slow_lane);
    drain(8000);
  endtask

  // One lane stalls inside an event while each other lane runs its own number
  // of empty events ahead, then a core reset: alignment must pick the newest
  // of eight different positions.
  task automatic skewed_reset_case(int slow_lane, int lead);
    set_ready(100);
    even_up();
    drain();
    push_hit(slow_lane, pick_entry(slow_lane));
    for (int lane = 0; lane < LANES; lane++)
      if (lane != slow_lane) begin
        int ahead = test_random.range(1, lead);
        for (int e = 0; e < ahead; e++)
          push_marker(lane);
      end
    wait_cycles(60);
    core_reset(4);
    push_marker(slow_lane);
    push_events(3, 0, 3);
    drain(4000);
  endtask

  // One lane back to back must be accepted in every cycle, first on the
  // lane's own entries, then with every hit sent to all 64 ports. A whole-grid
  // hit passes every FIFO of its lane's tree, so a FIFO that takes one entry
  // every second cycle anywhere in that tree slows the burst.
  task automatic test_single_lane();
    int whole_grid[LANES];
    start_clean();
    load_random_tables(8);
    for (int lane = 0; lane < LANES; lane++) begin
      whole_grid[lane] = fresh_index(lane);
      write_entry(lane, whole_grid[lane], span_word(0, 31, 0, 31));
    end
    set_ready(100);
    align_lanes();
    drain();
    for (int lane = 0; lane < LANES; lane++)
      lane_burst(lane, -1);
    drain();
    for (int lane = 0; lane < LANES; lane++)
      lane_burst(lane, whole_grid[lane]);
    drain();
  endtask

  // 100 hits on one lane, on the given entry or on random ones of the lane
  task automatic lane_burst(int lane, int index);
    burst_lane = lane;
    burst_first = -1;
    burst_count = 0;
    burst_watch = 1'b1;
    for (int i = 0; i < 100; i++)
      push_hit(lane, index < 0 ? pick_entry(lane) : index);
    while (lane_queue[lane].size() > 0)
      @(edge_done);
    wait_cycles(20);
    burst_watch = 1'b0;
    if (burst_count != 100 || burst_last - burst_first + 1 != burst_count)
      fail($sformatf("lane %0d took %0d hits in %0d cycles, expected one per cycle",
                     lane, burst_count, burst_last - burst_first + 1));
  endtask

  // Table writes in mid-traffic and during engine stalls, counters, clear,
  // error addresses and table-window reads, then the lane enable register.
  task automatic test_axi();
    start_clean();
    expect_enable(8'hFF);
    load_random_tables(10);
    set_ready(80);
    align_lanes();
    drain();

    // writes and reads in mid-traffic
    push_events(60, 1, 10);
    for (int i = 0; i < 24; i++) begin
      int lane = test_random.below(LANES);
      int index = pick_entry(lane);
      bit [31:0] data = test_random.next();
      bit [3:0] strobe = 4'(test_random.range(1, 14));
      bit [31:0] word = random_span(0, 31, 0, 31);
      int order = test_random.below(3);
      int delay = test_random.below(4);
      int reader = test_random.below(LANES);
      if (i % 6 == 5)
        axi_write(table_address(lane, index), data, strobe, order, delay);
      else
        write_entry(lane, index, word, order, delay);
      if (i % 4 == 0)
        axi_read(16'h4000 + 16'(4 * reader), delay);
    end
    read_counters();
    clear_counters();
    read_counters();
    axi_write(16'h4020, 32'h0);
    axi_write(16'h4020, 32'h1, 4'hE);
    read_counters();
    axi_write(16'h4004, 32'h1);
    axi_write(16'h4000, 32'hFFFF_FFFF);
    read_counters();
    drain(8000);

    // error addresses, table-window reads, ignored address bits
    axi_read(16'h0000);
    axi_read(16'h1236);
    axi_read(16'h3FFC);
    axi_read(16'h4020);
    axi_read(16'h4003);
    axi_read(16'h4028);
    axi_read(16'h402B);
    axi_read(16'h402C);
    axi_read(16'h402F);
    axi_read(16'h4100);
    axi_read(16'hFFFF);
    axi_write(16'h4028, 32'h1);
    axi_write(16'h402C, 32'h1);
    axi_write(16'h8000 | table_address(0, lane_entries[0][0]), empty_span());
    axi_write(16'hC000 | table_address(1, lane_entries[1][0]), empty_span());
    axi_write(16'hFFFC, 32'h1);
    push_events(10, 2, 6);
    drain();

    // a complete write and a read offered together: the write goes first
    write_then_read(2, lane_entries[2][0], random_span(0, 31, 0, 31));

    // writes while the engines stall: old or new word before B, new after
    stalled_writes();
    drain(8000);

    // counters after the clear, with steady traffic
    clear_counters();
    push_events(20, 0, 8);
    for (int i = 0; i < 6; i++)
      read_counters();
    drain(6000);

    lane_enable_cases();
    lane_status_cases();
  endtask

  task automatic write_then_read(int lane, int index, bit [31:0] word);
    fork
      write_entry(lane, index, word);
      axi_read(16'h4000 + 16'(4 * lane));
    join
    if (read_accept_cycle < write_answer_cycle)
      fail($sformatf("AR taken at cycle %0d before the write's B at %0d, the write goes first",
                     read_accept_cycle, write_answer_cycle));
  endtask

  task automatic stalled_writes();
    int entry[LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      entry[lane] = pick_entry(lane);
      for (int e = 0; e < 6; e++) begin
        for (int i = 0; i < 4; i++)
          push_hit(lane, entry[lane]);
        push_marker(lane);
      end
    end
    port_stalled = '1;
    wait_cycles(150);
    for (int lane = 0; lane < LANES; lane++) begin
      bit [31:0] word = random_span(0, 31, 0, 31);
      write_entry(lane, entry[lane], word, test_random.below(3));
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int e = 0; e < 3; e++) begin
        for (int i = 0; i < 3; i++)
          push_hit(lane, entry[lane]);
        push_marker(lane);
      end
    wait_cycles(50);
    port_stalled = '0;
  endtask

  // COUNTER CARRIES

  // Hits on every lane spread over 20 events, so that no lane runs ahead.
  function automatic void push_counts(int counts[LANES]);
    for (int e = 0; e < 20; e++)
      for (int lane = 0; lane < LANES; lane++)
        push_event(lane, counts[lane] * (e + 1) / 20 - counts[lane] * e / 20);
  endfunction

  // Return once every queued lane transfer has been taken and no lane offers one.
  task automatic wait_lanes_idle(int limit = 3000);
    int waited = 0;
    while ((!lanes_empty() || hit_valid != 0) && waited < limit) begin
      @(edge_done);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("lanes did not go idle within %0d cycles", limit));
      report_stuck();
    end
    wait_cycles(2);
  endtask

  // With no lane transfer between AR and R, the register map allows exactly
  // one value.
  task automatic read_counter_idle(int lane);
    longint transfers;
    wait_lanes_idle();
    transfers = lane_transfers;
    counter_read = 'x;
    axi_read(16'h4000 + 16'(4 * lane));
    if (lane_transfers != transfers)
      fail($sformatf("bench: lane transfers during the idle read of counter %0d", lane));
  endtask

  task automatic expect_counter(int lane, bit [31:0] value, string what);
    read_counter_idle(lane);
    if (counter_read !== value)
      fail($sformatf("%s: counter of lane %0d reads %h, expected %h", what, lane, counter_read, value));
  endtask

  task automatic expect_counters(bit [31:0] value, string what);
    for (int lane = 0; lane < LANES; lane++)
      expect_counter(lane, value, what);
  endtask

  // Counts on both sides of a carry out of the lower four bits, a clear and
  // a core reset at 0x123, then one hit at each edge around a clear.
  task automatic test_counter_carries();
    int counts[LANES] = '{15, 16, 17, 31, 'hFF, 'h100, 'h123, 0};
    int more[LANES];
    start_clean();
    forget_entries();
    load_region_tables(4);
    set_ready(100);
    align_lanes();
    drain();

    // one count a lane
    push_counts(counts);
    for (int lane = 0; lane < LANES; lane++)
      expect_counter(lane, 32'(counts[lane]), "idle read");

    // clear at 0x123, then the first carry after it
    for (int lane = 0; lane < LANES; lane++)
      more[lane] = 'h123 - counts[lane];
    push_counts(more);
    expect_counters(32'h123, "idle read before the clear");
    clear_counters();
    expect_counters(32'h0, "idle read after a clear at 0x123");
    for (int lane = 0; lane < LANES; lane++)
      more[lane] = 'h11;
    push_counts(more);
    expect_counters(32'h11, "idle read after the clear and 17 hits");

    // core reset at 0x123
    for (int lane = 0; lane < LANES; lane++)
      more[lane] = 'h123 - 'h11;
    push_counts(more);
    expect_counter(6, 32'h123, "idle read before the core reset");
    core_reset(4);
    drain();
    expect_counters(32'h0, "idle read after a core reset at 0x123");
    for (int lane = 0; lane < LANES; lane++)
      more[lane] = 'h11;
    push_counts(more);
    expect_counters(32'h11, "idle read after the core reset and 17 hits");

    clear_sweep();
    drain();
  endtask

  // Each lane's counter stands at 0x1F, so its one hit is a carry. Lane n
  // takes its hit n edges after the round's first, and three rounds reach
  // from before the AW and W handshake of the clear to past its B handshake.
  task automatic clear_sweep();
    bit covered[longint];
    longint answer = 0;
    for (int round = 0; round < 3; round++) begin
      int counts[LANES];
      longint taken;
      longint offset;
      clear_counters();
      for (int lane = 0; lane < LANES; lane++)
        counts[lane] = 'h1F;
      push_counts(counts);
      wait_lanes_idle();
      foreach (lane_log[lane])
        lane_log[lane].delete();
      log_on = 1'b1;

      wait_axi_edge();
      fork
        clear_counters();
        begin
          wait_cycles(LANES * round);
          for (int lane = 0; lane < LANES; lane++) begin
            push_hit(lane, pick_entry(lane));
            wait_cycles(1);
          end
        end
      join
      wait_lanes_idle();
      log_on = 1'b0;

      // legal values by the edge of the hit against C and B of the clear
      answer = write_answer_cycle - write_accept_cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_log[lane].num() != 1 || !lane_log[lane].first(taken)) begin
          fail($sformatf("bench: lane %0d took %0d transfers in the clear sweep, expected one hit",
                         lane, lane_log[lane].num()));
          continue;
        end
        offset = taken - write_accept_cycle;
        covered[offset] = 1'b1;
        read_counter_idle(lane);
        if (offset < 0 && counter_read !== 32'h0 ||
            offset > answer && counter_read !== 32'h1 ||
            counter_read !== 32'h0 && counter_read !== 32'h1)
          fail($sformatf("clear sweep: a hit at edge %0d from C, B at %0d, leaves counter %0d at %h",
                         offset, answer, lane, counter_read));
      end
    end

    for (longint offset = -2; offset <= answer + 2; offset++)
      if (!covered.exists(offset))
        fail($sformatf("bench: the clear sweep has no hit at edge %0d from C", offset));
  endtask

  // Counters loaded at 0xFFFFFFEE, then hits in successive cycles to
  // 0xFFFFFFEF, 0xFFFFFFF0, 0xFFFFFFFF and the wrap to 0, each read at idle.
  task automatic counter_top_cases();
    bit [31:0] values[LANES];
    int steps[4] = '{1, 1, 15, 1};
    bit [31:0] value = 32'hFFFF_FFEE;
    drain();
    for (int lane = 0; lane < LANES; lane++)
      values[lane] = value;
    load_counters(values);
    foreach (steps[step]) begin
      for (int lane = 0; lane < LANES; lane++)
        for (int i = 0; i < steps[step]; i++)
          push_hit(lane, pick_entry(lane));
      value += 32'(steps[step]);
      expect_counters(value, "idle read after a load of ffffffee");
    end
    drain();
  endtask

  // LANE ENABLE

  // Bits 31:8 carry random data, which the register must ignore.
  task automatic write_enable(bit [7:0] value, int order = 0, int delay = 0);
    bit [31:0] data = test_random.next();
    axi_write(16'h4024, {data[31:8], value}, 4'hF, order, delay);
  endtask

  task automatic expect_enable(bit [7:0] value, bit [15:0] address = 16'h4024);
    enable_read = 'x;
    axi_read(address);
    if (enable_read !== {24'h0, value})
      fail($sformatf("lane enable at %04h reads %h, expected %h", address, enable_read,
                     {24'h0, value}));
  endtask

  // Per lane: an entry in the lane's own region, one with an empty span and
  // one that covers the whole grid.
  task automatic load_enable_entries();
    for (int i = 0; i < 3 * LANES; i++) begin
      int lane = i / 3;
      int index = fresh_index(lane);
      bit [31:0] word;
      case (i % 3)
        0: begin
          stream_entry[lane] = index;
          word = random_span(region_column(lane), region_column(lane) + 7,
                             region_row(lane), region_row(lane) + 15);
        end
        1: begin
          empty_entry[lane] = index;
          word = empty_span();
        end
        default: begin
          grid_entry[lane] = index;
          word = span_word(0, 31, 0, 31);
        end
      endcase
      write_entry(lane, index, word);
    end
  endtask

  function automatic bit [LANES-1:0] joined_lanes();
    bit [LANES-1:0] lanes = '0;
    for (int lane = 0; lane < LANES; lane++)
      lanes[lane] = board.mode[lane] == LANE_JOINED;
    return lanes;
  endfunction

  // Write the enables, then a lone marker on every live link, so that every
  // enabled lane joins.
  task automatic join_lanes(bit [7:0] lanes = 8'hFF);
    write_enable(lanes);
    even_up();
    for (int lane = 0; lane < LANES; lane++)
      push_marker(lane);
    drain();
    if (board.started && joined_lanes() != (lanes & ~link_dead))
      fail($sformatf("lanes %b joined after enables %b and a lone marker on every live link",
                     joined_lanes(), lanes));
  endtask

  function automatic void start_watch();
    for (int lane = 0; lane < LANES; lane++) begin
      accepted_at[lane].delete();
      marker_at[lane].delete();
    end
    delivered_words.delete();
    delivered_after.delete();
    enable_watch = 1'b1;
  endfunction

  function automatic void push_streams(bit [LANES-1:0] lanes, int hits);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        for (int i = 0; i < hits; i++)
          push_hit(lane, stream_entry[lane]);
  endfunction

  // A hit reaches exactly its ports if its lane was joined when it was
  // accepted, and no port otherwise. The lanes under first are joined before
  // the switch edge. After it, a lane that stays enabled is still joined, and
  // a lane enabled at the switch seeks, so its hits, which no marker follows,
  // are discarded.
  function automatic void check_streams(bit [LANES-1:0] lanes, bit [7:0] first, bit [7:0] second,
                                        longint switch_edge);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane]) begin
        int ports = count_ports(reach(bench_table[lane * TABLE_ENTRIES + stream_entry[lane]]));
        if (!accepted_at[lane].exists(switch_edge) || !accepted_at[lane].exists(switch_edge + 1))
          fail($sformatf("bench: lane %0d took no hit at cycle %0d or %0d, around the enable change",
                         lane, switch_edge, switch_edge + 1));
        foreach (accepted_at[lane][at]) begin
          bit [27:0] word = accepted_at[lane][at];
          bit joined = at <= switch_edge ? first[lane] : first[lane] && second[lane];
          int reached = delivered_words.exists(word) ? delivered_words[word] : 0;
          if (reached != (joined ? ports : 0))
            fail($sformatf("lane %0d hit %07h accepted at cycle %0d, the enable changing from %02h to %02h after cycle %0d, reached %0d ports, expected %0d",
                           lane, word, at, first, second, switch_edge, reached, joined ? ports : 0));
        end
      end
  endfunction

  // Each lane in the mask takes a hit on its region entry at every edge while
  // the register goes from first to second, by a write (switch edge C+2) or
  // by an AXI reset (switch edge S'+2).
  task automatic enable_stream_case(bit [LANES-1:0] lanes, bit [7:0] first, bit [7:0] second,
                                    int order, bit by_reset);
    longint switch_edge;
    set_ready(100);
    join_lanes(first);
    start_watch();
    push_streams(lanes, 40);
    wait_cycles(8);
    if (by_reset) begin
      axi_reset_start = -1;
      axi_reset(2);
      wait (axi_reset_start >= 0);
      switch_edge = axi_reset_start;
    end
    else begin
      write_enable(second, order);
      switch_edge = write_accept_cycle + 2;
    end
    drain();
    enable_watch = 1'b0;
    check_streams(lanes, first, second, switch_edge);
  endtask

  // Single lanes off and on, AW and W together or either one later, then
  // all lanes at once.
  function automatic void stream_case(int number, output bit [LANES-1:0] lanes,
                                      output bit [7:0] first, output bit [7:0] second);
    int lane = (3 * (number / 2) + 1) % LANES;
    bit [7:0] others = ~(8'h01 << lane);
    lanes = 8'h01 << lane;
    first = number % 2 == 0 ? 8'hFF : others;
    second = number % 2 == 0 ? others : 8'hFF;
    case (number)
      8: {lanes, first, second} = {8'hFF, 8'hFF, 8'h00};
      9: {lanes, first, second} = {8'hFF, 8'h00, 8'hFF};
      10: {lanes, first, second} = {8'hFF, 8'hA5, 8'h5A};
      default: ;
    endcase
  endfunction

  // hit_ready of one lane for 100 edges while it is offered 48 hits with
  // gaps drawn from a fixed seed
  task automatic trace_ready(int lane, int entry, bit stalled);
    drain();
    wait_axi_edge();
    drive_random = new(seed + 2000);
    lane_gap[lane] = 25;
    port_stalled = {PORTS{stalled}};
    ready_trace.delete();
    trace_lane = lane;
    for (int i = 0; i < 48; i++)
      push_hit(lane, entry);
    wait_cycles(100);
    trace_lane = -1;
    if (lane_queue[lane].size() > 0)
      fail($sformatf("lane %0d took %0d of 48 hits in 100 cycles%s", lane,
                     48 - lane_queue[lane].size(), stalled ? " with every engine stalled" : ""));
    port_stalled = '0;
    lane_gap[lane] = 0;
  endtask

  function automatic void compare_traces(int lane, bit stalled, bit enabled_trace[$]);
    for (int i = 0; i < enabled_trace.size(); i++)
      if (i >= ready_trace.size() || enabled_trace[i] != ready_trace[i]) begin
        fail($sformatf("lane %0d%s: hit_ready differs with the lane enabled and disabled, %0d edges after the first hit was offered",
                       lane, stalled ? " with every engine stalled" : "", i));
        break;
      end
  endfunction

  // A joined lane that nothing stalls and the same lane disabled show the
  // same hit_ready at every edge, which must be high throughout. With every
  // engine stalled the enabled lane's hits have an empty span and the
  // disabled lane's hits cover the whole grid, which a disabled lane ignores.
  task automatic ready_trace_case(int lane, bit stalled);
    bit enabled_trace[$];
    set_ready(100);
    for (int pass = 0; pass < 2; pass++) begin
      int entry = !stalled ? stream_entry[lane] : pass == 0 ? empty_entry[lane] : grid_entry[lane];
      if (pass == 0)
        join_lanes(8'hFF);
      else
        write_enable(~(8'h01 << lane));
      trace_ready(lane, entry, stalled);
      if (pass == 0)
        enabled_trace = ready_trace;
    end
    foreach (ready_trace[i])
      if (!ready_trace[i]) begin
        fail($sformatf("disabled lane %0d%s: hit_ready low %0d edges after the first hit was offered",
                       lane, stalled ? " with every engine stalled" : "", i));
        break;
      end
    compare_traces(lane, stalled, enabled_trace);
    write_enable(8'hFF);
  endtask

  // Strobes, bits 31:8, address bits 1:0 and read-back, with traffic running
  task automatic enable_register_cases();
    bit [15:0] addresses[8] = '{16'h4024, 16'h4024, 16'h4024, 16'h4024,
                                16'h4024, 16'h4024, 16'h4027, 16'h4026};
    bit [31:0] data[8] = '{32'hC3C3_C35A, 32'hFFFF_FF00, 32'h0000_00A5, 32'hDEAD_BE81,
                           32'h0000_FF3C, 32'hFF00_00E7, 32'h1234_5624, 32'h0000_00FF};
    bit [3:0] strobes[8] = '{4'hF, 4'hE, 4'h0, 4'h1, 4'h3, 4'h9, 4'hF, 4'hF};
    bit [7:0] values[8] = '{8'h5A, 8'h5A, 8'h5A, 8'h81, 8'h3C, 8'hE7, 8'h24, 8'hFF};
    bit [15:0] read_addresses[8] = '{16'h4024, 16'h4024, 16'h4024, 16'h4024,
                                     16'h4024, 16'h4024, 16'h4025, 16'h4027};
    push_events(10, 1, 6);
    for (int i = 0; i < 8; i++) begin
      axi_write(addresses[i], data[i], strobes[i]);
      expect_enable(values[i], read_addresses[i]);
    end
    join_lanes(8'hFF);
  endtask

  // Each lane off and on again in mid-traffic, the model predicting every
  // port. The link runs on while its lane is off, so it is level with or
  // ahead of the network when the lane is enabled, and the lane joins within
  // the next events.
  task automatic lane_toggle_cases();
    set_ready(90);
    for (int lane = 0; lane < LANES; lane++) begin
      longint disabled_before = board.disabled_hits[lane];
      int joins_before = board.joins[lane];
      push_events(5, 2, 8);
      wait_cycles(test_random.range(4, 30));
      write_enable(~(8'h01 << lane), lane % 3, test_random.below(3));
      push_events(4, 2, 8);
      wait_cycles(test_random.range(10, 40));
      write_enable(8'hFF, (lane + 1) % 3);
      if (board.disabled_hits[lane] == disabled_before)
        fail($sformatf("bench: no hit was accepted on lane %0d while it was disabled", lane));
      push_events(2, 0, 4);
      drain(6000);
      if (board.joins[lane] != joins_before + 1 || board.mode[lane] != LANE_JOINED)
        fail($sformatf("lane %0d enabled again with its link level or ahead did not join once (%0d joins, mode %s)",
                       lane, board.joins[lane] - joins_before, board.mode[lane].name()));
    end
  endtask

  // Every lane disabled: no port takes anything more, while the counters
  // still count the hits.
  task automatic all_disabled_case();
    longint hits_before[PORTS];
    longint markers_before[PORTS];
    set_ready(85);
    join_lanes(8'hFF);
    write_enable(8'h00);
    expect_status(8'h00, "every lane disabled");
    wait_cycles(60);
    hits_before = port_hit_count;
    markers_before = port_marker_count;
    push_events(8, 1, 8);
    read_counters();
    expect_status(8'h00, "every lane disabled, links running");
    wait_cycles(100);
    if (!lanes_empty())
      fail("disabled lanes held their links' transfers back");
    read_counters();
    for (int port = 0; port < PORTS; port++)
      if (port_hit_count[port] != hits_before[port] || port_marker_count[port] != markers_before[port])
        fail($sformatf("port %0d took %0d hits and %0d markers with every lane disabled, expected none",
                       port, port_hit_count[port] - hits_before[port],
                       port_marker_count[port] - markers_before[port]));
    join_lanes(8'hFF);

    // with none joined, lanes show their joins only by a transfer
    push_events(1, 1, 2);
    drain();
    expect_status(8'hFF, "every lane enabled again");
  endtask

  task automatic lane_enable_cases();
    load_enable_entries();
    enable_register_cases();
    lane_toggle_cases();
    all_disabled_case();
    for (int number = 0; number < 11; number++) begin
      bit [LANES-1:0] lanes;
      bit [7:0] first;
      bit [7:0] second;
      stream_case(number, lanes, first, second);
      enable_stream_case(lanes, first, second, number % 3, 1'b0);
    end
    for (int number = 0; number < 3; number++)
      ready_trace_case(number == 2 ? 5 : 2, number > 0);
    join_lanes(8'hFF);
  endtask

  // Core reset alone: the register keeps its value through a reset in
  // mid-traffic, through one at each cycle after a write, and takes a write
  // offered in the first cycle after the reset. Only the enabled lanes align.
  // The links are held from the reset until the write is answered, so that
  // the alignment set is exactly the written value.
  task automatic enable_core_reset_cases();
    for (int offset = -1; offset < 7; offset++) begin
      bit [7:0] value = 8'(test_random.range(0, 254));
      push_events(4, 1, 6);
      fork
        if (offset >= 0)
          write_enable(value, offset % 3);
        begin
          if (offset < 0) begin
            write_enable(value);
            wait_cycles(test_random.range(10, 40));
          end
          else begin
            wait_axi_edge();
            wait_cycles(offset);
          end
          wait_markers_since_reset();
          lane_hold = '1;
          core_reset(4);
        end
      join
      wait_cycles(6);
      lane_hold = '0;
      expect_enable(value);
      aligned_set_check(value);
    end
    drain(6000);

    push_events(3, 0, 4);
    wait_markers_since_reset();
    lane_hold = '1;
    core_reset(4);
    wait_core_release();
    write_enable(8'h3C);
    lane_hold = '0;
    expect_enable(8'h3C);
    push_events(6, 1, 6);
    drain(6000);
    aligned_set_check(8'h3C);
    join_lanes(8'hFF);
  endtask

  // After a core reset exactly the enabled lanes align and start, and with
  // every lane disabled none does.
  task automatic aligned_set_check(bit [7:0] value);
    drain(6000);
    if (board.started != (value != 0) || joined_lanes() != value)
      fail($sformatf("lanes %b joined at the start after a core reset with enables %b",
                     joined_lanes(), value));
  endtask

  // AXI reset alone: the register returns to 0xFF while hits keep flowing,
  // also when a write meets the reset, and takes a write offered in the first
  // cycle after the pin rises and after R'+2.
  task automatic enable_axi_reset_cases();
    for (int number = 0; number < 2; number++) begin
      enable_stream_case(8'hFF, number == 0 ? 8'h00 : 8'h96, 8'hFF, 0, 1'b1);
      expect_enable(8'hFF);
    end

    for (int offset = -1; offset < 6; offset++) begin
      push_events(3, 1, 5);
      fork
        if (offset >= 0)
          write_enable(8'(test_random.range(0, 254)), offset % 3);
        begin
          if (offset < 0) begin
            write_enable(8'h0F);
            wait_cycles(test_random.range(10, 40));
          end
          else begin
            wait_axi_edge();
            repeat (offset) wait_axi_edge();
          end
          axi_reset(2);
        end
      join
      expect_enable(8'hFF);
    end
    drain(6000);

    push_events(4, 1, 5);
    for (int number = 0; number < 2; number++) begin
      bit [7:0] value = 8'(test_random.range(0, 254));
      axi_reset(2);
      if (number == 1)
        wait_axi_release();
      write_enable(value);
      expect_enable(value);
    end
    push_events(4, 1, 5);
    drain(6000);
    join_lanes(8'hFF);
  endtask

  // ENABLE HELPERS

  // Wait until every queued transfer is taken and every port has delivered
  // what the model expects, without sending anything more.
  task automatic wait_quiet(int limit = 3000);
    int waited = 0;
    while (!(lanes_empty() && board.drained()) && waited < limit) begin
      @(edge_done);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("network did not settle within %0d cycles", limit));
      report_stuck();
    end
  endtask

  task automatic wait_taken(int lane, int limit = 400);
    int waited = 0;
    while ((lane_queue[lane].size() > 0 || hit_valid[lane]) && waited < limit) begin
      @(edge_done);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("lane %0d did not take its queued transfers within %0d cycles", lane, limit));
  endtask

  function automatic void push_events_on(bit [LANES-1:0] lanes, int count, int low_hits, int high_hits);
    for (int e = 0; e < count; e++)
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane])
          push_event(lane, test_random.range(low_hits, high_hits));
  endfunction

  function automatic void push_stream_event(int lane, int hits);
    for (int i = 0; i < hits; i++)
      push_hit(lane, stream_entry[lane]);
    push_marker(lane);
  endfunction

  // The lane's next marker carries tag. Its count is kept within 16 of the
  // reference lane's, so that even_up still brings the lanes level.
  function automatic void link_next_tag(int lane, int tag, int reference);
    int delta = (tag - next_tag[reference]) & 31;
    if (delta >= 16)
      delta -= 32;
    next_tag[lane] = next_tag[reference] + delta;
    event_open[lane] = 1'b0;
  endfunction

  function automatic int network_tag();
    return board.tag_of(board.network_position());
  endfunction

  function automatic lane_item_t marker_item(int lane);
    lane_item_t item;
    item.eoe = 1'b1;
    item.data = {23'h0, next_tag[lane][4:0]};
    next_tag[lane]++;
    event_open[lane] = 1'b0;
    return item;
  endfunction

  function automatic lane_item_t hit_item(int lane);
    push_hit(lane, stream_entry[lane]);
    return lane_queue[lane].pop_back();
  endfunction

  // A dead link comes back level with the network.
  function automatic void revive_link(int lane);
    link_dead[lane] = 1'b0;
    link_next_tag(lane, next_tag[(lane + 1) % LANES], (lane + 1) % LANES);
  endfunction

  // Every watched hit of the lane accepted after from_edge and up to to_edge
  // reaches its ports, or no port where marker_before is -1. Those in front
  // of the lane's next marker come in the event after marker_before at every
  // port.
  function automatic void check_lane_hits(int lane, longint from_edge, longint to_edge,
                                          int marker_before, string what);
    longint closing = to_edge + 1;
    foreach (marker_at[lane][at])
      if (at > from_edge && at < closing)
        closing = at;
    foreach (accepted_at[lane][at])
      if (at > from_edge && at <= to_edge) begin
        bit [27:0] word = accepted_at[lane][at];
        int ports = marker_before < 0 ? 0 :
                    count_ports(reach(bench_table[lane * TABLE_ENTRIES + int'(table_index(word))]));
        int reached = delivered_words.exists(word) ? delivered_words[word] : 0;
        if (reached != ports)
          fail($sformatf("%s: lane %0d hit %07h accepted at cycle %0d reached %0d ports, expected %0d",
                         what, lane, word, at, reached, ports));
        else if (ports > 0 && at < closing && delivered_after[word] != (marker_before & 31))
          fail($sformatf("%s: lane %0d hit %07h accepted at cycle %0d came after marker %0d, expected after marker %0d",
                         what, lane, word, at, delivered_after[word], marker_before & 31));
      end
  endfunction

  function automatic void check_joined(int lane, int joins_before, int tag, string what);
    if (board.joins[lane] != joins_before + 1 || board.last_join_tag[lane] != (tag & 31))
      fail($sformatf("%s: lane %0d joined %0d times, last at marker %0d, expected once at marker %0d",
                     what, lane, board.joins[lane] - joins_before, board.last_join_tag[lane], tag & 31));
  endfunction

  // Each staged lane must take one item an edge from C on.
  task automatic staged_write_enable(bit [7:0] value, string what);
    int longest = 0;
    foreach (lane_log[lane])
      lane_log[lane].delete();
    log_on = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (staged[lane].size() > 0 && (lane_queue[lane].size() > 0 || hit_valid[lane]))
        fail($sformatf("bench: %s: lane %0d still has transfers queued before its staged ones", what, lane));
      if (staged[lane].size() > longest)
        longest = staged[lane].size();
      staged_sent[lane] = staged[lane];
    end
    staged_edge = -1;
    staged_armed = 1'b1;
    write_enable(value);
    while (cycle < staged_edge + longest)
      @(edge_done);
    log_on = 1'b0;
    staged_armed = 1'b0;
    foreach (staged[lane])
      staged[lane].delete();
    if (staged_edge < 0 || write_accept_cycle != staged_edge)
      fail($sformatf("bench: %s: the enable write was taken at cycle %0d, the staged transfers started at %0d",
                     what, write_accept_cycle, staged_edge));
    for (int lane = 0; lane < LANES; lane++)
      foreach (staged_sent[lane][i])
        if (!lane_log[lane].exists(staged_edge + i) || lane_log[lane][staged_edge + i] != staged_sent[lane][i])
          fail($sformatf("%s: lane %0d did not take its transfer of edge C+%0d at cycle %0d",
                         what, lane, i, staged_edge + i));
    foreach (lane_log[lane])
      lane_log[lane].delete();
  endtask

  // ENABLE CASES: DISABLED LINKS

  // An enabled lane whose link is dead holds the alignment after a core
  // reset: the other lanes wait after their first markers and no port takes
  // anything until the lane is disabled. The lane's link then stays dead.
  task automatic dead_link_case(int lane, bit by_reset);
    longint port_before;
    bit [7:0] others = ~(8'h01 << lane);
    if (by_reset) begin
      push_events(4, 1, 6);
      wait_cycles(test_random.range(10, 30));
      wait_markers_since_reset();
      link_dead[lane] = 1'b1;
      lane_queue[lane].delete();
      core_reset(4);
      wait_core_release();
    end
    else begin
      link_dead[lane] = 1'b1;
      lane_queue[lane].delete();
    end
    port_before = port_transfers;
    align_lanes();
    wait_cycles(150);
    if (board.started || board.mode[lane] != LANE_FIRST)
      fail($sformatf("the lanes started with lane %0d enabled and its link dead", lane));
    for (int other = 0; other < LANES; other++)
      if (other != lane && board.mode[other] != LANE_HOLD)
        fail($sformatf("lane %0d is not waiting after its first marker while dead lane %0d is enabled (mode %s)",
                       other, lane, board.mode[other].name()));
    if (port_transfers != port_before)
      fail($sformatf("ports took %0d transfers while the alignment waited for lane %0d",
                     port_transfers - port_before, lane));
    write_enable(others);
    push_events(6, 1, 6);
    drain();
    if (joined_lanes() != others)
      fail($sformatf("lanes %b joined after dead lane %0d was disabled, expected %b",
                     joined_lanes(), lane, others));
  endtask

  // The other lanes' traffic of every pass: a first marker for the
  // alignment, then 24 events, one lane with long events so that the others
  // run up to the lead limit.
  function automatic void push_pass_traffic(int quiet_lane);
    hdn_random traffic = new(seed + 4000);
    int slow_lane = (quiet_lane + 3) % LANES;
    for (int lane = 0; lane < LANES; lane++)
      if (lane != quiet_lane)
        push_marker(lane);
    for (int e = 0; e < 24; e++)
      for (int lane = 0; lane < LANES; lane++)
        if (lane != quiet_lane) begin
          int hits = traffic.range(0, lane == slow_lane ? 14 : 3);
          for (int i = 0; i < hits; i++)
            push_hit(lane, lane_entries[lane][traffic.below(lane_entries[lane].size())]);
          push_marker(lane);
        end
  endfunction

  // One pass from a core reset with the lane disabled and its link driven as
  // kind says, recording 700 edges from the first normal one.
  task automatic disabled_link_pass(int lane, noise_e kind, int pass);
    longint hits_before = board.accepted_hits[lane];
    longint markers_before = board.accepted_markers[lane];
    drain();
    noise_random[lane] = new(seed + 5000 + pass);
    noise_tag[lane] = next_tag[(lane + 1) % LANES] - LEAD_LIMIT;
    noise_kind[lane] = kind;
    wait_axi_edge();
    core_reset(4);
    wait_core_release();
    record_ready.delete();
    record_valid.delete();
    record_eoe.delete();
    record_on = 1'b1;
    push_pass_traffic(lane);
    wait_cycles(700);
    record_on = 1'b0;
    noise_kind[lane] = NOISE_NONE;
    drain();
    if (kind != NOISE_NONE && (board.accepted_hits[lane] - hits_before < 100 ||
                               board.accepted_markers[lane] - markers_before < 20))
      fail($sformatf("bench: disabled lane %0d took only %0d hits and %0d markers from its %s link",
                     lane, board.accepted_hits[lane] - hits_before,
                     board.accepted_markers[lane] - markers_before, kind.name()));
    axi_read(16'h4000 + 16'(4 * lane));
  endtask

  // Lane disabled, its link silent, sending random hits and markers with
  // corrupt and repeated tags, a burst at full rate, markers 15 events behind
  // the network, or one tag over and over. Every port and every other lane's
  // hit_ready must be the same at every edge as with the link silent, and the
  // disabled lane's hit_ready high at every edge outside the reset.
  task automatic disabled_link_cases(int lane);
    noise_e kinds[5] = '{NOISE_NONE, NOISE_RANDOM, NOISE_BURST, NOISE_BEHIND, NOISE_REPEAT};
    bit [LANES-1:0] ready_base[$];
    bit [63:0] valid_base[$];
    bit [63:0] eoe_base[$];
    bit [LANES-1:0] others = ~(8'h01 << lane);
    set_ready(100);
    set_gaps(0);
    join_lanes(8'hFF);
    write_enable(others);
    link_dead[lane] = 1'b1;
    foreach (kinds[k]) begin
      disabled_link_pass(lane, kinds[k], k);
      if (k == 0) begin
        ready_base = record_ready;
        valid_base = record_valid;
        eoe_base = record_eoe;
        continue;
      end
      if (record_ready.size() != ready_base.size())
        fail($sformatf("bench: %0d edges recorded against %0d", record_ready.size(), ready_base.size()));
      for (int i = 0; i < ready_base.size() && i < record_ready.size(); i++)
        if (((record_ready[i] ^ ready_base[i]) & others) != 0 || record_valid[i] != valid_base[i] ||
            record_eoe[i] != eoe_base[i]) begin
          fail($sformatf("disabled lane %0d with a %s link: %0d edges after the core reset the other lanes' hit_ready is %b and the ports show valid %h markers %h, against %b, %h and %h with the link silent",
                         lane, kinds[k].name(), i, record_ready[i] & others, record_valid[i], record_eoe[i],
                         ready_base[i] & others, valid_base[i], eoe_base[i]));
          break;
        end
    end
    revive_link(lane);
    join_lanes(8'hFF);
  endtask

  // A joined lane's link stops inside an event, or right after a marker. The
  // other lanes send empty events, which take one FIFO entry each, so they
  // run up to the lead limit, and the ports wait for the lane's marker.
  // Disabled, the lane follows the network, which runs on, and the hits
  // that it took before it stopped reach their ports in their event.
  task automatic stopped_link_case(int lane, bit after_marker);
    int waited = 0;
    longint markers_before[PORTS];
    join_lanes(8'hFF);
    for (int i = 0; i < 3; i++)
      push_hit(lane, pick_entry(lane));
    if (after_marker)
      push_marker(lane);
    wait_taken(lane);
    link_dead[lane] = 1'b1;
    push_events(20, 0, 0);
    while (board.lead_now() < LEAD_LIMIT && waited < 400) begin
      @(edge_done);
      waited++;
    end
    wait_cycles(40);
    if (board.lead_now() != LEAD_LIMIT)
      fail($sformatf("with lane %0d's link stopped %s the others lead by %0d markers, the limit is %0d",
                     lane, after_marker ? "after a marker" : "inside an event", board.lead_now(), LEAD_LIMIT));
    markers_before = port_marker_count;
    wait_cycles(20);
    for (int port = 0; port < PORTS; port++)
      if (port_marker_count[port] != markers_before[port])
        fail($sformatf("port %0d took a marker while lane %0d owed its own", port, lane));
    write_enable(~(8'h01 << lane));
    drain();
    revive_link(lane);
    join_lanes(8'hFF);
  endtask

  // ENABLE CASES: JOINING AGAIN

  typedef enum int { LINK_LEVEL, LINK_BEHIND, LINK_AHEAD, LINK_WRAPPED } link_e;

  // The lane's link sends its joining marker, with hits in front that are
  // discarded, and for a link behind the older markers first. The joining
  // marker returned is the one the interface's table gives.
  function automatic int push_joining_stream(int lane, link_e link, int ahead, int network,
                                             int reference);
    case (link)
      LINK_LEVEL:
        link_next_tag(lane, network, reference);
      LINK_BEHIND:
        link_next_tag(lane, network - ahead, reference);
      LINK_AHEAD:
        link_next_tag(lane, network + ahead, reference);
      default:
        next_tag[lane] = next_tag[reference] + ((network + 16 - next_tag[reference]) & 31);
    endcase
    case (link)
      LINK_BEHIND:
        for (int e = 0; e < ahead; e++)
          push_stream_event(lane, 2);
      LINK_WRAPPED:
        for (int e = 0; e < 16; e++)
          push_stream_event(lane, 1);
      default: ;
    endcase
    push_stream_event(lane, 2);
    return link == LINK_AHEAD ? network + ahead : network;
  endfunction

  // Lane J is disabled while the other lanes run three events, then enabled
  // with its link level with, behind or ahead of the network, or 16 or more
  // ahead so that its tags come round. The others wait at R until J has
  // taken its joining marker, then close the events up to J's and two more.
  task automatic join_case(int lane, link_e link, int ahead = 0);
    bit [7:0] others = ~(8'h01 << lane);
    int reference = (lane + 1) % LANES;
    int joins_before;
    int network;
    int joining;
    string what = $sformatf("lane %0d enabled with its link %s%s", lane, link.name(),
                            ahead > 0 ? $sformatf(" by %0d", ahead) : "");
    set_ready(100);
    join_lanes(8'hFF);
    write_enable(others);
    push_events_on(others, 3, 0, 3);
    wait_quiet();
    joins_before = board.joins[lane];
    network = network_tag();
    start_watch();
    write_enable(8'hFF);
    joining = push_joining_stream(lane, link, ahead, network, reference);
    for (int e = 0; e < 2; e++)
      push_stream_event(lane, 3);
    if (link == LINK_AHEAD) begin
      wait_cycles(40);
      if (board.mode[lane] != LANE_WAITING || lane_queue[lane].size() == 0)
        fail($sformatf("%s: the lane took transfers after its joining marker before the other lanes reached it",
                       what));
    end
    else begin
      wait_taken(lane);
      if (board.mode[lane] != LANE_JOINED)
        fail($sformatf("%s: the lane has not joined after its joining marker, mode %s",
                       what, board.mode[lane].name()));
    end
    push_events_on(others, ((joining - network) & 31) + 2, 0, 3);
    wait_quiet();
    enable_watch = 1'b0;
    if (link == LINK_WRAPPED)
      next_tag[lane] -= 32;
    check_joined(lane, joins_before, joining, what);
    check_lane_hits(lane, -1, board.join_cycle[lane], -1, what);
    check_lane_hits(lane, board.join_cycle[lane], cycle, joining, what);
  endtask

  // Lane J takes hits in event R+1 and is disabled inside it. Its link goes
  // on in that event while J is off and after J is enabled, then sends marker
  // R+1, one ahead of the network. J's hits from before the disable reach
  // their ports in event R+1, the next ones none, and its first event after
  // joining is R+2.
  task automatic same_event_case(int lane);
    bit [7:0] others = ~(8'h01 << lane);
    int joins_before;
    int network;
    longint disable_edge;
    string what = $sformatf("lane %0d enabled again inside the event in which it was disabled", lane);
    set_ready(100);
    join_lanes(8'hFF);
    joins_before = board.joins[lane];
    network = network_tag();
    start_watch();
    for (int i = 0; i < 3; i++)
      push_hit(lane, stream_entry[lane]);
    wait_taken(lane);
    wait_cycles(2);
    write_enable(others);
    disable_edge = write_accept_cycle + 2;
    for (int i = 0; i < 2; i++)
      push_hit(lane, stream_entry[lane]);
    wait_taken(lane);
    write_enable(8'hFF);
    push_stream_event(lane, 2);
    push_stream_event(lane, 3);
    wait_cycles(40);
    if (board.mode[lane] != LANE_WAITING)
      fail($sformatf("%s: the lane does not wait after marker %0d, mode %s", what, network + 1,
                     board.mode[lane].name()));
    push_events_on(others, 2, 0, 3);
    wait_quiet();
    enable_watch = 1'b0;
    check_joined(lane, joins_before, network + 1, what);
    check_lane_hits(lane, -1, disable_edge, network, what);
    check_lane_hits(lane, disable_edge, board.join_cycle[lane], -1, what);
    check_lane_hits(lane, board.join_cycle[lane], cycle, network + 1, what);
  endtask

  // Lane J is enabled and disabled again before it joins, while it seeks
  // with its link behind, or while it waits after a joining marker ahead.
  // Nothing of its link reaches a port, and the network runs past it.
  task automatic abandon_case(int lane, bit waiting);
    bit [7:0] others = ~(8'h01 << lane);
    int joins_before;
    int network;
    string what = $sformatf("lane %0d disabled again while it %s", lane, waiting ? "waits" : "seeks");
    set_ready(100);
    join_lanes(8'hFF);
    write_enable(others);
    push_events_on(others, 3, 0, 3);
    wait_quiet();
    joins_before = board.joins[lane];
    network = network_tag();
    start_watch();
    write_enable(8'hFF);
    void'(push_joining_stream(lane, waiting ? LINK_AHEAD : LINK_BEHIND, 4, network, (lane + 1) % LANES));
    if (!waiting)
      lane_queue[lane].pop_back();
    for (int i = 0; i < 3; i++)
      push_hit(lane, stream_entry[lane]);
    wait_cycles(40);
    if (board.mode[lane] != (waiting ? LANE_WAITING : LANE_SEEKING))
      fail($sformatf("%s: mode %s", what, board.mode[lane].name()));
    write_enable(others);
    push_stream_event(lane, 2);
    wait_taken(lane);
    push_events_on(others, 8, 0, 3);
    wait_quiet();
    enable_watch = 1'b0;
    if (board.joins[lane] != joins_before)
      fail($sformatf("%s: the lane joined", what));
    check_lane_hits(lane, -1, cycle, -1, what);
    revive_link(lane);
  endtask

  // Every other lane disabled: lane J joins against the newest position. A
  // link level with it joins at once, one behind is discarded up to it, and
  // one k events ahead makes the block close the k events between by itself,
  // each a marker at every port without hits.
  task automatic alone_case(int lane, link_e link, int ahead = 0);
    longint hits_before[PORTS];
    longint markers_before[PORTS];
    int joins_before;
    int network;
    int joining;
    string what = $sformatf("lane %0d enabled alone with its link %s%s", lane, link.name(),
                            ahead > 0 ? $sformatf(" by %0d", ahead) : "");
    set_ready(100);
    join_lanes(8'hFF);
    write_enable(8'h00);
    wait_cycles(30);
    joins_before = board.joins[lane];
    network = network_tag();
    hits_before = port_hit_count;
    markers_before = port_marker_count;
    start_watch();
    write_enable(8'h01 << lane);
    joining = push_joining_stream(lane, link, ahead, network, (lane + 1) % LANES);
    wait_quiet();
    for (int port = 0; port < PORTS; port++)
      if (port_hit_count[port] != hits_before[port] ||
          port_marker_count[port] - markers_before[port] != ((joining - network) & 31))
        fail($sformatf("%s: port %0d took %0d hits and %0d markers up to the joining marker, expected 0 and %0d",
                       what, port, port_hit_count[port] - hits_before[port],
                       port_marker_count[port] - markers_before[port], (joining - network) & 31));
    for (int e = 0; e < 3; e++)
      push_stream_event(lane, 3);
    wait_quiet();
    enable_watch = 1'b0;
    check_joined(lane, joins_before, joining, what);
    check_lane_hits(lane, -1, board.join_cycle[lane], -1, what);
    check_lane_hits(lane, board.join_cycle[lane], cycle, joining, what);
    for (int other = 0; other < LANES; other++)
      if (other != lane)
        link_next_tag(other, next_tag[lane], lane);
  endtask

  // The last enabled lane is disabled inside an event. Its hits of that event
  // reach their ports without a marker, which comes with the first event that
  // the next lane to join closes. With a disabled lane three events ahead,
  // the events up to that lane's last marker reach every port at once. The
  // lane ahead has four entries to send, which its lane buffer, lookup and
  // level-1 FIFO hold while its markers wait at the node.
  task automatic last_lane_case(int lane, int next_lane, int ahead_lane);
    longint markers_before[PORTS];
    int network;
    int closed;
    int joins_before;
    string what = $sformatf("lane %0d disabled last inside an event%s", lane,
                            ahead_lane >= 0 ? $sformatf(", lane %0d three events ahead", ahead_lane) : "");
    set_ready(100);
    join_lanes(8'hFF);
    write_enable(ahead_lane >= 0 ? (8'h01 << lane) | (8'h01 << ahead_lane) : 8'h01 << lane);
    wait_cycles(10);
    network = network_tag();
    start_watch();
    for (int i = 0; i < 3; i++)
      push_hit(lane, stream_entry[lane]);
    if (ahead_lane >= 0) begin
      push_stream_event(ahead_lane, 1);
      push_stream_event(ahead_lane, 0);
      push_stream_event(ahead_lane, 0);
    end
    wait_taken(lane);
    if (ahead_lane >= 0)
      wait_taken(ahead_lane);
    wait_cycles(20);
    markers_before = port_marker_count;
    if (ahead_lane >= 0)
      write_enable(8'h01 << lane);
    write_enable(8'h00);
    wait_quiet();
    closed = ahead_lane >= 0 ? 3 : 0;
    for (int port = 0; port < PORTS; port++)
      if (port_marker_count[port] - markers_before[port] != closed)
        fail($sformatf("%s: port %0d took %0d markers after the last lane was disabled, expected %0d",
                       what, port, port_marker_count[port] - markers_before[port], closed));
    check_lane_hits(lane, -1, cycle, network, what);

    // the next lane joins one ahead of the newest position, so the block
    // closes the open event at once
    markers_before = port_marker_count;
    joins_before = board.joins[next_lane];
    write_enable(8'h01 << next_lane);
    void'(push_joining_stream(next_lane, LINK_AHEAD, 1, network + closed, (next_lane + 1) % LANES));
    wait_quiet();
    for (int port = 0; port < PORTS; port++)
      if (port_marker_count[port] - markers_before[port] != 1)
        fail($sformatf("%s: port %0d took %0d markers when lane %0d joined, expected 1",
                       what, port, port_marker_count[port] - markers_before[port], next_lane));
    enable_watch = 1'b0;
    check_joined(next_lane, joins_before, network + closed + 1, what);
    for (int other = 0; other < LANES; other++)
      if (other != next_lane)
        link_next_tag(other, next_tag[next_lane], next_lane);
  endtask

  // With every lane disabled a core reset leaves the alignment waiting and
  // the ports idle, while every link is taken. The first lane to be enabled
  // aligns alone on its first marker after the enable and starts.
  task automatic all_disabled_reset_case(int lane);
    longint port_before;
    set_ready(100);
    join_lanes(8'hFF);
    write_enable(8'h00);
    push_events(3, 0, 3);
    core_reset(4);
    wait_core_release();
    port_before = port_transfers;
    push_events(4, 1, 4);
    wait_cycles(100);
    if (board.started || port_transfers != port_before || !lanes_empty())
      fail($sformatf("with every lane disabled after a core reset: started %b, %0d port transfers, links %s",
                     board.started, port_transfers - port_before, lanes_empty() ? "taken" : "held"));
    expect_status(8'h00, "every lane disabled after a core reset");
    write_enable(8'h01 << lane);
    for (int e = 0; e < 4; e++)
      push_stream_event(lane, 2);
    wait_quiet();
    expect_status(8'h01 << lane, "a lane enabled alone after a core reset with every lane disabled");
    if (!board.started || joined_lanes() != 8'h01 << lane)
      fail($sformatf("lane %0d enabled alone after a core reset with every lane disabled: started %b, joined %b",
                     lane, board.started, joined_lanes()));
    for (int other = 0; other < LANES; other++)
      if (other != lane)
        link_next_tag(other, next_tag[lane], lane);
    join_lanes(8'hFF);
  endtask

  // LANE STATUS CASES

  // A read of the lane status whose every bit the documents fix.
  task automatic expect_status(bit [7:0] value, string what, bit [15:0] address = 16'h4028);
    status_read = 'x;
    axi_read(address);
    if (status_free != 0 || status_read !== {24'h0, value})
      fail($sformatf("%s: lane status at %04h reads %h, expected %h%s", what, address, status_read,
                     {24'h0, value}, status_free != 0 ? $sformatf(" (bits %b left open)", status_free) : ""));
  endtask

  // The lanes in released take their held transfers at edge V, and a status
  // read has its AR handshake at P = V + offset. The documents give no delay
  // from arvalid to AR, so the read is offered as early as the last one
  // needed.
  task automatic status_probe(bit [LANES-1:0] released, int offset, output longint event_edge);
    longint first;
    longint handshake;
    int delay = offset % 2 == 0 ? 1 : 0;   // P falls on an s_axi_aclk edge
    while (1 + delay + offset < 2 + 2 * ar_wait)
      delay += 2;
    foreach (lane_log[lane])
      lane_log[lane].delete();
    log_on = 1'b1;
    wait_axi_edge();
    first = cycle;
    event_edge = first + 1 + delay;
    handshake = event_edge + offset;

    fork
      begin
        while (cycle < first + delay)
          @(edge_done);
        lane_hold &= ~released;
      end
      begin
        while (cycle < handshake - 1 - 2 * ar_wait)
          @(edge_done);
        axi_read(16'h4028);
      end
    join
    while (cycle <= event_edge)
      @(edge_done);
    log_on = 1'b0;

    // both edges as planned
    if (read_accept_cycle != handshake)
      fail($sformatf("bench: status read taken at cycle %0d, planned for %0d", read_accept_cycle, handshake));
    for (int lane = 0; lane < LANES; lane++) begin
      longint taken;
      if (released[lane] && (!lane_log[lane].first(taken) || taken != event_edge))
        fail($sformatf("bench: lane %0d did not take its held transfer at cycle %0d", lane, event_edge));
    end
    foreach (lane_log[lane])
      lane_log[lane].delete();
  endtask

  // The slave's readys rise at most two s_axi_aclk cycles after R+4, so a
  // read offered by then is taken from R+5 to R+9.
  function automatic void check_release_read(string what);
    if (read_accept_cycle <= core_reset_last + 1 || read_accept_cycle > core_reset_last + 6)
      fail($sformatf("%s: read taken at cycle %0d, R+4 of the core reset is cycle %0d", what,
                     read_accept_cycle, core_reset_last + 1));
  endfunction

  function automatic string from_v(int offset);
    return $sformatf("V%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // The lane's bit at a probe: 0 before the boundary offset, 1 from it.
  function automatic void check_probe(int lane, int offset, int boundary, string what);
    if (status_free[lane] || status_read[lane] !== (offset >= boundary))
      fail($sformatf("%s: lane %0d reads %b in the status read at P = %s, expected 1 from P = %s on%s",
                     what, lane, status_read[lane], from_v(offset), from_v(boundary),
                     status_free[lane] ? string'(" (left open by the model)") : string'("")));
  endfunction

  // The start after a core reset: the last lane of the set takes the
  // target's marker at V. With behind set it catches up there after a first
  // marker one older, so V is L and J is V+3. Otherwise that marker is its
  // first and completes the set, so V is A, every lane reaches T at A+3 and
  // J is V+6. The set holds hit_ready low up to J and raises it at J+1, and
  // its bits read 1 from P = J on.
  task automatic status_start_case(bit [7:0] mask, bit behind, int offset);
    int last = 0;
    int boundary = behind ? 3 : 6;
    longint last_edge;
    string what = $sformatf("start after a core reset with enables %02h, the last lane %s", mask,
                            behind ? string'("behind the target")
                                   : string'("completing the set with the target's marker"));
    set_ready(100);
    join_lanes(8'hFF);
    write_enable(mask);
    lane_hold = '1;
    core_reset(4);
    wait_core_release();
    expect_status(8'h00, $sformatf("%s: first read after the reset", what));
    check_release_read(what);

    // first markers, the last lane's held
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        last = lane;
    even_up();
    if (behind)
      next_tag[last]--;
    for (int lane = 0; lane < LANES; lane++)
      push_marker(lane);
    lane_hold = behind ? 8'h00 : 8'h01 << last;
    for (int lane = 0; lane < LANES; lane++)
      if (behind || lane != last)
        wait_taken(lane);
    if (behind) begin
      lane_hold = 8'h01 << last;
      push_marker(last);
    end
    expect_status(8'h00, $sformatf("%s: lanes waiting for lane %0d", what, last));

    // probe at the start
    start_pin_watch();
    status_probe(8'h01 << last, offset, last_edge);
    while (cycle <= last_edge + boundary + 2)
      @(edge_done);
    pin_watch = 1'b0;
    if (board.join_edge != last_edge + boundary || (!behind && board.align_cycle != last_edge))
      fail($sformatf("bench: %s: the model has A at %0d and J at %0d, lane %0d took the target's marker at cycle %0d",
                     what, board.align_cycle, board.join_edge, last, last_edge));
    if (!board.started || board.start_cycle != last_edge + boundary + 1)
      fail($sformatf("%s: the set started at cycle %0d, expected J+1 = %s", what, board.start_cycle,
                     from_v(boundary + 1)));
    for (longint at = last_edge + 1; at <= last_edge + boundary + 1; at++)
      if ((ready_at[at] & mask) !== (at > last_edge + boundary ? mask : 8'h00)) begin
        fail($sformatf("%s: hit_ready %b at %s, expected lanes %b low up to J = %s and high at J+1", what,
                       ready_at[at], from_v(int'(at - last_edge)), mask, from_v(boundary)));
        break;
      end
    for (int lane = 0; lane < LANES; lane++)
      check_probe(lane, offset, mask[lane] ? boundary : 64, what);

    push_events(3, 0, 4);
    drain();
    expect_status(mask, $sformatf("%s: after the start", what));
  endtask

  // Lane J is disabled while the other lanes run three events, then enabled
  // with its link level with, behind or ahead of the network. Its joining
  // marker m, or with the link ahead the other lanes' marker m, is held and
  // taken at V. A lane whose own position is m joins at V+2, a waiting lane
  // at V+4, and until then the waiting lane's hit_ready stays low.
  task automatic status_join_case(int lane, link_e link, int ahead, int offset);
    bit [7:0] others = ~(8'h01 << lane);
    bit [7:0] hold;
    int reference = (lane + 1) % LANES;
    int joins_before;
    int network;
    int joining;
    int boundary;
    longint event_edge;
    string what = $sformatf("lane %0d enabled with its link %s%s, read at %s", lane, link.name(),
                            ahead > 0 ? $sformatf(" by %0d", ahead) : "", from_v(offset));
    set_ready(100);
    join_lanes(8'hFF);
    write_enable(others);
    push_events_on(others, 3, 0, 3);
    wait_quiet();
    joins_before = board.joins[lane];
    network = network_tag();
    write_enable(8'hFF);
    expect_status(others, $sformatf("%s: link silent", what));

    // up to the joining marker
    if (link == LINK_AHEAD) begin
      joining = network + ahead;
      boundary = 4;
      hold = others;
      link_next_tag(lane, joining, reference);
      push_stream_event(lane, 2);
      wait_taken(lane);
      push_events_on(others, ahead - 1, 0, 3);
      wait_quiet();
      expect_status(others, $sformatf("%s: waiting", what));
      lane_hold = hold;
      for (int other = 0; other < LANES; other++)
        if (others[other])
          push_marker(other);
    end
    else begin
      joining = network;
      boundary = 2;
      hold = 8'h01 << lane;
      link_next_tag(lane, link == LINK_BEHIND ? network - ahead : network, reference);
      for (int e = 0; e < (link == LINK_BEHIND ? ahead : 0); e++)
        push_stream_event(lane, 2);
      for (int i = 0; i < 2; i++)
        push_hit(lane, stream_entry[lane]);
      wait_taken(lane);
      expect_status(others, $sformatf("%s: seeking", what));
      lane_hold = hold;
      push_marker(lane);
    end

    // probe at the join
    start_pin_watch();
    status_probe(hold, offset, event_edge);
    pin_watch = 1'b0;
    check_probe(lane, offset, boundary, what);
    if ((status_read[7:0] & others) !== others)
      fail($sformatf("%s: the other lanes read %b", what, status_read[7:0] & others));
    if (link == LINK_AHEAD)
      for (longint at = event_edge - 1; at <= event_edge + 4; at++)
        if (ready_at[at][lane] !== 1'b0) begin
          fail($sformatf("%s: hit_ready high at %s, before the lane can have joined", what,
                         from_v(int'(at - event_edge))));
          break;
        end

    push_events_on(8'hFF, 2, 0, 3);
    wait_quiet();
    check_joined(lane, joins_before, joining, what);
    expect_status(8'hFF, $sformatf("%s: after joining", what));
  endtask

  task automatic lane_status_reset_cases();
    bit [7:0] masks[4]   = '{8'hFF, 8'h6D, 8'h6D, 8'hFF};
    bit       behind[4]  = '{1'b1, 1'b1, 1'b0, 1'b0};
    int       offsets[4] = '{3, 2, 5, 6};
    status_core_reset_cases();
    foreach (masks[i])
      status_start_case(masks[i], behind[i], offsets[i]);
  endtask

  // Reads offered in a core reset, and around its first edges, where a read
  // sees the joined lanes only while P+1 comes before S+4.
  task automatic status_core_reset_cases();
    set_ready(100);

    // offered in the reset, lanes held
    for (int offset = 0; offset < 6; offset++) begin
      join_lanes(8'hFF);
      fork
        begin
          lane_hold = '1;
          core_reset(10);
        end
        begin
          wait (!rst_n);
          wait_cycles(2 * offset);
          axi_read(16'h4028);
        end
      join
      if (read_accept_cycle >= core_reset_first && read_accept_cycle <= core_reset_last + 1)
        fail($sformatf("status read taken at cycle %0d, inside the core reset (%0d to %0d)",
                       read_accept_cycle, core_reset_first, core_reset_last + 1));
      if (read_accept_cycle > core_reset_last) begin
        check_release_read("status read offered in a core reset");
        if (status_read !== 32'h0)
          fail($sformatf("status read offered in a core reset and taken after it reads %h", status_read));
      end
      wait_cycles(offset);
      lane_hold = '0;
    end

    // offered as the reset starts
    for (int offset = 0; offset < 6; offset++) begin
      join_lanes(8'hFF);
      fork
        axi_read(16'h4028);
        begin
          wait_cycles(offset);
          core_reset(4);
        end
      join
    end
    align_lanes();
    drain();
  endtask

  // Reads offered in an AXI reset are taken after R'+2 and see the modes as
  // they stand. A read that the reset catches gets no R.
  task automatic status_axi_reset_cases();
    longint answered;
    set_ready(100);
    join_lanes(8'hFF);
    write_enable(8'h7E);

    // offered while the pin is low
    for (int offset = 0; offset < 3; offset++) begin
      fork
        axi_reset(3);
        begin
          wait (!s_axi_aresetn);
          wait_cycles(offset);
          expect_status(8'h7E, "read offered during an AXI reset");
        end
      join
      if (read_accept_cycle <= axi_release_cycle)
        fail($sformatf("status read taken at cycle %0d, R'+2 of the AXI reset is cycle %0d",
                       read_accept_cycle, axi_release_cycle));
    end

    // first cycle after the pin rises, and after R'+2
    for (int number = 0; number < 2; number++) begin
      axi_reset(2);
      if (number == 1)
        wait_axi_release();
      expect_status(8'h7E, "first read after an AXI reset");
    end

    // caught by the reset
    answered = reads_answered;
    fork
      axi_read(16'h4028, 3);
      begin
        wait (read_open);
        wait_axi_edge();
        axi_reset(2);
      end
    join
    wait_axi_release();
    if (reads_answered != answered)
      fail("status read caught by an AXI reset was answered");

    join_lanes(8'hFF);
    push_events(1, 1, 2);
    drain();
    expect_status(8'hFF, "lanes enabled by the AXI resets, after their joining markers");
  endtask

  // A status read offered with an enable write. A complete write goes first,
  // so the read sees 0 for the lanes that it disables and for those that it
  // enables, whose links stay silent. With AW or W late either may go first.
  task automatic status_meet_case(bit [7:0] old_value, bit [7:0] new_value, int order);
    string what = $sformatf("status read offered with an enable write from %02h to %02h", old_value, new_value);
    join_lanes(8'hFF);
    write_enable(old_value);
    wait_quiet();
    fork
      write_enable(new_value, order);
      axi_read(16'h4028);
    join
    if (order == 0 && read_accept_cycle <= write_answer_cycle)
      fail($sformatf("%s: AR taken at cycle %0d before the write's B at %0d", what, read_accept_cycle,
                     write_answer_cycle));
    if (read_accept_cycle > write_answer_cycle && status_read !== {24'h0, old_value & new_value})
      fail($sformatf("%s: read after the write's B gives %h, expected %h", what, status_read,
                     {24'h0, old_value & new_value}));
    if (read_accept_cycle < write_accept_cycle && status_read !== {24'h0, old_value})
      fail($sformatf("%s: read before the write gives %h, expected %h", what, status_read, {24'h0, old_value}));
    expect_status(old_value & new_value, what);
    join_lanes(8'hFF);
  endtask

  task automatic lane_status_cases();
    bit [7:0] old_values[4] = '{8'hFF, 8'hC3, 8'hFF, 8'hF0};
    bit [7:0] new_values[4] = '{8'h5A, 8'hFF, 8'h0F, 8'hFF};
    status_register_cases();
    foreach (old_values[i])
      status_meet_case(old_values[i], new_values[i], i < 2 ? 0 : i - 1);
  endtask

  // Reads at every address of the register, and writes to it, answered with
  // SLVERR, that change no enable, status or counter.
  task automatic status_register_cases();
    bit [15:0] addresses[4] = '{16'h4028, 16'h4029, 16'h402A, 16'h402B};
    bit [31:0] data[4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_00A5, 32'h5A5A_5A00};
    bit [3:0] strobes[4] = '{4'hF, 4'h1, 4'hF, 4'hE};
    bit [31:0] counts[LANES];
    set_ready(100);
    join_lanes(8'hFF);
    foreach (addresses[i])
      expect_status(8'hFF, "every lane joined", addresses[i]);

    for (int pass = 0; pass < 2; pass++) begin
      bit [7:0] value = pass == 0 ? 8'hFF : 8'h3C;
      join_lanes(8'hFF);
      write_enable(value);
      wait_quiet();
      for (int lane = 0; lane < LANES; lane++) begin
        read_counter_idle(lane);
        counts[lane] = counter_read;
      end

      // each write right after a status read, to the same address
      foreach (addresses[i]) begin
        expect_status(value, "before a write to the lane status", addresses[i]);
        axi_write(addresses[i], data[i], strobes[i], i % 3);
      end
      expect_enable(value);
      expect_status(value, "after writes to the lane status");
      for (int lane = 0; lane < LANES; lane++)
        expect_counter(lane, counts[lane], "after writes to the lane status");

      push_events(4, 1, 4);
      wait_quiet();
      expect_status(value, "traffic after writes to the lane status");
    end
    join_lanes(8'hFF);
  endtask

  // ENABLE CASES: WRITES MEETING TRANSFERS

  // An enable write meets the lane's transfers at C+2 and C+3. On a lane
  // that the write disables, the transfer at C+2 enters the network and the
  // one at C+3 is discarded. On a lane that it enables, whose link is level
  // with the network, a marker at C+3 can be its joining marker and one at
  // C+2 cannot.
  task automatic meet_case(int lane, bit enabling, bit first_marker, bit second_marker);
    bit [7:0] others = ~(8'h01 << lane);
    int joins_before;
    int network;
    int joining;
    string what = $sformatf("lane %0d %s with a %s at C+2 and a %s at C+3", lane,
                            enabling ? "enabled" : "disabled", first_marker ? "marker" : "hit",
                            second_marker ? "marker" : "hit");
    set_ready(100);
    join_lanes(8'hFF);
    if (enabling) begin
      write_enable(others);
      wait_cycles(10);
    end
    joins_before = board.joins[lane];
    network = network_tag();
    link_next_tag(lane, network + 1, (lane + 1) % LANES);
    if (enabling)
      link_next_tag(lane, network, (lane + 1) % LANES);
    for (int i = 0; i < 30; i++)
      push_hit(lane, stream_entry[lane]);
    meet_first[lane] = first_marker ? marker_item(lane) : hit_item(lane);
    meet_second[lane] = second_marker ? marker_item(lane) : hit_item(lane);
    start_watch();
    log_on = 1'b1;
    meet_edge = -1;
    meet_lanes = 8'h01 << lane;
    wait_cycles(3);
    write_enable(enabling ? 8'hFF : others);
    meet_lanes = '0;
    wait_cycles(4);
    log_on = 1'b0;
    if (meet_edge < 0 || !lane_log[lane].exists(meet_edge + 2) || !lane_log[lane].exists(meet_edge + 3) ||
        lane_log[lane][meet_edge + 2] != meet_first[lane] || lane_log[lane][meet_edge + 3] != meet_second[lane])
      fail($sformatf("bench: %s: the planned transfers were not taken at C+2 and C+3", what));
    foreach (lane_log[l])
      lane_log[l].delete();

    if (enabling) begin
      int waited = 0;
      joining = second_marker ? network + first_marker : network + 1;
      if (!second_marker)
        push_stream_event(lane, 2);
      for (int e = 0; e < 2; e++)
        push_stream_event(lane, 2);
      while (!(board.mode[lane] inside {LANE_WAITING, LANE_JOINED}) && waited < 200) begin
        @(edge_done);
        waited++;
      end
      push_events_on(others, ((joining - network) & 31) + 2, 0, 3);
      wait_quiet();
      enable_watch = 1'b0;
      check_joined(lane, joins_before, joining, what);
      if (second_marker && board.join_cycle[lane] != meet_edge + 3)
        fail($sformatf("%s: the joining marker was taken at cycle %0d, not at C+3 (%0d)", what,
                       board.join_cycle[lane], meet_edge + 3));
      check_lane_hits(lane, -1, board.join_cycle[lane], -1, what);
      check_lane_hits(lane, board.join_cycle[lane], cycle, joining, what);
    end
    else begin
      push_events_on(others, 2, 0, 3);
      wait_quiet();
      enable_watch = 1'b0;
      check_lane_hits(lane, -1, meet_edge + 2, network, what);
      check_lane_hits(lane, meet_edge + 2, cycle, -1, what);
      revive_link(lane);
    end
  endtask

  // ENABLE CASES: ALIGNMENT EDGES
  // After a core reset, A is the edge at which the last lane of the
  // alignment set takes its first marker, and C that of the enable write,
  // whose value holds from C+3 on.

  // Lanes a and b take their first marker t, then lane c takes t+4 at A and
  // is disabled from A+1 (offset 2) or A+2 (offset 1). Only the lanes
  // enabled at A+1 give T, which is t without c, or t+4 with it, so that a
  // and b then discard up to t+4. Only a and b start.
  task automatic leave_at_target_case(int a, int b, int c, int offset);
    bit [7:0] pair = (8'h01 << a) | (8'h01 << b);
    int tag;
    int target;
    string what = $sformatf("lane %0d disabled at A+%0d after its first marker", c, 3 - offset);
    set_ready(100);
    join_lanes(8'hFF);
    write_enable(pair | (8'h01 << c));
    core_reset(4);
    wait_core_release();
    tag = next_tag[a] & 31;
    link_next_tag(b, tag, a);
    link_next_tag(c, tag + 4, a);
    push_stream_event(a, 1);
    push_stream_event(b, 1);
    wait_taken(a);
    wait_taken(b);
    for (int i = 0; i < offset; i++)
      staged[c].push_back(hit_item(c));
    staged[c].push_back(marker_item(c));
    staged_write_enable(pair, what);
    wait_cycles(20);
    target = offset == 2 ? tag : (tag + 4) & 31;
    if (board.target != target)
      fail($sformatf("bench: %s: target %0d, expected %0d", what, board.target, target));
    if (offset == 1)
      for (int e = 0; e < 4; e++) begin
        push_stream_event(a, 1);
        push_stream_event(b, 1);
      end
    wait_quiet();
    if (!board.started || joined_lanes() != pair)
      fail($sformatf("%s: lanes %b joined at the start, expected %b", what, joined_lanes(), pair));
    for (int e = 0; e < 3; e++) begin
      push_stream_event(a, 2);
      push_stream_event(b, 2);
    end
    wait_quiet();
    level_links(a);
    join_lanes(8'hFF);
  endtask

  // Lane a takes its first marker t, and b takes t at A. The write enables
  // lane c from A+1 (offset 2), A+2 (offset 1) or A+3 (offset 0). Up to A+2
  // c joins the set without a say in T, discards its marker t-2 at the edge
  // of the enable, and holds up the start while it discards up to t. With
  // at_target set that marker is t-1 instead, so c's first marker is t
  // itself, some 20 edges after A+2, and c reaches T at the edge after it.
  // From A+3 it stays out, a and b start alone, and c joins at its marker t.
  task automatic join_at_target_case(int a, int b, int c, int offset, bit at_target = 1'b0);
    bit [7:0] lanes = (8'h01 << a) | (8'h01 << b) | (8'h01 << c);
    bit in_set = offset > 0;
    int tag;
    int joins_before;
    string what = $sformatf("lane %0d enabled at A+%0d%s", c, 3 - offset,
                            at_target ? string'(", its first marker the target's") : string'(""));
    set_ready(100);
    join_lanes(8'hFF);
    write_enable(lanes & ~(8'h01 << c));
    core_reset(4);
    wait_core_release();
    tag = next_tag[a] & 31;
    link_next_tag(b, tag, a);
    link_next_tag(c, tag - (at_target ? 1 : 2), a);
    push_stream_event(a, 1);
    wait_taken(a);
    for (int i = 0; i < offset; i++)
      staged[b].push_back(hit_item(b));
    staged[b].push_back(marker_item(b));
    for (int i = 0; i < 3; i++)
      staged[c].push_back(hit_item(c));
    staged[c].push_back(in_set ? marker_item(c) : hit_item(c));
    staged_write_enable(lanes, what);
    wait_cycles(20);
    joins_before = board.joins[c];
    if (in_set) begin
      if (board.started || board.mode[c] != LANE_FIRST)
        fail($sformatf("bench: %s: started %b, lane %0d %s", what, board.started, c, board.mode[c].name()));
      push_stream_event(c, 1);
      if (!at_target)
        push_stream_event(c, 1);
    end
    else begin
      if (!board.started)
        fail($sformatf("%s: lanes %0d and %0d have not started", what, a, b));
      link_next_tag(c, tag, a);
      push_stream_event(c, 1);
    end
    wait_quiet();
    if (joined_lanes() != lanes)
      fail($sformatf("%s: lanes %b joined, expected %b", what, joined_lanes(), lanes));
    if (!in_set)
      check_joined(c, joins_before, tag, what);
    for (int e = 0; e < 3; e++) begin
      push_stream_event(a, 2);
      push_stream_event(b, 2);
      push_stream_event(c, 2);
    end
    wait_quiet();
    level_links(a);
    join_lanes(8'hFF);
  endtask

  // Lane a takes its first marker t while b has none, and the write enables
  // lane c with its marker t+1 at that edge and t+2 at the next. The first is
  // discarded, so c's alignment position is t+2, which is T once b takes t.
  // Lanes a and b then discard up to t+2.
  task automatic rise_in_alignment_case(int a, int b, int c);
    bit [7:0] lanes = (8'h01 << a) | (8'h01 << b) | (8'h01 << c);
    int tag;
    string what = $sformatf("lane %0d enabled in the alignment with a marker at that edge", c);
    set_ready(100);
    join_lanes(8'hFF);
    write_enable(lanes & ~(8'h01 << c));
    core_reset(4);
    wait_core_release();
    tag = next_tag[a] & 31;
    link_next_tag(b, tag, a);
    link_next_tag(c, tag + 1, a);
    push_stream_event(a, 1);
    wait_taken(a);
    for (int i = 0; i < 3; i++)
      staged[c].push_back(hit_item(c));
    staged[c].push_back(marker_item(c));
    staged[c].push_back(marker_item(c));
    staged_write_enable(lanes, what);
    wait_cycles(10);
    push_stream_event(b, 1);
    wait_taken(b);
    wait_cycles(10);
    if (board.target != ((tag + 2) & 31))
      fail($sformatf("bench: %s: target %0d, expected %0d", what, board.target, (tag + 2) & 31));
    for (int e = 0; e < 2; e++) begin
      push_stream_event(a, 1);
      push_stream_event(b, 1);
    end
    wait_quiet();
    if (joined_lanes() != lanes)
      fail($sformatf("%s: lanes %b joined, expected %b", what, joined_lanes(), lanes));
    for (int e = 0; e < 3; e++) begin
      push_stream_event(a, 2);
      push_stream_event(b, 2);
      push_stream_event(c, 2);
    end
    wait_quiet();
    level_links(a);
    join_lanes(8'hFF);
  endtask

  // TESTS OF THE LANE ENABLE

  // Disabled lanes whose links are silent from power-up, stop, send noise,
  // run at full rate or stay far behind.
  task automatic test_lane_enable();
    start_clean();
    load_region_tables(6);
    load_enable_entries();
    set_ready(100);

    dead_link_case(6, 1'b0);
    push_events(10, 0, 5);
    drain();
    revive_link(6);
    join_lanes(8'hFF);

    disabled_link_cases(2);
    disabled_link_cases(7);

    stopped_link_case(4, 1'b0);
    stopped_link_case(1, 1'b1);

    set_ready(80);
    push_events(6, 0, 6);
    drain(6000);
  endtask

  // Lanes enabled again with their links level, behind or ahead, in the
  // event of the disable, disabled again before they join, alone, and writes
  // meeting hits and markers at C+2 and C+3.
  task automatic test_lane_join();
    int    join_lane[7]       = '{3, 0, 5, 6, 1, 2, 7};
    link_e join_link[7]       = '{LINK_LEVEL, LINK_BEHIND, LINK_BEHIND, LINK_AHEAD, LINK_AHEAD, LINK_AHEAD, LINK_WRAPPED};
    int    join_ahead[7]      = '{0, 4, 15, 1, 7, 15, 0};
    int    same_lane[2]       = '{4, 1};
    int    abandon_lane[2]    = '{2, 6};
    bit    abandon_waiting[2] = '{1'b0, 1'b1};
    int    alone_lane[3]      = '{5, 0, 3};
    link_e alone_link[3]      = '{LINK_LEVEL, LINK_BEHIND, LINK_AHEAD};
    int    alone_ahead[3]     = '{0, 3, 5};
    int    last_lane[2]       = '{4, 7};
    int    last_next[2]       = '{1, 2};
    int    last_ahead[2]      = '{-1, 6};
    int    meet_lane[6]       = '{3, 0, 6, 5, 2, 7};
    bit    meet_enabling[6]   = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
    bit    meet_first[6]      = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
    bit    meet_second[6]     = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1};
    int    status_lane[6]     = '{3, 6, 0, 5, 2, 7};
    link_e status_link[6]     = '{LINK_LEVEL, LINK_LEVEL, LINK_BEHIND, LINK_BEHIND, LINK_AHEAD, LINK_AHEAD};
    int    status_ahead[6]    = '{0, 0, 4, 15, 1, 9};
    int    status_offset[6]   = '{1, 2, 2, 1, 3, 4};
    start_clean();
    load_region_tables(6);
    load_enable_entries();
    set_ready(100);
    align_lanes();
    drain();

    // The cases run from tables, so that the simulator's build holds each
    // case's code once.
    foreach (join_lane[i])
      join_case(join_lane[i], join_link[i], join_ahead[i]);
    foreach (same_lane[i])
      same_event_case(same_lane[i]);
    foreach (abandon_lane[i])
      abandon_case(abandon_lane[i], abandon_waiting[i]);
    foreach (status_lane[i])
      status_join_case(status_lane[i], status_link[i], status_ahead[i], status_offset[i]);

    foreach (alone_lane[i])
      alone_case(alone_lane[i], alone_link[i], alone_ahead[i]);
    foreach (last_lane[i])
      last_lane_case(last_lane[i], last_next[i], last_ahead[i]);
    all_disabled_reset_case(5);

    foreach (meet_lane[i])
      meet_case(meet_lane[i], meet_enabling[i], meet_first[i], meet_second[i]);

    join_lanes(8'hFF);
    set_ready(85);
    push_events(6, 0, 6);
    drain(6000);
  endtask

  // Core and AXI resets alone and together in mid-traffic with lanes
  // disabled, a dead link across each, an access in the first cycle after
  // each reset, and lanes that leave or join the alignment set around the
  // edge at which its last lane takes its first marker.
  task automatic test_lane_reset();
    bit [7:0] masks[3] = '{8'h5A, 8'h81, 8'h10};
    int leave_set[2][3] = '{'{1, 4, 6}, '{2, 7, 0}};
    int leave_offset[2] = '{2, 1};
    int join_set[5][3]  = '{'{0, 3, 5}, '{6, 1, 2}, '{4, 5, 7}, '{2, 7, 1}, '{5, 0, 6}};
    int join_offset[5]  = '{2, 1, 0, 2, 1};
    bit join_first[5]   = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
    start_random();
    load_region_tables(6);
    load_enable_entries();
    set_ready(90);
    align_lanes();
    drain();

    // core reset alone: only the enabled lanes align
    foreach (masks[i]) begin
      join_lanes(8'hFF);
      write_enable(masks[i]);
      push_events(6, 1, 6);
      wait_cycles(test_random.range(10, 40));
      core_reset(4);
      wait_core_release();
      expect_enable(masks[i]);
      push_events(3, 1, 5);
      aligned_set_check(masks[i]);
    end
    join_lanes(8'hFF);
    dead_link_case(3, 1'b1);
    revive_link(3);
    join_lanes(8'hFF);

    // AXI reset alone: disabled lanes seek and join, the first access offered
    // right after the pin rises or at R'+2
    for (int i = 0; i < 2; i++) begin
      write_enable(i == 0 ? 8'hA5 : 8'h00);
      push_events(6, 1, 6);
      wait_cycles(test_random.range(10, 40));
      axi_reset(2);
      if (i == 1)
        wait_axi_release();
      expect_enable(8'hFF);
      push_events(2, 0, 3);
      drain(6000);
      if (joined_lanes() != 8'hFF)
        fail($sformatf("lanes %b joined after an AXI reset enabled every lane with its link level",
                       joined_lanes()));
    end

    // AXI reset enabling a lane whose link is dead: it seeks for good
    write_enable(8'hDF);
    link_dead[5] = 1'b1;
    push_events(4, 1, 4);
    wait_cycles(20);
    axi_reset(2);
    wait_axi_release();
    expect_status(8'hDF, "lane 5's link dead, first read after R'+2 of the AXI reset");
    write_entry(5, stream_entry[5], bench_table[5 * TABLE_ENTRIES + stream_entry[5]]);
    push_events(20, 0, 4);
    for (int i = 0; i < 4; i++) begin
      wait_cycles(40);
      expect_status(8'hDF, "lane 5's link dead after an AXI reset, traffic running");
    end
    drain(6000);
    if (board.mode[5] != LANE_SEEKING || joined_lanes() != 8'hDF)
      fail($sformatf("after an AXI reset with lane 5's link dead: lane 5 %s, lanes %b joined",
                     board.mode[5].name(), joined_lanes()));
    expect_status(8'hDF, "lane 5's link dead after an AXI reset, 20 events later");
    revive_link(5);
    join_lanes(8'hFF);

    // both resets together: the AXI reset enables every lane for the alignment
    for (int i = 0; i < 2; i++) begin
      write_enable(i == 0 ? 8'h3C : 8'h00);
      push_events(6, 1, 6);
      wait_cycles(test_random.range(10, 40));
      both_resets(4, 2);
      wait_core_release();
      expect_enable(8'hFF);
      push_events(3, 1, 5);
      aligned_set_check(8'hFF);
    end

    // a status read offered while both resets are held
    for (int offset = 0; offset < 2; offset++) begin
      fork
        begin
          lane_hold = '1;
          both_resets(6, 3);
        end
        begin
          wait (!rst_n);
          wait_cycles(2 + 3 * offset);
          expect_status(8'h00, "read offered while both resets are held");
        end
      join
      if (read_accept_cycle <= core_reset_last + 1 || read_accept_cycle <= axi_release_cycle)
        fail($sformatf("status read taken at cycle %0d, R+4 is cycle %0d and R'+2 cycle %0d",
                       read_accept_cycle, core_reset_last + 1, axi_release_cycle));
      lane_hold = '0;
      push_events(3, 1, 5);
      aligned_set_check(8'hFF);
      expect_status(8'hFF, "after both resets and the alignment");
    end

    // lanes that leave or join the alignment set around edge A
    foreach (leave_offset[i])
      leave_at_target_case(leave_set[i][0], leave_set[i][1], leave_set[i][2], leave_offset[i]);
    foreach (join_offset[i])
      join_at_target_case(join_set[i][0], join_set[i][1], join_set[i][2], join_offset[i], join_first[i]);
    rise_in_alignment_case(3, 2, 1);

    set_ready(85);
    push_events(6, 0, 6);
    drain(6000);
  endtask

  // Core reset offered at every cycle around an AXI write's transfer to the
  // core, then lanes skewed by the lead limit, then random resets.
  task automatic test_reset_core();
    start_random();
    load_random_tables(8);
    set_ready(90);
    align_lanes();

    for (int offset = 0; offset < 16; offset++) begin
      int lane = offset % LANES;
      int index = lane_entries[lane][0];
      push_events(3, 1, 6);
      wait_cycles(test_random.range(5, 20));
      fork
        write_entry(lane, index, random_span(0, 31, 0, 31));
        begin
          wait_axi_edge();
          wait_cycles(offset);
          push_events(2, 2, 4);
          core_reset(4);
          // an access in the first cycle after the reset
          wait_core_release();
          if (offset % 2 == 0)
            axi_read(16'h4000 + 16'(4 * lane));
        end
      join
      push_events(4, 0, 5);
      drain(4000);
      for (int i = 0; i < 4; i++)
        push_hit(lane, index);
      drain();
    end

    // lanes apart by the lead limit when the reset comes
    lead_limit_case(5, test_random.below(32));
    core_reset(4);
    push_events(20, 0, 6);
    drain(8000);

    // lanes at eight different positions when the reset comes
    for (int round = 0; round < 12; round++) begin
      int slow_lane = test_random.below(LANES);
      int lead = test_random.range(2, 15);
      skewed_reset_case(slow_lane, lead);
    end

    // accesses offered while the core is in reset wait for it to end
    for (int offset = 0; offset < 6; offset++) begin
      push_events(3, 0, 3);
      fork
        core_reset(10);
        begin
          wait_cycles(2 + 2 * offset);
          fork
            axi_read(16'h4000 + 16'(4 * offset));
            write_entry(offset, lane_entries[offset][1], random_span(0, 31, 0, 31));
          join
        end
      join
      drain();
    end

    // a counter read and a clear across a core reset
    push_events(3, 0, 3);
    fork
      read_counters();
      begin
        wait_cycles(6);
        core_reset(5);
      end
    join
    push_events(3, 0, 3);
    fork
      clear_counters();
      core_reset(4);
    join
    push_events(6, 0, 4);
    drain();
    read_counters();

    // random lengths in mid-traffic
    for (int i = 0; i < 4; i++) begin
      push_events(10, 0, 8);
      wait_cycles(test_random.range(10, 80));
      core_reset(test_random.range(4, 9));
    end
    drain(8000);

    enable_core_reset_cases();
    lane_status_reset_cases();
  endtask

  // AXI reset at every cycle around a write, then in a read and a clear,
  // then the lane enable register.
  task automatic test_reset_axi();
    start_random();
    expect_enable(8'hFF);
    load_random_tables(8);
    set_ready(90);
    align_lanes();
    push_events(200, 0, 6);

    for (int offset = 0; offset < 10; offset++) begin
      int lane = offset % LANES;
      int index = lane_entries[lane][0];
      fork
        write_entry(lane, index, random_span(0, 31, 0, 31));
        begin
          wait_axi_edge();
          repeat (offset) wait_axi_edge();
          axi_reset(2);
        end
      join
      // an access in the first cycle after the pin rises, or after R'+2
      if (offset % 2 == 1)
        wait_axi_release();
      if (offset % 4 < 2)
        axi_read(16'h4000 + 16'(4 * lane));
      else
        write_entry(lane, index, random_span(0, 31, 0, 31));
      for (int i = 0; i < 3; i++)
        push_hit(lane, index);
      wait_cycles(20);
    end

    fork
      axi_read(16'h4008);
      begin
        wait_axi_edge();
        wait_axi_edge();
        axi_reset(2);
      end
    join
    fork
      clear_counters();
      begin
        repeat (3) wait_axi_edge();
        axi_reset(3);
      end
    join
    clear_counters();
    read_counters();
    for (int lane = 0; lane < LANES; lane++)
      write_entry(lane, lane_entries[lane][0], random_span(0, 31, 0, 31));
    drain(8000);
    read_counters();

    load_enable_entries();
    enable_axi_reset_cases();
    status_axi_reset_cases();
  endtask

  // Both resets together at their minimum lengths, around a write and apart.
  task automatic test_reset_both();
    start_random();
    load_random_tables(8);
    set_ready(90);
    align_lanes();

    for (int offset = 0; offset < 12; offset++) begin
      int lane = offset % LANES;
      int index = lane_entries[lane][0];
      push_events(4, 0, 6);
      wait_cycles(test_random.range(4, 16));
      fork
        write_entry(lane, index, random_span(0, 31, 0, 31));
        begin
          wait_axi_edge();
          wait_cycles(offset);
          push_events(2, 2, 4);
          if (offset % 3 == 2)
            fork
              core_reset(4);
              begin
                wait_axi_edge();
                axi_reset(2);
              end
            join
          else
            both_resets(4, 2);
          wait_core_release();
          axi_read(16'h4000 + 16'(4 * lane));
        end
      join
      push_events(3, 0, 5);
      drain(4000);
      write_entry(lane, index, random_span(0, 31, 0, 31));
      for (int i = 0; i < 3; i++)
        push_hit(lane, index);
      drain();
    end

    // the AXI reset returns the lane enable to 0xFF, the core reset does not
    write_enable(8'h69);
    push_events(4, 1, 5);
    both_resets(4, 2);
    wait_core_release();
    expect_enable(8'hFF);
    push_events(4, 1, 5);
    drain(4000);
  endtask

  // Cases of the design review and the protocol models' counterexamples: a
  // reset in mid-event with lanes at different points, the rest of an
  // interrupted event, lanes 15 apart, a stalled lane at repeated resets, a
  // slow lane still discarding, and a two-output hit with one output full.
  task automatic test_model_cases();
    start_clean();
    load_random_tables(8);
    set_ready(100);
    align_lanes();
    drain();

    // lane 0 has sent marker k, lane 1 only hits of event k
    push_events(2, 1, 3);
    push_event(0, 2);
    push_hit(1, pick_entry(1));
    push_hit(1, pick_entry(1));
    wait_cycles(30);
    core_reset(4);
    push_marker(1);
    for (int lane = 2; lane < LANES; lane++)
      push_event(lane, 1);
    push_events(5, 1, 4);
    drain(4000);

    // lane 0 still owes a hit and the marker of event k at the reset
    for (int lane = 1; lane < LANES; lane++)
      push_event(lane, 2);
    push_hit(0, pick_entry(0));
    wait_cycles(10);
    lane_hold[0] = 1'b1;
    push_hit(0, pick_entry(0));
    wait_cycles(40);
    core_reset(4);
    wait_cycles(8);
    push_marker(0);
    lane_hold[0] = 1'b0;
    push_events(5, 1, 4);
    drain(4000);

    // lanes 15 apart at a reset, the lead limit counting at the lane port
    lead_limit_case(2, test_random.below(32));
    core_reset(4);
    push_events(20, 0, 4);
    drain(8000);

    // a stalled lane that has not sent its first marker holds the others,
    // and a reset after it has sent one moves no lane further ahead
    for (int round = 0; round < 3; round++) begin
      lane_hold[3] = 1'b1;
      push_events(3, 1, 3);
      core_reset(4);
      wait_cycles(40);
      lane_hold[3] = 1'b0;
      wait (board.mode[3] != LANE_FIRST);
    end
    push_events(4, 0, 4);
    drain(4000);

    // lanes at the target wait while a slow lane still discards, also
    // through a second reset
    lane_hold[6] = 1'b1;
    push_events(8, 0, 2);
    wait_cycles(80);
    core_reset(4);
    lane_hold[6] = 1'b0;
    lane_gap[6] = 70;
    push_events(4, 1, 3);
    wait_cycles(30);
    core_reset(4);
    push_events(4, 0, 3);
    drain(6000);
    lane_gap[6] = 0;

    for (int round = 0; round < 4; round++)
      skewed_reset_case(round * 2 + 1, 15);

    atomic_multicast_case();
    drain();
    lane_enable_model_cases();
    alignment_set_cases();
    push_events(4, 0, 4);
    drain();
  endtask

  // COUNTEREXAMPLES OF THE PROTOCOL MODELS (LANE ENABLE)

  // Every other link's next marker is level with the lane's.
  function automatic void level_links(int lane);
    for (int other = 0; other < LANES; other++)
      if (other != lane)
        link_next_tag(other, next_tag[lane], lane);
  endfunction

  // A lane disabled while four events ahead of R keeps its position p.
  // Enabled again, its link sends p again, either at once or after markers
  // that are ahead of R but older than p, which are not joining markers.
  // Marker p joins the lane without waiting for the other lanes, whose links
  // stay silent meanwhile, and its first event is p+1. Its four markers ahead
  // then fill its path to the first node, which still leaves room for a hit.
  task automatic own_position_case(int lane, bit older_first);
    bit [7:0] others = ~(8'h01 << lane);
    int joins_before;
    int network;
    bit taken;
    string what = $sformatf("lane %0d enabled again with its link at its own position%s", lane,
                            older_first ? " after older markers" : "");
    set_ready(100);
    join_lanes(8'hFF);
    network = network_tag();
    for (int e = 0; e < 4; e++)
      push_stream_event(lane, 0);
    wait_taken(lane);
    write_enable(others);
    joins_before = board.joins[lane];
    start_watch();
    write_enable(8'hFF);
    link_next_tag(lane, network + (older_first ? 2 : 4), (lane + 1) % LANES);
    for (int e = 0; e < (older_first ? 3 : 1); e++)
      push_stream_event(lane, 2);
    push_stream_event(lane, 3);
    wait_cycles(60);
    if (board.mode[lane] != LANE_JOINED || network_tag() != network)
      fail($sformatf("%s: mode %s, network at %0d, expected joined while the network stays at %0d",
                     what, board.mode[lane].name(), network_tag(), network));
    taken = 1'b0;
    foreach (accepted_at[lane][at])
      if (at > board.join_cycle[lane])
        taken = 1'b1;
    if (!taken)
      fail($sformatf("%s: the lane took nothing in 60 cycles after its joining marker while the other lanes stood at %0d",
                     what, network));
    push_events_on(others, 6, 0, 3);
    wait_quiet();
    enable_watch = 1'b0;
    check_joined(lane, joins_before, network + 4, what);
    check_lane_hits(lane, -1, board.join_cycle[lane], -1, what);
    check_lane_hits(lane, board.join_cycle[lane], cycle, network + 4, what);
  endtask

  // A lane at the lead limit is disabled around the edges at which the
  // slowest lane takes two markers back to back. The lead limit reads the
  // same copies of the positions as R, so the lane never goes off 15 ahead
  // of an R that the lanes still see older, where its own next marker would
  // put it 16 ahead.
  task automatic lead_copy_case(int slow_lane, int lane, int offset);
    int waited = 0;
    set_ready(100);
    join_lanes(8'hFF);
    push_hit(slow_lane, pick_entry(slow_lane));
    for (int other = 0; other < LANES; other++)
      if (other != slow_lane)
        for (int e = 0; e < 20; e++)
          push_marker(other);
    while (board.lead_now() < LEAD_LIMIT && waited < 400) begin
      @(edge_done);
      waited++;
    end
    wait_cycles(30);
    fork
      write_enable(~(8'h01 << lane), 0, 0);
      begin
        wait_cycles(offset);
        push_marker(slow_lane);
        push_marker(slow_lane);
      end
    join
    drain(8000);
    join_lanes(8'hFF);
  endtask

  // After a core reset with two lanes enabled, the first takes its first
  // marker T and the second an older one. Both are disabled before the
  // second reaches T, which empties the set: the start is given with no
  // lane joined. A third lane enabled later joins two events ahead, and the
  // block closes the two events between.
  task automatic empty_set_case(int first, int second, int later);
    longint markers_before[PORTS];
    int joins_before;
    int tag;
    string what = "every lane of the alignment set disabled after the target was fixed";
    set_ready(100);
    join_lanes(8'hFF);
    write_enable((8'h01 << first) | (8'h01 << second));
    core_reset(4);
    wait_core_release();
    tag = next_tag[first] & 31;
    link_next_tag(second, tag - 2, first);
    push_stream_event(first, 1);
    push_stream_event(second, 1);
    wait_taken(first);
    wait_taken(second);
    wait_cycles(10);
    if (board.target != tag || board.mode[second] != LANE_BEHIND || board.mode[first] != LANE_AT)
      fail($sformatf("bench: %s: target %0d, lanes %s and %s", what, board.target,
                     board.mode[first].name(), board.mode[second].name()));
    write_enable(8'h00);
    wait_cycles(20);
    markers_before = port_marker_count;
    joins_before = board.joins[later];
    write_enable(8'h01 << later);
    link_next_tag(later, tag + 2, first);
    push_stream_event(later, 2);
    wait_quiet();
    for (int port = 0; port < PORTS; port++)
      if (port_marker_count[port] - markers_before[port] != 2)
        fail($sformatf("%s: port %0d took %0d markers when lane %0d joined two events ahead, expected 2",
                       what, port, port_marker_count[port] - markers_before[port], later));
    check_joined(later, joins_before, tag + 2, what);
    for (int e = 0; e < 3; e++)
      push_stream_event(later, 3);
    wait_quiet();
    level_links(later);
    join_lanes(8'hFF);
  endtask

  // A lane takes its first marker after a core reset, leaves the alignment
  // set and is enabled again before the target is fixed, while its link has
  // moved on by two events. It starts again with its next marker, which is
  // newer than the other lane's, so that marker's tag is the target.
  task automatic rejoin_set_case(int lane, int other);
    int tag;
    set_ready(100);
    join_lanes(8'hFF);
    write_enable((8'h01 << lane) | (8'h01 << other));
    core_reset(4);
    wait_core_release();
    tag = next_tag[lane] & 31;
    link_next_tag(other, tag + 1, lane);
    push_stream_event(lane, 1);
    wait_taken(lane);
    write_enable(8'h01 << other);
    push_stream_event(lane, 1);
    push_stream_event(lane, 1);
    wait_taken(lane);
    write_enable((8'h01 << lane) | (8'h01 << other));
    push_stream_event(other, 1);
    wait_taken(other);
    wait_cycles(10);
    push_stream_event(lane, 1);
    push_stream_event(other, 1);
    push_stream_event(other, 1);
    wait_taken(lane);
    wait_taken(other);
    wait_cycles(10);
    if (board.target != ((tag + 3) & 31))
      fail($sformatf("lane %0d enabled again inside the alignment: target %0d, expected its next marker %0d",
                     lane, board.target, (tag + 3) & 31));
    for (int e = 0; e < 3; e++) begin
      push_stream_event(lane, 2);
      push_stream_event(other, 2);
    end
    wait_quiet();
    if (joined_lanes() != ((8'h01 << lane) | (8'h01 << other)))
      fail($sformatf("lanes %b joined after the alignment of lanes %0d and %0d", joined_lanes(), lane, other));
    level_links(lane);
    join_lanes(8'hFF);
  endtask

  // Three links after a core reset at t, t+10 and t+21: no position is
  // newest, so the target is the lowest-numbered lane's, t. The lane at t+21
  // is older than t and discards up to t or newer, the lane at t+10 is newer
  // and discards until its tags come round to t itself. Both start with their
  // links at t+1.
  task automatic align_far_case(int first, int newer, int older);
    bit [7:0] lanes = (8'h01 << first) | (8'h01 << newer) | (8'h01 << older);
    int tag;
    set_ready(100);
    join_lanes(8'hFF);
    write_enable(lanes);
    core_reset(4);
    wait_core_release();
    tag = next_tag[first] & 31;
    next_tag[newer] = next_tag[first] + 10;
    next_tag[older] = next_tag[first] + 21;
    event_open[newer] = 1'b0;
    event_open[older] = 1'b0;
    push_stream_event(first, 1);
    push_stream_event(newer, 1);
    push_stream_event(older, 1);
    wait_taken(first);
    wait_taken(newer);
    wait_taken(older);
    wait_cycles(10);
    if (board.target != tag || board.mode[newer] != LANE_BEHIND || board.mode[older] != LANE_BEHIND)
      fail($sformatf("bench: links far apart: target %0d, lanes %s and %s", board.target,
                     board.mode[newer].name(), board.mode[older].name()));
    for (int e = 0; e < 22; e++)
      push_stream_event(newer, 1);
    for (int e = 0; e < 11; e++)
      push_stream_event(older, 1);
    wait_taken(newer);
    wait_taken(older);
    next_tag[newer] -= 32;
    next_tag[older] -= 32;
    for (int e = 0; e < 3; e++) begin
      push_stream_event(first, 2);
      push_stream_event(newer, 2);
      push_stream_event(older, 2);
    end
    wait_quiet();
    if (joined_lanes() != lanes)
      fail($sformatf("lanes %b joined after the alignment of links far apart, expected %b", joined_lanes(), lanes));
    level_links(first);
    join_lanes(8'hFF);
  endtask

  task automatic lane_enable_model_cases();
    load_enable_entries();
    own_position_case(3, 1'b1);
    own_position_case(6, 1'b0);
    for (int offset = 0; offset < 8; offset++)
      lead_copy_case(offset % 2 == 0 ? 2 : 6, offset % 2 == 0 ? 5 : 0, offset);
    empty_set_case(1, 4, 6);
    rejoin_set_case(2, 7);
    align_far_case(0, 5, 3);
  endtask

  task automatic atomic_multicast_case();
    int low_port = 2 * test_random.below(PORTS / 2);
    int column = 4 * (((low_port >> 5) & 1) << 2 | ((low_port >> 3) & 1) << 1 | ((low_port >> 1) & 1));
    int row = 4 * (((low_port >> 4) & 1) << 2 | ((low_port >> 2) & 1) << 1);
    int single;
    int pair;
    bit [27:0] probe;
    bit early = 1'b0;
    single = fresh_index(0);
    write_entry(0, single, span_word(column, column + 3, row, row + 3));
    pair = fresh_index(0);
    write_entry(0, pair, span_word(column, column + 3, row, row + 7));
    even_up();
    drain();
    port_stalled[low_port] = 1'b1;
    for (int i = 0; i < 2; i++)
      push_hit(0, single);
    push_hit(0, pair);
    probe = lane_queue[0][$].data;
    for (int waited = 0; waited < 60; waited++) begin
      @(edge_done);
      if (eng_valid[low_port + 1] && port_word(low_port + 1) == probe)
        early = 1'b1;
    end
    if (early)
      fail($sformatf("two-port hit reached port %0d while port %0d was full", low_port + 1, low_port));
    port_stalled = '0;
  endtask

  // ALIGNMENT SET: LATE LANES AND LANES THAT LEAVE

  function automatic void start_pin_watch();
    ready_at.delete();
    valid_at.delete();
    eoe_at.delete();
    for (int port = 0; port < PORTS; port++) begin
      first_marker_tag[port] = -1;
      first_marker_cycle[port] = -1;
    end
    pin_watch = 1'b1;
  endfunction

  // First edge after the given one at which the lane took a marker with tag.
  function automatic longint marker_edge(int lane, int tag, longint after);
    foreach (marker_at[lane][at])
      if (at > after && marker_at[lane][at] == (tag & 31))
        return at;
    return -1;
  endfunction

  // The start: the first edge at which a lane of the mask shows hit_ready
  // high at or after its own edge in low_from. Every lane of the mask must
  // show it high at that edge.
  function automatic longint start_edge(bit [LANES-1:0] lanes, longint low_from[LANES], string what);
    longint start = -1;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        for (longint at = low_from[lane]; ready_at.exists(at) && (start < 0 || at < start); at++)
          if (ready_at[at][lane]) begin
            start = at;
            break;
          end
    if (start < 0)
      fail($sformatf("%s: lanes %b never raised hit_ready", what, lanes));
    else if ((ready_at[start] & lanes) != lanes)
      fail($sformatf("%s: hit_ready %b at cycle %0d, the start, where lanes %b must rise together",
                     what, ready_at[start], start, lanes));
    return start;
  endfunction

  function automatic void check_first_markers(int tag, longint after, string what);
    for (int port = 0; port < PORTS; port++)
      if (first_marker_tag[port] != (tag & 31) || first_marker_cycle[port] <= after) begin
        fail($sformatf("%s: port %0d took marker %0d at cycle %0d as its first after the core reset, expected %0d after cycle %0d",
                       what, port, first_marker_tag[port], first_marker_cycle[port], tag & 31, after));
        break;
      end
  endfunction

  // The lane's hits after edge from and before its next marker form its
  // first event at the ports: each reaches exactly its ports, ahead of the
  // first marker since the core reset.
  function automatic void check_first_event(int lane, longint from, string what);
    longint closing = -1;
    int checked = 0;
    foreach (marker_at[lane][at])
      if (at > from && closing < 0)
        closing = at;
    foreach (accepted_at[lane][at])
      if (at > from && (closing < 0 || at < closing)) begin
        bit [27:0] word = accepted_at[lane][at];
        int ports = count_ports(reach(bench_table[lane * TABLE_ENTRIES + int'(table_index(word))]));
        int reached = delivered_words.exists(word) ? delivered_words[word] : 0;
        checked++;
        if (reached != ports)
          fail($sformatf("%s: lane %0d hit %07h of its first event, accepted at cycle %0d, reached %0d ports, expected %0d",
                         what, lane, word, at, reached, ports));
        else if (ports > 0 && delivered_after[word] != -1)
          fail($sformatf("%s: lane %0d hit %07h of its first event, accepted at cycle %0d, came after marker %0d",
                         what, lane, word, at, delivered_after[word]));
      end
    if (checked == 0)
      fail($sformatf("bench: %s: lane %0d took no hit in its first event", what, lane));
  endfunction

  // Lanes a and b take their first marker t after a core reset, b at edge A.
  // Lane c is enabled at A+1 (offset 2) or A+2 (offset 1), and its first
  // marker after the enable is t+ahead, newer than the target t. It joins
  // the set without a say in T and discards until its tags come round to t
  // itself, while a and b wait at t. The three then start together, and
  // their first event at the ports is t+1.
  task automatic late_newer_case(int a, int b, int c, int offset, int ahead);
    bit [7:0] pair = (8'h01 << a) | (8'h01 << b);
    bit [7:0] lanes = pair | (8'h01 << c);
    longint low_from[LANES];
    longint target_edge;
    longint start;
    int tag;
    string what = $sformatf("lane %0d enabled at A+%0d, its first marker %0d ahead of the target",
                            c, 3 - offset, ahead);
    set_ready(100);
    join_lanes(8'hFF);
    write_enable(pair);
    core_reset(4);
    wait_core_release();
    tag = next_tag[a] & 31;
    link_next_tag(b, tag, a);
    link_next_tag(c, tag + ahead, a);
    start_watch();
    start_pin_watch();
    push_stream_event(a, 1);
    wait_taken(a);

    // b takes t at C+offset, c is enabled from C+3 and takes t+ahead at C+4
    for (int i = 0; i < offset; i++)
      staged[b].push_back(hit_item(b));
    staged[b].push_back(marker_item(b));
    for (int i = 0; i < 4; i++)
      staged[c].push_back(hit_item(c));
    staged[c].push_back(marker_item(c));
    staged_write_enable(lanes, what);
    wait_cycles(10);
    if (board.target != tag || board.mode[c] != LANE_BEHIND || board.started)
      fail($sformatf("bench: %s: target %0d, lane %0d %s, started %b", what, board.target, c,
                     board.mode[c].name(), board.started));

    // c's link comes round to t, then each lane sends three events
    for (int e = ahead; e < 32; e++)
      push_stream_event(c, 1);
    for (int e = 0; e < 3; e++) begin
      push_stream_event(a, 2);
      push_stream_event(b, 2);
      push_stream_event(c, 2);
    end
    wait_quiet();
    next_tag[c] -= 32;
    enable_watch = 1'b0;
    pin_watch = 1'b0;

    target_edge = marker_edge(c, tag, staged_edge + 4);
    low_from[a] = marker_edge(a, tag, -1) + 1;
    low_from[b] = marker_edge(b, tag, -1) + 1;
    low_from[c] = target_edge + 1;
    start = start_edge(lanes, low_from, what);
    if (verbose)
      $display("%s: A %0d, enable from %0d, first marker %0d, marker %0d at %0d, start %0d",
               what, low_from[b] - 1, staged_edge + 3, staged_edge + 4, tag, target_edge, start);
    if (target_edge < 0 || start <= target_edge)
      fail($sformatf("%s: lanes %b started at cycle %0d, lane %0d took the target's marker %0d at cycle %0d",
                     what, lanes, start, c, tag, target_edge));
    check_first_markers(tag + 1, start, what);
    foreach (low_from[lane])
      if (lanes[lane]) begin
        check_lane_hits(lane, -1, start - 1, -1, what);
        check_first_event(lane, start - 1, what);
      end
    level_links(a);
    join_lanes(8'hFF);
  endtask

  // One pass: after a core reset lanes a and b take their first marker t and
  // lane c takes t-3, so the target is t, and c discards t-2 and t-1. The
  // write at C disables c, whose marker t comes at C+3, where the new enable
  // holds, or at C+2, where c still reaches t. With busy set, c's link then
  // sends hits that cover the whole grid and markers ahead, at every edge
  // from C+5.
  task automatic leave_set_pass(int a, int b, int c, int marker_offset, bit busy, output longint write_edge);
    bit [7:0] pair = (8'h01 << a) | (8'h01 << b);
    longint low_from[LANES];
    longint start;
    int tag;
    string what = $sformatf("lane %0d disabled behind the target, its marker t at C+%0d%s", c,
                            marker_offset, busy ? string'(", its link busy") : string'(""));
    set_ready(100);
    join_lanes(8'hFF);
    write_enable(pair | (8'h01 << c));
    core_reset(4);
    wait_core_release();
    tag = next_tag[a] & 31;
    link_next_tag(b, tag, a);
    link_next_tag(c, tag - 3, a);
    start_watch();
    start_pin_watch();
    for (int e = 0; e < 4; e++) begin
      push_stream_event(a, e == 0 ? 1 : 2);
      push_stream_event(b, e == 0 ? 1 : 2);
    end
    for (int e = 0; e < 3; e++)
      push_stream_event(c, 1);
    wait_taken(c);
    wait_cycles(10);
    if (board.target != tag || board.mode[a] != LANE_AT || board.mode[b] != LANE_AT ||
        board.mode[c] != LANE_BEHIND)
      fail($sformatf("bench: %s: target %0d, lanes %s, %s and %s", what, board.target,
                     board.mode[a].name(), board.mode[b].name(), board.mode[c].name()));

    for (int i = 0; i < marker_offset; i++)
      staged[c].push_back(hit_item(c));
    staged[c].push_back(marker_item(c));
    staged_write_enable(pair, what);
    write_edge = staged_edge;
    if (busy)
      for (int e = 0; e < 6; e++) begin
        for (int i = 0; i < 4; i++)
          push_hit(c, grid_entry[c]);
        push_marker(c);
      end
    wait_quiet();
    while (cycle <= write_edge + 200)
      @(edge_done);
    enable_watch = 1'b0;
    pin_watch = 1'b0;

    low_from[a] = marker_edge(a, tag, -1) + 1;
    low_from[b] = marker_edge(b, tag, -1) + 1;
    start = start_edge(pair, low_from, what);
    if (verbose)
      $display("%s: C %0d, start %0d", what, write_edge, start);
    if (start <= write_edge + 2)
      fail($sformatf("%s: lanes %b started at cycle %0d, while lane %0d was still in the set at C+2 (cycle %0d)",
                     what, pair, start, c, write_edge + 2));
    // The interface gives a disabled lane's hit_ready as high from C+3 but
    // its first sure transfer at C+4, so C+3 is left unchecked.
    for (longint at = write_edge + 4; at <= write_edge + 200; at++)
      if (ready_at[at][c] !== 1'b1) begin
        fail($sformatf("%s: disabled lane %0d shows hit_ready low at cycle %0d, C+%0d", what, c, at,
                       at - write_edge));
        break;
      end
    if (joined_lanes() != pair)
      fail($sformatf("%s: lanes %b joined, expected %b", what, joined_lanes(), pair));
    check_first_markers(tag + 1, start, what);
    check_lane_hits(c, -1, cycle, -1, what);
    foreach (low_from[lane])
      if (pair[lane]) begin
        check_lane_hits(lane, -1, start - 1, -1, what);
        check_first_event(lane, start - 1, what);
      end
    level_links(a);
  endtask

  // The set is completed by lane c leaving it. The pass with c's link busy
  // after the write must show the same hit_ready on every other lane and the
  // same port valids and markers at every edge from C as with it silent.
  task automatic leave_set_case(int a, int b, int c, int marker_offset);
    bit [LANES-1:0] others = ~(8'h01 << c);
    bit [LANES-1:0] ready_base[$];
    bit [63:0] valid_base[$];
    bit [63:0] eoe_base[$];
    longint write_edge;
    for (int pass = 0; pass < 2; pass++) begin
      leave_set_pass(a, b, c, marker_offset, pass == 1, write_edge);
      for (int i = 0; i <= 200; i++) begin
        longint at = write_edge + i;
        if (pass == 0) begin
          ready_base.push_back(ready_at[at]);
          valid_base.push_back(valid_at[at]);
          eoe_base.push_back(eoe_at[at]);
        end
        else if (((ready_at[at] ^ ready_base[i]) & others) != 0 || valid_at[at] != valid_base[i] ||
                 eoe_at[at] != eoe_base[i]) begin
          fail($sformatf("lane %0d leaving the alignment set with its link busy: at C+%0d the other lanes' hit_ready is %b and the ports show valid %h markers %h, against %b, %h and %h with the link silent",
                         c, i, ready_at[at] & others, valid_at[at], eoe_at[at], ready_base[i] & others,
                         valid_base[i], eoe_base[i]));
          break;
        end
      end
    end
    join_lanes(8'hFF);
  endtask

  // Lanes a and b take their first marker t and lane c t-3. Disabling a and
  // b leaves c alone in the set, still behind, and disabling c with its
  // marker t at C+3 empties it. The start then comes with no lane joined,
  // and nothing reaches a port while c's link runs on. Lane later, outside
  // the set since the reset, is enabled with its link one event ahead: the
  // block closes event t+1 itself, and the lane's first event is t+2.
  task automatic empty_steps_case(int a, int b, int c, int later);
    bit [7:0] pair = (8'h01 << a) | (8'h01 << b);
    longint port_before;
    longint hits_before[PORTS];
    longint markers_before[PORTS];
    longint first_write;
    longint second_write;
    int joins_before;
    int tag;
    string what = $sformatf("lanes %0d and %0d at the target disabled, then lane %0d behind it", a, b, c);
    set_ready(100);
    join_lanes(8'hFF);
    write_enable(pair | (8'h01 << c));
    core_reset(4);
    wait_core_release();
    tag = next_tag[a] & 31;
    link_next_tag(b, tag, a);
    link_next_tag(c, tag - 3, a);
    start_watch();
    start_pin_watch();
    port_before = port_transfers;
    push_stream_event(a, 1);
    push_stream_event(b, 1);
    for (int e = 0; e < 3; e++)
      push_stream_event(c, 1);
    wait_taken(a);
    wait_taken(b);
    wait_taken(c);
    wait_cycles(10);
    if (board.target != tag || board.mode[a] != LANE_AT || board.mode[b] != LANE_AT ||
        board.mode[c] != LANE_BEHIND)
      fail($sformatf("bench: %s: target %0d, lanes %s, %s and %s", what, board.target,
                     board.mode[a].name(), board.mode[b].name(), board.mode[c].name()));

    // a and b leave, c stays behind
    write_enable(8'h01 << c);
    first_write = write_accept_cycle;
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++)
      if (pair[lane]) begin
        if (ready_at[first_write + 2][lane] !== 1'b0)
          fail($sformatf("%s: lane %0d at the target shows hit_ready high at C+2 of its disable", what, lane));
        for (longint at = first_write + 4; at < cycle; at++)
          if (ready_at[at][lane] !== 1'b1) begin
            fail($sformatf("%s: disabled lane %0d shows hit_ready low at C+%0d", what, lane, at - first_write));
            break;
          end
      end
    if (board.started || board.mode[c] != LANE_BEHIND)
      fail($sformatf("bench: %s: started %b with lane %0d %s", what, board.started, c, board.mode[c].name()));

    // c leaves with its marker t at C+3, and its link runs on
    for (int i = 0; i < 3; i++)
      staged[c].push_back(hit_item(c));
    staged[c].push_back(marker_item(c));
    staged_write_enable(8'h00, what);
    second_write = staged_edge;
    for (int e = 0; e < 4; e++) begin
      for (int i = 0; i < 3; i++)
        push_hit(c, grid_entry[c]);
      push_marker(c);
    end
    wait_cycles(40);
    for (longint at = second_write + 4; at < cycle; at++)
      if (ready_at[at] !== 8'hFF) begin
        fail($sformatf("%s: hit_ready %b at C+%0d with every lane disabled", what, ready_at[at], at - second_write));
        break;
      end
    if (port_transfers != port_before)
      fail($sformatf("%s: ports took %0d transfers with no lane joined", what, port_transfers - port_before));
    if (!board.started || joined_lanes() != 0)
      fail($sformatf("bench: %s: started %b, lanes %b joined", what, board.started, joined_lanes()));

    // later joins one event ahead of the target
    hits_before = port_hit_count;
    markers_before = port_marker_count;
    joins_before = board.joins[later];
    write_enable(8'h01 << later);
    link_next_tag(later, tag + 1, a);
    push_stream_event(later, 2);
    wait_quiet();
    for (int port = 0; port < PORTS; port++)
      if (port_hit_count[port] != hits_before[port] || port_marker_count[port] - markers_before[port] != 1) begin
        fail($sformatf("%s: port %0d took %0d hits and %0d markers up to lane %0d's joining marker, expected 0 and 1",
                       what, port, port_hit_count[port] - hits_before[port],
                       port_marker_count[port] - markers_before[port], later));
        break;
      end
    check_first_markers(tag + 1, second_write + 2, what);
    check_joined(later, joins_before, tag + 1, what);
    for (int e = 0; e < 3; e++)
      push_stream_event(later, 3);
    wait_quiet();
    enable_watch = 1'b0;
    pin_watch = 1'b0;
    check_lane_hits(later, -1, board.join_cycle[later], -1, what);
    check_lane_hits(later, board.join_cycle[later], cycle, tag + 1, what);
    check_lane_hits(c, -1, cycle, -1, what);
    level_links(later);
    join_lanes(8'hFF);
  endtask

  task automatic alignment_set_cases();
    int late_lanes[4][3]  = '{'{1, 6, 3}, '{4, 0, 7}, '{2, 5, 0}, '{7, 3, 6}};
    int late_offset[4]    = '{2, 1, 2, 1};
    int late_ahead[4]     = '{1, 15, 15, 1};
    int leave_lanes[2][3] = '{'{0, 5, 2}, '{6, 3, 4}};
    int marker_offset[2]  = '{3, 2};
    foreach (late_offset[i])
      late_newer_case(late_lanes[i][0], late_lanes[i][1], late_lanes[i][2], late_offset[i], late_ahead[i]);
    foreach (marker_offset[i])
      leave_set_case(leave_lanes[i][0], leave_lanes[i][1], leave_lanes[i][2], marker_offset[i]);
    empty_steps_case(7, 1, 5, 2);
  endtask

  task automatic test_skip_tag();
    start_clean();
    load_random_tables(8);
    set_ready(100);
    align_lanes();
    drain();
    skip_tag_cases();
    push_events(10, 0, 6);
    drain(6000);
  endtask

  task automatic test_repeat_tag();
    start_clean();
    load_random_tables(8);
    set_ready(100);
    align_lanes();
    drain();
    repeat_tag_cases();
    push_events(10, 0, 6);
    drain(6000);
  endtask

  // Counters loaded just below the wrap: exact reads, then every counter
  // across the wrap by its own count, reads in traffic across it, a carry
  // into bit 31 and a clear. Then 40 events, so every port's tags wrap.
  task automatic test_counter_wrap();
    bit [31:0] values[LANES];
    int wraps;
    start_clean();
    load_random_tables(6);
    set_ready(100);
    align_lanes();
    drain();

    // lane n starts 3n below the top, so lane 0 wraps at its first hit
    for (int lane = 0; lane < LANES; lane++)
      values[lane] = 32'hFFFF_FFFF - 32'(3 * lane);
    load_counters(values);
    read_counters();
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < 3 * lane; i++)
        push_hit(lane, pick_entry(lane));
    drain();
    read_counters();
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i <= lane; i++)
        push_hit(lane, pick_entry(lane));
    drain();
    read_counters();

    // reads while the counters cross the wrap
    for (int lane = 0; lane < LANES; lane++)
      values[lane] = 32'hFFFF_FFF8 + 32'(lane % 4);
    load_counters(values);
    push_events(8, 1, 5);
    for (int i = 0; i < 4; i++)
      read_counters();
    drain(6000);
    read_counters();

    // carry into bit 31, then a clear
    for (int lane = 0; lane < LANES; lane++)
      values[lane] = 32'h7FFF_FFFF - 32'(lane);
    load_counters(values);
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < lane + 3; i++)
        push_hit(lane, pick_entry(lane));
    drain();
    read_counters();
    clear_counters();
    read_counters();

    wraps = board.tag_wraps;
    push_events(40, 0, 2);
    drain(6000);
    if (board.tag_wraps < wraps + PORTS)
      fail($sformatf("40 events gave %0d tag wraps at the ports, expected at least %0d",
                     board.tag_wraps - wraps, PORTS));
  endtask

  // Random mix of everything, from the seed. Every draw is made before the
  // fork, so the two branches cannot change the order of draws.
  task automatic test_random_mix();
    start_clean();
    load_random_tables(12, 10);
    align_lanes();
    for (int round = 0; round < 6; round++) begin
      int kinds[4];
      int lanes[4];
      int entries[4];
      bit [31:0] words[4];
      int orders[4];
      int delays[4];
      int reset_wait = test_random.range(20, 200);
      bit reset_now = test_random.chance(40);
      int reset_length = test_random.range(4, 8);
      int event_count = test_random.range(5, 15);
      int longest = test_random.range(1, 12);
      for (int p = 0; p < PORTS; p++)
        ready_percent[p] = test_random.chance(20) ? test_random.range(5, 60) : test_random.range(60, 100);
      for (int lane = 0; lane < LANES; lane++)
        lane_gap[lane] = test_random.chance(30) ? test_random.range(0, 50) : 0;
      for (int i = 0; i < 4; i++) begin
        kinds[i] = test_random.below(4);
        lanes[i] = test_random.below(LANES);
        entries[i] = pick_entry(lanes[i]);
        words[i] = test_random.chance(10) ? empty_span() : random_span(0, 31, 0, 31);
        orders[i] = test_random.below(3);
        delays[i] = test_random.below(3);
      end
      push_events(event_count, 0, longest);
      if (reset_now)
        push_events(2, 0, 4);
      fork
        for (int i = 0; i < 4; i++)
          case (kinds[i])
            0: write_entry(lanes[i], entries[i], words[i], orders[i], delays[i]);
            1: axi_read(16'h4000 + 16'(4 * lanes[i]), delays[i]);
            2: clear_counters();
            default: axi_read(words[i][15:0], delays[i]);
          endcase
        begin
          wait_cycles(reset_wait);
          if (reset_now)
            core_reset(reset_length);
        end
      join
      if (test_random.chance(50))
        drain(8000);
      if (verbose)
        $display("round %0d ends at cycle %0d after %0d lane and %0d port transfers, reset %b",
                 round, cycle, lane_transfers, port_transfers, reset_now);
    end
    set_gaps(0);
    drain(10000);
  endtask

  // MAIN
  bit test_started;
  bit test_done;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    test_random = new(seed);
    drive_random = new(seed + 1000);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_gap[lane] = 0;
      next_tag[lane] = 32 + 5 * int'(seed % 7) + test_name.len();
      sequence_number[lane] = 0;
    end
    set_ready(100);
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    if (!(test_name inside {"workload", "latency", "spans", "backpressure", "unequal", "single_lane", "axi", "reset_core", "reset_axi", "reset_both", "model_cases", "random", "skip_tag", "repeat_tag", "counter_wrap"}))
      fail($sformatf("no test named %s", test_name));
    test_started = 1'b1;
    wait (test_done);
    wait_cycles(5);
    finish_run();
  end

  // TESTS
  // Each test runs from an initial block of its own, which the simulator's
  // build turns into a function of its own; in one block the build of the
  // whole bench took over 40 minutes. The limits allow twelve runs, so the
  // lane enable tests ride on three of them, each starting from both resets.

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "spans") begin
      test_spans();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "unequal") begin
      test_unequal();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "single_lane") begin
      test_single_lane();
      test_lane_join();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "axi") begin
      test_axi();
      test_counter_carries();
      test_lane_enable();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_axi") begin
      test_reset_axi();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_lane_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "model_cases") begin
      test_model_cases();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random_mix();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "skip_tag") begin
      test_skip_tag();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "repeat_tag") begin
      test_repeat_tag();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "counter_wrap") begin
      test_counter_wrap();
      counter_top_cases();
      test_done = 1'b1;
    end
  end

endmodule
