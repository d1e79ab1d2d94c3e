// Gated bit and error counters of one logical lane, with snapshot and record forming.
module lane_counters #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        counted,
  input  logic [5:0]  error_count,
  input  logic [5:0]  first_position,
  input  logic        event_valid,
  input  logic [1:0]  event_kind,
  input  logic [46:0] event_time,
  input  logic        snapshot,
  input  logic        clear,
  output logic [47:0] bits_snap,
  output logic [47:0] errors_snap,
  output logic        record_valid,   // L10
  output logic [63:0] record
);

  import ripple_lm_pkg::*;

  logic        bits_enable;
  logic        errors_enable;
  logic        bits_clk;
  logic        errors_clk;
  logic        errors_seen;

  logic [47:0] bits;
  logic [47:0] errors;
  record_t     formed;

  // SATURATING ADD
  // Only the six low bits ripple. The carry into each upper bit is the low carry ANDed with a
  // prefix AND of the counter's own upper bits, which settles while the low bits add, and the
  // same prefix detects saturation. The value stays exact in every cycle, so the snapshot and
  // the saturation need no correction.
  function automatic logic [47:0] saturating_add(input logic [47:0] value, input logic [5:0] increment);
    logic [6:0]  low;
    logic [42:0] ones;           // ones[k]: bits 6 to 5+k of value are all ones
    low  = {1'b0, value[5:0]} + {1'b0, increment};
    ones = {value[47:6], 1'b1};
    for (int step = 1; step < 43; step = step * 2) begin
      ones = ones & ((ones << step) | 43'((64'd1 << step) - 64'd1));
    end
    if (low[6] && ones[42]) begin
      saturating_add = '1;
    end else begin
      saturating_add = {value[47:6] ^ ({42{low[6]}} & ones[41:0]), low[5:0]};
    end
  endfunction

  // CLOCK GATES
  // Reset, clear and snapshot open both gates, so the gated registers take them like any other.
  assign errors_seen   = counted & (error_count != 6'd0);
  assign bits_enable   = counted | reset | clear | snapshot;
  assign errors_enable = errors_seen | reset | clear | snapshot;

  clock_gate u_bits_gate (
    .clk         (clk),
    .enable      (bits_enable),
    .test_enable (test_enable),
    .gated_clk   (bits_clk)
  );

  clock_gate u_errors_gate (
    .clk         (clk),
    .enable      (errors_enable),
    .test_enable (test_enable),
    .gated_clk   (errors_clk)
  );

  // BIT COUNTER
  // A clear zeroes the counters and drops the compare of its cycle. A clear with a snapshot starts the
  // counters with that compare instead, since the snapshot holds the values before it.
  always_ff @(posedge bits_clk) begin
    if (reset) begin
      bits <= '0;
    end else if (clear) begin
      bits <= (snapshot & counted) ? 48'd48 : 48'd0;
    end else if (counted) begin
      bits <= saturating_add(bits, 6'd48);
    end
  end

  always_ff @(posedge bits_clk) begin
    if (reset) begin
      bits_snap <= '0;
    end else if (snapshot) begin
      bits_snap <= bits;
    end
  end

  // ERROR COUNTER
  always_ff @(posedge errors_clk) begin
    if (reset) begin
      errors <= '0;
    end else if (clear) begin
      errors <= (snapshot & errors_seen) ? 48'(error_count) : 48'd0;
    end else if (errors_seen) begin
      errors <= saturating_add(errors, error_count);
    end
  end

  always_ff @(posedge errors_clk) begin
    if (reset) begin
      errors_snap <= '0;
    end else if (snapshot) begin
      errors_snap <= errors;
    end
  end

  // RECORD
  assign formed.kind      = event_kind;
  assign formed.lane      = LANE_BITS'(LANE);
  assign formed.position  = first_position;
  assign formed.count     = error_count;
  assign formed.timestamp = event_time;

  always_ff @(posedge clk) begin
    record <= formed;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= event_valid;
    end
  end

endmodule
