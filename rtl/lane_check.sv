// PRBS reference, compare and lock state machine of one logical lane.
module lane_check #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [47:0] word_in,        // from the crossbar, registered here (L7)
  input  logic        valid_in,
  input  logic [46:0] timestamp_in,   // matched to word_in
  input  logic [2:0]  order,
  input  logic [5:0]  threshold,
  input  logic        enable,
  input  logic        restart,        // one-cycle pulse, back to HUNT without a record
  input  logic        moving,         // a map write moves this unit at the next edge
  output logic        slip,
  output logic        locked,
  output logic        counted,        // L9, a counted compare
  output logic [5:0]  error_count,
  output logic [5:0]  first_position,
  output logic        event_valid,    // L9, a record is due
  output logic [1:0]  event_kind,
  output logic [46:0] event_time
);

  import ripple_lm_pkg::*;

  localparam int STATE_BITS = 31;
  localparam int ORDERS     = 6;
  localparam int GROUPS     = 4;
  localparam int OCTETS     = 6;

  // PREDICTION MATRICES
  // Row b of an order's matrix (bits 31b+30 to 31b) selects the bits of the last 31 whose sum is
  // bit b of the next word. Column j is the bit j places before the last one, which is bit j of
  // the current word. Terms 0 to 30 are the last 31 bits, the oldest first.
  function automatic logic [48*STATE_BITS-1:0] advance_matrix(input int select);
    logic [(STATE_BITS+48)*STATE_BITS-1:0] term;
    int length;
    int tap;
    case (select)
      0:       length = 7;
      1:       length = 9;
      2:       length = 11;
      3:       length = 15;
      4:       length = 23;
      default: length = 31;
    endcase
    case (select)
      0:       tap = 6;
      1:       tap = 5;
      2:       tap = 9;
      3:       tap = 14;
      4:       tap = 18;
      default: tap = 28;
    endcase
    term = '0;
    for (int h = 0; h < STATE_BITS; h++) begin
      term[h*STATE_BITS + STATE_BITS - 1 - h] = 1'b1;
    end
    for (int h = STATE_BITS; h < STATE_BITS + 48; h++) begin
      term[h*STATE_BITS +: STATE_BITS] = term[(h-length)*STATE_BITS +: STATE_BITS]
                                       ^ term[(h-tap)*STATE_BITS +: STATE_BITS];
    end
    for (int b = 0; b < 48; b++) begin
      advance_matrix[b*STATE_BITS +: STATE_BITS] = term[(STATE_BITS+47-b)*STATE_BITS +: STATE_BITS];
    end
  endfunction

  // L7
  logic [47:0]                  input_word;
  logic                         input_valid;
  logic [46:0]                  input_time;

  // L8
  logic [47:0]                  reference;          // predicted bits of the word in this stage
  logic [STATE_BITS-1:0]        history;            // last 31 bits before the next word
  logic [ORDERS-1:0][47:0]      advanced;
  logic [47:0]                  reference_next;
  logic [STATE_BITS-1:0]        seed_mask;
  logic                         seed;
  logic                         seeded;             // the reference was seeded from the previous word
  logic                         seed_zero;          // that seed was all zeros
  logic [47:0]                  errors;
  logic [GROUPS-1:0][3:0]       group_count;
  logic [OCTETS-1:0]            octet_found;
  logic [OCTETS-1:0][2:0]       octet_first;

  logic [GROUPS-1:0][3:0]       compare_groups;     // L8 registers
  logic [OCTETS-1:0]            compare_found;
  logic [OCTETS-1:0][2:0]       compare_first;
  logic                         compare_valid;
  logic                         compare_attempt;
  logic                         compare_zero_seed;
  logic [46:0]                  compare_time;

  // L9
  logic [2:0]                   settle;             // cycles to the seed after a slip or a restart
  logic [5:0]                   count;
  logic                         any_error;
  logic [5:0]                   position;
  logic                         abort;
  logic                         locked_compare;
  logic                         attempt_pass;
  logic                         attempt_fail;
  logic                         loss;
  logic                         relock;
  logic                         relock_pending;     // a slip was sent, and no attempt compared since
  logic [46:0]                  relock_time;

  // L7, INPUT REGISTER
  always_ff @(posedge clk) begin
    input_word <= word_in;
    input_time <= timestamp_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= valid_in;
    end
  end

  // L8, SEED
  // In HUNT a free seed waits until the previous attempt has been judged. After a slip the
  // reseed takes the first word at the new offset, which reaches this stage when settle is 1.
  assign seed = ~locked & enable & ~restart & input_valid
              & ((settle == 3'd1) | ((settle == 3'd0) & ~seeded & ~compare_attempt));

  always_comb begin
    case (order)
      3'd0:    seed_mask = STATE_BITS'(32'h0000_007F);
      3'd1:    seed_mask = STATE_BITS'(32'h0000_01FF);
      3'd2:    seed_mask = STATE_BITS'(32'h0000_07FF);
      3'd3:    seed_mask = STATE_BITS'(32'h0000_7FFF);
      3'd4:    seed_mask = STATE_BITS'(32'h007F_FFFF);
      default: seed_mask = STATE_BITS'(32'h7FFF_FFFF);
    endcase
  end

  // L8, REFERENCE
  // The register holds the prediction itself, so the compare is one gate after it. The register
  // is the only one-cycle loop, so the zero-seed flag is registered beside it.
  assign history = seed ? input_word[STATE_BITS-1:0] : reference[STATE_BITS-1:0];

  for (genvar o = 0; o < ORDERS; o++) begin : g_order
    localparam logic [48*STATE_BITS-1:0] MATRIX = advance_matrix(o);

    for (genvar b = 0; b < 48; b++) begin : g_bit
      assign advanced[o][b] = ^(history & MATRIX[b*STATE_BITS +: STATE_BITS]);
    end
  end

  // Orders 6 and 7 act as 5.
  always_comb begin
    case (order)
      3'd0:    reference_next = advanced[0];
      3'd1:    reference_next = advanced[1];
      3'd2:    reference_next = advanced[2];
      3'd3:    reference_next = advanced[3];
      3'd4:    reference_next = advanced[4];
      default: reference_next = advanced[5];
    endcase
  end

  always_ff @(posedge clk) begin
    reference <= reference_next;
    seed_zero <= ~|(input_word[STATE_BITS-1:0] & seed_mask);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seeded <= 1'b0;
    end else begin
      seeded <= seed;
    end
  end

  // L8, COMPARE
  // The error count and the first position are split across L8 and L9. Here the popcount covers
  // four groups of 12 bits, and the search covers six groups of eight positions, position i
  // being word bit 47-i.
  assign errors = input_word ^ reference;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [3:0] sum;

    always_comb begin
      sum = '0;
      for (int b = 0; b < 12; b++) begin
        sum = sum + 4'(errors[12*g + b]);
      end
    end

    assign group_count[g] = sum;
  end

  for (genvar g = 0; g < OCTETS; g++) begin : g_octet
    logic [7:0] octet;
    logic [2:0] first;

    for (genvar i = 0; i < 8; i++) begin : g_position
      assign octet[i] = errors[47 - 8*g - i];
    end

    always_comb begin
      first = '0;
      for (int i = 7; i >= 0; i--) begin
        if (octet[i]) begin
          first = 3'(i);
        end
      end
    end

    assign octet_found[g] = |octet;
    assign octet_first[g] = first;
  end

  always_ff @(posedge clk) begin
    compare_groups    <= group_count;
    compare_found     <= octet_found;
    compare_first     <= octet_first;
    compare_zero_seed <= seed_zero;
    compare_time      <= input_time;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid   <= 1'b0;
      compare_attempt <= 1'b0;
    end else begin
      compare_valid   <= input_valid & enable & ~restart;
      compare_attempt <= input_valid & enable & ~restart & seeded;
    end
  end

  // L9, ERROR COUNT AND FIRST POSITION
  assign count     = 6'(compare_groups[0]) + 6'(compare_groups[1])
                   + 6'(compare_groups[2]) + 6'(compare_groups[3]);
  assign any_error = |compare_found;

  always_comb begin
    position = '0;
    for (int g = OCTETS - 1; g >= 0; g--) begin
      if (compare_found[g]) begin
        position = {3'(g), compare_first[g]};
      end
    end
  end

  // L9, LOCK DECISION
  assign abort          = restart | ~enable;
  assign locked_compare = locked & compare_valid;
  assign attempt_pass   = ~locked & compare_attempt & ~any_error & ~compare_zero_seed;
  assign attempt_fail   = ~locked & compare_attempt & (any_error | compare_zero_seed);
  assign loss           = locked_compare & (threshold != 6'd0) & (count >= threshold);
  assign relock         = loss | attempt_fail;

  // A slip sent up to the cycle of a restart, by this unit or by the unit that read the lane
  // before a map write, shows in the words here 4 cycles later. Reset, restart and disable
  // therefore load settle with 4 rather than clear it, so the first seed takes a word at the
  // final offset.
  // A slip from the last compare before a map write that moves this unit is dropped. It would
  // leave in the first cycle of the new map, and the crossbar would take it to the new source.
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      locked      <= 1'b0;
      slip        <= 1'b0;
      settle      <= 3'd4;
      counted     <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      locked      <= attempt_pass | (locked_compare & ~loss);
      slip        <= relock & ~moving;
      settle      <= relock ? 3'd5 : settle - 3'(settle != 3'd0);
      counted     <= attempt_pass | locked_compare;
      event_valid <= attempt_pass | (locked_compare & any_error);
    end
  end

  always_ff @(posedge clk) begin
    error_count    <= count;
    first_position <= position;
    event_kind     <= attempt_pass ? KIND_LOCK : (loss ? KIND_LOSS : KIND_ERROR);
    event_time     <= compare_time;
  end

  // RELOCK LIMIT
  // The first compare after a slip must come at most 9 cycles after the compare that sent it.
  // These registers serve the assertion only.
  always_ff @(posedge clk) begin
    if (reset || abort || !compare_valid) begin
      relock_pending <= 1'b0;
    end else if (relock) begin
      relock_pending <= 1'b1;
    end else if (compare_attempt) begin
      relock_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (relock) begin
      relock_time <= compare_time;
    end
  end

  always @(posedge clk) begin
    if (!reset && !abort && relock_pending && compare_attempt) begin
      assert (compare_time - relock_time <= 47'd9);
    end
  end

endmodule
