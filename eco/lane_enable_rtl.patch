diff -ruN a/rtl/hdn_axi_regs.sv b/rtl/hdn_axi_regs.sv
--- a/rtl/hdn_axi_regs.sv
+++ b/rtl/hdn_axi_regs.sv
@@ -1,4 +1,4 @@
-// AXI4-Lite slave for the table writes, the hit counters and the counter clear.
+// AXI4-Lite slave for the table writes, the hit counters, the counter clear and the lane enables.
 module hdn_axi_regs
   import hdn_pkg::*;
 (
@@ -26,6 +26,7 @@
   input  logic                    s_axi_rready,
   output logic [31:0]             s_axi_rdata,
   output logic [1:0]              s_axi_rresp,
+  output logic [LANES-1:0]        lane_enable,
 
   // CORE DOMAIN
   input  logic                    clk,
@@ -41,6 +42,7 @@
 
   localparam logic [15:5] COUNTER_BASE = 11'h200;  // 0x4000 to 0x401C
   localparam logic [15:2] CLEAR_ADDR   = 14'h1008; // 0x4020
+  localparam logic [15:2] ENABLE_ADDR  = 14'h1009; // 0x4024
 
   // Both clocks come from one source with their rising edges aligned, so
   // every crossing below is an ordinary timed path. Table writes and the
@@ -58,6 +60,7 @@
   logic              bvalid_q;
   logic              rvalid_q;
   logic              error_q;
+  logic [LANES-1:0]  enable_q;
 
   logic              awready_next;
   logic              wready_next;
@@ -86,6 +89,8 @@
   logic [15:2]       ar_addr_q;
   logic [31:0]       r_data_q;
   logic [31:0]       r_data_next;
+  (* keep *)
+  logic [31:0]       counter_word;
   logic              aw_clk;
   logic              w_clk;
   logic              ar_clk;
@@ -94,9 +99,11 @@
   // DECODE
   logic              write_table;
   logic              write_clear;
+  logic              write_enable;
   logic              write_to_core;
   logic              read_counter;
   logic              read_clear;
+  logic              read_enable;
 
   // CORE DOMAIN
   logic              done_q;
@@ -115,9 +122,11 @@
   // ADDRESS DECODE
   assign write_table   = (aw_addr_q[15:14] == 2'b00);
   assign write_clear   = (aw_addr_q == CLEAR_ADDR);
+  assign write_enable  = (aw_addr_q == ENABLE_ADDR);
   assign write_to_core = write_table | (write_clear & w_strb_q[0] & w_data_q[0]);
   assign read_counter  = (ar_addr_q[15:5] == COUNTER_BASE);
   assign read_clear    = (ar_addr_q == CLEAR_ADDR);
+  assign read_enable   = (ar_addr_q == ENABLE_ADDR);
 
   // ACCESS SEQUENCE
   // A write waits until the core has dropped done for the last request.
@@ -136,11 +145,11 @@
         request_next = 1'b1;
       end else begin
         bvalid_next = 1'b1;
-        error_next  = ~write_clear;
+        error_next  = ~(write_clear | write_enable);
       end
     end else if (serve_read) begin
       rvalid_next = 1'b1;
-      error_next  = ~(read_counter | read_clear);
+      error_next  = ~(read_counter | read_clear | read_enable);
     end
 
     if (request_q && done_q) begin
@@ -202,6 +211,17 @@
     end
   end
 
+  // LANE ENABLES
+  // Loaded at the edge that launches the write, one AXI cycle after the later
+  // of the AW and W handshakes. Only the AXI reset loads the reset value.
+  always_ff @(posedge s_axi_aclk) begin
+    if (!axi_rst_n) begin
+      enable_q <= '1;
+    end else if (launch_write && write_enable && w_strb_q[0]) begin
+      enable_q <= w_data_q[LANES-1:0];
+    end
+  end
+
   // HOLDING REGISTERS
   hdn_clock_gate u_aw_gate (
     .clk         (s_axi_aclk),
@@ -246,7 +266,10 @@
 
   // The counter is sampled one AXI cycle after the AR handshake, so every hit
   // accepted before the handshake has reached it.
-  assign r_data_next = read_counter ? hit_count_q[ar_addr_q[4:2]] : 32'd0;
+  // The counter word keeps its own net, so that a layout built before the
+  // enable register can take the new read data from its existing multiplexer.
+  assign counter_word = read_counter ? hit_count_q[ar_addr_q[4:2]] : 32'd0;
+  assign r_data_next  = counter_word | {{(32-LANES){1'b0}}, enable_q & {LANES{read_enable}}};
 
   always_ff @(posedge r_clk) begin
     r_data_q <= r_data_next;
@@ -298,6 +321,8 @@
   assign s_axi_bvalid  = bvalid_q & axi_rst_pin_n & axi_rst_n;
   assign s_axi_rvalid  = rvalid_q & axi_rst_pin_n & axi_rst_n;
 
+  assign lane_enable      = enable_q;
+
   assign table_write      = table_write_q;
   assign table_write_mask = w_strb_q;
   assign table_write_addr = aw_addr_q[10:2];
diff -ruN a/rtl/hdn_lane_in.sv b/rtl/hdn_lane_in.sv
--- a/rtl/hdn_lane_in.sv
+++ b/rtl/hdn_lane_in.sv
@@ -6,6 +6,7 @@
   input  logic             rst_n,
   input  logic             rst_next_n,          // value of rst_n after the next edge
   input  logic             scan_en,
+  input  logic             lane_enable,         // from the AXI domain, timed
 
   // LANE PORT
   input  logic             hit_valid,
@@ -27,6 +28,7 @@
   output logic             head_valid,
   output logic             head_eoe,
   output logic [HIT_W-1:0] head_data,
+  output logic             head_enable,         // lane enable when the head was accepted
   input  logic             head_pop,
 
   // HIT COUNTER
@@ -72,6 +74,7 @@
   logic [1:0]       entry_write;
   logic [HIT_W-1:0] entry_data_in;
   logic [1:0]       entry_eoe;
+  logic [1:0]       entry_enable;
   logic [HIT_W-1:0] entry_data [2];
 
   // LANE HANDSHAKE
@@ -163,6 +166,7 @@
   for (genvar k = 0; k < 2; k++) begin : gen_entry
     logic             gated_clk;
     logic             eoe_q;
+    logic             enable_q;
     logic [HIT_W-1:0] data_q;
 
     assign entry_write[k] = push & (write_ptr_q == 1'(k));
@@ -175,17 +179,20 @@
     );
 
     always_ff @(posedge gated_clk) begin
-      eoe_q  <= hit_eoe;
-      data_q <= entry_data_in;
+      eoe_q    <= hit_eoe;
+      enable_q <= lane_enable;
+      data_q   <= entry_data_in;
     end
 
-    assign entry_eoe[k]  = eoe_q;
+    assign entry_eoe[k]    = eoe_q;
+    assign entry_enable[k] = enable_q;
     assign entry_data[k] = data_q;
   end
 
-  assign head_valid = (count_q != 2'd0);
-  assign head_eoe   = entry_eoe[read_ptr_q];
-  assign head_data  = entry_data[read_ptr_q];
+  assign head_valid  = (count_q != 2'd0);
+  assign head_eoe    = entry_eoe[read_ptr_q];
+  assign head_data   = entry_data[read_ptr_q];
+  assign head_enable = entry_enable[read_ptr_q];
 
   // LEAD LIMIT
   // Each copy in the mask lags its lane's tag by a few cycles, so it can only
diff -ruN a/rtl/hdn_lookup.sv b/rtl/hdn_lookup.sv
--- a/rtl/hdn_lookup.sv
+++ b/rtl/hdn_lookup.sv
@@ -12,6 +12,7 @@
   input  logic                    head_valid,
   input  logic                    head_eoe,
   input  logic [HIT_W-1:0]        head_data,
+  input  logic                    head_enable,
   output logic                    head_pop,
 
   // TABLE READ PORT
@@ -31,11 +32,14 @@
 
   logic               flight_valid_q;
   logic               flight_eoe_q;
+  logic               flight_enable_q;
   logic [HIT_W-1:0]   flight_hit_q;
 
   logic [COUNT_W:0]   fifo_level_next;
   logic               credit;
   logic               issue;
+  logic               discard;
+  logic [SPAN_W-1:0]  read_span;
 
   logic [TABLE_DATA_W-SPAN_W-1:0] unused_table_bits;
 
@@ -63,8 +67,9 @@
   end
 
   always_ff @(posedge clk) begin
-    flight_eoe_q <= head_eoe;
-    flight_hit_q <= head_data;
+    flight_eoe_q    <= head_eoe;
+    flight_enable_q <= head_enable;
+    flight_hit_q    <= head_data;
   end
 
   // FIFO WRITE
@@ -74,7 +79,16 @@
   assign fifo_push = flight_valid_q;
   assign fifo_eoe  = flight_eoe_q;
   assign fifo_hit  = flight_hit_q;
-  assign fifo_span = read_data[SPAN_W-1:0] & {SPAN_W{~flight_eoe_q}};
+  assign read_span = read_data[SPAN_W-1:0] & {SPAN_W{~flight_eoe_q}};
+
+  // A hit accepted on a disabled lane leaves with col_lo at 16 or more and
+  // col_hi at 15 or less, an empty span, so the level-1 node drops it.
+  assign discard   = ~flight_enable_q & ~flight_eoe_q;
+  assign fifo_span = {read_span[SPAN_W-1:2*BOUND_W],
+                      read_span[2*BOUND_W-1] & ~discard,
+                      read_span[2*BOUND_W-2:BOUND_W],
+                      read_span[BOUND_W-1] | discard,
+                      read_span[BOUND_W-2:0]};
 
   assign unused_table_bits = read_data[TABLE_DATA_W-1:SPAN_W];
 
diff -ruN a/rtl/hdn_top.sv b/rtl/hdn_top.sv
--- a/rtl/hdn_top.sv
+++ b/rtl/hdn_top.sv
@@ -70,11 +70,13 @@
   logic                          start;
   logic [31:0]                   tag_present;
   logic [LANES-1:0]              hit_accept;
+  logic [LANES-1:0]              lane_enable;
 
   // LOOKUP
   logic [LANES-1:0]              head_valid;
   logic [LANES-1:0]              head_eoe;
   logic [LANES-1:0][HIT_W-1:0]   head_data;
+  logic [LANES-1:0]              head_enable;
   logic [LANES-1:0]              head_pop;
   logic [LANES-1:0]              read_enable;
   logic [LANES-1:0][TABLE_ADDR_W-1:0] read_addr;
@@ -151,6 +153,7 @@
       .rst_n            (core_rst_n),
       .rst_next_n       (core_rst_next_n),
       .scan_en          (scan_en),
+      .lane_enable      (lane_enable[n]),
       .hit_valid        (hit_valid[n]),
       .hit_eoe          (hit_eoe[n]),
       .hit_data         (hit_data[n*HIT_W +: HIT_W]),
@@ -166,6 +169,7 @@
       .head_valid       (head_valid[n]),
       .head_eoe         (head_eoe[n]),
       .head_data        (head_data[n]),
+      .head_enable      (head_enable[n]),
       .head_pop         (head_pop[n]),
       .hit_accept       (hit_accept[n])
     );
@@ -176,6 +180,7 @@
       .head_valid  (head_valid[n]),
       .head_eoe    (head_eoe[n]),
       .head_data   (head_data[n]),
+      .head_enable (head_enable[n]),
       .head_pop    (head_pop[n]),
       .table_write (table_write[n]),
       .read_enable (read_enable[n]),
@@ -412,6 +417,7 @@
     .s_axi_rready     (s_axi_rready),
     .s_axi_rdata      (s_axi_rdata),
     .s_axi_rresp      (s_axi_rresp),
+    .lane_enable      (lane_enable),
     .clk              (clk),
     .rst_n            (core_rst_n),
     .hit_accept       (hit_accept),
