Hold cells of u60-3 by end class
--------------------------------

Netlist build/u60/pnr/bse_final.v: 1410 hold cells in 1144 chains. A chain whose end pins fall in one class is counted once there, with all its cells. A chain whose end pins fall in several classes of one group is counted once in its row several. A chain whose end pins fall in several groups is counted once in the row mixed. End pins are the non-hold load pins on the output nets of a chain's cells. An end pin on a buffer or inverter (column via buffers) takes the classes of the pins that it feeds. Distances are Manhattan, from each hold cell's output pin to the nearest load pin of its net, by the DEF placement.

==============================  ======  =====  ========  ===========  ======  =======
end class                       chains  cells  end pins  via buffers  max um  mean um
==============================  ======  =====  ========  ===========  ======  =======
SRAM input: write data (wd_in)     295    295       296            3     7.6      4.2
scan link (SI)                     130    171       130            0     1.9      0.6
port-fed register D: key_data      425    611       425            0    51.1      1.2
port-fed register D: qry_data      131    158       312            2    42.9      9.3
other register D                   151    156       151            0     3.5      0.6
clock gate enable                    1      1         1            0     0.4      0.4
output port                          0      0         0            0       -        -
logic                                3      3         8            1     1.3      0.7
mixed                                8     15        16            5     7.3      1.5
total                             1144   1410      1339           11    51.1      2.6
==============================  ======  =====  ========  ===========  ======  =======

Hold cells of u60-3 by class group
----------------------------------

The last two columns give each mixed chain to the first of its classes in the order of the rows.

===================  ======  =====  ==================  =================
class group          chains  cells  chains by priority  cells by priority
===================  ======  =====  ==================  =================
SRAM input              295    295                 300                304
scan link (SI)          130    171                 130                171
port-fed register D     556    769                 559                775
other register D        151    156                 151                156
clock gate enable         1      1                   1                  1
output port               0      0                   0                  0
logic                     3      3                   3                  3
mixed                     8     15                   0                  0
total                  1144   1410                1144               1410
===================  ======  =====  ==================  =================

Mixed chains of u60-3, by the classes of their end pins
-------------------------------------------------------

=======================================================  ======  =====
classes                                                  chains  cells
=======================================================  ======  =====
SRAM input: write data (wd_in) + scan link (SI)               3      5
SRAM input: write data (wd_in) + scan link (SI) + logic       2      4
port-fed register D: key_data + logic                         3      6
=======================================================  ======  =====

Hold cells of u60-3 by launch
-----------------------------

====================================  ======  =====
launch                                chains  cells
====================================  ======  =====
buffers/inverters from input port        579    827
buffers/inverters from register (QN)     317    317
logic cell                               129    134
register (QN)                            119    132
total                                   1144   1410
====================================  ======  =====

Port-fed register D chains of u60-3, by launching port
------------------------------------------------------

========  ======  =====
port      chains  cells
========  ======  =====
key_data     425    611
qry_data     131    158
========  ======  =====

SRAM input chains of u60-3, by launch source
--------------------------------------------

A logic source is named with the units and kinds of the sources of its inputs, one cell back.

=================  ======  =====
launch source      chains  cells
=================  ======  =====
u_qbuf register       219    219
u_scorer register      43     43
u_sorter register      33     33
total                 295    295
=================  ======  =====

Check: 1410 cells in chains, 1410 hold cells in the netlist.