`timescale 1ps/1fs

`ifndef RX_PERIOD_PS
`define RX_PERIOD_PS 903
`endif

module reset_x_tb;

  localparam real RX_PERIOD   = `RX_PERIOD_PS;
  localparam real SYS_PERIOD  = 1000.0;
  localparam real RING_PERIOD = 5000.0;
  localparam real RESET_PS    = 21000.0;
  localparam int  RUN_CYCLES  = 200;

  // PORTS
  logic        clk_rx   = 1'b0;
  logic        clk_sys  = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_rx_n;
  logic        rst_sys_n;
  logic        rst_ring_n;
  logic [23:0] rx_data = '0;
  logic        axis_tready = 1'b1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        clk_scan = 1'b0;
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

  int          errors = 0;
  bit          checking = 0;

  always #(RX_PERIOD / 2.0) clk_rx = ~clk_rx;
  always #(SYS_PERIOD / 2.0) clk_sys = ~clk_sys;
  always #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;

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

  // FOUR-STATE CHECK
  task automatic check_outputs(input string when);
    // Icarus once read X from the concatenation while every bit was 0, so
    // each output is tested on its own.
    if ($isunknown(axis_tvalid) || $isunknown(axis_tlast) || $isunknown(ring_out_valid) || $isunknown(scan_out)) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL %s at %0.1f ns: tvalid %b tlast %b ring_out_valid %b scan_out %h", when,
                 $realtime / 1000.0, axis_tvalid, axis_tlast, ring_out_valid, scan_out);
      end
    end
  endtask

  always @(axis_tvalid or axis_tlast or ring_out_valid or scan_out) begin
    if (checking) begin
      check_outputs("output change");
    end
  end

  always @(posedge clk_sys) begin
    if (checking) begin
      check_outputs("clk_sys edge");
    end
  end

  always @(posedge clk_ring) begin
    if (checking) begin
      check_outputs("clk_ring edge");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        errors++;
        $display("FAIL unknown ring_out_data at %0.1f ns", $realtime / 1000.0);
      end
    end
  end

  // RING ACCESS
  task automatic ring_read(input logic [7:0] addr, input logic [31:0] expected);
    logic [7:0] beats [7];
    logic [7:0] response [7];
    int         count;
    int         waited;
    beats = '{8'h00, 8'h00, addr, 8'h00, 8'h00, 8'h00, 8'h00};
    foreach (beats[i]) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = beats[i];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    count  = 0;
    waited = 0;
    while (count < 7 && waited < 40) begin
      @(posedge clk_ring);
      waited++;
      if (ring_out_valid === 1'b1) begin
        response[count] = ring_out_data;
        count++;
      end else if (count != 0) begin
        waited = 40;
      end
    end
    if (count != 7) begin
      errors++;
      $display("FAIL read of 0x%02h: no whole response", addr);
    end else if (response[1] !== 8'h02 || response[2] !== addr
                 || {response[6], response[5], response[4], response[3]} !== expected) begin
      errors++;
      $display("FAIL read of 0x%02h: command %h data %h, expected 02 and %h", addr, response[1],
               {response[6], response[5], response[4], response[3]}, expected);
    end
  endtask

  // SEQUENCE
  initial begin
    #1.0;
    rst_rx_n   = 1'b0;
    rst_sys_n  = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_PS);
    rst_rx_n   = 1'b1;
    rst_sys_n  = 1'b1;
    rst_ring_n = 1'b1;
    checking   = 1;
    check_outputs("reset release");

    repeat (RUN_CYCLES) @(posedge clk_ring);

    ring_read(8'h00, 32'h524C0001);
    ring_read(8'h02, 32'h0);
    ring_read(8'h42, 32'h0);
    ring_read(8'h43, 32'h0);
    ring_read(8'h60, 32'h0);
    ring_read(8'h81, 32'h0);
    ring_read(8'h82, 32'h0);
    repeat (10) @(posedge clk_ring);

    if (errors == 0) begin
      $display("RESET X CHECK PASS");
    end else begin
      $display("%0d errors", errors);
      $display("RESET X CHECK FAIL");
    end
    $finish;
  end

  initial begin
    #(20.0e6);
    $display("RESET X CHECK FAIL watchdog");
    $finish;
  end

endmodule
