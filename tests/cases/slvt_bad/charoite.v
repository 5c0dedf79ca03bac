module charoite (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;

 SDFHx1_ASAP7_75t_R \state[0]$_DFF_P_  (.CLK(clk),
    .D(a),
    .QN(n1),
    .SE(1'b0),
    .SI(1'b0));
 INVx2_ASAP7_75t_SL _1_ (.A(n1),
    .Y(n2));
 BUFx4_ASAP7_75t_SL _2_ (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_L _3_ (.A(n3),
    .Y(y));
endmodule
