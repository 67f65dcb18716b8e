Clock tree of u60-2 by level, SRAM clock pins and port registers
================================================================

u60-2: the final database in build/u60/pnr, extracted wires, one session a corner (flow/clock_levels.tcl)

Levels
------

Each level's cells are found by tracing the netlist from the clock port: each net's input pins are
read, and a BUF* or ICG* cell on it is followed through its output. The *root buffer* is the cell on
the port's net; *clock gates* are the ICG cells; *leaf buffers* drive register clock pins directly
(above or behind a gate); *trunk* buffers stand above the gates and drive no register; *buffers
behind a gate* drive no register; *SRAM clock buffers* are the buffers whose fan-out holds SRAM clock
pins only. A level's delay on a register's path is the sum, over the level's cells on that path, of
the cell's delay plus its output wire to the next cell, so the levels' means add up to the insertion;
*share* is the level's mean delay over all registers of the mean (a level that a path does not cross
counts 0) divided by the insertion. *arrival at end* is the arrival at the next level's input, or at
the register clock pin for the last level, over the registers whose path crosses the level.
Arrivals are the midpoint of early and late (derates in), the sign-off's latency of a register.

``clk``
~~~~~~~

======  =====================  =====  ===============  =========  ===========  ==========  =====  ===============================
corner  level                  cells  cells on a path  registers  delay range  delay mean  share  arrival at end min / mean / max
======  =====================  =====  ===============  =========  ===========  ==========  =====  ===============================
SS      port to root buffer    -      -                9935       17.9-17.9    17.9        7%     17.9 / 17.9 / 17.9
SS      root buffer            1      1                9935       41.6-45.3    44.1        18%    59.4 / 61.9 / 63.2
SS      trunk                  59     2-4              9935       59.3-149.9   87.9        36%    118.7 / 149.9 / 213.1
SS      clock gates            66     1                9032       23.4-40.1    28.9        11%    142.2 / 173.2 / 211.1
SS      buffers behind a gate  48     1                8046       29.2-54.9    35.1        12%    188.2 / 206.2 / 216.1
SS      leaf buffers           414    1                9935       30.1-48.9    38.3        16%    216.9 / 242.9 / 254.7
SS      **registers**          -      -                9935       -            -           100%   216.9 / 242.9 / 254.7
TT      port to root buffer    -      -                9935       12.0-12.0    12.0        7%     12.0 / 12.0 / 12.0
TT      root buffer            1      1                9935       29.4-32.8    31.7        18%    41.4 / 43.7 / 44.9
TT      trunk                  59     2-4              9935       43.2-112.1   64.8        37%    84.6 / 108.6 / 156.9
TT      clock gates            66     1                9032       15.9-29.1    19.7        10%    100.5 / 124.1 / 152.9
TT      buffers behind a gate  48     1                8046       21.0-41.2    25.5        12%    133.1 / 148.0 / 157.1
TT      leaf buffers           414    1                9935       21.9-35.9    28.0        16%    156.8 / 175.1 / 185.2
TT      **registers**          -      -                9935       -            -           100%   156.8 / 175.1 / 185.2
FF      port to root buffer    -      -                9935       9.3-9.3      9.3         7%     9.3 / 9.3 / 9.3
FF      root buffer            1      1                9935       22.7-26.1    25.0        18%    32.0 / 34.3 / 35.4
FF      trunk                  59     2-4              9935       33.9-90.3    51.7        38%    65.9 / 86.0 / 125.7
FF      clock gates            66     1                9032       11.8-22.9    14.4        9%     77.7 / 97.1 / 120.8
FF      buffers behind a gate  48     1                8046       16.3-34.0    20.1        12%    103.0 / 115.8 / 124.4
FF      leaf buffers           414    1                9935       17.2-28.6    22.1        16%    122.2 / 137.5 / 146.8
FF      **registers**          -      -                9935       -            -           100%   122.2 / 137.5 / 146.8
======  =====================  =====  ===============  =========  ===========  ==========  =====  ===============================

``ring_clk``
~~~~~~~~~~~~

======  ===================  =====  ===============  =========  ===========  ==========  =====  ===============================
corner  level                cells  cells on a path  registers  delay range  delay mean  share  arrival at end min / mean / max
======  ===================  =====  ===============  =========  ===========  ==========  =====  ===============================
SS      port to root buffer  -      -                103        4.8-4.8      4.8         5%     4.8 / 4.8 / 4.8
SS      root buffer          1      1                103        28.6-29.1    28.8        29%    33.4 / 33.7 / 33.9
SS      trunk                1      1                10         26.6-26.6    26.6        3%     60.0 / 60.0 / 60.0
SS      clock gates          3      1                93         26.6-31.0    29.3        26%    60.1 / 63.0 / 64.9
SS      leaf buffers         4      1                103        31.6-40.0    37.5        37%    91.6 / 100.2 / 104.9
SS      **registers**        -      -                103        -            -           100%   91.6 / 100.2 / 104.9
TT      port to root buffer  -      -                103        3.3-3.3      3.3         5%     3.3 / 3.3 / 3.3
TT      root buffer          1      1                103        20.9-21.4    21.2        30%    24.2 / 24.4 / 24.7
TT      trunk                1      1                10         19.6-19.6    19.6        3%     43.8 / 43.8 / 43.8
TT      clock gates          3      1                93         18.0-20.9    19.7        25%    42.2 / 44.2 / 45.5
TT      leaf buffers         4      1                103        23.1-29.0    27.2        38%    66.4 / 71.3 / 74.5
TT      **registers**        -      -                103        -            -           100%   66.4 / 71.3 / 74.5
FF      port to root buffer  -      -                103        2.6-2.6      2.6         5%     2.6 / 2.6 / 2.6
FF      root buffer          1      1                103        16.5-17.1    16.8        30%    19.2 / 19.4 / 19.7
FF      trunk                1      1                10         15.5-15.5    15.5        3%     34.6 / 34.6 / 34.6
FF      clock gates          3      1                93         13.3-15.3    14.5        24%    32.5 / 34.0 / 35.0
FF      leaf buffers         4      1                103        18.1-22.9    21.4        39%    51.1 / 55.4 / 57.8
FF      **registers**        -      -                103        -            -           100%   51.1 / 55.4 / 57.8
======  ===================  =====  ===============  =========  ===========  ==========  =====  ===============================

