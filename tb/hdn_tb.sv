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

  // alignment: lanes that reached the target wait, then all start together
  bit all_started = 1'b1;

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
      check_alignment_ready();

    if (axi_edge && axi_judged)
      axi_requests_seen();

    // lane transfers
    board.lead_edge();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_taken[lane] = hit_valid[lane] && hit_ready[lane] === 1'b1;
      if (lane_taken[lane] && core_judged) begin
        board.lane_accept(lane, hit_eoe[lane], lane_word(lane));
        lane_transfers++;
        if (burst_watch && lane == burst_lane && !hit_eoe[lane]) begin
          if (burst_first < 0)
            burst_first = cycle;
          burst_last = cycle;
          burst_count++;
        end
      end
    end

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
      board.core_reset_edge();
      all_started = 1'b0;
      core_judged = 1'b1;
      core_resets++;
    end
    if (axi_reset_now) begin
      axi_dropped();
      axi_judged = 1'b1;
      axi_resets++;
    end

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
  endfunction

  function automatic void check_alignment_ready();
    if (!board.all_passing()) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (board.phase[lane] == LANE_PASS && hit_ready[lane])
          fail($sformatf("lane %0d ready after reaching the alignment target, before every lane has",
                         lane));
        if (board.phase[lane] == LANE_WAIT && hit_ready[lane])
          fail($sformatf("lane %0d ready after its first marker, before every lane has a position",
                         lane));
      end
    end
    else if (!all_started && hit_ready != 0) begin
      if (hit_ready != '1)
        fail($sformatf("hit_ready %b after alignment: every lane must rise at the same edge",
                       hit_ready));
      all_started = 1'b1;
    end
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

    // lanes
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_taken[lane])
        void'(lane_queue[lane].pop_front());
      if (!hit_valid[lane] || lane_taken[lane]) begin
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
      lane_taken[lane] = 1'b0;
    end

    // engines
    for (int port = 0; port < PORTS; port++)
      eng_ready[port] = !port_stalled[port] &&
                        (ready_percent[port] >= 100 || drive_random.chance(ready_percent[port]));

    master_drive();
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
      AREA_TABLE, AREA_CLEAR: return 2'b00;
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
      board.write_accepted(write_address, write_data, write_strobe);
    end
    if (ar_now) begin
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
    aw_taken = 1'b0;
    w_taken = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    last_bvalid = 1'b0;
    last_rvalid = 1'b0;
  endfunction

  // END OF RUN

  function automatic void finish_run();
    board.final_check();
    if (aw_taken || w_taken || read_open)
      fail("an accepted AXI access was never answered");
    $display("hit lanes: %0d transfers, ports: %0d transfers, %0d hits and %0d markers checked, %0d tag wraps",
             lane_transfers, port_transfers, board.delivered_hits, board.delivered_markers,
             board.tag_wraps);
    $display("AXI: %0d writes and %0d reads answered, %0d counter values checked",
             writes_answered, reads_answered, counter_reads_checked);
    $display("resets: %0d core reset edges, %0d AXI reset edges, %0d cycles",
             core_resets, axi_resets, cycle);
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
  function automatic void even_up();
    int newest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (event_open[lane])
        push_marker(lane);
      if (next_tag[lane] > newest)
        newest = next_tag[lane];
    end
    for (int lane = 0; lane < LANES; lane++)
      while (next_tag[lane] < newest)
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
    even_up();
    for (int lane = 0; lane < LANES; lane++)
      if (board.phase[lane] == LANE_FIRST && lane_queue[lane].size() == 0) begin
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
      $display("  lane %0d: %0d queued, valid %b ready %b, phase %0d, %0d events passed",
               lane, lane_queue[lane].size(), hit_valid[lane], hit_ready[lane],
               board.phase[lane], board.events[lane]);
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
    while (core_judged && !board.all_passing() && !all_positions() && waited < 2000) begin
      @(edge_done);
      waited++;
    end
    if (waited >= 2000)
      fail("bench: a lane sent no marker since the last core reset, the next reset waits");
  endtask

  function automatic bit all_positions();
    for (int lane = 0; lane < LANES; lane++)
      if (board.phase[lane] == LANE_FIRST)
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
  // Every port sees tag once, or twice when every lane repeats it, and the
  // hits between the two markers come in the next event.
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
  // error addresses and table-window reads.
  task automatic test_axi();
    start_clean();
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
    axi_read(16'h4024);
    axi_read(16'h4100);
    axi_read(16'hFFFF);
    axi_write(16'h4024, 32'h1);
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
  endtask

  // AXI reset at every cycle around a write, then in a read and a clear.
  task automatic test_reset_axi();
    start_random();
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
      wait (board.phase[3] != LANE_FIRST);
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
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "spans":        test_spans();
      "backpressure": test_backpressure();
      "unequal":      test_unequal();
      "single_lane":  test_single_lane();
      "axi":          test_axi();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "reset_both":   test_reset_both();
      "model_cases":  test_model_cases();
      "random":       test_random_mix();
      "skip_tag":     test_skip_tag();
      "repeat_tag":   test_repeat_tag();
      "counter_wrap": test_counter_wrap();
      default:        fail($sformatf("no test named %s", test_name));
    endcase
    wait_cycles(5);
    finish_run();
  end

endmodule
