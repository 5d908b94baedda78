`timescale 1ns/1ps

module hdn_xcheck_tb;
  localparam int LANES = 8;
  localparam int PORTS = 64;
  localparam int TABLE_ENTRIES = 4;      // entries written and read on each lane
  localparam int EVENTS = 24;
  localparam int WATCHDOG_CYCLES = 20000;

  // Core registers take their reset at the fourth edge after the first that
  // samples rst_n low, and the AXI registers at the second AXI edge, so every
  // control output must be known from the fifth clk edge on.
  localparam int ARM_EDGE = 5;

  // CLOCKS
  // Every output is checked 10 ps before each clk edge, rising and falling.
  // Inputs change at the falling edge.
  real period_ns = 12.5;
  int unsigned seed = 1;
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  bit axi_edge = 1'b0;
  event sample_rise;
  event sample_fall;
  longint edges = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    forever begin
      #(period_ns / 2.0 - 0.01);
      axi_edge = !s_axi_aclk;
      -> sample_rise;
      #0.01;
      s_axi_aclk = ~s_axi_aclk;
      clk = 1'b1;
      edges++;
      #(period_ns / 2.0 - 0.01);
      -> sample_fall;
      #0.01;
      clk = 1'b0;
    end
  end

  // DESIGN
  logic           rst_n = 1'b0;
  logic           s_axi_aresetn = 1'b0;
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

  // CONTROL OUTPUTS
  // scan_out is left out: each chain ends on a data flop with no reset, and
  // its value is test data that only shift mode reads.
  localparam int OUTPUTS = 7;
  string output_name [OUTPUTS] = '{"hit_ready", "eng_valid", "s_axi_awready", "s_axi_wready",
                                   "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"};
  int errors = 0;
  int checks = 0;
  int unknown_count [OUTPUTS] = '{default: 0};
  longint last_unknown [OUTPUTS];

  task automatic check_known(int index, logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (unknown_count[index] == 0)
        $error("%s is unknown (%b) before clk edge %0d at %0t", output_name[index], value, edges + 1, $time);
      unknown_count[index]++;
      last_unknown[index] = edges + 1;
    end
  endtask

  task automatic check_outputs();
    if (edges < ARM_EDGE)
      return;
    checks++;
    check_known(0, 64'(hit_ready));
    check_known(1, eng_valid);
    check_known(2, 64'(s_axi_awready));
    check_known(3, 64'(s_axi_wready));
    check_known(4, 64'(s_axi_arready));
    check_known(5, 64'(s_axi_bvalid));
    check_known(6, 64'(s_axi_rvalid));
  endtask

  // Transfers are counted so that a run that moved nothing shows as such.
  longint lane_transfers = 0;
  longint engine_transfers = 0;

  always @(sample_rise) begin
    check_outputs();
    lane_transfers += $countones(hit_valid & hit_ready);
    engine_transfers += $countones(eng_valid & eng_ready);
  end
  always @(sample_fall) check_outputs();

  // AXI MASTER
  // Handshakes are seen at the sample before an s_axi_aclk rising edge.
  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    while (!(address_done && data_done)) begin
      @(sample_rise);
      if (axi_edge && s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (axi_edge && s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      @(negedge clk);
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
    end
    s_axi_bready = 1'b1;
    do
      @(sample_rise);
    while (!(axi_edge && s_axi_bvalid === 1'b1));
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address);
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do
      @(sample_rise);
    while (!(axi_edge && s_axi_arready === 1'b1));
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do
      @(sample_rise);
    while (!(axi_edge && s_axi_rvalid === 1'b1));
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  // HIT LANES
  // Each lane sends a lone marker for alignment, then events of a few hits
  // and a marker. Hits index only the table entries that were written,
  // since the tables are unknown after power-up.
  typedef struct {
    bit eoe;
    bit [27:0] data;
  } lane_item_t;

  lane_item_t lane_queue[LANES][$];
  bit traffic = 1'b0;

  function automatic bit [27:0] hit_word(int lane, int tag);
    bit [9:0] x = 10'($urandom_range(0, 31));
    bit [9:0] y = {4'($urandom_range(0, TABLE_ENTRIES - 1)), 6'($urandom)};
    return {3'(lane), x, y, 5'(tag)};
  endfunction

  task automatic fill_lanes(int first_tag);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].push_back('{eoe: 1'b1, data: 28'(first_tag % 32)});
      for (int event_index = 1; event_index <= EVENTS; event_index++) begin
        int tag = (first_tag + event_index) % 32;
        repeat ($urandom_range(0, 3))
          lane_queue[lane].push_back('{eoe: 1'b0, data: hit_word(lane, tag)});
        lane_queue[lane].push_back('{eoe: 1'b1, data: 28'(tag)});
      end
    end
  endtask

  function automatic int pending();
    int count = 0;
    for (int lane = 0; lane < LANES; lane++)
      count += lane_queue[lane].size();
    return count;
  endfunction

  initial begin
    bit [LANES-1:0] taken;
    forever begin
      @(sample_rise);
      taken = hit_valid & hit_ready;
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (taken[lane])
          void'(lane_queue[lane].pop_front());
        if (taken[lane] || !hit_valid[lane]) begin
          hit_valid[lane] = traffic && lane_queue[lane].size() > 0 && $urandom_range(0, 3) != 0;
          if (hit_valid[lane]) begin
            hit_eoe[lane] = lane_queue[lane][0].eoe;
            hit_data[28 * lane +: 28] = lane_queue[lane][0].data;
          end
        end
      end
      eng_ready = {$urandom, $urandom};
    end
  end

  // RUN
  initial begin
    longint start;

    // Both resets from power-up, every register unknown
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8) @(negedge clk);

    // Tables for the entries that hits read
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
        automatic bit [4:0] col_lo = 5'($urandom_range(0, 31));
        automatic bit [4:0] row_lo = 5'($urandom_range(0, 31));
        automatic bit [4:0] col_hi = 5'($urandom_range(col_lo, 31));
        automatic bit [4:0] row_hi = 5'($urandom_range(row_lo, 31));
        axi_write(16'(lane << 11 | entry << 2), {12'($urandom), row_hi, row_lo, col_hi, col_lo});
      end
    end

    // Traffic with counter reads
    fill_lanes(0);
    traffic = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      repeat ($urandom_range(10, 30)) @(negedge clk);
      axi_read(16'h4000 + 16'(4 * lane));
    end
    axi_write(16'h4020, 32'h1);

    // Core reset in mid-traffic, then more events
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    fill_lanes(8);
    repeat (200) @(negedge clk);

    // AXI reset with a read pending
    fork
      axi_read(16'h4004);
      begin
        repeat (3) @(negedge clk);
        s_axi_aresetn = 1'b0;
        repeat (4) @(negedge clk);
        s_axi_aresetn = 1'b1;
      end
    join_any
    disable fork;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    repeat (50) @(negedge clk);
    axi_read(16'h4008);

    // Drain
    start = edges;
    while (edges - start < 2000 && pending() > 0)
      @(negedge clk);
    repeat (100) @(negedge clk);

    $display("XCHECK %0d samples of the control outputs over %0d clk edges, %0d unknown", checks, edges, errors);
    $display("XCHECK %0d lane transfers, %0d engine port transfers", lane_transfers, engine_transfers);
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_count[index] > 0)
        $display("XCHECK %s unknown at %0d samples, the last before clk edge %0d", output_name[index],
                 unknown_count[index], last_unknown[index]);
    if (errors == 0 && lane_transfers > 0 && engine_transfers > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    wait (edges >= WATCHDOG_CYCLES);
    $error("watchdog: the run did not end within %0d clk edges", WATCHDOG_CYCLES);
    $display("XCHECK FAIL");
    $finish;
  end
endmodule
