`timescale 1ps/1fs

`ifndef RX_PERIOD_PS
`define RX_PERIOD_PS 903
`endif

// EDGE MONITOR
module pulse_monitor #(
  parameter string NAME     = "clock",
  parameter real   MIN_PS   = 0.0,
  parameter int    MAX_KEEP = 64
) (
  input logic clk
);

  int      rises;
  int      short_pulses;
  int      unknown_edges;
  bit      armed;                  // unknown levels count as failures
  bit      known;
  realtime last_edge;
  realtime rise_time [MAX_KEEP];
  realtime fall_time [MAX_KEEP];
  int      falls;

  task automatic clear();
    rises = 0;
    falls = 0;
  endtask

  initial begin
    rises         = 0;
    falls         = 0;
    short_pulses  = 0;
    unknown_edges = 0;
    armed         = 0;
    known         = 0;
  end

  always @(clk) begin
    if (clk !== 1'b0 && clk !== 1'b1) begin
      known = 0;
      if (armed) begin
        unknown_edges++;
        $display("FAIL %s unknown level at %0.1f ps", NAME, $realtime);
      end
    end else begin
      if (known && ($realtime - last_edge) < MIN_PS) begin
        short_pulses++;
        $display("FAIL %s %s pulse of %0.1f ps at %0.1f ps", NAME, clk ? "low" : "high",
                 $realtime - last_edge, $realtime);
      end
      if (clk) begin
        if (rises < MAX_KEEP) begin
          rise_time[rises] = $realtime;
        end
        rises++;
      end else begin
        if (falls < MAX_KEEP) begin
          fall_time[falls] = $realtime;
        end
        falls++;
      end
      known     = 1;
      last_edge = $realtime;
    end
  end

endmodule

