`timescale 1ns/1ps

package hdn_ref_model_pkg;

  localparam int LANES = 8;
  localparam int PORTS = 64;
  localparam int TABLE_ENTRIES = 512;
  localparam int LEAD_LIMIT = 15;

  // RANDOM NUMBERS

  // Own generator, so that a seed gives the same stimulus in every simulator.
  class hdn_random;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // WORDS AND THE GRID

  function automatic bit [8:0] table_index(bit [27:0] hit);
    return {hit[24:20], hit[14:11]};
  endfunction

  function automatic int port_of_tile(int column, int row);
    return ((column >> 2) & 1) << 5 | ((row >> 2) & 1) << 4 |
           ((column >> 1) & 1) << 3 | ((row >> 1) & 1) << 2 |
           (column & 1) << 1 | (row & 1);
  endfunction

  function automatic bit [31:0] span_word(int col_lo, int col_hi, int row_lo, int row_hi,
                                          bit [11:0] unused = 12'h000);
    bit [31:0] word;
    word[4:0]   = col_lo[4:0];
    word[9:5]   = col_hi[4:0];
    word[14:10] = row_lo[4:0];
    word[19:15] = row_hi[4:0];
    word[31:20] = unused;
    return word;
  endfunction

  function automatic bit [63:0] reach(bit [31:0] word);
    int col_lo = int'(word[4:0]);
    int col_hi = int'(word[9:5]);
    int row_lo = int'(word[14:10]);
    int row_hi = int'(word[19:15]);
    bit [63:0] ports = '0;
    if (col_lo > col_hi || row_lo > row_hi)
      return ports;
    for (int column = col_lo / 4; column <= col_hi / 4; column++)
      for (int row = row_lo / 4; row <= row_hi / 4; row++)
        ports[port_of_tile(column, row)] = 1'b1;
    return ports;
  endfunction

  function automatic int count_ports(bit [63:0] ports);
    int total = 0;
    for (int port = 0; port < PORTS; port++)
      total += int'(ports[port]);
    return total;
  endfunction

  // REGISTER MAP

  typedef enum int { AREA_TABLE, AREA_COUNTER, AREA_CLEAR, AREA_ENABLE, AREA_STATUS, AREA_NONE } area_e;

  function automatic area_e area_of(bit [15:0] address);
    if (address < 16'h4000)
      return AREA_TABLE;
    if (address < 16'h4020)
      return AREA_COUNTER;
    if (address < 16'h4024)
      return AREA_CLEAR;
    if (address < 16'h4028)
      return AREA_ENABLE;
    if (address < 16'h402C)
      return AREA_STATUS;
    return AREA_NONE;
  endfunction

  function automatic bit [31:0] merge_bytes(bit [31:0] old_word, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] word = old_word;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        word[8*b +: 8] = data[8*b +: 8];
    return word;
  endfunction

  // ONE ACCEPTED HIT

  // A hit carries every port set that it may reach: one per table word that
  // it may have read. Deliveries and markers narrow the list to one.
  class hdn_hit;
    int unsigned id;
    int lane;
    bit [27:0] word;
    int lane_marker;
    int key;
    bit [63:0] choices[$];
    bit [63:0] seen;
    bit [63:0] open_ports;
    longint accept_cycle;
    longint last_cycle;
    int worst_latency;

    function bit [63:0] any_choice();
      bit [63:0] ports = '0;
      foreach (choices[i])
        ports |= choices[i];
      return ports;
    endfunction

    function void add_choice(bit [63:0] ports);
      foreach (choices[i])
        if (choices[i] == ports)
          return;
      choices.push_back(ports);
    endfunction

    // Keep the choices that hold the port (present) or lack it; 0 if none is left.
    function bit narrow(int port, bit present);
      bit [63:0] kept[$];
      foreach (choices[i])
        if (choices[i][port] == present)
          kept.push_back(choices[i]);
      choices = kept;
      return choices.size() > 0;
    endfunction

    function string describe();
      return $sformatf("hit %0d (lane %0d, word %07h, before marker %0d of its lane, accepted at cycle %0d)",
                       id, lane, word, lane_marker, accept_cycle);
    endfunction
  endclass

  class hdn_write;
    int key;
    area_e area;
    bit clear;
    bit [31:0] words[$];
  endclass

  // SCOREBOARD

  // Alignment after a core reset: FIRST, HOLD, BEHIND and AT belong to the
  // alignment set, OUT lanes stay outside it. After the start every lane is
  // JOINED, OFF, SEEKING or WAITING.
  typedef enum int {
    LANE_FIRST,        // no alignment position yet
    LANE_HOLD,         // has its alignment position, target not fixed
    LANE_BEHIND,       // older than the target, discards up to it
    LANE_AT,           // at the target, waits for the start
    LANE_OUT,          // outside the alignment set
    LANE_JOINED,
    LANE_OFF,
    LANE_SEEKING,
    LANE_WAITING       // has seen its joining marker
  } lane_mode_e;

  typedef enum int { JOIN_NO, JOIN_YES, JOIN_UNSURE } join_verdict_e;

  typedef struct {
    bit eoe;
    bit [27:0] data;
    longint cycle;
  } transfer_t;

  class hdn_scoreboard;
    int errors;
    longint cycle;
    int unsigned next_id;

    // tables
    bit [31:0] committed[int][$];
    hdn_write pending[$];

    // lanes
    lane_mode_e mode[LANES];
    int align_tag[LANES];               // alignment position, -1 before the first marker
    bit align_newer[LANES];             // newer than a fallback target, waits for the target's tag
    longint behind_since[LANES];        // edge at which a lane's place against T is known
    int target;
    longint target_cycle;               // edge A+2, at which the block fixes T
    longint align_cycle;                // edge A
    longint reach_cycle;                // last edge at which a lane of the set reached T or left short of it
    longint join_edge;                  // edge J, at which the set becomes joined
    longint fix_cycle;                  // edge A+1, whose enables give T
    bit target_by_leave;                // set completed by a lane leaving it
    longint rise_cycle[LANES];          // last edge at which the enable rose during the alignment
    bit started;
    bit start_pending;
    longint start_cycle;
    bit [LANES-1:0] started_out;        // outside the set at the start
    int events[LANES];                  // position, counted on from the target without wrapping
    int join_key[LANES];                // joining marker of a WAITING lane, as a position
    bit [LANES-1:0] followed;           // position reached by following R, so the block may lag it
    bit hold_unsure[LANES];             // a WAITING lane whose hit_ready the documents leave free
    bit [LANES-1:0] shown_joined;       // joined at the start, or has taken a transfer since joining
    bit [LANES-1:0] join_holders[LANES];  // lanes shown joined when the joining marker came
    bit was_joined;
    longint joined_since;               // first edge with a lane joined after none
    longint join_cycle[LANES];
    longint seek_marker_cycle[LANES];   // last marker that a seeking lane took
    int joins[LANES];
    int last_join_tag[LANES];
    longint accepted_hits[LANES];
    longint accepted_markers[LANES];
    longint discarded[LANES];
    longint disabled_hits[LANES];
    int worst_lead;

    // network position R after each edge and the newest it passed in the
    // edge, for the lanes that seek
    int network_history[longint];
    int network_peak[longint];
    int settle_peak;
    int edge_network;                   // R after the enable changes of this edge
    longint unsettled_from;
    longint unsettled_until;
    int unsettled_low;
    int unsettled_high;

    // events
    // A marker's key is its position. A 2x2 node merges two markers of one
    // tag and drops the older of two different ones, so every port sees the
    // keys that all eight lanes wrote, in order, and a hit joins the first of
    // them at or after the next marker of its own lane. A lane that is not
    // joined writes every tag up to R once, so its keys are filled in here as
    // soon as R moves.
    int lane_keys[LANES][$];
    int key_cursor[LANES];
    int event_keys[$];

    // lead limit, from the positions before the transfers of this edge
    bit [LANES-1:0] lead_held;
    bit [LANES-1:0] lead_moved;
    bit [LANES-1:0] lead_dropped;       // dropped a marker at the last edge
    bit [LANES-1:0] lead_free;
    bit lead_sixteen[LANES][LANES];
    bit lead_made[LANES][LANES];

    // lane status
    // Whether each lane is joined after an edge, as the status copies take
    // it: 0 before status_open, either value from there up to status_sure,
    // and 1 from then on, with -1 for an edge not known yet. A copy holds the
    // bits of the edge before, and 0 at a core reset edge.
    longint status_open[LANES];
    longint status_sure[LANES];
    longint follow_cycle[LANES];        // last edge at which following R moved the position
    bit [LANES-1:0] status_now;
    bit [LANES-1:0] status_now_free;
    bit [LANES-1:0] status_copy[longint];
    bit [LANES-1:0] status_copy_free[longint];

    // lane enable register, and the values that the last two edges used
    bit [LANES-1:0] enable;
    bit [LANES-1:0] enable_next;
    longint enable_due;
    bit [LANES-1:0] enable_used;
    bit [LANES-1:0] enable_before;

    // counters
    longint clear_low[LANES];
    longint clear_high[LANES];
    bit [31:0] counter_offset[LANES];
    bit counters_known;

    // ports
    int port_event[PORTS];
    hdn_hit expected[PORTS][LANES][$];
    hdn_hit unplaced[PORTS][$];
    int unsigned last_arrival[PORTS][LANES];
    int last_port_tag[PORTS];
    hdn_hit live[int unsigned];
    hdn_hit recent[int][$];
    longint delivered_hits;
    longint delivered_markers;
    longint tag_wraps;
    int worst_latency;

    function new();
      errors = 0;
      next_id = 1;
      counters_known = 1'b1;
      enable = '1;
      enable_used = '1;
      enable_before = '1;
      enable_due = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        disabled_hits[lane] = 0;
        accepted_hits[lane] = 0;
        accepted_markers[lane] = 0;
        discarded[lane] = 0;
        joins[lane] = 0;
        last_join_tag[lane] = -1;
        clear_low[lane] = 0;
        clear_high[lane] = 0;
        counter_offset[lane] = 0;
      end
      delivered_hits = 0;
      delivered_markers = 0;
      tag_wraps = 0;
      worst_latency = 0;
      restart();
    endfunction

    function void fail(string message);
      errors++;
      $error("cycle %0d: %s", cycle, message);
    endfunction

    // CORE RESET

    // Everything accepted and not yet delivered is lost, and alignment
    // restarts among the enabled lanes.
    function void restart();
      for (int lane = 0; lane < LANES; lane++) begin
        mode[lane] = enable[lane] ? LANE_FIRST : LANE_OUT;
        align_tag[lane] = -1;
        rise_cycle[lane] = -1;
        seek_marker_cycle[lane] = -1;
        events[lane] = 0;
        join_key[lane] = 0;
        status_open[lane] = -1;
        status_sure[lane] = -1;
        follow_cycle[lane] = -1;
        lane_keys[lane] = {0};
        key_cursor[lane] = 0;
        for (int other = 0; other < LANES; other++) begin
          lead_sixteen[lane][other] = 1'b0;
          lead_made[lane][other] = 1'b0;
        end
      end
      event_keys = {0};
      lead_held = '0;
      lead_moved = '0;
      lead_dropped = '0;
      lead_free = '0;
      target = -1;
      target_cycle = -1;
      align_cycle = -1;
      reach_cycle = -1;
      join_edge = -1;
      fix_cycle = -1;
      target_by_leave = 1'b0;
      started = 1'b0;
      start_pending = 1'b0;
      start_cycle = -1;
      started_out = '0;
      shown_joined = '0;
      was_joined = 1'b0;
      joined_since = -1;
      worst_lead = 0;
      network_history.delete();
      network_peak.delete();
      followed = '0;
      unsettled_from = -1;
      unsettled_until = -1;
      unsettled_low = 0;
      unsettled_high = 0;
      for (int port = 0; port < PORTS; port++) begin
        port_event[port] = 1;
        last_port_tag[port] = -1;
        unplaced[port].delete();
        for (int lane = 0; lane < LANES; lane++) begin
          expected[port][lane].delete();
          last_arrival[port][lane] = 0;
        end
      end
      live.delete();
      recent.delete();
    endfunction

    function void core_reset_edge();
      restart();
      for (int lane = 0; lane < LANES; lane++) begin
        clear_low[lane] = accepted_hits[lane];
        clear_high[lane] = accepted_hits[lane];
        counter_offset[lane] = 0;
      end
    endfunction

    // TABLES

    function int key_of(int lane, int index);
      return lane * TABLE_ENTRIES + index;
    endfunction

    function void preset_unknown(int key);
      committed.delete(key);
    endfunction

    function bit table_known(int key);
      return committed.exists(key) && committed[key].size() > 0;
    endfunction

    // Words that a hit accepted now may read: the committed ones and those of
    // writes accepted but not yet answered.
    function void words_now(int key, ref bit [31:0] words[$]);
      words.delete();
      if (committed.exists(key))
        foreach (committed[key][i])
          words.push_back(committed[key][i]);
      foreach (pending[i])
        if (!pending[i].clear && pending[i].area == AREA_TABLE && pending[i].key == key)
          foreach (pending[i].words[j])
            words.push_back(pending[i].words[j]);
    endfunction

    // AW and W both taken.
    function void write_accepted(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
      hdn_write write = new();
      bit [31:0] basis[$];
      write.area = area_of(address);
      write.clear = write.area == AREA_CLEAR && strobe[0] && data[0];
      write.key = key_of(int'(address[13:11]), int'(address[10:2]));
      if (write.area == AREA_TABLE) begin
        basis.delete();
        for (int i = pending.size() - 1; i >= 0 && basis.size() == 0; i--)
          if (pending[i].area == AREA_TABLE && pending[i].key == write.key)
            foreach (pending[i].words[j])
              basis.push_back(pending[i].words[j]);
        if (basis.size() == 0 && committed.exists(write.key))
          foreach (committed[write.key][j])
            basis.push_back(committed[write.key][j]);
        if (basis.size() == 0) begin
          if (strobe != 4'hF)
            fail($sformatf("bench writes bytes of table word %0d before the whole word", write.key));
          basis.push_back(32'h0);
        end
        foreach (basis[j])
          write.words.push_back(merge_bytes(basis[j], data, strobe));

        // Hits accepted before the B handshake may still read the new word.
        prune_recent(write.key);
        if (recent.exists(write.key))
          foreach (recent[write.key][i])
            foreach (write.words[j])
              extend(recent[write.key][i], reach(write.words[j]));
      end
      if (write.clear)
        for (int lane = 0; lane < LANES; lane++) begin
          clear_low[lane] = accepted_hits[lane];
          counter_offset[lane] = 0;
        end
      if (write.area == AREA_ENABLE && strobe[0]) begin
        enable_next = data[LANES-1:0];
        enable_due = cycle + 2;
      end
      pending.push_back(write);
    endfunction

    // B handshake of the oldest accepted write.
    function void write_answered();
      hdn_write write;
      if (pending.size() == 0) begin
        fail("B handshake with no accepted write");
        return;
      end
      write = pending.pop_front();
      if (write.area == AREA_TABLE) begin
        committed[write.key] = {};
        foreach (write.words[j])
          committed[write.key].push_back(write.words[j]);
      end
      if (write.clear) begin
        for (int lane = 0; lane < LANES; lane++)
          clear_high[lane] = accepted_hits[lane];
        counters_known = 1'b1;
      end
    endfunction

    // An AXI reset drops a write that has not reached the core and performs one
    // that has, without a B. Either word may stand afterwards.
    function void writes_dropped();
      foreach (pending[i]) begin
        if (pending[i].area == AREA_TABLE) begin
          if (!committed.exists(pending[i].key))
            committed[pending[i].key] = {};
          foreach (pending[i].words[j])
            committed[pending[i].key].push_back(pending[i].words[j]);
        end
        if (pending[i].clear)
          counters_known = 1'b0;
      end
      pending.delete();
    endfunction

    // LANE ENABLE

    // A write accepted at edge C loads the register at C+2, after that
    // edge's lane transfers, so transfers from C+3 on take the new value.
    function void enable_edge();
      if (enable_due == cycle) begin
        enable = enable_next;
        enable_due = -1;
      end
    endfunction

    // Each AXI reset edge loads 0xFF and drops a write not yet launched.
    function void enable_reset_edge();
      enable = '1;
      enable_due = -1;
    endfunction

    // COUNTERS

    function longint count_now(int lane);
      return accepted_hits[lane];
    endfunction

    // The counter holds value from now on, plus the hits accepted later.
    function void load_counter(int lane, bit [31:0] value);
      clear_low[lane] = accepted_hits[lane];
      clear_high[lane] = accepted_hits[lane];
      counter_offset[lane] = value;
    endfunction

    // LANE STATUS

    function void status_join(int lane, longint open_at, longint sure_at);
      status_open[lane] = open_at;
      status_sure[lane] = sure_at;
    endfunction

    // A transfer that the lane takes as joined shows that the block has
    // joined it. An edge that the documents give is kept.
    function void status_shown(int lane);
      if (status_sure[lane] >= 0)
        return;
      status_sure[lane] = cycle;
      if (status_open[lane] < 0 || status_open[lane] > cycle)
        status_open[lane] = cycle;
    endfunction

    // Called once an edge, after the core reset of the edge.
    function void status_edge(bit reset_edge);
      status_copy[cycle] = reset_edge ? '0 : status_now;
      status_copy_free[cycle] = reset_edge ? '0 : status_now_free;
      status_copy.delete(cycle - 256);
      status_copy_free.delete(cycle - 256);
      for (int lane = 0; lane < LANES; lane++) begin
        status_now[lane] = status_sure[lane] >= 0 && cycle >= status_sure[lane];
        status_now_free[lane] = !status_now[lane] && status_open[lane] >= 0 && cycle >= status_open[lane];
      end
    endfunction

    // A read whose AR handshake is at edge P returns the copies after P+1.
    function bit status_at(longint handshake, output bit [LANES-1:0] value, output bit [LANES-1:0] free);
      value = '0;
      free = '1;
      if (!status_copy.exists(handshake + 1))
        return 1'b0;
      value = status_copy[handshake + 1];
      free = status_copy_free[handshake + 1];
      return 1'b1;
    endfunction

    // LANE MODES

    function bit in_set(lane_mode_e lane_mode);
      return lane_mode inside {LANE_FIRST, LANE_HOLD, LANE_BEHIND, LANE_AT};
    endfunction

    function bit any_joined();
      for (int lane = 0; lane < LANES; lane++)
        if (mode[lane] == LANE_JOINED)
          return 1'b1;
      return 1'b0;
    endfunction

    // Lanes of the set are still being brought into step after a core reset.
    function bit aligning();
      if (started)
        return 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (in_set(mode[lane]))
          return 1'b1;
      return 1'b0;
    endfunction

    function int tag_of(int position);
      return (target + position) & 31;
    endfunction

    // R: the oldest joined position, or with no lane joined the newest of all.
    function int network_position();
      int position = 0;
      bit found = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (mode[lane] == LANE_JOINED && (!found || events[lane] < position)) begin
          position = events[lane];
          found = 1'b1;
        end
      if (found)
        return position;
      position = events[0];
      for (int lane = 1; lane < LANES; lane++)
        if (events[lane] > position)
          position = events[lane];
      return position;
    endfunction

    // R over the lanes that the block has shown to be joined. The model joins
    // a waiting lane as soon as R reaches its marker and the block three or
    // more edges later, so until then the block's R can be this newer one.
    function int shown_position();
      int position = 0;
      bit found = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (mode[lane] == LANE_JOINED && shown_joined[lane] && (!found || events[lane] < position)) begin
          position = events[lane];
          found = 1'b1;
        end
      if (found)
        return position;
      position = events[0];
      for (int lane = 1; lane < LANES; lane++)
        if (events[lane] > position)
          position = events[lane];
      return position;
    endfunction

    function int network_at(longint at);
      if (network_history.exists(at))
        return network_history[at];
      return 0;
    endfunction

    // A seeking lane sees R three edges after the positions that it comes
    // from. Every R shown from six edges before this one up to now is tried,
    // so that a marker is judged only where the delay makes no difference.
    // While waiting lanes move by themselves R passes every position up to
    // their markers. A joining marker must not be older than the lane's own
    // position either. That position is exact where the lane's own markers
    // set it, and otherwise the newest that it may have reached by following
    // R, so a marker older than it is not judged.
    function join_verdict_e join_verdict(int lane, int tag, longint at, output int key);
      int low = network_at(at - 1);
      int high = low;
      bit yes = 1'b0;
      bit no = 1'b0;
      key = 0;
      for (longint past = at - 6; past < at; past++) begin
        if (network_at(past) < low)
          low = network_at(past);
        if (network_at(past) > high)
          high = network_at(past);
        if (network_peak.exists(past) && network_peak[past] > high)
          high = network_peak[past];
      end
      if (started && at == cycle && edge_network > high)
        high = edge_network;
      if (at - 6 <= unsettled_until && at > unsettled_from) begin
        if (unsettled_low < low)
          low = unsettled_low;
        if (unsettled_high > high)
          high = unsettled_high;
      end
      for (int position = low; position <= high; position++) begin
        int ahead = (tag - tag_of(position)) & 31;
        if (ahead <= LEAD_LIMIT) begin
          yes = 1'b1;
          key = position + ahead;
        end
        else
          no = 1'b1;
      end
      if (yes && !no && key < events[lane])
        return followed[lane] ? JOIN_UNSURE : JOIN_NO;
      if (yes && no)
        return JOIN_UNSURE;
      return yes ? JOIN_YES : JOIN_NO;
    endfunction

    // Enable changes take effect at the first edge that uses the new value.
    // Called once an edge, before its transfers.
    function void begin_edge();
      bit changed = 1'b0;
      enable_before = enable_used;
      enable_used = enable;
      settle_peak = network_position();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_mode_e was = mode[lane];
        // A lane enabled up to edge A+2 joins the set and a later one stays
        // out. Where a lane leaving the set completed it, the model takes no
        // later lane into the set, and the bench enables none near that edge.
        if (!started) begin
          if (!enable[lane] && in_set(mode[lane])) begin
            if (target >= 0 && mode[lane] inside {LANE_FIRST, LANE_BEHIND})
              reached(cycle - 1);
            mode[lane] = LANE_OUT;
            status_join(lane, -1, -1);
          end
          else if (enable[lane] && mode[lane] == LANE_OUT) begin
            if (target < 0 || (!target_by_leave && cycle <= target_cycle)) begin
              mode[lane] = LANE_FIRST;
              rise_cycle[lane] = cycle;
            end
            else if (target_by_leave && !enable_before[lane] && cycle - target_cycle <= 4)
              fail($sformatf("bench: lane %0d enabled %0d edges after a lane leaving the alignment set fixed the target, so it may or may not be in the set",
                             lane, cycle - target_cycle));
          end
        end
        else
          case (mode[lane])
            LANE_JOINED, LANE_SEEKING, LANE_WAITING:
              if (!enable[lane]) begin
                mode[lane] = LANE_OFF;
                status_join(lane, -1, -1);
                shown_joined[lane] = 1'b0;
                for (int waiting = 0; waiting < LANES; waiting++)
                  join_holders[waiting][lane] = 1'b0;
              end
            LANE_OFF:
              if (enable[lane])
                mode[lane] = LANE_SEEKING;
            default: ;
          endcase
        if (mode[lane] != was)
          changed = 1'b1;
      end
      if (!started && fix_cycle == cycle) begin
        fix_cycle = -1;
        fix_target(cycle + 1);
        check_start();
      end
      else if (changed && !started) begin
        if (target < 0 && set_complete()) begin
          target_by_leave = 1'b1;
          align_cycle = cycle - 1;
          fix_target(cycle);
        end
        check_start();
      end
      if (changed && started)
        settle();
      edge_network = network_position();
      lead_edge();
    endfunction

    // After the transfers of an edge.
    function void lanes_done();
      if (!started)
        return;
      settle();
      if (any_joined() && !was_joined)
        joined_since = cycle;
      was_joined = any_joined();
      if (shown_position() > settle_peak)
        settle_peak = shown_position();
      network_history[cycle] = network_position();
      network_peak[cycle] = settle_peak > network_position() ? settle_peak : network_position();
      network_history.delete(cycle - 16);
      network_peak.delete(cycle - 16);
    endfunction

    // What hit_ready must show at the coming edge, from the state after the
    // last one: 1 high, 0 low, -1 either. Called before begin_edge, and only
    // where both edges use the same enable.
    function int ready_expected(int lane);
      if (enable[lane] != enable_used[lane])
        return -1;
      // A seeking lane tests each marker that it takes in the next cycle,
      // with hit_ready low, also where that marker joins it at once.
      if (mode[lane] inside {LANE_SEEKING, LANE_WAITING, LANE_JOINED} && seek_marker_cycle[lane] == cycle - 1)
        return 0;
      case (mode[lane])
        LANE_FIRST, LANE_OUT, LANE_OFF, LANE_SEEKING:
          return 1;
        // The edge at which a lane behind T raises hit_ready is not given,
        // after T is fixed or after the first marker of a lane that joined
        // the set later.
        LANE_BEHIND:
          return cycle - behind_since[lane] > 6 ? 1 : -1;
        LANE_HOLD, LANE_AT:
          return 0;
        LANE_WAITING:
          if (!hold_unsure[lane] && held_by(lane) >= 0)
            return 0;
        default: ;
      endcase
      return -1;
    endfunction

    // ALIGNMENT

    // Every lane of the set has its alignment position, and the set is not
    // empty.
    function bit set_complete();
      bit any = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (mode[lane] == LANE_FIRST)
          return 1'b0;
        if (mode[lane] == LANE_HOLD)
          any = 1'b1;
      end
      return any;
    endfunction

    // T from the positions of the lanes still in the set: the newest, or the
    // lowest-numbered lane's where none is newest.
    function void fix_target(longint fixed_at);
      int first_lane = -1;
      for (int lane = 0; lane < LANES; lane++)
        if (mode[lane] == LANE_HOLD && first_lane < 0)
          first_lane = lane;
      if (first_lane < 0) begin
        for (int lane = 0; lane < LANES; lane++)
          if (mode[lane] == LANE_FIRST) begin
            fail($sformatf("bench: every lane with an alignment position left the set at edge A+1 while lane %0d joined it, so no target is given",
                           lane));
            break;
          end
        return;
      end
      for (int i = 0; i < LANES && target < 0; i++)
        if (mode[i] == LANE_HOLD) begin
          bit newest = 1'b1;
          for (int j = 0; j < LANES; j++)
            if (mode[j] == LANE_HOLD && ((align_tag[i] - align_tag[j]) & 31) > 15)
              newest = 1'b0;
          if (newest)
            target = align_tag[i];
        end
      if (target < 0)
        target = align_tag[first_lane];
      target_cycle = fixed_at;
      for (int lane = 0; lane < LANES; lane++)
        if (mode[lane] == LANE_HOLD)
          place(lane, fixed_at > cycle ? cycle - 1 : cycle);
    endfunction

    // A lane of the set knows its place from edge A, at which the set became
    // complete, and a lane that joined the set later from its first marker.
    function void place(int lane, longint known_at);
      mode[lane] = align_tag[lane] == target ? LANE_AT : LANE_BEHIND;
      align_newer[lane] = ((target - align_tag[lane]) & 31) > 15;
      behind_since[lane] = known_at;
      if (mode[lane] == LANE_AT)
        reached(known_at + 1 > align_cycle + 3 ? known_at + 1 : align_cycle + 3);
    endfunction

    // A lane whose first marker is T reaches it at A+3, or at the edge after
    // that marker where it came after A+2, and a lane that catches up at the
    // edge of marker T. A lane that leaves short of T counts at the edge
    // before its first transfer with the enable cleared. A lane that reaches
    // T and then leaves before J still counts, so that its marker T at C+2
    // gives the same J as one discarded at C+3.
    function void reached(longint at);
      if (at > reach_cycle)
        reach_cycle = at;
    endfunction

    // With every lane of the set at the target, the set becomes joined at J,
    // three edges after the last of them reached it, and raises hit_ready at
    // J+1. A set that has become empty after the target was fixed starts with
    // no lane joined, which no pin shows, so the model starts at once.
    function void check_start();
      bit any = 1'b0;
      start_pending = 1'b0;
      join_edge = -1;
      if (target < 0 || started)
        return;
      for (int lane = 0; lane < LANES; lane++)
        if (mode[lane] == LANE_AT)
          status_join(lane, -1, -1);
      for (int lane = 0; lane < LANES; lane++) begin
        if (mode[lane] inside {LANE_FIRST, LANE_HOLD, LANE_BEHIND})
          return;
        if (mode[lane] == LANE_AT)
          any = 1'b1;
      end
      start_pending = any;
      if (!any) begin
        start();
        return;
      end
      join_edge = reach_cycle + 3;
      for (int lane = 0; lane < LANES; lane++)
        if (mode[lane] == LANE_AT)
          status_join(lane, join_edge, join_edge);
    endfunction

    // The bench calls this at edge J+1, at which the lanes of the set show
    // hit_ready high, before its transfers.
    function void start();
      start_pending = 1'b0;
      started = 1'b1;
      start_cycle = cycle;
      started_out = '0;
      followed = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        events[lane] = 0;
        shown_joined[lane] = mode[lane] == LANE_AT;
        if (mode[lane] == LANE_AT)
          mode[lane] = LANE_JOINED;
        else begin
          started_out[lane] = 1'b1;
          mode[lane] = enable[lane] ? LANE_SEEKING : LANE_OFF;
        end
      end
      network_history[cycle - 1] = 0;
    endfunction

    // LEAD LIMIT

    function int lead_now();
      int low = 0;
      int high = 0;
      bit found = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (mode[lane] == LANE_JOINED) begin
          if (!found || events[lane] < low)
            low = events[lane];
          if (!found || events[lane] > high)
            high = events[lane];
          found = 1'b1;
        end
      return high - low;
    endfunction

    function int slowest();
      int low = 0;
      bit found = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (mode[lane] == LANE_JOINED && (!found || events[lane] < low)) begin
          low = events[lane];
          found = 1'b1;
        end
      return low;
    endfunction

    // Lane i holds hit_ready low while its position is 15 ahead of some
    // lane's, or 16 ahead where lane i's own marker made the distance. The
    // lanes that are not joined are taken at R, where they can only hold a
    // lane that the oldest joined lane holds anyway. Only joined lanes are
    // checked. The block reads the window for a marker that a joined lane
    // drops as for one that it writes, so the edge after a drop is not
    // checked.
    function void lead_edge();
      lead_held = '0;
      if (started)
        for (int i = 0; i < LANES; i++)
          for (int j = 0; j < LANES; j++)
            if (i != j) begin
              int distance = (events[i] - events[j]) & 31;
              if (distance == 16 && !lead_sixteen[i][j])
                lead_made[i][j] = lead_moved[i];
              lead_sixteen[i][j] = distance == 16;
              if (distance == 15 || (distance == 16 && lead_made[i][j]))
                lead_held[i] = 1'b1;
            end
      lead_moved = '0;
      lead_free = lead_dropped;
      lead_dropped = '0;
    endfunction

    // LANE TRANSFERS

    function void lane_accept(int lane, bit eoe, bit [27:0] data);
      transfer_t transfer;
      int tag = int'(data[4:0]);
      if (mode[lane] == LANE_JOINED && lead_held[lane] && !lead_free[lane])
        fail($sformatf("lane %0d accepted a transfer while the lead limit holds it (tags %0d ahead of the slowest joined lane)",
                       lane, events[lane] - slowest()));
      if (eoe)
        accepted_markers[lane]++;
      else
        accepted_hits[lane]++;
      transfer.eoe = eoe;
      transfer.data = data;
      transfer.cycle = cycle;
      case (mode[lane])
        LANE_JOINED: begin
          shown_joined[lane] = 1'b1;
          status_shown(lane);
          take(lane, transfer);
        end
        LANE_WAITING: begin
          if (!hold_unsure[lane] && held_by(lane) >= 0)
            fail($sformatf("lane %0d accepted a transfer while it waits for its joining marker %0d, which joined lane %0d has not accepted yet",
                           lane, tag_of(join_key[lane]), held_by(lane)));
          catch_up(lane, join_key[lane]);
          join_lane(lane);
          shown_joined[lane] = 1'b1;
          status_shown(lane);
          take(lane, transfer);
        end
        LANE_SEEKING: begin
          discard(lane, transfer);
          if (eoe) begin
            seek_marker_cycle[lane] = cycle;
            seek(lane, tag);
          end
        end
        // The transfer at the edge at which the enable rose is discarded
        // whatever it is. A lane that joins the set after T was fixed takes
        // its place from its first marker at once.
        LANE_FIRST: begin
          discard(lane, transfer);
          if (eoe && cycle != rise_cycle[lane]) begin
            align_tag[lane] = tag;
            if (target < 0) begin
              mode[lane] = LANE_HOLD;
              if (set_complete()) begin
                fix_cycle = cycle + 1;
                align_cycle = cycle;
              end
            end
            else begin
              place(lane, cycle);
              check_start();
            end
          end
        end
        // A lane newer than a fallback target waits for the target's tag
        // itself, one older than the target for the target or newer.
        LANE_BEHIND: begin
          discard(lane, transfer);
          if (eoe && (align_newer[lane] ? tag == target : ((tag - target) & 31) <= 15)) begin
            mode[lane] = LANE_AT;
            reached(cycle);
            if (tag != target)
              fail($sformatf("lane %0d reached tag %0d, not the target %0d: the bench skipped a tag",
                             lane, tag, target));
            check_start();
          end
        end
        LANE_HOLD, LANE_AT: begin
          fail($sformatf("lane %0d accepted a transfer while it waits for the other lanes to align", lane));
          discard(lane, transfer);
        end
        default:
          discard(lane, transfer);
      endcase
    endfunction

    function void discard(int lane, transfer_t transfer);
      discarded[lane]++;
      if (!transfer.eoe && !enable_used[lane])
        disabled_hits[lane]++;
    endfunction

    // A marker from R to R+15 is the joining marker of a seeking lane.
    function void seek(int lane, int tag);
      int key;
      case (join_verdict(lane, tag, cycle, key))
        JOIN_UNSURE:
          fail($sformatf("bench: seeking lane %0d took marker %0d while R moved across it, so whether it joins depends on the delay of R",
                         lane, tag));
        // A lane whose own position is already at its marker joins without
        // waiting for the joined lanes to reach it. A lane sees three edges
        // late whether any lane is joined. Until it sees one, it moves to its
        // joining marker by itself and may join before the lanes that joined
        // meanwhile reach it, so its hit_ready is not checked then.
        JOIN_YES: begin
          join_key[lane] = key;
          join_cycle[lane] = cycle;
          if (events[lane] == key) begin
            join_lane(lane);
            status_join(lane, cycle + 2, settled(lane) ? cycle + 2 : -1);
            return;
          end
          mode[lane] = LANE_WAITING;
          hold_unsure[lane] = !any_joined() || cycle - joined_since <= 8;
          join_holders[lane] = shown_joined;
          status_join(lane, hold_unsure[lane] ? cycle + 2 : -1, -1);
          if (!any_joined()) begin
            if (cycle > unsettled_until) begin
              unsettled_from = cycle;
              unsettled_low = network_position();
              unsettled_high = key;
            end
            else if (key > unsettled_high)
              unsettled_high = key;
            unsettled_until = cycle + (unsettled_high - unsettled_low) + 8;
          end
        end
        default: ;
      endcase
    endfunction

    // A joined lane that has not reached the waiting lane's joining marker.
    // The model joins a waiting lane as soon as R reaches its marker, while
    // the block joins it three or more edges later, and a lane that joins
    // behind R meanwhile does not hold one that has already reached its
    // marker. So only lanes that the block had shown to be joined when the
    // joining marker came count.
    function int held_by(int lane);
      for (int other = 0; other < LANES; other++)
        if (other != lane && mode[other] == LANE_JOINED && join_holders[lane][other] &&
            events[other] < join_key[lane])
          return other;
      return -1;
    endfunction

    // The block writes a waiting lane's marker m three edges after the last
    // joined lane took m, with its buffer empty, and joins it at the next
    // edge. With no lane joined, or lanes joined since its joining marker,
    // only the lane's transfers show when.
    function void waiting_joined(int lane);
      bit holders_only = 1'b1;
      for (int other = 0; other < LANES; other++)
        if (other != lane && mode[other] == LANE_JOINED && !join_holders[lane][other])
          holders_only = 1'b0;
      if (!hold_unsure[lane] && holders_only && any_joined_other(lane))
        status_join(lane, cycle + 4, cycle + 4);
      else if (status_open[lane] < 0)
        status_join(lane, join_cycle[lane] + 2, -1);
    endfunction

    function bit any_joined_other(int lane);
      for (int other = 0; other < LANES; other++)
        if (other != lane && mode[other] == LANE_JOINED)
          return 1'b1;
      return 1'b0;
    endfunction

    // The model moves a lane that follows R at once, the block three edges
    // later and one marker an edge, so the block's own test may still find
    // the position short of the joining marker.
    function bit settled(int lane);
      return follow_cycle[lane] < 0 || cycle - follow_cycle[lane] > 8;
    endfunction

    function void join_lane(int lane);
      mode[lane] = LANE_JOINED;
      joins[lane]++;
      last_join_tag[lane] = tag_of(join_key[lane]);
    endfunction

    // Lanes that are not joined write every tag up to R, a waiting lane only
    // up to its joining marker. With no lane joined a waiting lane moves to
    // its marker by itself.
    function void settle();
      bit moved;
      do begin
        int position;
        moved = 1'b0;
        if (!any_joined())
          for (int lane = 0; lane < LANES; lane++)
            if (mode[lane] == LANE_WAITING && events[lane] < join_key[lane]) begin
              catch_up(lane, join_key[lane]);
              moved = 1'b1;
            end
        position = network_position();
        if (position > settle_peak)
          settle_peak = position;
        for (int lane = 0; lane < LANES; lane++)
          case (mode[lane])
            LANE_OFF, LANE_SEEKING:
              if (events[lane] < position) begin
                catch_up(lane, position);
                moved = 1'b1;
              end
            LANE_WAITING: begin
              if (events[lane] < position && events[lane] < join_key[lane]) begin
                catch_up(lane, position < join_key[lane] ? position : join_key[lane]);
                moved = 1'b1;
              end
              if (events[lane] == join_key[lane] && position >= join_key[lane]) begin
                join_lane(lane);
                waiting_joined(lane);
                moved = 1'b1;
              end
            end
            default: ;
          endcase
      end while (moved);
      find_events();
    endfunction

    function void catch_up(int lane, int position);
      if (events[lane] < position) begin
        followed[lane] = 1'b1;
        follow_cycle[lane] = cycle;
      end
      while (events[lane] < position) begin
        events[lane]++;
        add_marker(lane);
      end
    endfunction

    // A joined lane writes a marker only where its tag is 1 to 15 ahead of
    // the lane's position. A repeated or older tag is discarded, and the hits
    // behind it stay in the lane's open event.
    function void take(int lane, transfer_t transfer);
      if (transfer.eoe) begin
        int step = (int'(transfer.data[4:0]) - tag_of(events[lane])) & 31;
        if (step == 0 || step > LEAD_LIMIT) begin
          discarded[lane]++;
          lead_dropped[lane] = 1'b1;
          return;
        end
        events[lane] += step;
        followed[lane] = 1'b0;
        lead_moved[lane] = 1'b1;
        add_marker(lane);
        find_events();
        if (lead_now() > worst_lead)
          worst_lead = lead_now();
        if (lead_now() > LEAD_LIMIT + 1)
          fail($sformatf("lane %0d accepted a marker %0d tags ahead of the slowest lane, beyond the %0d that one skipped tag can reach",
                         lane, lead_now(), LEAD_LIMIT + 1));
      end
      else
        add_hit(lane, transfer);
    endfunction

    function void add_marker(int lane);
      lane_keys[lane].push_back(events[lane]);
    endfunction

    // Extend the list of events by every key that all lanes have sent.
    function void find_events();
      int candidate;
      bit raised;
      forever begin
        candidate = event_keys[$] + 1;
        do begin
          raised = 1'b0;
          for (int lane = 0; lane < LANES; lane++) begin
            while (key_cursor[lane] < lane_keys[lane].size() &&
                   lane_keys[lane][key_cursor[lane]] < candidate)
              key_cursor[lane]++;
            if (key_cursor[lane] == lane_keys[lane].size())
              return;
            if (lane_keys[lane][key_cursor[lane]] > candidate) begin
              candidate = lane_keys[lane][key_cursor[lane]];
              raised = 1'b1;
            end
          end
        end while (raised);
        event_keys.push_back(candidate);
      end
    endfunction

    // The hit belongs to event index or to an earlier one.
    function bit closed_by(hdn_hit hit, int index);
      if (index < 0 || index >= event_keys.size())
        return 1'b0;
      if (hit.lane_marker >= lane_keys[hit.lane].size())
        return 1'b0;
      return lane_keys[hit.lane][hit.lane_marker] <= event_keys[index];
    endfunction

    function int event_tag(int index);
      return (target + event_keys[index]) & 31;
    endfunction

    function void add_hit(int lane, transfer_t transfer);
      hdn_hit hit = new();
      bit [31:0] words[$];
      bit [63:0] ports;
      hit.id = next_id++;
      hit.lane = lane;
      hit.word = transfer.data;
      hit.lane_marker = lane_keys[lane].size();
      hit.key = key_of(lane, int'(table_index(transfer.data)));
      hit.accept_cycle = transfer.cycle;
      hit.seen = '0;
      hit.worst_latency = 0;

      words_now(hit.key, words);
      if (words.size() == 0) begin
        fail($sformatf("bench sent a hit on table word %0d of lane %0d before writing it",
                       hit.key % TABLE_ENTRIES, lane));
        return;
      end
      foreach (words[i])
        hit.add_choice(reach(words[i]));
      ports = hit.any_choice();
      hit.open_ports = ports;
      if (!recent.exists(hit.key))
        recent[hit.key] = {};
      recent[hit.key].push_back(hit);
      if (ports == 0)
        return;
      for (int port = 0; port < PORTS; port++)
        if (ports[port])
          expected[port][lane].push_back(hit);
      live[hit.id] = hit;
    endfunction

    function int oldest_open_event();
      int oldest = port_event[0];
      for (int port = 1; port < PORTS; port++)
        if (port_event[port] < oldest)
          oldest = port_event[port];
      return oldest;
    endfunction

    function void prune_recent(int key);
      hdn_hit kept[$];
      int oldest = oldest_open_event();
      if (!recent.exists(key))
        return;
      foreach (recent[key][i])
        if (!closed_by(recent[key][i], oldest - 1))
          kept.push_back(recent[key][i]);
      recent[key] = kept;
    endfunction

    // A later table word adds a port set, if the hit can still reach exactly
    // that set: every port it has reached is in it, and every other port in
    // it has neither closed the hit's event nor taken a later hit of its lane.
    function void extend(hdn_hit hit, bit [63:0] ports);
      bit [63:0] known = hit.any_choice();
      foreach (hit.choices[i])
        if (hit.choices[i] == ports)
          return;
      if ((hit.seen & ~ports) != 0)
        return;
      for (int port = 0; port < PORTS; port++)
        if (ports[port] && !hit.seen[port] &&
            (closed_by(hit, port_event[port] - 1) || last_arrival[port][hit.lane] > hit.id))
          return;
      hit.choices.push_back(ports);
      for (int port = 0; port < PORTS; port++)
        if (ports[port] && !known[port]) begin
          int at = expected[port][hit.lane].size();
          while (at > 0 && expected[port][hit.lane][at - 1].id > hit.id)
            at--;
          expected[port][hit.lane].insert(at, hit);
          hit.open_ports[port] = 1'b1;
        end
      if (hit.open_ports != 0)
        live[hit.id] = hit;
    endfunction

    // PORT TRANSFERS

    // The port has passed the hit's event without it.
    function void pass_by(hdn_hit hit, int port, string why);
      if (!hit.narrow(port, 1'b0))
        fail($sformatf("port %0d: %s never arrived (%s)", port, hit.describe(), why));
      close(hit, port);
    endfunction

    function void close(hdn_hit hit, int port);
      hit.open_ports[port] = 1'b0;
      if (hit.open_ports == 0)
        live.delete(hit.id);
    endfunction

    function void port_transfer(int port, bit eoe, bit [27:0] data);
      if (eoe)
        port_marker(port, data);
      else
        port_hit(port, data);
    endfunction

    // Until every lane has sent the open event's marker, a hit may belong to
    // it or to a later event. The marker settles which.
    function void port_hit(int port, bit [27:0] word);
      int found_lane = -1;
      int found_at = -1;
      int open_event = port_event[port];
      bit known = open_event < event_keys.size();
      hdn_hit hit;
      for (int lane = 0; lane < LANES && found_lane < 0; lane++)
        for (int i = 0; i < expected[port][lane].size(); i++) begin
          hit = expected[port][lane][i];
          if (known && !closed_by(hit, open_event))
            break;
          if (hit.word == word) begin
            found_lane = lane;
            found_at = i;
            break;
          end
        end
      if (found_lane < 0) begin
        fail($sformatf("port %0d: unexpected hit %07h while event %0d%s is open%s",
                       port, word, open_event,
                       known ? $sformatf(" (tag %0d)", event_tag(open_event)) : "",
                       later_match(port, word)));
        return;
      end
      if (!known)
        unplaced[port].push_back(hit);

      // Hits of the same lane ahead of it have passed this port by.
      for (int i = 0; i < found_at; i++)
        pass_by(expected[port][found_lane][i], port, "a later hit of its lane arrived first");
      for (int i = 0; i <= found_at; i++)
        hit = expected[port][found_lane].pop_front();
      if (hit.seen[port])
        fail($sformatf("port %0d: %s delivered twice", port, hit.describe()));
      hit.seen[port] = 1'b1;
      last_arrival[port][found_lane] = hit.id;
      if (!hit.narrow(port, 1'b1))
        fail($sformatf("port %0d: %s reaches this port with no table word it may have read",
                       port, hit.describe()));
      hit.last_cycle = cycle;
      if (cycle - hit.accept_cycle > hit.worst_latency)
        hit.worst_latency = int'(cycle - hit.accept_cycle);
      if (hit.worst_latency > worst_latency)
        worst_latency = hit.worst_latency;
      delivered_hits++;
      close(hit, port);
    endfunction

    function string later_match(int port, bit [27:0] word);
      for (int lane = 0; lane < LANES; lane++)
        foreach (expected[port][lane][i])
          if (expected[port][lane][i].word == word)
            return $sformatf(", it is %s, which belongs to a later event",
                             expected[port][lane][i].describe());
      return "";
    endfunction

    function void port_marker(int port, bit [27:0] data);
      int open_event = port_event[port];
      int tag;
      if (target < 0) begin
        fail($sformatf("port %0d: marker %0d before the lanes aligned", port, data[4:0]));
        return;
      end
      if (data[27:5] != 0)
        fail($sformatf("port %0d: marker carries %07h, bits 27:5 must be zero", port, data));
      if (open_event >= event_keys.size()) begin
        fail($sformatf("port %0d: marker %0d before every lane sent the marker of event %0d",
                       port, data[4:0], open_event));
        return;
      end
      tag = event_tag(open_event);
      if (int'(data[4:0]) != tag) begin
        fail($sformatf("port %0d: marker tag %0d where event %0d (tag %0d) is open",
                       port, data[4:0], open_event, tag));
        return;
      end
      foreach (unplaced[port][i])
        if (!closed_by(unplaced[port][i], open_event))
          fail($sformatf("port %0d: %s arrived before marker %0d but belongs to a later event",
                         port, unplaced[port][i].describe(), tag));
      unplaced[port].delete();
      for (int lane = 0; lane < LANES; lane++)
        while (expected[port][lane].size() > 0 && closed_by(expected[port][lane][0], open_event))
          pass_by(expected[port][lane].pop_front(), port, $sformatf("marker %0d came first", tag));
      if (tag < last_port_tag[port])
        tag_wraps++;
      last_port_tag[port] = tag;
      port_event[port]++;
      delivered_markers++;
    endfunction

    // END OF A RUN

    function int closed_events();
      return event_keys.size() - 1;
    endfunction

    // Every port has delivered every event that all lanes closed.
    function bit drained();
      if (aligning())
        return 1'b0;
      if (live.size() > 0)
        return 1'b0;
      for (int port = 0; port < PORTS; port++)
        if (port_event[port] <= closed_events())
          return 1'b0;
      return 1'b1;
    endfunction

    function void final_check();
      int shown = 0;
      if (aligning())
        fail("run ends with lanes still aligning");
      for (int port = 0; port < PORTS; port++)
        if (port_event[port] <= closed_events() && shown < 8) begin
          fail($sformatf("port %0d delivered markers of %0d events, the lanes closed %0d",
                         port, port_event[port] - 1, closed_events()));
          shown++;
        end
      foreach (live[id])
        if (shown < 16) begin
          fail($sformatf("%s still owed to ports %016h", live[id].describe(), live[id].open_ports));
          shown++;
        end
    endfunction
  endclass

endpackage
