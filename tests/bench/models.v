// Behavioural models of the kit cells and the log RAM that the RTL instantiates, for Verilator.

module AND2x2_ASAP7_75t_R (output Y, input A, input B);
  assign Y = A & B;
endmodule

module OR2x2_ASAP7_75t_R (output Y, input A, input B);
  assign Y = A | B;
endmodule

// The latch is open while CLK is low, as in the cell.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open_state;

  always_latch begin
    if (!CLK) open_state = ENA | SE;
  end

  assign GCLK = CLK & open_state;
endmodule

// Single-port RAM with plain writes and the old word on a write's read port.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);
  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end
endmodule
