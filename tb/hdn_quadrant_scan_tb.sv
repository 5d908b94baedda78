`timescale 1ns/1ps

module hdn_quadrant_scan_tb;
  localparam int CHAINS = 4;
  localparam int EXTRA_CYCLES = 512;

  // SHIFT CLOCK
  // 40 ns as in shift mode. scan_out is sampled and scan_in driven at the
  // falling edge.
  logic clk = 1'b0;
  always #20 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [447:0] eng_data;
  wire [15:0] eng_eoe;
  wire [15:0] eng_valid;
  wire [1:0] lane_ready;

  // Reset is held asserted, so every flop must take its scan input over
  // the synchronous reset.
  hdn_quadrant dut (
    .clk(clk),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_valid(2'b0),
    .lane_eoe(2'b0),
    .lane_hit(56'b0),
    .lane_span(32'b0),
    .lane_ready(lane_ready),
    .eng_valid(eng_valid),
    .eng_eoe(eng_eoe),
    .eng_data(eng_data),
    .eng_ready(16'b0)
  );

  // FLUSH
  // Every flop starts unknown. A chain's length is the count of edges
  // before its first known bit leaves scan_out, and from then on each bit
  // must be the one sent that many edges earlier. The lengths must add up
  // to the netlist's scan flop count.
  int unsigned flops = 0;
  int unsigned seed = 1;
  bit sent [CHAINS][$];
  int length [CHAINS];
  int checked [CHAINS];
  int errors = 0;

  initial begin
    int cycles;
    int total;
    logic value;
    bit expected;

    if (!$value$plusargs("flops=%d", flops) || flops == 0) begin
      $error("the scan flop count is missing (+flops=N)");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      checked[chain] = 0;
    end
    cycles = flops + EXTRA_CYCLES;

    for (int edges = 0; edges < cycles; edges++) begin
      if (edges > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = scan_out[chain];
        if (length[chain] < 0 && value !== 1'bx) begin
          length[chain] = edges;
        end
        if (length[chain] >= 0) begin
          expected = sent[chain][edges - length[chain]];
          if (value !== expected) begin
            if (errors < 10) begin
              $display("chain %0d: bit %0d leaves as %b, sent as %b", chain, edges - length[chain], value, expected);
            end
            errors++;
          end
          checked[chain]++;
        end
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
    end

    // VERDICT
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
      if (length[chain] <= 0 || checked[chain] < EXTRA_CYCLES) begin
        $error("chain %0d was not flushed", chain);
        errors++;
      end
      total += length[chain];
    end
    if (total != flops) begin
      $error("the chains hold %0d flops, the netlist %0d", total, flops);
      errors++;
    end
    if (errors != 0) begin
      $error("SCAN FAIL: %0d errors", errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end
endmodule