Insertion and skew
------------------

Insertion is the mean latency over the registers of the mean, skew the latest minus the earliest of
them (midpoint latencies). *late* gives the same from late arrivals alone.

======  ========  =========  =========  ========  ======  ====  =================  =============  ================
corner  clock     registers  insertion  earliest  latest  skew  late: mean / skew  laypnr's mean  reference - mean
======  ========  =========  =========  ========  ======  ====  =================  =============  ================
SS      clk       9935       242.9      216.9     254.7   37.8  261.6 / 41.2       242.86         -0.04
SS      ring_clk  103        100.2      91.6      104.9   13.4  109.4 / 15.8       100.20         +1.55
TT      clk       9935       175.1      156.8     185.2   28.5  188.2 / 31.2       175.10         -0.02
TT      ring_clk  103        71.3       66.4      74.5    8.1   77.6 / 9.0         71.32          +0.36
FF      clk       9935       137.5      122.2     146.8   24.5  147.4 / 26.8       137.46         -0.02
FF      ring_clk  103        55.4       51.1      57.8    6.7   60.0 / 7.4         55.39          +0.03
======  ========  =========  =========  ========  ======  ====  =================  =============  ================

Ratio of insertions (``clk``): SS over FF 1.767, TT over FF 1.274, SS over TT 1.387.
*laypnr's mean* is the mean that ``mean_clock_arrival`` (/opt/signoff/sdc.tcl) gives in laypnr, which keeps the eight SRAM
clock pins among its registers; *reference - mean* is the latency of the register that the port
budgets count from, less the mean.

Placement of the levels
-----------------------

