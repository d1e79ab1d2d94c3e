// Behavioural models of the kit's flops and clock gate, which update as RTL does.
//
// The kit's models are UDP tables, which Verilator updates at once at the edge. Without delays a flop behind a
// clock gate then took its neighbour's new value, and a chain lost bits there. These flops update by nonblocking
// assignment, after the gated clocks have risen.

`define PLAIN_FLOP(name, edge) \
  module name (QN, D, CLK); \
    output reg QN; \
    input D, CLK; \
    always @(edge CLK) QN <= ~D; \
  endmodule

`define SCAN_FLOP(name, edge) \
  module name (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    always @(edge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R, posedge)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R, posedge)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R, posedge)
`PLAIN_FLOP(DFFLQNx1_ASAP7_75t_R, negedge)
`PLAIN_FLOP(DFFLQNx2_ASAP7_75t_R, negedge)
`PLAIN_FLOP(DFFLQNx3_ASAP7_75t_R, negedge)

`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// A low SETN wins over a low RESETN, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end
endmodule

// The latch is open while CLK is low.
`define CLOCK_GATE(name) \
  module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg enabled; \
    always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE; \
    assign GCLK = CLK & enabled; \
  endmodule

// The clock tree upsizes the OCCs' gates.
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
