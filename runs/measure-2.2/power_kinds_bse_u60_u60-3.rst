Power of bse_u60 by kind
------------------------

Report build/u60/signoff-full/power/instances.tsv and the netlist build/u60/pnr/bse_final.v. Column added is the sign-off configuration's macro_mw per SRAM, which the report's total holds and its instance table does not. The clock tree is every buffer, inverter and clock gate on the network traced from clk and ring_clk; register and SRAM clock pins count with their cells.

============  ======  ===========  ============  ==========  ========  ========  =======
kind           cells  internal mW  switching mW  leakage mW  added mW  total mW  share %
============  ======  ===========  ============  ==========  ========  ========  =======
SRAM               8       25.843         0.245       1.031    24.000    51.119     72.2
registers      10038        8.068         1.484       0.039     0.000     9.591     13.5
clock tree       605        1.229         1.908       0.020     0.000     3.158      4.5
hold cells      1410        0.166         0.128       0.002     0.000     0.296      0.4
wire buffers       0        0.000         0.000       0.000     0.000     0.000      0.0
logic         355120        2.708         3.864       0.071     0.000     6.643      9.4
sum           367181       38.013         7.629       1.163    24.000    70.806    100.0
============  ======  ===========  ============  ==========  ========  ========  =======

Clock tree of bse_u60, by cell
------------------------------

=====================  =====  ===========  ============  ==========  ========
clock tree, by cell    cells  internal mW  switching mW  leakage mW  total mW
=====================  =====  ===========  ============  ==========  ========
tree buffers (clkbuf)    528        1.134         1.770       0.019     2.923
SRAM clock buffers         8        0.044         0.097       0.000     0.141
clock gates               69        0.050         0.042       0.001     0.093
=====================  =====  ===========  ============  ==========  ========

Logic of bse_u60, by instance name
----------------------------------

===================  ======  ===========  ============  ==========  ========
logic, by name        cells  internal mW  switching mW  leakage mW  total mW
===================  ======  ===========  ============  ==========  ========
rebuffer               2450        0.053         0.364       0.032     0.449
remap                  3352        0.202         0.215       0.006     0.424
input port buffers      664        0.129         0.335       0.001     0.465
output port buffers      71        0.002         0.011       0.000     0.014
load_slew                23        0.001         0.005       0.000     0.006
spare cells             912        0.000         0.000       0.001     0.001
taps                   3709        0.000         0.000       0.000     0.000
fillers and decaps   318452        0.000         0.000       0.000     0.000
tie cells                58        0.000         0.000       0.000     0.000
synthesized cells     25429        2.320         2.935       0.030     5.285
===================  ======  ===========  ============  ==========  ========

Leakage of bse_u60 outside the SRAMs, by threshold voltage
----------------------------------------------------------

=============  ======  ==========
threshold       cells  leakage mW
=============  ======  ==========
SLVT               38       0.003
LVT              2938       0.061
RVT             42036       0.069
taps, fillers  322161       0.000
sum            367173       0.132
=============  ======  ==========

Checks of bse_u60
-----------------

=======================================  ======
figure                                       mW
=======================================  ======
total, sum of kinds                      70.806
total, report                            70.806
internal, report                         38.013
internal, sum of instances               38.013
switching, report                         7.629
switching, sum of instances               7.629
leakage, report                           1.163
leakage, sum of instances                 1.163
SRAM, report's macro_power_mw            51.119
registers, report's sequential_power_mw   9.591
clock tree, report's clock_power_mw       3.158
=======================================  ======