Read from the final database (the same at every corner). *loads* counts the pins on a cell's output
net (min / mean / max over the level's cells); *wire* is the routed length of that net
(min / mean / max, and the level's total in brackets); *reach* is the largest Manhattan distance from
a cell's output pin to one of its loads.

``clk``: port at (0.035, 114.512) um, root buffer clkbuf_0_clk (BUFx12_ASAP7_75t_L) at (57.435, 115.155) um, 58.0 um apart (Manhattan); the port's net is routed over 57.681 um.

=====================  =====  ===================================================================================  =============  ===========================  ========
level                  cells  masters                                                                              loads          wire um                      reach um
=====================  =====  ===================================================================================  =============  ===========================  ========
port to root buffer    1      -                                                                                    1 / 1.0 / 1    57.7 / 57.7 / 57.7 (58)      57.5
root buffer            1      1 BUFx12_ASAP7_75t_L                                                                 4 / 4.0 / 4    106.9 / 106.9 / 106.9 (107)  61.3
trunk                  59     15 BUFx12_ASAP7_75t_L, 29 BUFx4_ASAP7_75t_L, 15 BUFx8_ASAP7_75t_L                    1 / 3.2 / 9    0.1 / 33.9 / 145.7 (2002)    81.2
clock gates            66     58 ICGx1_ASAP7_75t_R, 2 ICGx3_ASAP7_75t_L, 1 ICGx4_ASAP7_75t_L, 5 ICGx5_ASAP7_75t_L  1 / 1.4 / 6    0.1 / 5.9 / 52.9 (391)       28.4
buffers behind a gate  48     48 BUFx12_ASAP7_75t_L                                                                4 / 6.5 / 18   14.7 / 55.0 / 193.5 (2640)   81.5
leaf buffers           414    44 BUFx12_ASAP7_75t_L, 57 BUFx4_ASAP7_75t_L, 313 BUFx8_ASAP7_75t_L                   3 / 24.0 / 48  2.1 / 21.6 / 87.2 (8932)     42.5
SRAM clock buffers     8      8 BUFx12_ASAP7_75t_L                                                                 1 / 1.0 / 1    3.5 / 4.4 / 5.3 (35)         5.2
=====================  =====  ===================================================================================  =============  ===========================  ========

Tree buffers of ``clk`` that drive a single tree buffer over less than 2 um of wire (12):

==================  =================  ==================  =====
cell                master             drives              level
==================  =================  ==================  =====
clkbuf_4_0_0_clk    BUFx4_ASAP7_75t_L  clkbuf_5_0__f_clk   trunk
clkbuf_4_10_0_clk   BUFx4_ASAP7_75t_L  clkbuf_5_6__f_clk   trunk
clkbuf_4_12__f_clk  BUFx4_ASAP7_75t_L  clkbuf_leaf_28_clk  trunk
clkbuf_4_13__f_clk  BUFx4_ASAP7_75t_L  clkbuf_leaf_29_clk  trunk
clkbuf_4_1_0_clk    BUFx4_ASAP7_75t_L  clkbuf_5_1__f_clk   trunk
clkbuf_4_2__f_clk   BUFx4_ASAP7_75t_L  clkbuf_leaf_24_clk  trunk
clkbuf_4_3__f_clk   BUFx4_ASAP7_75t_L  clkbuf_leaf_25_clk  trunk
clkbuf_4_4__f_clk   BUFx4_ASAP7_75t_L  clkbuf_leaf_26_clk  trunk
clkbuf_4_5__f_clk   BUFx4_ASAP7_75t_L  clkbuf_leaf_27_clk  trunk
clkbuf_4_6_0_clk    BUFx4_ASAP7_75t_L  clkbuf_5_2__f_clk   trunk
clkbuf_4_7_0_clk    BUFx4_ASAP7_75t_L  clkbuf_5_3__f_clk   trunk
clkbuf_4_8_0_clk    BUFx4_ASAP7_75t_L  clkbuf_5_4__f_clk   trunk
==================  =================  ==================  =====

``ring_clk``: port at (56.940, 0.042) um, root buffer clkbuf_0_ring_clk (BUFx12_ASAP7_75t_L) at (60.891, 10.125) um, 14.0 um apart (Manhattan); the port's net is routed over 13.446 um.

===================  =====  =========================================  ==============  =======================  ========
level                cells  masters                                    loads           wire um                  reach um
===================  =====  =========================================  ==============  =======================  ========
port to root buffer  1      -                                          1 / 1.0 / 1     13.4 / 13.4 / 13.4 (13)  13.4
root buffer          1      1 BUFx12_ASAP7_75t_L                       4 / 4.0 / 4     14.5 / 14.5 / 14.5 (14)  8.4
trunk                1      1 BUFx4_ASAP7_75t_L                        1 / 1.0 / 1     3.2 / 3.2 / 3.2 (3)      3.1
clock gates          3      3 ICGx1_ASAP7_75t_R                        1 / 1.0 / 1     1.7 / 5.9 / 8.9 (18)     9.0
leaf buffers         4      3 BUFx12_ASAP7_75t_L, 1 BUFx4_ASAP7_75t_L  10 / 25.8 / 31  5.7 / 20.3 / 29.7 (81)   9.6
===================  =====  =========================================  ==============  =======================  ========

Clock gates of ``clk`` and their registers: for each gate, the registers below it, the box that holds
their clock pins (width x height), and the Manhattan distance from the gate's output pin to their
centroid; the five widest boxes, then the spread over all gates.

=================================================  =========  ============  ===================  =======================
gate                                               registers  box um        gate to centroid um  latency at SS min / max
=================================================  =========  ============  ===================  =======================
u_estore.gen_buffer[1].u_icg_setting.u_cell        41         33.0 x 121.0  1.8                  238.6 / 247.4
u_estore.gen_buffer[0].u_icg_setting.u_cell        41         33.4 x 120.4  1.6                  236.2 / 245.2
u_softmax.u_gate_pipe.u_cell                       773        49.8 x 80.5   0.6                  234.4 / 246.0
u_sorter.u_network.g_stage[5].u_gate_stage.u_cell  256        14.3 x 81.0   0.5                  244.7 / 249.6
u_sorter.u_side_a.u_gate_entry1.u_cell             128        14.7 x 80.2   0.6                  244.3 / 249.3
=================================================  =========  ============  ===================  =======================

Over the 66 gates: registers per gate 31 / 120 / 773 (min / median / max); box width plus height 12.5 / 43.0 / 154.0 um; gate to centroid 0.0 / 0.9 / 19.6 um.

Register paths of ``clk`` at SS by their structure: behind a gate or not, the number of trunk cells,
and whether the path passes one of the buffers above that drive a single buffer (*padded*); the count,
the mean latency and the mean delay of each level (0 where the path does not cross it).

=====  ===========  ======  =========  =======  ===================  ===========  =====  ===========  =====================  ============
gated  trunk cells  padded  registers  latency  port to root buffer  root buffer  trunk  clock gates  buffers behind a gate  leaf buffers
=====  ===========  ======  =========  =======  ===================  ===========  =====  ===========  =====================  ============
no     4            no      85         241.1    17.9                 45.2         139.6  0.0          0.0                    38.5
no     4            yes     818        241.2    17.9                 44.2         144.1  0.0          0.0                    35.1
yes    2            no      8686       243.1    17.9                 44.1         81.0   29.0         32.5                   38.6
yes    3            no      346        242.6    17.9                 43.5         117.6  26.1         0.0                    37.6
=====  ===========  ======  =========  =======  ===================  ===========  =====  ===========  =====================  ============

Per-cell delay of the trunk at SS
---------------------------------

Each trunk and root cell of ``clk`` at SS: its depth, master, delay from its input to its output and
the longest wire delay from its output to a load (midpoint arrivals), loads and routed wire.

=====  ==================  ======  =======  =======  =====  =======  ==============
depth  cell                master  cell ps  wire ps  loads  wire um  output arrival
=====  ==================  ======  =======  =======  =====  =======  ==============
1      clkbuf_0_clk        BUFx12  38.4     6.9      4      106.949  56.3
2      clkbuf_2_0__f_clk   BUFx4   33.3     0.7      1      14.326   92.8
2      clkbuf_2_1__f_clk   BUFx12  37.1     6.4      4      122.465  97.8
2      clkbuf_2_2__f_clk   BUFx12  39.0     4.9      7      115.399  102.2
2      clkbuf_2_3__f_clk   BUFx12  38.6     8.1      6      125.896  101.2
3      clkbuf_3_0_0_clk    BUFx4   34.3     0.8      1      21.491   141.1
3      clkbuf_3_1_0_clk    BUFx4   33.2     0.5      1      13.879   137.7
3      clkbuf_3_2_0_clk    BUFx4   33.8     0.5      1      12.255   139.3
3      clkbuf_leaf_0_clk   BUFx8   25.2     0.1      1      0.234    118.6
3      clkbuf_leaf_10_clk  BUFx12  37.9     2.3      5      45.270   147.1
3      clkbuf_leaf_11_clk  BUFx12  33.9     0.5      3      7.002    143.3
3      clkbuf_leaf_12_clk  BUFx12  36.9     5.7      5      66.001   140.4
3      clkbuf_leaf_13_clk  BUFx12  38.0     5.8      6      68.707   143.4
3      clkbuf_leaf_14_clk  BUFx12  39.6     8.6      7      141.590  146.3
3      clkbuf_leaf_1_clk   BUFx12  36.2     7.0      9      87.357   138.9
3      clkbuf_leaf_2_clk   BUFx12  37.5     3.8      7      39.037   141.7
3      clkbuf_leaf_3_clk   BUFx12  40.0     7.5      9      89.607   142.1
3      clkbuf_leaf_4_clk   BUFx8   39.9     3.4      6      58.426   141.5
3      clkbuf_leaf_5_clk   BUFx12  38.1     10.2     8      145.715  143.5
3      clkbuf_leaf_6_clk   BUFx8   31.7     0.2      2      0.747    138.8
3      clkbuf_leaf_7_clk   BUFx12  36.8     6.0      6      65.798   141.3
3      clkbuf_leaf_8_clk   BUFx12  36.3     3.6      5      77.978   143.2
3      clkbuf_leaf_9_clk   BUFx12  35.8     3.7      5      48.978   140.8
4      clkbuf_4_0_0_clk    BUFx4   30.9     0.1      1      0.579    175.0
4      clkbuf_4_10_0_clk   BUFx4   28.2     0.0      1      0.093    177.5
4      clkbuf_4_11_0_clk   BUFx4   27.7     0.4      1      8.628    167.4
4      clkbuf_4_12__f_clk  BUFx4   32.4     0.0      1      0.057    183.7
4      clkbuf_4_13__f_clk  BUFx4   33.5     0.0      1      0.057    188.3
4      clkbuf_4_1_0_clk    BUFx4   29.8     0.0      1      0.219    175.1
4      clkbuf_4_2__f_clk   BUFx4   33.2     0.1      1      0.735    180.3
4      clkbuf_4_3__f_clk   BUFx4   32.0     0.1      1      1.173    176.4
4      clkbuf_4_4__f_clk   BUFx4   34.3     0.1      1      0.291    187.8
4      clkbuf_4_5__f_clk   BUFx4   32.5     0.0      1      0.327    182.0
4      clkbuf_4_6_0_clk    BUFx4   29.5     0.1      1      0.573    176.0
4      clkbuf_4_7_0_clk    BUFx4   28.9     0.1      1      0.195    173.1
4      clkbuf_4_8_0_clk    BUFx4   26.4     0.1      1      0.096    168.3
4      clkbuf_4_9_0_clk    BUFx4   26.3     0.1      1      2.344    164.5
4      clkbuf_leaf_15_clk  BUFx4   32.7     0.1      1      0.183    177.8
4      clkbuf_leaf_16_clk  BUFx4   33.0     0.1      1      0.204    178.5
4      clkbuf_leaf_17_clk  BUFx4   32.6     0.1      1      0.492    177.1
4      clkbuf_leaf_18_clk  BUFx4   32.4     0.1      1      0.345    176.5
4      clkbuf_leaf_19_clk  BUFx4   32.4     0.1      1      0.345    176.5
4      clkbuf_leaf_20_clk  BUFx4   35.7     0.2      2      1.203    180.4
4      clkbuf_leaf_21_clk  BUFx4   35.1     0.1      1      0.717    186.3
4      clkbuf_leaf_22_clk  BUFx4   31.1     0.1      1      0.561    177.9
4      clkbuf_leaf_23_clk  BUFx4   31.1     0.1      1      0.507    177.8
5      clkbuf_5_0__f_clk   BUFx8   30.4     1.5      7      44.471   205.4
5      clkbuf_5_1__f_clk   BUFx8   29.9     1.8      8      37.071   205.1
5      clkbuf_5_2__f_clk   BUFx8   29.8     3.1      3      69.155   205.8
5      clkbuf_5_3__f_clk   BUFx8   31.3     1.7      9      42.057   204.5
5      clkbuf_5_4__f_clk   BUFx8   32.9     2.1      8      63.524   201.2
5      clkbuf_5_5__f_clk   BUFx8   34.5     3.5      5      109.706  199.2
5      clkbuf_5_6__f_clk   BUFx4   30.2     0.7      2      19.139   207.8
5      clkbuf_5_7__f_clk   BUFx8   33.4     5.5      4      106.059  201.2
5      clkbuf_leaf_24_clk  BUFx8   27.5     1.0      3      28.008   207.8
5      clkbuf_leaf_25_clk  BUFx8   27.8     1.2      3      32.715   204.3
5      clkbuf_leaf_26_clk  BUFx8   24.8     0.4      2      10.122   212.7
5      clkbuf_leaf_27_clk  BUFx4   25.6     0.2      1      4.374    207.6
5      clkbuf_leaf_28_clk  BUFx8   27.1     1.1      2      38.773   210.9
5      clkbuf_leaf_29_clk  BUFx8   23.6     0.3      1      9.060    211.9
=====  ==================  ======  =======  =======  =====  =======  ==============

SRAM clock pins against their launching registers
-------------------------------------------------

The launching registers of an SRAM are the register clock pins at the start of the fan-in of its inputs
(``get_fanin -to`` the SRAM's input pins ``-startpoints_only``, the clock pin aside); other SRAMs'
clock pins and ports among the starts are counted apart. *pin - earliest* is how much earlier the
SRAM clock pin would have to arrive to be no later than every one of its launching registers;
*pin - mean* to be no later than their mean. The hold checks at the SRAM inputs take clock
reconvergence pessimism off (7.8 ps at FF on ``u_qbuf.u_sram_a0.u_ram/wd_in[0]``, read in a session of
its own), so midpoints are compared here.

======  ==================  ========================  ==============================  ============  ========  ==============  ==============  ==========
corner  SRAM                launching registers       their latency min / mean / max  SRAM clk pin  pin late  pin - clk mean  pin - earliest  pin - mean
======  ==================  ========================  ==============================  ============  ========  ==============  ==============  ==========
SS      u_estore.u_sram_e0  148                       240.4 / 244.2 / 246.3           200.8         213.9     -42.0           -39.5           -43.4
SS      u_estore.u_sram_e1  148                       240.4 / 244.2 / 246.3           200.7         213.9     -42.2           -39.7           -43.5
SS      u_qbuf.u_sram_a0    268 (+2 SRAM clock pins)  237.6 / 245.2 / 246.8           197.7         210.7     -45.2           -39.9           -47.5
SS      u_qbuf.u_sram_a1    268 (+2 SRAM clock pins)  237.6 / 245.5 / 248.0           196.2         209.1     -46.7           -41.4           -49.3
SS      u_qbuf.u_sram_b0    268 (+2 SRAM clock pins)  237.6 / 245.2 / 246.8           186.8         199.5     -56.0           -50.8           -58.4
SS      u_qbuf.u_sram_b1    268 (+2 SRAM clock pins)  237.6 / 245.5 / 248.0           195.0         208.7     -47.9           -42.6           -50.5
SS      u_sorter.u_sram_s0  417                       239.2 / 246.1 / 249.6           201.1         214.3     -41.8           -38.1           -45.0
SS      u_sorter.u_sram_s1  149                       239.2 / 244.0 / 246.2           200.8         214.0     -42.1           -38.5           -43.3
TT      u_estore.u_sram_e0  148                       174.1 / 176.5 / 177.7           146.9         156.4     -28.2           -27.1           -29.5
TT      u_estore.u_sram_e1  148                       174.1 / 176.5 / 177.7           147.5         157.2     -27.7           -26.6           -29.0
TT      u_qbuf.u_sram_a0    268 (+2 SRAM clock pins)  171.9 / 175.4 / 176.4           143.8         153.1     -31.3           -28.1           -31.6
TT      u_qbuf.u_sram_a1    268 (+2 SRAM clock pins)  171.9 / 177.0 / 178.9           142.7         152.0     -32.5           -29.2           -34.3
TT      u_qbuf.u_sram_b0    268 (+2 SRAM clock pins)  171.9 / 175.4 / 176.4           133.8         142.6     -41.3           -38.1           -41.6
TT      u_qbuf.u_sram_b1    268 (+2 SRAM clock pins)  171.9 / 177.0 / 178.9           141.5         151.3     -33.7           -30.4           -35.5
TT      u_sorter.u_sram_s0  417                       174.1 / 178.5 / 181.8           147.3         156.9     -27.8           -26.8           -31.2
TT      u_sorter.u_sram_s1  149                       174.1 / 176.4 / 178.2           147.6         157.4     -27.5           -26.5           -28.8
FF      u_estore.u_sram_e0  148                       136.9 / 138.8 / 139.9           117.2         124.7     -20.3           -19.7           -21.7
FF      u_estore.u_sram_e1  148                       136.9 / 138.8 / 139.9           118.0         125.7     -19.5           -18.9           -20.9
FF      u_qbuf.u_sram_a0    268 (+2 SRAM clock pins)  135.4 / 136.6 / 139.1           114.1         121.4     -23.4           -21.3           -22.5
FF      u_qbuf.u_sram_a1    268 (+2 SRAM clock pins)  135.4 / 138.8 / 140.5           113.3         120.6     -24.2           -22.1           -25.5
FF      u_qbuf.u_sram_b0    268 (+2 SRAM clock pins)  135.4 / 136.6 / 139.1           104.5         111.2     -33.0           -30.9           -32.1
FF      u_qbuf.u_sram_b1    268 (+2 SRAM clock pins)  135.4 / 138.8 / 140.5           111.9         119.5     -25.6           -23.6           -27.0
FF      u_sorter.u_sram_s0  417                       137.0 / 140.9 / 144.5           117.5         125.2     -19.9           -19.4           -23.4
FF      u_sorter.u_sram_s1  149                       137.0 / 138.5 / 140.1           118.1         125.9     -19.4           -18.8           -20.4
======  ==================  ========================  ==============================  ============  ========  ==============  ==============  ==========

*pin late* is the late arrival alone at the SRAM clock pin, the figure that a comparison of late
arrivals with the registers' mean reads; the other columns compare midpoints with midpoints.

The SRAM's own buffers: the arrival at the first buffer whose fan-out is this SRAM alone (*feed*),
each buffer's delay from input to output, each output wire's delay to the next pin (with its routed
length), and the total from the feed to the SRAM clock pin.

======  ==================  =====  =============  ==============  ===========
corner  SRAM                feed   buffer delays  wire delays     feed to pin
======  ==================  =====  =============  ==============  ===========
SS      u_estore.u_sram_e0  154.5  BUFx12 43.1    3.2 (4.346 um)  46.4
SS      u_estore.u_sram_e1  153.4  BUFx12 43.8    3.4 (4.748 um)  47.3
SS      u_qbuf.u_sram_a0    152.1  BUFx12 42.3    3.2 (4.383 um)  45.6
SS      u_qbuf.u_sram_a1    149.7  BUFx12 42.2    4.3 (5.295 um)  46.4
SS      u_qbuf.u_sram_b0    142.5  BUFx12 41.1    3.2 (4.383 um)  44.4
SS      u_qbuf.u_sram_b1    148.5  BUFx12 43.0    3.5 (4.815 um)  46.6
SS      u_sorter.u_sram_s0  154.9  BUFx12 43.4    2.9 (3.524 um)  46.3
SS      u_sorter.u_sram_s1  153.7  BUFx12 44.1    3.0 (3.656 um)  47.1
TT      u_estore.u_sram_e0  113.0  BUFx12 30.8    3.2 (4.346 um)  34.0
TT      u_estore.u_sram_e1  112.5  BUFx12 31.6    3.4 (4.748 um)  35.0
TT      u_qbuf.u_sram_a0    110.8  BUFx12 29.8    3.2 (4.383 um)  33.0
TT      u_qbuf.u_sram_a1    109.0  BUFx12 29.5    4.2 (5.295 um)  33.7
TT      u_qbuf.u_sram_b0    102.0  BUFx12 28.6    3.2 (4.383 um)  31.8
TT      u_qbuf.u_sram_b1    107.6  BUFx12 30.4    3.5 (4.815 um)  33.9
TT      u_sorter.u_sram_s0  113.3  BUFx12 31.1    2.8 (3.524 um)  33.9
TT      u_sorter.u_sram_s1  112.8  BUFx12 31.9    2.9 (3.656 um)  34.8
FF      u_estore.u_sram_e0  90.6   BUFx12 23.5    3.1 (4.346 um)  26.6
FF      u_estore.u_sram_e1  90.5   BUFx12 24.1    3.4 (4.748 um)  27.5
FF      u_qbuf.u_sram_a0    88.3   BUFx12 22.6    3.2 (4.383 um)  25.8
FF      u_qbuf.u_sram_a1    86.8   BUFx12 22.4    4.1 (5.295 um)  26.4
FF      u_qbuf.u_sram_b0    79.8   BUFx12 21.5    3.2 (4.383 um)  24.6
FF      u_qbuf.u_sram_b1    85.4   BUFx12 23.1    3.4 (4.815 um)  26.5
FF      u_sorter.u_sram_s0  91.0   BUFx12 23.8    2.8 (3.524 um)  26.6
FF      u_sorter.u_sram_s1  90.8   BUFx12 24.4    2.9 (3.656 um)  27.3
======  ==================  =====  =============  ==============  ===========

Launching registers by input bus at FF, with how much earlier the pin would have to arrive to be
no later than the earliest of them.

==================  =======  =========  ========================  ==============
SRAM                bus      registers  latency min / mean / max  pin - earliest
==================  =======  =========  ========================  ==============
u_estore.u_sram_e0  addr_in  18         136.9 / 138.1 / 139.9     -19.7
u_estore.u_sram_e0  ce_in    4          137.1 / 138.4 / 138.9     -19.9
u_estore.u_sram_e0  wd_in    128        137.5 / 139.0 / 139.7     -20.3
u_estore.u_sram_e0  we_in    2          138.9 / 138.9 / 138.9     -21.7
u_estore.u_sram_e1  addr_in  18         136.9 / 138.1 / 139.9     -18.9
u_estore.u_sram_e1  ce_in    4          137.1 / 138.4 / 138.9     -19.1
u_estore.u_sram_e1  wd_in    128        137.5 / 139.0 / 139.7     -19.5
u_estore.u_sram_e1  we_in    2          138.9 / 138.9 / 138.9     -20.9
u_qbuf.u_sram_a0    addr_in  10         135.4 / 136.6 / 139.1     -21.3
u_qbuf.u_sram_a0    ce_in    4          135.4 / 137.0 / 138.2     -21.3
u_qbuf.u_sram_a0    wd_in    256        135.4 / 136.6 / 137.5     -21.3
u_qbuf.u_sram_a0    we_in    2          135.4 / 135.9 / 136.4     -21.3
u_qbuf.u_sram_a1    addr_in  10         135.4 / 136.6 / 139.1     -22.1
u_qbuf.u_sram_a1    ce_in    4          135.4 / 137.0 / 138.2     -22.1
u_qbuf.u_sram_a1    wd_in    256        137.2 / 138.9 / 140.5     -23.9
u_qbuf.u_sram_a1    we_in    2          135.4 / 135.9 / 136.4     -22.1
u_qbuf.u_sram_b0    addr_in  10         135.4 / 136.6 / 139.1     -30.9
u_qbuf.u_sram_b0    ce_in    4          135.4 / 137.0 / 138.2     -30.9
u_qbuf.u_sram_b0    wd_in    256        135.4 / 136.6 / 137.5     -30.9
u_qbuf.u_sram_b0    we_in    2          135.4 / 135.9 / 136.4     -30.9
u_qbuf.u_sram_b1    addr_in  10         135.4 / 136.6 / 139.1     -23.6
u_qbuf.u_sram_b1    ce_in    4          135.4 / 137.0 / 138.2     -23.6
u_qbuf.u_sram_b1    wd_in    256        137.2 / 138.9 / 140.5     -25.4
u_qbuf.u_sram_b1    we_in    2          135.4 / 135.9 / 136.4     -23.6
u_sorter.u_sram_s0  addr_in  27         138.0 / 138.7 / 139.6     -20.5
u_sorter.u_sram_s0  ce_in    10         137.6 / 138.3 / 139.1     -20.1
u_sorter.u_sram_s0  wd_in    387        137.0 / 141.1 / 144.5     -19.4
u_sorter.u_sram_s0  we_in    3          138.3 / 138.5 / 138.8     -20.8
u_sorter.u_sram_s1  addr_in  17         138.3 / 138.9 / 139.5     -20.2
u_sorter.u_sram_s1  ce_in    5          137.6 / 138.3 / 138.8     -19.5
u_sorter.u_sram_s1  wd_in    128        137.0 / 138.4 / 140.1     -18.8
u_sorter.u_sram_s1  we_in    1          138.8 / 138.8 / 138.8     -20.7
==================  =======  =========  ========================  ==============

Launching registers by input bus at SS, with how much earlier the pin would have to arrive to be
no later than the earliest of them.

==================  =======  =========  ========================  ==============
SRAM                bus      registers  latency min / mean / max  pin - earliest
==================  =======  =========  ========================  ==============
u_estore.u_sram_e0  addr_in  18         240.4 / 241.2 / 242.5     -39.5
u_estore.u_sram_e0  ce_in    4          240.4 / 240.5 / 240.8     -39.5
u_estore.u_sram_e0  wd_in    128        242.6 / 244.7 / 246.3     -41.7
u_estore.u_sram_e0  we_in    2          240.4 / 240.4 / 240.4     -39.5
u_estore.u_sram_e1  addr_in  18         240.4 / 241.2 / 242.5     -39.7
u_estore.u_sram_e1  ce_in    4          240.4 / 240.5 / 240.8     -39.7
u_estore.u_sram_e1  wd_in    128        242.6 / 244.7 / 246.3     -41.9
u_estore.u_sram_e1  we_in    2          240.4 / 240.4 / 240.4     -39.7
u_qbuf.u_sram_a0    addr_in  10         237.6 / 239.2 / 242.8     -39.9
u_qbuf.u_sram_a0    ce_in    4          237.6 / 239.4 / 240.8     -39.9
u_qbuf.u_sram_a0    wd_in    256        243.7 / 245.5 / 246.8     -46.0
u_qbuf.u_sram_a0    we_in    2          237.6 / 238.3 / 239.0     -39.9
u_qbuf.u_sram_a1    addr_in  10         237.6 / 239.2 / 242.8     -41.4
u_qbuf.u_sram_a1    ce_in    4          237.6 / 239.4 / 240.8     -41.4
u_qbuf.u_sram_a1    wd_in    256        243.7 / 245.7 / 248.0     -47.5
u_qbuf.u_sram_a1    we_in    2          237.6 / 238.3 / 239.0     -41.4
u_qbuf.u_sram_b0    addr_in  10         237.6 / 239.2 / 242.8     -50.8
u_qbuf.u_sram_b0    ce_in    4          237.6 / 239.4 / 240.8     -50.8
u_qbuf.u_sram_b0    wd_in    256        243.7 / 245.5 / 246.8     -56.9
u_qbuf.u_sram_b0    we_in    2          237.6 / 238.3 / 239.0     -50.8
u_qbuf.u_sram_b1    addr_in  10         237.6 / 239.2 / 242.8     -42.6
u_qbuf.u_sram_b1    ce_in    4          237.6 / 239.4 / 240.8     -42.6
u_qbuf.u_sram_b1    wd_in    256        243.7 / 245.7 / 248.0     -48.7
u_qbuf.u_sram_b1    we_in    2          237.6 / 238.3 / 239.0     -42.6
u_sorter.u_sram_s0  addr_in  27         239.5 / 240.9 / 242.0     -38.4
u_sorter.u_sram_s0  ce_in    10         239.2 / 240.3 / 241.4     -38.1
u_sorter.u_sram_s0  wd_in    387        239.8 / 246.5 / 249.6     -38.6
u_sorter.u_sram_s0  we_in    3          240.0 / 240.5 / 241.3     -38.9
u_sorter.u_sram_s1  addr_in  17         240.0 / 241.3 / 241.9     -39.2
u_sorter.u_sram_s1  ce_in    5          239.2 / 240.1 / 241.3     -38.5
u_sorter.u_sram_s1  wd_in    128        243.3 / 244.5 / 246.2     -42.6
u_sorter.u_sram_s1  we_in    1          241.3 / 241.3 / 241.3     -40.6
==================  =======  =========  ========================  ==============

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The worst early path to each SRAM input pin: *slack* as the constraints give it, *bare* without its
hold-repair cells (their delay read as on the port paths), and the *advance* that the SRAM clock pin
would need to meet the flow's hold requirement on it with no hold cell: max(0, 17 - bare), where
17 ps is the flow's hold margin plus the SRAM inputs' own (flow/route_settings.tcl). *cells* counts
the distinct hold-repair cells on these paths.

======  ==================  ====  ====================  =====  ===========  ==========  ==============  ========  ====
corner  SRAM                pins  pins with hold cells  cells  worst slack  worst bare  advance median  90th pct  max
======  ==================  ====  ====================  =====  ===========  ==========  ==============  ========  ====
SS      u_estore.u_sram_e0  138   0                     0      122.8        122.8       0.0             0.0       0.0
SS      u_estore.u_sram_e1  138   43                    43     123.5        104.3       0.0             0.0       0.0
SS      u_qbuf.u_sram_a0    262   81                    81     122.2        99.7        0.0             0.0       0.0
SS      u_qbuf.u_sram_a1    262   61                    61     112.0        78.7        0.0             0.0       0.0
SS      u_qbuf.u_sram_b0    262   0                     0      119.3        119.3       0.0             0.0       0.0
SS      u_qbuf.u_sram_b1    262   85                    85     115.2        72.9        0.0             0.0       0.0
SS      u_sorter.u_sram_s0  138   0                     0      145.1        145.1       0.0             0.0       0.0
SS      u_sorter.u_sram_s1  138   35                    36     119.5        74.4        0.0             0.0       0.0
TT      u_estore.u_sram_e0  138   0                     0      67.0         67.0        0.0             0.0       0.0
TT      u_estore.u_sram_e1  138   43                    43     65.6         48.4        0.0             0.0       0.0
TT      u_qbuf.u_sram_a0    262   81                    81     63.9         47.4        0.0             0.0       0.0
TT      u_qbuf.u_sram_a1    262   61                    61     57.8         33.7        0.0             0.0       0.0
TT      u_qbuf.u_sram_b0    262   0                     0      62.8         62.8        0.0             0.0       0.0
TT      u_qbuf.u_sram_b1    262   85                    85     57.3         29.8        0.0             0.0       0.0
TT      u_sorter.u_sram_s0  138   0                     0      77.5         77.5        0.0             0.0       0.0
TT      u_sorter.u_sram_s1  138   35                    36     66.2         31.2        0.0             0.0       0.0
FF      u_estore.u_sram_e0  138   0                     0      34.8         34.8        0.0             0.0       0.0
FF      u_estore.u_sram_e1  138   43                    43     32.8         17.0        0.0             0.0       0.0
FF      u_qbuf.u_sram_a0    262   81                    81     30.0         17.0        0.0             0.0       0.0
FF      u_qbuf.u_sram_a1    262   61                    61     25.5         7.7         0.0             0.0       9.3
FF      u_qbuf.u_sram_b0    262   0                     0      30.6         30.6        0.0             0.0       0.0
FF      u_qbuf.u_sram_b1    262   85                    85     23.9         5.1         0.0             3.7       11.9
FF      u_sorter.u_sram_s0  138   0                     0      39.1         39.1        0.0             0.0       0.0
FF      u_sorter.u_sram_s1  138   35                    36     34.0         6.4         0.0             0.0       10.6
======  ==================  ====  ====================  =====  ===========  ==========  ==============  ========  ====

Distinct hold-repair cells on these paths over all eight SRAMs: SS 300, TT 300, FF 300 (a cell on the paths to two SRAMs counts once here, and once for each of them above).

By input bus at FF; *from qry_data capture* counts the pins whose worst path starts at a register
that captures ``qry_data``.

==================  =======  ====  ===============  ===========  ==========  ==============  ====  =====================
SRAM                bus      pins  with hold cells  worst slack  worst bare  advance median  max   from qry_data capture
==================  =======  ====  ===============  ===========  ==========  ==============  ====  =====================
u_estore.u_sram_e0  addr_in  8     0                87.6         87.6        0.0             0.0   0
u_estore.u_sram_e0  ce_in    1     0                123.2        123.2       0.0             0.0   0
u_estore.u_sram_e0  wd_in    128   0                34.8         34.8        0.0             0.0   0
u_estore.u_sram_e0  we_in    1     0                137.8        137.8       0.0             0.0   0
u_estore.u_sram_e1  addr_in  8     0                58.0         58.0        0.0             0.0   0
u_estore.u_sram_e1  ce_in    1     0                67.3         67.3        0.0             0.0   0
u_estore.u_sram_e1  wd_in    128   43               32.8         17.0        0.0             0.0   0
u_estore.u_sram_e1  we_in    1     0                71.7         71.7        0.0             0.0   0
u_qbuf.u_sram_a0    addr_in  4     0                72.7         72.7        0.0             0.0   0
u_qbuf.u_sram_a0    ce_in    1     0                115.5        115.5       0.0             0.0   0
u_qbuf.u_sram_a0    wd_in    256   81               30.0         17.0        0.0             0.0   256
u_qbuf.u_sram_a0    we_in    1     0                85.4         85.4        0.0             0.0   0
u_qbuf.u_sram_a1    addr_in  4     0                69.0         69.0        0.0             0.0   0
u_qbuf.u_sram_a1    ce_in    1     0                110.2        110.2       0.0             0.0   0
u_qbuf.u_sram_a1    wd_in    256   61               25.5         7.7         0.0             9.3   256
u_qbuf.u_sram_a1    we_in    1     0                95.8         95.8        0.0             0.0   0
u_qbuf.u_sram_b0    addr_in  4     0                53.0         53.0        0.0             0.0   0
u_qbuf.u_sram_b0    ce_in    1     0                104.5        104.5       0.0             0.0   0
u_qbuf.u_sram_b0    wd_in    256   0                30.6         30.6        0.0             0.0   256
u_qbuf.u_sram_b0    we_in    1     0                59.3         59.3        0.0             0.0   0
u_qbuf.u_sram_b1    addr_in  4     0                39.1         39.1        0.0             0.0   0
u_qbuf.u_sram_b1    ce_in    1     0                91.4         91.4        0.0             0.0   0
u_qbuf.u_sram_b1    wd_in    256   85               23.9         5.1         0.0             11.9  256
u_qbuf.u_sram_b1    we_in    1     0                47.3         47.3        0.0             0.0   0
u_sorter.u_sram_s0  addr_in  8     0                78.4         78.4        0.0             0.0   0
u_sorter.u_sram_s0  ce_in    1     0                101.9        101.9       0.0             0.0   0
u_sorter.u_sram_s0  wd_in    128   0                39.1         39.1        0.0             0.0   0
u_sorter.u_sram_s0  we_in    1     0                124.0        124.0       0.0             0.0   0
u_sorter.u_sram_s1  addr_in  8     0                43.1         43.1        0.0             0.0   0
u_sorter.u_sram_s1  ce_in    1     0                67.7         67.7        0.0             0.0   0
u_sorter.u_sram_s1  wd_in    128   35               34.0         6.4         0.0             10.6  0
u_sorter.u_sram_s1  we_in    1     0                82.4         82.4        0.0             0.0   0
==================  =======  ====  ===============  ===========  ==========  ==============  ====  =====================

Port registers against the mean arrival
---------------------------------------

Registers on port paths as the sign-off's clocks check finds them: the capture registers of every
input's late paths (``clk``, ``ring_clk``, ``rst_n`` and ``ring_rst_n`` aside: the resets' paths end on a
delay bound, which the check leaves out) and the launch registers of every output. Each register
takes the first class that holds it: key_data capture, qry_data capture, handshake (capture of
``key_valid``, ``qry_valid``, ``idx_ready``; launch of ``key_ready``, ``qry_ready``, ``idx_valid``; the
index skid registers ``u_thresh.skid_*``), other. ``scan_en`` reaches the SE pin of every scan flop,
so *other* holds nearly every register. Deviation is the latency less the mean (negative: earlier);
the check's limit is 5% of the period or 30 ps, 42 ps at 833 ps.

======  ========  ====================  =========  ========  =============================================  ======  ==============================================
corner  clock     class                 registers  earliest  register                                       latest  register
======  ========  ====================  =========  ========  =============================================  ======  ==============================================
SS      clk       key_data capture      640        -26.0     u_scorer.c[2].l[6].u_lane.key_reg[0]/CLK       -14.9   u_scorer.c[4].l[3].u_lane.key_reg[5]/CLK
SS      clk       qry_data capture      512        +0.8      u_qbuf.gen_slot[2].beat_reg[38]/CLK            +5.1    u_qbuf.gen_slot[3].beat_reg[54]/CLK
SS      clk       handshake             86         -5.3      u_qbuf.write_reg/CLK                           +3.2    u_thresh.skid_data[35]/CLK
SS      clk       other port registers  8697       -8.5      u_softmax.g_lane[3].u_exp2.table_step[13]/CLK  +11.8   u_sorter.u_network.g_stage[0].records[100]/CLK
SS      ring_clk  other port registers  103        -8.6      u_ring.u_core_rst_sync.stage1/CLK              +4.7    u_ring.sr[17]/CLK
TT      clk       key_data capture      640        -18.4     u_scorer.c[3].l[3].u_lane.key_reg[6]/CLK       -9.9    u_scorer.c[4].l[3].u_lane.key_reg[5]/CLK
TT      clk       qry_data capture      512        -0.8      u_qbuf.gen_slot[0].beat_reg[125]/CLK           +3.8    u_qbuf.gen_slot[3].beat_reg[54]/CLK
TT      clk       handshake             86         -3.2      u_qbuf.write_reg/CLK                           +2.3    u_scorer.block[9]/CLK
TT      clk       other port registers  8697       -8.8      u_softmax.g_lane[3].u_exp2.table_step[13]/CLK  +10.1   u_sorter.u_network.g_stage[0].records[100]/CLK
TT      ring_clk  other port registers  103        -4.9      u_ring.hold[27]/CLK                            +3.2    u_ring.sr[17]/CLK
FF      clk       key_data capture      640        -15.2     u_scorer.c[3].l[3].u_lane.key_reg[6]/CLK       -6.8    u_scorer.c[0].l[6].u_lane.key_reg[0]/CLK
FF      clk       qry_data capture      512        -2.1      u_qbuf.gen_slot[1].beat_reg[65]/CLK            +3.0    u_qbuf.gen_slot[3].beat_reg[74]/CLK
FF      clk       handshake             86         -2.1      u_qbuf.write_reg/CLK                           +3.2    u_scorer.block[9]/CLK
FF      clk       other port registers  8697       -9.0      u_softmax.g_lane[3].u_exp2.table_step[13]/CLK  +9.3    u_sorter.u_network.g_stage[0].records[128]/CLK
FF      ring_clk  other port registers  103        -4.3      u_ring.hold[27]/CLK                            +2.5    u_ring.sr[17]/CLK
======  ========  ====================  =========  ========  =============================================  ======  ==============================================

The index clock gate ``u_thresh.u_gate_index`` is no sink of the mean (clock gates are left out) and is
not judged by the check; its clock pin's midpoint arrival:

======  ================================  =======  =============
corner  pin                               arrival  less the mean
======  ================================  =======  =============
SS      u_thresh.u_gate_index.u_cell/CLK  145.5    -97.4
TT      u_thresh.u_gate_index.u_cell/CLK  106.0    -69.1
FF      u_thresh.u_gate_index.u_cell/CLK  84.5     -53.0
======  ================================  =======  =============

Registers in more than one class at SS (kept in the first): handshake and other: 87, key_data and other: 640, qry_data and other: 512.
