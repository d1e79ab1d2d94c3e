`timescale 1ns/1ps

`ifndef RX_PERIOD_PS
`define RX_PERIOD_PS 903
`endif

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam real RX_PERIOD   = `RX_PERIOD_PS / 1000.0;
  localparam real SYS_PERIOD  = 1.0;
  localparam real RING_PERIOD = 5.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int  MAX_CYCLES  = 8192;

  // PORTS
  logic        clk_rx = 1'b0;
  logic        clk_sys = 1'b0;
  logic        clk_ring = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_rx_n = 1'b1;
  logic        rst_sys_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [23:0] rx_data = '0;
  logic        axis_tready = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_capture = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [63:0] axis_tdata;
  wire         axis_tvalid;
  wire         axis_tlast;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  wire  [15:0] scan_out;

  ripple_lm dut (
    .clk_rx         (clk_rx),
    .rst_rx_n       (rst_rx_n),
    .rx_data_0      (rx_data),
    .rx_data_1      (rx_data),
    .rx_data_2      (rx_data),
    .rx_data_3      (rx_data),
    .rx_data_4      (rx_data),
    .rx_data_5      (rx_data),
    .rx_data_6      (rx_data),
    .rx_data_7      (rx_data),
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

  // FUNCTIONAL CLOCKS
  bit functional_run = 1'b1;

  initial forever begin
    #(RX_PERIOD / 2.0);
    clk_rx = functional_run & ~clk_rx;
  end

  initial forever begin
    #(SYS_PERIOD / 2.0);
    clk_sys = functional_run & ~clk_sys;
  end

  initial forever begin
    #(RING_PERIOD / 2.0);
    clk_ring = functional_run & ~clk_ring;
  end

  task automatic scan_pulse();
    #(SCAN_PERIOD / 2.0) clk_scan = 1'b1;
    #(SCAN_PERIOD / 2.0) clk_scan = 1'b0;
  endtask

  // STREAMS
  int          length [CHAINS];
  int          cycles;
  bit          stream_in  [CHAINS][MAX_CYCLES];
  logic        stream_out [CHAINS][MAX_CYCLES];
  int unsigned seed = 1;
  int          failures = 0;

  initial begin
    int longest;
    int value;
    int compared;
    int mismatches;
    bit expected;

    $display("clk_rx period %0.1f ps", RX_PERIOD * 1000.0);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value) || value < 1) begin
        $display("chain %0d has no length", c);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[c] = value;
      longest = length[c] > longest ? length[c] : longest;
    end

    // The stream runs for twice the longest chain, so that every chain
    // unloads at least one whole load of it.
    cycles = 2 * longest;
    if (cycles > MAX_CYCLES) begin
      $display("chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < cycles; k++) begin
        stream_in[c][k] = 1'($urandom);
      end
    end

    // TEST ENTRY
    // Functional clocks run while test_mode rises. The OCCs close their gates,
    // and the ring clock mux hands over to clk_scan.
    #(4 * RING_PERIOD);
    test_mode = 1'b1;
    repeat (8) scan_pulse();
    #(4 * RING_PERIOD);
    functional_run = 1'b0;
    #(2 * RING_PERIOD);

    #(SCAN_PERIOD) scan_en = 1'b1;
    #(SCAN_PERIOD);

    // SHIFT
    // scan_in changes a quarter period after the falling edge, and scan_out
    // is strobed a quarter period before the rising edge, when flops of both
    // edges have settled.
    for (int k = 0; k < cycles; k++) begin
      #(SCAN_PERIOD / 4.0);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream_in[c][k];
      end
      #(SCAN_PERIOD / 4.0);
      for (int c = 0; c < CHAINS; c++) begin
        stream_out[c][k] = scan_out[c];
      end
      #(SCAN_PERIOD / 4.0) clk_scan = 1'b1;
      #(SCAN_PERIOD / 4.0) clk_scan = 1'b0;
    end

    #(SCAN_PERIOD) scan_en = 1'b0;

    // COMPARISON
    // Each flop has only QN, so a bit comes out of a chain of L flops L
    // cycles after it went in, inverted when L is odd.
    for (int c = 0; c < CHAINS; c++) begin
      compared = 0;
      mismatches = 0;
      for (int k = length[c]; k < cycles; k++) begin
        expected = stream_in[c][k - length[c]] ^ length[c][0];
        compared++;
        if (stream_out[c][k] !== expected) begin
          if (mismatches == 0) begin
            $display("chain %0d: first mismatch at cycle %0d, scan_out %b, expected %b",
                     c, k, stream_out[c][k], expected);
          end
          mismatches++;
        end
      end
      $display("chain %2d: %5d flops, %5d bits compared, %5d mismatches", c, length[c], compared, mismatches);
      if (mismatches > 0) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d of %0d chains)", failures, CHAINS);
    end
    $finish;
  end

endmodule
