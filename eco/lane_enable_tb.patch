diff -ruN a/tb/hdn_ref_model.sv b/tb/hdn_ref_model.sv
--- a/tb/hdn_ref_model.sv
+++ b/tb/hdn_ref_model.sv
@@ -88,7 +88,7 @@
 
   // REGISTER MAP
 
-  typedef enum int { AREA_TABLE, AREA_COUNTER, AREA_CLEAR, AREA_NONE } area_e;
+  typedef enum int { AREA_TABLE, AREA_COUNTER, AREA_CLEAR, AREA_ENABLE, AREA_NONE } area_e;
 
   function automatic area_e area_of(bit [15:0] address);
     if (address < 16'h4000)
@@ -97,6 +97,8 @@
       return AREA_COUNTER;
     if (address < 16'h4024)
       return AREA_CLEAR;
+    if (address < 16'h4028)
+      return AREA_ENABLE;
     return AREA_NONE;
   endfunction
 
@@ -170,6 +172,7 @@
     bit eoe;
     bit [27:0] data;
     longint cycle;
+    bit enabled;                        // lane enable at the lane transfer
   } transfer_t;
 
   class hdn_scoreboard;
@@ -210,6 +213,12 @@
     bit lead_sixteen[LANES][LANES];
     bit lead_made[LANES][LANES];
 
+    // lane enable register
+    bit [LANES-1:0] enable;
+    bit [LANES-1:0] enable_next;
+    longint enable_due;
+    longint disabled_hits[LANES];
+
     // counters
     longint clear_low[LANES];
     longint clear_high[LANES];
@@ -233,7 +242,10 @@
       errors = 0;
       next_id = 1;
       counters_known = 1'b1;
+      enable = '1;
+      enable_due = -1;
       for (int lane = 0; lane < LANES; lane++) begin
+        disabled_hits[lane] = 0;
         accepted_hits[lane] = 0;
         accepted_markers[lane] = 0;
         clear_low[lane] = 0;
@@ -359,6 +371,10 @@
           clear_low[lane] = accepted_hits[lane];
           counter_offset[lane] = 0;
         end
+      if (write.area == AREA_ENABLE && strobe[0]) begin
+        enable_next = data[LANES-1:0];
+        enable_due = cycle + 2;
+      end
       pending.push_back(write);
     endfunction
 
@@ -398,6 +414,23 @@
       pending.delete();
     endfunction
 
+    // LANE ENABLE
+
+    // A write accepted at edge C loads the register at C+2, after that
+    // edge's lane transfers, so hits from C+3 on take the new value.
+    function void enable_edge();
+      if (enable_due == cycle) begin
+        enable = enable_next;
+        enable_due = -1;
+      end
+    endfunction
+
+    // Each AXI reset edge loads 0xFF and drops a write not yet launched.
+    function void enable_reset_edge();
+      enable = '1;
+      enable_due = -1;
+    endfunction
+
     // COUNTERS
 
     function longint count_now(int lane);
@@ -462,6 +495,7 @@
       transfer.eoe = eoe;
       transfer.data = data;
       transfer.cycle = cycle;
+      transfer.enabled = enable[lane];
       case (phase[lane])
         LANE_FIRST: begin
           discarded[lane]++;
@@ -593,6 +627,14 @@
       hit.accept_cycle = transfer.cycle;
       hit.seen = '0;
       hit.worst_latency = 0;
+
+      // A disabled hit reaches no port, whatever word it reads.
+      if (!transfer.enabled) begin
+        hit.add_choice('0);
+        disabled_hits[lane]++;
+        return;
+      end
+
       words_now(hit.key, words);
       if (words.size() == 0) begin
         fail($sformatf("bench sent a hit on table word %0d of lane %0d before writing it",
diff -ruN a/tb/hdn_tb.sv b/tb/hdn_tb.sv
--- a/tb/hdn_tb.sv
+++ b/tb/hdn_tb.sv
@@ -185,6 +185,23 @@
   // alignment: lanes that reached the target wait, then all start together
   bit all_started = 1'b1;
 
+  // LANE ENABLE WATCH
+  // While enable_watch is set, hits accepted on each lane are logged by edge
+  // and hits delivered at the ports are counted by word.
+  bit            enable_watch = 1'b0;
+  bit [27:0]     accepted_at[LANES][longint];
+  int            delivered_words[bit [27:0]];
+  longint        port_hit_count[PORTS];
+  longint        port_marker_count[PORTS];
+  longint        enable_write_cycle = -1;
+  longint        axi_reset_start = -1;
+  logic [31:0]   enable_read;
+  int            trace_lane = -1;
+  bit            ready_trace[$];
+  int            stream_entry[LANES];
+  int            empty_entry[LANES];
+  int            grid_entry[LANES];
+
   // COUNTER LOADS
   // No pin loads a hit counter. The bench top hdn_counter_wrap_tb sets
   // counter_loader and writes counter_load_value into the counters at the
@@ -308,6 +325,8 @@
       if (lane_taken[lane] && core_judged) begin
         board.lane_accept(lane, hit_eoe[lane], lane_word(lane));
         lane_transfers++;
+        if (enable_watch && !hit_eoe[lane])
+          accepted_at[lane][cycle] = lane_word(lane);
         if (burst_watch && lane == burst_lane && !hit_eoe[lane]) begin
           if (burst_first < 0)
             burst_first = cycle;
@@ -316,6 +335,9 @@
         end
       end
     end
+    board.enable_edge();
+    if (trace_lane >= 0)
+      ready_trace.push_back(hit_ready[trace_lane] === 1'b1);
 
     // port transfers
     if (core_judged)
@@ -329,6 +351,13 @@
             fail($sformatf("port %0d transfers an unknown word", port));
           board.port_transfer(port, eng_eoe[port], port_word(port));
           port_transfers++;
+          if (eng_eoe[port])
+            port_marker_count[port]++;
+          else begin
+            port_hit_count[port]++;
+            if (enable_watch)
+              delivered_words[port_word(port)]++;
+          end
         end
       end
     last_eng_valid = eng_valid;
@@ -348,6 +377,8 @@
       core_resets++;
     end
     if (axi_reset_now) begin
+      if (axi_history[3])
+        axi_reset_start = cycle;
       axi_dropped();
       axi_judged = 1'b1;
       axi_resets++;
@@ -522,7 +553,7 @@
 
   function automatic bit [1:0] write_response(bit [15:0] address);
     case (area_of(address))
-      AREA_TABLE, AREA_CLEAR: return 2'b00;
+      AREA_TABLE, AREA_CLEAR, AREA_ENABLE: return 2'b00;
       default: return 2'b10;
     endcase
   endfunction
@@ -557,6 +588,8 @@
                  write_data, write_strobe);
       write_open = 1'b1;
       write_accept_cycle = cycle;
+      if (area_of(write_address) == AREA_ENABLE && write_strobe[0])
+        enable_write_cycle = cycle;
       board.write_accepted(write_address, write_data, write_strobe);
     end
     if (ar_now) begin
@@ -578,6 +611,21 @@
     if (last_rvalid && !last_rready && !axi_quiet_response &&
         (s_axi_rvalid !== 1'b1 || s_axi_rresp !== last_rresp || s_axi_rdata !== last_rdata))
       fail("R response dropped or changed before its handshake");
+
+    // An enable write loads the register and raises s_axi_bvalid at C+2, the
+    // next s_axi_aclk edge after C, so B is seen at C+4.
+    if (enable_write_cycle >= 0 && !axi_quiet_response) begin
+      if (cycle == enable_write_cycle + 2 && s_axi_bvalid !== 1'b0)
+        fail($sformatf("lane enable write accepted at cycle %0d has s_axi_bvalid high before C+2",
+                       enable_write_cycle));
+      if (cycle == enable_write_cycle + 4) begin
+        if (s_axi_bvalid !== 1'b1)
+          fail($sformatf("lane enable write accepted at cycle %0d has no s_axi_bvalid at C+4",
+                         enable_write_cycle));
+        enable_write_cycle = -1;
+      end
+    end
+
     last_bvalid = s_axi_bvalid === 1'b1;
     last_bready = s_axi_bready;
     last_bresp = s_axi_bresp;
@@ -639,6 +687,12 @@
       AREA_CLEAR:
         if (response !== 2'b00 || data !== 0)
           fail($sformatf("read of the clear register gave %b %h, expected OKAY 0", response, data));
+      AREA_ENABLE: begin
+        enable_read = data;
+        if (response !== 2'b00 || data !== {24'h0, board.enable})
+          fail($sformatf("read of the lane enable at %04h gave %b %h, expected OKAY %h",
+                         address, response, data, {24'h0, board.enable}));
+      end
       default:
         if (response !== 2'b10 || data !== 0)
           fail($sformatf("read at %04h gave %b %h, expected SLVERR 0", address, response, data));
@@ -650,6 +704,8 @@
   function automatic void axi_dropped();
     if (write_open)
       board.writes_dropped();
+    board.enable_reset_edge();
+    enable_write_cycle = -1;
     aw_taken = 1'b0;
     w_taken = 1'b0;
     write_open = 1'b0;
@@ -661,6 +717,7 @@
   // END OF RUN
 
   function automatic void finish_run();
+    longint disabled_total = 0;
     board.final_check();
     if (aw_taken || w_taken || read_open)
       fail("an accepted AXI access was never answered");
@@ -671,6 +728,9 @@
              writes_answered, reads_answered, counter_reads_checked);
     $display("resets: %0d core reset edges, %0d AXI reset edges, %0d cycles",
              core_resets, axi_resets, cycle);
+    for (int lane = 0; lane < LANES; lane++)
+      disabled_total += board.disabled_hits[lane];
+    $display("lane enable: %0d hits accepted on disabled lanes", disabled_total);
     if (checks_failed + board.errors == 0)
       $display("BENCH PASS");
     else
@@ -1477,9 +1537,10 @@
   endtask
 
   // Table writes in mid-traffic and during engine stalls, counters, clear,
-  // error addresses and table-window reads.
+  // error addresses and table-window reads, then the lane enable register.
   task automatic test_axi();
     start_clean();
+    expect_enable(8'hFF);
     load_random_tables(10);
     set_ready(80);
     align_lanes();
@@ -1520,10 +1581,10 @@
     axi_read(16'h3FFC);
     axi_read(16'h4020);
     axi_read(16'h4003);
-    axi_read(16'h4024);
+    axi_read(16'h4028);
     axi_read(16'h4100);
     axi_read(16'hFFFF);
-    axi_write(16'h4024, 32'h1);
+    axi_write(16'h4028, 32'h1);
     axi_write(16'h8000 | table_address(0, lane_entries[0][0]), empty_span());
     axi_write(16'hC000 | table_address(1, lane_entries[1][0]), empty_span());
     axi_write(16'hFFFC, 32'h1);
@@ -1543,6 +1604,8 @@
     for (int i = 0; i < 6; i++)
       read_counters();
     drain(6000);
+
+    lane_enable_cases();
   endtask
 
   task automatic write_then_read(int lane, int index, bit [31:0] word);
@@ -1581,6 +1644,338 @@
     port_stalled = '0;
   endtask
 
+  // LANE ENABLE
+
+  // Bits 31:8 carry random data, which the register must ignore.
+  task automatic write_enable(bit [7:0] value, int order = 0, int delay = 0);
+    bit [31:0] data = test_random.next();
+    axi_write(16'h4024, {data[31:8], value}, 4'hF, order, delay);
+  endtask
+
+  task automatic expect_enable(bit [7:0] value, bit [15:0] address = 16'h4024);
+    enable_read = 'x;
+    axi_read(address);
+    if (enable_read !== {24'h0, value})
+      fail($sformatf("lane enable at %04h reads %h, expected %h", address, enable_read,
+                     {24'h0, value}));
+  endtask
+
+  // Per lane: an entry in the lane's own region, one with an empty span and
+  // one that covers the whole grid.
+  task automatic load_enable_entries();
+    for (int i = 0; i < 3 * LANES; i++) begin
+      int lane = i / 3;
+      int index = fresh_index(lane);
+      bit [31:0] word;
+      case (i % 3)
+        0: begin
+          stream_entry[lane] = index;
+          word = random_span(region_column(lane), region_column(lane) + 7,
+                             region_row(lane), region_row(lane) + 15);
+        end
+        1: begin
+          empty_entry[lane] = index;
+          word = empty_span();
+        end
+        default: begin
+          grid_entry[lane] = index;
+          word = span_word(0, 31, 0, 31);
+        end
+      endcase
+      write_entry(lane, index, word);
+    end
+  endtask
+
+  function automatic void start_watch();
+    for (int lane = 0; lane < LANES; lane++)
+      accepted_at[lane].delete();
+    delivered_words.delete();
+    enable_watch = 1'b1;
+  endfunction
+
+  function automatic void push_streams(bit [LANES-1:0] lanes, int hits);
+    for (int lane = 0; lane < LANES; lane++)
+      if (lanes[lane])
+        for (int i = 0; i < hits; i++)
+          push_hit(lane, stream_entry[lane]);
+  endfunction
+
+  // A hit accepted up to the switch edge must reach exactly its ports under
+  // first, and a later one under second, counted at the ports.
+  function automatic void check_streams(bit [LANES-1:0] lanes, bit [7:0] first, bit [7:0] second,
+                                        longint switch_edge);
+    for (int lane = 0; lane < LANES; lane++)
+      if (lanes[lane]) begin
+        int ports = count_ports(reach(bench_table[lane * TABLE_ENTRIES + stream_entry[lane]]));
+        if (!accepted_at[lane].exists(switch_edge) || !accepted_at[lane].exists(switch_edge + 1))
+          fail($sformatf("bench: lane %0d took no hit at cycle %0d or %0d, around the enable change",
+                         lane, switch_edge, switch_edge + 1));
+        foreach (accepted_at[lane][at]) begin
+          bit [27:0] word = accepted_at[lane][at];
+          bit enabled = at <= switch_edge ? first[lane] : second[lane];
+          int reached = delivered_words.exists(word) ? delivered_words[word] : 0;
+          if (reached != (enabled ? ports : 0))
+            fail($sformatf("lane %0d hit %07h accepted at cycle %0d, the enable changing from %02h to %02h after cycle %0d, reached %0d ports, expected %0d",
+                           lane, word, at, first, second, switch_edge, reached, enabled ? ports : 0));
+        end
+      end
+  endfunction
+
+  // Each lane in the mask takes a hit on its region entry at every edge while
+  // the register goes from first to second, by a write (switch edge C+2) or
+  // by an AXI reset (switch edge S'+2).
+  task automatic enable_stream_case(bit [LANES-1:0] lanes, bit [7:0] first, bit [7:0] second,
+                                    int order, bit by_reset);
+    longint switch_edge;
+    set_ready(100);
+    drain();
+    write_enable(first);
+    start_watch();
+    push_streams(lanes, 40);
+    wait_cycles(8);
+    if (by_reset) begin
+      axi_reset_start = -1;
+      axi_reset(2);
+      wait (axi_reset_start >= 0);
+      switch_edge = axi_reset_start;
+    end
+    else begin
+      write_enable(second, order);
+      switch_edge = write_accept_cycle + 2;
+    end
+    drain();
+    enable_watch = 1'b0;
+    check_streams(lanes, first, second, switch_edge);
+  endtask
+
+  // Single lanes off and on, AW and W together or either one later, then
+  // all lanes at once.
+  function automatic void stream_case(int number, output bit [LANES-1:0] lanes,
+                                      output bit [7:0] first, output bit [7:0] second);
+    int lane = (3 * (number / 2) + 1) % LANES;
+    bit [7:0] others = ~(8'h01 << lane);
+    lanes = 8'h01 << lane;
+    first = number % 2 == 0 ? 8'hFF : others;
+    second = number % 2 == 0 ? others : 8'hFF;
+    case (number)
+      8: {lanes, first, second} = {8'hFF, 8'hFF, 8'h00};
+      9: {lanes, first, second} = {8'hFF, 8'h00, 8'hFF};
+      10: {lanes, first, second} = {8'hFF, 8'hA5, 8'h5A};
+      default: ;
+    endcase
+  endfunction
+
+  // hit_ready of one lane for 100 edges while it is offered 48 hits with
+  // gaps drawn from a fixed seed
+  task automatic trace_ready(int lane, int entry, bit stalled);
+    drain();
+    wait_axi_edge();
+    drive_random = new(seed + 2000);
+    lane_gap[lane] = 25;
+    port_stalled = {PORTS{stalled}};
+    ready_trace.delete();
+    trace_lane = lane;
+    for (int i = 0; i < 48; i++)
+      push_hit(lane, entry);
+    wait_cycles(100);
+    trace_lane = -1;
+    if (lane_queue[lane].size() > 0)
+      fail($sformatf("lane %0d took %0d of 48 hits in 100 cycles%s", lane,
+                     48 - lane_queue[lane].size(), stalled ? " with every engine stalled" : ""));
+    port_stalled = '0;
+    lane_gap[lane] = 0;
+  endtask
+
+  function automatic void compare_traces(int lane, bit stalled, bit enabled_trace[$]);
+    for (int i = 0; i < enabled_trace.size(); i++)
+      if (i >= ready_trace.size() || enabled_trace[i] != ready_trace[i]) begin
+        fail($sformatf("lane %0d%s: hit_ready differs with the lane enabled and disabled, %0d edges after the first hit was offered",
+                       lane, stalled ? " with every engine stalled" : "", i));
+        break;
+      end
+  endfunction
+
+  // The same hits with the lane enabled and disabled must see the same
+  // hit_ready at every edge. With every engine stalled, enabled hits on an
+  // empty span are set against disabled hits on the whole grid, because a
+  // disabled hit goes on as a hit with empty bounds.
+  task automatic ready_trace_case(int lane, bit stalled);
+    bit enabled_trace[$];
+    set_ready(100);
+    for (int pass = 0; pass < 2; pass++) begin
+      int entry = !stalled ? stream_entry[lane] : pass == 0 ? empty_entry[lane] : grid_entry[lane];
+      write_enable(pass == 0 ? 8'hFF : ~(8'h01 << lane));
+      trace_ready(lane, entry, stalled);
+      if (pass == 0)
+        enabled_trace = ready_trace;
+    end
+    compare_traces(lane, stalled, enabled_trace);
+    write_enable(8'hFF);
+  endtask
+
+  // Strobes, bits 31:8, address bits 1:0 and read-back, with traffic running
+  task automatic enable_register_cases();
+    bit [15:0] addresses[8] = '{16'h4024, 16'h4024, 16'h4024, 16'h4024,
+                                16'h4024, 16'h4024, 16'h4027, 16'h4026};
+    bit [31:0] data[8] = '{32'hC3C3_C35A, 32'hFFFF_FF00, 32'h0000_00A5, 32'hDEAD_BE81,
+                           32'h0000_FF3C, 32'hFF00_00E7, 32'h1234_5624, 32'h0000_00FF};
+    bit [3:0] strobes[8] = '{4'hF, 4'hE, 4'h0, 4'h1, 4'h3, 4'h9, 4'hF, 4'hF};
+    bit [7:0] values[8] = '{8'h5A, 8'h5A, 8'h5A, 8'h81, 8'h3C, 8'hE7, 8'h24, 8'hFF};
+    bit [15:0] read_addresses[8] = '{16'h4024, 16'h4024, 16'h4024, 16'h4024,
+                                     16'h4024, 16'h4024, 16'h4025, 16'h4027};
+    push_events(10, 1, 6);
+    for (int i = 0; i < 8; i++) begin
+      axi_write(addresses[i], data[i], strobes[i]);
+      expect_enable(values[i], read_addresses[i]);
+    end
+  endtask
+
+  // Each lane off and on again in mid-traffic, the model predicting every port
+  task automatic lane_toggle_cases();
+    set_ready(90);
+    for (int lane = 0; lane < LANES; lane++) begin
+      longint disabled_before = board.disabled_hits[lane];
+      push_events(5, 2, 8);
+      wait_cycles(test_random.range(4, 30));
+      write_enable(~(8'h01 << lane), lane % 3, test_random.below(3));
+      push_events(4, 2, 8);
+      wait_cycles(test_random.range(10, 40));
+      write_enable(8'hFF, (lane + 1) % 3);
+      if (board.disabled_hits[lane] == disabled_before)
+        fail($sformatf("bench: no hit was accepted on lane %0d while it was disabled", lane));
+      push_events(2, 0, 4);
+    end
+  endtask
+
+  function automatic void check_markers_only(longint hits_before[PORTS], longint markers_before[PORTS],
+                                             int events);
+    if (events < 8)
+      fail("bench: the lanes closed fewer than 8 events with every lane disabled");
+    for (int port = 0; port < PORTS; port++)
+      if (port_hit_count[port] != hits_before[port] ||
+          port_marker_count[port] - markers_before[port] != events)
+        fail($sformatf("port %0d took %0d hits and %0d markers with every lane disabled, expected 0 and %0d",
+                       port, port_hit_count[port] - hits_before[port],
+                       port_marker_count[port] - markers_before[port], events));
+  endfunction
+
+  // Every lane disabled: each port gets the markers of every event alone,
+  // and the counters still count the hits.
+  task automatic all_disabled_case();
+    longint hits_before[PORTS];
+    longint markers_before[PORTS];
+    int events_before;
+    set_ready(85);
+    drain();
+    write_enable(8'h00);
+    hits_before = port_hit_count;
+    markers_before = port_marker_count;
+    events_before = board.closed_events();
+    push_events(8, 1, 8);
+    read_counters();
+    drain(6000);
+    read_counters();
+    check_markers_only(hits_before, markers_before, board.closed_events() - events_before);
+    write_enable(8'hFF);
+  endtask
+
+  task automatic lane_enable_cases();
+    load_enable_entries();
+    enable_register_cases();
+    lane_toggle_cases();
+    all_disabled_case();
+    for (int number = 0; number < 11; number++) begin
+      bit [LANES-1:0] lanes;
+      bit [7:0] first;
+      bit [7:0] second;
+      stream_case(number, lanes, first, second);
+      enable_stream_case(lanes, first, second, number % 3, 1'b0);
+    end
+    for (int number = 0; number < 3; number++)
+      ready_trace_case(number == 2 ? 5 : 2, number > 0);
+    drain();
+  endtask
+
+  // Core reset alone: the register keeps its value through a reset in
+  // mid-traffic, through one at each cycle after a write, and takes a write
+  // offered in the first cycle after the reset.
+  task automatic enable_core_reset_cases();
+    for (int offset = -1; offset < 7; offset++) begin
+      bit [7:0] value = 8'(test_random.range(0, 254));
+      push_events(4, 1, 6);
+      fork
+        if (offset >= 0)
+          write_enable(value, offset % 3);
+        begin
+          if (offset < 0) begin
+            write_enable(value);
+            wait_cycles(test_random.range(10, 40));
+          end
+          else begin
+            wait_axi_edge();
+            wait_cycles(offset);
+          end
+          core_reset(4);
+        end
+      join
+      expect_enable(value);
+    end
+    drain(6000);
+
+    push_events(3, 0, 4);
+    core_reset(4);
+    wait_core_release();
+    write_enable(8'h3C);
+    expect_enable(8'h3C);
+    push_events(6, 1, 6);
+    drain(6000);
+    write_enable(8'hFF);
+  endtask
+
+  // AXI reset alone: the register returns to 0xFF while hits keep flowing,
+  // also when a write meets the reset, and takes a write offered in the first
+  // cycle after the pin rises and after R'+2.
+  task automatic enable_axi_reset_cases();
+    for (int number = 0; number < 2; number++) begin
+      enable_stream_case(8'hFF, number == 0 ? 8'h00 : 8'h96, 8'hFF, 0, 1'b1);
+      expect_enable(8'hFF);
+    end
+
+    for (int offset = -1; offset < 6; offset++) begin
+      push_events(3, 1, 5);
+      fork
+        if (offset >= 0)
+          write_enable(8'(test_random.range(0, 254)), offset % 3);
+        begin
+          if (offset < 0) begin
+            write_enable(8'h0F);
+            wait_cycles(test_random.range(10, 40));
+          end
+          else begin
+            wait_axi_edge();
+            repeat (offset) wait_axi_edge();
+          end
+          axi_reset(2);
+        end
+      join
+      expect_enable(8'hFF);
+    end
+    drain(6000);
+
+    push_events(4, 1, 5);
+    for (int number = 0; number < 2; number++) begin
+      bit [7:0] value = 8'(test_random.range(0, 254));
+      axi_reset(2);
+      if (number == 1)
+        wait_axi_release();
+      write_enable(value);
+      expect_enable(value);
+    end
+    push_events(4, 1, 5);
+    drain(6000);
+    write_enable(8'hFF);
+  endtask
+
   // Core reset offered at every cycle around an AXI write's transfer to the
   // core, then lanes skewed by the lead limit, then random resets.
   task automatic test_reset_core();
@@ -1668,11 +2063,15 @@
       core_reset(test_random.range(4, 9));
     end
     drain(8000);
+
+    enable_core_reset_cases();
   endtask
 
-  // AXI reset at every cycle around a write, then in a read and a clear.
+  // AXI reset at every cycle around a write, then in a read and a clear,
+  // then the lane enable register.
   task automatic test_reset_axi();
     start_random();
+    expect_enable(8'hFF);
     load_random_tables(8);
     set_ready(90);
     align_lanes();
@@ -1722,6 +2121,9 @@
       write_entry(lane, lane_entries[lane][0], random_span(0, 31, 0, 31));
     drain(8000);
     read_counters();
+
+    load_enable_entries();
+    enable_axi_reset_cases();
   endtask
 
   // Both resets together at their minimum lengths, around a write and apart.
@@ -1763,6 +2165,15 @@
         push_hit(lane, index);
       drain();
     end
+
+    // the AXI reset returns the lane enable to 0xFF, the core reset does not
+    write_enable(8'h69);
+    push_events(4, 1, 5);
+    both_resets(4, 2);
+    wait_core_release();
+    expect_enable(8'hFF);
+    push_events(4, 1, 5);
+    drain(4000);
   endtask
 
   // Cases of the design review and the protocol models' counterexamples: a
