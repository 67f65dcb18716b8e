Power of level bse_u60 on u60-1 by kind
---------------------------------------

Report clone-7178f3a/build/u60/power-u60/power/instances.tsv and the netlist clone-7178f3a/build/u60/pnr/bse_final.v. Column added is the sign-off configuration's macro_mw per SRAM, which the report's total holds and its instance table does not. The clock tree is every buffer, inverter and clock gate on the network traced from clk and ring_clk; register and SRAM clock pins count with their cells.

============  ======  ===========  ============  ==========  ========  ========  =======
kind           cells  internal mW  switching mW  leakage mW  added mW  total mW  share %
============  ======  ===========  ============  ==========  ========  ========  =======
SRAM               8       25.843         0.241       1.031    24.000    51.115     71.1
registers      10038        8.068         1.445       0.039     0.000     9.552     13.3
clock tree       598        1.259         1.965       0.019     0.000     3.244      4.5
hold cells      7040        0.501         0.273       0.012     0.000     0.786      1.1
wire buffers     979        0.045         0.199       0.003     0.000     0.247      0.3
logic         337515        2.911         3.765       0.259     0.000     6.935      9.6
sum           356178       38.626         7.888       1.365    24.000    71.879    100.0
============  ======  ===========  ============  ==========  ========  ========  =======

Clock tree of level bse_u60 on u60-1, by cell
---------------------------------------------

=====================  =====  ===========  ============  ==========  ========
clock tree, by cell    cells  internal mW  switching mW  leakage mW  total mW
=====================  =====  ===========  ============  ==========  ========
tree buffers (clkbuf)    521        1.199         1.939       0.019     3.157
SRAM clock buffers         8        0.017         0.005       0.000     0.021
clock gates               69        0.044         0.022       0.000     0.066
=====================  =====  ===========  ============  ==========  ========

Logic of level bse_u60 on u60-1, by instance name
-------------------------------------------------

===================  ======  ===========  ============  ==========  ========
logic, by name        cells  internal mW  switching mW  leakage mW  total mW
===================  ======  ===========  ============  ==========  ========
rebuffer               2441        0.049         0.306       0.147     0.501
remap                  2932        0.266         0.318       0.026     0.611
input port buffers      664        0.121         0.305       0.002     0.429
output port buffers      71        0.001         0.006       0.000     0.007
load_slew               189        0.001         0.005       0.002     0.008
spare cells             912        0.000         0.000       0.001     0.001
taps                   3709        0.000         0.000       0.000     0.000
fillers and decaps   300356        0.000         0.000       0.000     0.000
tie cells                58        0.000         0.000       0.000     0.000
synthesized cells     26183        2.472         2.826       0.081     5.379
===================  ======  ===========  ============  ==========  ========

Leakage of level bse_u60 on u60-1 outside the SRAMs, by threshold voltage
-------------------------------------------------------------------------

=============  ======  ==========
threshold       cells  leakage mW
=============  ======  ==========
SLVT             2606       0.215
LVT              3654       0.042
RVT             45845       0.077
taps, fillers  304065       0.000
sum            356170       0.334
=============  ======  ==========

Checks of level bse_u60 on u60-1
--------------------------------

=======================================  ======
figure                                       mW
=======================================  ======
total, sum of kinds                      71.879
total, report                            71.879
internal, report                         38.626
internal, sum of instances               38.626
switching, report                         7.888
switching, sum of instances               7.888
leakage, report                           1.365
leakage, sum of instances                 1.365
SRAM, report's macro_power_mw            51.115
registers, report's sequential_power_mw   9.552
clock tree, report's clock_power_mw       3.244
=======================================  ======
