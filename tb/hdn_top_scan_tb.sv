`timescale 1ns/1ps

module hdn_top_scan_tb;
  localparam int CHAINS = 21;
  localparam int EXTRA_CYCLES = 512;

  // SHIFT CLOCKS
  // Both clocks run at 40 ns with rising edges aligned, as in shift mode.
  // scan_out is sampled and scan_in driven at the falling edge.
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  always #20 begin
    clk = ~clk;
    s_axi_aclk = ~s_axi_aclk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [7:0] hit_ready;
  wire [63:0] eng_valid;
  wire [63:0] eng_eoe;
  wire [1791:0] eng_data;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  // Both resets are held asserted, so every flop must take its scan input
  // over its synchronous reset.
  hdn_top dut (
    .clk(clk),
    .rst_n(1'b0),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(1'b0),
    .hit_valid(8'b0),
    .hit_eoe(8'b0),
    .hit_data(224'b0),
    .hit_ready(hit_ready),
    .eng_valid(eng_valid),
    .eng_eoe(eng_eoe),
    .eng_data(eng_data),
    .eng_ready(64'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(16'b0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'b0),
    .s_axi_wstrb(4'b0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(16'b0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FLUSH
  // Every flop starts unknown. A chain's length is the count of edges
  // before its first known bit leaves scan_out, and from then on each bit
  // must be the one sent that many edges earlier. Each length must equal
  // the scan flops traced along that chain in the netlist (+chainN=), and
  // the lengths must add up to the netlists' scan flop count (+flops=).
  int unsigned flops = 0;
  int unsigned seed = 1;
  int expected [CHAINS];
  bit sent [CHAINS][$];
  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int errors = 0;

  initial begin
    int cycles;
    int longest;
    int total;
    logic value;
    bit bit_sent;

    if (!$value$plusargs("flops=%d", flops) || flops == 0) begin
      $error("the scan flop count is missing (+flops=N)");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), expected[chain]) || expected[chain] <= 0) begin
        $error("the traced length of chain %0d is missing (+chain%0d=N)", chain, chain);
        $finish;
      end
      longest = (expected[chain] > longest) ? expected[chain] : longest;
      length[chain] = -1;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycles = longest + EXTRA_CYCLES;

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
          bit_sent = sent[chain][edges - length[chain]];
          if (value !== bit_sent) begin
            if (errors < 10) begin
              $display("chain %0d: bit %0d leaves as %b, sent as %b", chain, edges - length[chain], value, bit_sent);
            end
            mismatches[chain]++;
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
      if (length[chain] == expected[chain] && mismatches[chain] == 0 && checked[chain] >= EXTRA_CYCLES) begin
        $display("chain %0d: %0d flops, %0d traced, %0d bits checked, PASS", chain, length[chain], expected[chain],
                 checked[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d traced, %0d bits checked, %0d wrong, FAIL", chain, length[chain],
                 expected[chain], checked[chain], mismatches[chain]);
        errors++;
      end
      total += length[chain];
    end
    $display("chains: %0d flops in all, %0d in the netlists", total, flops);
    if (total != flops) begin
      $error("the chains hold %0d flops, the netlists %0d", total, flops);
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