// TESTBENCH
module occ_check_tb;

  // CLOCKS
  localparam real RX_PERIOD   = `RX_PERIOD_PS;
  localparam real SYS_PERIOD  = 1000.0;
  localparam real RING_PERIOD = 5000.0;
  localparam real SCAN_PERIOD = 10000.0;
  localparam real MARGIN      = 0.95;   // shortest pulse, as a share of the functional half period

  localparam int  SHIFT_PULSES = 24;
  localparam real PHASE_STEP   = 11.0;

  logic       clk_rx   = 1'b0;
  logic       clk_sys  = 1'b0;
  logic       clk_ring = 1'b0;
  logic       clk_scan = 1'b0;
  logic       scan_run = 1'b0;
  logic       scan_single = 1'b0;
  logic       test_mode;
  logic       scan_en;
  logic       test_capture;
  logic [1:0] capture_select;
  wire        rx_root;
  wire        sys_root;
  wire        ring_root;

  int         errors = 0;
  int         triggers = 0;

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

  // DEVICES
  occ u_occ_rx (
    .functional_clk (clk_rx),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_capture   (test_capture),
    .capture_select (capture_select[0]),
    .clk_out        (rx_root)
  );

  occ u_occ_sys (
    .functional_clk (clk_sys),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .test_capture   (test_capture),
    .capture_select (capture_select[1]),
    .clk_out        (sys_root)
  );

  clock_mux u_ring_mux (
    .clk_a    (clk_ring),
    .clk_b    (clk_scan),
    .select_b (test_mode),
    .clk_out  (ring_root)
  );

  pulse_monitor #(.NAME("rx"), .MIN_PS(MARGIN * RX_PERIOD / 2.0)) u_rx_monitor (.clk(rx_root));
  pulse_monitor #(.NAME("sys"), .MIN_PS(MARGIN * SYS_PERIOD / 2.0)) u_sys_monitor (.clk(sys_root));
  pulse_monitor #(.NAME("ring"), .MIN_PS(MARGIN * RING_PERIOD / 2.0)) u_ring_monitor (.clk(ring_root));

  // CHECKS
  task automatic clear_counts();
    u_rx_monitor.clear();
    u_sys_monitor.clear();
    u_ring_monitor.clear();
  endtask

  task automatic expect_count(input string what, input int seen, input int low, input int high);
    if (seen < low || seen > high) begin
      errors++;
      $display("FAIL %s: %0d pulses, expected %0d to %0d", what, seen, low, high);
    end
  endtask

  task automatic expect_free_run(input string what, input int seen, input realtime window,
                                 input real period);
    int nominal;
    nominal = $rtoi(window / period);
    expect_count(what, seen, nominal - 1, nominal + 1);
  endtask

  // Two pulses of the functional period, or none.
  task automatic expect_capture(input string what, input int rises, input int falls,
                                input realtime rise0, input realtime rise1,
                                input realtime fall0, input realtime fall1,
                                input bit selected, input real period);
    if (!selected) begin
      expect_count(what, rises, 0, 0);
    end else if (rises != 2 || falls != 2) begin
      errors++;
      $display("FAIL %s: %0d pulses after trigger %0d, expected 2", what, rises, triggers);
    end else begin
      if (rise1 - rise0 < period - 1.0 || rise1 - rise0 > period + 1.0) begin
        errors++;
        $display("FAIL %s: pulses %0.1f ps apart, expected %0.1f", what, rise1 - rise0, period);
      end
      if (fall0 - rise0 < period / 2.0 - 1.0 || fall1 - rise1 < period / 2.0 - 1.0) begin
        errors++;
        $display("FAIL %s: capture pulse shorter than half of %0.1f ps", what, period);
      end
    end
  endtask

  task automatic stop_scan_clock();
    @(negedge clk_scan);
    scan_run = 1'b0;
    #(SCAN_PERIOD);
  endtask

  task automatic start_scan_clock();
    #(SCAN_PERIOD);
    scan_run = 1'b1;
  endtask

  task automatic shift(input string what);
    clear_counts();
    repeat (SHIFT_PULSES) @(negedge clk_scan);
    #(SCAN_PERIOD / 4.0);
    expect_count({what, " rx"}, u_rx_monitor.rises, SHIFT_PULSES, SHIFT_PULSES);
    expect_count({what, " sys"}, u_sys_monitor.rises, SHIFT_PULSES, SHIFT_PULSES);
    expect_count({what, " ring"}, u_ring_monitor.rises, SHIFT_PULSES, SHIFT_PULSES);
  endtask

  task automatic capture(input logic [1:0] select, input bit on_rx, input real phase);
    capture_select = select;
    #(2.0 * SYS_PERIOD);
    if (on_rx) begin
      @(posedge clk_rx);
    end else begin
      @(posedge clk_sys);
    end
    #(phase);
    clear_counts();
    test_capture = 1'b1;
    #(10000.0);
    test_capture = 1'b0;
    #(10000.0);
    triggers++;
    expect_capture("capture rx", u_rx_monitor.rises, u_rx_monitor.falls,
                   u_rx_monitor.rise_time[0], u_rx_monitor.rise_time[1],
                   u_rx_monitor.fall_time[0], u_rx_monitor.fall_time[1], select[0], RX_PERIOD);
    expect_capture("capture sys", u_sys_monitor.rises, u_sys_monitor.falls,
                   u_sys_monitor.rise_time[0], u_sys_monitor.rise_time[1],
                   u_sys_monitor.fall_time[0], u_sys_monitor.fall_time[1], select[1], SYS_PERIOD);
    expect_count("capture ring", u_ring_monitor.rises, 0, 0);
  endtask

  // TESTER SEQUENCE
  initial begin
    realtime window;
    $display("clk_rx period %0.1f ps", RX_PERIOD);
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    test_capture   = 1'b0;
    capture_select = 2'b00;

    // Power-up in func with clk_scan stopped. The roots must settle within a few cycles.
    #(8.0 * SYS_PERIOD);
    u_rx_monitor.armed  = 1;
    u_sys_monitor.armed = 1;
    #(3.0 * RING_PERIOD);
    u_ring_monitor.armed = 1;
    if (rx_root === 1'bx || sys_root === 1'bx || ring_root === 1'bx) begin
      errors++;
      $display("FAIL a clock root is still unknown after power-up");
    end

    window = 200000.0;
    clear_counts();
    #(window);
    expect_free_run("func rx", u_rx_monitor.rises, window, RX_PERIOD);
    expect_free_run("func sys", u_sys_monitor.rises, window, SYS_PERIOD);
    expect_free_run("func ring", u_ring_monitor.rises, window, RING_PERIOD);

    // Step 1: enter test with the functional clocks and clk_scan running.
    scan_run = 1'b1;
    #(3.0 * SCAN_PERIOD);
    @(posedge clk_rx);
    #(100.0);
    clear_counts();
    test_mode = 1'b1;
    #(20.0 * SYS_PERIOD);
    expect_count("gate closing rx", u_rx_monitor.rises, 0, 4);
    expect_count("gate closing sys", u_sys_monitor.rises, 0, 4);
    #(10.0 * SCAN_PERIOD);
    clear_counts();
    #(8.0 * SCAN_PERIOD);
    expect_count("ring on clk_scan", u_ring_monitor.rises, 7, 9);
    expect_count("rx closed", u_rx_monitor.rises, 0, 0);
    expect_count("sys closed", u_sys_monitor.rises, 0, 0);

    // Step 2: shift, with clk_scan low for a period around the scan_en edge.
    stop_scan_clock();
    scan_en = 1'b1;
    start_scan_clock();
    shift("load");

    // Step 3: leave shift.
    stop_scan_clock();
    scan_en = 1'b0;
    #(SCAN_PERIOD);

    // Step 4: captures over the phases of both functional clocks, with every select.
    for (real phase = 0.0; phase < RX_PERIOD; phase += PHASE_STEP) begin
      for (int select = 0; select < 4; select++) begin
        capture(2'(select), 1'b1, phase);
      end
    end
    for (real phase = 0.0; phase < SYS_PERIOD; phase += PHASE_STEP) begin
      for (int select = 0; select < 4; select++) begin
        capture(2'(select), 1'b0, phase);
      end
    end

    // Ring pattern: TEST_CAPTURE at 0 and one clk_scan pulse.
    capture_select = 2'b00;
    clear_counts();
    scan_single = 1'b1;
    #(3.0 * SCAN_PERIOD);
    expect_count("ring capture ring", u_ring_monitor.rises, 1, 1);
    expect_count("ring capture rx", u_rx_monitor.rises, 0, 0);
    expect_count("ring capture sys", u_sys_monitor.rises, 0, 0);

    // Step 5: unload.
    #(SCAN_PERIOD);
    scan_en = 1'b1;
    start_scan_clock();
    shift("unload");

    // Step 6: leave test. clk_scan stays stopped, so the ring mux must return without it.
    stop_scan_clock();
    scan_en = 1'b0;
    #(SCAN_PERIOD);
    test_mode = 1'b0;
    #(10.0 * RING_PERIOD);

    window = 200000.0;
    clear_counts();
    #(window);
    expect_free_run("back in func rx", u_rx_monitor.rises, window, RX_PERIOD);
    expect_free_run("back in func sys", u_sys_monitor.rises, window, SYS_PERIOD);
    expect_free_run("back in func ring", u_ring_monitor.rises, window, RING_PERIOD);

    errors += u_rx_monitor.short_pulses + u_sys_monitor.short_pulses + u_ring_monitor.short_pulses;
    errors += u_rx_monitor.unknown_edges + u_sys_monitor.unknown_edges + u_ring_monitor.unknown_edges;
    $display("%0d capture triggers, %0d errors", triggers, errors);
    if (errors == 0) begin
      $display("OCC CHECK PASS");
    end else begin
      $display("OCC CHECK FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(100.0e6);
    $display("OCC CHECK FAIL watchdog");
    $finish;
  end

endmodule
