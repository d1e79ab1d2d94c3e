`timescale 1ns/1fs

`ifndef RX_PERIOD_PS
`define RX_PERIOD_PS 903
`endif

// LEAF MONITOR
module leaf_monitor #(
  parameter int DOMAIN = 0,
  parameter int INDEX  = 0
) (
  input logic clk
);

  int      rises = 0;
  int      falls = 0;
  realtime rise_time [2];
  realtime fall_time [2];
  realtime last_edge;
  bit      known = 0;

  always @(clk) begin
    if (clk !== 1'b0 && clk !== 1'b1) begin
      known = 0;
      occ_gate_tb.unknown_level(DOMAIN, INDEX);
    end else begin
      if (known) begin
        occ_gate_tb.phase_width(DOMAIN, INDEX, !clk, $realtime - last_edge);
      end
      if (clk) begin
        if (rises < 2) begin
          rise_time[rises] = $realtime;
        end
        rises++;
        occ_gate_tb.leaf_rise(DOMAIN, $realtime);
      end else begin
        if (falls < 2) begin
          fall_time[falls] = $realtime;
        end
        falls++;
      end
      known     = 1;
      last_edge = $realtime;
    end
  end

  always @(occ_gate_tb.clear_counts) begin
    rises = 0;
    falls = 0;
  end

  always @(occ_gate_tb.check_counts) begin
    occ_gate_tb.check_leaf(DOMAIN, INDEX, known, rises, falls, rise_time[0], rise_time[1],
                           fall_time[0], fall_time[1]);
  end

endmodule

