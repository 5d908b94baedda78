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

  typedef enum int { AREA_TABLE, AREA_COUNTER, AREA_CLEAR, AREA_ENABLE, AREA_NONE } area_e;

  function automatic area_e area_of(bit [15:0] address);
    if (address < 16'h4000)
      return AREA_TABLE;
    if (address < 16'h4020)
      return AREA_COUNTER;
    if (address < 16'h4024)
      return AREA_CLEAR;
    if (address < 16'h4028)
      return AREA_ENABLE;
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

  typedef enum int { LANE_FIRST, LANE_WAIT, LANE_SEEK, LANE_PASS } lane_phase_e;

  typedef struct {
    bit eoe;
    bit [27:0] data;
    longint cycle;
    bit enabled;                        // lane enable at the lane transfer
  } transfer_t;

  class hdn_scoreboard;
    int errors;
    longint cycle;
    int unsigned next_id;

    // tables
    bit [31:0] committed[int][$];
    hdn_write pending[$];

    // lanes
    lane_phase_e phase[LANES];
    int position[LANES];
    int target;
    int events[LANES];                  // tag of the last marker, counted on from the target
    transfer_t held[LANES][$];
    int aligned_lanes;
    longint accepted_hits[LANES];
    longint accepted_markers[LANES];
    longint discarded[LANES];
    int worst_lead;

    // events
    // A marker's key is 32 times its tag, counted on from the target without
    // wrapping, plus the number of markers before it on its lane with that
    // tag. A 2x2 node merges two markers of one tag and drops the older of
    // two different ones, so every port sees the keys that all eight lanes
    // sent, in order, and a hit joins the first of them at or after the next
    // marker of its own lane.
    int lane_keys[LANES][$];
    int key_cursor[LANES];
    int event_keys[$];

    // lead limit, from the tags before the transfers of this edge
    bit [LANES-1:0] lead_held;
    bit [LANES-1:0] lead_moved;
    bit lead_sixteen[LANES][LANES];
    bit lead_made[LANES][LANES];

    // lane enable register
    bit [LANES-1:0] enable;
    bit [LANES-1:0] enable_next;
    longint enable_due;
    longint disabled_hits[LANES];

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
      enable_due = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        disabled_hits[lane] = 0;
        accepted_hits[lane] = 0;
        accepted_markers[lane] = 0;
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

    // Everything accepted and not yet delivered is lost, and alignment restarts.
    function void restart();
      for (int lane = 0; lane < LANES; lane++) begin
        phase[lane] = LANE_FIRST;
        position[lane] = -1;
        events[lane] = 0;
        held[lane].delete();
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
      target = -1;
      aligned_lanes = 0;
      worst_lead = 0;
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
    // edge's lane transfers, so hits from C+3 on take the new value.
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

    // LANE TRANSFERS

    function int lead_now();
      int low = events[0];
      int high = events[0];
      for (int lane = 1; lane < LANES; lane++) begin
        if (events[lane] < low)
          low = events[lane];
        if (events[lane] > high)
          high = events[lane];
      end
      return high - low;
    endfunction

    // Lane i holds hit_ready low while its tag is 15 ahead of some lane's,
    // or 16 ahead where lane i's own marker made the distance. Called once an
    // edge, before its transfers.
    function void lead_edge();
      lead_held = '0;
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
    endfunction

    function bit all_passing();
      for (int lane = 0; lane < LANES; lane++)
        if (phase[lane] != LANE_PASS)
          return 1'b0;
      return 1'b1;
    endfunction

    function void lane_accept(int lane, bit eoe, bit [27:0] data);
      transfer_t transfer;
      if (lead_held[lane] && all_passing())
        fail($sformatf("lane %0d accepted a transfer while the lead limit holds it (tags %0d ahead of the slowest lane)",
                       lane, events[lane] - slowest()));
      if (eoe)
        accepted_markers[lane]++;
      else
        accepted_hits[lane]++;
      transfer.eoe = eoe;
      transfer.data = data;
      transfer.cycle = cycle;
      transfer.enabled = enable[lane];
      case (phase[lane])
        LANE_FIRST: begin
          discarded[lane]++;
          if (eoe) begin
            position[lane] = int'(data[4:0]);
            phase[lane] = LANE_WAIT;
            choose_target();
          end
        end
        LANE_WAIT:
          held[lane].push_back(transfer);
        default:
          take(lane, transfer);
      endcase
    endfunction

    function void choose_target();
      for (int lane = 0; lane < LANES; lane++)
        if (position[lane] < 0)
          return;
      target = -1;
      for (int i = 0; i < LANES && target < 0; i++) begin
        bit newest = 1'b1;
        for (int j = 0; j < LANES; j++)
          if (((position[i] - position[j]) & 31) > 15)
            newest = 1'b0;
        if (newest)
          target = position[i];
      end
      if (target < 0) begin
        fail("lane positions after reset are more than 15 events apart, no alignment target");
        target = position[0];
      end
      aligned_lanes = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        phase[lane] = position[lane] == target ? LANE_PASS : LANE_SEEK;
        while (held[lane].size() > 0)
          take(lane, held[lane].pop_front());
      end
    endfunction

    function void take(int lane, transfer_t transfer);
      if (phase[lane] == LANE_SEEK) begin
        discarded[lane]++;
        if (transfer.eoe && ((int'(transfer.data[4:0]) - target) & 31) <= 15) begin
          phase[lane] = LANE_PASS;
          if (int'(transfer.data[4:0]) != target)
            fail($sformatf("lane %0d reached tag %0d, not the target %0d: the bench skipped a tag",
                           lane, transfer.data[4:0], target));
        end
        return;
      end
      if (transfer.eoe) begin
        int step = (int'(transfer.data[4:0]) - target - events[lane]) & 31;
        if (step > LEAD_LIMIT) begin
          fail($sformatf("lane %0d sent tag %0d after tag %0d: the bench sent an older tag",
                         lane, transfer.data[4:0], (target + events[lane]) & 31));
          return;
        end
        events[lane] += step;
        if (step > 0)
          lead_moved[lane] = 1'b1;
        add_marker(lane);
        if (lead_now() > worst_lead)
          worst_lead = lead_now();
        if (lead_now() > LEAD_LIMIT + 1)
          fail($sformatf("lane %0d accepted a marker %0d tags ahead of the slowest lane, beyond the %0d that one skipped tag can reach",
                         lane, lead_now(), LEAD_LIMIT + 1));
      end
      else
        add_hit(lane, transfer);
    endfunction

    // A repeated tag gets the next key above the lane's last one.
    function void add_marker(int lane);
      int key = events[lane] * 32;
      if (lane_keys[lane][$] >= key)
        key = lane_keys[lane][$] + 1;
      lane_keys[lane].push_back(key);
      find_events();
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
      return (target + event_keys[index] / 32) & 31;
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

      // A disabled hit reaches no port, whatever word it reads.
      if (!transfer.enabled) begin
        hit.add_choice('0);
        disabled_hits[lane]++;
        return;
      end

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

    function int slowest();
      int low = events[0];
      for (int lane = 1; lane < LANES; lane++)
        if (events[lane] < low)
          low = events[lane];
      return low;
    endfunction

    // Every port has delivered every event that all lanes closed.
    function bit drained();
      if (!all_passing())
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
      if (!all_passing())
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
