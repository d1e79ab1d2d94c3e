diff -ru a/model/ripple_lm_model.sv b/model/ripple_lm_model.sv
--- a/model/ripple_lm_model.sv	2026-12-26 12:20:09.942191047 +0000
+++ b/model/ripple_lm_model.sv	2026-12-26 12:20:09.950357162 +0000
@@ -422,6 +422,50 @@
     return WORD_BITS * key_delay(key) - ((offset == WORD_BITS - 1) ? 0 : offset + 1);
   endfunction
 
+  // WRITES THAT RESTART A UNIT
+  // A unit that a LANE_MAP or CHECK write returns to HUNT seeds from the fourth word of the new setting
+  // and locks on the fifth. A slip from the compare of word T moves the words from T + 6 on, the seed of
+  // the attempt 7 cycles later. The request of the compare in a CHECK write's own cycle must move the
+  // fourth word of the new setting, so the compare of word T comes in the cycle in which word T + 2 is at
+  // the crossbar.
+  localparam int RESTART_LOCK_WORDS = 4;    // lock record above the first word of the new setting
+  localparam int COMPARE_LAG        = 2;
+  localparam int SLIP_WORDS         = 6;
+
+  typedef enum int {SLIP_SENT, SLIP_DROPPED, SLIP_NO_COMPARE} slip_route_t;
+
+  // The slip request of a restarted unit's compare of word T, when the first word of the new setting
+  // is F. It goes to the source of the old setting. A LANE_MAP write drops the request of its last
+  // cycle, and a CHECK write lets it out.
+  function automatic slip_route_t slip_route(longint compare_word, longint first_word, bit map_write);
+    /*verilator no_inline_task*/
+    longint cycle;
+    cycle = compare_word + COMPARE_LAG;
+    if (cycle >= first_word) return SLIP_NO_COMPARE;
+    if (cycle == first_word - 1 && map_write) return SLIP_DROPPED;
+    return SLIP_SENT;
+  endfunction
+
+  function automatic expected_record_t make_record(bit [1:0] kind, longint timestamp, int position, int count);
+    /*verilator no_inline_task*/
+    expected_record_t owed;
+    owed.kind        = kind;
+    owed.timestamp   = timestamp;
+    owed.position    = position;
+    owed.count       = count;
+    owed.made_ns     = 0.0;
+    owed.may_lose    = 0;
+    owed.may_discard = 0;
+    owed.stale       = 0;
+    return owed;
+  endfunction
+
+  function automatic string owed_text(expected_record_t owed);
+    /*verilator no_inline_task*/
+    return $sformatf("%s ts %0d pos %0d count %0d", kind_name(owed.kind), owed.timestamp, owed.position,
+                     owed.count);
+  endfunction
+
   class lane_tracker;
     int               lane;
     lane_state_t      state;
@@ -496,6 +540,15 @@
       hunt_bits.delete();
     endfunction
 
+    // Locked at a known key after a change whose records the bench checked itself.
+    function void relocked(longint new_key);
+      state = LANE_LOCKED;
+      key = new_key;
+      key_known = 1;
+      pending.delete();
+      hunt_bits.delete();
+    endfunction
+
     // A lock whose record went unchecked: the next error sets the key.
     function void locked_unseen();
       state = LANE_LOCKED;
diff -ru a/tb/ripple_lm_tb.sv b/tb/ripple_lm_tb.sv
--- a/tb/ripple_lm_tb.sv	2026-12-26 12:20:09.942349524 +0000
+++ b/tb/ripple_lm_tb.sv	2026-12-26 12:27:44.738901550 +0000
@@ -17,6 +17,7 @@
 
   // RUN SETTINGS
   string   test_name   = "workload";
+  string   part        = "";            // tag of fail lines for a test run inside another
   int      seed        = 1;
   real     period_ns   = 0.903;
   int      failures    = 0;
@@ -32,7 +33,7 @@
 
   function void fail(string what);
     failures++;
-    if (failures <= 40) $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, what);
+    if (failures <= 40) $display("ERROR %0.3f ns [%s] %s", $realtime, (part == "") ? test_name : part, what);
   endfunction
 
   function void note(string what);
@@ -40,8 +41,14 @@
   endfunction
 
   // CLOCKS
-  longint rx_cycle   = 0;
-  longint ring_cycle = 0;
+  longint  rx_cycle   = 0;
+  longint  ring_cycle = 0;
+  realtime rx_edge_ns = 0.0;
+
+  // Fraction of the clk_rx cycle since its last rising edge.
+  function real rx_phase();
+    return ($realtime - rx_edge_ns) / period_ns;
+  endfunction
 
   task rx_cycles(int count);
     repeat (count) @(posedge vif.clk_rx);