// TESTBENCH
module occ_gate_tb;

  `include "occ_cut.svh"

  // CLOCKS
  localparam int  RX   = 0;
  localparam int  SYS  = 1;
  localparam int  RING = 2;

  localparam int  RX_PS       = `RX_PERIOD_PS;
  localparam real RX_PERIOD   = RX_PS / 1000.0;
  localparam real SYS_PERIOD  = 1.0;
  localparam real RING_PERIOD = 5.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real MARGIN      = 0.95;    // reported only: phase against the ideal half period
  localparam real SHAPE_TOLERANCE = 0.002; // allowed change of a leaf's phase from its own func phase
  localparam int  MAX_LEAVES  = 4096;
  localparam real TOLERANCE   = 0.001;   // allowed error of the capture pulse spacing

  // FAILURE KINDS
  localparam int  UNKNOWN = 0;
  localparam int  NARROW  = 1;
  localparam int  COUNT   = 2;
  localparam int  SPACING = 3;
  localparam int  SHAPE   = 4;
  localparam int  PRINTED = 5;          // failures printed of each kind

  // SEQUENCE
  localparam int  SHIFT_PULSES = 24;
  localparam int  LOAD_PULSES  = 2;
  localparam int  PHASE_STEP   = 11;     // ps

  logic       clk_rx      = 1'b0;
  logic       clk_sys     = 1'b0;
  logic       clk_ring    = 1'b0;
  logic       clk_scan    = 1'b0;
  logic       scan_run    = 1'b0;
  logic       scan_single = 1'b0;
  logic       test_mode;
  logic       scan_en;
  logic       test_capture;
  logic [1:0] capture_load;

  always #(RX_PERIOD / 2.0) clk_rx = ~clk_rx;
  always #(SYS_PERIOD / 2.0) clk_sys = ~clk_sys;
  always #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;

  // clk_scan runs in whole periods and stops low.
  always begin
    #(SCAN_PERIOD / 2.0);
    if (scan_run || scan_single) begin
      clk_scan    = 1'b1;
      scan_single = 1'b0;
    end
    #(SCAN_PERIOD / 2.0);
    clk_scan = 1'b0;
  end

  // DEVICE
  // The cut carries one leaf monitor on each leaf net of the three trees.
  occ_cut u_cut (
    .clk_rx       (clk_rx),
    .clk_sys      (clk_sys),
    .clk_ring     (clk_ring),
    .clk_scan     (clk_scan),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_capture (test_capture),
    .capture_load (capture_load)
  );

  // CHECK STATE
  event    clear_counts;
  event    check_counts;
  string   check_what;
  int      expect_low [3];
  int      expect_high [3];
  bit      expect_shape [3];
  bit      armed [3];
  int      errors = 0;
  int      triggers = 0;
  int      failures [3][5];          // by domain and kind

  realtime shortest_high [3];
  realtime shortest_low [3];

  // Each leaf's own high and low phase in func. The tree's rise and fall delays differ, so a
  // functional pulse at a leaf is not exactly half a period, and every later phase is held to
  // the leaf's own.
  bit      record_reference = 1'b0;
  realtime reference_high [3][MAX_LEAVES];
  realtime reference_low [3][MAX_LEAVES];
  bit      referenced_high [3][MAX_LEAVES];
  bit      referenced_low [3][MAX_LEAVES];
  realtime shortest_reference [3];
  realtime capture_high_min [2];
  realtime capture_high_max [2];
  realtime capture_low_min [2];
  realtime capture_low_max [2];
  realtime spacing_min [2];
  realtime spacing_max [2];
  int      shapes [2];

  bit      measure_insertion = 0;
  realtime port_rise [2];
  realtime insertion_min [2];
  realtime insertion_max [2];
  realtime insertion_sum [2];
  int      insertion_count [2];

  always @(posedge clk_rx) port_rise[RX] = $realtime;
  always @(posedge clk_sys) port_rise[SYS] = $realtime;

  function automatic real period(input int domain);
    return domain == RX ? RX_PERIOD : domain == SYS ? SYS_PERIOD : RING_PERIOD;
  endfunction

  function automatic string name(input int domain);
    case (domain)
      RX:      return "rx";
      SYS:     return "sys";
      default: return "ring";
    endcase
  endfunction

  function automatic string phase_name(input bit high);
    if (high) begin
      return "high";
    end
    return "low";
  endfunction

  function automatic string clock_name(input bit on_rx);
    if (on_rx) begin
      return "clk_rx";
    end
    return "clk_sys";
  endfunction

  function automatic real ps(input realtime value);
    return value * 1000.0;
  endfunction

  // Every failure is counted, and the first few of each kind in each domain are printed.
  function automatic bit note(input int domain, input int kind);
    errors++;
    failures[domain][kind]++;
    return failures[domain][kind] <= PRINTED;
  endfunction

  // CALLED BY THE MONITORS
  task automatic unknown_level(input int domain, input int index);
    if (armed[domain]) begin
      if (note(domain, UNKNOWN)) begin
        $display("FAIL %s leaf %0d unknown at %0.1f ps", name(domain), index, ps($realtime));
      end
    end
  endtask

  task automatic phase_width(input int domain, input int index, input bit high, input realtime width);
    if (!armed[domain]) begin
      return;
    end
    if (record_reference) begin
      if ((high && referenced_high[domain][index]
           && (width < reference_high[domain][index] - SHAPE_TOLERANCE
               || width > reference_high[domain][index] + SHAPE_TOLERANCE))
          || (!high && referenced_low[domain][index]
              && (width < reference_low[domain][index] - SHAPE_TOLERANCE
                  || width > reference_low[domain][index] + SHAPE_TOLERANCE))) begin
        if (note(domain, SHAPE)) begin
          $display("FAIL %s leaf %0d %s phase of %0.1f ps varies in func", name(domain), index,
                   phase_name(high), ps(width));
        end
      end
      if (high && (!referenced_high[domain][index] || width < reference_high[domain][index])) begin
        reference_high[domain][index]  = width;
        referenced_high[domain][index] = 1'b1;
      end
      if (!high && (!referenced_low[domain][index] || width < reference_low[domain][index])) begin
        reference_low[domain][index]  = width;
        referenced_low[domain][index] = 1'b1;
      end
      if (width < shortest_reference[domain]) begin
        shortest_reference[domain] = width;
      end
      return;
    end
    if (high && width < shortest_high[domain]) begin
      shortest_high[domain] = width;
    end
    if (!high && width < shortest_low[domain]) begin
      shortest_low[domain] = width;
    end
    if (!referenced_high[domain][index] || !referenced_low[domain][index]) begin
      if (note(domain, UNKNOWN)) begin
        $display("FAIL %s leaf %0d has no functional phase to compare with", name(domain), index);
      end
      return;
    end
    if (width < reference_high[domain][index] - SHAPE_TOLERANCE
        && width < reference_low[domain][index] - SHAPE_TOLERANCE) begin
      if (note(domain, NARROW)) begin
        $display("FAIL %s leaf %0d %s phase of %0.1f ps at %0.1f ps, its func phases %0.1f and %0.1f ps",
                 name(domain), index, phase_name(high), ps(width), ps($realtime),
                 ps(reference_high[domain][index]), ps(reference_low[domain][index]));
      end
    end
  endtask

  task automatic leaf_rise(input int domain, input realtime now);
    realtime insertion;
    if (!measure_insertion || domain == RING) begin
      return;
    end
    insertion = now - port_rise[domain];
    insertion_sum[domain] += insertion;
    insertion_count[domain]++;
    if (insertion < insertion_min[domain]) begin
      insertion_min[domain] = insertion;
    end
    if (insertion > insertion_max[domain]) begin
      insertion_max[domain] = insertion;
    end
  endtask

  // Two pulses of the functional period, with high and low phases within the margin of its half
  // period, or the count that the step expects.
  task automatic check_leaf(input int domain, input int index, input bit known, input int rises,
                            input int falls, input realtime rise0, input realtime rise1,
                            input realtime fall0, input realtime fall1);
    realtime half;
    realtime spacing;
    realtime high0;
    realtime high1;
    realtime low;
    if (!known) begin
      if (note(domain, UNKNOWN)) begin
        $display("FAIL %s: %s leaf %0d is unknown", check_what, name(domain), index);
      end
      return;
    end
    if (rises < expect_low[domain] || rises > expect_high[domain]) begin
      if (note(domain, COUNT)) begin
        $display("FAIL %s: %s leaf %0d has %0d pulses, expected %0d to %0d", check_what,
                 name(domain), index, rises, expect_low[domain], expect_high[domain]);
      end
      return;
    end
    if (!expect_shape[domain]) begin
      return;
    end
    if (falls != 2) begin
      if (note(domain, COUNT)) begin
        $display("FAIL %s: %s leaf %0d has %0d falling edges, expected 2", check_what,
                 name(domain), index, falls);
      end
      return;
    end
    half    = period(domain) / 2.0;
    spacing = rise1 - rise0;
    high0   = fall0 - rise0;
    high1   = fall1 - rise1;
    low     = rise1 - fall0;
    shapes[domain]++;
    if (spacing < spacing_min[domain]) spacing_min[domain] = spacing;
    if (spacing > spacing_max[domain]) spacing_max[domain] = spacing;
    if (high0 < capture_high_min[domain]) capture_high_min[domain] = high0;
    if (high1 < capture_high_min[domain]) capture_high_min[domain] = high1;
    if (high0 > capture_high_max[domain]) capture_high_max[domain] = high0;
    if (high1 > capture_high_max[domain]) capture_high_max[domain] = high1;
    if (low < capture_low_min[domain]) capture_low_min[domain] = low;
    if (low > capture_low_max[domain]) capture_low_max[domain] = low;
    if (spacing < period(domain) - TOLERANCE || spacing > period(domain) + TOLERANCE) begin
      if (note(domain, SPACING)) begin
        $display("FAIL %s: %s leaf %0d pulses %0.1f ps apart, expected %0.1f ps", check_what,
                 name(domain), index, ps(spacing), ps(period(domain)));
      end
    end
    if (!referenced_high[domain][index] || !referenced_low[domain][index]
        || high0 < reference_high[domain][index] - SHAPE_TOLERANCE
        || high0 > reference_high[domain][index] + SHAPE_TOLERANCE
        || high1 < reference_high[domain][index] - SHAPE_TOLERANCE
        || high1 > reference_high[domain][index] + SHAPE_TOLERANCE
        || low < reference_low[domain][index] - SHAPE_TOLERANCE
        || low > reference_low[domain][index] + SHAPE_TOLERANCE) begin
      if (note(domain, SHAPE)) begin
        $display("FAIL %s: %s leaf %0d high %0.1f and %0.1f ps, low %0.1f ps, its func pulse high %0.1f ps, low %0.1f ps",
                 check_what, name(domain), index, ps(high0), ps(high1), ps(low),
                 ps(reference_high[domain][index]), ps(reference_low[domain][index]));
      end
    end
  endtask

  // STEPS
  task automatic start_counts();
    -> clear_counts;
    #0;
  endtask

  task automatic check(input string what, input int rx_low, input int rx_high, input int sys_low,
                       input int sys_high, input int ring_low, input int ring_high,
                       input bit rx_shape = 1'b0, input bit sys_shape = 1'b0);
    check_what         = what;
    expect_low[RX]     = rx_low;
    expect_high[RX]    = rx_high;
    expect_low[SYS]    = sys_low;
    expect_high[SYS]   = sys_high;
    expect_low[RING]   = ring_low;
    expect_high[RING]  = ring_high;
    expect_shape[RX]   = rx_shape;
    expect_shape[SYS]  = sys_shape;
    expect_shape[RING] = 1'b0;
    -> check_counts;
    #0;
  endtask

  task automatic check_free_run(input string what, input realtime window);
    int rx_nominal;
    int sys_nominal;
    int ring_nominal;
    rx_nominal   = $rtoi(window / RX_PERIOD);
    sys_nominal  = $rtoi(window / SYS_PERIOD);
    ring_nominal = $rtoi(window / RING_PERIOD);
    check(what, rx_nominal - 1, rx_nominal + 1, sys_nominal - 1, sys_nominal + 1,
          ring_nominal - 1, ring_nominal + 1);
  endtask

  // Whole clk_scan pulses, the first one at least half a period after the call.
  task automatic shift(input string what, input int pulses);
    start_counts();
    repeat (pulses) begin
      scan_single = 1'b1;
      @(negedge clk_scan);
    end
    #(SCAN_PERIOD / 4.0);
    check(what, pulses, pulses, pulses, pulses, pulses, pulses);
  endtask

  // The scan load sets TEST_CAPTURE, with clk_scan low for a period around each scan_en edge.
  task automatic load(input logic [1:0] select);
    capture_load = select;
    #(SCAN_PERIOD);
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    shift("load", LOAD_PULSES);
    #(SCAN_PERIOD);
    scan_en = 1'b0;
    #(SCAN_PERIOD);
  endtask

  task automatic capture(input logic [1:0] select, input bit on_rx, input real phase);
    #(2.0 * SYS_PERIOD);
    if (on_rx) begin
      @(posedge clk_rx);
    end else begin
      @(posedge clk_sys);
    end
    #(phase);
    start_counts();
    test_capture = 1'b1;
    #(10.0);
    test_capture = 1'b0;
    #(10.0);
    triggers++;
    check($sformatf("capture %0d (select %b, %0.0f ps after %s)", triggers, select, ps(phase),
                    clock_name(on_rx)),
          select[0] ? 2 : 0, select[0] ? 2 : 0, select[1] ? 2 : 0, select[1] ? 2 : 0, 0, 0,
          select[0], select[1]);
  endtask

  // TESTER SEQUENCE
  initial begin
    string   sdf_file;
    realtime window;
    int      expected_triggers;

    $display("clk_rx period %0d ps", RX_PS);
    for (int domain = 0; domain < 3; domain++) begin
      for (int kind = 0; kind < 5; kind++) begin
        failures[domain][kind] = 0;
      end
      armed[domain]         = 1'b0;
      shortest_high[domain] = 1.0e6;
      shortest_low[domain]  = 1.0e6;
      shortest_reference[domain] = 1.0e6;
      for (int index = 0; index < MAX_LEAVES; index++) begin
        referenced_high[domain][index] = 1'b0;
        referenced_low[domain][index]  = 1'b0;
      end
    end
    if (RX_LEAVES > MAX_LEAVES || SYS_LEAVES > MAX_LEAVES || RING_LEAVES > MAX_LEAVES) begin
      $display("more leaves than the bench holds (%0d)", MAX_LEAVES);
      $display("OCC GATE CHECK FAIL");
      $finish;
    end
    for (int domain = 0; domain < 2; domain++) begin
      capture_high_min[domain] = 1.0e6;
      capture_high_max[domain] = 0.0;
      capture_low_min[domain]  = 1.0e6;
      capture_low_max[domain]  = 0.0;
      spacing_min[domain]      = 1.0e6;
      spacing_max[domain]      = 0.0;
      shapes[domain]           = 0;
      insertion_min[domain]    = 1.0e6;
      insertion_max[domain]    = 0.0;
      insertion_sum[domain]    = 0.0;
      insertion_count[domain]  = 0;
    end

    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("no SDF file given (+sdf=FILE)");
      $display("OCC GATE CHECK FAIL");
      $finish;
    end
    $sdf_annotate(sdf_file, u_cut);

    test_mode    = 1'b0;
    scan_en      = 1'b0;
    test_capture = 1'b0;
    capture_load = 2'b00;

    // Power-up in func with clk_scan stopped. Every leaf must settle within a few cycles.
    #(8.0 * SYS_PERIOD);
    record_reference = 1'b1;
    armed[RX]  = 1'b1;
    armed[SYS] = 1'b1;
    #(3.0 * RING_PERIOD);
    armed[RING] = 1'b1;

    window = 200.0;
    start_counts();
    measure_insertion = 1'b1;
    #(window);
    measure_insertion = 1'b0;
    record_reference  = 1'b0;
    check_free_run("func", window);

    // Step 1: enter test with the functional clocks and clk_scan running.
    scan_run = 1'b1;
    #(3.0 * SCAN_PERIOD);
    @(posedge clk_rx);
    #(0.1);
    start_counts();
    test_mode = 1'b1;
    #(20.0 * SYS_PERIOD);
    check("gate closing", 0, 4, 0, 4, 0, 1000);
    #(10.0 * SCAN_PERIOD);
    start_counts();
    #(8.0 * SCAN_PERIOD);
    check("gates closed, ring on clk_scan", 0, 0, 0, 0, 7, 9);
    @(negedge clk_scan);
    scan_run = 1'b0;
    #(SCAN_PERIOD);

    // Step 2: shift.
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    shift("first load", SHIFT_PULSES);

    // Step 3: leave shift.
    #(SCAN_PERIOD);
    scan_en = 1'b0;
    #(SCAN_PERIOD);

    // Step 4: captures over the phases of both functional clocks, each after a load of its select.
    expected_triggers = 4 * ((RX_PS + PHASE_STEP - 1) / PHASE_STEP + (1000 + PHASE_STEP - 1) / PHASE_STEP);
    for (int step = 0; step * PHASE_STEP < RX_PS; step++) begin
      for (int select = 0; select < 4; select++) begin
        load(2'(select));
        capture(2'(select), 1'b1, step * PHASE_STEP / 1000.0);
      end
    end
    for (int step = 0; step * PHASE_STEP < 1000; step++) begin
      for (int select = 0; select < 4; select++) begin
        load(2'(select));
        capture(2'(select), 1'b0, step * PHASE_STEP / 1000.0);
      end
    end

    // Ring pattern: TEST_CAPTURE at 0 and one clk_scan pulse.
    load(2'b00);
    start_counts();
    scan_single = 1'b1;
    #(3.0 * SCAN_PERIOD);
    check("ring capture", 0, 0, 0, 0, 1, 1);

    // Step 5: unload.
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    shift("unload", SHIFT_PULSES);

    // Step 6: leave test. clk_scan stays stopped, so the ring mux must return without it.
    #(SCAN_PERIOD);
    scan_en = 1'b0;
    #(SCAN_PERIOD);
    test_mode = 1'b0;
    #(10.0 * RING_PERIOD);

    start_counts();
    #(window);
    check_free_run("back in func", window);

    // SUMMARY
    for (int domain = 0; domain < 2; domain++) begin
      if (shapes[domain] == 0) begin
        $display("%s capture pulses: no pair of pulses measured", name(domain));
      end else begin
        $display("%s capture pulse pairs: %0d, high %0.1f to %0.1f ps, low between %0.1f to %0.1f ps, spacing %0.1f to %0.1f ps",
                 name(domain), shapes[domain], ps(capture_high_min[domain]), ps(capture_high_max[domain]),
                 ps(capture_low_min[domain]), ps(capture_low_max[domain]), ps(spacing_min[domain]),
                 ps(spacing_max[domain]));
      end
      $display("%s insertion from the pin in func: %0.1f to %0.1f ps, mean %0.1f ps over %0d edges",
               name(domain), ps(insertion_min[domain]), ps(insertion_max[domain]),
               insertion_count[domain] ? ps(insertion_sum[domain] / insertion_count[domain]) : 0.0,
               insertion_count[domain]);
    end
    for (int domain = 0; domain < 3; domain++) begin
      $display("%s shortest phases in test: high %0.1f ps, low %0.1f ps; shortest func phase %0.1f ps (%0.1f%% of the half period)",
               name(domain), ps(shortest_high[domain]), ps(shortest_low[domain]),
               ps(shortest_reference[domain]), 100.0 * shortest_reference[domain] / (period(domain) / 2.0));
    end
    for (int domain = 0; domain < 3; domain++) begin
      $display("%s failures: %0d unknown, %0d narrow phase, %0d pulse count, %0d spacing, %0d pulse shape",
               name(domain), failures[domain][UNKNOWN], failures[domain][NARROW], failures[domain][COUNT],
               failures[domain][SPACING], failures[domain][SHAPE]);
    end
    $display("%0d capture triggers, %0d rx, %0d sys and %0d ring leaves, %0d errors", triggers, RX_LEAVES,
             SYS_LEAVES, RING_LEAVES, errors);
    if (errors == 0 && triggers == expected_triggers) begin
      $display("OCC GATE CHECK PASS");
    end else begin
      $display("OCC GATE CHECK FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(1.0e6);
    $display("OCC GATE CHECK FAIL watchdog");
    $finish;
  end

endmodule
