// AXI4-Lite slave for the table writes, the hit counters, the counter clear, the lane enables and the lane status.
module hdn_axi_regs
  import hdn_pkg::*;
(
  // AXI DOMAIN
  input  logic                    s_axi_aclk,
  input  logic                    axi_rst_n,      // synchronized AXI reset
  input  logic                    axi_rst_pin_n,  // s_axi_aresetn before synchronization
  input  logic                    core_running,   // core reset stages all released
  input  logic                    scan_en,

  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [15:0]             s_axi_awaddr,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  output logic [1:0]              s_axi_bresp,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  input  logic [15:0]             s_axi_araddr,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic [LANES-1:0]        lane_enable,
  input  logic [LANES-1:0]        lane_status,    // core domain, registered

  // CORE DOMAIN
  input  logic                    clk,
  input  logic                    rst_n,          // core reset, last pipeline stage
  input  logic [LANES-1:0]        hit_accept,     // one registered pulse per accepted hit

  // TABLE WRITE PORTS
  output logic [LANES-1:0]        table_write,
  output logic [3:0]              table_write_mask,
  output logic [TABLE_ADDR_W-1:0] table_write_addr,
  output logic [TABLE_DATA_W-1:0] table_write_data
);

  localparam logic [15:5] COUNTER_BASE = 11'h200;  // 0x4000 to 0x401C
  localparam logic [15:2] CLEAR_ADDR   = 14'h1008; // 0x4020
  localparam logic [15:2] ENABLE_ADDR  = 14'h1009; // 0x4024
  localparam logic [15:2] STATUS_ADDR  = 14'h100A; // 0x4028

  // Both clocks come from one source with their rising edges aligned, so
  // every crossing below is an ordinary timed path. Table writes and the
  // clear use a four-phase request and done handshake, and counter reads
  // sample the counters directly.

  // AXI DOMAIN STATE
  logic              awready_q;
  logic              wready_q;
  logic              arready_q;
  logic              aw_full_q;
  logic              w_full_q;
  logic              ar_full_q;
  logic              request_q;
  logic              bvalid_q;
  logic              rvalid_q;
  logic              error_q;
  logic [LANES-1:0]  enable_q;

  logic              awready_next;
  logic              wready_next;
  logic              arready_next;
  logic              aw_full_next;
  logic              w_full_next;
  logic              ar_full_next;
  logic              request_next;
  logic              bvalid_next;
  logic              rvalid_next;
  logic              error_next;

  logic              aw_take;
  logic              w_take;
  logic              ar_take;
  logic              idle;
  logic              idle_next;
  logic              launch_write;
  logic              serve_read;
  logic              accept_allowed;

  // HOLDING REGISTERS
  logic [15:2]       aw_addr_q;
  logic [31:0]       w_data_q;
  logic [3:0]        w_strb_q;
  logic [15:2]       ar_addr_q;
  logic [31:0]       r_data_q;
  logic [31:0]       r_data_next;
  logic              aw_clk;
  logic              w_clk;
  logic              ar_clk;
  logic              r_clk;

  // DECODE
  logic              write_table;
  logic              write_clear;
  logic              write_enable;
  logic              write_to_core;
  logic              read_counter;
  logic              read_clear;
  logic              read_enable;
  logic              read_status;

  // CORE DOMAIN
  logic              done_q;
  logic [LANES-1:0]  table_write_q;
  logic              clear_q;
  logic              clear_request;
  logic [LANES-1:0][3:0]  count_low_q;
  logic [LANES-1:0][27:0] count_high_q;
  logic [LANES-1:0]  count_carry;
  logic [LANES-1:0]  count_high_clk;

  logic [3:0]        unused_addr_bits;

  // HANDSHAKES
  assign aw_take = s_axi_awvalid & awready_q;
  assign w_take  = s_axi_wvalid & wready_q;
  assign ar_take = s_axi_arvalid & arready_q;

  // ADDRESS DECODE
  assign write_table   = (aw_addr_q[15:14] == 2'b00);
  assign write_clear   = (aw_addr_q == CLEAR_ADDR);
  assign write_enable  = (aw_addr_q == ENABLE_ADDR);
  assign write_to_core = write_table | (write_clear & w_strb_q[0] & w_data_q[0]);
  assign read_counter  = (ar_addr_q[15:5] == COUNTER_BASE);
  assign read_clear    = (ar_addr_q == CLEAR_ADDR);
  assign read_enable   = (ar_addr_q == ENABLE_ADDR);
  assign read_status   = (ar_addr_q == STATUS_ADDR);

  // ACCESS SEQUENCE
  // A write waits until the core has dropped done for the last request.
  assign idle         = ~(request_q | bvalid_q | rvalid_q);
  assign launch_write = idle & aw_full_q & w_full_q & ~done_q;
  assign serve_read   = idle & ar_full_q & ~(aw_full_q & w_full_q);

  always_comb begin
    request_next = request_q;
    bvalid_next  = bvalid_q;
    rvalid_next  = rvalid_q;
    error_next   = error_q;

    if (launch_write) begin
      if (write_to_core) begin
        request_next = 1'b1;
      end else begin
        bvalid_next = 1'b1;
        error_next  = ~(write_clear | write_enable);
      end
    end else if (serve_read) begin
      rvalid_next = 1'b1;
      error_next  = ~(read_counter | read_clear | read_enable | read_status);
    end

    if (request_q && done_q) begin
      request_next = 1'b0;
      bvalid_next  = 1'b1;
      error_next   = 1'b0;
    end

    if (bvalid_q && s_axi_bready) begin
      bvalid_next = 1'b0;
    end

    if (rvalid_q && s_axi_rready) begin
      rvalid_next = 1'b0;
    end
  end

  assign idle_next    = ~(request_next | bvalid_next | rvalid_next);
  assign aw_full_next = ~launch_write & (aw_full_q | aw_take);
  assign w_full_next  = ~launch_write & (w_full_q | w_take);
  assign ar_full_next = ~serve_read & (ar_full_q | ar_take);

  // READY
  // Readies rise only after a valid has been seen, one access at a time,
  // and a pending write keeps the read waiting. They stay low while the core
  // reset is on its way or held, so no access is taken that the core cannot
  // see. The AXI reset pin reaches no flop here: the master holds its valids
  // low while the pin is low, so the synchronized reset is early enough.
  assign accept_allowed = core_running;

  assign awready_next = accept_allowed & idle_next & ~ar_full_next & ~aw_full_next & s_axi_awvalid;
  assign wready_next  = accept_allowed & idle_next & ~ar_full_next & ~w_full_next & s_axi_wvalid;
  assign arready_next = accept_allowed & idle_next & ~ar_full_next & ~aw_full_next & ~w_full_next
                      & s_axi_arvalid & ~s_axi_awvalid & ~s_axi_wvalid;

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
      aw_full_q <= 1'b0;
      w_full_q  <= 1'b0;
      ar_full_q <= 1'b0;
      request_q <= 1'b0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
      error_q   <= 1'b0;
    end else begin
      awready_q <= awready_next;
      wready_q  <= wready_next;
      arready_q <= arready_next;
      aw_full_q <= aw_full_next;
      w_full_q  <= w_full_next;
      ar_full_q <= ar_full_next;
      request_q <= request_next;
      bvalid_q  <= bvalid_next;
      rvalid_q  <= rvalid_next;
      error_q   <= error_next;
    end
  end

  // LANE ENABLES
  // Loaded at the edge that launches the write, one AXI cycle after the later
  // of the AW and W handshakes. Only the AXI reset loads the reset value.
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      enable_q <= '1;
    end else if (launch_write && write_enable && w_strb_q[0]) begin
      enable_q <= w_data_q[LANES-1:0];
    end
  end

  // HOLDING REGISTERS
  hdn_clock_gate u_aw_gate (
    .clk         (s_axi_aclk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  hdn_clock_gate u_w_gate (
    .clk         (s_axi_aclk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  hdn_clock_gate u_ar_gate (
    .clk         (s_axi_aclk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  hdn_clock_gate u_r_gate (
    .clk         (s_axi_aclk),
    .enable      (serve_read),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr_q <= s_axi_awaddr[15:2];
  end

  always_ff @(posedge w_clk) begin
    w_data_q <= s_axi_wdata;
    w_strb_q <= s_axi_wstrb;
  end

  always_ff @(posedge ar_clk) begin
    ar_addr_q <= s_axi_araddr[15:2];
  end

  // The counter is sampled one AXI cycle after the AR handshake, so every hit
  // accepted before the handshake has reached it.
  always_comb begin
    r_data_next = 32'd0;
    if (read_counter) begin
      r_data_next = {count_high_q[ar_addr_q[4:2]], count_low_q[ar_addr_q[4:2]]};
    end else if (read_enable) begin
      r_data_next[LANES-1:0] = enable_q;
    end else if (read_status) begin
      r_data_next[LANES-1:0] = lane_status;
    end
  end

  always_ff @(posedge r_clk) begin
    r_data_q <= r_data_next;
  end

  // CORE SIDE OF THE HANDSHAKE
  // The write or clear is performed when a request is seen with done low.
  // A core reset clears done, so a request still standing is performed again
  // after the reset with the same word, and still gets one response.
  assign clear_request = aw_addr_q[14];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q        <= 1'b0;
      table_write_q <= '0;
      clear_q       <= 1'b0;
    end else begin
      done_q  <= request_q;
      clear_q <= request_q & ~done_q & clear_request;
      for (int n = 0; n < LANES; n++) begin
        table_write_q[n] <= request_q & ~done_q & ~clear_request & (aw_addr_q[13:11] == 3'(n));
      end
    end
  end

  // HIT COUNTERS
  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (!rst_n || clear_q) begin
        count_low_q[n] <= '0;
      end else begin
        count_low_q[n] <= count_low_q[n] + {3'd0, hit_accept[n]};
      end
    end
  end

  // UPPER COUNTER BITS
  // The gate opens on a core reset and a clear too, because the upper bits
  // take their synchronous clear only on a gated edge.
  for (genvar n = 0; n < LANES; n++) begin : g_count
    assign count_carry[n] = hit_accept[n] & (count_low_q[n] == 4'hF);

    hdn_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (~rst_n | clear_q | count_carry[n]),
      .test_enable (scan_en),
      .gated_clk   (count_high_clk[n])
    );

    always_ff @(posedge count_high_clk[n]) begin
      if (!rst_n || clear_q) begin
        count_high_q[n] <= '0;
      end else begin
        count_high_q[n] <= count_high_q[n] + 28'd1;
      end
    end
  end

  // OUTPUTS
  assign s_axi_awready = awready_q;
  assign s_axi_wready  = wready_q;
  assign s_axi_arready = arready_q;
  assign s_axi_bresp   = {error_q, 1'b0};
  assign s_axi_rresp   = {error_q, 1'b0};
  assign s_axi_rdata   = r_data_q;

  // AXI4 wants both valids low during ARESETn, but the synchronizer resets
  // their flops two edges late. The pin covers the assertion, and the
  // synchronized reset covers the edges after a short one, until the flops
  // have been cleared.
  assign s_axi_bvalid  = bvalid_q & axi_rst_pin_n & axi_rst_n;
  assign s_axi_rvalid  = rvalid_q & axi_rst_pin_n & axi_rst_n;

  assign lane_enable = enable_q;

  assign table_write      = table_write_q;
  assign table_write_mask = w_strb_q;
  assign table_write_addr = aw_addr_q[10:2];
  assign table_write_data = w_data_q;

  assign unused_addr_bits = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};

endmodule
