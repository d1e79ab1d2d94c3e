// Top-level bench with the timestamp started at +time_start, for runs that must cross a far carry.
module timestamp_preset_tb;

  ripple_lm_tb bench ();

  // The count is forced from the first falling clk_rx edge after four rising edges out of the first rx
  // reset, when the reset synchronizer has released, to the next falling edge. Verilator returns a
  // released variable to its last assigned value, so the force spans one rising edge, at which the
  // register takes the forced value plus one and counts on from there.
  initial begin : preset
    longint start;
    if ($value$plusargs("time_start=%d", start)) begin
      wait (bench.rst_rx_n === 1'b0);
      @(posedge bench.rst_rx_n);
      repeat (4) @(posedge bench.clk_rx);
      @(negedge bench.clk_rx);
      force bench.dut.u_timestamp.count = 47'(start);
      @(negedge bench.clk_rx);
      release bench.dut.u_timestamp.count;
    end
  end

endmodule
