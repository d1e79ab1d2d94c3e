import ripple_lm_pkg::*;
import ripple_lm_model::*;

interface ripple_lm_bench_if;
  logic clk_rx;
  logic clk_sys;
  logic clk_ring;
  logic clk_scan;
endinterface

// Sequences and checks live in a class, whose methods Verilator builds once each rather than at every call.
// The class only reads clocks through the interface. Verilator did not carry its writes through a virtual
// interface to the DUT's ports, so the module drives every DUT input from the levels the class asks for.
class ripple_lm_bench;

  virtual ripple_lm_bench_if vif;

  // RUN SETTINGS
  string   test_name   = "workload";
  string   part        = "";            // tag of fail lines for a test run inside another
  int      seed        = 1;
  real     period_ns   = 0.903;
  int      failures    = 0;
  bit      verbose     = 1'b0;             // +verbose prints every record and register access
  string   notes[$];

  localparam int RX   = 0;
  localparam int SYS  = 1;
  localparam int RING = 2;

  // Records reach the log well within this time of their word leaving the pins.
  localparam realtime LOG_MARGIN_NS = 200.0;

  function void fail(string what);
    failures++;
    if (failures <= 40) $display("ERROR %0.3f ns [%s] %s", $realtime, (part == "") ? test_name : part, what);
  endfunction

  function void note(string what);
    notes.push_back(what);
  endfunction

  // CLOCKS
  longint  rx_cycle   = 0;
  longint  ring_cycle = 0;
  realtime rx_edge_ns = 0.0;

  // Fraction of the clk_rx cycle since its last rising edge.
  function real rx_phase();
    return ($realtime - rx_edge_ns) / period_ns;
  endfunction

  task rx_cycles(int count);
    repeat (count) @(posedge vif.clk_rx);
  endtask

  task ring_cycles(int count);
    repeat (count) @(posedge vif.clk_ring);
  endtask

  // LANE AND REGISTER STATE AS WRITTEN
  bit [31:0]   lane_map_model = LANE_MAP_IDENTITY;
  int          skew_model  [LANES];
  bit [31:0]   check_model [LANES];
  int          packet_model = 15;
  lane_tracker tracker     [LANES];

  function int source_of(int logical);
    return map_source(lane_map_model, logical);
  endfunction

  // PHY SOURCES
  prbs_source  source      [LANES];
  bit          source_dead [LANES];
  bit [47:0]   phy_word    [LANES];
  bit [47:0]   flip_map    [longint];    // key 8c + p
  int          random_rate [LANES];      // mean words between random errors, 0 for none
  longint      random_next [LANES];
  bit          quiet         = 1'b1;
  bit          losses_allowed = 1'b0;
  bit          discard_hold [2];          // rx or sys reset asked and not yet released
  realtime     discard_until = 0.0;
  longint      injected_bits = 0;
  bit          keep_words    = 1'b0;     // keep pin words for slips under a locked lane
  bit [47:0]   clean_words [LANES][longint];
  bit [47:0]   sent_words  [LANES][longint];

  // Stretches of dead or random data at the pins, in stream bits of a physical lane.
  typedef struct {
    longint from_bit;
    longint to_bit;            // first clean bit
    bit     random;
  } bad_span_t;

  bad_span_t   bad_spans [LANES][$];

  function bit lane_can_lock(int logical);
    int p;
    p = source_of(logical);
    if (!check_enable(check_model[logical]) || source_dead[p]) return 0;
    return prbs_length(source[p].order) == prbs_length(check_order(check_model[logical]));
  endfunction

  function bit feeds_ready(int p);
    bit any;
    any = 0;
    for (int l = 0; l < LANES; l++)
      if (source_of(l) == p) begin
        any = 1;
        if (!tracker[l].ready()) return 0;
        if (tracker[l].threshold == 1) return 0;
      end
    return any;
  endfunction

  function void report_flips(int p, longint cycle, bit [47:0] flips);
    error_bit_t error_bit;
    for (int position = 0; position < WORD_BITS; position++)
      if (flips[WORD_BITS-1-position]) begin
        error_bit.bit_index   = WORD_BITS * cycle + position;
        error_bit.made_ns     = $realtime;
        error_bit.may_lose    = losses_allowed;
        error_bit.may_discard = discard_hold[RX] || discard_hold[SYS] || $realtime < discard_until;
        error_bit.stale       = 0;
        injected_bits++;
        for (int l = 0; l < LANES; l++)
          if (source_of(l) == p) tracker[l].add_bit(error_bit);
      end
  endfunction

  // flips of word c inside bad spans
  function void span_flips(input int p, input longint cycle, input bit [47:0] word, output bit [47:0] flips,
                           output bit [47:0] covered);
    longint    index;
    flips = 48'd0;
    covered = 48'd0;
    while (bad_spans[p].size() > 0 && bad_spans[p][0].to_bit <= WORD_BITS * cycle) void'(bad_spans[p].pop_front());
    for (int i = 0; i < bad_spans[p].size(); i++)
      for (int position = 0; position < WORD_BITS; position++) begin
        index = WORD_BITS * cycle + position;
        if (index >= bad_spans[p][i].from_bit && index < bad_spans[p][i].to_bit) begin
          covered[WORD_BITS-1-position] = 1'b1;
          flips[WORD_BITS-1-position] = bad_spans[p][i].random ? 1'($urandom_range(1)) : word[WORD_BITS-1-position];
        end
      end
  endfunction

  function bit [47:0] make_pin_word(int p, longint cycle);
    bit [47:0] word;
    bit [47:0] flips;
    bit [47:0] covered;
    bit [47:0] bad;
    longint    key;
    word  = source_dead[p] ? 48'd0 : source[p].next_word();
    flips = 48'd0;
    key   = cycle * LANES + p;
    if (flip_map.exists(key)) begin
      flips = flip_map[key];
      flip_map.delete(key);
    end
    span_flips(p, cycle, word, bad, covered);
    flips = (flips & ~covered) | bad;
    if (random_rate[p] != 0 && !quiet && cycle >= random_next[p] && feeds_ready(p))
      if ($urandom_range(random_rate[p] - 1) == 0) begin
        flips[$urandom_range(WORD_BITS - 1)] = 1'b1;
        random_next[p] = cycle + 3;
      end
    if (source_dead[p]) flips = 48'd0;
    if (flips != 0) report_flips(p, cycle, flips);
    if (keep_words) begin
      clean_words[p][cycle] = word;
      sent_words[p][cycle] = word ^ flips;
      if (sent_words[p].exists(cycle - 2048)) begin
        clean_words[p].delete(cycle - 2048);
        sent_words[p].delete(cycle - 2048);
      end
    end
    return word ^ flips;
  endfunction

  // Words for the next rising edge, B half first.
  function void make_words();
    for (int p = 0; p < LANES; p++) phy_word[p] = make_pin_word(p, rx_cycle + 1);
  endfunction

  function void set_source(int p, int order, bit dead);
    source[p]      = new(order, {$urandom, $urandom});
    source_dead[p] = dead;
    for (int l = 0; l < LANES; l++)
      if (source_of(l) == p) begin
        if (tracker[l].state != LANE_HUNT && check_enable(check_model[l]))
          fail($sformatf("bench: source %0d changed under locked lane %0d", p, l));
        if (tracker[l].state == LANE_HUNT) tracker[l].lock_allowed = lane_can_lock(l);
      end
  endfunction

  // Flips land in word c of physical lane p, which must not be made yet.
  function void schedule_flips(int p, longint cycle, bit [47:0] flips);
    longint key;
    if (cycle < rx_cycle + 2) fail($sformatf("bench: flip scheduled too late (cycle %0d)", cycle));
    key = cycle * LANES + p;
    if (flip_map.exists(key)) flip_map[key] |= flips;
    else flip_map[key] = flips;
  endfunction

  function void schedule_bit(int p, longint bit_index);
    longint cycle;
    cycle = floor_div(bit_index, WORD_BITS);
    schedule_flips(p, cycle, 48'd1 << (WORD_BITS - 1 - int'(bit_index - WORD_BITS * cycle)));
  endfunction

  // Positions (bit P for position P) of word T of logical lane l, under key.
  function void schedule_word(int logical, longint timestamp, bit [47:0] positions, longint key);
    for (int position = 0; position < WORD_BITS; position++)
      if (positions[position]) schedule_bit(source_of(logical), WORD_BITS * timestamp + position - key);
  endfunction

  // The first word under key whose bits all leave the pins at least ahead cycles from now.
  function longint future_word(longint key, int ahead);
    return floor_div(WORD_BITS * (rx_cycle + ahead) + key, WORD_BITS) + 1;
  endfunction

  function void schedule_span(int p, longint from_bit, longint to_bit, bit random);
    bad_span_t span;
    if (from_bit < WORD_BITS * (rx_cycle + 2)) fail($sformatf("bench: bad data scheduled too late (bit %0d)", from_bit));
    span.from_bit = from_bit;
    span.to_bit   = to_bit;
    span.random   = random;
    bad_spans[p].push_back(span);
  endfunction

  function bit [47:0] random_positions(int count);
    bit [47:0] positions;
    int        position;
    positions = 48'd0;
    while ($countones(positions) < count) begin
      position = $urandom_range(WORD_BITS - 1);
      positions[position] = 1'b1;
    end
    return positions;
  endfunction

  // TEST PINS
  bit          pin_test_mode    = 1'b0;
  bit          pin_test_capture = 1'b0;
  bit          scan_clock_on    = 1'b0;     // clk_scan toggles at 10 ns while set
  bit          ring_on_scan     = 1'b0;     // the ring is driven and watched on clk_scan
  bit          records_unchecked = 1'b0;
  longint      unchecked_records = 0;
  int          unchecked_locks [LANES];

  // RESETS
  bit          pin_rst [3];                // levels asked of rst_rx_n, rst_sys_n, rst_ring_n
  bit [7:0]    ring_beat_data  = 8'd0;     // ring_in beat for the next rising edge
  bit          ring_beat_valid = 1'b0;

  typedef struct {
    int      domain;
    realtime from_ns;
    realtime to_ns;            // negative while still low
  } reset_span_t;

  reset_span_t reset_spans[$];
  bit          ring_armed = 1'b0;
  bit          sink_armed = 1'b0;
  bit          d0_known   = 1'b0;
  longint      d0_value   = 0;

  // Low at some time within the window.
  function bit reset_in_window(int domain, realtime from_ns, realtime to_ns);
    foreach (reset_spans[i])
      if (reset_spans[i].domain == domain && reset_spans[i].from_ns <= to_ns &&
          (reset_spans[i].to_ns < 0 || reset_spans[i].to_ns >= from_ns)) return 1;
    return 0;
  endfunction

  // Low for the whole window.
  function bit reset_through(int domain, realtime from_ns, realtime to_ns);
    foreach (reset_spans[i])
      if (reset_spans[i].domain == domain && reset_spans[i].from_ns <= from_ns &&
          (reset_spans[i].to_ns < 0 || reset_spans[i].to_ns >= to_ns)) return 1;
    return 0;
  endfunction

  int          packet_count  = 0;
  bit          tlast_known   = 1'b1;
  bit          tlast_checked = 1'b1;       // off while PACKET may land on either side of a sys reset
  longint      received_since_sys = 0;

  function void reset_assert(bit [2:0] which);
    reset_span_t span;
    for (int domain = 0; domain < 3; domain++)
      if (which[domain]) begin
        span.domain  = domain;
        span.from_ns = $realtime;
        span.to_ns   = -1.0;
        reset_spans.push_back(span);
      end

    // Records already in the log stay through an rx reset. A sys reset empties the log.
    if (which[SYS])
      foreach (tracker[l]) begin
        tracker[l].mark(0.0, $realtime - LOG_MARGIN_NS, 0, 1);
        tracker[l].mark($realtime - LOG_MARGIN_NS, $realtime, 1, 0);
      end
    if (which[RX])
      foreach (tracker[l]) tracker[l].mark($realtime - LOG_MARGIN_NS, $realtime, 1, 0);
    if (which[RX])  discard_hold[RX]  = 1'b1;
    if (which[SYS]) discard_hold[SYS] = 1'b1;

    if (which[RX]) begin
      pin_rst[RX] = 1'b0;
      lane_map_model = LANE_MAP_IDENTITY;
      foreach (skew_model[p]) skew_model[p] = 0;
      foreach (check_model[l]) check_model[l] = CHECK_RESET;
      foreach (tracker[l]) begin
        bit earlier;
        earlier = tracker[l].lock_allowed;
        tracker[l].new_epoch();
        tracker[l].lock_allowed = lane_can_lock(l) | (tracker[l].loose & earlier);
      end
      d0_known = 0;
    end
    if (which[SYS]) begin
      pin_rst[SYS] = 1'b0;
      watched = 8'h00;
      packet_model = 15;
      packet_count = 0;
      tlast_known = tlast_checked;
      received_since_sys = 0;
    end
    if (which[RING]) pin_rst[RING] = 1'b0;
  endfunction

  task reset_release(bit [2:0] which);
    for (int domain = 0; domain < 3; domain++)
      if (which[domain]) begin
        foreach (reset_spans[i])
          if (reset_spans[i].domain == domain && reset_spans[i].to_ns < 0) reset_spans[i].to_ns = $realtime;
      end
    for (int domain = 0; domain < 3; domain++) if (which[domain]) pin_rst[domain] = 1'b1;
    for (int domain = RX; domain <= SYS; domain++)
      if (which[domain] && discard_hold[domain]) begin
        discard_hold[domain] = 1'b0;
        if (discard_until < $realtime + LOG_MARGIN_NS) discard_until = $realtime + LOG_MARGIN_NS;
      end
  endtask

  task reset_pulse(bit [2:0] which, realtime length_ns);
    reset_assert(which);
    #(length_ns * 1ns);
    reset_release(which);
  endtask

  // STREAM SINK
  typedef enum int {READY_HIGH, READY_LOW, READY_TOGGLE, READY_STALLS, READY_COIN} ready_mode_t;

  ready_mode_t ready_mode     = READY_HIGH;
  int          stall_left     = 0;
  bit          held           = 1'b0;
  bit [63:0]   held_data      = 64'd0;
  bit          held_last      = 1'b0;
  bit          continuity_on  = 1'b0;
  bit          rate_watch     = 1'b0;     // log each clk_sys cycle for the read-out rate
  bit          rate_sent    [$];
  bit          rate_waiting [$];
  longint      received       = 0;
  longint      received_kind [4];
  longint      lock_time [LANES];         // timestamp of each lane's last checked lock record
  longint      tlast_seen     = 0;
  longint      hold_checks    = 0;
  longint      continuity_checked = 0;
  realtime     last_record_ns = 0.0;
  bit          last_tvalid    = 1'b0;
  longint      discarded      = 0;
  longint      lost_model     = 0;
  realtime     first_lost_ns  = 0.0;
  bit [7:0]    watched        = 8'd0;     // lanes whose records a trial checks itself
  record_t     watched_records[$];

  function longint pending_bits();
    longint total;
    total = 0;
    foreach (tracker[l]) total += tracker[l].pending.size() + tracker[l].old_pending.size();
    return total;
  endfunction

  function void judge_skipped(int l);
    expected_record_t owed;
    while (tracker[l].skipped.size() > 0) begin
      owed = tracker[l].skipped.pop_front();
      if (owed.stale || owed.may_discard) discarded++;
      else if (owed.may_lose) begin
        if (lost_model == 0 || owed.made_ns < first_lost_ns) first_lost_ns = owed.made_ns;
        lost_model++;
      end
      else fail($sformatf("lane %0d: %s record ts %0d pos %0d count %0d, made at %0.1f ns, never came", l,
                          kind_name(owed.kind), owed.timestamp, owed.position, owed.count, owed.made_ns));
    end
    if (tracker[l].problem != "") begin
      fail($sformatf("lane %0d: %s", l, tracker[l].problem));
      tracker[l].problem = "";
    end
  endfunction

  function void check_alignment(int l);
    longint delay;
    delay = key_delay(tracker[l].key) - skew_model[source_of(l)];
    if (!d0_known) begin
      d0_known = 1;
      d0_value = delay;
    end else if (delay != d0_value) begin
      fail($sformatf("lane %0d timestamps %0d cycles off the other lanes (skew %0d)", l,
                     delay - d0_value, skew_model[source_of(l)]));
    end
  endfunction

  function void take_stream_record(bit [63:0] raw, bit last);
    record_t record;
    string   message;
    bit      was_known;
    int      l;
    record = raw;
    l = int'(record.lane);
    if (verbose) $display("%0.3f ns record %s%s", $realtime, record_text(raw), last ? " last" : "");
    received++;
    received_since_sys++;
    received_kind[record.kind]++;
    last_record_ns = $realtime;
    if (last) tlast_seen++;
    if (tlast_known && last != (packet_count == packet_model))
      fail($sformatf("tlast %0d on record %0d of a packet of %0d", last, packet_count + 1, packet_model + 1));
    packet_count = (last || packet_count == packet_model) ? 0 : packet_count + 1;
    if (records_unchecked) begin
      if (record.kind == KIND_UNWRITTEN) fail($sformatf("record %s", record_text(raw)));
      if (record.kind == KIND_LOCK) unchecked_locks[l]++;
      unchecked_records++;
      return;
    end
    if (watched[l]) begin
      watched_records.push_back(record);
      return;
    end
    was_known = tracker[l].key_known && tracker[l].state == LANE_LOCKED;
    message = tracker[l].take_record(record.kind, int'(record.position), int'(record.count),
                                     longint'(record.timestamp));
    if (message != "") fail($sformatf("record %s: %s", record_text(raw), message));
    else if (record.kind == KIND_LOCK) lock_time[l] = longint'(record.timestamp);
    judge_skipped(l);
    if (message == "" && !was_known && tracker[l].key_known && tracker[l].state == LANE_LOCKED &&
        record.kind == KIND_ERROR)
      check_alignment(l);
  endfunction

  function bit choose_ready(bit tready);
    case (ready_mode)
      READY_HIGH:   return 1'b1;
      READY_LOW:    return 1'b0;
      READY_TOGGLE: return !tready;
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if ($urandom_range(15) == 0) begin
          stall_left = $urandom_range(24);
          return 1'b0;
        end
        return 1'b1;
      end
      default:      return 1'($urandom_range(1));
    endcase
  endfunction

  // While tvalid is high and tready low, tvalid, tdata and tlast hold. A reset acts at once, so tvalid is low
  // at any edge where rst_sys_n is already low. Returns tready for the next cycle.
  function bit stream_edge(bit tvalid, bit [63:0] tdata, bit tlast, bit tready, bit reset_n);
    last_tvalid = tvalid;
    if (sink_armed) begin
      if (!reset_n && tvalid) fail("axis_tvalid high with rst_sys_n low");
      if (!pin_rst[SYS] || !reset_n) begin
        held = 1'b0;
      end else begin
        if (held) begin
          hold_checks++;
          if (!tvalid) fail("axis_tvalid fell while tready was low");
          else if (tdata != held_data || tlast != held_last)
            fail($sformatf("axis_tdata or axis_tlast changed while tready was low (%s to %s)",
                           record_text(held_data), record_text(tdata)));
        end
        if (continuity_on && tready && pending_bits() > 0) begin
          continuity_checked++;
          if (!tvalid) fail("no record sent with tready high and records waiting in the log");
        end
        if (rate_watch) begin
          rate_sent.push_back(tvalid && tready);
          rate_waiting.push_back(tready && pending_bits() > 0);
        end
        if (tvalid && tready) take_stream_record(tdata, tlast);
        held      = tvalid && !tready;
        held_data = tdata;
        held_last = tlast;
      end
    end
    return choose_ready(tready);
  endfunction

  // RING MONITOR
  typedef struct {
    ring_frame_t beats;
    int          length;
    longint      first_cycle;
  } seen_frame_t;

  seen_frame_t ring_seen[$];
  ring_frame_t ring_current        = 0;
  int          ring_current_length = 0;
  longint      ring_current_first  = 0;

  function void ring_edge(bit valid, bit [7:0] data, bit reset_n);
    seen_frame_t frame;
    ring_cycle++;
    if (ring_armed && !reset_n && valid) fail("ring_out_valid high with rst_ring_n low");
    if (!pin_rst[RING] || !reset_n) begin
      ring_current_length = 0;
    end else if (ring_armed && valid) begin
      if (ring_current_length == 0) ring_current_first = ring_cycle;
      if (ring_current_length < FRAME_BEATS) ring_current[8*ring_current_length +: 8] = data;
      ring_current_length++;
    end else if (ring_current_length > 0) begin
      frame.beats       = ring_current;
      frame.length      = ring_current_length;
      frame.first_cycle = ring_current_first;
      ring_seen.push_back(frame);
      ring_current_length = 0;
      ring_current = 0;
    end
  endfunction

  // RING CONTROLLER
  typedef struct {
    bit          got;
    bit          error;
    bit          bad;
    bit [31:0]   data;
    int          latency;            // from the edge that takes the last beat
    ring_frame_t frame;
  } ring_result_t;

  longint ring_accesses = 0;
  int     ring_latency_max [3];
  longint ring_first_sent = 0;
  longint ring_last_sent  = 0;

  // A beat asked for at the falling edge after rising edge n leaves at n+1 and is taken at n+2.
  task ring_send(ring_frame_t frame, int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge vif.clk_ring);
      ring_beat_data  = (beat < FRAME_BEATS) ? frame_beat(frame, beat) : 8'($urandom);
      ring_beat_valid = 1'b1;
      if (beat == 0) ring_first_sent = ring_cycle + 2;
    end
    ring_last_sent = ring_cycle + 2;
    @(negedge vif.clk_ring);
    ring_beat_valid = 1'b0;
    ring_beat_data  = 8'd0;
  endtask

  task ring_wait_frame(int limit, output bit got, output seen_frame_t frame);
    got = 0;
    frame.beats = 0;
    frame.length = 0;
    frame.first_cycle = 0;
    while (ring_seen.size() == 0 && ring_cycle < ring_last_sent + limit) @(negedge vif.clk_ring);
    if (ring_seen.size() > 0) begin
      got = 1;
      frame = ring_seen.pop_front();
    end
  endtask

  // One frame out, and what came back. A request above hop 0 comes back forwarded.
  task ring_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                             input int hop, output ring_result_t result);
    ring_frame_t request;
    ring_frame_t expected;
    seen_frame_t frame;
    bit          got;
    realtime     start_ns;
    request = make_frame(8'(hop), write ? CMD_WRITE : 8'h00, address, data);
    if (ring_seen.size() > 0) begin
      fail($sformatf("ring: frame %014h came with nothing asked", ring_seen[0].beats));
      ring_seen.delete();
    end
    result.got = 0;
    result.error = 0;
    result.bad = 0;
    result.data = 0;
    result.latency = 0;
    result.frame = 0;
    start_ns = $realtime;
    ring_send(request, FRAME_BEATS);
    ring_accesses++;
    ring_wait_frame(40, got, frame);
    // A request cut by a ring reset can leave a fragment, which the node may pass on before it knows the
    // count. Such a fragment is no answer.
    while (got && frame.length != FRAME_BEATS && reset_in_window(RING, start_ns - 5.0, $realtime))
      ring_wait_frame(40, got, frame);
    if (!got) return;
    result.got = 1;
    result.frame = frame.beats;
    result.latency = int'(frame.first_cycle - ring_last_sent);
    if (frame.length != FRAME_BEATS) begin
      result.bad = 1;
      fail($sformatf("ring: %0d-beat frame back for %014h", frame.length, request));
      return;
    end
    if (hop > 0) begin
      expected = forwarded_frame(request);
      if (frame.beats != expected || frame.first_cycle != ring_first_sent + RING_FORWARD_CYCLES) begin
        result.bad = 1;
        fail($sformatf("ring: hop %0d request %014h came out as %014h, %0d cycles later", hop, request,
                       frame.beats, frame.first_cycle - ring_first_sent));
      end
      return;
    end
    result.error = (frame_command(frame.beats) & CMD_ERROR) != 0;
    result.data  = frame_data(frame.beats);
    expected = response_frame(request, result.error, result.data);
    if (frame.beats != expected) begin
      result.bad = 1;
      fail($sformatf("ring: response %014h to %014h, expected %014h", frame.beats, request, expected));
    end
  endtask

  // Register access that retries an error response where a reset allows one.
  task reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                              output bit [31:0] read_data);
    reg_info_t    info;
    ring_result_t result;
    realtime      start_ns;
    int           limit;
    int           domain;
    info = reg_info(address);
    domain = (info.domain == DOMAIN_RX) ? RX : (info.domain == DOMAIN_SYS) ? SYS : RING;
    limit = (info.domain == DOMAIN_RING) ? 4 : 16;
    read_data = 0;
    for (int attempt = 0; attempt < 60; attempt++) begin
      start_ns = $realtime;
      ring_access(write, address, data, 0, result);
      if (!result.got) begin
        if (reset_in_window(RING, start_ns - 5.0, $realtime)) begin
          ring_cycles(2);
          continue;
        end
        fail($sformatf("ring: no response to %s %s", write ? "write" : "read", info.name));
        return;
      end
      if (result.bad) return;
      if (result.error) begin
        if (!info.mapped) return;
        if (domain != RING && reset_in_window(domain, start_ns - 25.0, $realtime)) begin
          ring_cycles(1);
          continue;
        end
        fail($sformatf("ring: error response to %s %s", write ? "write" : "read", info.name));
        return;
      end
      if (!info.mapped) begin
        fail($sformatf("ring: %s answered without error", info.name));
        return;
      end
      if (domain != RING && reset_through(domain, start_ns - 25.0, $realtime))
        fail($sformatf("ring: %s answered while its domain was in reset", info.name));
      if (result.latency > ring_latency_max[domain]) ring_latency_max[domain] = result.latency;
      if (result.latency > limit)
        fail($sformatf("ring: %s answered %0d cycles after the last beat", info.name, result.latency));
      read_data = result.data;
      if (verbose)
        $display("%0.3f ns %s %s %08h", $realtime, info.name, write ? "written" : "reads", write ? data : read_data);
      return;
    end
    fail($sformatf("ring: %s still refused after 60 tries", info.name));
  endtask

  task reg_read(input bit [7:0] address, output bit [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task reg_write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task expect_reg(input bit [7:0] address, input bit [31:0] expected, input string why);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h, expected %08h (%s)", reg_info(address).name, value, expected, why));
  endtask

  // WRITES THAT MOVE LANES

  // Lanes about to move must owe no record, so random errors pause until their records are in.
  task settle(bit [7:0] lanes);
    realtime deadline;
    bit      busy;
    quiet = 1;
    deadline = $realtime + 20000.0;
    do begin
      @(posedge vif.clk_sys);
      busy = 0;
      for (int l = 0; l < LANES; l++)
        if (lanes[l] && (tracker[l].pending.size() > 0 || tracker[l].state == LANE_RELOCK)) busy = 1;
    end while (busy && $realtime < deadline);
    if (busy) fail($sformatf("lanes %08b still owe records", lanes));
  endtask

  function bit [7:0] fed_by(int p);
    bit [7:0] lanes;
    lanes = 0;
    for (int l = 0; l < LANES; l++) if (source_of(l) == p) lanes[l] = 1'b1;
    return lanes;
  endfunction
  function bit [31:0] lock_mask();
    bit [31:0] mask;
    mask = 0;
    foreach (tracker[l]) if (tracker[l].state != LANE_HUNT) mask[l] = 1'b1;
    return mask;
  endfunction

  task set_lane_map(bit [31:0] lane_map);
    bit [31:0] old;
    bit        was_quiet;
    bit [7:0]  moved;
    old = lane_map_model;
    moved = 0;
    for (int l = 0; l < LANES; l++)
      if (map_source(old, l) != map_source(lane_map, l)) moved[l] = 1'b1;
    was_quiet = quiet;
    settle(moved);
    lane_map_model = lane_map & 32'hFF_FFFF;
    for (int l = 0; l < LANES; l++)
      if (map_source(old, l) != map_source(lane_map_model, l)) tracker[l].hunt(lane_can_lock(l));
    reg_write(REG_LANE_MAP, lane_map);
    quiet = was_quiet;
  endtask

  task set_skew(int p, int skew);
    bit was_quiet;
    was_quiet = quiet;
    settle(fed_by(p));
    skew_model[p] = skew & 63;
    for (int l = 0; l < LANES; l++)
      if (source_of(l) == p) tracker[l].hunt(lane_can_lock(l));
    reg_write(REG_SKEW + 8'(p), 32'(skew));
    quiet = was_quiet;
  endtask

  task set_check(int l, bit [31:0] value);
    bit [31:0] old;
    bit        was_quiet;
    was_quiet = quiet;
    settle(8'd1 << l);
    old = check_model[l];
    check_model[l] = value & 32'h1_3F07;
    if (!check_enable(value)) tracker[l].hunt(0);
    else if (!check_enable(old) || check_order(old) != check_order(value)) tracker[l].hunt(lane_can_lock(l));
    tracker[l].threshold = check_threshold(value);
    tracker[l].seed_bits = prbs_length(check_order(value));
    reg_write(REG_CHECK + 8'(l), value);
    quiet = was_quiet;
  endtask

  task set_packet(int packet);
    if (packet_count != 0 || !tlast_checked) tlast_known = 0;
    packet_model = packet & 255;
    reg_write(REG_LOG_CONTROL, 32'(packet));
  endtask

  // WAITS
  task wait_locks(bit [7:0] mask, realtime limit_ns, string why);
    realtime deadline;
    bit      done;
    deadline = $realtime + limit_ns;
    do begin
      @(posedge vif.clk_sys);
      done = 1;
      for (int l = 0; l < LANES; l++)
        if (mask[l] && tracker[l].state != LANE_LOCKED) done = 0;
    end while (!done && $realtime < deadline);
    if (!done) fail($sformatf("no lock record on lanes %08b of %08b (%s)", mask & ~lock_mask(), mask, why));
  endtask

  // One error bit on each lane whose key is unknown; its record gives the key.
  task probe_keys(bit [7:0] mask);
    bit [7:0] wanted;
    bit       all_ready;
    realtime  deadline;
    int       p;
    wanted = 0;
    for (int l = 0; l < LANES; l++)
      if (mask[l] && !tracker[l].key_known) wanted[l] = 1;
    for (p = 0; p < LANES; p++) begin
      bit any;
      any = 0;
      all_ready = 1;
      for (int l = 0; l < LANES; l++)
        if (source_of(l) == p && (wanted[l] || tracker[l].state == LANE_LOCKED)) begin
          if (wanted[l]) any = 1;
          if (!(tracker[l].probe_ready() || tracker[l].ready())) all_ready = 0;
        end
      if (any && all_ready) schedule_bit(p, WORD_BITS * (rx_cycle + 4 + p) + $urandom_range(47));
      else if (any) fail($sformatf("bench: lane on source %0d can't be probed", p));
    end
    deadline = $realtime + 4000.0;
    forever begin
      bit done;
      @(posedge vif.clk_sys);
      done = 1;
      for (int l = 0; l < LANES; l++) if (wanted[l] && !tracker[l].key_known) done = 0;
      if (done) break;
      if ($realtime > deadline) begin
        fail($sformatf("probe records missing on lanes %08b", wanted));
        break;
      end
    end
  endtask

  // A record reaches the stream well within a microsecond, so a stream silent for 1.5 us owes nothing more.
  task drain(realtime limit_ns);
    ready_mode_t saved;
    realtime     deadline;
    bit          owed;
    bit          silent;
    saved = ready_mode;
    ready_mode = READY_HIGH;
    deadline = $realtime + limit_ns;
    forever begin
      @(posedge vif.clk_sys);
      owed = pending_bits() > 0 || flip_map.size() > 0;
      foreach (tracker[l]) if (tracker[l].state == LANE_RELOCK) owed = 1;
      silent = !last_tvalid && flip_map.size() == 0;
      if (!owed && silent && $realtime - last_record_ns > 300.0) break;
      if (silent && $realtime - last_record_ns > 1500.0) break;
      if ($realtime > deadline) begin
        fail("drain: records still coming at the time limit");
        break;
      end
    end
    foreach (tracker[l]) begin
      tracker[l].expire($realtime);
      judge_skipped(l);
      if (tracker[l].state == LANE_RELOCK) begin
        fail($sformatf("lane %0d: no lock record after its loss of lock", l));
        tracker[l].hunt(1);
      end
    end
    ready_mode = saved;
  endtask

  // COUNTERS
  typedef struct {
    longint timestamp;
    longint bits   [LANES];
    longint errors [LANES];
  } snapshot_t;

  task read_snapshot(output snapshot_t snap);
    bit [31:0] low;
    bit [31:0] high;
    reg_read(REG_TIME_SNAP_LO, low);
    reg_read(REG_TIME_SNAP_HI, high);
    snap.timestamp = {high[14:0], low};
    for (int l = 0; l < LANES; l++) begin
      reg_read(REG_BITS_LO + 8'(4 * l), low);
      reg_read(REG_BITS_HI + 8'(4 * l), high);
      snap.bits[l] = {high[15:0], low};
      reg_read(REG_ERRORS_LO + 8'(4 * l), low);
      reg_read(REG_ERRORS_HI + 8'(4 * l), high);
      snap.errors[l] = {high[15:0], low};
    end
  endtask

  task take_snapshot(input bit [31:0] strobes, output snapshot_t snap);
    reg_write(REG_RX_CONTROL, strobes);
    read_snapshot(snap);
  endtask

  // RUN STEPS
  task bring_up();
    ready_mode = READY_HIGH;
    #3ns;
    reset_assert(3'b111);
    #(($urandom_range(60, 40)) * 1ns);
    sink_armed = 1;
    ring_armed = 1;
    reset_release(3'b001 << $urandom_range(2));
    #(($urandom_range(9, 1)) * 1ns);
    reset_release(3'b111 & {!pin_rst[RING], !pin_rst[SYS], !pin_rst[RX]});
    ring_cycles(4);
  endtask

  task finish_checks(bit lost_exact);
    bit [31:0] value;
    drain(40000.0);
    reg_read(REG_DESKEW_STATUS, value);
    if (value != 0) fail($sformatf("DESKEW_STATUS %02h", value));
    reg_read(REG_LOCK_STATUS, value);
    if (value != lock_mask()) fail($sformatf("LOCK_STATUS %02h, records say %02h", value, lock_mask()));
    reg_read(REG_LOST_RECORDS, value);
    if (lost_exact && value != lost_model)
      fail($sformatf("LOST_RECORDS %0d, the scoreboard missed %0d", value, lost_model));
    if (pending_bits() != 0) fail($sformatf("%0d error bits still owe a record", pending_bits()));
  endtask

  // Turns on random single errors on every lane whose records can be checked.
  function void random_errors(int rate);
    foreach (random_rate[p]) random_rate[p] = rate;
    quiet = (rate == 0);
  endfunction

  // WORKLOAD

  // random positions 12g to 12g + 11
  function bit [47:0] group_positions(int group, int count);
    bit [47:0] positions;
    int        position;
    positions = 48'd0;
    while ($countones(positions) < count) begin
      position = 12 * group + $urandom_range(11);
      positions[position] = 1'b1;
    end
    return positions;
  endfunction

  // Four to twelve errors inside one 12-position group of a word, in every group of every lane. A block of
  // four or more at each end of the group puts that count into a sum over the group from either end.
  task dense_groups(output int words);
    bit [47:0] block;
    int        size;
    longint    word;
    words = 0;

    // THRESHOLD above 12
    for (int l = 0; l < LANES; l++) set_check(l, make_check(check_order(check_model[l]), 13, 1));

    for (int l = 0; l < LANES; l++)
      for (int group = 0; group < WORD_BITS / 12; group++) begin
        if (!tracker[l].ready()) begin
          fail($sformatf("bench: lane %0d not ready for dense errors", l));
          continue;
        end
        word = future_word(tracker[l].key, 8);

        // blocks at both ends
        size = $urandom_range(7, 4);
        block = (48'd1 << size) - 48'd1;
        schedule_word(l, word, block << (12 * group), tracker[l].key);
        size = $urandom_range(7, 4);
        block = (48'd1 << size) - 48'd1;
        schedule_word(l, word + 10, block << (12 * group + 12 - size), tracker[l].key);

        // random counts
        schedule_word(l, word + 20, group_positions(group, $urandom_range(12, 8)), tracker[l].key);
        schedule_word(l, word + 30, group_positions(group, $urandom_range(12, 4)), tracker[l].key);
        words += 4;
        rx_cycles(44);
      end
    drain(5000.0);

    // THRESHOLD back to 8
    for (int l = 0; l < LANES; l++) set_check(l, make_check(check_order(check_model[l]), 8, 1));
  endtask

  task test_workload();
    snapshot_t         first;
    snapshot_t         second;
    snapshot_t         third;
    lane_counter_model counters [LANES];
    longint    errors_at [3][LANES];
    longint    growth;
    longint    cycles;
    int        groups;
    int        dense;

    bring_up();
    wait_locks(8'hFF, 3000.0, "PRBS31 on every lane");
    probe_keys(8'hFF);
    drain(5000.0);

    take_snapshot(RX_SNAPSHOT | RX_CLEAR, first);
    foreach (tracker[l]) errors_at[0][l] = tracker[l].counted_errors;

    dense_groups(dense);
    random_errors(250);
    ready_mode = READY_STALLS;
    groups = 0;
    repeat (30) begin
      int l;
      rx_cycles(100);
      l = $urandom_range(LANES - 1);
      if (tracker[l].ready()) begin
        random_rate[l] = 0;
        rx_cycles(4);
        schedule_word(l, future_word(tracker[l].key, 8), random_positions($urandom_range(7, 2)),
                      tracker[l].key);
        rx_cycles(12);
        groups++;
        random_rate[l] = 250;
      end
    end
    random_errors(0);
    drain(5000.0);
    take_snapshot(RX_SNAPSHOT, second);
    foreach (tracker[l]) errors_at[1][l] = tracker[l].counted_errors;

    random_errors(250);
    rx_cycles(11000);
    random_errors(0);
    drain(5000.0);
    take_snapshot(RX_SNAPSHOT, third);
    foreach (tracker[l]) errors_at[2][l] = tracker[l].counted_errors;

    // Every lane compares once a cycle, so the snapshot timestamps count the compares. No error falls
    // near a snapshot, so the compares of the write cycles are clean.
    for (int l = 0; l < LANES; l++) begin
      counters[l] = new();
      counters[l].strobe(1'b1, 1'b1, 1'b1, 0);
      counters[l].count(second.timestamp - first.timestamp - 1, errors_at[1][l] - errors_at[0][l]);
      counters[l].strobe(1'b1, 1'b0, 1'b1, 0);
      if (second.bits[l] != counters[l].snap_bits || second.errors[l] != counters[l].snap_errors)
        fail($sformatf("lane %0d counters %0d/%0d after SNAPSHOT|CLEAR over %0d cycles, expected %0d/%0d", l,
                       second.bits[l], second.errors[l], second.timestamp - first.timestamp,
                       counters[l].snap_bits, counters[l].snap_errors));
      counters[l].count(third.timestamp - second.timestamp - 1, errors_at[2][l] - errors_at[1][l]);
      counters[l].strobe(1'b1, 1'b0, 1'b1, 0);
      if (third.bits[l] != counters[l].snap_bits || third.errors[l] != counters[l].snap_errors)
        fail($sformatf("lane %0d counters %0d/%0d after %0d more cycles, expected %0d/%0d", l, third.bits[l],
                       third.errors[l], third.timestamp - second.timestamp, counters[l].snap_bits,
                       counters[l].snap_errors));
      if (first.bits[l] == 0) fail($sformatf("lane %0d snapshot before the clear holds no bits", l));
    end

    growth = 0;
    foreach (third.bits[l]) growth += third.bits[l] - second.bits[l];
    cycles = third.timestamp - second.timestamp;
    if (cycles < 10000) fail($sformatf("workload window only %0d cycles", cycles));
    if (cycles > 0 && growth % cycles == 0)
      $display("FIGURE compared_bits_per_cycle %0d", growth / cycles);
    else if (cycles > 0)
      $display("FIGURE compared_bits_per_cycle %0.3f", real'(growth) / real'(cycles));
    if (cycles > 0 && growth != 384 * cycles)
      fail($sformatf("compared bits per cycle %0.3f, 384 expected", real'(growth) / real'(cycles)));
    part = "snap_clear";
    snapshot_clear_errors();
    part = "";
    finish_checks(1);
    note($sformatf("workload: %0d locked cycles between snapshots, %0d bits compared, %0d error records, %0d multi-bit groups",
                   cycles, growth, received_kind[KIND_ERROR], groups));
    note($sformatf("workload: checked count and first position of %0d words with 4 to 12 errors in one 12-position group, every group of every lane",
                   dense));
    note("workload: checked bit and error counters per lane against the records, and that SNAPSHOT|CLEAR keeps the compare of its cycle in the new counts");
  endtask

  // SNAPSHOT WITH CLEAR ACROSS ERRORS
  // One lane carries errors in every word for 250 words, and SNAPSHOT|CLEAR is written while they run.
  // The compare of the write's cycle must land in exactly one of the two counts, so the snapshot and a
  // later plain snapshot add up to every error of the records. The write's cycle falls inside the
  // errors when the first snapshot lies strictly between 0 and the total, because every word has one.
  // Records on two lanes every cycle come faster than the log takes them at RECORDS_PER_CYCLE 2, and a
  // record lost that way would hide its errors from the sum.
  task snapshot_clear_errors();
    snapshot_t split;
    snapshot_t after;
    longint    counted_from [LANES];
    longint    total;
    longint    first_word;
    int        lane;

    ready_mode = READY_HIGH;
    drain(5000.0);
    reg_write(REG_RX_CONTROL, RX_CLEAR);
    foreach (tracker[l]) counted_from[l] = tracker[l].counted_errors;

    lane = $urandom_range(LANES - 1);
    if (!tracker[lane].ready()) fail($sformatf("bench: lane %0d not ready for errors", lane));
    first_word = future_word(tracker[lane].key, 8);
    for (int word = 0; word < 250; word++)
      schedule_word(lane, first_word + word, random_positions($urandom_range(3, 1)), tracker[lane].key);
    take_snapshot(RX_SNAPSHOT | RX_CLEAR, split);
    drain(5000.0);
    take_snapshot(RX_SNAPSHOT, after);

    for (int l = 0; l < LANES; l++) begin
      total = tracker[l].counted_errors - counted_from[l];
      if (after.bits[l] != WORD_BITS * (after.timestamp - split.timestamp))
        fail($sformatf("lane %0d BITS %0d after SNAPSHOT|CLEAR at TIME_SNAP %0d and SNAPSHOT at %0d, expected 48 x %0d",
                       l, after.bits[l], split.timestamp, after.timestamp, after.timestamp - split.timestamp));
      if (split.errors[l] + after.errors[l] != total)
        fail($sformatf("lane %0d ERRORS %0d at SNAPSHOT|CLEAR and %0d at the next SNAPSHOT, %0d errors in its records",
                       l, split.errors[l], after.errors[l], total));
    end
    if (split.errors[lane] == 0 || split.errors[lane] >= tracker[lane].counted_errors - counted_from[lane])
      fail($sformatf("bench: SNAPSHOT|CLEAR came outside the errors of lane %0d (%0d of %0d before it)", lane,
                     split.errors[lane], tracker[lane].counted_errors - counted_from[lane]));
    note($sformatf("workload: checked SNAPSHOT|CLEAR during errors in every word of lane %0d, no error lost or counted twice, BITS 48 x %0d cycles to the next SNAPSHOT",
                   lane, after.timestamp - split.timestamp));
  endtask

  // ORDERS
  task test_orders();
    int        orders   [LANES] = '{0, 1, 2, 3, 4, 5, 5, 5};
    int        skews    [LANES] = '{5, 0, 33, 12, 63, 1, 20, 47};
    int        sources  [LANES] = '{2, 5, 0, 7, 3, 1, 6, 4};
    int        dup      [LANES];
    snapshot_t snap_a;
    snapshot_t snap_b;
    bit [31:0] value;

    for (int p = 0; p < LANES; p++) set_source(p, orders[p], p == 6);
    bring_up();
    wait_locks(8'hA0, 3000.0, "PRBS31 lanes at reset");

    foreach (tracker[l]) tracker[l].loose = 1;
    for (int p = 0; p < LANES; p++) set_skew(p, skews[p]);
    for (int l = 0; l < LANES; l++) begin
      int order;
      order = orders[sources[l]];
      if (l == 1) order = 6;
      if (l == 3) order = 7;
      set_check(l, make_check(order, 8, 1));
    end
    set_lane_map(make_lane_map(sources));
    for (int l = 0; l < LANES; l++)
      if (source_of(l) == 6) tracker[l].lock_allowed = 0;
    wait_locks(8'hBF, 5000.0, "every order after the map");
    drain(5000.0);
    foreach (tracker[l]) tracker[l].loose = 0;
    expect_reg(REG_LOCK_STATUS, 32'hBF, "lane 6 is fed by the dead lane");
    for (int l = 0; l < LANES; l++) begin
      reg_read(REG_CHECK + 8'(l), value);
      if (value != check_model[l]) fail($sformatf("CHECK[%0d] reads %08h", l, value));
    end
    probe_keys(8'hBF);

    random_errors(80);
    rx_cycles(3000);
    random_errors(0);
    drain(5000.0);

    // wrong order, then the right one
    set_check(0, make_check(3, 8, 1));
    rx_cycles(1000);
    expect_reg(REG_LOCK_STATUS, 32'hBE, "lane 0 checks PRBS15 on a PRBS11 source");
    set_check(0, make_check(2, 8, 1));
    wait_locks(8'h01, 3000.0, "lane 0 back on PRBS11");
    probe_keys(8'h01);

    // same order, new threshold keeps the lock
    set_check(2, make_check(0, 5, 1));
    rx_cycles(200);
    if (tracker[2].state != LANE_LOCKED) fail("lane 2 lost its lock on a threshold write");
    schedule_word(2, future_word(tracker[2].key, 8), random_positions(4), tracker[2].key);
    rx_cycles(100);
    schedule_word(2, future_word(tracker[2].key, 8), random_positions(5), tracker[2].key);
    drain(5000.0);
    if (tracker[2].losses != 1) fail($sformatf("lane 2 threshold 5: %0d losses of lock", tracker[2].losses));

    // disabled lane counts nothing
    set_check(4, make_check(3, 8, 0));
    rx_cycles(100);
    take_snapshot(RX_SNAPSHOT, snap_a);
    rx_cycles(500);
    take_snapshot(RX_SNAPSHOT, snap_b);
    if (snap_a.bits[4] != snap_b.bits[4] || snap_a.bits[4] == 0)
      fail($sformatf("lane 4 disabled: bit counter %0d then %0d", snap_a.bits[4], snap_b.bits[4]));
    expect_reg(REG_LOCK_STATUS, 32'hAF, "lane 4 disabled");
    set_check(4, make_check(3, 8, 1));
    wait_locks(8'h10, 3000.0, "lane 4 enabled again");
    probe_keys(8'h10);

    // one source on two logical lanes
    set_check(0, make_check(5, 8, 1));
    foreach (dup[l]) dup[l] = sources[l];
    dup[0] = 7;
    dup[1] = 7;
    dup[3] = 5;
    set_lane_map(make_lane_map(dup));
    wait_locks(8'h0B, 3000.0, "lanes 0 and 1 share source 7");
    probe_keys(8'h0B);
    if (tracker[0].key != tracker[1].key)
      fail("lanes 0 and 1 on one source saw its error in different words or positions");
    random_errors(60);
    rx_cycles(1500);
    random_errors(0);
    finish_checks(1);
    if (tracker[6].locks != 0) fail("the lane fed by the dead source wrote a lock record");
    note("orders: checked PRBS7, 9, 11, 15, 23 and 31 (ORDER 6 and 7 as 31) on permuted lanes with skews 0 to 63");
    note("orders: checked a dead lane and a wrong order stay unlocked with no record, ENABLE 0 counts nothing, one source on two lanes");
    note($sformatf("orders: %0d records checked against the logical lane of their source", received));
  endtask

  // LOCK ON EVERY LANE
  task boundary_probes();
    longint cycle;
    for (int p = 0; p < LANES; p++) begin
      cycle = rx_cycle + 6 + 3 * p;
      schedule_bit(p, WORD_BITS * cycle + 23);
      schedule_bit(p, WORD_BITS * cycle + 24);
      schedule_bit(p, WORD_BITS * (cycle + 2));
      schedule_bit(p, WORD_BITS * (cycle + 2) + 47);
    end
    rx_cycles(60);
  endtask

  task test_lock();
    bring_up();
    wait_locks(8'hFF, 3000.0, "PRBS31");
    probe_keys(8'hFF);
    boundary_probes();
    for (int order = 0; order < 5; order++) begin
      for (int l = 0; l < LANES; l++) set_check(l, make_check(order, 8, 1));
      for (int p = 0; p < LANES; p++) set_source(p, order, 0);
      wait_locks(8'hFF, 3000.0, $sformatf("order %0d", order));
      expect_reg(REG_LOCK_STATUS, 32'hFF, $sformatf("order %0d", order));
      probe_keys(8'hFF);
      boundary_probes();
    end
    finish_checks(1);
    note("lock: checked a lock on every lane at PRBS31, 7, 9, 11, 15 and 23, with B first in time");
    note($sformatf("lock: %0d lock records, and errors on pin bits 23, 24, 0 and 47 of a word checked against the model",
                   received_kind[KIND_LOCK]));
  endtask

  // SKEW SWEEP
  task skew_step(int skew);
    longint cycle;
    int     position;
    longint delay;
    set_skew(1, skew);
    wait_locks(8'h02, 3000.0, $sformatf("lane 1 at skew %0d", skew));
    cycle = rx_cycle + 6;
    position = $urandom_range(47);
    schedule_bit(0, WORD_BITS * cycle + position);
    schedule_bit(1, WORD_BITS * cycle + position);
    begin
      realtime deadline;
      deadline = $realtime + 3000.0;
      while ((!tracker[1].key_known || tracker[0].pending.size() > 0) && $realtime < deadline)
        @(posedge vif.clk_sys);
    end
    if (!tracker[1].key_known) begin
      fail($sformatf("no marker record on lane 1 at skew %0d", skew));
      return;
    end
    delay = key_delay(tracker[1].key) - key_delay(tracker[0].key);
    if (delay != skew) fail($sformatf("skew %0d delays lane 1 by %0d words against lane 0", skew, delay));
  endtask

  task test_skew();
    bit [31:0] value;
    bring_up();
    wait_locks(8'hFF, 3000.0, "skew 0");
    set_skew(1, 40);
    for (int p = 2; p < LANES; p++) set_skew(p, (9 * p + $urandom_range(8)) % 64);
    wait_locks(8'hFF, 3000.0, "random skews");
    probe_keys(8'hFF);
    for (int skew = 0; skew < 64; skew++) skew_step(skew);
    for (int skew = 58; skew >= 0; skew -= 6) skew_step(skew);
    reg_read(REG_SKEW + 8'd1, value);
    if (value != skew_model[1]) fail($sformatf("SKEW[1] reads %0d, %0d written", value, skew_model[1]));
    finish_checks(1);
    note("skew: checked the marker delay of lane 1 against lane 0 at every skew from 0 to 63 and back");
  endtask

  // RELOCK

  // A loss of lock in the word, then dead or random data under as many attempts as failures. The data turns
  // clean halfway between the last failing attempt and the next, so a first attempt up to 2 cycles late
  // meets the same data. Returns the word of the lock record, and key moves on by the slips.
  function longint plan_loss(int l, longint word, int failures, bit random, inout longint key);
    longint attempt_key;
    longint last_bad;
    longint first_clean;
    int     seed_bits;
    seed_bits = tracker[l].seed_bits;

    // loss of lock
    schedule_word(l, word, random_positions(tracker[l].threshold), key);

    // failing attempts
    attempt_key = key_after_slip(key);
    for (int attempt = 1; attempt <= failures; attempt++) begin
      last_bad = WORD_BITS * (word + 7 * attempt) - attempt_key + WORD_BITS - 1;
      attempt_key = key_after_slip(attempt_key);
    end
    if (failures > 0) begin
      first_clean = WORD_BITS * (word + 7 * (failures + 1)) - attempt_key - seed_bits;
      schedule_span(source_of(l), WORD_BITS * (word + 1) - key, (last_bad + 1 + first_clean) / 2, random);
    end
    key = attempt_key;
    return word + 7 * (failures + 1);
  endfunction

  task test_relock();
    longint key_plan  [LANES];
    longint next_word [LANES];
    int     wanted    [LANES];
    int     rest      [LANES];
    int     bursts    [LANES];
    int     short     [LANES];
    int     hunts     [LANES];
    int     planned   [LANES];
    int     markers   [LANES];
    int     earlier_failures;
    bit     busy;

    bring_up();
    wait_locks(8'hFF, 3000.0, "start");
    set_skew(1, 63);
    wait_locks(8'h02, 3000.0, "skew 63");
    probe_keys(8'hFF);
    drain(3000.0);

    // Lanes 2 to 7 rest longer between bursts, so that all records together stay below one a clk_sys cycle.
    // Records of one lane are at least 6 cycles apart, so that each holding register is served in time even
    // at two records a cycle.
    for (int l = 0; l < LANES; l++) begin
      key_plan[l]  = tracker[l].key;
      next_word[l] = future_word(key_plan[l], 20);
      wanted[l]    = (l < 2) ? 310 : 110;
      rest[l]      = (l < 2) ? 0 : 20;
      bursts[l]    = 0;
      short[l]     = 0;
      hunts[l]     = 0;
      planned[l]   = 0;
      markers[l]   = 0;
    end

    // Bursts are planned ahead from the model's offset. A burst of THRESHOLD - 1 is an error record. After
    // each loss one marker bit follows the lock at the offset that the slips give.
    do begin
      busy = 0;
      for (int l = 0; l < LANES; l++) begin
        int     choice;
        int     failures;
        longint lock_word;
        longint marker;
        if (bursts[l] >= wanted[l]) continue;
        busy = 1;
        if (WORD_BITS * next_word[l] - key_plan[l] > WORD_BITS * (rx_cycle + 40)) continue;
        choice = $urandom_range(9);

        // short burst
        if (choice == 0) begin
          schedule_word(l, next_word[l], random_positions(7), key_plan[l]);
          next_word[l] += 6 + $urandom_range(3);
          short[l]++;
        // loss, hunt, marker
        end else begin
          failures = (choice >= 8) ? $urandom_range(4, 1) : 0;
          lock_word = plan_loss(l, next_word[l], failures, 1'(choice % 2), key_plan[l]);
          marker = lock_word + 6 + $urandom_range(2);
          schedule_word(l, marker, random_positions(1), key_plan[l]);
          next_word[l] = marker + 6 + $urandom_range(3) + rest[l] + $urandom_range(rest[l]);
          bursts[l]++;
          markers[l]++;
          if (failures > 0) hunts[l]++;
          planned[l] += failures;
        end
      end
      rx_cycles(4);
    end while (busy);
    drain(10000.0);

    // marker on every lane at one pin cycle
    begin
      longint cycle;
      int     position;
      cycle = rx_cycle + 6;
      position = $urandom_range(47);
      for (int p = 0; p < LANES; p++) schedule_bit(p, WORD_BITS * cycle + position);
      drain(3000.0);
    end
    for (int l = 0; l < LANES; l++)
      if (tracker[l].key_known && key_delay(tracker[l].key) - skew_model[source_of(l)] != d0_value)
        fail($sformatf("lane %0d timestamps moved by %0d after the relocks", l,
                       key_delay(tracker[l].key) - skew_model[source_of(l)] - d0_value));

    // tallies
    for (int l = 0; l < LANES; l++) begin
      if (tracker[l].losses != wanted[l])
        fail($sformatf("lane %0d: %0d loss records for %0d bursts", l, tracker[l].losses, wanted[l]));
      if (tracker[l].failed_attempts != planned[l])
        fail($sformatf("lane %0d: %0d failed attempts for %0d planned", l, tracker[l].failed_attempts, planned[l]));
      if (tracker[l].wraps < ((l < 2) ? 5 : 2))
        fail($sformatf("lane %0d offset wrapped only %0d times", l, tracker[l].wraps));
    end

    // SHARED LANE
    // A failed trial can leave lanes 0 and 5 slipping each other, so the run stops there.
    earlier_failures = failures;
    part = "shared_lane";
    shared_lane_trials();
    if (failures > earlier_failures) return;
    part = "";
    finish_checks(1);
    for (int l = 0; l < LANES; l++)
      note($sformatf("relock: lane %0d skew %0d, %0d losses, relock %0d to %0d cycles after (%0d not 7), %0d wraps, %0d short bursts",
                     l, skew_model[l], tracker[l].losses, tracker[l].relock_gap_min, tracker[l].relock_gap_max,
                     tracker[l].relock_gap_other, tracker[l].wraps, short[l]));
    for (int l = 0; l < LANES; l++)
      note($sformatf("relock: lane %0d hunted %0d times over dead or random data, %0d failed attempts, %0d markers after a relock",
                     l, hunts[l], tracker[l].failed_attempts, markers[l]));
    note("relock: checked relock within 9 cycles, each marker's position and word from the slips, timestamps of every lane aligned afterwards, DESKEW_STATUS 0");
  endtask

  // SHARED LANE
  // Lanes 0 and 5 read physical lane 0, and one error bit in word T reaches both. Only lane 0, the lower,
  // moves the lane. A loss of lock on lane 0 slips it, so lane 5 sees the new offset from T + 6 on, loses
  // lock and relocks there without a slip of its own. A loss on lane 5 alone moves nothing. Both lanes
  // are then watched for 1,000 clean cycles, in which they must write nothing more, and a marker on the
  // ordinary trackers checks the offset that they kept.
  task shared_trial(string name, int low_threshold, int high_threshold);
    expected_record_t owed [2][$];
    int               lanes [2];
    int               thresholds [2];
    int               p;
    int               position;
    longint           key;
    longint           word;
    bit               slipped;
    string            where;
    int               earlier_failures;

    lanes = '{0, 5};
    thresholds = '{low_threshold, high_threshold};
    p = source_of(0);
    for (int i = 0; i < 2; i++) set_check(lanes[i], make_check(5, thresholds[i], 1));
    key = tracker[0].key;
    if (!tracker[0].ready() || !tracker[5].ready() || tracker[5].key != key) begin
      fail($sformatf("%s: lanes 0 and 5 on physical lane %0d are not locked on one key", name, p));
      return;
    end

    watched_records.delete();
    watched = 8'h21;
    word = future_word(key, 10);
    position = $urandom_range(WORD_BITS - 1);
    schedule_word(0, word, 48'd1 << position, key);
    where = $sformatf("%s (THRESHOLD %0d and %0d, error in ts %0d)", name, low_threshold, high_threshold, word);
    while (flip_map.size() > 0) rx_cycles(10);
    rx_cycles(40);

    for (int i = 0; i < 2; i++) begin
      owed[i].push_back(make_record(kind_at(thresholds[i], 1), word, position, 1));
      if (kind_at(thresholds[i], 1) == KIND_LOSS) owed[i].push_back(make_record(KIND_LOCK, word + 7, 0, 0));
    end
    slipped = kind_at(low_threshold, 1) == KIND_LOSS && slip_owner(lane_map_model, 0);
    if (slipped && kind_at(high_threshold, 1) == KIND_ERROR) slipped_records(5, p, word + SLIP_WORDS, key, owed[1]);

    rx_cycles(1000);
    watched = 0;
    earlier_failures = failures;
    for (int i = 0; i < 2; i++) begin
      match_watched(where, lanes[i], owed[i], -1);
      tracker[lanes[i]].relocked(slipped ? key_after_slip(key) : key);
    end
    if (failures > earlier_failures) return;

    for (int i = 0; i < 2; i++) set_check(lanes[i], make_check(5, 8, 1));
    key = tracker[0].key;
    schedule_word(0, future_word(key, 8), random_positions(1), key);
    drain(3000.0);
  endtask

  task shared_lane_trials();
    int shared_map [LANES] = '{0, 1, 2, 3, 4, 0, 6, 7};
    int earlier_failures;
    earlier_failures = failures;
    keep_words = 1;
    set_lane_map(make_lane_map(shared_map));
    wait_locks(8'h20, 3000.0, "lane 5 moved onto physical lane 0");
    probe_keys(8'h20);
    drain(3000.0);
    shared_trial("owner loses lock", 1, 8);
    if (failures > earlier_failures) return;
    shared_trial("reader loses lock", 8, 1);
    if (failures > earlier_failures) return;
    shared_trial("both lose lock", 1, 1);
    keep_words = 0;
    note("relock: checked lanes 0 and 5 on physical lane 0 with one error bit, a loss on lane 0, on lane 5 and on both, only lane 0 slips the lane, one slip, and both stay locked for 1,000 cycles after");
  endtask

  // RECORDS PER CYCLE
  // The bench has no access to RECORDS_PER_CYCLE, so it is measured. Lanes 0 to 3 make a record in each
  // of three cycles, eight times over. The holding registers pass R records a cycle, so in the second and
  // third cycle of each burst 4 - R records still wait and the new ones are lost, 16 x (4 - R) in all.
  // The bursts are short, so the FIFOs never fill.
  task measure_records_per_cycle(output int records);
    bit [31:0] lost_before;
    bit [31:0] lost_after;
    longint    word;
    int        lost;

    ready_mode = READY_HIGH;
    drain(5000.0);
    reg_read(REG_LOST_RECORDS, lost_before);
    losses_allowed = 1;
    word = 0;
    for (int l = 0; l < 4; l++) begin
      if (!tracker[l].ready()) fail($sformatf("bench: lane %0d not ready for the measurement", l));
      if (future_word(tracker[l].key, 8) > word) word = future_word(tracker[l].key, 8);
    end
    for (int l = 0; l < 4; l++)
      for (int burst = 0; burst < 8; burst++)
        for (int i = 0; i < 3; i++) schedule_word(l, word + 12 * burst + i, random_positions(1), tracker[l].key);
    while (flip_map.size() > 0) rx_cycles(10);
    rx_cycles(40);
    losses_allowed = 0;
    drain(5000.0);
    reg_read(REG_LOST_RECORDS, lost_after);
    lost = int'(lost_after - lost_before);
    records = 4 - lost / 16;
    if (lost % 16 != 0 || records < 1)
      fail($sformatf("%0d of 96 records lost in eight bursts of three cycles on four lanes, which fits no RECORDS_PER_CYCLE",
                     lost));
    note($sformatf("stream: RECORDS_PER_CYCLE measured as %0d, %0d of 96 records lost in eight bursts of three cycles on four lanes",
                   records, lost));
  endtask

  // READ-OUT DURING WRITES
  // R lanes make an error record in every cycle for 700 cycles. That is more than the R FIFOs pass to
  // the log, so the log is written with R records in every clk_sys cycle and fills. A bank that is not
  // written can be read, and at most R banks are written a cycle. With R = 2 the read bank is then
  // written in at most one cycle in a row, and with R = 3 in at most three, so every 50 cycles send at
  // least 25 and 12 records. With R = 4 every bank can be written in every cycle, so no rate is asked and
  // two lanes run for the records alone.
  task readout_during_writes(int records);
    int        lanes [$];
    int        order [LANES];
    longint    first_word;
    longint    start;
    int        bound;
    int        count;
    int        lowest;
    int        lowest_at;
    int        judged;
    int        quiet_run;
    int        longest_quiet;
    string     named;

    ready_mode = READY_HIGH;
    drain(5000.0);
    foreach (order[l]) order[l] = l;
    order.shuffle();
    for (int i = 0; i < ((records < 4) ? records : 2); i++) lanes.push_back(order[i]);
    named = "";
    foreach (lanes[i]) named = {named, (i == 0) ? "" : (i + 1 == lanes.size()) ? " and " : ", ", $sformatf("%0d", lanes[i])};
    losses_allowed = 1;
    foreach (lanes[i]) begin
      if (!tracker[lanes[i]].ready()) fail($sformatf("bench: lane %0d not ready for the burst", lanes[i]));
      first_word = future_word(tracker[lanes[i]].key, 8);
      for (int word = 0; word < 700; word++)
        schedule_word(lanes[i], first_word + word, random_positions($urandom_range(3, 1)), tracker[lanes[i]].key);
    end

    // The first 120 cycles fill the FIFOs and the output stages, and the last words are still in the
    // pipeline when the watch ends.
    start = rx_cycle;
    rx_cycles(120);
    rate_sent.delete();
    rate_waiting.delete();
    rate_watch = 1;
    while (rx_cycle < start + 700) rx_cycles(1);
    rate_watch = 0;
    while (flip_map.size() > 0) rx_cycles(10);
    rx_cycles(40);
    losses_allowed = 0;
    drain(20000.0);

    // every 50-cycle window in which records waited throughout
    bound = (records <= 2) ? 25 : (records == 3) ? 12 : 0;
    lowest = 50;
    lowest_at = 0;
    judged = 0;
    for (int first = 0; first + 50 <= rate_sent.size(); first++) begin
      bit waiting;
      waiting = 1;
      count = 0;
      for (int cycle = first; cycle < first + 50; cycle++) begin
        count += rate_sent[cycle];
        waiting &= rate_waiting[cycle];
      end
      if (!waiting) continue;
      judged++;
      if (count < lowest) begin
        lowest = count;
        lowest_at = first;
      end
    end
    quiet_run = 0;
    longest_quiet = 0;
    foreach (rate_sent[cycle]) begin
      quiet_run = rate_sent[cycle] ? 0 : quiet_run + 1;
      if (quiet_run > longest_quiet) longest_quiet = quiet_run;
    end
    if (judged < 300) fail($sformatf("bench: records waited throughout only %0d of the 50-cycle windows", judged));
    if (records < 4 && lowest < bound)
      fail($sformatf("%0d records sent in clk_sys cycles %0d to %0d of the watch, during the burst on lanes %s with records waiting, at least %0d expected at RECORDS_PER_CYCLE %0d",
                     lowest, lowest_at, lowest_at + 49, named, bound, records));
    if (records < 4)
      note($sformatf("stream: checked read-out during a 700-cycle burst on lanes %s, at least %0d of every 50 cycles sent (lowest %0d, longest gap %0d cycles)",
                     named, bound, lowest, longest_quiet));
    else
      note($sformatf("stream: read-out rate during the burst not asked at RECORDS_PER_CYCLE 4 (lowest %0d of 50, longest gap %0d cycles)",
                     lowest, longest_quiet));
  endtask

  // STREAM
  task test_stream();
    bit [31:0] value;
    longint    backlog;
    int        records;
    for (int p = 0; p < LANES; p++) set_source(p, 5, 1);
    bring_up();
    set_packet(4);
    for (int p = 0; p < LANES; p++) set_source(p, 5, 0);
    wait_locks(8'hFF, 3000.0, "start");
    probe_keys(8'hFF);

    ready_mode = READY_TOGGLE;
    random_errors(18);
    rx_cycles(3000);
    ready_mode = READY_STALLS;
    rx_cycles(3000);
    ready_mode = READY_COIN;
    rx_cycles(2000);
    random_errors(0);
    drain(20000.0);

    // backlog in the log, then tready held high
    ready_mode = READY_LOW;
    random_errors(12);
    rx_cycles(1000);
    random_errors(0);
    rx_cycles(600);
    backlog = pending_bits();
    ready_mode = READY_HIGH;
    repeat (12) @(posedge vif.clk_sys);
    continuity_on = 1;
    drain(20000.0);
    continuity_on = 0;
    if (continuity_checked < 100) fail($sformatf("backlog of only %0d cycles", continuity_checked));

    // read-out while the log is written
    part = "readout_rate";
    measure_records_per_cycle(records);
    readout_during_writes(records);
    part = "";

    reg_read(REG_LOG_WRITTEN, value);
    if (value != received_since_sys) fail($sformatf("LOG_WRITTEN %0d, %0d records came", value, received_since_sys));
    expect_reg(REG_LOG_LEVEL, 0, "drained");
    expect_reg(REG_LOG_CONTROL, 4, "PACKET 4");
    finish_checks(1);
    note($sformatf("stream: checked %0d records exactly once, %0d stalled cycles held, %0d packets of 5",
                   received, hold_checks, tlast_seen));
    note($sformatf("stream: checked a backlog of %0d records is sent one per cycle (%0d cycles)", backlog, continuity_checked));
  endtask

  // LOG FILL
  task fill_and_drain(bit uniform, string what);
    bit [31:0] level;
    bit [31:0] lost;
    bit [31:0] lost_after;
    longint    received_before;
    realtime   keep_ns;
    int        made;
    longint    start;

    ready_mode = READY_LOW;
    losses_allowed = 1;
    received_before = received;
    lost_model = 0;
    made = 0;
    keep_ns = 0.0;
    start = rx_cycle + 10;
    // The uniform burst lasts long enough to fill the log at one record a cycle, whatever RECORDS_PER_CYCLE.
    if (uniform) begin
      int position;
      position = $urandom_range(47);
      for (longint cycle = start; cycle < start + 1200; cycle++)
        for (int p = 0; p < LANES; p++) begin
          schedule_flips(p, cycle, 48'd1 << position);
          made++;
        end
    end else begin
      for (int n = 0; n < 1500; n++) begin
        schedule_bit(n % LANES, WORD_BITS * (start + 4 * n) + $urandom_range(47));
        made++;
      end
    end
    if (!uniform) begin
      rx_cycles(10 + 4 * 1023);
      keep_ns = $realtime + 5.0;
    end
    while (flip_map.size() > 0) rx_cycles(100);
    rx_cycles(600);
    losses_allowed = 0;

    reg_read(REG_LOG_LEVEL, level);
    reg_read(REG_LOST_RECORDS, lost);
    if (level != 1024) fail($sformatf("%s: LOG_LEVEL %0d with tready low, 1024 expected", what, level));

    ready_mode = READY_HIGH;
    drain(40000.0);
    reg_read(REG_LOST_RECORDS, lost_after);
    if (lost_after != lost) fail($sformatf("%s: LOST_RECORDS moved from %0d to %0d while draining", what, lost, lost_after));
    if (lost_after != lost_model)
      fail($sformatf("%s: LOST_RECORDS %0d, %0d records never came", what, lost_after, lost_model));
    if (received - received_before + lost_model != made)
      fail($sformatf("%s: %0d made, %0d came, %0d lost", what, made, received - received_before, lost_model));
    if (received - received_before < 1024)
      fail($sformatf("%s: only %0d records kept", what, received - received_before));
    if (!uniform && lost_model > 0 && first_lost_ns < keep_ns - 2.0)
      fail($sformatf("%s: a record made at %0.1f ns was lost before the log held 1024", what, first_lost_ns));
    note($sformatf("logfill %s: %0d made, %0d came, %0d never came against LOST_RECORDS, LOG_LEVEL %0d when stalled",
                   what, made, received - received_before, lost_model, level));
  endtask

  task test_logfill();
    bit [31:0] value;
    bring_up();
    wait_locks(8'hFF, 3000.0, "start");
    probe_keys(8'hFF);
    drain(3000.0);

    fill_and_drain(0, "sparse");
    reg_write(REG_RX_CONTROL, RX_CLEAR);
    expect_reg(REG_LOST_RECORDS, 0, "after CLEAR");
    fill_and_drain(1, "uniform burst");
    reg_read(REG_LOG_WRITTEN, value);
    if (value != received_since_sys) fail($sformatf("LOG_WRITTEN %0d, %0d records came", value, received_since_sys));
    finish_checks(1);
    note($sformatf("logfill: LOG_WRITTEN %0d", value));
  endtask

  // IDLE LOSS
  task test_idle_loss();
    longint    earlier;
    int        swapped [LANES];
    bit [31:0] value;

    bring_up();
    wait_locks(8'hFF, 3000.0, "start");
    probe_keys(8'hFF);
    drain(3000.0);

    earlier = received;
    schedule_word(2, future_word(tracker[2].key, 10), random_positions(8), tracker[2].key);
    drain(3000.0);
    if (received - earlier != 2 || tracker[2].losses != 1)
      fail($sformatf("one loss of lock gave %0d records, %0d losses", received - earlier, tracker[2].losses));
    expect_reg(REG_LOST_RECORDS, 0, "logger idle");

    earlier = received;
    foreach (swapped[l]) swapped[l] = l;
    swapped[2] = 3;
    swapped[3] = 2;
    set_lane_map(make_lane_map(swapped));
    wait_locks(8'h0C, 3000.0, "map swap");
    drain(3000.0);
    if (received - earlier != 2) fail($sformatf("map swap gave %0d records, 2 lock records expected", received - earlier));
    expect_reg(REG_LOST_RECORDS, 0, "after the swap");
    probe_keys(8'h0C);

    // threshold limits
    set_check(4, make_check(5, 0, 1));
    set_check(5, make_check(5, 1, 1));
    set_check(6, make_check(5, 48, 1));
    rx_cycles(50);
    schedule_word(4, future_word(tracker[4].key, 8), {48{1'b1}}, tracker[4].key);
    schedule_word(5, future_word(tracker[5].key, 8), random_positions(1), tracker[5].key);
    schedule_word(6, future_word(tracker[6].key, 8), random_positions(47), tracker[6].key);
    schedule_word(2, future_word(tracker[2].key, 8), random_positions(7), tracker[2].key);
    drain(3000.0);
    schedule_word(6, future_word(tracker[6].key, 8), {48{1'b1}}, tracker[6].key);
    drain(3000.0);
    if (tracker[4].losses != 0 || tracker[5].losses != 1 || tracker[6].losses != 1)
      fail($sformatf("threshold 0, 1, 48 gave %0d, %0d, %0d losses", tracker[4].losses, tracker[5].losses,
                     tracker[6].losses));
    reg_read(REG_CHECK + 8'd6, value);
    if (value != make_check(5, 48, 1)) fail($sformatf("CHECK[6] reads %08h", value));

    // A failed window can leave lanes 3 and 7 slipping each other for good.
    restart_window();
    if (failures == 0) begin
      finish_checks(1);
      note("idle_loss: checked one loss of lock with the logger idle gives one loss and one lock record, LOST_RECORDS 0");
      note("idle_loss: checked a lane map swap gives two lock records and loses nothing");
      note("idle_loss: checked THRESHOLD 0 at 48 errors, THRESHOLD 1 and 48 at and below the threshold");
    end

    // SLIPS ACROSS A WRITE
    // The slip trials start from a second bring-up, which also ends whatever a failed window left
    // behind, so they run and report even after the restart trials have failed. Records of a failed
    // window are set aside until the sys reset has emptied the log.
    if (failures > 0) watched = 8'hFF;
    part = "map_slip";
    set_source(6, 5, 0);
    map_slip_start();
    map_slip_trials();
  endtask

  // RESTART WINDOW
  // Lane 3 hunts on a dead source, seeding and slipping every 7 cycles, when a map write moves it onto
  // source 7, which locked lane 7 reads, together with lane 5, which was locked. Neither unit may seed in
  // the first 4 cycles of the new map, so both lock on the same word. A seed in the cycle of the write
  // would take a dead word and lock 3 cycles late. The slip of a compare in the last cycle of the old map
  // must be dropped, or it would move source 7 under lane 7. Lane 5's lock, 5 cycles after each write,
  // locates lane 3's seed and slip cycles, and the second write of each trial is sent at the clk_rx
  // phase of the first, so that it lands on the cycle it is aimed at.
  task restart_window();
    int      hunt_map  [LANES] = '{0, 1, 2, 6, 4, 5, 0, 7};
    int      clean_map [LANES] = '{0, 1, 2, 7, 4, 4, 0, 7};
    int      start_map [LANES] = '{0, 1, 2, 3, 4, 4, 0, 7};
    int      aim       [2]     = '{4, 0};        // seed and slip cycles after lane 3's restart
    longint  restart_hunt;
    longint  restart_clean;
    longint  offset;
    longint  send;
    real     hunt_phase;
    real     clean_phase;
    record_t extra [$];
    int      phase;
    int      trials;
    int      seed_hits;
    int      slip_hits;

    // sources 5 and 6 unread, then 6 dead
    for (int l = 4; l < 7; l++) set_check(l, make_check(5, 8, 1));
    set_lane_map(make_lane_map(start_map));
    wait_locks(8'hFF, 3000.0, "restart window start");
    set_source(6, 5, 1);

    trials = 0;
    seed_hits = 0;
    slip_hits = 0;
    while (trials < 16 && (seed_hits < 2 || slip_hits < 2)) begin
      map_write_at(hunt_map, 0, 0, -1.0, send, hunt_phase);
      wait_locks(8'h20, 3000.0, "lane 5 moved to source 5");
      restart_hunt = lock_time[5] - 5;
      offset = restart_hunt - send;

      // Lanes 3 and 5 must write one lock record each and lane 7 nothing, so the records of all three are
      // taken aside.
      watched_records.delete();
      watched = 8'hA8;
      map_write_at(clean_map, 1, restart_hunt + aim[trials % 2] - offset, hunt_phase, send, clean_phase);
      watched_locks(8'h28, 3000.0);
      rx_cycles(300);
      watched = 8'h00;

      lock_time[3] = -1;
      lock_time[5] = -1;
      extra.delete();
      foreach (watched_records[i])
        if (watched_records[i].kind == KIND_LOCK && watched_records[i].lane != 7 && lock_time[watched_records[i].lane] < 0)
          lock_time[watched_records[i].lane] = longint'(watched_records[i].timestamp);
        else
          extra.push_back(watched_records[i]);
      if (lock_time[3] < 0 || lock_time[5] < 0) begin
        fail($sformatf("restart: no lock record on lane %0d after the map write", (lock_time[3] < 0) ? 3 : 5));
        return;
      end
      restart_clean = lock_time[5] - 5;
      phase = int'(floor_mod(restart_clean - restart_hunt, 7));
      if (phase == 4) seed_hits++;
      if (phase == 0) slip_hits++;
      if (lock_time[3] != lock_time[5])
        fail($sformatf("restart: lane 3 locked at %0d, lane 5 at %0d, after one map write %0d cycles into lane 3's hunt",
                       lock_time[3], lock_time[5], restart_clean - restart_hunt));
      // Only the first four records are listed, because lanes that slip each other keep writing records
      // and would reach the failure limit before the slip trials.
      foreach (extra[i])
        if (i < 4)
          fail($sformatf("restart: lane %0d wrote %s ts %0d pos %0d count %0d after a map write moved lane 3 onto locked lane 7's source %0d cycles into its hunt%s",
                         extra[i].lane, kind_name(extra[i].kind), extra[i].timestamp, extra[i].position, extra[i].count,
                         restart_clean - restart_hunt, (phase == 0) ? ", in its slip cycle" : (phase == 4) ? ", in its seed cycle" : ""));
      if (extra.size() > 4) fail($sformatf("restart: %0d more records not expected", extra.size() - 4));
      if (failures > 0) return;
      tracker[3].locked_unseen();
      tracker[5].locked_unseen();
      trials++;
    end
    if (seed_hits == 0) fail($sformatf("restart: none of %0d map writes came on a seed cycle of lane 3", trials));
    if (slip_hits == 0) fail($sformatf("restart: none of %0d map writes came in a slip cycle of lane 3", trials));
    note($sformatf("idle_loss: checked lanes 3 and 5 lock on one word after %0d map writes, %0d on a seed cycle and %0d in a slip cycle of lane 3",
                   trials, seed_hits, slip_hits));
    note("idle_loss: checked locked lane 7 writes no record when lane 3 is moved onto its source");
  endtask

  task watched_locks(bit [7:0] lanes, realtime limit_ns);
    realtime  deadline;
    bit [7:0] seen;
    deadline = $realtime + limit_ns;
    do begin
      @(posedge vif.clk_sys);
      seen = 0;
      foreach (watched_records[i]) if (watched_records[i].kind == KIND_LOCK) seen[watched_records[i].lane] = 1'b1;
    end while ((seen & lanes) != lanes && $realtime < deadline);
  endtask

  // A falling clk_ring edge with clk_rx within a twentieth of a cycle of phase, unless phase is negative,
  // and rx_cycle congruent to aim modulo 7 when aimed. The clk_rx phase decides whether a write crosses
  // into the rx domain a cycle later, so writes sent at one phase keep one latency.
  task ring_edge_at(input real phase, input bit aimed, input longint aim);
    @(negedge vif.clk_ring);
    for (int edges = 0; edges < 400; edges++) begin
      if ((phase < 0.0 || (rx_phase() > phase - 0.05 && rx_phase() < phase + 0.05)) &&
          (!aimed || floor_mod(rx_cycle - aim, 7) == 0)) return;
      @(negedge vif.clk_ring);
    end
    fail($sformatf("bench: no clk_ring edge at clk_rx phase %0.2f in 400 cycles", phase));
  endtask

  // A map write whose frame starts one ring cycle after the edge that ring_edge_at finds.
  task map_write_at(input int sources [LANES], input bit aimed, input longint aim, input real phase,
                    output longint send, output real send_phase);
    bit [31:0] lane_map;
    bit [31:0] old;
    bit [7:0]  moved;
    lane_map = make_lane_map(sources);
    old = lane_map_model;
    moved = 0;
    for (int l = 0; l < LANES; l++)
      if (map_source(old, l) != map_source(lane_map, l)) moved[l] = 1'b1;
    settle(moved);
    lane_map_model = lane_map;
    for (int l = 0; l < LANES; l++) if (moved[l]) tracker[l].hunt(lane_can_lock(l));
    ring_edge_at(phase, aimed, aim);
    send = rx_cycle;
    send_phase = rx_phase();
    reg_write(REG_LANE_MAP, lane_map);
  endtask

  // SLIPS ACROSS A WRITE
  longint source_key [LANES];       // key of each physical lane, as the slips have moved it
  longint write_latency = 0;        // first word of a new setting, less rx_cycle one ring cycle before the frame
  real    write_phase   = -1.0;     // clk_rx phase at which that latency holds
  bit     phase_moved   = 1'b0;

  function bit stream_bit(int p, longint index, bit clean);
    longint cycle;
    int     position;
    cycle = floor_div(index, WORD_BITS);
    position = int'(index - WORD_BITS * cycle);
    if (!sent_words[p].exists(cycle)) begin
      fail($sformatf("bench: pin word %0d of lane %0d was not kept", cycle, p));
      return 0;
    end
    return clean ? clean_words[p][cycle][WORD_BITS-1-position] : sent_words[p][cycle][WORD_BITS-1-position];
  endfunction

  function bit [1:0] kind_at(int threshold, int count);
    return (threshold != 0 && count >= threshold) ? KIND_LOSS : KIND_ERROR;
  endfunction

  // Records of a locked lane whose source p moves one bit under it from word first on, while its
  // reference runs on at the old key, up to the loss of lock and the lock 7 words after it.
  function void slipped_records(int logical, int p, longint first, longint old_key, ref expected_record_t owed[$]);
    expected_record_t record;
    longint           new_key;
    new_key = key_after_slip(old_key);
    for (longint word = first; word < first + 8; word++) begin
      record = make_record(KIND_ERROR, word, 0, 0);
      for (int position = WORD_BITS - 1; position >= 0; position--)
        if (stream_bit(p, WORD_BITS * word + position - old_key, 1) !=
            stream_bit(p, WORD_BITS * word + position - new_key, 0)) begin
          record.count++;
          record.position = position;
        end
      if (record.count == 0) continue;
      record.kind = kind_at(check_threshold(check_model[logical]), record.count);
      owed.push_back(record);
      if (record.kind == KIND_LOSS) begin
        owed.push_back(make_record(KIND_LOCK, word + 7, 0, 0));
        return;
      end
    end
    fail($sformatf("bench: lane %0d would not lose lock within 8 words of a slip under it at %0d", logical, first));
  endfunction

  // One LANE_MAP or CHECK write. Each planted lane gets two error bits in word T of its source before the
  // write, enough for a loss of lock at THRESHOLD 2, with T placed so that the write comes target cycles
  // after the slip of that loss: offset 0 puts the compare in the last cycle of the old setting. Sent at
  // the clk_rx phase of the last write, the write keeps its latency and meets the target. The reference
  // lane, restarted by the write with no slip due, locks on the first word of the new setting plus 4,
  // which gives the offset actually met. Every lane on a source that the write touches is watched
  // until a marker bit on each of those sources has given a record at the predicted key.
  task slip_trial(input string name, input bit check_write, input bit [31:0] value, input int unit,
                  input bit [7:0] planted, input int target, input int reference, output int offset);
    int               old_source [LANES];
    int               new_source [LANES];
    int               slips     [LANES];
    longint           slip_from [LANES];
    int               first_position [LANES];
    int               threshold [LANES];       // before the write
    bit [31:0]        old_map;
    expected_record_t owed      [LANES][$];
    bit [7:0]         moved;
    bit [7:0]         touched;
    bit [7:0]         watch;
    bit [7:0]         read_after;
    longint           send;
    real              send_phase;
    longint           compare_word;
    longint           first_word;
    longint           marker;
    realtime          deadline;
    slip_route_t      route;
    string            where;
    string            setting;
    string            slipping;

    // LANES INVOLVED
    moved = 0;
    touched = 0;
    watch = 0;
    read_after = 0;
    old_map = lane_map_model;
    for (int l = 0; l < LANES; l++) begin
      threshold[l] = check_threshold(check_model[l]);
      old_source[l] = source_of(l);
      new_source[l] = check_write ? old_source[l] : map_source(value, l);
      if (check_write ? (l == unit) : (old_source[l] != new_source[l])) moved[l] = 1'b1;
    end
    for (int l = 0; l < LANES; l++)
      if (moved[l]) begin
        touched[old_source[l]] = 1'b1;
        touched[new_source[l]] = 1'b1;
      end
    for (int l = 0; l < LANES; l++)
      if (touched[old_source[l]] || touched[new_source[l]]) begin
        watch[l] = 1'b1;
        read_after[new_source[l]] = 1'b1;
      end
    settle(watch);

    // NEW SETTING
    if (check_write) begin
      check_model[unit] = value & 32'h1_3F07;
      tracker[unit].threshold = check_threshold(value);
      tracker[unit].seed_bits = prbs_length(check_order(value));
    end else begin
      lane_map_model = value & 32'hFF_FFFF;
    end
    for (int l = 0; l < LANES; l++) if (moved[l]) tracker[l].hunt(lane_can_lock(l));
    watched_records.delete();
    watched = watch;

    // PLANTED SLIPS AND THE WRITE
    ring_edge_at(write_phase, 1'b0, 0);
    send = rx_cycle;
    send_phase = rx_phase();
    compare_word = send + write_latency - COMPARE_LAG - 1 - target;
    for (int l = 0; l < LANES; l++)
      if (planted[l]) begin
        bit [47:0] positions;
        positions = random_positions(2);
        first_position[l] = 0;
        while (!positions[first_position[l]]) first_position[l]++;
        for (int position = 0; position < WORD_BITS; position++)
          if (positions[position])
            schedule_bit(old_source[l], WORD_BITS * compare_word + position - source_key[old_source[l]]);
      end
    reg_write(check_write ? REG_CHECK + 8'(unit) : REG_LANE_MAP, value);

    // FIRST WORD OF THE NEW SETTING
    first_word = -1;
    deadline = $realtime + 3000.0;
    while (first_word < 0 && $realtime < deadline) begin
      @(posedge vif.clk_sys);
      foreach (watched_records[i])
        if (watched_records[i].lane == reference && watched_records[i].kind == KIND_LOCK)
          first_word = longint'(watched_records[i].timestamp) - RESTART_LOCK_WORDS;
    end
    if (first_word < 0) begin
      fail($sformatf("%s: no lock record on reference lane %0d within 3 us of the write", name, reference));
      watched = 0;
      offset = 99;
      return;
    end
    offset = int'(first_word - compare_word - COMPARE_LAG - 1);
    write_latency = first_word - send;

    // A miss means the phase lies next to the crossing's threshold, so later writes go half a cycle away.
    if (write_phase < 0.0) begin
      write_phase = send_phase;
    end else if (planted != 0 && offset != target && !phase_moved) begin
      write_phase = (send_phase < 0.5) ? send_phase + 0.5 : send_phase - 0.5;
      phase_moved = 1;
    end
    setting = "map";
    if (check_write) setting = "setting";
    slipping = "";
    for (int l = 0; l < LANES; l++)
      if (planted[l]) slipping = (slipping == "") ? $sformatf("lane %0d", l) : $sformatf("lanes %s and %0d", slipping.substr(5, slipping.len() - 1), l);
    if (planted == 0) where = $sformatf("%s (new %s from ts %0d)", name, setting, first_word);
    else where = $sformatf("%s offset %0d (%s compare at ts %0d, new %s from ts %0d)", name, offset, slipping,
                           compare_word, setting, first_word);

    // Beyond 6 cycles a moved unit would have made its next attempt before the write, which this trial
    // does not predict.
    if (planted != 0 && (offset < -6 || offset > 6)) begin
      fail($sformatf("bench: %s missed its aim by %0d cycles", where, offset - target));
      watched = 0;
      return;
    end

    // RECORDS OF THE MOVED UNITS
    foreach (slips[p]) slips[p] = 0;
    for (int l = 0; l < LANES; l++)
      if (planted[l]) begin
        route = slip_route(compare_word, first_word, !check_write, slip_owner(old_map, l));
        if (route != SLIP_NO_COMPARE)
          owed[l].push_back(make_record(kind_at(threshold[l], 2), compare_word, first_position[l], 2));
        if (route == SLIP_SENT) begin
          slips[old_source[l]]++;
          slip_from[old_source[l]] = compare_word + SLIP_WORDS;
        end
      end
    for (int l = 0; l < LANES; l++)
      if (moved[l]) owed[l].push_back(make_record(KIND_LOCK, first_word + RESTART_LOCK_WORDS, 0, 0));

    // RECORDS OF THE LANES LEFT IN PLACE
    for (int l = 0; l < LANES; l++)
      if (watch[l] && !moved[l]) begin
        int p;
        p = old_source[l];
        for (int m = 0; m < LANES; m++)
          if (planted[m] && old_source[m] == p)
            owed[l].push_back(make_record(kind_at(threshold[l], 2), compare_word, first_position[m], 2));
        if (slips[p] > 0) slipped_records(l, p, slip_from[p], source_key[p], owed[l]);
      end

    // KEYS
    for (int p = 0; p < LANES; p++) begin
      if (slips[p] > 1) fail($sformatf("bench: %s slips lane %0d twice", where, p));
      if (slips[p] > 0) source_key[p] = key_after_slip(source_key[p]);
    end
    for (int l = 0; l < LANES; l++)
      if (watch[l] && !moved[l] && slips[old_source[l]] > 0) begin
        foreach (owed[l][i])
          if (owed[l][i].kind == KIND_LOSS) source_key[old_source[l]] = key_after_slip(source_key[old_source[l]]);
      end

    // MARKERS
    marker = first_word + 20;
    for (int p = 0; p < LANES; p++)
      if (read_after[p] && future_word(source_key[p], 10) > marker) marker = future_word(source_key[p], 10);
    for (int p = 0; p < LANES; p++)
      if (read_after[p]) begin
        int position;
        position = $urandom_range(WORD_BITS - 1);
        schedule_bit(p, WORD_BITS * marker + position - source_key[p]);
        for (int l = 0; l < LANES; l++)
          if (watch[l] && new_source[l] == p)
            owed[l].push_back(make_record(kind_at(check_threshold(check_model[l]), 1), marker, position, 1));
      end
    while (flip_map.size() > 0) rx_cycles(10);
    rx_cycles(300);
    watched = 0;

    // COMPARISON
    // Lanes left in place first, then the moved ones.
    for (int pass = 0; pass < 2; pass++)
      for (int l = 0; l < LANES; l++) begin
        if (!watch[l] || moved[l] != pass) continue;
        match_watched(where, l, owed[l], marker);
        tracker[l].relocked(source_key[new_source[l]]);
      end
  endtask

  // The watched records of lane l against those it owes, merged by timestamp.
  function void match_watched(string where, int l, expected_record_t owed[$], longint marker);
    record_t got [$];
    string   problems[$];
    string   seen;
    int      next;
    foreach (watched_records[i]) if (watched_records[i].lane == l) got.push_back(watched_records[i]);
    next = 0;
    foreach (got[i]) begin
      seen = $sformatf("%s ts %0d pos %0d count %0d", kind_name(got[i].kind), got[i].timestamp, got[i].position,
                       got[i].count);
      while (next < owed.size() && owed[next].timestamp < got[i].timestamp) begin
        problems.push_back($sformatf("wrote no %s", owed_text(owed[next])));
        next++;
      end
      if (next < owed.size() && owed[next].timestamp == got[i].timestamp) begin
        if (seen != owed_text(owed[next]))
          problems.push_back($sformatf("wrote %s, expected %s%s", seen, owed_text(owed[next]),
                             (got[i].timestamp == marker) ? ", so its source is not at the offset that the slips give" : ""));
        next++;
      end else begin
        problems.push_back($sformatf("wrote %s, not expected", seen));
      end
    end
    while (next < owed.size()) begin
      problems.push_back($sformatf("wrote no %s", owed_text(owed[next])));
      next++;
    end
    foreach (problems[i]) if (i < 4) fail($sformatf("%s: lane %0d %s", where, l, problems[i]));
    if (problems.size() > 4) fail($sformatf("%s: lane %0d %0d more records wrong or missing", where, l, problems.size() - 4));
    foreach (got[i]) if (got[i].kind == KIND_LOCK) lock_time[l] = longint'(got[i].timestamp);
  endfunction

  // The reference lane 5 moves between sources 5 and 7 on every map write.
  task map_trial(input string name, input int sources [LANES], input bit [7:0] planted, input int target,
                 output int offset);
    int with_reference [LANES];
    with_reference = sources;
    with_reference[5] = (source_of(5) == 5) ? 7 : 5;
    slip_trial(name, 1'b0, make_lane_map(with_reference), 0, planted, target, 5, offset);
  endtask

  // Offsets 0 and next to it first, so that the cases that differ come early.
  function int next_target(int hits [9], int reach);
    int order [9] = '{0, -1, 1, -2, 2, -3, 3, -4, 4};
    foreach (order[i]) if (order[i] >= -reach && order[i] <= reach && hits[order[i] + 4] == 0) return order[i];
    return $urandom_range(2 * reach) - reach;
  endfunction

  function void tally(ref int hits [9], input int offset);
    if (offset >= -4 && offset <= 4) hits[offset + 4]++;
  endfunction

  function string missed(int hits [9], int reach);
    string list;
    list = "";
    for (int offset = -reach; offset <= reach; offset++)
      if (hits[offset + 4] == 0) list = {list, $sformatf(" %0d", offset)};
    return list;
  endfunction

  function string hit_list(int hits [9], int reach);
    string list;
    list = "";
    for (int offset = -reach; offset <= reach; offset++) list = {list, $sformatf(" %0d:%0d", offset, hits[offset + 4])};
    return list;
  endfunction

  // Lane 3 loses lock on a planted error with its slip due, around a write that moves it. Locked lane 4
  // reads its new source in the main case and its old source in the reverse case. The duplicate case
  // moves lanes 3 and 6 onto source 4 together, and the check case gives lane 3 a new ORDER that acts as
  // 31. A run stops at the first failing trial, because the lanes may then slip one another for good.
  task test_map_slip();
    map_slip_start();
    map_slip_trials();
  endtask

  // Pin words are kept from before the reset, because the records of a slip are worked out from them.
  task map_slip_start();
    keep_words = 1;
    bring_up();
    wait_locks(8'hFF, 3000.0, "start");
    probe_keys(8'hFF);
    drain(3000.0);
  endtask

  task map_slip_trials();
    int identity  [LANES] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int onto_four [LANES] = '{0, 1, 2, 4, 4, 5, 6, 7};
    int both_onto [LANES] = '{0, 1, 2, 4, 4, 5, 4, 7};
    int main_hits    [9];
    int reverse_hits [9];
    int double_hits  [9];
    int check_hits   [9];
    int trials   [4];
    int offset;
    int ignored;
    int order;
    int earlier_failures;

    earlier_failures = failures;
    foreach (main_hits[i]) begin
      main_hits[i] = 0;
      reverse_hits[i] = 0;
      double_hits[i] = 0;
      check_hits[i] = 0;
    end
    foreach (trials[i]) trials[i] = 0;
    foreach (source_key[p]) source_key[p] = tracker[p].key;
    set_check(3, make_check(5, 2, 1));
    set_check(6, make_check(5, 2, 1));
    map_trial("calibration", identity, 8'h00, 0, ignored);
    if (failures > earlier_failures) return;

    // MAIN CASE
    while (trials[0] < 40 && missed(main_hits, 4) != "") begin
      map_trial("main", onto_four, 8'h08, next_target(main_hits, 4), offset);
      tally(main_hits, offset);
      trials[0]++;
      if (failures > earlier_failures) return;
      map_trial("main return", identity, 8'h00, 0, ignored);
      if (failures > earlier_failures) return;
    end
    if (missed(main_hits, 4) != "")
      fail($sformatf("main: offsets%s never hit in %0d trials", missed(main_hits, 4), trials[0]));

    // REVERSE CASE
    while (trials[1] < 40 && missed(reverse_hits, 4) != "") begin
      map_trial("reverse setup", onto_four, 8'h00, 0, ignored);
      if (failures > earlier_failures) return;
      map_trial("reverse", identity, 8'h08, next_target(reverse_hits, 4), offset);
      tally(reverse_hits, offset);
      trials[1]++;
      if (failures > earlier_failures) return;
    end
    if (missed(reverse_hits, 4) != "")
      fail($sformatf("reverse: offsets%s never hit in %0d trials", missed(reverse_hits, 4), trials[1]));

    // DUPLICATE MAP ENTRY
    while (trials[2] < 20 && missed(double_hits, 1) != "") begin
      map_trial("duplicate", both_onto, 8'h48, next_target(double_hits, 1), offset);
      tally(double_hits, offset);
      trials[2]++;
      if (failures > earlier_failures) return;
      map_trial("duplicate return", identity, 8'h00, 0, ignored);
      if (failures > earlier_failures) return;
    end
    if (missed(double_hits, 1) != "")
      fail($sformatf("duplicate: offsets%s never hit in %0d trials", missed(double_hits, 1), trials[2]));

    // CHECK WRITE
    order = 5;
    while (trials[3] < 30 && missed(check_hits, 2) != "") begin
      order = (order == 7) ? 5 : order + 1;
      slip_trial("check", 1'b1, make_check(order, 2, 1), 3, 8'h08, next_target(check_hits, 2), 3, offset);
      tally(check_hits, offset);
      trials[3]++;
      if (failures > earlier_failures) return;
    end
    if (missed(check_hits, 2) != "")
      fail($sformatf("check: offsets%s never hit in %0d trials", missed(check_hits, 2), trials[3]));

    finish_checks(1);
    note($sformatf("map_slip: main case, lane 3 moved onto locked lane 4's source, %0d trials, hits per offset%s",
                   trials[0], hit_list(main_hits, 4)));
    note($sformatf("map_slip: reverse case, lane 3 moved off locked lane 4's source, %0d trials, hits per offset%s",
                   trials[1], hit_list(reverse_hits, 4)));
    note($sformatf("map_slip: duplicate entry, lanes 3 and 6 moved onto lane 4's source, %0d trials, hits per offset%s",
                   trials[2], hit_list(double_hits, 1)));
    note($sformatf("map_slip: CHECK write with a new ORDER on lane 3, %0d trials, hits per offset%s",
                   trials[3], hit_list(check_hits, 2)));
    note("map_slip: checked every record of the lanes on each touched source, the lock 4 words after the first word of the new setting, and a marker at each predicted offset");
  endtask

  // RESETS
  task test_resets();
    bit [31:0]    value;
    bit [31:0]    scratch;
    ring_result_t result;
    snapshot_t    snap_a;
    snapshot_t    snap_b;
    longint       lost_allowed;
    longint       made_stale;

    bring_up();
    wait_locks(8'hFF, 3000.0, "start");
    probe_keys(8'hFF);
    random_errors(60);
    ready_mode = READY_STALLS;
    rx_cycles(1500);

    // ring reset with a write in flight
    scratch = $urandom;
    reg_write(REG_SCRATCH, scratch);
    reg_write(REG_TEST_CAPTURE, 32'h3);
    fork
      ring_access(1'b1, REG_CHECK + 8'd3, make_check(5, 9, 1), 0, result);
      begin
        wait (ring_cycle == ring_last_sent && !ring_beat_valid);
        @(posedge vif.clk_ring);
        #1ns;
        reset_pulse(3'b100, 30.0);
      end
    join
    if (result.got) fail("ring: a response came for an access cut by a ring reset");
    @(posedge vif.clk_ring);
    ring_access(1'b0, REG_SCRATCH, 0, 0, result);
    if (!result.got || result.error || result.data != 0)
      fail("ring: the frame taken at the third edge after the ring reset got no proper answer");
    expect_reg(REG_TEST_CAPTURE, 0, "ring reset");
    expect_reg(REG_RING_STATUS, 0, "ring reset");
    reg_read(REG_CHECK + 8'd3, value);
    if (value != make_check(5, 8, 1) && value != make_check(5, 9, 1))
      fail($sformatf("CHECK[3] reads %08h after a cut write", value));
    check_model[3] = value;
    tracker[3].threshold = check_threshold(value);
    note("resets: checked a ring reset cutting a write, the frame at the third edge after release, ring registers reset");

    // rx reset with a stale count on an unlocked lane
    take_snapshot(RX_SNAPSHOT, snap_a);
    random_rate[7] = 0;
    set_check(7, make_check(5, 8, 0));
    set_source(7, 5, 1);
    rx_cycles(100);
    take_snapshot(RX_SNAPSHOT, snap_a);
    rx_cycles(300);
    take_snapshot(RX_SNAPSHOT, snap_b);
    if (snap_a.bits[7] == 0 || snap_a.errors[7] == 0 || snap_b.bits[7] != snap_a.bits[7])
      fail($sformatf("lane 7 disabled: counters %0d/%0d then %0d", snap_a.bits[7], snap_a.errors[7], snap_b.bits[7]));
    expect_reg(REG_LOCK_STATUS, 32'h7F, "lane 7 disabled");

    reset_assert(3'b001);
    rx_cycles(20);
    reg_read(REG_RING_STATUS, value);
    if (value != STATUS_RX_IN_RESET) fail($sformatf("RING_STATUS %03h in rx reset", value));
    ring_access(1'b0, REG_SKEW, 0, 0, result);
    if (!result.got || !result.error || result.data != 0) fail("ring: SKEW[0] answered in rx reset without error");
    ring_access(1'b1, REG_SKEW + 8'd2, 32'd17, 0, result);
    if (!result.got || !result.error) fail("ring: a write to SKEW[2] in rx reset answered without error");
    #(($urandom_range(30, 0)) * 1ns);
    reset_release(3'b001);
    reg_read(REG_BITS_LO + 8'd28, value);
    if (value != 0) fail($sformatf("BITS_LO[7] snapshot %0d right after the rx reset", value));
    take_snapshot(RX_SNAPSHOT, snap_a);
    if (snap_a.bits[7] != 0 || snap_a.errors[7] != 0)
      fail($sformatf("lane 7 counters %0d/%0d after the rx reset", snap_a.bits[7], snap_a.errors[7]));
    expect_reg(REG_SKEW + 8'd2, 0, "write refused in rx reset");
    expect_reg(REG_CHECK + 8'd7, CHECK_RESET, "rx reset");
    expect_reg(REG_LANE_MAP, LANE_MAP_IDENTITY, "rx reset");
    wait_locks(8'h7F, 3000.0, "after the rx reset");
    probe_keys(8'h7F);
    lost_model = 0;
    note("resets: checked an rx reset mid-traffic, lane 7 unlocked with counts then reading 0, the log keeping its records");

    // sys reset with a partly full log
    ready_mode = READY_LOW;
    rx_cycles(1500);
    random_errors(0);
    rx_cycles(600);
    // Records already taken into the read-out stages are no longer in the log. The specification gives no
    // depth for those stages, so up to 4 are allowed for.
    made_stale = pending_bits();
    reg_read(REG_LOG_LEVEL, value);
    if (value + 4 < made_stale || value > made_stale)
      fail($sformatf("LOG_LEVEL %0d with %0d records waiting", value, made_stale));
    random_errors(60);
    random_rate[7] = 0;
    rx_cycles(200);
    reg_read(REG_LOST_RECORDS, value);
    lost_allowed = value;
    reset_assert(3'b010);
    rx_cycles(30);
    reg_read(REG_RING_STATUS, value);
    if (value != STATUS_SYS_IN_RESET) fail($sformatf("RING_STATUS %03h in sys reset", value));
    ring_access(1'b0, REG_LOG_WRITTEN, 0, 0, result);
    if (!result.got || !result.error || result.data != 0) fail("ring: LOG_WRITTEN answered in sys reset without error");
    ring_access(1'b1, REG_LOG_CONTROL, 32'd3, 0, result);
    if (!result.got || !result.error) fail("ring: a write to LOG_CONTROL in sys reset answered without error");
    reset_release(3'b010);
    reg_read(REG_LOG_LEVEL, value);
    if (value > 64) fail($sformatf("LOG_LEVEL %0d right after the sys reset", value));
    expect_reg(REG_LOG_CONTROL, LOG_CONTROL_RESET, "sys reset");
    ready_mode = READY_STALLS;
    rx_cycles(1500);
    random_errors(0);
    drain(20000.0);
    reg_read(REG_LOG_WRITTEN, value);
    if (value != received_since_sys) fail($sformatf("LOG_WRITTEN %0d, %0d records came after the sys reset", value,
                                                    received_since_sys));
    reg_read(REG_LOST_RECORDS, value);
    if (value < lost_allowed || value > lost_allowed + discarded)
      fail($sformatf("LOST_RECORDS %0d after the sys reset", value));
    note($sformatf("resets: checked a sys reset with %0d records in the log, none may come back, %0d records went in reset windows",
                   made_stale, discarded));

    // rx_data sampled in reset
    part = "reset_data";
    reset_data_trials();
    part = "";
    finish_checks(0);
  endtask

  // RX DATA IN RESET
  // rst_rx_n rises 50 to 250 ps after a rising edge of clk_rx, so the domain is in reset at the next two
  // rising edges (pin cycles c1 and c2) and the first word that a lane may deliver is that of c1 + 2.
  // Each trial resets the rx domain for 20 ns with clean PRBS31 on every lane, with random data in word
  // c1, or with random data in every word from the assertion to c2. Every lane must lock on its first
  // attempt at offset 0, on a word after c1 + 2, with the lock timestamp of the clean trial.
  task reset_data_trial(input int corrupt, output longint lock_at [LANES], output longint delay [LANES]);
    longint edge_ps;
    longint sys_ps;
    longint release_ps;
    longint phase_ps;
    longint first_cycle;
    int     period_ps;
    int     steps;

    random_errors(0);
    drain(5000.0);
    period_ps = int'(period_ns * 1000.0);

    // A level set at a clk_sys edge reaches the pin 1 ps later.
    @(vif.clk_sys);
    sys_ps = ps_now();
    edge_ps = longint'(rx_edge_ns * 1000.0);
    steps = 41;
    do begin
      release_ps = sys_ps + 500 * steps + 1;
      phase_ps = floor_mod(release_ps - edge_ps, period_ps);
      steps++;
    end while (phase_ps < 50 || phase_ps > 250);
    first_cycle = rx_cycle + floor_div(release_ps - edge_ps, period_ps) + 1;
    reset_assert(3'b001);
    for (int p = 0; p < LANES; p++)
      if (corrupt == 1) schedule_span(p, WORD_BITS * first_cycle, WORD_BITS * (first_cycle + 1), 1'b1);
      else if (corrupt == 2) schedule_span(p, WORD_BITS * (rx_cycle + 2), WORD_BITS * (first_cycle + 2), 1'b1);
    while (ps_now() < release_ps - 1) @(vif.clk_sys);
    reset_release(3'b001);

    wait_locks(8'hFF, 3000.0, "after the rx reset");
    probe_keys(8'hFF);
    for (int l = 0; l < LANES; l++) begin
      lock_at[l] = lock_time[l];
      delay[l] = key_delay(tracker[l].key) + first_cycle;
      if (key_offset(tracker[l].key) != 0)
        fail($sformatf("lane %0d locked at bit offset %0d after an rx reset with %s", l, key_offset(tracker[l].key),
                       reset_data_name(corrupt)));
      else if (lock_time[l] - key_delay(tracker[l].key) < first_cycle + 3)
        fail($sformatf("lane %0d locked on the word of pin cycle c1 + %0d after an rx reset with %s, so it used a word sampled in reset",
                       l, lock_time[l] - key_delay(tracker[l].key) - first_cycle, reset_data_name(corrupt)));
    end
  endtask

  // Inside a cast the simulator gave $realtime in whole ns, so the time goes into a real first.
  function longint ps_now();
    realtime now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function string reset_data_name(int corrupt);
    return (corrupt == 0) ? "clean data" : (corrupt == 1) ? "random data in word c1" : "random data in every word in reset";
  endfunction

  task reset_data_trials();
    longint lock_clean  [LANES];
    longint delay_clean [LANES];
    longint lock_at     [LANES];
    longint delay       [LANES];

    set_source(7, 5, 0);
    reset_data_trial(0, lock_clean, delay_clean);
    for (int corrupt = 1; corrupt <= 2; corrupt++) begin
      reset_data_trial(corrupt, lock_at, delay);
      for (int l = 0; l < LANES; l++)
        if (lock_at[l] != lock_clean[l] || delay[l] != delay_clean[l])
          fail($sformatf("lane %0d lock record ts %0d and word c1 at ts %0d after an rx reset with %s, against %0d and %0d with clean data",
                         l, lock_at[l], delay[l], reset_data_name(corrupt), lock_clean[l], delay_clean[l]));
    end
    note($sformatf("resets: checked every lane locks at offset 0 with lock timestamp %0d after an rx reset released just after a clk_rx edge, with clean data, random data in the first word in reset, and random data in every word in reset",
                   lock_clean[0]));
  endtask

  // MINIMUM RESETS
  bit [31:0] reg_model [256];

  function bit [31:0] random_value(bit [7:0] address);
    bit [31:0] value;
    value = $urandom & reg_info(address).write_mask;
    if (address == REG_LANE_MAP) begin
      int order [LANES];
      foreach (order[l]) order[l] = l;
      for (int l = LANES - 1; l > 0; l--) begin
        int other;
        int swap;
        other = $urandom_range(l);
        swap = order[l];
        order[l] = order[other];
        order[other] = swap;
      end
      value = make_lane_map(order);
    end
    if (address >= REG_CHECK && address < REG_CHECK + 8) value = make_check($urandom_range(7), $urandom_range(63), 1'($urandom_range(1)));
    return value;
  endfunction

  function bit rw_register(bit [7:0] address);
    return reg_info(address).mapped && reg_info(address).write_mask != 0;
  endfunction

  task write_random_state();
    for (int address = 0; address < 256; address++)
      if (rw_register(8'(address))) begin
        bit [31:0] value;
        value = random_value(8'(address));
        if (address == REG_LANE_MAP) set_lane_map(value);
        else if (address >= REG_SKEW && address < REG_SKEW + 8) set_skew(address - REG_SKEW, value);
        else if (address >= REG_CHECK && address < REG_CHECK + 8) set_check(address - REG_CHECK, value);
        else if (address == REG_LOG_CONTROL) set_packet(value);
        else reg_write(8'(address), value);
        reg_model[address] = value;
      end
  endtask

  function void model_reset(bit [2:0] which);
    for (int address = 0; address < 256; address++) begin
      reg_info_t info;
      info = reg_info(8'(address));
      if (!rw_register(8'(address))) continue;
      if ((info.domain == DOMAIN_RX && which[RX]) || (info.domain == DOMAIN_SYS && which[SYS]) ||
          (info.domain == DOMAIN_RING && which[RING]))
        reg_model[address] = info.reset_value;
    end
  endfunction

  task check_rw_registers(string why);
    for (int address = 0; address < 256; address++)
      if (rw_register(8'(address))) expect_reg(8'(address), reg_model[address], why);
    expect_reg(REG_ID, ID_VALUE, why);
  endtask

  int trial_outcomes [4];

  task reset_trial(bit [7:0] address, bit [2:0] which, int offset);
    reg_info_t    info;
    ring_result_t result;
    bit [31:0]    old;
    bit [31:0]    written;
    bit [31:0]    value;
    bit           target_reset;
    longint       start;
    realtime      reset_ns;
    realtime      response_ns;

    info = reg_info(address);
    old = reg_model[address];
    do written = random_value(address);
    while (written == old || written == info.reset_value);
    target_reset = (info.domain == DOMAIN_RX) ? which[RX] : which[SYS];
    reset_ns = 0.0;
    response_ns = 0.0;
    if (address >= REG_SKEW && address < REG_SKEW + 8) skew_model[address - REG_SKEW] = written & 63;
    if (address >= REG_SKEW && address < REG_SKEW + 8)
      for (int l = 0; l < LANES; l++)
        if (source_of(l) == address - REG_SKEW) tracker[l].hunt(lane_can_lock(l));
    if (address == REG_LOG_CONTROL) tlast_known = 0;

    @(posedge vif.clk_ring);
    start = ring_cycle;
    fork
      begin
        ring_access(1'b1, address, written, 0, result);
        response_ns = $realtime;
      end
      begin
        while (ring_cycle < start + 1 + offset) @(posedge vif.clk_ring);
        #(($urandom_range(4000, 200)) * 1ps);
        reset_ns = $realtime;
        reset_pulse(which, 20.0);
      end
    join
    ring_cycles(8);
    ring_seen.delete();

    if (which[RING]) begin
      model_reset(3'b100);
      reg_write(REG_RING_STATUS, STATUS_OVERRUN | STATUS_FRAME_ERROR);
    end
    if (which[RX]) begin
      model_reset(3'b001);
      foreach (tracker[l]) tracker[l].loose = 1;
    end
    if (which[SYS]) model_reset(3'b010);
    reg_read(address, value);

    if (!which[RING] && !result.got)
      fail($sformatf("trial %s offset %0d: no response", info.name, offset));
    if (target_reset) begin
      if (value != info.reset_value && value != written)
        fail($sformatf("trial %s reset %03b offset %0d: reads %08h", info.name, which, offset, value));
      if (result.got && result.error && value != info.reset_value)
        fail($sformatf("trial %s offset %0d: refused write took effect", info.name, offset));
      if (result.got && !result.error && response_ns < reset_ns && value != info.reset_value)
        fail($sformatf("trial %s offset %0d: write survived a later reset", info.name, offset));
    end else if (which[RING]) begin
      if (value != old && value != written)
        fail($sformatf("trial %s ring reset offset %0d: reads %08h", info.name, offset, value));
      if (result.got && !result.error && value != written)
        fail($sformatf("trial %s offset %0d: answered write lost", info.name, offset));
    end else begin
      if (!result.got || result.error || value != written)
        fail($sformatf("trial %s offset %0d: a reset of another domain disturbed the write", info.name, offset));
    end
    trial_outcomes[!result.got ? 0 : result.error ? 1 : (value == written) ? 2 : 3]++;
    reg_model[address] = value;
    if (address >= REG_SKEW && address < REG_SKEW + 8) skew_model[address - REG_SKEW] = value & 63;
    if (address == REG_LOG_CONTROL) packet_model = value;
  endtask

  task test_min_resets();
    bit [2:0] kinds [4] = '{3'b001, 3'b010, 3'b100, 3'b111};
    bit [7:0] targets [2] = '{REG_SKEW + 8'd2, REG_LOG_CONTROL};
    int       trials;

    bring_up();
    wait_locks(8'hFF, 3000.0, "start");
    foreach (tracker[l]) tracker[l].loose = 1;
    for (int address = 0; address < 256; address++) reg_model[address] = reg_info(8'(address)).reset_value;
    ready_mode = READY_COIN;
    tlast_checked = 0;
    tlast_known = 0;

    foreach (kinds[k]) begin
      write_random_state();
      rx_cycles($urandom_range(400, 50));
      #(($urandom_range(5000)) * 1ps);
      reset_pulse(kinds[k], 20.0);
      model_reset(kinds[k]);
      if (kinds[k][RX]) foreach (tracker[l]) tracker[l].loose = 1;
      ring_cycles(6);
      check_rw_registers($sformatf("20 ns reset %03b", kinds[k]));
      expect_reg(REG_RING_STATUS, 0, "20 ns reset");
      expect_reg(REG_DESKEW_STATUS, 0, "20 ns reset");
    end

    trials = 0;
    foreach (targets[t]) begin
      bit [2:0] which [3];
      which[0] = (reg_info(targets[t]).domain == DOMAIN_RX) ? 3'b001 : 3'b010;
      which[1] = 3'b100;
      which[2] = 3'b111;
      foreach (which[w])
        for (int offset = 0; offset < 26; offset++) begin
          reset_trial(targets[t], which[w], offset);
          trials++;
        end
    end

    // All domains reset together with the lanes dead, so every register must read its reset value. The
    // lanes go dead under an rx reset, since dead data on a locked lane would be a loss of lock.
    drain(20000.0);
    reset_assert(3'b001);
    for (int p = 0; p < LANES; p++) source_dead[p] = 1;
    foreach (tracker[l]) tracker[l].lock_allowed = 0;
    #20ns;
    reset_release(3'b001);
    rx_cycles(300);
    drain(5000.0);
    tlast_checked = 1;
    reset_pulse(3'b111, 20.0);
    foreach (tracker[l]) begin
      tracker[l].loose = 0;
      tracker[l].lock_allowed = 0;
    end
    for (int address = 0; address < 256; address++) reg_model[address] = reg_info(8'(address)).reset_value;
    ring_cycles(6);
    for (int address = 0; address < 256; address++) begin
      reg_info_t info;
      info = reg_info(8'(address));
      if (info.mapped) expect_reg(8'(address), info.reset_value, "all domains reset for 20 ns, lanes dead");
    end

    // traffic works
    for (int p = 0; p < LANES; p++) set_source(p, 5, 0);
    wait_locks(8'hFF, 3000.0, "after the last reset");
    probe_keys(8'hFF);
    random_errors(40);
    rx_cycles(2000);
    random_errors(0);
    finish_checks(1);
    note($sformatf("min_resets: checked 20 ns resets alone and together from random states, %0d placed in ring transfers",
                   trials));
    note($sformatf("min_resets: outcomes no response %0d, error %0d, written %0d, reset value %0d",
                   trial_outcomes[0], trial_outcomes[1], trial_outcomes[2], trial_outcomes[3]));
    note("min_resets: checked every register at its reset value afterwards, then locks and records on every lane");
  endtask

  // RING
  task test_ring();
    bit [7:0]     addresses[$];
    bit [7:0]     unmapped [10] = '{8'h04, 8'h10, 8'h3F, 8'h45, 8'h47, 8'h58, 8'h5D, 8'h83, 8'hC0, 8'hFF};
    bit [31:0]    value;
    bit [31:0]    patterns [4];
    ring_result_t result;
    seen_frame_t  frame;
    bit           got;
    ring_frame_t  passing;
    longint       first_time;
    realtime      t0;
    realtime      t1;

    for (int p = 0; p < LANES; p++) set_source(p, 5, 1);
    foreach (tracker[l]) tracker[l].lock_allowed = 0;
    bring_up();

    mapped_addresses(addresses);
    foreach (addresses[i]) expect_reg(addresses[i], reg_info(addresses[i]).reset_value, "after reset");

    // RW and unnamed bits
    foreach (addresses[i]) begin
      reg_info_t info;
      info = reg_info(addresses[i]);
      patterns = '{32'hFFFF_FFFF, 32'h0, $urandom, $urandom};
      if (info.write_mask != 0) begin
        value = info.reset_value;
        foreach (patterns[k]) begin
          reg_write(addresses[i], patterns[k]);
          value = reg_after_write(addresses[i], value, patterns[k]) & info.read_mask;
          expect_reg(addresses[i], value, "written");
        end
        reg_write(addresses[i], info.reset_value);
      end else if (addresses[i] != REG_RX_CONTROL) begin
        reg_read(addresses[i], value);
        reg_write(addresses[i], 32'hFFFF_FFFF);
        expect_reg(addresses[i], value, "write to a read-only register");
      end
    end
    reg_write(REG_RX_CONTROL, RX_SNAPSHOT);
    expect_reg(REG_RX_CONTROL, 0, "write-only");

    // unmapped
    for (int i = 0; i < 10; i++) begin
      ring_access(1'b0, unmapped[i], 0, 0, result);
      if (!result.got || !result.error || result.data != 0)
        fail($sformatf("ring: read of unmapped %02h not refused", unmapped[i]));
      ring_access(1'b1, unmapped[i], 32'hA5A5_5A5A, 0, result);
      if (!result.got || !result.error || result.data != 0)
        fail($sformatf("ring: write to unmapped %02h not refused", unmapped[i]));
    end
    foreach (addresses[i]) if (reg_info(addresses[i]).write_mask != 0)
      expect_reg(addresses[i], reg_info(addresses[i]).reset_value, "after unmapped writes");

    // hop counts and pass-through
    reg_write(REG_SCRATCH, 32'h1234_5678);
    foreach (patterns[k]) begin
      int hop;
      hop = (k == 0) ? 1 : (k == 1) ? 255 : $urandom_range(254, 2);
      ring_access(1'(k % 2), REG_SCRATCH, $urandom, hop, result);
      if (!result.got) fail($sformatf("ring: hop %0d request not forwarded", hop));
    end
    expect_reg(REG_SCRATCH, 32'h1234_5678, "hop 1 writes belong to the next copy");
    for (int k = 0; k < 6; k++) begin
      passing = make_frame(8'($urandom_range(3)), CMD_RESPONSE | ((k % 2) ? CMD_WRITE : 8'h0) |
                           ((k >= 4) ? CMD_ERROR : 8'h0), 8'($urandom), $urandom);
      ring_send(passing, FRAME_BEATS);
      ring_wait_frame(10, got, frame);
      if (!got || frame.length != FRAME_BEATS || frame.beats != passing || frame.first_cycle != ring_first_sent + RING_FORWARD_CYCLES)
        fail($sformatf("ring: response %014h not passed on unchanged two cycles later", passing));
    end
    expect_reg(REG_SCRATCH, 32'h1234_5678, "responses pass");
    expect_reg(REG_RING_STATUS, 0, "clean frames");
    note("ring: checked hop 1 and above are forwarded two cycles later with one hop less, and responses pass unchanged");

    // overrun
    ring_send(make_frame(0, 8'h0, REG_LANE_MAP, 0), FRAME_BEATS);
    ring_send(make_frame(0, 8'h0, REG_ID, 0), FRAME_BEATS);
    ring_wait_frame(40, got, frame);
    if (!got || frame.beats != make_frame(0, CMD_RESPONSE, REG_LANE_MAP, LANE_MAP_IDENTITY))
      fail("ring: the first of two close frames was not answered");
    ring_cycles(30);
    if (ring_seen.size() != 0) fail("ring: a frame that came while the node was busy was answered");
    ring_seen.delete();
    reg_read(REG_RING_STATUS, value);
    if (!value[0]) fail($sformatf("RING_STATUS %03h after an overrun", value));
    reg_write(REG_RING_STATUS, STATUS_OVERRUN | STATUS_FRAME_ERROR);
    expect_reg(REG_RING_STATUS, reg_after_write(REG_RING_STATUS, value, STATUS_OVERRUN | STATUS_FRAME_ERROR), "W1C");

    // frame errors
    foreach (patterns[k]) begin
      int beats;
      beats = (k % 2) ? 8 : 6;
      ring_send(make_frame(8'(k / 2), 8'h0, REG_ID, 0), beats);
      ring_cycles(30);
      foreach (ring_seen[i]) if (ring_seen[i].length == FRAME_BEATS)
        fail($sformatf("ring: a %0d-beat frame was answered or forwarded", beats));
      ring_seen.delete();
      expect_reg(REG_RING_STATUS, STATUS_FRAME_ERROR, $sformatf("%0d beats", beats));
      reg_write(REG_RING_STATUS, 32'h0);
      expect_reg(REG_RING_STATUS, STATUS_FRAME_ERROR, "write 0 clears nothing");
      reg_write(REG_RING_STATUS, STATUS_FRAME_ERROR);
      expect_reg(REG_RING_STATUS, 0, "W1C");
    end
    note("ring: checked OVERRUN and FRAME_ERROR are set, held, and cleared by writing 1");

    // snapshot timestamp counts clk_rx cycles
    t0 = $realtime;
    reg_write(REG_RX_CONTROL, RX_SNAPSHOT);
    reg_read(REG_TIME_SNAP_LO, value);
    first_time = value;
    t1 = $realtime;
    reg_write(REG_RX_CONTROL, RX_SNAPSHOT);
    reg_read(REG_TIME_SNAP_LO, value);
    if (longint'(value) - first_time < longint'((t1 - t0 - 200.0) / period_ns) ||
        longint'(value) - first_time > longint'(($realtime - t0) / period_ns))
      fail($sformatf("TIME_SNAP moved %0d in about %0.0f clk_rx cycles", longint'(value) - first_time,
                     (t1 - t0) / period_ns));
    expect_reg(REG_TIME_SNAP_HI, 0, "short run");
    expect_reg(REG_BITS_LO, 0, "dead lanes");
    reg_write(REG_RX_CONTROL, RX_SNAPSHOT | RX_CLEAR);
    expect_reg(REG_LOST_RECORDS, 0, "clear");
    finish_checks(1);
    note($sformatf("ring: checked %0d registers at reset value, RW with unnamed bits 0, RO and W1C, %0d unmapped refused",
                   addresses.size(), 10));
    note($sformatf("ring: %0d accesses, slowest answer %0d ring, %0d rx, %0d sys cycles after the last beat",
                   ring_accesses, ring_latency_max[RING], ring_latency_max[RX], ring_latency_max[SYS]));
  endtask

  // TIMESTAMP CARRY
  // Only the preset top in tests/bench runs this test: it starts the timestamp at +time_start, shortly
  // before the carry into bit 36, which no run from reset can reach. Every lane has errors in the
  // words on either side of the carry, and snapshots bracket it.
  task read_time(output longint timestamp);
    bit [31:0] low;
    bit [31:0] high;
    reg_write(REG_RX_CONTROL, RX_SNAPSHOT);
    reg_read(REG_TIME_SNAP_LO, low);
    reg_read(REG_TIME_SNAP_HI, high);
    timestamp = {high[14:0], low};
  endtask

  // The earliest word in which every lane can still take a scheduled error.
  function longint open_word();
    longint word;
    word = 0;
    foreach (tracker[l]) if (future_word(tracker[l].key, 8) > word) word = future_word(tracker[l].key, 8);
    return word;
  endfunction

  task test_time_carry();
    localparam longint CARRY = 64'd1 << 36;
    longint  start;
    longint  time_first;
    longint  time_last;
    longint  cycle_first;
    realtime ns_first;

    if (!$value$plusargs("time_start=%d", start)) begin
      fail("time_carry needs +time_start and the preset top of tests/bench");
      return;
    end
    bring_up();
    wait_locks(8'hFF, 3000.0, "start");
    probe_keys(8'hFF);
    drain(3000.0);

    cycle_first = rx_cycle;
    ns_first = $realtime;
    read_time(time_first);
    if (time_first < start || time_first > start + rx_cycle) begin
      fail($sformatf("TIME_SNAP %0d, the preset to %0d did not take", time_first, start));
      return;
    end
    if (time_first > CARRY - 1000) begin
      fail($sformatf("TIME_SNAP %0d, too close to the carry at %0d", time_first, CARRY));
      return;
    end

    // traffic up to the carry
    random_errors(40);
    rx_cycles(int'(CARRY - 200 - open_word()));
    random_errors(0);
    rx_cycles(20);

    // errors 8 words apart around the carry
    for (int l = 0; l < LANES; l++)
      for (longint word = CARRY - 16; word <= CARRY + 16; word += 8)
        schedule_word(l, word, random_positions($urandom_range(3, 1)), tracker[l].key);
    rx_cycles(int'(CARRY + 40 - open_word()));
    random_errors(40);
    rx_cycles(2000);
    random_errors(0);
    drain(5000.0);

    read_time(time_last);
    if (time_last < CARRY) fail($sformatf("TIME_SNAP %0d after the carry, bit 36 never set", time_last));
    if (time_last - time_first < longint'(($realtime - ns_first - 400.0) / period_ns) ||
        time_last - time_first > rx_cycle - cycle_first)
      fail($sformatf("TIME_SNAP moved %0d in %0d clk_rx cycles", time_last - time_first, rx_cycle - cycle_first));
    finish_checks(1);
    note($sformatf("time_carry: checked records on every lane 16 words either side of the carry into bit 36, TIME_SNAP %0d then %0d",
                   time_first, time_last));
  endtask

  // CAPTURE MODE
  task scan_cycles(int count);
    repeat (count) @(posedge vif.clk_scan);
  endtask

  // tester step 4
  task capture_trigger();
    scan_clock_on = 0;
    if (vif.clk_scan) @(negedge vif.clk_scan);
    #10ns;
    pin_test_capture = 1;
    #12ns;
    pin_test_capture = 0;
    #10ns;
    scan_clock_on = 1;
  endtask

  // A ring access to an rx or sys register in capture mode. Only capture pulses of the register's domain
  // can complete it, so triggers come one at a time, with clk_scan running between them, until the response
  // arrives or limit triggers have gone.
  task capture_access(input bit write, input bit [7:0] address, input bit [31:0] data, input int limit,
                      output bit got, output int triggers, output seen_frame_t frame);
    ring_frame_t request;
    request = make_frame(8'd0, write ? CMD_WRITE : 8'h00, address, data);
    if (ring_seen.size() > 0) begin
      fail($sformatf("ring: frame %014h came with nothing asked", ring_seen[0].beats));
      ring_seen.delete();
    end
    got = 0;
    triggers = 0;
    frame.beats = 0;
    frame.length = 0;
    frame.first_cycle = 0;
    ring_send(request, FRAME_BEATS);
    ring_accesses++;

    // no answer without pulses
    ring_cycles(24);
    if (ring_seen.size() > 0 || ring_current_length > 0)
      fail($sformatf("capture: %s answered before any capture trigger", reg_info(address).name));

    // one trigger at a time
    while (ring_seen.size() == 0 && triggers < limit) begin
      capture_trigger();
      triggers++;
      ring_cycles(24);
      while (ring_current_length > 0) ring_cycles(1);
    end
    if (ring_seen.size() > 0) begin
      got = 1;
      frame = ring_seen.pop_front();
    end
  endtask

  task capture_read(input bit [7:0] address, input bit [31:0] expected, input string named);
    seen_frame_t frame;
    ring_frame_t request;
    bit          got;
    int          triggers;
    request = make_frame(8'd0, 8'h00, address, 32'd0);
    capture_access(1'b0, address, 32'd0, 4, got, triggers, frame);
    if (!got)
      fail($sformatf("capture: no response to a read of %s within 4 triggers, %s", reg_info(address).name, named));
    else if (frame.length != FRAME_BEATS || frame.beats != response_frame(request, 1'b0, expected))
      fail($sformatf("capture: %0d-beat response %014h to a read of %s, expected %014h", frame.length, frame.beats,
                     reg_info(address).name, response_frame(request, 1'b0, expected)));
    else
      note($sformatf("capture: %s read in capture mode after %0d triggers, %s", reg_info(address).name, triggers, named));
  endtask

  // With the register's domain not named, the access never completes and the node takes nothing more.
  task capture_refused(input bit [7:0] address, input string named);
    seen_frame_t frame;
    bit          got;
    int          triggers;
    capture_access(1'b0, address, 32'd0, 6, got, triggers, frame);
    if (got) fail($sformatf("capture: %s answered after %0d triggers, %s", reg_info(address).name, triggers, named));

    // busy node, then ring reset
    ring_send(make_frame(8'd0, 8'h00, REG_ID, 32'd0), FRAME_BEATS);
    ring_cycles(24);
    if (ring_seen.size() > 0 || ring_current_length > 0) fail("capture: a busy node answered a read of ID");
    ring_seen.delete();
    reset_pulse(3'b100, 30.0);
    scan_cycles(4);
  endtask

  task test_capture();
    bit [31:0] check_value;
    bit [31:0] value;
    int        packet;
    realtime   deadline;

    for (int p = 0; p < LANES; p++) set_source(p, 5, 1);
    bring_up();
    packet = $urandom_range(30, 2);
    set_packet(packet);
    for (int p = 0; p < LANES; p++) set_source(p, 5, 0);
    wait_locks(8'hFF, 3000.0, "start");
    probe_keys(8'hFF);
    random_errors(40);
    rx_cycles(1000);
    random_errors(0);

    // values to read in capture
    check_value = make_check(5, $urandom_range(20, 9), 1);
    set_check(5, check_value);
    reg_write(REG_TEST_CAPTURE, 32'h1);
    drain(5000.0);

    // func to capture
    ready_mode = READY_LOW;
    repeat (4) @(posedge vif.clk_sys);
    records_unchecked = 1;
    scan_clock_on = 1;
    scan_cycles(2);
    pin_test_mode = 1;
    scan_cycles(8);
    ring_on_scan = 1;
    scan_cycles(2);
    expect_reg(REG_ID, ID_VALUE, "ring on clk_scan");
    expect_reg(REG_TEST_CAPTURE, 32'h1, "capture mode");

    // named domains answer
    capture_read(REG_CHECK + 8'd5, check_value, "TEST_CAPTURE RX");
    reg_write(REG_TEST_CAPTURE, 32'h2);
    capture_read(REG_LOG_CONTROL, 32'(packet), "TEST_CAPTURE SYS");

    // other domain never answers, until a ring reset frees the node
    capture_refused(REG_CHECK + 8'd5, "TEST_CAPTURE SYS");
    expect_reg(REG_TEST_CAPTURE, 32'h0, "ring reset in capture mode");
    reg_write(REG_TEST_CAPTURE, 32'h1);
    capture_refused(REG_LOG_CONTROL, "TEST_CAPTURE RX");
    expect_reg(REG_RING_STATUS, 32'h0, "ring reset in capture mode");
    note("capture: checked no answer from an rx or sys register before a trigger, nor after 6 triggers with its domain not named");

    // capture to func
    pin_test_mode = 0;
    scan_cycles(8);
    ring_on_scan = 0;
    scan_clock_on = 0;
    ring_cycles(4);
    expect_reg(REG_ID, ID_VALUE, "ring back on clk_ring");
    value = $urandom;
    reg_write(REG_SCRATCH, value);
    expect_reg(REG_SCRATCH, value, "ring back on clk_ring");
    expect_reg(REG_CHECK + 8'd5, check_value, "after capture mode");
    expect_reg(REG_LOG_CONTROL, 32'(packet), "after capture mode");

    // Capture pulses compared words far apart in the stream, and the first words after them follow on from
    // none of those, so every lane writes a lock record again. What the pulses recorded is not predicted.
    ready_mode = READY_HIGH;
    deadline = $realtime + 5000.0;
    do reg_read(REG_LOCK_STATUS, value);
    while (value != 32'hFF && $realtime < deadline);
    if (value != 32'hFF) fail($sformatf("LOCK_STATUS %02h after capture mode", value));
    deadline = $realtime + 10000.0;
    while ((last_tvalid || $realtime - last_record_ns < 1500.0) && $realtime < deadline) @(posedge vif.clk_sys);
    records_unchecked = 0;
    foreach (unchecked_locks[l])
      if (unchecked_locks[l] == 0) fail($sformatf("lane %0d wrote no lock record from capture mode to relock", l));

    // checked traffic again
    foreach (tracker[l]) tracker[l].locked_unseen();
    d0_known = 0;
    reg_write(REG_RX_CONTROL, RX_CLEAR);
    lost_model = 0;
    probe_keys(8'hFF);
    random_errors(40);
    rx_cycles(2000);
    random_errors(0);
    drain(5000.0);
    reg_read(REG_LOG_WRITTEN, value);
    if (value != received_since_sys) fail($sformatf("LOG_WRITTEN %0d, %0d records came", value, received_since_sys));
    finish_checks(1);
    note($sformatf("capture: %0d records of capture pulses and relocks let through unchecked, then lanes, records and ring checked as in func",
                   unchecked_records));
  endtask

  function new(virtual ripple_lm_bench_if bus);
    vif = bus;
    foreach (pin_rst[d]) pin_rst[d] = 1'b1;
    foreach (discard_hold[d]) discard_hold[d] = 1'b0;
    foreach (ring_latency_max[d]) ring_latency_max[d] = 0;
    foreach (received_kind[k]) received_kind[k] = 0;
    foreach (trial_outcomes[k]) trial_outcomes[k] = 0;
    foreach (unchecked_locks[l]) unchecked_locks[l] = 0;
    foreach (lock_time[l]) lock_time[l] = -1;
    foreach (reg_model[a]) reg_model[a] = 32'd0;
    for (int l = 0; l < LANES; l++) begin
      tracker[l]     = new(l);
      check_model[l] = CHECK_RESET;
      skew_model[l]  = 0;
      random_rate[l] = 0;
      random_next[l] = 0;
      source[l]      = new(5, {$urandom, $urandom});
      source_dead[l] = 0;
      phy_word[l]    = 48'd0;
    end
  endfunction

  task finish_run();
    $display("SUMMARY test=%s seed=%0d period %0.3f ns, %0d clk_rx cycles, %0d records (%0d error, %0d lock, %0d loss), %0d error bits",
             test_name, seed, period_ns, rx_cycle, received, received_kind[KIND_ERROR], received_kind[KIND_LOCK],
             received_kind[KIND_LOSS], injected_bits);
    foreach (notes[i]) $display("  %s", notes[i]);
    $display("  %0d ring accesses, %0d stalled stream cycles held, %0d failures", ring_accesses, hold_checks, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task run();
    case (test_name)
      "workload":   test_workload();
      "orders":     test_orders();
      "lock":       test_lock();
      "skew":       test_skew();
      "relock":     test_relock();
      "stream":     test_stream();
      "logfill":    test_logfill();
      "idle_loss":  test_idle_loss();
      "map_slip":   test_map_slip();
      "resets":     test_resets();
      "min_resets": test_min_resets();
      "ring":       test_ring();
      "capture":    test_capture();
      "time_carry": test_time_carry();
      default:      fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  endtask

endclass

module ripple_lm_tb;

  // DUT PORTS
  logic        clk_rx        = 1'b0;
  logic        rst_rx_n      = 1'b1;
  logic        clk_sys       = 1'b0;
  logic        rst_sys_n     = 1'b1;
  logic        clk_ring      = 1'b0;
  logic        rst_ring_n    = 1'b1;
  logic [7:0]  ring_in_data  = 8'd0;
  logic        ring_in_valid = 1'b0;

  logic [23:0] rx_data [LANES];
  logic [63:0] axis_tdata;
  logic        axis_tvalid;
  logic        axis_tlast;
  logic        axis_tready   = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        clk_scan      = 1'b0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic        test_capture  = 1'b0;
  logic [15:0] scan_in       = 16'd0;
  logic [15:0] scan_out;

  ripple_lm dut (
    .clk_rx         (clk_rx),
    .rst_rx_n       (rst_rx_n),
    .rx_data_0      (rx_data[0]),
    .rx_data_1      (rx_data[1]),
    .rx_data_2      (rx_data[2]),
    .rx_data_3      (rx_data[3]),
    .rx_data_4      (rx_data[4]),
    .rx_data_5      (rx_data[5]),
    .rx_data_6      (rx_data[6]),
    .rx_data_7      (rx_data[7]),
    .clk_sys        (clk_sys),
    .rst_sys_n      (rst_sys_n),
    .axis_tdata     (axis_tdata),
    .axis_tvalid    (axis_tvalid),
    .axis_tlast     (axis_tlast),
    .axis_tready    (axis_tready),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_capture   (test_capture),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ripple_lm_bench_if bus ();

  // ring clock as the bench sees it
  logic ring_on_scan = 1'b0;
  logic ring_clock;
  assign ring_clock = ring_on_scan ? clk_scan : clk_ring;

  assign bus.clk_rx   = clk_rx;
  assign bus.clk_sys  = clk_sys;
  assign bus.clk_ring = ring_clock;
  assign bus.clk_scan = clk_scan;

  ripple_lm_bench bench;
  int             rx_high_ps  = 451;
  int             rx_low_ps   = 452;
  realtime        watchdog_ns = 400000.0;

  // CLOCKS
  initial begin : clock_rx
    int phase_ps;
    phase_ps = 0;
    #1ps;
    phase_ps = $urandom_range(902, 1);
    #(phase_ps * 1ps);
    forever begin
      clk_rx = 1'b1;
      #(rx_high_ps * 1ps);
      clk_rx = 1'b0;
      #(rx_low_ps * 1ps);
    end
  end

  initial begin : clock_sys
    int phase_ps;
    phase_ps = 0;
    #1ps;
    phase_ps = $urandom_range(999, 1);
    #(phase_ps * 1ps);
    forever begin
      clk_sys = 1'b1;
      #500ps;
      clk_sys = 1'b0;
      #500ps;
    end
  end

  initial begin : clock_ring
    int phase_ps;
    phase_ps = 0;
    #1ps;
    phase_ps = $urandom_range(4999, 1);
    #(phase_ps * 1ps);
    forever begin
      clk_ring = 1'b1;
      #2500ps;
      clk_ring = 1'b0;
      #2500ps;
    end
  end

  // clk_scan only while asked for
  initial begin : clock_scan
    forever
      if (bench != null && bench.scan_clock_on) begin
        clk_scan = 1'b1;
        #5ns;
        clk_scan = 1'b0;
        #5ns;
      end else #1ns;
  end

  // PHY
  // A half changes 30 to 200 ps after its edge and is driven with random bits from 30 ps until then.
  always @(negedge clk_rx) begin : phy_falling
    int delay_ps;
    bench.make_words();
    delay_ps = $urandom_range(200, 30);
    #30ps;
    if (delay_ps > 30) begin
      for (int p = 0; p < LANES; p++) rx_data[p] = 24'($urandom);
      #((delay_ps - 30) * 1ps);
    end
    for (int p = 0; p < LANES; p++) rx_data[p] = half_b(bench.phy_word[p]);
  end

  always @(posedge clk_rx) begin : phy_rising
    int delay_ps;
    bench.rx_cycle++;
    bench.rx_edge_ns = $realtime;
    delay_ps = $urandom_range(200, 30);
    #30ps;
    if (delay_ps > 30) begin
      for (int p = 0; p < LANES; p++) rx_data[p] = 24'($urandom);
      #((delay_ps - 30) * 1ps);
    end
    for (int p = 0; p < LANES; p++) rx_data[p] = half_a(bench.phy_word[p]);
  end

  // STREAM SINK AND RING
  always @(posedge clk_sys)
    axis_tready <= bench.stream_edge(axis_tvalid, axis_tdata, axis_tlast, axis_tready, rst_sys_n);

  always @(posedge ring_clock) begin
    bench.ring_edge(ring_out_valid, ring_out_data, rst_ring_n);
    ring_in_data  <= bench.ring_beat_data;
    ring_in_valid <= bench.ring_beat_valid;
  end

  // RESETS AND TEST PINS
  // A level asked for by the bench reaches its pin 1 ps after the next clk_sys edge, so 20 ns
  // pulses keep their length.
  always @(clk_sys) if (bench != null) begin
    #1ps;
    rst_rx_n     = bench.pin_rst[0];
    rst_sys_n    = bench.pin_rst[1];
    rst_ring_n   = bench.pin_rst[2];
    test_mode    = bench.pin_test_mode;
    test_capture = bench.pin_test_capture;
    ring_on_scan = bench.ring_on_scan;
  end

  // MAIN
  initial begin : main
    string test_name;
    int    seed;
    real   period_ns;
    test_name = "workload";
    seed = 1;
    period_ns = 0.903;
    foreach (rx_data[p]) rx_data[p] = 24'd0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    rx_high_ps = int'(period_ns * 1000.0) / 2;
    rx_low_ps  = int'(period_ns * 1000.0) - rx_high_ps;
    bench = new(bus);
    bench.test_name = test_name;
    bench.seed = seed;
    bench.period_ns = period_ns;
    bench.verbose = $test$plusargs("verbose");
    bench.run();
  end

  // A run that has failed this often has said enough, so it stops to keep the time budget.
  always @(posedge clk_ring) if (bench != null && bench.failures >= 50) begin
    bench.fail("stopped after 50 failures");
    bench.finish_run();
  end

  initial begin : watchdog
    #(watchdog_ns * 1ns);
    bench.fail($sformatf("watchdog: still running after %0.0f ns", watchdog_ns));
    bench.finish_run();
  end

endmodule
