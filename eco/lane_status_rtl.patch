diff -ru a/rtl/hdn_align.sv b/rtl/hdn_align.sv
--- a/rtl/hdn_align.sv
+++ b/rtl/hdn_align.sv
@@ -19,7 +19,10 @@
   output logic                   start,
   output logic [31:0]            tag_present,
   output logic [TAG_W-1:0]       network_position,
-  output logic                   any_joined
+  output logic                   any_joined,
+
+  // TO THE REGISTERS
+  output logic [LANES-1:0]       joined           // lane modes, as registered here
 );
 
   // Inputs and outputs are registered because the lanes are spread over the
@@ -180,5 +183,6 @@
   assign tag_present      = tag_present_q;
   assign network_position = network_position_q;
   assign any_joined       = any_joined_q;
+  assign joined           = joined_q;
 
 endmodule
diff -ru a/rtl/hdn_axi_regs.sv b/rtl/hdn_axi_regs.sv
--- a/rtl/hdn_axi_regs.sv
+++ b/rtl/hdn_axi_regs.sv
@@ -1,4 +1,4 @@
-// AXI4-Lite slave for the table writes, the hit counters, the counter clear and the lane enables.
+// AXI4-Lite slave for the table writes, the hit counters, the counter clear, the lane enables and the lane status.
 module hdn_axi_regs
   import hdn_pkg::*;
 (
@@ -27,6 +27,7 @@
   output logic [31:0]             s_axi_rdata,
   output logic [1:0]              s_axi_rresp,
   output logic [LANES-1:0]        lane_enable,
+  input  logic [LANES-1:0]        lane_status,    // core domain, registered
 
   // CORE DOMAIN
   input  logic                    clk,
@@ -43,6 +44,7 @@
   localparam logic [15:5] COUNTER_BASE = 11'h200;  // 0x4000 to 0x401C
   localparam logic [15:2] CLEAR_ADDR   = 14'h1008; // 0x4020
   localparam logic [15:2] ENABLE_ADDR  = 14'h1009; // 0x4024
+  localparam logic [15:2] STATUS_ADDR  = 14'h100A; // 0x4028
 
   // Both clocks come from one source with their rising edges aligned, so
   // every crossing below is an ordinary timed path. Table writes and the
@@ -72,6 +74,8 @@
   logic              bvalid_next;
   logic              rvalid_next;
   logic              error_next;
+  (* keep *) logic   error_load;     // response flag as the other registers load it
+  logic              error_status;
 
   logic              aw_take;
   logic              w_take;
@@ -88,7 +92,8 @@
   logic [3:0]        w_strb_q;
   logic [15:2]       ar_addr_q;
   logic [31:0]       r_data_q;
-  logic [31:0]       r_data_next;
+  (* keep *) logic [31:0] r_data_next; // read data of the other registers
+  logic [31:0]       r_data_status;
   logic              aw_clk;
   logic              w_clk;
   logic              ar_clk;
@@ -102,6 +107,7 @@
   logic              read_counter;
   logic              read_clear;
   logic              read_enable;
+  logic              read_status;
 
   // CORE DOMAIN
   logic              done_q;
@@ -128,6 +134,7 @@
   assign read_counter  = (ar_addr_q[15:5] == COUNTER_BASE);
   assign read_clear    = (ar_addr_q == CLEAR_ADDR);
   assign read_enable   = (ar_addr_q == ENABLE_ADDR);
+  assign read_status   = (ar_addr_q == STATUS_ADDR);
 
   // ACCESS SEQUENCE
   // A write waits until the core has dropped done for the last request.
@@ -197,7 +204,6 @@
       request_q <= 1'b0;
       bvalid_q  <= 1'b0;
       rvalid_q  <= 1'b0;
-      error_q   <= 1'b0;
     end else begin
       awready_q <= awready_next;
       wready_q  <= wready_next;
@@ -208,10 +214,23 @@
       request_q <= request_next;
       bvalid_q  <= bvalid_next;
       rvalid_q  <= rvalid_next;
-      error_q   <= error_next;
     end
   end
 
+  // STATUS READ
+  // The status register is added behind the load values of the other
+  // registers' read data and response flag, which are kept as nets of their
+  // own, so that the change can be made on the released layout from its spare
+  // cells and its existing gates. With the status address the other registers
+  // give 0 and SLVERR.
+  assign r_data_status = {r_data_next[31:LANES], r_data_next[LANES-1:0] | (lane_status & {LANES{read_status}})};
+  assign error_load    = axi_rst_n & error_next;
+  assign error_status  = error_load & ~(serve_read & read_status);
+
+  always_ff @(posedge s_axi_aclk) begin
+    error_q <= error_status;
+  end
+
   // LANE ENABLES
   // Loaded at the edge that launches the write, one AXI cycle after the later
   // of the AW and W handshakes. Only the AXI reset loads the reset value.
@@ -277,7 +296,7 @@
   end
 
   always_ff @(posedge r_clk) begin
-    r_data_q <= r_data_next;
+    r_data_q <= r_data_status;
   end
 
   // CORE SIDE OF THE HANDSHAKE
diff -ru a/rtl/hdn_top.sv b/rtl/hdn_top.sv
--- a/rtl/hdn_top.sv
+++ b/rtl/hdn_top.sv
@@ -73,6 +73,7 @@
   logic [31:0]                   tag_present;
   logic [TAG_W-1:0]              network_position;
   logic                          any_joined;
+  logic [LANES-1:0]              lane_status;
   logic [LANES-1:0]              hit_accept;
   logic [LANES-1:0]              lane_enable;
 
@@ -226,7 +227,8 @@
     .start            (start),
     .tag_present      (tag_present),
     .network_position (network_position),
-    .any_joined       (any_joined)
+    .any_joined       (any_joined),
+    .joined           (lane_status)
   );
 
   // LEVEL 1, COLUMN BIT 4
@@ -427,6 +429,7 @@
     .s_axi_rdata      (s_axi_rdata),
     .s_axi_rresp      (s_axi_rresp),
     .lane_enable      (lane_enable),
+    .lane_status      (lane_status),
     .clk              (clk),
     .rst_n            (core_rst_n),
     .hit_accept       (hit_accept),
