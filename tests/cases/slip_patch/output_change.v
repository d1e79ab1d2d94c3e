module top (a,
    b,
    c,
    clk,
    q0,
    q1,
    y);
 input a;
 input b;
 input c;
 input clk;
 output q0;
 output q1;
 output y;

 wire _0_;

 NAND2xp33_ASAP7_75t_R _1_ (.A(a),
    .B(b),
    .Y(_0_));
 NAND2xp33_ASAP7_75t_R _2_ (.A(b),
    .B(c),
    .Y(y));
 DFFHQNx1_ASAP7_75t_R \state[0]$_DFF_P_  (.CLK(clk),
    .D(_0_),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_R \state[1]$_DFF_P_  (.CLK(clk),
    .D(c),
    .QN(q1));
endmodule
