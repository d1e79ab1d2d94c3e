module top (clk,
    d,
    q0,
    q1,
    x,
    z);
 input clk;
 input d;
 output q0;
 output q1;
 input [24:0] x;
 output z;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;

 AND5x1_ASAP7_75t_R _10_ (.A(x[0]),
    .B(x[1]),
    .C(x[2]),
    .D(x[3]),
    .E(x[4]),
    .Y(_00_));
 AND5x1_ASAP7_75t_R _11_ (.A(x[5]),
    .B(x[6]),
    .C(x[7]),
    .D(x[8]),
    .E(x[9]),
    .Y(_01_));
 AND5x1_ASAP7_75t_R _12_ (.A(x[10]),
    .B(x[11]),
    .C(x[12]),
    .D(x[13]),
    .E(x[14]),
    .Y(_02_));
 AND5x1_ASAP7_75t_R _13_ (.A(x[15]),
    .B(x[16]),
    .C(x[17]),
    .D(x[18]),
    .E(x[19]),
    .Y(_03_));
 AND5x1_ASAP7_75t_R _14_ (.A(x[20]),
    .B(x[21]),
    .C(x[22]),
    .D(x[23]),
    .E(x[24]),
    .Y(_04_));
 AND5x1_ASAP7_75t_R _15_ (.A(_00_),
    .B(_01_),
    .C(_02_),
    .D(_03_),
    .E(_04_),
    .Y(_05_));
 DFFHQNx1_ASAP7_75t_R \hold_q$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_R \match_q$_DFF_P_  (.CLK(clk),
    .D(_05_),
    .QN(q1));
 BUFx2_ASAP7_75t_R _20_ (.A(_05_),
    .Y(z));
endmodule
