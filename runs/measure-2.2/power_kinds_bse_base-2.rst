Power of level bse on base-2 by kind
------------------------------------

Report clone-7178f3a/build/power-bse/power/instances.tsv and the netlist clone-7178f3a/build/pnr/bse_final.v. Column added is the sign-off configuration's macro_mw per SRAM, which the report's total holds and its instance table does not. The clock tree is every buffer, inverter and clock gate on the network traced from clk and ring_clk; register and SRAM clock pins count with their cells.

============  ======  ===========  ============  ==========  ========  ========  =======
kind           cells  internal mW  switching mW  leakage mW  added mW  total mW  share %
============  ======  ===========  ============  ==========  ========  ========  =======
SRAM               8       25.843         0.269       1.031    24.000    51.143     70.8
registers      10055        8.087         1.416       0.039     0.000     9.543     13.2
clock tree       617        1.331         1.979       0.020     0.000     3.329      4.6
hold cells      5009        0.393         0.216       0.010     0.000     0.619      0.9
wire buffers    1393        0.051         0.214       0.009     0.000     0.275      0.4
logic         605722        3.063         3.813       0.427     0.000     7.303     10.1
sum           622804       38.768         7.908       1.536    24.000    72.212    100.0
============  ======  ===========  ============  ==========  ========  ========  =======

Clock tree of level bse on base-2, by cell
------------------------------------------

=====================  =====  ===========  ============  ==========  ========
clock tree, by cell    cells  internal mW  switching mW  leakage mW  total mW
=====================  =====  ===========  ============  ==========  ========
tree buffers (clkbuf)    540        1.270         1.953       0.019     3.242
SRAM clock buffers         8        0.017         0.005       0.000     0.022
clock gates               69        0.044         0.021       0.000     0.065
=====================  =====  ===========  ============  ==========  ========

Logic of level bse on base-2, by instance name
----------------------------------------------

===================  ======  ===========  ============  ==========  ========
logic, by name        cells  internal mW  switching mW  leakage mW  total mW
===================  ======  ===========  ============  ==========  ========
rebuffer               3991        0.083         0.354       0.292     0.729
remap                  1823        0.176         0.169       0.030     0.375
input port buffers      662        0.123         0.273       0.002     0.397
output port buffers      71        0.001         0.005       0.000     0.006
load_slew                98        0.000         0.002       0.001     0.004
spare cells            1116        0.000         0.000       0.001     0.001
taps                   4580        0.000         0.000       0.000     0.000
fillers and decaps   566174        0.000         0.000       0.000     0.000
tie cells                58        0.000         0.000       0.000     0.000
synthesized cells     27149        2.680         3.010       0.100     5.791
===================  ======  ===========  ============  ==========  ========

Leakage of level bse on base-2 outside the SRAMs, by threshold voltage
----------------------------------------------------------------------

=============  ======  ==========
threshold       cells  leakage mW
=============  ======  ==========
SLVT             4328       0.380
LVT              4686       0.052
RVT             43028       0.073
taps, fillers  570754       0.000
sum            622796       0.504
=============  ======  ==========

Checks of level bse on base-2
-----------------------------

=======================================  ======
figure                                       mW
=======================================  ======
total, sum of kinds                      72.212
total, report                            72.212
internal, report                         38.768
internal, sum of instances               38.768
switching, report                         7.908
switching, sum of instances               7.908
leakage, report                           1.536
leakage, sum of instances                 1.536
SRAM, report's macro_power_mw            51.143
registers, report's sequential_power_mw   9.543
clock tree, report's clock_power_mw       3.329
=======================================  ======
