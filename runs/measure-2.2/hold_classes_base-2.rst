Hold cells of base-2 by end class
---------------------------------

Netlist clone-7178f3a/build/pnr/bse_final.v: 5009 hold cells in 2801 chains. A chain whose end pins fall in one class is counted once there, with all its cells. A chain whose end pins fall in several classes of one group is counted once in its row several. A chain whose end pins fall in several groups is counted once in the row mixed. End pins are the non-hold load pins on the output nets of a chain's cells. An end pin on a buffer or inverter (column via buffers) takes the classes of the pins that it feeds. Distances are Manhattan, from each hold cell's output pin to the nearest load pin of its net, by the DEF placement.

================================  ======  =====  ========  ===========  ======  =======
end class                         chains  cells  end pins  via buffers  max um  mean um
================================  ======  =====  ========  ===========  ======  =======
SRAM input: address (addr_in)         16     19        16            4     4.6      2.6
SRAM input: write data (wd_in)       877   2317      1172          345    53.1      2.5
SRAM input: write enable (we_in)       2      5         2            0     2.4      1.4
scan link (SI)                      1135   1293      1135            0     8.8      0.5
port-fed register D: key_data        403    841       403            0     5.0      0.9
port-fed register D: qry_data        135    184       202           43     4.2      0.9
other register D                     148    158       148            0    13.6      0.8
clock gate enable                      0      0         0            0       -        -
output port                            0      0         0            0       -        -
logic                                  5      5         8            1     0.9      0.6
mixed                                 80    187       161            5    20.9      0.9
total                               2801   5009      3247          398    53.1      1.6
================================  ======  =====  ========  ===========  ======  =======

Hold cells of base-2 by class group
-----------------------------------

The last two columns give each mixed chain to the first of its classes in the order of the rows.

===================  ======  =====  ==================  =================
class group          chains  cells  chains by priority  cells by priority
===================  ======  =====  ==================  =================
SRAM input              895   2341                 898               2345
scan link (SI)         1135   1293                1136               1295
port-fed register D     538   1025                 612               1204
other register D        148    158                 150                160
clock gate enable         0      0                   0                  0
output port               0      0                   0                  0
logic                     5      5                   5                  5
mixed                    80    187                   0                  0
total                  2801   5009                2801               5009
===================  ======  =====  ==================  =================

Mixed chains of base-2, by the classes of their end pins
--------------------------------------------------------

===============================================  ======  =====
classes                                          chains  cells
===============================================  ======  =====
SRAM input: write data (wd_in) + scan link (SI)       3      4
other register D + logic                              2      2
port-fed register D: key_data + logic                74    179
scan link (SI) + logic                                1      2
===============================================  ======  =====

Hold cells of base-2 by launch
------------------------------

====================================  ======  =====
launch                                chains  cells
====================================  ======  =====
buffers/inverters from input port        634   1251
buffers/inverters from register (QN)     669   1632
logic cell                               211    257
register (QN)                           1287   1869
total                                   2801   5009
====================================  ======  =====

Port-fed register D chains of base-2, by launching port
-------------------------------------------------------

========  ======  =====
port      chains  cells
========  ======  =====
key_data     403    841
qry_data     135    184
========  ======  =====

SRAM input chains of base-2, by launch source
---------------------------------------------

A logic source is named with the units and kinds of the sources of its inputs, one cell back.

==============================================================  ======  =====
launch source                                                   chains  cells
==============================================================  ======  =====
top logic fed by top logic, u_qbuf register, u_scorer register       8     11
top logic fed by top logic, u_sorter register                       81    111
top logic fed by u_qbuf register                                     2      5
top logic fed by u_sorter register                                   8      8
u_qbuf register                                                    616   1935
u_scorer register                                                  124    195
u_sorter register                                                   56     76
total                                                              895   2341
==============================================================  ======  =====

Check: 5009 cells in chains, 5009 hold cells in the netlist.