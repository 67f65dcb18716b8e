// Hold chain that ends on a cell without a LEF
module bad_end (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 wire n2;
 wire n3;
 BUFx2_ASAP7_75t_R input1 (.A(d),
    .Y(n1));
 BUFx2_ASAP7_75t_R hold1 (.A(n1),
    .Y(n2));
 DELAYx9_ASAP7_75t_R u_delay (.A(n2),
    .Y(n3));
 SDFHx1_ASAP7_75t_R r1 (.CLK(clk),
    .D(n3),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q));
endmodule
