Power of level bse_1250 on base-2 by kind
-----------------------------------------

Report clone-7178f3a/build/1250/power-1250/power/instances.tsv and the netlist clone-7178f3a/build/pnr/bse_final.v. Column added is the sign-off configuration's macro_mw per SRAM, which the report's total holds and its instance table does not. The clock tree is every buffer, inverter and clock gate on the network traced from clk and ring_clk; register and SRAM clock pins count with their cells.

============  ======  ===========  ============  ==========  ========  ========  =======
kind           cells  internal mW  switching mW  leakage mW  added mW  total mW  share %
============  ======  ===========  ============  ==========  ========  ========  =======
SRAM               8       26.909         0.280       1.031    25.000    53.220     70.8
registers      10055        8.419         1.474       0.039     0.000     9.933     13.2
clock tree       617        1.385         2.060       0.020     0.000     3.465      4.6
hold cells      5009        0.409         0.225       0.010     0.000     0.644      0.9
wire buffers    1393        0.053         0.223       0.009     0.000     0.286      0.4
logic         605722        3.188         3.969       0.427     0.000     7.584     10.1
sum           622804       40.364         8.232       1.536    25.000    75.132    100.0
============  ======  ===========  ============  ==========  ========  ========  =======

Clock tree of level bse_1250 on base-2, by cell
-----------------------------------------------

=====================  =====  ===========  ============  ==========  ========
clock tree, by cell    cells  internal mW  switching mW  leakage mW  total mW
=====================  =====  ===========  ============  ==========  ========
tree buffers (clkbuf)    540        1.322         2.033       0.019     3.375
SRAM clock buffers         8        0.017         0.005       0.000     0.023
clock gates               69        0.046         0.022       0.000     0.068
=====================  =====  ===========  ============  ==========  ========

Logic of level bse_1250 on base-2, by instance name
---------------------------------------------------

===================  ======  ===========  ============  ==========  ========
logic, by name        cells  internal mW  switching mW  leakage mW  total mW
===================  ======  ===========  ============  ==========  ========
rebuffer               3991        0.086         0.368       0.292     0.747
remap                  1823        0.183         0.176       0.030     0.389
input port buffers      662        0.128         0.284       0.002     0.414
output port buffers      71        0.001         0.005       0.000     0.007
load_slew                98        0.001         0.003       0.001     0.004
spare cells            1116        0.000         0.000       0.001     0.001
taps                   4580        0.000         0.000       0.000     0.000
fillers and decaps   566174        0.000         0.000       0.000     0.000
tie cells                58        0.000         0.000       0.000     0.000
synthesized cells     27149        2.790         3.133       0.100     6.023
===================  ======  ===========  ============  ==========  ========

Leakage of level bse_1250 on base-2 outside the SRAMs, by threshold voltage
---------------------------------------------------------------------------

=============  ======  ==========
threshold       cells  leakage mW
=============  ======  ==========
SLVT             4328       0.380
LVT              4686       0.052
RVT             43028       0.073
taps, fillers  570754       0.000
sum            622796       0.504
=============  ======  ==========

Checks of level bse_1250 on base-2
----------------------------------

=======================================  ======
figure                                       mW
=======================================  ======
total, sum of kinds                      75.132
total, report                            75.132
internal, report                         40.364
internal, sum of instances               40.364
switching, report                         8.232
switching, sum of instances               8.232
leakage, report                           1.536
leakage, sum of instances                 1.536
SRAM, report's macro_power_mw            53.220
registers, report's sequential_power_mw   9.933
clock tree, report's clock_power_mw       3.465
=======================================  ======
