Power of bse by kind
--------------------

Report build/signoff-full/power/instances.tsv and the netlist build/pnr/bse_final.v. Column added is the sign-off configuration's macro_mw per SRAM, which the report's total holds and its instance table does not. The clock tree is every buffer, inverter and clock gate on the network traced from clk and ring_clk; register and SRAM clock pins count with their cells.

============  ======  ===========  ============  ==========  ========  ========  =======
kind           cells  internal mW  switching mW  leakage mW  added mW  total mW  share %
============  ======  ===========  ============  ==========  ========  ========  =======
SRAM               8       25.843         0.265       1.031    24.000    51.139     71.8
registers      10055        8.098         1.447       0.039     0.000     9.584     13.5
clock tree       611        1.390         1.965       0.020     0.000     3.375      4.7
hold cells      2320        0.235         0.145       0.003     0.000     0.383      0.5
wire buffers       0        0.000         0.000       0.000     0.000     0.000      0.0
logic         617910        2.733         3.927       0.085     0.000     6.744      9.5
sum           630904       38.298         7.748       1.180    24.000    71.225    100.0
============  ======  ===========  ============  ==========  ========  ========  =======

Clock tree of bse, by cell
--------------------------

=====================  =====  ===========  ============  ==========  ========
clock tree, by cell    cells  internal mW  switching mW  leakage mW  total mW
=====================  =====  ===========  ============  ==========  ========
tree buffers (clkbuf)    534        1.294         1.822       0.020     3.136
SRAM clock buffers         8        0.045         0.097       0.000     0.142
clock gates               69        0.051         0.046       0.001     0.097
=====================  =====  ===========  ============  ==========  ========

Logic of bse, by instance name
------------------------------

===================  ======  ===========  ============  ==========  ========
logic, by name        cells  internal mW  switching mW  leakage mW  total mW
===================  ======  ===========  ============  ==========  ========
rebuffer               3034        0.064         0.436       0.040     0.539
remap                  2481        0.145         0.208       0.006     0.359
input port buffers      662        0.124         0.302       0.002     0.428
output port buffers      71        0.002         0.009       0.000     0.011
load_slew                16        0.001         0.003       0.000     0.004
spare cells            1116        0.000         0.000       0.001     0.001
taps                   4580        0.000         0.000       0.000     0.000
fillers and decaps   579666        0.000         0.000       0.000     0.000
tie cells                58        0.000         0.000       0.000     0.000
synthesized cells     26226        2.398         2.968       0.037     5.402
===================  ======  ===========  ============  ==========  ========

Leakage of bse outside the SRAMs, by threshold voltage
------------------------------------------------------

=============  ======  ==========
threshold       cells  leakage mW
=============  ======  ==========
SLVT               48       0.003
LVT              4168       0.075
RVT             42434       0.070
taps, fillers  584246       0.000
sum            630896       0.148
=============  ======  ==========

Checks of bse
-------------

=======================================  ======
figure                                       mW
=======================================  ======
total, sum of kinds                      71.225
total, report                            71.225
internal, report                         38.298
internal, sum of instances               38.298
switching, report                         7.748
switching, sum of instances               7.748
leakage, report                           1.180
leakage, sum of instances                 1.180
SRAM, report's macro_power_mw            51.139
registers, report's sequential_power_mw   9.584
clock tree, report's clock_power_mw       3.375
=======================================  ======
