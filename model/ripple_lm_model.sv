package ripple_lm_model;

  import ripple_lm_pkg::*;

  // PRBS ORDERS

  // ORDER 6 and 7 act as 5.
  function automatic int prbs_length(int order);
    /*verilator no_inline_task*/
    case (order)
      0: return 7;
      1: return 9;
      2: return 11;
      3: return 15;
      4: return 23;
      default: return 31;
    endcase
  endfunction

  function automatic int prbs_tap(int order);
    /*verilator no_inline_task*/
    case (order)
      0: return 6;
      1: return 5;
      2: return 9;
      3: return 14;
      4: return 18;
      default: return 28;
    endcase
  endfunction

  // b(t) = b(t-n) xor b(t-k), no inversion
  class prbs_source;
    int        order;
    int        length;
    int        tap;
    bit [63:0] history;                // bit j holds b(t-1-j)

    function new(int order_in, bit [63:0] seed);
      order   = order_in;
      length  = prbs_length(order_in);
      tap     = prbs_tap(order_in);
      history = seed & ((64'd1 << length) - 1);
      if (history == 0) history = 64'd1;
    endfunction

    function bit next_bit();
      bit b;
      b       = history[length-1] ^ history[tap-1];
      history = {history[62:0], b};
      return b;
    endfunction

    // position 0 (bit 47) is the earliest bit
    function bit [WORD_BITS-1:0] next_word();
      bit [WORD_BITS-1:0] word;
      for (int position = 0; position < WORD_BITS; position++)
        word[WORD_BITS-1-position] = next_bit();
      return word;
    endfunction
  endclass

  // PIN HALF-WORDS

  // Word {B, A}: B is launched on the falling edge before A's rising edge.
  function automatic bit [HALF_BITS-1:0] half_b(bit [WORD_BITS-1:0] word);
    /*verilator no_inline_task*/
    return word[WORD_BITS-1:HALF_BITS];
  endfunction

  function automatic bit [HALF_BITS-1:0] half_a(bit [WORD_BITS-1:0] word);
    /*verilator no_inline_task*/
    return word[HALF_BITS-1:0];
  endfunction

  // RECORDS
  localparam bit [1:0] KIND_UNWRITTEN = 2'd3;

  function automatic string kind_name(bit [1:0] kind);
    /*verilator no_inline_task*/
    case (kind)
      KIND_ERROR: return "error";
      KIND_LOCK:  return "lock";
      KIND_LOSS:  return "loss";
      default:    return "unwritten";
    endcase
  endfunction

  function automatic string record_text(bit [RECORD_BITS-1:0] raw);
    /*verilator no_inline_task*/
    record_t record;
    record = raw;
    return $sformatf("%s lane %0d pos %0d count %0d ts %0d", kind_name(record.kind), record.lane,
                     record.position, record.count, record.timestamp);
  endfunction

  // COUNTERS
  localparam longint COUNT_MAX = (64'd1 << COUNT_BITS) - 1;

  function automatic longint saturating_add(longint value, longint increment);
    /*verilator no_inline_task*/
    return (value + increment > COUNT_MAX) ? COUNT_MAX : value + increment;
  endfunction

  class lane_counter_model;
    longint bits;
    longint errors;
    longint snap_bits;
    longint snap_errors;

    function new();
      bits = 0;
      errors = 0;
      snap_bits = 0;
      snap_errors = 0;
    endfunction

    // Counted compares and the errors they found.
    function void count(longint compares, longint error_bits);
      bits   = saturating_add(bits, WORD_BITS * compares);
      errors = saturating_add(errors, error_bits);
    endfunction

    // One RX_CONTROL write and the compare of its cycle. The snapshot holds the values before that
    // compare. A clear alone drops the compare, and a clear with a snapshot starts the new counts with it.
    function void strobe(bit snapshot, bit clear, bit counted, longint error_count);
      if (snapshot) begin
        snap_bits   = bits;
        snap_errors = errors;
      end
      if (clear) begin
        bits   = 0;
        errors = 0;
      end
      if (counted && (snapshot || !clear)) count(1, error_count);
    endfunction
  endclass

  // RING FRAMES
  localparam int         FRAME_BEATS  = 7;
  localparam int         RING_FORWARD_CYCLES = 2;        // beat in to the same beat out at a node
  localparam bit [7:0]   CMD_WRITE    = 8'h01;
  localparam bit [7:0]   CMD_RESPONSE = 8'h02;
  localparam bit [7:0]   CMD_ERROR    = 8'h04;

  // beat i in bits 8i+7:8i
  typedef bit [8*FRAME_BEATS-1:0] ring_frame_t;

  function automatic ring_frame_t make_frame(bit [7:0] hop, bit [7:0] command, bit [7:0] address,
                                             bit [31:0] data);
    /*verilator no_inline_task*/
    return {data, address, command, hop};
  endfunction

  function automatic bit [7:0] frame_beat(ring_frame_t frame, int beat);
    /*verilator no_inline_task*/
    return frame[8*beat +: 8];
  endfunction

  function automatic bit [7:0] frame_hop(ring_frame_t frame);
    /*verilator no_inline_task*/
    return frame[7:0];
  endfunction

  function automatic bit [7:0] frame_command(ring_frame_t frame);
    /*verilator no_inline_task*/
    return frame[15:8];
  endfunction

  function automatic bit [7:0] frame_address(ring_frame_t frame);
    /*verilator no_inline_task*/
    return frame[23:16];
  endfunction

  function automatic bit [31:0] frame_data(ring_frame_t frame);
    /*verilator no_inline_task*/
    return frame[55:24];
  endfunction

  // What a node sends on: a response unchanged, a request above hop 0 with one hop less.
  function automatic ring_frame_t forwarded_frame(ring_frame_t frame);
    /*verilator no_inline_task*/
    if (frame_command(frame) & CMD_RESPONSE) return frame;
    return make_frame(frame_hop(frame) - 8'd1, frame_command(frame), frame_address(frame),
                      frame_data(frame));
  endfunction

  // The response in place of a hop-0 request.
  function automatic ring_frame_t response_frame(ring_frame_t request, bit error, bit [31:0] read_data);
    /*verilator no_inline_task*/
    bit [7:0] command;
    command = frame_command(request) | CMD_RESPONSE | (error ? CMD_ERROR : 8'h00);
    if (error) return make_frame(8'd0, command, frame_address(request), 32'd0);
    if (frame_command(request) & CMD_WRITE)
      return make_frame(8'd0, command, frame_address(request), frame_data(request));
    return make_frame(8'd0, command, frame_address(request), read_data);
  endfunction

  // REGISTER MAP
  typedef enum int {DOMAIN_NONE, DOMAIN_RING, DOMAIN_RX, DOMAIN_SYS} domain_t;

  localparam bit [7:0] REG_ID            = 8'h00;
  localparam bit [7:0] REG_SCRATCH       = 8'h01;
  localparam bit [7:0] REG_RING_STATUS   = 8'h02;
  localparam bit [7:0] REG_TEST_CAPTURE  = 8'h03;
  localparam bit [7:0] REG_RX_CONTROL    = 8'h40;
  localparam bit [7:0] REG_LANE_MAP      = 8'h41;
  localparam bit [7:0] REG_LOCK_STATUS   = 8'h42;
  localparam bit [7:0] REG_LOST_RECORDS  = 8'h43;
  localparam bit [7:0] REG_DESKEW_STATUS = 8'h44;
  localparam bit [7:0] REG_SKEW          = 8'h48;  // + physical lane
  localparam bit [7:0] REG_CHECK         = 8'h50;  // + logical lane
  localparam bit [7:0] REG_TIME_SNAP_LO  = 8'h5E;
  localparam bit [7:0] REG_TIME_SNAP_HI  = 8'h5F;
  localparam bit [7:0] REG_BITS_LO       = 8'h60;  // + 4 x logical lane
  localparam bit [7:0] REG_BITS_HI       = 8'h61;
  localparam bit [7:0] REG_ERRORS_LO     = 8'h62;
  localparam bit [7:0] REG_ERRORS_HI     = 8'h63;
  localparam bit [7:0] REG_LOG_CONTROL   = 8'h80;
  localparam bit [7:0] REG_LOG_LEVEL     = 8'h81;
  localparam bit [7:0] REG_LOG_WRITTEN   = 8'h82;

  localparam bit [31:0] ID_VALUE          = 32'h524C_0001;
  localparam bit [31:0] LANE_MAP_IDENTITY = 32'h00FA_C688;
  localparam bit [31:0] CHECK_RESET       = 32'h0001_0805;
  localparam bit [31:0] LOG_CONTROL_RESET = 32'd15;

  localparam bit [31:0] RX_SNAPSHOT = 32'h1;
  localparam bit [31:0] RX_CLEAR    = 32'h2;

  localparam bit [31:0] STATUS_OVERRUN      = 32'h001;
  localparam bit [31:0] STATUS_FRAME_ERROR  = 32'h002;
  localparam bit [31:0] STATUS_RX_IN_RESET  = 32'h100;
  localparam bit [31:0] STATUS_SYS_IN_RESET = 32'h200;

  typedef struct {
    bit        mapped;
    string     name;
    domain_t   domain;
    bit [31:0] read_mask;       // named bits
    bit [31:0] write_mask;      // RW bits
    bit [31:0] clear_mask;      // W1C bits
    bit [31:0] reset_value;
    bit        status;          // RO, its value follows the traffic
  } reg_info_t;

  function automatic reg_info_t reg_info(bit [7:0] address);
    /*verilator no_inline_task*/
    reg_info_t info;
    info.mapped      = 1;
    info.name        = "";
    info.domain      = DOMAIN_NONE;
    info.read_mask   = 32'hFFFF_FFFF;
    info.write_mask  = 32'h0;
    info.clear_mask  = 32'h0;
    info.reset_value = 32'h0;
    info.status      = 0;
    case (address) inside
      REG_ID:            begin info.name = "ID";            info.domain = DOMAIN_RING;
                               info.reset_value = ID_VALUE; end
      REG_SCRATCH:       begin info.name = "SCRATCH";       info.domain = DOMAIN_RING;
                               info.write_mask = 32'hFFFF_FFFF; end
      REG_RING_STATUS:   begin info.name = "RING_STATUS";   info.domain = DOMAIN_RING;
                               info.read_mask = 32'h303; info.clear_mask = 32'h3; info.status = 1; end
      REG_TEST_CAPTURE:  begin info.name = "TEST_CAPTURE";  info.domain = DOMAIN_RING;
                               info.read_mask = 32'h3; info.write_mask = 32'h3; end
      REG_RX_CONTROL:    begin info.name = "RX_CONTROL";    info.domain = DOMAIN_RX;
                               info.read_mask = 32'h0; end
      REG_LANE_MAP:      begin info.name = "LANE_MAP";      info.domain = DOMAIN_RX;
                               info.read_mask = 32'hFF_FFFF; info.write_mask = 32'hFF_FFFF;
                               info.reset_value = LANE_MAP_IDENTITY; end
      REG_LOCK_STATUS:   begin info.name = "LOCK_STATUS";   info.domain = DOMAIN_RX;
                               info.read_mask = 32'hFF; info.status = 1; end
      REG_LOST_RECORDS:  begin info.name = "LOST_RECORDS";  info.domain = DOMAIN_RX;
                               info.status = 1; end
      REG_DESKEW_STATUS: begin info.name = "DESKEW_STATUS"; info.domain = DOMAIN_RX;
                               info.read_mask = 32'hFF; info.clear_mask = 32'hFF; end
      [8'h48:8'h4F]:     begin info.name = $sformatf("SKEW[%0d]", address - REG_SKEW);
                               info.domain = DOMAIN_RX;
                               info.read_mask = 32'h3F; info.write_mask = 32'h3F; end
      [8'h50:8'h57]:     begin info.name = $sformatf("CHECK[%0d]", address - REG_CHECK);
                               info.domain = DOMAIN_RX;
                               info.read_mask = 32'h1_3F07; info.write_mask = 32'h1_3F07;
                               info.reset_value = CHECK_RESET; end
      REG_TIME_SNAP_LO:  begin info.name = "TIME_SNAP_LO";  info.domain = DOMAIN_RX; info.status = 1; end
      REG_TIME_SNAP_HI:  begin info.name = "TIME_SNAP_HI";  info.domain = DOMAIN_RX; info.status = 1;
                               info.read_mask = 32'h7FFF; end
      [8'h60:8'h7F]:     begin
                               info.domain = DOMAIN_RX;
                               info.status = 1;
                               case (address[1:0])
                                 2'd0: info.name = $sformatf("BITS_LO[%0d]", address[4:2]);
                                 2'd1: info.name = $sformatf("BITS_HI[%0d]", address[4:2]);
                                 2'd2: info.name = $sformatf("ERRORS_LO[%0d]", address[4:2]);
                                 2'd3: info.name = $sformatf("ERRORS_HI[%0d]", address[4:2]);
                               endcase
                               if (address[0]) info.read_mask = 32'hFFFF;
                             end
      REG_LOG_CONTROL:   begin info.name = "LOG_CONTROL";   info.domain = DOMAIN_SYS;
                               info.read_mask = 32'hFF; info.write_mask = 32'hFF;
                               info.reset_value = LOG_CONTROL_RESET; end
      REG_LOG_LEVEL:     begin info.name = "LOG_LEVEL";     info.domain = DOMAIN_SYS;
                               info.read_mask = 32'h7FF; info.status = 1; end
      REG_LOG_WRITTEN:   begin info.name = "LOG_WRITTEN";   info.domain = DOMAIN_SYS; info.status = 1; end
      default:           begin info.mapped = 0; info.name = $sformatf("unmapped 0x%02h", address);
                               info.read_mask = 32'h0; end
    endcase
    return info;
  endfunction

  // Value held after a write of data over old.
  function automatic bit [31:0] reg_after_write(bit [7:0] address, bit [31:0] old, bit [31:0] data);
    /*verilator no_inline_task*/
    reg_info_t info;
    info = reg_info(address);
    return ((old & ~info.write_mask) | (data & info.write_mask)) & ~(data & info.clear_mask);
  endfunction

  // Every address the map names, in order.
  function automatic void mapped_addresses(ref bit [7:0] list[$]);
    /*verilator no_inline_task*/
    list.delete();
    for (int address = 0; address < 256; address++)
      if (reg_info(8'(address)).mapped) list.push_back(8'(address));
  endfunction

  // LANE MAP
  function automatic int map_source(bit [31:0] lane_map, int logical);
    /*verilator no_inline_task*/
    return int'((lane_map >> (3 * logical)) & 32'h7);
  endfunction

  // A physical lane takes the slip requests of the lowest logical lane that the map routes it to. The
  // other readers' requests are dropped.
  function automatic bit slip_owner(bit [31:0] lane_map, int logical);
    /*verilator no_inline_task*/
    for (int lower = 0; lower < logical; lower++)
      if (map_source(lane_map, lower) == map_source(lane_map, logical)) return 0;
    return 1;
  endfunction

  function automatic bit [31:0] make_lane_map(int sources[LANES]);
    /*verilator no_inline_task*/
    bit [31:0] lane_map;
    lane_map = 0;
    for (int logical = 0; logical < LANES; logical++)
      lane_map |= 32'(sources[logical] & 7) << (3 * logical);
    return lane_map;
  endfunction

  // CHECK[l] FIELDS
  function automatic bit [31:0] make_check(int order, int threshold, bit enable);
    /*verilator no_inline_task*/
    return (32'(enable) << 16) | (32'(threshold & 6'h3F) << 8) | 32'(order & 7);
  endfunction

  function automatic int check_order(bit [31:0] check);
    /*verilator no_inline_task*/
    return int'(check[2:0]);
  endfunction

  function automatic int check_threshold(bit [31:0] check);
    /*verilator no_inline_task*/
    return int'(check[13:8]);
  endfunction

  function automatic bit check_enable(bit [31:0] check);
    /*verilator no_inline_task*/
    return check[16];
  endfunction

  // LANE RECORD TRACKER

  // Error bits are named by their index in the serial stream of a physical lane: index 48c + i is
  // position i of the word {B, A} whose A half leaves the pins at rising edge c. While a logical
  // lane is locked, position P of the word with timestamp T holds bit 48T + P - key, where
  // key = 48D - o for a fixed delay D and the align offset o (0 to 47).
  //
  // After a loss of lock in word W, attempt k seeds from the last n bits of word W + 7k - 1 and
  // compares word W + 7k, both at the offset after k slips. An error bit in those bits fails the
  // attempt, which slips once more. A wrong seed differs from the true state, and the reference
  // then differs from the stream within n bits, so only an error pattern that cancels it exactly
  // could pass; dead data gives a zero seed, which fails as well.
  typedef struct {
    longint  bit_index;
    realtime made_ns;
    bit      may_lose;       // made while records can be lost in a holding register
    bit      may_discard;    // made in a reset window
    bit      stale;          // in the log when the sys reset came
  } error_bit_t;

  typedef enum int {LANE_HUNT, LANE_LOCKED, LANE_RELOCK} lane_state_t;

  typedef struct {
    bit [1:0] kind;
    longint   timestamp;
    int       position;
    int       count;
    realtime  made_ns;
    bit       may_lose;
    bit       may_discard;
    bit       stale;
  } expected_record_t;

  function automatic longint floor_div(longint value, longint divisor);
    /*verilator no_inline_task*/
    longint quotient;
    quotient = value / divisor;
    if ((value % divisor != 0) && ((value < 0) != (divisor < 0))) quotient -= 1;
    return quotient;
  endfunction

  function automatic longint floor_mod(longint value, longint divisor);
    /*verilator no_inline_task*/
    return value - divisor * floor_div(value, divisor);
  endfunction

  function automatic int key_offset(longint key);
    /*verilator no_inline_task*/
    return int'(floor_mod(-key, WORD_BITS));
  endfunction

  function automatic longint key_delay(longint key);
    /*verilator no_inline_task*/
    return (key + key_offset(key)) / WORD_BITS;
  endfunction

  // One slip moves the offset one bit later, and 47 wraps to 0 in the same window.
  function automatic longint key_after_slip(longint key);
    /*verilator no_inline_task*/
    int offset;
    offset = key_offset(key);
    return WORD_BITS * key_delay(key) - ((offset == WORD_BITS - 1) ? 0 : offset + 1);
  endfunction

  // WRITES THAT RESTART A UNIT
  // A unit that a LANE_MAP or CHECK write returns to HUNT seeds from the fourth word of the new setting
  // and locks on the fifth. A slip from the compare of word T moves the words from T + 6 on, the seed of
  // the attempt 7 cycles later. The request of the compare in a CHECK write's own cycle must move the
  // fourth word of the new setting, so the compare of word T comes in the cycle in which word T + 2 is at
  // the crossbar.
  localparam int RESTART_LOCK_WORDS = 4;    // lock record above the first word of the new setting
  localparam int COMPARE_LAG        = 2;
  localparam int SLIP_WORDS         = 6;

  typedef enum int {SLIP_SENT, SLIP_DROPPED, SLIP_NO_COMPARE} slip_route_t;

  // The slip request of a restarted unit's compare of word T, when the first word of the new setting
  // is F. It goes to the source of the old setting. A LANE_MAP write drops the request of its last
  // cycle, and a CHECK write lets it out. A request is also dropped when the unit does not own its
  // source in the map in force as it leaves, which is the old map for a request that is sent.
  function automatic slip_route_t slip_route(longint compare_word, longint first_word, bit map_write,
                                             bit owner);
    /*verilator no_inline_task*/
    longint cycle;
    cycle = compare_word + COMPARE_LAG;
    if (cycle >= first_word) return SLIP_NO_COMPARE;
    if (cycle == first_word - 1 && map_write) return SLIP_DROPPED;
    if (!owner) return SLIP_DROPPED;
    return SLIP_SENT;
  endfunction

  function automatic expected_record_t make_record(bit [1:0] kind, longint timestamp, int position, int count);
    /*verilator no_inline_task*/
    expected_record_t owed;
    owed.kind        = kind;
    owed.timestamp   = timestamp;
    owed.position    = position;
    owed.count       = count;
    owed.made_ns     = 0.0;
    owed.may_lose    = 0;
    owed.may_discard = 0;
    owed.stale       = 0;
    return owed;
  endfunction

  function automatic string owed_text(expected_record_t owed);
    /*verilator no_inline_task*/
    return $sformatf("%s ts %0d pos %0d count %0d", kind_name(owed.kind), owed.timestamp, owed.position,
                     owed.count);
  endfunction

  class lane_tracker;
    int               lane;
    lane_state_t      state;
    bit               lock_allowed;      // a lock record may come while hunting
    bit               loose;             // reconfiguration: lock records may repeat
    bit               key_known;
    longint           key;
    int               threshold;
    int               seed_bits;         // n of the selected order
    longint           loss_timestamp;
    error_bit_t       pending[$];
    error_bit_t       hunt_bits[$];      // bits seen since the loss, before the lock record
    // records of the last rx epoch still in flight
    bit               old_key_known;
    longint           old_key;
    int               old_threshold;
    error_bit_t       old_pending[$];
    expected_record_t skipped[$];        // for the bench to judge
    string            problem;
    // tallies
    int               locks;
    int               losses;
    longint           counted_errors;
    int               relock_gap_max;
    int               relock_gap_min;
    int               relock_gap_other;
    int               wraps;
    int               failed_attempts;

    function new(int lane_in);
      lane = lane_in;
      state = LANE_HUNT;
      lock_allowed = 1;
      loose = 0;
      key_known = 0;
      key = 0;
      threshold = 8;
      seed_bits = 31;
      loss_timestamp = 0;
      old_key_known = 0;
      old_key = 0;
      old_threshold = 8;
      problem = "";
      locks = 0;
      losses = 0;
      counted_errors = 0;
      relock_gap_max = 0;
      relock_gap_min = 1000;
      relock_gap_other = 0;
      wraps = 0;
      failed_attempts = 0;
    endfunction

    function longint word_of(longint bit_index, longint use_key);
      return floor_div(bit_index + use_key, WORD_BITS);
    endfunction

    function bit ready();                // locked with a known key
      return state == LANE_LOCKED && key_known;
    endfunction

    function bit probe_ready();          // locked, the next error sets the key
      return state == LANE_LOCKED && !key_known && pending.size() == 0;
    endfunction

    // Leave the lock, as a map, skew or order change does, with no record. While the lane is being
    // reconfigured (loose) a lock made under an earlier setting can still be on its way.
    function void hunt(bit allowed);
      state = LANE_HUNT;
      lock_allowed = loose ? (lock_allowed | allowed) : allowed;
      key_known = 0;
      hunt_bits.delete();
    endfunction

    // Locked at a known key after a change whose records the bench checked itself.
    function void relocked(longint new_key);
      state = LANE_LOCKED;
      key = new_key;
      key_known = 1;
      pending.delete();
      hunt_bits.delete();
    endfunction

    // A lock whose record went unchecked: the next error sets the key.
    function void locked_unseen();
      state = LANE_LOCKED;
      key_known = 0;
      pending.delete();
      hunt_bits.delete();
    endfunction

    // An error bit on the lane's source, as it is made.
    function void add_bit(error_bit_t error_bit);
      case (state)
        LANE_LOCKED: pending.push_back(error_bit);
        LANE_RELOCK: hunt_bits.push_back(error_bit);
        default: ;
      endcase
    endfunction

    // The record that the word holding queue[0] makes, taking its bits off the queue.
    function expected_record_t take_group(ref error_bit_t bits[$], input longint use_key, input int thr);
      expected_record_t owed;
      longint           word;
      word = word_of(bits[0].bit_index, use_key);
      owed.timestamp   = word;
      owed.position    = int'(bits[0].bit_index + use_key - WORD_BITS * word);
      owed.count       = 0;
      owed.made_ns     = bits[0].made_ns;
      owed.may_lose    = 0;
      owed.may_discard = 0;
      owed.stale       = 0;
      while (bits.size() > 0 && word_of(bits[0].bit_index, use_key) == word) begin
        owed.count       += 1;
        owed.may_lose    |= bits[0].may_lose;
        owed.may_discard |= bits[0].may_discard;
        owed.stale       |= bits[0].stale;
        void'(bits.pop_front());
      end
      owed.kind = (thr != 0 && owed.count >= thr) ? KIND_LOSS : KIND_ERROR;
      return owed;
    endfunction

    function void slip();
      longint new_key;
      new_key = key_after_slip(key);
      if (new_key > key) wraps++;
      key = new_key;
    endfunction

    // A loss of lock seen or skipped: the unit hunts at the next offset.
    function void enter_relock(longint timestamp);
      slip();
      state = LANE_RELOCK;
      loss_timestamp = timestamp;
      foreach (pending[i]) hunt_bits.push_back(pending[i]);
      pending.delete();
    endfunction

    // An error bit in the seed or compare word of the attempt that compares word compare_word.
    function bit attempt_fails(longint compare_word, longint attempt_key);
      longint first;
      longint last;
      first = WORD_BITS * compare_word - attempt_key - seed_bits;
      last  = WORD_BITS * compare_word - attempt_key + WORD_BITS - 1;
      foreach (hunt_bits[i])
        if (hunt_bits[i].bit_index >= first && hunt_bits[i].bit_index <= last) return 1;
      return 0;
    endfunction

    // Failed attempts before the one that compares a clean word, when the first attempt comes late cycles
    // after the 7 of the specification.
    function void run_attempts(input int late, output int failures, output longint lock_word);
      longint attempt_key;
      attempt_key = key;
      failures = 0;
      lock_word = loss_timestamp + 7 + late;
      while (attempt_fails(lock_word, attempt_key) && failures < 200) begin
        failures++;
        attempt_key = key_after_slip(attempt_key);
        lock_word += 7;
      end
    endfunction

    // The lock record after a loss. The first attempt may come at most 9 cycles after the loss, and a lock
    // before 7 is taken only with no failed attempt, so each lock timestamp names one history.
    function string finish_relock(longint timestamp);
      longint lock_word;
      int     failures;
      int     gap;
      for (int late = -6; late <= 2; late++) begin
        run_attempts(late, failures, lock_word);
        if (lock_word == timestamp && (failures == 0 || late >= 0)) begin
          repeat (failures) slip();
          failed_attempts += failures;
          gap = 7 + late;
          if (gap > relock_gap_max) relock_gap_max = gap;
          if (gap < relock_gap_min) relock_gap_min = gap;
          if (gap != 7) relock_gap_other++;
          while (hunt_bits.size() > 0) begin
            if (word_of(hunt_bits[0].bit_index, key) > timestamp) pending.push_back(hunt_bits[0]);
            void'(hunt_bits.pop_front());
          end
          state = LANE_LOCKED;
          return "";
        end
      end
      run_attempts(0, failures, lock_word);
      return $sformatf("relock %0d cycles after the loss, %0d expected after %0d failed attempts",
                       timestamp - loss_timestamp, lock_word - loss_timestamp, failures);
    endfunction

    // rx reset: what is in flight belongs to the last epoch.
    function void new_epoch();
      foreach (pending[i]) old_pending.push_back(pending[i]);
      pending.delete();
      old_key_known = key_known;
      old_key = key;
      old_threshold = threshold;
      state = LANE_HUNT;
      lock_allowed = 1;
      key_known = 0;
      threshold = 8;
      seed_bits = 31;
      hunt_bits.delete();
    endfunction

    function void close_epoch();
      expected_record_t owed;
      while (old_pending.size() > 0) begin
        owed = take_group(old_pending, old_key, old_threshold);
        skipped.push_back(owed);
      end
    endfunction

    function void mark(realtime from_ns, realtime to_ns, bit discard, bit make_stale);
      foreach (pending[i])
        if (pending[i].made_ns >= from_ns && pending[i].made_ns <= to_ns) begin
          if (discard) pending[i].may_discard = 1;
          if (make_stale) pending[i].stale = 1;
        end
      foreach (old_pending[i])
        if (old_pending[i].made_ns >= from_ns && old_pending[i].made_ns <= to_ns) begin
          if (discard) old_pending[i].may_discard = 1;
          if (make_stale) old_pending[i].stale = 1;
        end
    endfunction

    // Records whose bits are older than before_ns and that never came.
    function void expire(realtime before_ns);
      expected_record_t owed;
      if (!old_key_known) old_pending.delete();
      while (old_pending.size() > 0 && old_pending[0].made_ns < before_ns) begin
        owed = take_group(old_pending, old_key, old_threshold);
        skipped.push_back(owed);
      end
      if (!key_known) return;
      while (pending.size() > 0 && pending[0].made_ns < before_ns && state == LANE_LOCKED) begin
        owed = take_group(pending, key, threshold);
        skipped.push_back(owed);
        counted_errors += owed.count;
        if (owed.kind == KIND_LOSS) enter_relock(owed.timestamp);
      end
    endfunction

    function bit same_record(expected_record_t owed, bit [1:0] kind, int position, int count);
      return owed.kind == kind && owed.position == position && owed.count == count;
    endfunction

    // Returns "" when the record is one that the lane owes.
    function string take_record(bit [1:0] kind, int position, int count, longint timestamp);
      expected_record_t owed;
      string            message;

      // last epoch first
      if (old_pending.size() > 0 && old_key_known) begin
        error_bit_t probe[$];
        longint     word;
        probe = old_pending;
        while (probe.size() > 0) begin
          word = word_of(probe[0].bit_index, old_key);
          if (word > timestamp) break;
          owed = take_group(probe, old_key, old_threshold);
          if (word == timestamp && kind != KIND_LOCK && same_record(owed, kind, position, count)) begin
            while (old_pending.size() > probe.size()) begin
              expected_record_t gone;
              gone = take_group(old_pending, old_key, old_threshold);
              if (old_pending.size() > probe.size()) skipped.push_back(gone);
            end
            if (owed.stale) return "stale record after a sys reset";
            return "";
          end
        end
        close_epoch();
      end else if (old_pending.size() > 0) begin
        old_pending.delete();
      end

      if (kind == KIND_LOCK) begin
        if (position != 0 || count != 0) return "lock record with a position or count";
        case (state)
          LANE_RELOCK: begin
            message = finish_relock(timestamp);
            if (message != "") return message;
          end
          LANE_HUNT: begin
            if (!lock_allowed) return "lock record on a lane that can't lock";
            state = LANE_LOCKED;
            key_known = 0;
            pending.delete();
          end
          default: begin
            if (!loose) return "lock record on a locked lane";
            key_known = 0;
            pending.delete();
          end
        endcase
        locks++;
        return "";
      end

      if (kind == KIND_UNWRITTEN) return "record of kind 3";
      if (state != LANE_LOCKED) return $sformatf("%s record while the lane is not locked", kind_name(kind));
      if (pending.size() == 0) return "record with no error bit behind it";
      if (!key_known) begin
        key = WORD_BITS * timestamp + position - pending[0].bit_index;
        key_known = 1;
      end

      while (pending.size() > 0 && word_of(pending[0].bit_index, key) < timestamp) begin
        owed = take_group(pending, key, threshold);
        skipped.push_back(owed);
        counted_errors += owed.count;
        if (owed.kind == KIND_LOSS) begin
          enter_relock(owed.timestamp);
          return "record after a loss of lock that never came";
        end
      end
      if (pending.size() == 0 || word_of(pending[0].bit_index, key) != timestamp)
        return "record matches no error bit";
      owed = take_group(pending, key, threshold);
      counted_errors += owed.count;
      if (!same_record(owed, kind, position, count))
        return $sformatf("expected %s pos %0d count %0d", kind_name(owed.kind), owed.position,
                         owed.count);
      if (owed.stale) return "stale record after a sys reset";
      if (kind == KIND_LOSS) begin
        losses++;
        enter_relock(timestamp);
      end
      return "";
    endfunction
  endclass

endpackage
