Hold cells of base-3 by end class
---------------------------------

Netlist build/pnr/bse_final.v: 2320 hold cells in 1592 chains. A chain whose end pins fall in one class is counted once there, with all its cells. A chain whose end pins fall in several classes of one group is counted once in its row several. A chain whose end pins fall in several groups is counted once in the row mixed. End pins are the non-hold load pins on the output nets of a chain's cells. An end pin on a buffer or inverter (column via buffers) takes the classes of the pins that it feeds. Distances are Manhattan, from each hold cell's output pin to the nearest load pin of its net, by the DEF placement.

==============================  ======  =====  ========  ===========  ======  =======
end class                       chains  cells  end pins  via buffers  max um  mean um
==============================  ======  =====  ========  ===========  ======  =======
SRAM input: write data (wd_in)     672   1010       672           10    13.2      4.3
scan link (SI)                     132    174       132            0     7.6      0.7
port-fed register D: key_data      475    697       475            0    54.4      0.9
port-fed register D: qry_data      156    250       239           60    48.9      2.4
other register D                   110    110       110            0     1.9      0.5
clock gate enable                    2      2         2            0     0.2      0.2
register, other pin: SE             11     11        11            1     3.8      1.1
output port                          0      0         0            0       -        -
logic                                3      3         5            1     0.5      0.4
mixed                               31     63        59            3    13.8      1.0
total                             1592   2320      1705           75    54.4      2.5
==============================  ======  =====  ========  ===========  ======  =======

Hold cells of base-3 by class group
-----------------------------------

The last two columns give each mixed chain to the first of its classes in the order of the rows.

===================  ======  =====  ==================  =================
class group          chains  cells  chains by priority  cells by priority
===================  ======  =====  ==================  =================
SRAM input              672   1010                 673               1012
scan link (SI)          132    174                 132                174
port-fed register D     631    947                 659               1006
other register D        110    110                 110                110
clock gate enable         2      2                   4                  4
register, other pin      11     11                  11                 11
output port               0      0                   0                  0
logic                     3      3                   3                  3
mixed                    31     63                   0                  0
total                  1592   2320                1592               2320
===================  ======  =====  ==================  =================

Mixed chains of base-3, by the classes of their end pins
--------------------------------------------------------

======================================================  ======  =====
classes                                                 chains  cells
======================================================  ======  =====
SRAM input: write data (wd_in) + output port: scan_out       1      2
clock gate enable + register, other pin: SE                  2      2
port-fed register D: key_data + logic                       28     59
======================================================  ======  =====

Hold cells of base-3 by launch
------------------------------

====================================  ======  =====
launch                                chains  cells
====================================  ======  =====
buffers/inverters from input port        695   1068
buffers/inverters from register (QN)     732   1070
logic cell                                41     41
register (QN)                            124    141
total                                   1592   2320
====================================  ======  =====

Port-fed register D chains of base-3, by launching port
-------------------------------------------------------

========  ======  =====
port      chains  cells
========  ======  =====
key_data     475    697
qry_data     156    250
========  ======  =====

SRAM input chains of base-3, by launch source
---------------------------------------------

A logic source is named with the units and kinds of the sources of its inputs, one cell back.

=================  ======  =====
launch source      chains  cells
=================  ======  =====
u_qbuf register       626    964
u_scorer register      32     32
u_sorter register      14     14
total                 672   1010
=================  ======  =====

Check: 2320 cells in chains, 2320 hold cells in the netlist.