diff -ru a/tb/hdn_ref_model.sv b/tb/hdn_ref_model.sv
--- a/tb/hdn_ref_model.sv
+++ b/tb/hdn_ref_model.sv
@@ -88,7 +88,7 @@ package hdn_ref_model_pkg;
 
   // REGISTER MAP
 
-  typedef enum int { AREA_TABLE, AREA_COUNTER, AREA_CLEAR, AREA_ENABLE, AREA_NONE } area_e;
+  typedef enum int { AREA_TABLE, AREA_COUNTER, AREA_CLEAR, AREA_ENABLE, AREA_STATUS, AREA_NONE } area_e;
 
   function automatic area_e area_of(bit [15:0] address);
     if (address < 16'h4000)
@@ -99,6 +99,8 @@ package hdn_ref_model_pkg;
       return AREA_CLEAR;
     if (address < 16'h4028)
       return AREA_ENABLE;
+    if (address < 16'h402C)
+      return AREA_STATUS;
     return AREA_NONE;
   endfunction
 
@@ -205,6 +207,9 @@ package hdn_ref_model_pkg;
     longint behind_since[LANES];        // edge at which a lane's place against T is known
     int target;
     longint target_cycle;               // edge A+2, at which the block fixes T
+    longint align_cycle;                // edge A
+    longint reach_cycle;                // last edge at which a lane of the set reached T or left short of it
+    longint join_edge;                  // edge J, at which the set becomes joined
     longint fix_cycle;                  // edge A+1, whose enables give T
     bit target_by_leave;                // set completed by a lane leaving it
     longint rise_cycle[LANES];          // last edge at which the enable rose during the alignment
@@ -260,6 +265,19 @@ package hdn_ref_model_pkg;
     bit lead_sixteen[LANES][LANES];
     bit lead_made[LANES][LANES];
 
+    // lane status
+    // Whether each lane is joined after an edge, as the status copies take
+    // it: 0 before status_open, either value from there up to status_sure,
+    // and 1 from then on, with -1 for an edge not known yet. A copy holds the
+    // bits of the edge before, and 0 at a core reset edge.
+    longint status_open[LANES];
+    longint status_sure[LANES];
+    longint follow_cycle[LANES];        // last edge at which following R moved the position
+    bit [LANES-1:0] status_now;
+    bit [LANES-1:0] status_now_free;
+    bit [LANES-1:0] status_copy[longint];
+    bit [LANES-1:0] status_copy_free[longint];
+
     // lane enable register, and the values that the last two edges used
     bit [LANES-1:0] enable;
     bit [LANES-1:0] enable_next;
@@ -329,6 +347,9 @@ package hdn_ref_model_pkg;
         seek_marker_cycle[lane] = -1;
         events[lane] = 0;
         join_key[lane] = 0;
+        status_open[lane] = -1;
+        status_sure[lane] = -1;
+        follow_cycle[lane] = -1;
         lane_keys[lane] = {0};
         key_cursor[lane] = 0;
         for (int other = 0; other < LANES; other++) begin
@@ -343,6 +364,9 @@ package hdn_ref_model_pkg;
       lead_free = '0;
       target = -1;
       target_cycle = -1;
+      align_cycle = -1;
+      reach_cycle = -1;
+      join_edge = -1;
       fix_cycle = -1;
       target_by_leave = 1'b0;
       started = 1'b0;
@@ -518,6 +542,46 @@ package hdn_ref_model_pkg;
       counter_offset[lane] = value;
     endfunction
 
+    // LANE STATUS
+
+    function void status_join(int lane, longint open_at, longint sure_at);
+      status_open[lane] = open_at;
+      status_sure[lane] = sure_at;
+    endfunction
+
+    // A transfer that the lane takes as joined shows that the block has
+    // joined it. An edge that the documents give is kept.
+    function void status_shown(int lane);
+      if (status_sure[lane] >= 0)
+        return;
+      status_sure[lane] = cycle;
+      if (status_open[lane] < 0 || status_open[lane] > cycle)
+        status_open[lane] = cycle;
+    endfunction
+
+    // Called once an edge, after the core reset of the edge.
+    function void status_edge(bit reset_edge);
+      status_copy[cycle] = reset_edge ? '0 : status_now;
+      status_copy_free[cycle] = reset_edge ? '0 : status_now_free;
+      status_copy.delete(cycle - 256);
+      status_copy_free.delete(cycle - 256);
+      for (int lane = 0; lane < LANES; lane++) begin
+        status_now[lane] = status_sure[lane] >= 0 && cycle >= status_sure[lane];
+        status_now_free[lane] = !status_now[lane] && status_open[lane] >= 0 && cycle >= status_open[lane];
+      end
+    endfunction
+
+    // A read whose AR handshake is at edge P returns the copies after P+1.
+    function bit status_at(longint handshake, output bit [LANES-1:0] value, output bit [LANES-1:0] free);
+      value = '0;
+      free = '1;
+      if (!status_copy.exists(handshake + 1))
+        return 1'b0;
+      value = status_copy[handshake + 1];
+      free = status_copy_free[handshake + 1];
+      return 1'b1;
+    endfunction
+
     // LANE MODES
 
     function bit in_set(lane_mode_e lane_mode);
@@ -645,10 +709,15 @@ package hdn_ref_model_pkg;
       for (int lane = 0; lane < LANES; lane++) begin
         lane_mode_e was = mode[lane];
         // A lane enabled up to edge A+2 joins the set and a later one stays
-        // out. Where a lane leaving the set completed it, no edge A is given.
+        // out. Where a lane leaving the set completed it, the model takes no
+        // later lane into the set, and the bench enables none near that edge.
         if (!started) begin
-          if (!enable[lane] && in_set(mode[lane]))
+          if (!enable[lane] && in_set(mode[lane])) begin
+            if (target >= 0 && mode[lane] inside {LANE_FIRST, LANE_BEHIND})
+              reached(cycle - 1);
             mode[lane] = LANE_OUT;
+            status_join(lane, -1, -1);
+          end
           else if (enable[lane] && mode[lane] == LANE_OUT) begin
             if (target < 0 || (!target_by_leave && cycle <= target_cycle)) begin
               mode[lane] = LANE_FIRST;
@@ -664,6 +733,7 @@ package hdn_ref_model_pkg;
             LANE_JOINED, LANE_SEEKING, LANE_WAITING:
               if (!enable[lane]) begin
                 mode[lane] = LANE_OFF;
+                status_join(lane, -1, -1);
                 shown_joined[lane] = 1'b0;
                 for (int waiting = 0; waiting < LANES; waiting++)
                   join_holders[waiting][lane] = 1'b0;
@@ -684,6 +754,7 @@ package hdn_ref_model_pkg;
       else if (changed && !started) begin
         if (target < 0 && set_complete()) begin
           target_by_leave = 1'b1;
+          align_cycle = cycle - 1;
           fix_target(cycle);
         end
         check_start();
@@ -792,16 +863,34 @@ package hdn_ref_model_pkg;
       mode[lane] = align_tag[lane] == target ? LANE_AT : LANE_BEHIND;
       align_newer[lane] = ((target - align_tag[lane]) & 31) > 15;
       behind_since[lane] = known_at;
+      if (mode[lane] == LANE_AT)
+        reached(known_at + 1 > align_cycle + 3 ? known_at + 1 : align_cycle + 3);
     endfunction
 
-    // With lanes at the target the start shows at hit_ready. A set that has
-    // become empty after the target was fixed starts with no lane joined,
-    // which no pin shows, so the model starts at once.
+    // A lane whose first marker is T reaches it at A+3, or at the edge after
+    // that marker where it came after A+2, and a lane that catches up at the
+    // edge of marker T. A lane that leaves short of T counts at the edge
+    // before its first transfer with the enable cleared. A lane that reaches
+    // T and then leaves before J still counts, so that its marker T at C+2
+    // gives the same J as one discarded at C+3.
+    function void reached(longint at);
+      if (at > reach_cycle)
+        reach_cycle = at;
+    endfunction
+
+    // With every lane of the set at the target, the set becomes joined at J,
+    // three edges after the last of them reached it, and raises hit_ready at
+    // J+1. A set that has become empty after the target was fixed starts with
+    // no lane joined, which no pin shows, so the model starts at once.
     function void check_start();
       bit any = 1'b0;
       start_pending = 1'b0;
+      join_edge = -1;
       if (target < 0 || started)
         return;
+      for (int lane = 0; lane < LANES; lane++)
+        if (mode[lane] == LANE_AT)
+          status_join(lane, -1, -1);
       for (int lane = 0; lane < LANES; lane++) begin
         if (mode[lane] inside {LANE_FIRST, LANE_HOLD, LANE_BEHIND})
           return;
@@ -809,11 +898,17 @@ package hdn_ref_model_pkg;
           any = 1'b1;
       end
       start_pending = any;
-      if (!any)
+      if (!any) begin
         start();
+        return;
+      end
+      join_edge = reach_cycle + 3;
+      for (int lane = 0; lane < LANES; lane++)
+        if (mode[lane] == LANE_AT)
+          status_join(lane, join_edge, join_edge);
     endfunction
 
-    // The bench calls this at the edge at which the lanes of the set show
+    // The bench calls this at edge J+1, at which the lanes of the set show
     // hit_ready high, before its transfers.
     function void start();
       start_pending = 1'b0;
@@ -905,6 +1000,7 @@ package hdn_ref_model_pkg;
       case (mode[lane])
         LANE_JOINED: begin
           shown_joined[lane] = 1'b1;
+          status_shown(lane);
           take(lane, transfer);
         end
         LANE_WAITING: begin
@@ -914,6 +1010,7 @@ package hdn_ref_model_pkg;
           catch_up(lane, join_key[lane]);
           join_lane(lane);
           shown_joined[lane] = 1'b1;
+          status_shown(lane);
           take(lane, transfer);
         end
         LANE_SEEKING: begin
@@ -932,8 +1029,10 @@ package hdn_ref_model_pkg;
             align_tag[lane] = tag;
             if (target < 0) begin
               mode[lane] = LANE_HOLD;
-              if (set_complete())
+              if (set_complete()) begin
                 fix_cycle = cycle + 1;
+                align_cycle = cycle;
+              end
             end
             else begin
               place(lane, cycle);
@@ -947,6 +1046,7 @@ package hdn_ref_model_pkg;
           discard(lane, transfer);
           if (eoe && (align_newer[lane] ? tag == target : ((tag - target) & 31) <= 15)) begin
             mode[lane] = LANE_AT;
+            reached(cycle);
             if (tag != target)
               fail($sformatf("lane %0d reached tag %0d, not the target %0d: the bench skipped a tag",
                              lane, tag, target));
@@ -985,11 +1085,13 @@ package hdn_ref_model_pkg;
           join_cycle[lane] = cycle;
           if (events[lane] == key) begin
             join_lane(lane);
+            status_join(lane, cycle + 2, settled(lane) ? cycle + 2 : -1);
             return;
           end
           mode[lane] = LANE_WAITING;
           hold_unsure[lane] = !any_joined() || cycle - joined_since <= 8;
           join_holders[lane] = shown_joined;
+          status_join(lane, hold_unsure[lane] ? cycle + 2 : -1, -1);
           if (!any_joined()) begin
             if (cycle > unsettled_until) begin
               unsettled_from = cycle;
@@ -1019,6 +1121,35 @@ package hdn_ref_model_pkg;
       return -1;
     endfunction
 
+    // The block writes a waiting lane's marker m three edges after the last
+    // joined lane took m, with its buffer empty, and joins it at the next
+    // edge. With no lane joined, or lanes joined since its joining marker,
+    // only the lane's transfers show when.
+    function void waiting_joined(int lane);
+      bit holders_only = 1'b1;
+      for (int other = 0; other < LANES; other++)
+        if (other != lane && mode[other] == LANE_JOINED && !join_holders[lane][other])
+          holders_only = 1'b0;
+      if (!hold_unsure[lane] && holders_only && any_joined_other(lane))
+        status_join(lane, cycle + 4, cycle + 4);
+      else if (status_open[lane] < 0)
+        status_join(lane, join_cycle[lane] + 2, -1);
+    endfunction
+
+    function bit any_joined_other(int lane);
+      for (int other = 0; other < LANES; other++)
+        if (other != lane && mode[other] == LANE_JOINED)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // The model moves a lane that follows R at once, the block three edges
+    // later and one marker an edge, so the block's own test may still find
+    // the position short of the joining marker.
+    function bit settled(int lane);
+      return follow_cycle[lane] < 0 || cycle - follow_cycle[lane] > 8;
+    endfunction
+
     function void join_lane(int lane);
       mode[lane] = LANE_JOINED;
       joins[lane]++;
@@ -1056,6 +1187,7 @@ package hdn_ref_model_pkg;
               end
               if (events[lane] == join_key[lane] && position >= join_key[lane]) begin
                 join_lane(lane);
+                waiting_joined(lane);
                 moved = 1'b1;
               end
             end
@@ -1066,8 +1198,10 @@ package hdn_ref_model_pkg;
     endfunction
 
     function void catch_up(int lane, int position);
-      if (events[lane] < position)
+      if (events[lane] < position) begin
         followed[lane] = 1'b1;
+        follow_cycle[lane] = cycle;
+      end
       while (events[lane] < position) begin
         events[lane]++;
         add_marker(lane);
diff -ru a/tb/hdn_tb.sv b/tb/hdn_tb.sv
--- a/tb/hdn_tb.sv
+++ b/tb/hdn_tb.sv
@@ -250,6 +250,20 @@ module hdn_tb;
   int            first_marker_tag[PORTS];
   longint        first_marker_cycle[PORTS];
 
+  // LANE STATUS
+  // Each status read is checked against the model. The last read's data, the
+  // model's value and the bits that the documents leave open are kept for the
+  // cases.
+  logic [31:0]   status_read;
+  bit [LANES-1:0] status_expected;
+  bit [LANES-1:0] status_free;
+  longint        status_reads = 0;
+  longint        core_reset_first = -1;     // S+4 of the last core reset
+  longint        core_reset_last = -1;      // R+3 of the last core reset
+  longint        axi_release_cycle = -1;    // R'+2 of the last AXI reset
+  longint        arvalid_from = -1;         // first s_axi_aclk edge of the offered AR
+  int            ar_wait = 0;               // s_axi_aclk edges from arvalid to AR at the last read
+
   // COUNTER LOADS
   // No pin loads a hit counter. The bench top hdn_counter_wrap_tb sets
   // counter_loader and writes counter_load_value into the counters at the
@@ -442,10 +456,16 @@ module hdn_tb;
       master_progress();
 
     if (core_reset_now) begin
+      if (core_history[5])
+        core_reset_first = cycle;
+      core_reset_last = cycle;
       board.core_reset_edge();
       core_judged = 1'b1;
       core_resets++;
     end
+    board.status_edge(core_reset_now);
+    if (axi_edge && axi_history[2:0] == 3'b111 && !axi_history[3])
+      axi_release_cycle = cycle;
     if (axi_reset_now) begin
       if (axi_history[3])
         axi_reset_start = cycle;
@@ -463,7 +483,7 @@ module hdn_tb;
   // hit_ready against the lane modes of the model. A disabled, seeking or
   // still discarding lane shows it high. A lane that waits for the others in
   // the alignment or after its joining marker shows it low, and the lanes of
-  // the alignment set raise it together at the start.
+  // the alignment set, joined at J, raise it together at J+1.
   function automatic void check_ready();
     if (board.start_pending && cycle > board.target_cycle) begin
       bit any_high = 1'b0;
@@ -477,11 +497,17 @@ module hdn_tb;
           else
             all_high = 1'b0;
         end
-      if (any_high && !all_high)
-        fail($sformatf("hit_ready %b at the start of the lanes: every lane of the alignment set must rise at the same edge",
-                       hit_ready));
-      if (any_high)
+      if (cycle <= board.join_edge) begin
+        if (any_high)
+          fail($sformatf("hit_ready %b at cycle %0d, before the alignment set starts at J+1 (J = %0d, the last lane of the set at the target at %0d)",
+                         hit_ready, cycle, board.join_edge, board.reach_cycle));
+      end
+      else begin
+        if (!all_high)
+          fail($sformatf("hit_ready %b at J+1 (cycle %0d, the last lane of the set at the target at %0d): every lane of the alignment set must rise there",
+                         hit_ready, cycle, board.reach_cycle));
         board.start();
+      end
     end
     for (int lane = 0; lane < LANES; lane++) begin
       int expected = board.ready_expected(lane);
@@ -782,7 +808,13 @@ module hdn_tb;
         enable_write_cycle = cycle;
       board.write_accepted(write_address, write_data, write_strobe);
     end
+    if (!s_axi_arvalid)
+      arvalid_from = -1;
+    else if (arvalid_from < 0)
+      arvalid_from = cycle;
     if (ar_now) begin
+      ar_wait = int'(cycle - arvalid_from) / 2;
+      arvalid_from = -1;
       read_open = 1'b1;
       read_address = s_axi_araddr;
       read_accept_cycle = cycle;
@@ -884,6 +916,17 @@ module hdn_tb;
           fail($sformatf("read of the lane enable at %04h gave %b %h, expected OKAY %h",
                          address, response, data, {24'h0, board.enable}));
       end
+      AREA_STATUS: begin
+        status_read = data;
+        if (!board.status_at(read_accept_cycle, status_expected, status_free))
+          fail($sformatf("bench: no lane status known for the read taken at cycle %0d", read_accept_cycle));
+        if (response !== 2'b00 || data[31:LANES] !== '0 ||
+            (data[LANES-1:0] & ~status_free) !== (status_expected & ~status_free))
+          fail($sformatf("read of the lane status at %04h, AR at cycle %0d, gave %b %h, expected OKAY %h%s",
+                         address, read_accept_cycle, response, data, {24'h0, status_expected},
+                         status_free != 0 ? $sformatf(" with bits %b open", status_free) : ""));
+        status_reads++;
+      end
       default:
         if (response !== 2'b10 || data !== 0)
           fail($sformatf("read at %04h gave %b %h, expected SLVERR 0", address, response, data));
@@ -916,8 +959,8 @@ module hdn_tb;
     $display("hit lanes: %0d transfers, ports: %0d transfers, %0d hits and %0d markers checked, %0d tag wraps",
              lane_transfers, port_transfers, board.delivered_hits, board.delivered_markers,
              board.tag_wraps);
-    $display("AXI: %0d writes and %0d reads answered, %0d counter values checked",
-             writes_answered, reads_answered, counter_reads_checked);
+    $display("AXI: %0d writes and %0d reads answered, %0d counter values and %0d lane status values checked",
+             writes_answered, reads_answered, counter_reads_checked, status_reads);
     $display("resets: %0d core reset edges, %0d AXI reset edges, %0d cycles",
              core_resets, axi_resets, cycle);
     for (int lane = 0; lane < LANES; lane++) begin
@@ -1784,9 +1827,13 @@ module hdn_tb;
     axi_read(16'h4020);
     axi_read(16'h4003);
     axi_read(16'h4028);
+    axi_read(16'h402B);
+    axi_read(16'h402C);
+    axi_read(16'h402F);
     axi_read(16'h4100);
     axi_read(16'hFFFF);
     axi_write(16'h4028, 32'h1);
+    axi_write(16'h402C, 32'h1);
     axi_write(16'h8000 | table_address(0, lane_entries[0][0]), empty_span());
     axi_write(16'hC000 | table_address(1, lane_entries[1][0]), empty_span());
     axi_write(16'hFFFC, 32'h1);
@@ -1808,6 +1855,7 @@ module hdn_tb;
     drain(6000);
 
     lane_enable_cases();
+    lane_status_cases();
   endtask
 
   task automatic write_then_read(int lane, int index, bit [31:0] word);
@@ -2269,11 +2317,13 @@ module hdn_tb;
     set_ready(85);
     join_lanes(8'hFF);
     write_enable(8'h00);
+    expect_status(8'h00, "every lane disabled");
     wait_cycles(60);
     hits_before = port_hit_count;
     markers_before = port_marker_count;
     push_events(8, 1, 8);
     read_counters();
+    expect_status(8'h00, "every lane disabled, links running");
     wait_cycles(100);
     if (!lanes_empty())
       fail("disabled lanes held their links' transfers back");
@@ -2284,6 +2334,11 @@ module hdn_tb;
                        port, port_hit_count[port] - hits_before[port],
                        port_marker_count[port] - markers_before[port]));
     join_lanes(8'hFF);
+
+    // with none joined, lanes show their joins only by a transfer
+    push_events(1, 1, 2);
+    drain();
+    expect_status(8'hFF, "every lane enabled again");
   endtask
 
   task automatic lane_enable_cases();
@@ -2979,10 +3034,12 @@ module hdn_tb;
     if (board.started || port_transfers != port_before || !lanes_empty())
       fail($sformatf("with every lane disabled after a core reset: started %b, %0d port transfers, links %s",
                      board.started, port_transfers - port_before, lanes_empty() ? "taken" : "held"));
+    expect_status(8'h00, "every lane disabled after a core reset");
     write_enable(8'h01 << lane);
     for (int e = 0; e < 4; e++)
       push_stream_event(lane, 2);
     wait_quiet();
+    expect_status(8'h01 << lane, "a lane enabled alone after a core reset with every lane disabled");
     if (!board.started || joined_lanes() != 8'h01 << lane)
       fail($sformatf("lane %0d enabled alone after a core reset with every lane disabled: started %b, joined %b",
                      lane, board.started, joined_lanes()));
@@ -2992,6 +3049,405 @@ module hdn_tb;
     join_lanes(8'hFF);
   endtask
 
+  // LANE STATUS CASES
+
+  // A read of the lane status whose every bit the documents fix.
+  task automatic expect_status(bit [7:0] value, string what, bit [15:0] address = 16'h4028);
+    status_read = 'x;
+    axi_read(address);
+    if (status_free != 0 || status_read !== {24'h0, value})
+      fail($sformatf("%s: lane status at %04h reads %h, expected %h%s", what, address, status_read,
+                     {24'h0, value}, status_free != 0 ? $sformatf(" (bits %b left open)", status_free) : ""));
+  endtask
+
+  // The lanes in released take their held transfers at edge V, and a status
+  // read has its AR handshake at P = V + offset. The documents give no delay
+  // from arvalid to AR, so the read is offered as early as the last one
+  // needed.
+  task automatic status_probe(bit [LANES-1:0] released, int offset, output longint event_edge);
+    longint first;
+    longint handshake;
+    int delay = offset % 2 == 0 ? 1 : 0;   // P falls on an s_axi_aclk edge
+    while (1 + delay + offset < 2 + 2 * ar_wait)
+      delay += 2;
+    foreach (lane_log[lane])
+      lane_log[lane].delete();
+    log_on = 1'b1;
+    wait_axi_edge();
+    first = cycle;
+    event_edge = first + 1 + delay;
+    handshake = event_edge + offset;
+
+    fork
+      begin
+        while (cycle < first + delay)
+          @(edge_done);
+        lane_hold &= ~released;
+      end
+      begin
+        while (cycle < handshake - 1 - 2 * ar_wait)
+          @(edge_done);
+        axi_read(16'h4028);
+      end
+    join
+    while (cycle <= event_edge)
+      @(edge_done);
+    log_on = 1'b0;
+
+    // both edges as planned
+    if (read_accept_cycle != handshake)
+      fail($sformatf("bench: status read taken at cycle %0d, planned for %0d", read_accept_cycle, handshake));
+    for (int lane = 0; lane < LANES; lane++) begin
+      longint taken;
+      if (released[lane] && (!lane_log[lane].first(taken) || taken != event_edge))
+        fail($sformatf("bench: lane %0d did not take its held transfer at cycle %0d", lane, event_edge));
+    end
+    foreach (lane_log[lane])
+      lane_log[lane].delete();
+  endtask
+
+  // The slave's readys rise at most two s_axi_aclk cycles after R+4, so a
+  // read offered by then is taken from R+5 to R+9.
+  function automatic void check_release_read(string what);
+    if (read_accept_cycle <= core_reset_last + 1 || read_accept_cycle > core_reset_last + 6)
+      fail($sformatf("%s: read taken at cycle %0d, R+4 of the core reset is cycle %0d", what,
+                     read_accept_cycle, core_reset_last + 1));
+  endfunction
+
+  function automatic string from_v(int offset);
+    return $sformatf("V%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // The lane's bit at a probe: 0 before the boundary offset, 1 from it.
+  function automatic void check_probe(int lane, int offset, int boundary, string what);
+    if (status_free[lane] || status_read[lane] !== (offset >= boundary))
+      fail($sformatf("%s: lane %0d reads %b in the status read at P = %s, expected 1 from P = %s on%s",
+                     what, lane, status_read[lane], from_v(offset), from_v(boundary),
+                     status_free[lane] ? string'(" (left open by the model)") : string'("")));
+  endfunction
+
+  // The start after a core reset: the last lane of the set takes the
+  // target's marker at V. With behind set it catches up there after a first
+  // marker one older, so V is L and J is V+3. Otherwise that marker is its
+  // first and completes the set, so V is A, every lane reaches T at A+3 and
+  // J is V+6. The set holds hit_ready low up to J and raises it at J+1, and
+  // its bits read 1 from P = J on.
+  task automatic status_start_case(bit [7:0] mask, bit behind, int offset);
+    int last = 0;
+    int boundary = behind ? 3 : 6;
+    longint last_edge;
+    string what = $sformatf("start after a core reset with enables %02h, the last lane %s", mask,
+                            behind ? string'("behind the target")
+                                   : string'("completing the set with the target's marker"));
+    set_ready(100);
+    join_lanes(8'hFF);
+    write_enable(mask);
+    lane_hold = '1;
+    core_reset(4);
+    wait_core_release();
+    expect_status(8'h00, $sformatf("%s: first read after the reset", what));
+    check_release_read(what);
+
+    // first markers, the last lane's held
+    for (int lane = 0; lane < LANES; lane++)
+      if (mask[lane])
+        last = lane;
+    even_up();
+    if (behind)
+      next_tag[last]--;
+    for (int lane = 0; lane < LANES; lane++)
+      push_marker(lane);
+    lane_hold = behind ? 8'h00 : 8'h01 << last;
+    for (int lane = 0; lane < LANES; lane++)
+      if (behind || lane != last)
+        wait_taken(lane);
+    if (behind) begin
+      lane_hold = 8'h01 << last;
+      push_marker(last);
+    end
+    expect_status(8'h00, $sformatf("%s: lanes waiting for lane %0d", what, last));
+
+    // probe at the start
+    start_pin_watch();
+    status_probe(8'h01 << last, offset, last_edge);
+    while (cycle <= last_edge + boundary + 2)
+      @(edge_done);
+    pin_watch = 1'b0;
+    if (board.join_edge != last_edge + boundary || (!behind && board.align_cycle != last_edge))
+      fail($sformatf("bench: %s: the model has A at %0d and J at %0d, lane %0d took the target's marker at cycle %0d",
+                     what, board.align_cycle, board.join_edge, last, last_edge));
+    if (!board.started || board.start_cycle != last_edge + boundary + 1)
+      fail($sformatf("%s: the set started at cycle %0d, expected J+1 = %s", what, board.start_cycle,
+                     from_v(boundary + 1)));
+    for (longint at = last_edge + 1; at <= last_edge + boundary + 1; at++)
+      if ((ready_at[at] & mask) !== (at > last_edge + boundary ? mask : 8'h00)) begin
+        fail($sformatf("%s: hit_ready %b at %s, expected lanes %b low up to J = %s and high at J+1", what,
+                       ready_at[at], from_v(int'(at - last_edge)), mask, from_v(boundary)));
+        break;
+      end
+    for (int lane = 0; lane < LANES; lane++)
+      check_probe(lane, offset, mask[lane] ? boundary : 64, what);
+
+    push_events(3, 0, 4);
+    drain();
+    expect_status(mask, $sformatf("%s: after the start", what));
+  endtask
+
+  // Lane J is disabled while the other lanes run three events, then enabled
+  // with its link level with, behind or ahead of the network. Its joining
+  // marker m, or with the link ahead the other lanes' marker m, is held and
+  // taken at V. A lane whose own position is m joins at V+2, a waiting lane
+  // at V+4, and until then the waiting lane's hit_ready stays low.
+  task automatic status_join_case(int lane, link_e link, int ahead, int offset);
+    bit [7:0] others = ~(8'h01 << lane);
+    bit [7:0] hold;
+    int reference = (lane + 1) % LANES;
+    int joins_before;
+    int network;
+    int joining;
+    int boundary;
+    longint event_edge;
+    string what = $sformatf("lane %0d enabled with its link %s%s, read at %s", lane, link.name(),
+                            ahead > 0 ? $sformatf(" by %0d", ahead) : "", from_v(offset));
+    set_ready(100);
+    join_lanes(8'hFF);
+    write_enable(others);
+    push_events_on(others, 3, 0, 3);
+    wait_quiet();
+    joins_before = board.joins[lane];
+    network = network_tag();
+    write_enable(8'hFF);
+    expect_status(others, $sformatf("%s: link silent", what));
+
+    // up to the joining marker
+    if (link == LINK_AHEAD) begin
+      joining = network + ahead;
+      boundary = 4;
+      hold = others;
+      link_next_tag(lane, joining, reference);
+      push_stream_event(lane, 2);
+      wait_taken(lane);
+      push_events_on(others, ahead - 1, 0, 3);
+      wait_quiet();
+      expect_status(others, $sformatf("%s: waiting", what));
+      lane_hold = hold;
+      for (int other = 0; other < LANES; other++)
+        if (others[other])
+          push_marker(other);
+    end
+    else begin
+      joining = network;
+      boundary = 2;
+      hold = 8'h01 << lane;
+      link_next_tag(lane, link == LINK_BEHIND ? network - ahead : network, reference);
+      for (int e = 0; e < (link == LINK_BEHIND ? ahead : 0); e++)
+        push_stream_event(lane, 2);
+      for (int i = 0; i < 2; i++)
+        push_hit(lane, stream_entry[lane]);
+      wait_taken(lane);
+      expect_status(others, $sformatf("%s: seeking", what));
+      lane_hold = hold;
+      push_marker(lane);
+    end
+
+    // probe at the join
+    start_pin_watch();
+    status_probe(hold, offset, event_edge);
+    pin_watch = 1'b0;
+    check_probe(lane, offset, boundary, what);
+    if ((status_read[7:0] & others) !== others)
+      fail($sformatf("%s: the other lanes read %b", what, status_read[7:0] & others));
+    if (link == LINK_AHEAD)
+      for (longint at = event_edge - 1; at <= event_edge + 4; at++)
+        if (ready_at[at][lane] !== 1'b0) begin
+          fail($sformatf("%s: hit_ready high at %s, before the lane can have joined", what,
+                         from_v(int'(at - event_edge))));
+          break;
+        end
+
+    push_events_on(8'hFF, 2, 0, 3);
+    wait_quiet();
+    check_joined(lane, joins_before, joining, what);
+    expect_status(8'hFF, $sformatf("%s: after joining", what));
+  endtask
+
+  task automatic lane_status_reset_cases();
+    bit [7:0] masks[4]   = '{8'hFF, 8'h6D, 8'h6D, 8'hFF};
+    bit       behind[4]  = '{1'b1, 1'b1, 1'b0, 1'b0};
+    int       offsets[4] = '{3, 2, 5, 6};
+    status_core_reset_cases();
+    foreach (masks[i])
+      status_start_case(masks[i], behind[i], offsets[i]);
+  endtask
+
+  // Reads offered in a core reset, and around its first edges, where a read
+  // sees the joined lanes only while P+1 comes before S+4.
+  task automatic status_core_reset_cases();
+    set_ready(100);
+
+    // offered in the reset, lanes held
+    for (int offset = 0; offset < 6; offset++) begin
+      join_lanes(8'hFF);
+      fork
+        begin
+          lane_hold = '1;
+          core_reset(10);
+        end
+        begin
+          wait (!rst_n);
+          wait_cycles(2 * offset);
+          axi_read(16'h4028);
+        end
+      join
+      if (read_accept_cycle >= core_reset_first && read_accept_cycle <= core_reset_last + 1)
+        fail($sformatf("status read taken at cycle %0d, inside the core reset (%0d to %0d)",
+                       read_accept_cycle, core_reset_first, core_reset_last + 1));
+      if (read_accept_cycle > core_reset_last) begin
+        check_release_read("status read offered in a core reset");
+        if (status_read !== 32'h0)
+          fail($sformatf("status read offered in a core reset and taken after it reads %h", status_read));
+      end
+      wait_cycles(offset);
+      lane_hold = '0;
+    end
+
+    // offered as the reset starts
+    for (int offset = 0; offset < 6; offset++) begin
+      join_lanes(8'hFF);
+      fork
+        axi_read(16'h4028);
+        begin
+          wait_cycles(offset);
+          core_reset(4);
+        end
+      join
+    end
+    align_lanes();
+    drain();
+  endtask
+
+  // Reads offered in an AXI reset are taken after R'+2 and see the modes as
+  // they stand. A read that the reset catches gets no R.
+  task automatic status_axi_reset_cases();
+    longint answered;
+    set_ready(100);
+    join_lanes(8'hFF);
+    write_enable(8'h7E);
+
+    // offered while the pin is low
+    for (int offset = 0; offset < 3; offset++) begin
+      fork
+        axi_reset(3);
+        begin
+          wait (!s_axi_aresetn);
+          wait_cycles(offset);
+          expect_status(8'h7E, "read offered during an AXI reset");
+        end
+      join
+      if (read_accept_cycle <= axi_release_cycle)
+        fail($sformatf("status read taken at cycle %0d, R'+2 of the AXI reset is cycle %0d",
+                       read_accept_cycle, axi_release_cycle));
+    end
+
+    // first cycle after the pin rises, and after R'+2
+    for (int number = 0; number < 2; number++) begin
+      axi_reset(2);
+      if (number == 1)
+        wait_axi_release();
+      expect_status(8'h7E, "first read after an AXI reset");
+    end
+
+    // caught by the reset
+    answered = reads_answered;
+    fork
+      axi_read(16'h4028, 3);
+      begin
+        wait (read_open);
+        wait_axi_edge();
+        axi_reset(2);
+      end
+    join
+    wait_axi_release();
+    if (reads_answered != answered)
+      fail("status read caught by an AXI reset was answered");
+
+    join_lanes(8'hFF);
+    push_events(1, 1, 2);
+    drain();
+    expect_status(8'hFF, "lanes enabled by the AXI resets, after their joining markers");
+  endtask
+
+  // A status read offered with an enable write. A complete write goes first,
+  // so the read sees 0 for the lanes that it disables and for those that it
+  // enables, whose links stay silent. With AW or W late either may go first.
+  task automatic status_meet_case(bit [7:0] old_value, bit [7:0] new_value, int order);
+    string what = $sformatf("status read offered with an enable write from %02h to %02h", old_value, new_value);
+    join_lanes(8'hFF);
+    write_enable(old_value);
+    wait_quiet();
+    fork
+      write_enable(new_value, order);
+      axi_read(16'h4028);
+    join
+    if (order == 0 && read_accept_cycle <= write_answer_cycle)
+      fail($sformatf("%s: AR taken at cycle %0d before the write's B at %0d", what, read_accept_cycle,
+                     write_answer_cycle));
+    if (read_accept_cycle > write_answer_cycle && status_read !== {24'h0, old_value & new_value})
+      fail($sformatf("%s: read after the write's B gives %h, expected %h", what, status_read,
+                     {24'h0, old_value & new_value}));
+    if (read_accept_cycle < write_accept_cycle && status_read !== {24'h0, old_value})
+      fail($sformatf("%s: read before the write gives %h, expected %h", what, status_read, {24'h0, old_value}));
+    expect_status(old_value & new_value, what);
+    join_lanes(8'hFF);
+  endtask
+
+  task automatic lane_status_cases();
+    bit [7:0] old_values[4] = '{8'hFF, 8'hC3, 8'hFF, 8'hF0};
+    bit [7:0] new_values[4] = '{8'h5A, 8'hFF, 8'h0F, 8'hFF};
+    status_register_cases();
+    foreach (old_values[i])
+      status_meet_case(old_values[i], new_values[i], i < 2 ? 0 : i - 1);
+  endtask
+
+  // Reads at every address of the register, and writes to it, answered with
+  // SLVERR, that change no enable, status or counter.
+  task automatic status_register_cases();
+    bit [15:0] addresses[4] = '{16'h4028, 16'h4029, 16'h402A, 16'h402B};
+    bit [31:0] data[4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_00A5, 32'h5A5A_5A00};
+    bit [3:0] strobes[4] = '{4'hF, 4'h1, 4'hF, 4'hE};
+    bit [31:0] counts[LANES];
+    set_ready(100);
+    join_lanes(8'hFF);
+    foreach (addresses[i])
+      expect_status(8'hFF, "every lane joined", addresses[i]);
+
+    for (int pass = 0; pass < 2; pass++) begin
+      bit [7:0] value = pass == 0 ? 8'hFF : 8'h3C;
+      join_lanes(8'hFF);
+      write_enable(value);
+      wait_quiet();
+      for (int lane = 0; lane < LANES; lane++) begin
+        read_counter_idle(lane);
+        counts[lane] = counter_read;
+      end
+
+      // each write right after a status read, to the same address
+      foreach (addresses[i]) begin
+        expect_status(value, "before a write to the lane status", addresses[i]);
+        axi_write(addresses[i], data[i], strobes[i], i % 3);
+      end
+      expect_enable(value);
+      expect_status(value, "after writes to the lane status");
+      for (int lane = 0; lane < LANES; lane++)
+        expect_counter(lane, counts[lane], "after writes to the lane status");
+
+      push_events(4, 1, 4);
+      wait_quiet();
+      expect_status(value, "traffic after writes to the lane status");
+    end
+    join_lanes(8'hFF);
+  endtask
+
   // ENABLE CASES: WRITES MEETING TRANSFERS
 
   // An enable write meets the lane's transfers at C+2 and C+3. On a lane
@@ -3122,14 +3578,17 @@ module hdn_tb;
   // Lane a takes its first marker t, and b takes t at A. The write enables
   // lane c from A+1 (offset 2), A+2 (offset 1) or A+3 (offset 0). Up to A+2
   // c joins the set without a say in T, discards its marker t-2 at the edge
-  // of the enable, and holds up the start while it discards up to t. From
-  // A+3 it stays out, a and b start alone, and c joins at its marker t.
-  task automatic join_at_target_case(int a, int b, int c, int offset);
+  // of the enable, and holds up the start while it discards up to t. With
+  // at_target set that marker is t-1 instead, so c's first marker is t
+  // itself, some 20 edges after A+2, and c reaches T at the edge after it.
+  // From A+3 it stays out, a and b start alone, and c joins at its marker t.
+  task automatic join_at_target_case(int a, int b, int c, int offset, bit at_target = 1'b0);
     bit [7:0] lanes = (8'h01 << a) | (8'h01 << b) | (8'h01 << c);
     bit in_set = offset > 0;
     int tag;
     int joins_before;
-    string what = $sformatf("lane %0d enabled at A+%0d", c, 3 - offset);
+    string what = $sformatf("lane %0d enabled at A+%0d%s", c, 3 - offset,
+                            at_target ? string'(", its first marker the target's") : string'(""));
     set_ready(100);
     join_lanes(8'hFF);
     write_enable(lanes & ~(8'h01 << c));
@@ -3137,7 +3596,7 @@ module hdn_tb;
     wait_core_release();
     tag = next_tag[a] & 31;
     link_next_tag(b, tag, a);
-    link_next_tag(c, tag - 2, a);
+    link_next_tag(c, tag - (at_target ? 1 : 2), a);
     push_stream_event(a, 1);
     wait_taken(a);
     for (int i = 0; i < offset; i++)
@@ -3153,7 +3612,8 @@ module hdn_tb;
       if (board.started || board.mode[c] != LANE_FIRST)
         fail($sformatf("bench: %s: started %b, lane %0d %s", what, board.started, c, board.mode[c].name()));
       push_stream_event(c, 1);
-      push_stream_event(c, 1);
+      if (!at_target)
+        push_stream_event(c, 1);
     end
     else begin
       if (!board.started)
@@ -3269,6 +3729,10 @@ module hdn_tb;
     bit    meet_enabling[6]   = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
     bit    meet_first[6]      = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
     bit    meet_second[6]     = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1};
+    int    status_lane[6]     = '{3, 6, 0, 5, 2, 7};
+    link_e status_link[6]     = '{LINK_LEVEL, LINK_LEVEL, LINK_BEHIND, LINK_BEHIND, LINK_AHEAD, LINK_AHEAD};
+    int    status_ahead[6]    = '{0, 0, 4, 15, 1, 9};
+    int    status_offset[6]   = '{1, 2, 2, 1, 3, 4};
     start_clean();
     load_region_tables(6);
     load_enable_entries();
@@ -3284,6 +3748,8 @@ module hdn_tb;
       same_event_case(same_lane[i]);
     foreach (abandon_lane[i])
       abandon_case(abandon_lane[i], abandon_waiting[i]);
+    foreach (status_lane[i])
+      status_join_case(status_lane[i], status_link[i], status_ahead[i], status_offset[i]);
 
     foreach (alone_lane[i])
       alone_case(alone_lane[i], alone_link[i], alone_ahead[i]);
@@ -3308,8 +3774,9 @@ module hdn_tb;
     bit [7:0] masks[3] = '{8'h5A, 8'h81, 8'h10};
     int leave_set[2][3] = '{'{1, 4, 6}, '{2, 7, 0}};
     int leave_offset[2] = '{2, 1};
-    int join_set[3][3]  = '{'{0, 3, 5}, '{6, 1, 2}, '{4, 5, 7}};
-    int join_offset[3]  = '{2, 1, 0};
+    int join_set[5][3]  = '{'{0, 3, 5}, '{6, 1, 2}, '{4, 5, 7}, '{2, 7, 1}, '{5, 0, 6}};
+    int join_offset[5]  = '{2, 1, 0, 2, 1};
+    bit join_first[5]   = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
     start_random();
     load_region_tables(6);
     load_enable_entries();
@@ -3358,12 +3825,18 @@ module hdn_tb;
     wait_cycles(20);
     axi_reset(2);
     wait_axi_release();
+    expect_status(8'hDF, "lane 5's link dead, first read after R'+2 of the AXI reset");
     write_entry(5, stream_entry[5], bench_table[5 * TABLE_ENTRIES + stream_entry[5]]);
     push_events(20, 0, 4);
+    for (int i = 0; i < 4; i++) begin
+      wait_cycles(40);
+      expect_status(8'hDF, "lane 5's link dead after an AXI reset, traffic running");
+    end
     drain(6000);
     if (board.mode[5] != LANE_SEEKING || joined_lanes() != 8'hDF)
       fail($sformatf("after an AXI reset with lane 5's link dead: lane 5 %s, lanes %b joined",
                      board.mode[5].name(), joined_lanes()));
+    expect_status(8'hDF, "lane 5's link dead after an AXI reset, 20 events later");
     revive_link(5);
     join_lanes(8'hFF);
 
@@ -3379,11 +3852,33 @@ module hdn_tb;
       aligned_set_check(8'hFF);
     end
 
+    // a status read offered while both resets are held
+    for (int offset = 0; offset < 2; offset++) begin
+      fork
+        begin
+          lane_hold = '1;
+          both_resets(6, 3);
+        end
+        begin
+          wait (!rst_n);
+          wait_cycles(2 + 3 * offset);
+          expect_status(8'h00, "read offered while both resets are held");
+        end
+      join
+      if (read_accept_cycle <= core_reset_last + 1 || read_accept_cycle <= axi_release_cycle)
+        fail($sformatf("status read taken at cycle %0d, R+4 is cycle %0d and R'+2 cycle %0d",
+                       read_accept_cycle, core_reset_last + 1, axi_release_cycle));
+      lane_hold = '0;
+      push_events(3, 1, 5);
+      aligned_set_check(8'hFF);
+      expect_status(8'hFF, "after both resets and the alignment");
+    end
+
     // lanes that leave or join the alignment set around edge A
     foreach (leave_offset[i])
       leave_at_target_case(leave_set[i][0], leave_set[i][1], leave_set[i][2], leave_offset[i]);
     foreach (join_offset[i])
-      join_at_target_case(join_set[i][0], join_set[i][1], join_set[i][2], join_offset[i]);
+      join_at_target_case(join_set[i][0], join_set[i][1], join_set[i][2], join_offset[i], join_first[i]);
     rise_in_alignment_case(3, 2, 1);
 
     set_ready(85);
@@ -3480,6 +3975,7 @@ module hdn_tb;
     drain(8000);
 
     enable_core_reset_cases();
+    lane_status_reset_cases();
   endtask
 
   // AXI reset at every cycle around a write, then in a read and a clear,
@@ -3539,6 +4035,7 @@ module hdn_tb;
 
     load_enable_entries();
     enable_axi_reset_cases();
+    status_axi_reset_cases();
   endtask
 
   // Both resets together at their minimum lengths, around a write and apart.
