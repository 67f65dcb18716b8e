// Netlist with a behavioural statement
module bad_line (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 reg state;
 BUFx2_ASAP7_75t_R hold1 (.A(d),
    .Y(n1));
 SDFHx1_ASAP7_75t_R r1 (.CLK(clk),
    .D(n1),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q));
endmodule
