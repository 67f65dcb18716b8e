syn-1: first whole synthesis
============================

Commit 9fa2c05 (RTL), synthesis script of commit b64e6cb, slow corner, LVT and RVT cells, 8 threads.

The first whole synthesis gave 38,694 standard cells (5,861.4 um2), 9,688 flops and 69 clock gates, with
the eight SRAMs at 11,573.4 um2 of Liberty area. The synthesis tool's layout estimate met 833 ps by
0.9 ps, but with ideal clocks the worst path missed by 91.0 ps::

    Endpoint u_softmax.g_lane[2].u_exp2.step_product[16]$_DFF_P_/D, slack -90.9667
    Path from u_qbuf.read_pair$_DFFE_PP_/QN to u_scorer.gen_cluster[5].u_cluster.gen_lane[2].u_lane.product_reg[6]$_DFF_P_/D: ... slack 0.858
       290.375  121.8143   125.884   157  INVx13_ASAP7_75t_L (_66019_)

Two causes were read from the paths. The exponent unit built its 18 x 4 interpolation product as one
stage of adders, and a single pair-select register drove 157 loads into every lane's significand product,
which was a ripple of full adders after the late query SRAM data. Two reads past the end of a vector in the
shift stage (SV-276) and a sorter register without reset (FLOW-064) were also reported.

The fix (commit 6bca5a5) precomputes the table step's multiples in the exponent unit and selects them
with the fraction bits, replicates the pair select per byte lane, builds the lane product from
precomputed key multiples, splits the shifter, and resets the sorter's source register.

========================  ============  ============
Figure                    syn-1         trial-64
========================  ============  ============
standard cells            38,694        38,867
flops                     9,688         9,962
worst ideal-clock slack   -91.0 ps      -64.5 ps
layout estimate           +0.9 ps       +0.2 ps
========================  ============  ============

The ideal-clock figure leaves out the buffering that placement adds on high-fanout registers, so the
placement runs, not this figure, judge the stage depth.
