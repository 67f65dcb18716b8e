// Small netlist for the power report cases
module small (clk, ring_clk, d, q, ring_q);
 input clk;
 input ring_clk;
 input d;
 output q;
 output ring_q;
 wire n1;
 wire clk_leaf;
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_leaf));
 BUFx2_ASAP7_75t_R hold1 (.A(d),
    .Y(n1));
 SDFHx1_ASAP7_75t_R r1 (.CLK(clk_leaf),
    .D(n1),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q));
 SDFHx1_ASAP7_75t_SL r2 (.CLK(ring_clk),
    .D(d),
    .SE(1'b0),
    .SI(1'b0),
    .QN(ring_q));
endmodule
