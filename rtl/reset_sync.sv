// Reset synchronizer, asserted at once and released after two rising edges.
module reset_sync (
  input  logic clk,
  input  logic reset_n,      // asynchronous, active low
  input  logic test_mode,
  output logic reset,        // active high, released synchronously
  output logic synchronized  // active high, the synchronizer's own output in every mode
);

  logic stage1;
  logic stage2;

  // These are the only asynchronous-reset flops of the design, so they stay off the scan chains.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // In test the pin drives the reset directly, so that the tester controls it.
  assign reset = test_mode ? ~reset_n : stage2;

  // Output gates use this one, so that no path runs from the pin through the bypass to a port.
  assign synchronized = stage2;

endmodule
