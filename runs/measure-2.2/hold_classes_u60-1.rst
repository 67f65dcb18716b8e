Hold cells of u60-1 by end class
--------------------------------

Netlist clone-7178f3a/build/u60/pnr/bse_final.v: 7040 hold cells in 3858 chains. A chain whose end pins fall in one class is counted once there, with all its cells. A chain whose end pins fall in several classes of one group is counted once in its row several. A chain whose end pins fall in several groups is counted once in the row mixed. End pins are the non-hold load pins on the output nets of a chain's cells. An end pin on a buffer or inverter (column via buffers) takes the classes of the pins that it feeds. Distances are Manhattan, from each hold cell's output pin to the nearest load pin of its net, by the DEF placement.

================================  ======  =====  ========  ===========  ======  =======
end class                         chains  cells  end pins  via buffers  max um  mean um
================================  ======  =====  ========  ===========  ======  =======
SRAM input: address (addr_in)         14     25        14            4     5.5      2.3
SRAM input: write data (wd_in)      1326   3253      1402          316    21.6      2.9
SRAM input: write enable (we_in)       2      2         2            0     3.7      2.9
scan link (SI)                      1374   1550      1374            0     4.6      0.6
port-fed register D: key_data        310    789       310            0    56.4      1.5
port-fed register D: qry_data        204    376       363           46    42.5      2.3
other register D                     409    450       411            0    10.0      0.8
clock gate enable                      1      1         1            0     1.0      1.0
register, other pin: SE                5      5         5            3     2.0      0.8
output port                            0      0         0            0       -        -
logic                                  8      8        14            1     2.5      0.8
mixed                                205    581       437           21    30.8      1.1
total                               3858   7040      4333          391    56.4      1.9
================================  ======  =====  ========  ===========  ======  =======

Hold cells of u60-1 by class group
----------------------------------

The last two columns give each mixed chain to the first of its classes in the order of the rows.

===================  ======  =====  ==================  =================
class group          chains  cells  chains by priority  cells by priority
===================  ======  =====  ==================  =================
SRAM input             1342   3280                1349               3292
scan link (SI)         1374   1550                1421               1647
port-fed register D     514   1165                 657               1629
other register D        409    450                 416                457
clock gate enable         1      1                   2                  2
register, other pin       5      5                   5                  5
output port               0      0                   0                  0
logic                     8      8                   8                  8
mixed                   205    581                   0                  0
total                  3858   7040                3858               7040
===================  ======  =====  ==================  =================

Mixed chains of u60-1, by the classes of their end pins
-------------------------------------------------------

=======================================================  ======  =====
classes                                                  chains  cells
=======================================================  ======  =====
SRAM input: write data (wd_in) + logic                        2      3
SRAM input: write data (wd_in) + scan link (SI)               3      4
SRAM input: write data (wd_in) + scan link (SI) + logic       1      3
SRAM input: write enable (we_in) + logic                      1      2
clock gate enable + register, other pin: SE                   1      1
other register D + logic                                      7      7
port-fed register D: key_data + logic                       143    464
scan link (SI) + logic                                       42     86
scan link (SI) + other register D + logic                     5     11
=======================================================  ======  =====

Hold cells of u60-1 by launch
-----------------------------

====================================  ======  =====
launch                                chains  cells
====================================  ======  =====
buffers/inverters from input port        688   1698
buffers/inverters from register (QN)    1102   2660
logic cell                               467    549
register (QN)                           1601   2133
total                                   3858   7040
====================================  ======  =====

Port-fed register D chains of u60-1, by launching port
------------------------------------------------------

========  ======  =====
port      chains  cells
========  ======  =====
key_data     310    789
qry_data     204    376
========  ======  =====

SRAM input chains of u60-1, by launch source
--------------------------------------------

A logic source is named with the units and kinds of the sources of its inputs, one cell back.

==============================================================  ======  =====
launch source                                                   chains  cells
==============================================================  ======  =====
top logic fed by top logic, u_qbuf register, u_scorer register       8     19
top logic fed by top logic, u_sorter register                       99    128
top logic fed by u_qbuf register                                     1      1
top logic fed by u_scorer register                                   1      1
top logic fed by u_sorter register                                   6      6
u_qbuf register                                                   1014   2810
u_scorer register                                                  124    165
u_sorter register                                                   89    150
total                                                             1342   3280
==============================================================  ======  =====

Check: 7040 cells in chains, 7040 hold cells in the netlist.