Power of bse_1250 by kind
-------------------------

Report build/1250/signoff-full/power/instances.tsv and the netlist build/pnr/bse_final.v. Column added is the sign-off configuration's macro_mw per SRAM, which the report's total holds and its instance table does not. The clock tree is every buffer, inverter and clock gate on the network traced from clk and ring_clk; register and SRAM clock pins count with their cells.

============  ======  ===========  ============  ==========  ========  ========  =======
kind           cells  internal mW  switching mW  leakage mW  added mW  total mW  share %
============  ======  ===========  ============  ==========  ========  ========  =======
SRAM               8       26.909         0.275       1.031    25.000    53.215     71.8
registers      10055        8.430         1.506       0.039     0.000     9.975     13.5
clock tree       611        1.447         2.045       0.021     0.000     3.513      4.7
hold cells      2320        0.245         0.151       0.003     0.000     0.399      0.5
wire buffers       0        0.000         0.000       0.000     0.000     0.000      0.0
logic         617910        2.845         4.087       0.085     0.000     7.017      9.5
sum           630904       39.875         8.065       1.180    25.000    74.120    100.0
============  ======  ===========  ============  ==========  ========  ========  =======

Clock tree of bse_1250, by cell
-------------------------------

=====================  =====  ===========  ============  ==========  ========
clock tree, by cell    cells  internal mW  switching mW  leakage mW  total mW
=====================  =====  ===========  ============  ==========  ========
tree buffers (clkbuf)    534        1.347         1.897       0.020     3.264
SRAM clock buffers         8        0.047         0.101       0.000     0.148
clock gates               69        0.053         0.048       0.001     0.101
=====================  =====  ===========  ============  ==========  ========

Logic of bse_1250, by instance name
-----------------------------------

===================  ======  ===========  ============  ==========  ========
logic, by name        cells  internal mW  switching mW  leakage mW  total mW
===================  ======  ===========  ============  ==========  ========
rebuffer               3034        0.066         0.454       0.040     0.560
remap                  2481        0.151         0.217       0.006     0.374
input port buffers      662        0.129         0.315       0.002     0.446
output port buffers      71        0.002         0.009       0.000     0.011
load_slew                16        0.001         0.004       0.000     0.004
spare cells            1116        0.000         0.000       0.001     0.001
taps                   4580        0.000         0.000       0.000     0.000
fillers and decaps   579666        0.000         0.000       0.000     0.000
tie cells                58        0.000         0.000       0.000     0.000
synthesized cells     26226        2.496         3.089       0.037     5.622
===================  ======  ===========  ============  ==========  ========

Leakage of bse_1250 outside the SRAMs, by threshold voltage
-----------------------------------------------------------

=============  ======  ==========
threshold       cells  leakage mW
=============  ======  ==========
SLVT               48       0.003
LVT              4168       0.075
RVT             42434       0.070
taps, fillers  584246       0.000
sum            630896       0.148
=============  ======  ==========

Checks of bse_1250
------------------

=======================================  ======
figure                                       mW
=======================================  ======
total, sum of kinds                      74.120
total, report                            74.120
internal, report                         39.875
internal, sum of instances               39.875
switching, report                         8.065
switching, sum of instances               8.065
leakage, report                           1.180
leakage, sum of instances                 1.180
SRAM, report's macro_power_mw            53.215
registers, report's sequential_power_mw   9.975
clock tree, report's clock_power_mw       3.513
=======================================  ======