@@ -74,6 +81,9 @@
   bit          discard_hold [2];          // rx or sys reset asked and not yet released
   realtime     discard_until = 0.0;
   longint      injected_bits = 0;
+  bit          keep_words    = 1'b0;     // keep pin words for slips under a locked lane
+  bit [47:0]   clean_words [LANES][longint];
+  bit [47:0]   sent_words  [LANES][longint];
 
   // Stretches of dead or random data at the pins, in stream bits of a physical lane.
   typedef struct {
@@ -157,6 +167,14 @@
       end
     if (source_dead[p]) flips = 48'd0;
     if (flips != 0) report_flips(p, cycle, flips);
+    if (keep_words) begin
+      clean_words[p][cycle] = word;
+      sent_words[p][cycle] = word ^ flips;
+      if (sent_words[p].exists(cycle - 2048)) begin
+        clean_words[p].delete(cycle - 2048);
+        sent_words[p].delete(cycle - 2048);
+      end
+    end
     return word ^ flips;
   endfunction
 
@@ -305,6 +323,7 @@
     end
     if (which[SYS]) begin
       pin_rst[SYS] = 1'b0;
+      watched = 8'h00;
       packet_model = 15;
       packet_count = 0;
       tlast_known = tlast_checked;
@@ -353,6 +372,8 @@
   longint      discarded      = 0;
   longint      lost_model     = 0;
   realtime     first_lost_ns  = 0.0;
+  bit [7:0]    watched        = 8'd0;     // lanes whose records a trial checks itself
+  record_t     watched_records[$];
 
   function longint pending_bits();
     longint total;
@@ -413,6 +434,10 @@
       unchecked_records++;
       return;
     end
+    if (watched[l]) begin
+      watched_records.push_back(record);
+      return;
+    end
     was_known = tracker[l].key_known && tracker[l].state == LANE_LOCKED;
     message = tracker[l].take_record(record.kind, int'(record.position), int'(record.count),
                                      longint'(record.timestamp));
@@ -1494,61 +1519,141 @@
     reg_read(REG_CHECK + 8'd6, value);
     if (value != make_check(5, 48, 1)) fail($sformatf("CHECK[6] reads %08h", value));
 
+    // A failed window can leave lanes 3 and 7 slipping each other for good.
     restart_window();
-    finish_checks(1);
-    note("idle_loss: checked one loss of lock with the logger idle gives one loss and one lock record, LOST_RECORDS 0");
-    note("idle_loss: checked a lane map swap gives two lock records and loses nothing");
-    note("idle_loss: checked THRESHOLD 0 at 48 errors, THRESHOLD 1 and 48 at and below the threshold");
+    if (failures == 0) begin
+      finish_checks(1);
+      note("idle_loss: checked one loss of lock with the logger idle gives one loss and one lock record, LOST_RECORDS 0");
+      note("idle_loss: checked a lane map swap gives two lock records and loses nothing");
+      note("idle_loss: checked THRESHOLD 0 at 48 errors, THRESHOLD 1 and 48 at and below the threshold");
+    end
+
+    // SLIPS ACROSS A WRITE
+    // The slip trials start from a second bring-up, which also ends whatever a failed window left
+    // behind, so they run and report even after the restart trials have failed. Records of a failed
+    // window are set aside until the sys reset has emptied the log.
+    if (failures > 0) watched = 8'hFF;
+    part = "map_slip";
+    set_source(6, 5, 0);
+    map_slip_start();
+    map_slip_trials();
   endtask
 
   // RESTART WINDOW
-  // Lane 3 hunts on a dead source, seeding every 7 cycles, when a map write moves it to a clean source
-  // together with lane 5, which was locked. Neither unit may seed in the first 4 cycles of the new map,
-  // so both lock on the same word. A seed in the cycle of the write would take a dead word and lock 3
-  // cycles late. Lane 5's lock, 5 cycles after each write, locates lane 3's seed cycles, and the second
-  // write of each trial is steered onto one at ring-clock resolution.
+  // Lane 3 hunts on a dead source, seeding and slipping every 7 cycles, when a map write moves it onto
+  // source 7, which locked lane 7 reads, together with lane 5, which was locked. Neither unit may seed in
+  // the first 4 cycles of the new map, so both lock on the same word. A seed in the cycle of the write
+  // would take a dead word and lock 3 cycles late. The slip of a compare in the last cycle of the old map
+  // must be dropped, or it would move source 7 under lane 7. Lane 5's lock, 5 cycles after each write,
+  // locates lane 3's seed and slip cycles, and the second write of each trial is sent at the clk_rx
+  // phase of the first, so that it lands on the cycle it is aimed at.
   task restart_window();
-    int      hunt_map  [LANES] = '{0, 1, 2, 6, 4, 5, 0, 1};
-    int      clean_map [LANES] = '{0, 1, 2, 7, 4, 4, 0, 1};
-    int      start_map [LANES] = '{0, 1, 2, 3, 4, 4, 0, 1};
-    int      steer     [3]     = '{0, -1, 1};
+    int      hunt_map  [LANES] = '{0, 1, 2, 6, 4, 5, 0, 7};
+    int      clean_map [LANES] = '{0, 1, 2, 7, 4, 4, 0, 7};
+    int      start_map [LANES] = '{0, 1, 2, 3, 4, 4, 0, 7};
+    int      aim       [2]     = '{4, 0};        // seed and slip cycles after lane 3's restart
     longint  restart_hunt;
     longint  restart_clean;
     longint  offset;
     longint  send;
+    real     hunt_phase;
+    real     clean_phase;
+    record_t extra [$];
+    int      phase;
     int      trials;
-    int      hits;
+    int      seed_hits;
+    int      slip_hits;
 
-    // sources 5 to 7 unread, then 6 dead
+    // sources 5 and 6 unread, then 6 dead
     for (int l = 4; l < 7; l++) set_check(l, make_check(5, 8, 1));
     set_lane_map(make_lane_map(start_map));
     wait_locks(8'hFF, 3000.0, "restart window start");
     set_source(6, 5, 1);
 
     trials = 0;
-    hits = 0;
-    while (trials < 21 && hits < 3) begin
-      map_write_at(hunt_map, 0, 0, send);
+    seed_hits = 0;
+    slip_hits = 0;
+    while (trials < 16 && (seed_hits < 2 || slip_hits < 2)) begin
+      map_write_at(hunt_map, 0, 0, -1.0, send, hunt_phase);
       wait_locks(8'h20, 3000.0, "lane 5 moved to source 5");
       restart_hunt = lock_time[5] - 5;
       offset = restart_hunt - send;
 
-      map_write_at(clean_map, 1, restart_hunt + 4 + steer[trials % 3] - offset, send);
-      wait_locks(8'h28, 3000.0, "lanes 3 and 5 moved to clean sources");
+      // Lanes 3 and 5 must write one lock record each and lane 7 nothing, so the records of all three are
+      // taken aside.
+      watched_records.delete();
+      watched = 8'hA8;
+      map_write_at(clean_map, 1, restart_hunt + aim[trials % 2] - offset, hunt_phase, send, clean_phase);
+      watched_locks(8'h28, 3000.0);
+      rx_cycles(300);
+      watched = 8'h00;
+
+      lock_time[3] = -1;
+      lock_time[5] = -1;
+      extra.delete();
+      foreach (watched_records[i])
+        if (watched_records[i].kind == KIND_LOCK && watched_records[i].lane != 7 && lock_time[watched_records[i].lane] < 0)
+          lock_time[watched_records[i].lane] = longint'(watched_records[i].timestamp);
+        else
+          extra.push_back(watched_records[i]);
+      if (lock_time[3] < 0 || lock_time[5] < 0) begin
+        fail($sformatf("restart: no lock record on lane %0d after the map write", (lock_time[3] < 0) ? 3 : 5));
+        return;
+      end
       restart_clean = lock_time[5] - 5;
-      if (floor_mod(restart_clean - restart_hunt - 4, 7) == 0) hits++;
+      phase = int'(floor_mod(restart_clean - restart_hunt, 7));
+      if (phase == 4) seed_hits++;
+      if (phase == 0) slip_hits++;
       if (lock_time[3] != lock_time[5])
         fail($sformatf("restart: lane 3 locked at %0d, lane 5 at %0d, after one map write %0d cycles into lane 3's hunt",
                        lock_time[3], lock_time[5], restart_clean - restart_hunt));
+      // Only the first four records are listed, because lanes that slip each other keep writing records
+      // and would reach the failure limit before the slip trials.
+      foreach (extra[i])
+        if (i < 4)
+          fail($sformatf("restart: lane %0d wrote %s ts %0d pos %0d count %0d after a map write moved lane 3 onto locked lane 7's source %0d cycles into its hunt%s",
+                         extra[i].lane, kind_name(extra[i].kind), extra[i].timestamp, extra[i].position, extra[i].count,
+                         restart_clean - restart_hunt, (phase == 0) ? ", in its slip cycle" : (phase == 4) ? ", in its seed cycle" : ""));
+      if (extra.size() > 4) fail($sformatf("restart: %0d more records not expected", extra.size() - 4));
+      if (failures > 0) return;
+      tracker[3].locked_unseen();
+      tracker[5].locked_unseen();
       trials++;
     end
-    if (hits == 0) fail($sformatf("restart: none of %0d map writes came on a seed cycle of lane 3", trials));
-    note($sformatf("idle_loss: checked lanes 3 and 5 lock on one word after %0d map writes, %0d of them on a seed cycle of lane 3",
-                   trials, hits));
+    if (seed_hits == 0) fail($sformatf("restart: none of %0d map writes came on a seed cycle of lane 3", trials));
+    if (slip_hits == 0) fail($sformatf("restart: none of %0d map writes came in a slip cycle of lane 3", trials));
+    note($sformatf("idle_loss: checked lanes 3 and 5 lock on one word after %0d map writes, %0d on a seed cycle and %0d in a slip cycle of lane 3",
+                   trials, seed_hits, slip_hits));
+    note("idle_loss: checked locked lane 7 writes no record when lane 3 is moved onto its source");
   endtask
 
-  // A map write whose frame starts when rx_cycle is congruent to aim modulo 7, when aimed.
-  task map_write_at(input int sources [LANES], input bit aimed, input longint aim, output longint send);
+  task watched_locks(bit [7:0] lanes, realtime limit_ns);
+    realtime  deadline;
+    bit [7:0] seen;
+    deadline = $realtime + limit_ns;
+    do begin
+      @(posedge vif.clk_sys);
+      seen = 0;
+      foreach (watched_records[i]) if (watched_records[i].kind == KIND_LOCK) seen[watched_records[i].lane] = 1'b1;
+    end while ((seen & lanes) != lanes && $realtime < deadline);
+  endtask
+
+  // A falling clk_ring edge with clk_rx within a twentieth of a cycle of phase, unless phase is negative,
+  // and rx_cycle congruent to aim modulo 7 when aimed. The clk_rx phase decides whether a write crosses
+  // into the rx domain a cycle later, so writes sent at one phase keep one latency.
+  task ring_edge_at(input real phase, input bit aimed, input longint aim);
+    @(negedge vif.clk_ring);
+    for (int edges = 0; edges < 400; edges++) begin
+      if ((phase < 0.0 || (rx_phase() > phase - 0.05 && rx_phase() < phase + 0.05)) &&
+          (!aimed || floor_mod(rx_cycle - aim, 7) == 0)) return;
+      @(negedge vif.clk_ring);
+    end
+    fail($sformatf("bench: no clk_ring edge at clk_rx phase %0.2f in 400 cycles", phase));
+  endtask
+
+  // A map write whose frame starts one ring cycle after the edge that ring_edge_at finds.
+  task map_write_at(input int sources [LANES], input bit aimed, input longint aim, input real phase,
+                    output longint send, output real send_phase);
     bit [31:0] lane_map;
     bit [31:0] old;
     bit [7:0]  moved;
@@ -1560,13 +1665,417 @@
     settle(moved);
     lane_map_model = lane_map;
     for (int l = 0; l < LANES; l++) if (moved[l]) tracker[l].hunt(lane_can_lock(l));
-    @(negedge vif.clk_ring);
-    for (int wait_cycles = 0; aimed && floor_mod(rx_cycle - aim, 7) != 0 && wait_cycles < 40; wait_cycles++)
-      @(negedge vif.clk_ring);
+    ring_edge_at(phase, aimed, aim);
     send = rx_cycle;
+    send_phase = rx_phase();
     reg_write(REG_LANE_MAP, lane_map);
   endtask
 
+  // SLIPS ACROSS A WRITE
+  longint source_key [LANES];       // key of each physical lane, as the slips have moved it
+  longint write_latency = 0;        // first word of a new setting, less rx_cycle one ring cycle before the frame
+  real    write_phase   = -1.0;     // clk_rx phase at which that latency holds
+  bit     phase_moved   = 1'b0;
+
+  function bit stream_bit(int p, longint index, bit clean);
+    longint cycle;
+    int     position;
+    cycle = floor_div(index, WORD_BITS);
+    position = int'(index - WORD_BITS * cycle);
+    if (!sent_words[p].exists(cycle)) begin
+      fail($sformatf("bench: pin word %0d of lane %0d was not kept", cycle, p));
+      return 0;
+    end
+    return clean ? clean_words[p][cycle][WORD_BITS-1-position] : sent_words[p][cycle][WORD_BITS-1-position];
+  endfunction
+
+  function bit [1:0] kind_at(int threshold, int count);
+    return (threshold != 0 && count >= threshold) ? KIND_LOSS : KIND_ERROR;
+  endfunction
+
+  // Records of a locked lane whose source p moves one bit under it from word first on, while its
+  // reference runs on at the old key, up to the loss of lock and the lock 7 words after it.
+  function void slipped_records(int logical, int p, longint first, longint old_key, ref expected_record_t owed[$]);
+    expected_record_t record;
+    longint           new_key;
+    new_key = key_after_slip(old_key);
+    for (longint word = first; word < first + 8; word++) begin
+      record = make_record(KIND_ERROR, word, 0, 0);
+      for (int position = WORD_BITS - 1; position >= 0; position--)
+        if (stream_bit(p, WORD_BITS * word + position - old_key, 1) !=
+            stream_bit(p, WORD_BITS * word + position - new_key, 0)) begin
+          record.count++;
+          record.position = position;
+        end
+      if (record.count == 0) continue;
+      record.kind = kind_at(check_threshold(check_model[logical]), record.count);
+      owed.push_back(record);
+      if (record.kind == KIND_LOSS) begin
+        owed.push_back(make_record(KIND_LOCK, word + 7, 0, 0));
+        return;
+      end
+    end
+    fail($sformatf("bench: lane %0d would not lose lock within 8 words of a slip under it at %0d", logical, first));
+  endfunction
+
+  // One LANE_MAP or CHECK write. Each planted lane gets two error bits in word T of its source before the
+  // write, enough for a loss of lock at THRESHOLD 2, with T placed so that the write comes target cycles
+  // after the slip of that loss: offset 0 puts the compare in the last cycle of the old setting. Sent at
+  // the clk_rx phase of the last write, the write keeps its latency and meets the target. The reference
+  // lane, restarted by the write with no slip due, locks on the first word of the new setting plus 4,
+  // which gives the offset actually met. Every lane on a source that the write touches is watched
+  // until a marker bit on each of those sources has given a record at the predicted key.
+  task slip_trial(input string name, input bit check_write, input bit [31:0] value, input int unit,
+                  input bit [7:0] planted, input int target, input int reference, output int offset);
+    int               old_source [LANES];
+    int               new_source [LANES];
+    int               slips     [LANES];
+    longint           slip_from [LANES];
+    int               first_position [LANES];
+    int               threshold [LANES];       // before the write
+    expected_record_t owed      [LANES][$];
+    record_t          got       [$];
+    bit [7:0]         moved;
+    bit [7:0]         touched;
+    bit [7:0]         watch;
+    bit [7:0]         read_after;
+    longint           send;
+    real              send_phase;
+    longint           compare_word;
+    longint           first_word;
+    longint           marker;
+    realtime          deadline;
+    slip_route_t      route;
+    string            where;
+    string            setting;
+    string            slipping;
+
+    // LANES INVOLVED
+    moved = 0;
+    touched = 0;
+    watch = 0;
+    read_after = 0;
+    for (int l = 0; l < LANES; l++) begin
+      threshold[l] = check_threshold(check_model[l]);
+      old_source[l] = source_of(l);
+      new_source[l] = check_write ? old_source[l] : map_source(value, l);
+      if (check_write ? (l == unit) : (old_source[l] != new_source[l])) moved[l] = 1'b1;
+    end
+    for (int l = 0; l < LANES; l++)
+      if (moved[l]) begin
+        touched[old_source[l]] = 1'b1;
+        touched[new_source[l]] = 1'b1;
+      end
+    for (int l = 0; l < LANES; l++)
+      if (touched[old_source[l]] || touched[new_source[l]]) begin
+        watch[l] = 1'b1;
+        read_after[new_source[l]] = 1'b1;
+      end
+    settle(watch);
+
+    // NEW SETTING
+    if (check_write) begin
+      check_model[unit] = value & 32'h1_3F07;
+      tracker[unit].threshold = check_threshold(value);
+      tracker[unit].seed_bits = prbs_length(check_order(value));
+    end else begin
+      lane_map_model = value & 32'hFF_FFFF;
+    end
+    for (int l = 0; l < LANES; l++) if (moved[l]) tracker[l].hunt(lane_can_lock(l));
+    watched_records.delete();
+    watched = watch;
+
+    // PLANTED SLIPS AND THE WRITE
+    ring_edge_at(write_phase, 1'b0, 0);
+    send = rx_cycle;
+    send_phase = rx_phase();
+    compare_word = send + write_latency - COMPARE_LAG - 1 - target;
+    for (int l = 0; l < LANES; l++)
+      if (planted[l]) begin
+        bit [47:0] positions;
+        positions = random_positions(2);
+        first_position[l] = 0;
+        while (!positions[first_position[l]]) first_position[l]++;
+        for (int position = 0; position < WORD_BITS; position++)
+          if (positions[position])
+            schedule_bit(old_source[l], WORD_BITS * compare_word + position - source_key[old_source[l]]);
+      end
+    reg_write(check_write ? REG_CHECK + 8'(unit) : REG_LANE_MAP, value);
+
+    // FIRST WORD OF THE NEW SETTING
+    first_word = -1;
+    deadline = $realtime + 3000.0;
+    while (first_word < 0 && $realtime < deadline) begin
+      @(posedge vif.clk_sys);
+      foreach (watched_records[i])
+        if (watched_records[i].lane == reference && watched_records[i].kind == KIND_LOCK)
+          first_word = longint'(watched_records[i].timestamp) - RESTART_LOCK_WORDS;
+    end
+    if (first_word < 0) begin
+      fail($sformatf("%s: no lock record on reference lane %0d within 3 us of the write", name, reference));
+      watched = 0;
+      offset = 99;
+      return;
+    end
+    offset = int'(first_word - compare_word - COMPARE_LAG - 1);
+    write_latency = first_word - send;
+
+    // A miss means the phase lies next to the crossing's threshold, so later writes go half a cycle away.
+    if (write_phase < 0.0) begin
+      write_phase = send_phase;
+    end else if (planted != 0 && offset != target && !phase_moved) begin
+      write_phase = (send_phase < 0.5) ? send_phase + 0.5 : send_phase - 0.5;
+      phase_moved = 1;
+    end
+    setting = "map";
+    if (check_write) setting = "setting";
+    slipping = "";
+    for (int l = 0; l < LANES; l++)
+      if (planted[l]) slipping = (slipping == "") ? $sformatf("lane %0d", l) : $sformatf("lanes %s and %0d", slipping.substr(5, slipping.len() - 1), l);
+    if (planted == 0) where = $sformatf("%s (new %s from ts %0d)", name, setting, first_word);
+    else where = $sformatf("%s offset %0d (%s compare at ts %0d, new %s from ts %0d)", name, offset, slipping,
+                           compare_word, setting, first_word);
+
+    // Beyond 6 cycles a moved unit would have made its next attempt before the write, which this trial
+    // does not predict.
+    if (planted != 0 && (offset < -6 || offset > 6)) begin
+      fail($sformatf("bench: %s missed its aim by %0d cycles", where, offset - target));
+      watched = 0;
+      return;
+    end
+
+    // RECORDS OF THE MOVED UNITS
+    foreach (slips[p]) slips[p] = 0;
+    for (int l = 0; l < LANES; l++)
+      if (planted[l]) begin
+        route = slip_route(compare_word, first_word, !check_write);
+        if (route != SLIP_NO_COMPARE)
+          owed[l].push_back(make_record(kind_at(threshold[l], 2), compare_word, first_position[l], 2));
+        if (route == SLIP_SENT) begin
+          slips[old_source[l]]++;
+          slip_from[old_source[l]] = compare_word + SLIP_WORDS;
+        end
+      end
+    for (int l = 0; l < LANES; l++)
+      if (moved[l]) owed[l].push_back(make_record(KIND_LOCK, first_word + RESTART_LOCK_WORDS, 0, 0));
+
+    // RECORDS OF THE LANES LEFT IN PLACE
+    for (int l = 0; l < LANES; l++)
+      if (watch[l] && !moved[l]) begin
+        int p;
+        p = old_source[l];
+        for (int m = 0; m < LANES; m++)
+          if (planted[m] && old_source[m] == p)
+            owed[l].push_back(make_record(kind_at(threshold[l], 2), compare_word, first_position[m], 2));
+        if (slips[p] > 0) slipped_records(l, p, slip_from[p], source_key[p], owed[l]);
+      end
+
+    // KEYS
+    for (int p = 0; p < LANES; p++) begin
+      if (slips[p] > 1) fail($sformatf("bench: %s slips lane %0d twice", where, p));
+      if (slips[p] > 0) source_key[p] = key_after_slip(source_key[p]);
+    end
+    for (int l = 0; l < LANES; l++)
+      if (watch[l] && !moved[l] && slips[old_source[l]] > 0) begin
+        foreach (owed[l][i])
+          if (owed[l][i].kind == KIND_LOSS) source_key[old_source[l]] = key_after_slip(source_key[old_source[l]]);
+      end
+
+    // MARKERS
+    marker = first_word + 20;
+    for (int p = 0; p < LANES; p++)
+      if (read_after[p] && future_word(source_key[p], 10) > marker) marker = future_word(source_key[p], 10);
+    for (int p = 0; p < LANES; p++)
+      if (read_after[p]) begin
+        int position;
+        position = $urandom_range(WORD_BITS - 1);
+        schedule_bit(p, WORD_BITS * marker + position - source_key[p]);
+        for (int l = 0; l < LANES; l++)
+          if (watch[l] && new_source[l] == p)
+            owed[l].push_back(make_record(kind_at(check_threshold(check_model[l]), 1), marker, position, 1));
+      end
+    while (flip_map.size() > 0) rx_cycles(10);
+    rx_cycles(300);
+    watched = 0;
+
+    // COMPARISON
+    // Lanes left in place first, then the moved ones, each merged by timestamp.
+    for (int pass = 0; pass < 2; pass++)
+      for (int l = 0; l < LANES; l++) begin
+        string problems[$];
+        string seen;
+        int    next;
+        if (!watch[l] || moved[l] != pass) continue;
+        got.delete();
+        foreach (watched_records[i]) if (watched_records[i].lane == l) got.push_back(watched_records[i]);
+        next = 0;
+        foreach (got[i]) begin
+          seen = $sformatf("%s ts %0d pos %0d count %0d", kind_name(got[i].kind), got[i].timestamp, got[i].position,
+                           got[i].count);
+          while (next < owed[l].size() && owed[l][next].timestamp < got[i].timestamp) begin
+            problems.push_back($sformatf("wrote no %s", owed_text(owed[l][next])));
+            next++;
+          end
+          if (next < owed[l].size() && owed[l][next].timestamp == got[i].timestamp) begin
+            if (seen != owed_text(owed[l][next]))
+              problems.push_back($sformatf("wrote %s, expected %s%s", seen, owed_text(owed[l][next]),
+                                 (got[i].timestamp == marker) ? ", so its source is not at the offset that the slips give" : ""));
+            next++;
+          end else begin
+            problems.push_back($sformatf("wrote %s, not expected", seen));
+          end
+        end
+        while (next < owed[l].size()) begin
+          problems.push_back($sformatf("wrote no %s", owed_text(owed[l][next])));
+          next++;
+        end
+        foreach (problems[i]) if (i < 4) fail($sformatf("%s: lane %0d %s", where, l, problems[i]));
+        foreach (got[i]) if (got[i].kind == KIND_LOCK) lock_time[l] = longint'(got[i].timestamp);
+        tracker[l].relocked(source_key[new_source[l]]);
+      end
+  endtask
+
+  // The reference lane 5 moves between sources 5 and 7 on every map write.
+  task map_trial(input string name, input int sources [LANES], input bit [7:0] planted, input int target,
+                 output int offset);
+    int with_reference [LANES];
+    with_reference = sources;
+    with_reference[5] = (source_of(5) == 5) ? 7 : 5;
+    slip_trial(name, 1'b0, make_lane_map(with_reference), 0, planted, target, 5, offset);
+  endtask
+
+  // Offsets 0 and next to it first, so that the cases that differ come early.
+  function int next_target(int hits [9], int reach);
+    int order [9] = '{0, -1, 1, -2, 2, -3, 3, -4, 4};
+    foreach (order[i]) if (order[i] >= -reach && order[i] <= reach && hits[order[i] + 4] == 0) return order[i];
+    return $urandom_range(2 * reach) - reach;
+  endfunction
+
+  function void tally(ref int hits [9], input int offset);
+    if (offset >= -4 && offset <= 4) hits[offset + 4]++;
+  endfunction
+
+  function string missed(int hits [9], int reach);
+    string list;
+    list = "";
+    for (int offset = -reach; offset <= reach; offset++)
+      if (hits[offset + 4] == 0) list = {list, $sformatf(" %0d", offset)};
+    return list;
+  endfunction
+
+  function string hit_list(int hits [9], int reach);
+    string list;
+    list = "";
+    for (int offset = -reach; offset <= reach; offset++) list = {list, $sformatf(" %0d:%0d", offset, hits[offset + 4])};
+    return list;
+  endfunction
+
+  // Lane 3 loses lock on a planted error with its slip due, around a write that moves it. Locked lane 4
+  // reads its new source in the main case and its old source in the reverse case. The duplicate case
+  // moves lanes 3 and 6 onto source 4 together, and the check case gives lane 3 a new ORDER that acts as
+  // 31. A run stops at the first failing trial, because the lanes may then slip one another for good.
+  task test_map_slip();
+    map_slip_start();
+    map_slip_trials();
+  endtask
+
+  // Pin words are kept from before the reset, because the records of a slip are worked out from them.
+  task map_slip_start();
+    keep_words = 1;
+    bring_up();
+    wait_locks(8'hFF, 3000.0, "start");
+    probe_keys(8'hFF);
+    drain(3000.0);
+  endtask
+
+  task map_slip_trials();
+    int identity  [LANES] = '{0, 1, 2, 3, 4, 5, 6, 7};
+    int onto_four [LANES] = '{0, 1, 2, 4, 4, 5, 6, 7};
+    int both_onto [LANES] = '{0, 1, 2, 4, 4, 5, 4, 7};
+    int main_hits    [9];
+    int reverse_hits [9];
+    int double_hits  [9];
+    int check_hits   [9];
+    int trials   [4];
+    int offset;
+    int ignored;
+    int order;
+    int earlier_failures;
+
+    earlier_failures = failures;
+    foreach (main_hits[i]) begin
+      main_hits[i] = 0;
+      reverse_hits[i] = 0;
+      double_hits[i] = 0;
+      check_hits[i] = 0;
+    end
+    foreach (trials[i]) trials[i] = 0;
+    foreach (source_key[p]) source_key[p] = tracker[p].key;
+    set_check(3, make_check(5, 2, 1));
+    set_check(6, make_check(5, 2, 1));
+    map_trial("calibration", identity, 8'h00, 0, ignored);
+    if (failures > earlier_failures) return;
+
+    // MAIN CASE
+    while (trials[0] < 40 && missed(main_hits, 4) != "") begin
+      map_trial("main", onto_four, 8'h08, next_target(main_hits, 4), offset);
+      tally(main_hits, offset);
+      trials[0]++;
+      if (failures > earlier_failures) return;
+      map_trial("main return", identity, 8'h00, 0, ignored);
+      if (failures > earlier_failures) return;
+    end
+    if (missed(main_hits, 4) != "")
+      fail($sformatf("main: offsets%s never hit in %0d trials", missed(main_hits, 4), trials[0]));
+
+    // REVERSE CASE
+    while (trials[1] < 40 && missed(reverse_hits, 4) != "") begin
+      map_trial("reverse setup", onto_four, 8'h00, 0, ignored);
+      if (failures > earlier_failures) return;
+      map_trial("reverse", identity, 8'h08, next_target(reverse_hits, 4), offset);
+      tally(reverse_hits, offset);
+      trials[1]++;
+      if (failures > earlier_failures) return;
+    end
+    if (missed(reverse_hits, 4) != "")
+      fail($sformatf("reverse: offsets%s never hit in %0d trials", missed(reverse_hits, 4), trials[1]));
+
+    // DUPLICATE MAP ENTRY
+    while (trials[2] < 20 && missed(double_hits, 1) != "") begin
+      map_trial("duplicate", both_onto, 8'h48, next_target(double_hits, 1), offset);
+      tally(double_hits, offset);
+      trials[2]++;
+      if (failures > earlier_failures) return;
+      map_trial("duplicate return", identity, 8'h00, 0, ignored);
+      if (failures > earlier_failures) return;
+    end
+    if (missed(double_hits, 1) != "")
+      fail($sformatf("duplicate: offsets%s never hit in %0d trials", missed(double_hits, 1), trials[2]));
+
+    // CHECK WRITE
+    order = 5;
+    while (trials[3] < 30 && missed(check_hits, 2) != "") begin
+      order = (order == 7) ? 5 : order + 1;
+      slip_trial("check", 1'b1, make_check(order, 2, 1), 3, 8'h08, next_target(check_hits, 2), 3, offset);
+      tally(check_hits, offset);
+      trials[3]++;
+      if (failures > earlier_failures) return;
+    end
+    if (missed(check_hits, 2) != "")
+      fail($sformatf("check: offsets%s never hit in %0d trials", missed(check_hits, 2), trials[3]));
+
+    finish_checks(1);
+    note($sformatf("map_slip: main case, lane 3 moved onto locked lane 4's source, %0d trials, hits per offset%s",
+                   trials[0], hit_list(main_hits, 4)));
+    note($sformatf("map_slip: reverse case, lane 3 moved off locked lane 4's source, %0d trials, hits per offset%s",
+                   trials[1], hit_list(reverse_hits, 4)));
+    note($sformatf("map_slip: duplicate entry, lanes 3 and 6 moved onto lane 4's source, %0d trials, hits per offset%s",
+                   trials[2], hit_list(double_hits, 1)));
+    note($sformatf("map_slip: CHECK write with a new ORDER on lane 3, %0d trials, hits per offset%s",
+                   trials[3], hit_list(check_hits, 2)));
+    note("map_slip: checked every record of the lanes on each touched source, the lock 4 words after the first word of the new setting, and a marker at each predicted offset");
+  endtask
+
   // RESETS
   task test_resets();
     bit [31:0]    value;
@@ -2332,6 +2841,7 @@
       "stream":     test_stream();
       "logfill":    test_logfill();
       "idle_loss":  test_idle_loss();
+      "map_slip":   test_map_slip();
       "resets":     test_resets();
       "min_resets": test_min_resets();
       "ring":       test_ring();
@@ -2489,6 +2999,7 @@
   always @(posedge clk_rx) begin : phy_rising
     int delay_ps;
     bench.rx_cycle++;
+    bench.rx_edge_ns = $realtime;
     delay_ps = $urandom_range(200, 30);
     #30ps;
     if (delay_ps > 30) begin
