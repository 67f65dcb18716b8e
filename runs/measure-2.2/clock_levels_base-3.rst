Clock tree of base-3 by level, SRAM clock pins and port registers
=================================================================

base-3: the final database in build/pnr, extracted wires, one session a corner (flow/clock_levels.tcl)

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
SS      port to root buffer    -      -                9952       18.5-18.5    18.5        7%     18.5 / 18.5 / 18.5
SS      root buffer            1      1                9952       43.5-46.2    44.5        18%    62.0 / 63.0 / 64.7
SS      trunk                  57     2-4              9952       74.2-153.8   95.0        38%    136.2 / 158.0 / 217.1
SS      clock gates            66     1                9032       24.1-42.1    29.2        11%    160.3 / 181.4 / 216.4
SS      buffers behind a gate  48     1                8046       29.7-44.4    34.0        11%    201.6 / 213.0 / 220.9
SS      leaf buffers           421    1                9952       30.0-47.1    37.1        15%    224.7 / 249.0 / 258.4
SS      **registers**          -      -                9952       -            -           100%   224.7 / 249.0 / 258.4
TT      port to root buffer    -      -                9952       12.5-12.5    12.5        7%     12.5 / 12.5 / 12.5
TT      root buffer            1      1                9952       31.1-33.8    32.1        18%    43.6 / 44.6 / 46.3
TT      trunk                  57     2-4              9952       53.8-116.6   70.3        39%    97.4 / 114.9 / 160.8
TT      clock gates            66     1                9032       16.3-30.3    19.9        10%    113.8 / 130.5 / 155.7
TT      buffers behind a gate  48     1                8046       21.5-33.4    24.8        11%    143.7 / 153.3 / 161.1
TT      leaf buffers           421    1                9952       21.9-34.9    27.2        15%    163.9 / 180.1 / 189.1
TT      **registers**          -      -                9952       -            -           100%   163.9 / 180.1 / 189.1
FF      port to root buffer    -      -                9952       9.6-9.6      9.6         7%     9.6 / 9.6 / 9.6
FF      root buffer            1      1                9952       24.5-27.2    25.5        18%    34.1 / 35.1 / 36.8
FF      trunk                  57     2-4              9952       42.3-95.3    56.2        40%    76.3 / 91.3 / 129.9
FF      clock gates            66     1                9032       12.1-23.8    14.5        9%     88.4 / 102.3 / 121.9
FF      buffers behind a gate  48     1                8046       16.6-27.3    19.5        11%    112.1 / 120.2 / 127.9
FF      leaf buffers           421    1                9952       17.2-27.9    21.5        15%    128.7 / 141.7 / 150.5
FF      **registers**          -      -                9952       -            -           100%   128.7 / 141.7 / 150.5
======  =====================  =====  ===============  =========  ===========  ==========  =====  ===============================

``ring_clk``
~~~~~~~~~~~~

======  ===================  =====  ===============  =========  ===========  ==========  =====  ===============================
corner  level                cells  cells on a path  registers  delay range  delay mean  share  arrival at end min / mean / max
======  ===================  =====  ===============  =========  ===========  ==========  =====  ===============================
SS      port to root buffer  -      -                103        4.7-4.7      4.7         5%     4.7 / 4.7 / 4.7
SS      root buffer          1      1                103        27.6-28.7    28.4        28%    32.3 / 33.1 / 33.4
SS      trunk                2      2                10         46.8-46.8    46.8        4%     79.1 / 79.1 / 79.1
SS      clock gates          3      1                93         30.4-31.2    30.8        27%    63.8 / 64.0 / 64.1
SS      leaf buffers         4      1                103        25.9-40.4    38.0        37%    102.2 / 103.4 / 105.2
SS      **registers**        -      -                103        -            -           100%   102.2 / 103.4 / 105.2
TT      port to root buffer  -      -                103        3.1-3.1      3.1         4%     3.1 / 3.1 / 3.1
TT      root buffer          1      1                103        20.1-21.2    20.9        29%    23.2 / 24.1 / 24.4
TT      trunk                2      2                10         34.6-34.6    34.6        5%     57.8 / 57.8 / 57.8
TT      clock gates          3      1                93         20.5-20.9    20.7        25%    44.7 / 44.8 / 45.0
TT      leaf buffers         4      1                103        19.2-29.4    27.3        37%    71.7 / 73.4 / 77.2
TT      **registers**        -      -                103        -            -           100%   71.7 / 73.4 / 77.2
FF      port to root buffer  -      -                103        2.5-2.5      2.5         4%     2.5 / 2.5 / 2.5
FF      root buffer          1      1                103        15.7-17.0    16.6        29%    18.2 / 19.1 / 19.5
FF      trunk                2      2                10         27.6-27.6    27.6        5%     45.8 / 45.8 / 45.8
FF      clock gates          3      1                93         15.1-15.3    15.2        24%    34.1 / 34.4 / 34.6
FF      leaf buffers         4      1                103        15.3-23.3    21.3        37%    54.9 / 56.9 / 61.3
FF      **registers**        -      -                103        -            -           100%   54.9 / 56.9 / 61.3
======  ===================  =====  ===============  =========  ===========  ==========  =====  ===============================

Insertion and skew
------------------

Insertion is the mean latency over the registers of the mean, skew the latest minus the earliest of
them (midpoint latencies). *late* gives the same from late arrivals alone.

======  ========  =========  =========  ========  ======  ====  =================  =============  ================
corner  clock     registers  insertion  earliest  latest  skew  late: mean / skew  laypnr's mean  reference - mean
======  ========  =========  =========  ========  ======  ====  =================  =============  ================
SS      clk       9952       249.0      224.7     258.4   33.7  268.4 / 38.0       249.00         -0.03
SS      ring_clk  103        103.4      102.2     105.2   3.0   112.8 / 2.4        103.41         -0.00
TT      clk       9952       180.1      163.9     189.1   25.2  193.7 / 28.3       180.10         -0.02
TT      ring_clk  103        73.4       71.7      77.2    5.5   79.7 / 4.6         73.38          -0.05
FF      clk       9952       141.7      128.7     150.5   21.7  152.1 / 23.8       141.72         -0.01
FF      ring_clk  103        56.9       54.9      61.3    6.3   61.6 / 5.9         56.85          -0.00
======  ========  =========  =========  ========  ======  ====  =================  =============  ================

Ratio of insertions (``clk``): SS over FF 1.757, TT over FF 1.271, SS over TT 1.383.
*laypnr's mean* is the mean that ``mean_clock_arrival`` (/opt/signoff/sdc.tcl) gives in laypnr, which keeps the eight SRAM
clock pins among its registers; *reference - mean* is the latency of the register that the port
budgets count from, less the mean.

Placement of the levels
-----------------------

Read from the final database (the same at every corner). *loads* counts the pins on a cell's output
net (min / mean / max over the level's cells); *wire* is the routed length of that net
(min / mean / max, and the level's total in brackets); *reach* is the largest Manhattan distance from
a cell's output pin to one of its loads.

``clk``: port at (0.035, 127.760) um, root buffer clkbuf_0_clk (BUFx12_ASAP7_75t_L) at (61.053, 126.765) um, 62.0 um apart (Manhattan); the port's net is routed over 61.373 um.

=====================  =====  ===================================================================================  =============  ===========================  ========
level                  cells  masters                                                                              loads          wire um                      reach um
=====================  =====  ===================================================================================  =============  ===========================  ========
port to root buffer    1      -                                                                                    1 / 1.0 / 1    61.4 / 61.4 / 61.4 (61)      61.4
root buffer            1      1 BUFx12_ASAP7_75t_L                                                                 4 / 4.0 / 4    121.8 / 121.8 / 121.8 (122)  64.0
trunk                  57     20 BUFx12_ASAP7_75t_L, 22 BUFx4_ASAP7_75t_L, 15 BUFx8_ASAP7_75t_L                    1 / 3.4 / 10   0.1 / 44.4 / 279.5 (2530)    114.2
clock gates            66     58 ICGx1_ASAP7_75t_R, 1 ICGx3_ASAP7_75t_L, 1 ICGx4_ASAP7_75t_R, 6 ICGx5_ASAP7_75t_L  1 / 1.5 / 6    0.1 / 6.3 / 55.3 (415)       31.5
buffers behind a gate  48     48 BUFx12_ASAP7_75t_L                                                                4 / 6.4 / 16   17.0 / 49.3 / 167.7 (2364)   85.2
leaf buffers           421    80 BUFx12_ASAP7_75t_L, 33 BUFx4_ASAP7_75t_L, 308 BUFx8_ASAP7_75t_L                   2 / 23.6 / 53  1.9 / 22.5 / 94.6 (9465)     51.6
SRAM clock buffers     8      8 BUFx12_ASAP7_75t_L                                                                 1 / 1.0 / 1    3.5 / 4.3 / 4.9 (34)         4.7
=====================  =====  ===================================================================================  =============  ===========================  ========

Tree buffers of ``clk`` that drive a single tree buffer over less than 2 um of wire (12):

=================  =================  ==================  =====
cell               master             drives              level
=================  =================  ==================  =====
clkbuf_4_0__f_clk  BUFx4_ASAP7_75t_L  clkbuf_leaf_20_clk  trunk
clkbuf_4_10_0_clk  BUFx4_ASAP7_75t_L  clkbuf_5_6__f_clk   trunk
clkbuf_4_13_0_clk  BUFx4_ASAP7_75t_L  clkbuf_5_7__f_clk   trunk
clkbuf_4_14_0_clk  BUFx4_ASAP7_75t_L  clkbuf_5_8__f_clk   trunk
clkbuf_4_1_0_clk   BUFx4_ASAP7_75t_L  clkbuf_5_0__f_clk   trunk
clkbuf_4_3_0_clk   BUFx4_ASAP7_75t_L  clkbuf_5_2__f_clk   trunk
clkbuf_4_4_0_clk   BUFx4_ASAP7_75t_L  clkbuf_5_3__f_clk   trunk
clkbuf_4_5__f_clk  BUFx4_ASAP7_75t_L  clkbuf_leaf_21_clk  trunk
clkbuf_4_6__f_clk  BUFx4_ASAP7_75t_L  clkbuf_leaf_22_clk  trunk
clkbuf_4_7_0_clk   BUFx4_ASAP7_75t_L  clkbuf_5_4__f_clk   trunk
clkbuf_4_8_0_clk   BUFx4_ASAP7_75t_L  clkbuf_5_5__f_clk   trunk
clkbuf_4_9__f_clk  BUFx4_ASAP7_75t_L  clkbuf_leaf_23_clk  trunk
=================  =================  ==================  =====

``ring_clk``: port at (62.268, 0.042) um, root buffer clkbuf_0_ring_clk (BUFx12_ASAP7_75t_L) at (61.809, 10.125) um, 10.5 um apart (Manhattan); the port's net is routed over 11.100 um.

===================  =====  =========================================  ==============  =======================  ========
level                cells  masters                                    loads           wire um                  reach um
===================  =====  =========================================  ==============  =======================  ========
port to root buffer  1      -                                          1 / 1.0 / 1     11.1 / 11.1 / 11.1 (11)  11.1
root buffer          1      1 BUFx12_ASAP7_75t_L                       4 / 4.0 / 4     9.3 / 9.3 / 9.3 (9)      9.8
trunk                2      2 BUFx8_ASAP7_75t_L                        1 / 1.0 / 1     0.2 / 0.2 / 0.2 (0)      0.4
clock gates          3      3 ICGx1_ASAP7_75t_R                        1 / 1.0 / 1     7.6 / 7.9 / 8.2 (24)     8.2
leaf buffers         4      3 BUFx12_ASAP7_75t_L, 1 BUFx8_ASAP7_75t_L  10 / 25.8 / 31  4.7 / 22.2 / 30.3 (89)   10.4
===================  =====  =========================================  ==============  =======================  ========

Tree buffers of ``ring_clk`` that drive a single tree buffer over less than 2 um of wire (2):

======================  =================  ======================  =====
cell                    master             drives                  level
======================  =================  ======================  =====
clkbuf_1_0_0_ring_clk   BUFx8_ASAP7_75t_L  clkbuf_2_0__f_ring_clk  trunk
clkbuf_2_0__f_ring_clk  BUFx8_ASAP7_75t_L  clkbuf_leaf_0_ring_clk  trunk
======================  =================  ======================  =====

Clock gates of ``clk`` and their registers: for each gate, the registers below it, the box that holds
their clock pins (width x height), and the Manhattan distance from the gate's output pin to their
centroid; the five widest boxes, then the spread over all gates.

===========================================  =========  ===========  ===================  =======================
gate                                         registers  box um       gate to centroid um  latency at SS min / max
===========================================  =========  ===========  ===================  =======================
u_estore.gen_buffer[1].u_icg_setting.u_cell  41         73.0 x 96.7  6.1                  249.1 / 250.7
u_estore.gen_buffer[0].u_icg_setting.u_cell  41         72.4 x 96.4  6.0                  247.0 / 254.7
u_thresh.u_gate_product.u_cell               97         67.3 x 57.2  15.8                 243.9 / 248.1
u_softmax.u_gate_pipe.u_cell                 773        46.0 x 55.4  1.1                  245.8 / 251.0
u_scorer.c[6].u_cluster.u_icg_sum.u_cell     80         15.7 x 62.9  7.7                  247.5 / 250.7
===========================================  =========  ===========  ===================  =======================

Over the 66 gates: registers per gate 31 / 120 / 773 (min / median / max); box width plus height 15.4 / 45.9 / 169.7 um; gate to centroid 0.0 / 0.9 / 15.8 um.

Register paths of ``clk`` at SS by their structure: behind a gate or not, the number of trunk cells,
and whether the path passes one of the buffers above that drive a single buffer (*padded*); the count,
the mean latency and the mean delay of each level (0 where the path does not cross it).

=====  ===========  ======  =========  =======  ===================  ===========  =====  ===========  =====================  ============
gated  trunk cells  padded  registers  latency  port to root buffer  root buffer  trunk  clock gates  buffers behind a gate  leaf buffers
=====  ===========  ======  =========  =======  ===================  ===========  =====  ===========  =====================  ============
no     4            no      112        248.4    18.5                 46.2         149.3  0.0          0.0                    34.5
no     4            yes     808        249.1    18.5                 45.6         149.9  0.0          0.0                    35.0
yes    2            no      8686       248.9    18.5                 44.3         88.0   29.3         31.5                   37.2
yes    3            no      346        251.8    18.5                 46.1         122.9  26.1         0.0                    38.2
=====  ===========  ======  =========  =======  ===================  ===========  =====  ===========  =====================  ============

Per-cell delay of the trunk at SS
---------------------------------

Each trunk and root cell of ``clk`` at SS: its depth, master, delay from its input to its output and
the longest wire delay from its output to a load (midpoint arrivals), loads and routed wire.

=====  ==================  ======  =======  =======  =====  =======  ==============
depth  cell                master  cell ps  wire ps  loads  wire um  output arrival
=====  ==================  ======  =======  =======  =====  =======  ==============
1      clkbuf_0_clk        BUFx12  38.1     8.2      4      121.817  56.6
2      clkbuf_2_0__f_clk   BUFx12  41.9     7.5      6      179.811  106.5
2      clkbuf_2_1_0_clk    BUFx8   32.8     2.9      1      42.746   95.4
2      clkbuf_2_2__f_clk   BUFx12  39.2     9.6      6      157.225  101.1
2      clkbuf_2_3__f_clk   BUFx12  35.8     3.9      2      86.087   100.5
3      clkbuf_3_0__f_clk   BUFx8   40.2     2.4      8      63.957   152.8
3      clkbuf_3_1_0_clk    BUFx12  34.3     16.8     6      279.529  132.7
3      clkbuf_3_2_0_clk    BUFx12  34.4     10.1     4      169.117  137.8
3      clkbuf_leaf_0_clk   BUFx12  40.9     5.5      7      108.654  154.9
3      clkbuf_leaf_10_clk  BUFx12  39.7     7.1      6      71.224   150.4
3      clkbuf_leaf_11_clk  BUFx12  34.4     11.8     5      171.159  138.7
3      clkbuf_leaf_1_clk   BUFx12  37.5     2.7      5      45.981   148.9
3      clkbuf_leaf_2_clk   BUFx12  41.9     5.5      7      83.871   153.8
3      clkbuf_leaf_3_clk   BUFx12  32.9     0.2      2      1.314    145.4
3      clkbuf_leaf_4_clk   BUFx12  40.0     2.6      6      68.016   153.0
3      clkbuf_leaf_5_clk   BUFx8   31.4     0.1      1      0.504    136.1
3      clkbuf_leaf_6_clk   BUFx12  40.9     3.4      8      45.232   148.4
3      clkbuf_leaf_7_clk   BUFx12  41.2     3.1      6      81.057   149.5
3      clkbuf_leaf_8_clk   BUFx12  38.7     2.8      7      33.404   145.4
3      clkbuf_leaf_9_clk   BUFx12  40.9     6.4      7      64.463   151.0
4      clkbuf_4_0__f_clk   BUFx4   31.0     0.0      1      0.159    191.3
4      clkbuf_4_10_0_clk   BUFx4   32.5     0.1      1      1.131    176.9
4      clkbuf_4_11__f_clk  BUFx8   36.0     2.0      2      30.281   183.7
4      clkbuf_4_12__f_clk  BUFx8   35.5     1.5      2      22.963   183.4
4      clkbuf_4_13_0_clk   BUFx4   32.7     0.1      1      0.249    176.3
4      clkbuf_4_14_0_clk   BUFx4   33.5     0.1      1      1.131    178.9
4      clkbuf_4_1_0_clk    BUFx4   30.7     0.0      1      0.057    187.8
4      clkbuf_4_2_0_clk    BUFx4   29.8     0.3      1      6.251    181.4
4      clkbuf_4_3_0_clk    BUFx4   30.3     0.1      1      0.195    184.9
4      clkbuf_4_4_0_clk    BUFx4   30.3     0.1      1      0.141    185.5
4      clkbuf_4_5__f_clk   BUFx4   37.9     0.1      1      1.029    185.2
4      clkbuf_4_6__f_clk   BUFx4   38.2     0.0      1      0.057    186.7
4      clkbuf_4_7_0_clk    BUFx4   37.6     0.0      1      0.057    183.3
4      clkbuf_4_8_0_clk    BUFx4   30.4     0.1      1      0.363    183.5
4      clkbuf_4_9__f_clk   BUFx4   34.5     0.1      1      1.275    183.9
4      clkbuf_leaf_12_clk  BUFx4   32.2     0.1      1      0.240    189.1
4      clkbuf_leaf_13_clk  BUFx4   31.4     0.2      1      0.780    186.2
4      clkbuf_leaf_14_clk  BUFx4   31.2     0.1      1      0.204    185.5
4      clkbuf_leaf_15_clk  BUFx4   34.1     0.2      2      0.832    188.5
4      clkbuf_leaf_16_clk  BUFx4   31.3     0.1      1      0.237    185.8
4      clkbuf_leaf_17_clk  BUFx4   31.3     0.1      1      0.177    185.8
4      clkbuf_leaf_18_clk  BUFx4   34.1     0.2      2      0.579    188.9
4      clkbuf_leaf_19_clk  BUFx4   31.5     0.1      1      0.492    187.0
5      clkbuf_5_0__f_clk   BUFx8   26.2     0.9      2      33.129   214.1
5      clkbuf_5_1__f_clk   BUFx8   28.9     1.7      3      49.476   210.6
5      clkbuf_5_2__f_clk   BUFx12  29.1     2.0      8      53.958   214.1
5      clkbuf_5_3__f_clk   BUFx12  29.3     2.2      9      45.465   214.8
5      clkbuf_5_4__f_clk   BUFx12  29.7     1.7      10     45.142   213.0
5      clkbuf_5_5__f_clk   BUFx8   28.3     2.0      2      54.354   211.9
5      clkbuf_5_6__f_clk   BUFx8   32.3     2.6      9      55.446   209.3
5      clkbuf_5_7__f_clk   BUFx8   31.3     3.3      3      78.352   207.6
5      clkbuf_5_8__f_clk   BUFx8   30.9     3.1      4      68.870   209.9
5      clkbuf_leaf_20_clk  BUFx4   25.1     0.2      1      4.521    216.4
5      clkbuf_leaf_21_clk  BUFx8   27.7     2.0      2      38.850   213.0
5      clkbuf_leaf_22_clk  BUFx8   27.8     1.8      2      48.827   214.6
5      clkbuf_leaf_23_clk  BUFx8   26.5     1.5      2      40.351   210.5
5      clkbuf_leaf_24_clk  BUFx12  28.1     2.3      3      49.306   212.6
5      clkbuf_leaf_25_clk  BUFx8   30.4     1.7      4      41.558   214.0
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
SS      u_estore.u_sram_e0  148                       249.1 / 252.4 / 254.4           200.4         212.8     -48.6           -48.7           -52.0
SS      u_estore.u_sram_e1  148                       249.1 / 252.4 / 254.4           198.2         210.8     -50.9           -50.9           -54.2
SS      u_qbuf.u_sram_a0    268 (+2 SRAM clock pins)  244.8 / 254.8 / 258.4           199.3         211.5     -49.8           -45.5           -55.6
SS      u_qbuf.u_sram_a1    268 (+2 SRAM clock pins)  244.8 / 254.0 / 256.6           205.0         218.7     -44.1           -39.8           -49.0
SS      u_qbuf.u_sram_b0    268 (+2 SRAM clock pins)  244.8 / 254.8 / 258.4           226.0         239.7     -23.1           -18.8           -28.9
SS      u_qbuf.u_sram_b1    268 (+2 SRAM clock pins)  244.8 / 254.0 / 256.6           224.4         238.0     -24.6           -20.3           -29.5
SS      u_sorter.u_sram_s0  417                       247.8 / 250.7 / 252.5           200.7         213.2     -48.3           -47.0           -50.0
SS      u_sorter.u_sram_s1  149                       247.8 / 251.1 / 252.5           198.0         210.5     -51.1           -49.8           -53.1
TT      u_estore.u_sram_e0  148                       180.5 / 182.2 / 184.4           148.8         158.1     -31.3           -31.7           -33.4
TT      u_estore.u_sram_e1  148                       180.5 / 182.2 / 184.4           147.8         157.2     -32.3           -32.7           -34.4
TT      u_qbuf.u_sram_a0    268 (+2 SRAM clock pins)  178.9 / 185.8 / 189.1           147.7         156.8     -32.4           -31.2           -38.1
TT      u_qbuf.u_sram_a1    268 (+2 SRAM clock pins)  178.9 / 183.4 / 188.1           150.5         160.5     -29.6           -28.3           -32.9
TT      u_qbuf.u_sram_b0    268 (+2 SRAM clock pins)  178.9 / 185.8 / 189.1           167.1         177.3     -13.0           -11.7           -18.7
TT      u_qbuf.u_sram_b1    268 (+2 SRAM clock pins)  178.9 / 183.4 / 188.1           166.0         176.1     -14.1           -12.9           -17.4
TT      u_sorter.u_sram_s0  417                       179.3 / 180.9 / 184.7           149.1         158.5     -31.0           -30.2           -31.8
TT      u_sorter.u_sram_s1  149                       179.3 / 181.2 / 184.7           147.6         157.0     -32.5           -31.7           -33.6
FF      u_estore.u_sram_e0  148                       140.9 / 143.0 / 147.9           120.2         127.7     -21.5           -20.7           -22.8
FF      u_estore.u_sram_e1  148                       140.9 / 143.0 / 147.9           119.6         127.2     -22.2           -21.3           -23.4
FF      u_qbuf.u_sram_a0    268 (+2 SRAM clock pins)  142.0 / 147.2 / 150.4           119.1         126.5     -22.6           -22.9           -28.0
FF      u_qbuf.u_sram_a1    268 (+2 SRAM clock pins)  141.7 / 144.1 / 150.4           120.3         128.2     -21.5           -21.4           -23.9
FF      u_qbuf.u_sram_b0    268 (+2 SRAM clock pins)  142.0 / 147.2 / 150.4           133.9         142.1     -7.8            -8.1            -13.3
FF      u_qbuf.u_sram_b1    268 (+2 SRAM clock pins)  141.7 / 144.1 / 150.4           133.0         141.1     -8.8            -8.7            -11.2
FF      u_sorter.u_sram_s0  417                       139.9 / 142.0 / 146.8           120.6         128.1     -21.2           -19.3           -21.4
FF      u_sorter.u_sram_s1  149                       139.9 / 142.1 / 146.8           119.4         127.0     -22.3           -20.5           -22.7
======  ==================  ========================  ==============================  ============  ========  ==============  ==============  ==========

*pin late* is the late arrival alone at the SRAM clock pin, the figure that a comparison of late
arrivals with the registers' mean reads; the other columns compare midpoints with midpoints.

The SRAM's own buffers: the arrival at the first buffer whose fan-out is this SRAM alone (*feed*),
each buffer's delay from input to output, each output wire's delay to the next pin (with its routed
length), and the total from the feed to the SRAM clock pin.

======  ==================  =====  =============  ==============  ===========
corner  SRAM                feed   buffer delays  wire delays     feed to pin
======  ==================  =====  =============  ==============  ===========
SS      u_estore.u_sram_e0  149.1  BUFx12 48.1    3.2 (4.367 um)  51.3
SS      u_estore.u_sram_e1  150.5  BUFx12 44.4    3.3 (4.391 um)  47.7
SS      u_qbuf.u_sram_a0    148.3  BUFx12 47.7    3.2 (4.383 um)  51.0
SS      u_qbuf.u_sram_a1    160.4  BUFx12 41.0    3.6 (4.863 um)  44.6
SS      u_qbuf.u_sram_b0    185.7  BUFx12 36.9    3.4 (4.539 um)  40.2
SS      u_qbuf.u_sram_b1    184.8  BUFx12 36.4    3.3 (4.383 um)  39.6
SS      u_sorter.u_sram_s0  149.5  BUFx12 48.4    2.9 (3.524 um)  51.2
SS      u_sorter.u_sram_s1  150.5  BUFx12 44.5    3.0 (3.656 um)  47.5
TT      u_estore.u_sram_e0  110.9  BUFx12 34.7    3.2 (4.367 um)  37.9
TT      u_estore.u_sram_e1  112.2  BUFx12 32.3    3.2 (4.391 um)  35.5
TT      u_qbuf.u_sram_a0    110.1  BUFx12 34.4    3.2 (4.383 um)  37.6
TT      u_qbuf.u_sram_a1    118.0  BUFx12 29.0    3.5 (4.863 um)  32.5
TT      u_qbuf.u_sram_b0    137.7  BUFx12 26.1    3.3 (4.539 um)  29.4
TT      u_qbuf.u_sram_b1    137.1  BUFx12 25.7    3.2 (4.383 um)  28.9
TT      u_sorter.u_sram_s0  111.3  BUFx12 34.9    2.8 (3.524 um)  37.8
TT      u_sorter.u_sram_s1  112.2  BUFx12 32.4    2.9 (3.656 um)  35.4
FF      u_estore.u_sram_e0  90.5   BUFx12 26.6    3.2 (4.367 um)  29.8
FF      u_estore.u_sram_e1  91.5   BUFx12 24.9    3.2 (4.391 um)  28.1
FF      u_qbuf.u_sram_a0    89.6   BUFx12 26.4    3.2 (4.383 um)  29.5
FF      u_qbuf.u_sram_a1    94.7   BUFx12 22.1    3.5 (4.863 um)  25.6
FF      u_qbuf.u_sram_b0    110.8  BUFx12 19.8    3.3 (4.539 um)  23.1
FF      u_qbuf.u_sram_b1    110.3  BUFx12 19.5    3.2 (4.383 um)  22.7
FF      u_sorter.u_sram_s0  90.9   BUFx12 26.9    2.8 (3.524 um)  29.7
FF      u_sorter.u_sram_s1  91.5   BUFx12 25.0    2.9 (3.656 um)  27.9
======  ==================  =====  =============  ==============  ===========

Launching registers by input bus at FF, with how much earlier the pin would have to arrive to be
no later than the earliest of them.

==================  =======  =========  ========================  ==============
SRAM                bus      registers  latency min / mean / max  pin - earliest
==================  =======  =========  ========================  ==============
u_estore.u_sram_e0  addr_in  18         144.7 / 145.9 / 147.9     -24.5
u_estore.u_sram_e0  ce_in    4          145.3 / 147.1 / 147.9     -25.1
u_estore.u_sram_e0  wd_in    128        140.9 / 142.5 / 143.6     -20.7
u_estore.u_sram_e0  we_in    2          147.9 / 147.9 / 147.9     -27.7
u_estore.u_sram_e1  addr_in  18         144.7 / 145.9 / 147.9     -25.1
u_estore.u_sram_e1  ce_in    4          145.3 / 147.1 / 147.9     -25.7
u_estore.u_sram_e1  wd_in    128        140.9 / 142.5 / 143.6     -21.3
u_estore.u_sram_e1  we_in    2          147.9 / 147.9 / 147.9     -28.3
u_qbuf.u_sram_a0    addr_in  10         146.9 / 149.0 / 150.4     -27.8
u_qbuf.u_sram_a0    ce_in    4          142.0 / 147.3 / 150.4     -22.9
u_qbuf.u_sram_a0    wd_in    256        144.0 / 147.1 / 150.3     -24.9
u_qbuf.u_sram_a0    we_in    2          150.2 / 150.3 / 150.4     -31.1
u_qbuf.u_sram_a1    addr_in  10         146.9 / 149.0 / 150.4     -26.6
u_qbuf.u_sram_a1    ce_in    4          142.0 / 147.3 / 150.4     -21.8
u_qbuf.u_sram_a1    wd_in    256        141.7 / 144.0 / 145.9     -21.4
u_qbuf.u_sram_a1    we_in    2          150.2 / 150.3 / 150.4     -29.9
u_qbuf.u_sram_b0    addr_in  10         146.9 / 149.0 / 150.4     -13.0
u_qbuf.u_sram_b0    ce_in    4          142.0 / 147.3 / 150.4     -8.1
u_qbuf.u_sram_b0    wd_in    256        144.0 / 147.1 / 150.3     -10.1
u_qbuf.u_sram_b0    we_in    2          150.2 / 150.3 / 150.4     -16.3
u_qbuf.u_sram_b1    addr_in  10         146.9 / 149.0 / 150.4     -13.9
u_qbuf.u_sram_b1    ce_in    4          142.0 / 147.3 / 150.4     -9.0
u_qbuf.u_sram_b1    wd_in    256        141.7 / 144.0 / 145.9     -8.7
u_qbuf.u_sram_b1    we_in    2          150.2 / 150.3 / 150.4     -17.2
u_sorter.u_sram_s0  addr_in  27         144.7 / 145.7 / 146.8     -24.1
u_sorter.u_sram_s0  ce_in    10         144.3 / 145.3 / 146.1     -23.7
u_sorter.u_sram_s0  wd_in    387        139.9 / 141.7 / 146.1     -19.3
u_sorter.u_sram_s0  we_in    3          144.8 / 145.6 / 146.1     -24.2
u_sorter.u_sram_s1  addr_in  17         145.4 / 146.0 / 146.8     -26.0
u_sorter.u_sram_s1  ce_in    5          144.8 / 145.4 / 146.1     -25.4
u_sorter.u_sram_s1  wd_in    128        139.9 / 141.5 / 143.0     -20.5
u_sorter.u_sram_s1  we_in    1          145.9 / 145.9 / 145.9     -26.5
==================  =======  =========  ========================  ==============

Launching registers by input bus at SS, with how much earlier the pin would have to arrive to be
no later than the earliest of them.

==================  =======  =========  ========================  ==============
SRAM                bus      registers  latency min / mean / max  pin - earliest
==================  =======  =========  ========================  ==============
u_estore.u_sram_e0  addr_in  18         249.1 / 250.2 / 250.9     -48.7
u_estore.u_sram_e0  ce_in    4          249.1 / 249.9 / 250.9     -48.8
u_estore.u_sram_e0  wd_in    128        251.3 / 252.7 / 254.4     -50.9
u_estore.u_sram_e0  we_in    2          249.8 / 249.8 / 249.8     -49.4
u_estore.u_sram_e1  addr_in  18         249.1 / 250.2 / 250.9     -50.9
u_estore.u_sram_e1  ce_in    4          249.1 / 249.9 / 250.9     -51.0
u_estore.u_sram_e1  wd_in    128        251.3 / 252.7 / 254.4     -53.1
u_estore.u_sram_e1  we_in    2          249.8 / 249.8 / 249.8     -51.6
u_qbuf.u_sram_a0    addr_in  10         249.1 / 252.8 / 254.9     -49.8
u_qbuf.u_sram_a0    ce_in    4          244.8 / 250.6 / 254.9     -45.5
u_qbuf.u_sram_a0    wd_in    256        251.9 / 255.0 / 258.4     -52.7
u_qbuf.u_sram_a0    we_in    2          254.7 / 254.8 / 254.9     -55.4
u_qbuf.u_sram_a1    addr_in  10         249.1 / 252.8 / 254.9     -44.1
u_qbuf.u_sram_a1    ce_in    4          244.8 / 250.6 / 254.9     -39.8
u_qbuf.u_sram_a1    wd_in    256        251.8 / 254.1 / 256.6     -46.8
u_qbuf.u_sram_a1    we_in    2          254.7 / 254.8 / 254.9     -49.7
u_qbuf.u_sram_b0    addr_in  10         249.1 / 252.8 / 254.9     -23.1
u_qbuf.u_sram_b0    ce_in    4          244.8 / 250.6 / 254.9     -18.8
u_qbuf.u_sram_b0    wd_in    256        251.9 / 255.0 / 258.4     -26.0
u_qbuf.u_sram_b0    we_in    2          254.7 / 254.8 / 254.9     -28.7
u_qbuf.u_sram_b1    addr_in  10         249.1 / 252.8 / 254.9     -24.6
u_qbuf.u_sram_b1    ce_in    4          244.8 / 250.6 / 254.9     -20.3
u_qbuf.u_sram_b1    wd_in    256        251.8 / 254.1 / 256.6     -27.3
u_qbuf.u_sram_b1    we_in    2          254.7 / 254.8 / 254.9     -30.2
u_sorter.u_sram_s0  addr_in  27         250.1 / 251.3 / 252.5     -49.3
u_sorter.u_sram_s0  ce_in    10         247.8 / 250.6 / 251.8     -47.0
u_sorter.u_sram_s0  wd_in    387        249.6 / 250.7 / 252.3     -48.9
u_sorter.u_sram_s0  we_in    3          250.2 / 250.9 / 251.3     -49.5
u_sorter.u_sram_s1  addr_in  17         251.1 / 251.7 / 252.5     -53.2
u_sorter.u_sram_s1  ce_in    5          247.8 / 250.2 / 251.3     -49.8
u_sorter.u_sram_s1  wd_in    128        249.8 / 251.0 / 252.3     -51.8
u_sorter.u_sram_s1  we_in    1          251.1 / 251.1 / 251.1     -53.2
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
SS      u_estore.u_sram_e0  138   0                     0      147.2        147.2       0.0             0.0       0.0
SS      u_estore.u_sram_e1  138   32                    32     133.7        109.5       0.0             0.0       0.0
SS      u_qbuf.u_sram_a0    262   93                    93     122.6        95.0        0.0             0.0       0.0
SS      u_qbuf.u_sram_a1    262   61                    62     117.0        91.3        0.0             0.0       0.0
SS      u_qbuf.u_sram_b0    262   241                   410    129.0        63.7        0.0             0.0       0.0
SS      u_qbuf.u_sram_b1    262   242                   412    127.1        57.5        0.0             0.0       0.0
SS      u_sorter.u_sram_s0  138   0                     0      149.2        149.2       0.0             0.0       0.0
SS      u_sorter.u_sram_s1  138   14                    14     139.7        112.6       0.0             0.0       0.0
TT      u_estore.u_sram_e0  138   0                     0      83.6         83.6        0.0             0.0       0.0
TT      u_estore.u_sram_e1  138   32                    32     70.9         51.0        0.0             0.0       0.0
TT      u_qbuf.u_sram_a0    262   93                    93     63.1         45.0        0.0             0.0       0.0
TT      u_qbuf.u_sram_a1    262   61                    62     62.0         41.4        0.0             0.0       0.0
TT      u_qbuf.u_sram_b0    262   241                   410    61.5         21.0        0.0             0.0       0.0
TT      u_qbuf.u_sram_b1    262   242                   412    62.2         16.7        0.0             0.0       0.3
TT      u_sorter.u_sram_s0  138   0                     0      77.6         77.6        0.0             0.0       0.0
TT      u_sorter.u_sram_s1  138   14                    14     74.5         54.4        0.0             0.0       0.0
FF      u_estore.u_sram_e0  138   0                     0      45.3         45.3        0.0             0.0       0.0
FF      u_estore.u_sram_e1  138   32                    32     35.1         17.8        0.0             0.0       0.0
FF      u_qbuf.u_sram_a0    262   93                    93     28.9         16.1        0.0             0.0       0.9
FF      u_qbuf.u_sram_a1    262   61                    62     30.4         13.1        0.0             0.0       3.9
FF      u_qbuf.u_sram_b0    262   241                   410    23.6         -5.0        11.0            17.2      22.0
FF      u_qbuf.u_sram_b1    262   242                   412    22.9         -6.7        11.4            19.3      23.7
FF      u_sorter.u_sram_s0  138   0                     0      36.9         36.9        0.0             0.0       0.0
FF      u_sorter.u_sram_s1  138   14                    14     37.0         21.0        0.0             0.0       0.0
======  ==================  ====  ====================  =====  ===========  ==========  ==============  ========  ====

Distinct hold-repair cells on these paths over all eight SRAMs: SS 1012, TT 1012, FF 1012 (a cell on the paths to two SRAMs counts once here, and once for each of them above).

By input bus at FF; *from qry_data capture* counts the pins whose worst path starts at a register
that captures ``qry_data``.

==================  =======  ====  ===============  ===========  ==========  ==============  ====  =====================
SRAM                bus      pins  with hold cells  worst slack  worst bare  advance median  max   from qry_data capture
==================  =======  ====  ===============  ===========  ==========  ==============  ====  =====================
u_estore.u_sram_e0  addr_in  8     0                67.2         67.2        0.0             0.0   0
u_estore.u_sram_e0  ce_in    1     0                112.9        112.9       0.0             0.0   0
u_estore.u_sram_e0  wd_in    128   0                45.3         45.3        0.0             0.0   0
u_estore.u_sram_e0  we_in    1     0                98.5         98.5        0.0             0.0   0
u_estore.u_sram_e1  addr_in  8     0                64.6         64.6        0.0             0.0   0
u_estore.u_sram_e1  ce_in    1     0                71.8         71.8        0.0             0.0   0
u_estore.u_sram_e1  wd_in    128   32               35.1         17.8        0.0             0.0   0
u_estore.u_sram_e1  we_in    1     0                91.6         91.6        0.0             0.0   0
u_qbuf.u_sram_a0    addr_in  4     0                82.0         82.0        0.0             0.0   0
u_qbuf.u_sram_a0    ce_in    1     0                117.9        117.9       0.0             0.0   0
u_qbuf.u_sram_a0    wd_in    256   93               28.9         16.1        0.0             0.9   256
u_qbuf.u_sram_a0    we_in    1     0                108.6        108.6       0.0             0.0   0
u_qbuf.u_sram_a1    addr_in  4     0                60.5         60.5        0.0             0.0   0
u_qbuf.u_sram_a1    ce_in    1     0                118.8        118.8       0.0             0.0   0
u_qbuf.u_sram_a1    wd_in    256   61               30.4         13.1        0.0             3.9   256
u_qbuf.u_sram_a1    we_in    1     0                103.4        103.4       0.0             0.0   0
u_qbuf.u_sram_b0    addr_in  4     0                41.6         41.6        0.0             0.0   0
u_qbuf.u_sram_b0    ce_in    1     0                87.4         87.4        0.0             0.0   0
u_qbuf.u_sram_b0    wd_in    256   241              23.6         -5.0        11.1            22.0  256
u_qbuf.u_sram_b0    we_in    1     0                38.6         38.6        0.0             0.0   0
u_qbuf.u_sram_b1    addr_in  4     0                46.1         46.1        0.0             0.0   0
u_qbuf.u_sram_b1    ce_in    1     0                94.3         94.3        0.0             0.0   0
u_qbuf.u_sram_b1    wd_in    256   242              22.9         -6.7        11.5            23.7  256
u_qbuf.u_sram_b1    we_in    1     0                43.2         43.2        0.0             0.0   0
u_sorter.u_sram_s0  addr_in  8     0                77.7         77.7        0.0             0.0   0
u_sorter.u_sram_s0  ce_in    1     0                100.3        100.3       0.0             0.0   0
u_sorter.u_sram_s0  wd_in    128   0                36.9         36.9        0.0             0.0   0
u_sorter.u_sram_s0  we_in    1     0                120.7        120.7       0.0             0.0   0
u_sorter.u_sram_s1  addr_in  8     0                47.8         47.8        0.0             0.0   0
u_sorter.u_sram_s1  ce_in    1     0                64.6         64.6        0.0             0.0   0
u_sorter.u_sram_s1  wd_in    128   14               37.0         21.0        0.0             0.0   0
u_sorter.u_sram_s1  we_in    1     0                55.1         55.1        0.0             0.0   0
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
the check's limit is 5% of the period or 30 ps, 40 ps at 800 ps.

======  ========  ====================  =========  ========  ==============================================  ======  ========================================
corner  clock     class                 registers  earliest  register                                        latest  register
======  ========  ====================  =========  ========  ==============================================  ======  ========================================
SS      clk       key_data capture      640        -24.3     u_scorer.c[1].l[2].u_lane.key_reg[4]/CLK        -11.6   u_scorer.c[7].l[2].u_lane.key_reg[3]/CLK
SS      clk       qry_data capture      512        +2.7      u_qbuf.gen_slot[2].beat_reg[79]/CLK             +9.3    u_qbuf.gen_slot[0].beat_reg[23]/CLK
SS      clk       handshake             86         -4.3      u_scorer.key_ready_reg/CLK                      +5.9    u_qbuf.full[1]/CLK
SS      clk       other port registers  8714       -6.6      spare_g015_flop_0/CLK                           +8.6    u_scorer.c[5].u_cluster.sum_reg[15]/CLK
SS      ring_clk  other port registers  103        -1.2      u_ring.hold[13]/CLK                             +1.8    u_ring.u_loaded_sync.stage2/CLK
TT      clk       key_data capture      640        -16.3     u_scorer.c[1].l[2].u_lane.key_reg[4]/CLK        -6.4    u_scorer.c[0].l[7].u_lane.key_reg[3]/CLK
TT      clk       qry_data capture      512        +1.0      u_qbuf.gen_slot[2].beat_reg[79]/CLK             +9.0    u_qbuf.gen_slot[0].beat_reg[23]/CLK
TT      clk       handshake             86         -1.5      u_thresh.skid_data[18]/CLK                      +8.0    u_qbuf.full[1]/CLK
TT      clk       other port registers  8714       -4.6      u_softmax.g_lane[0].u_exp2.step_product[4]/CLK  +7.4    u_qbuf.read_pair[31]/CLK
TT      ring_clk  other port registers  103        -1.7      u_ring.hold[13]/CLK                             +3.8    u_ring.u_loaded_sync.stage2/CLK
FF      clk       key_data capture      640        -13.0     u_scorer.c[3].l[2].u_lane.key_reg[4]/CLK        -3.2    u_scorer.c[0].l[7].u_lane.key_reg[3]/CLK
FF      clk       qry_data capture      512        -0.0      u_qbuf.gen_slot[2].beat_reg[79]/CLK             +8.6    u_qbuf.gen_slot[0].beat_reg[23]/CLK
FF      clk       handshake             86         -2.0      u_thresh.skid_data[18]/CLK                      +8.7    u_qbuf.full[1]/CLK
FF      clk       other port registers  8714       -4.8      u_softmax.g_lane[0].u_exp2.step_product[4]/CLK  +8.1    u_qbuf.read_pair[31]/CLK
FF      ring_clk  other port registers  103        -1.9      u_ring.hold[13]/CLK                             +4.4    u_ring.u_loaded_sync.stage2/CLK
======  ========  ====================  =========  ========  ==============================================  ======  ========================================

The index clock gate ``u_thresh.u_gate_index`` is no sink of the mean (clock gates are left out) and is
not judged by the check; its clock pin's midpoint arrival:

======  ================================  =======  =============
corner  pin                               arrival  less the mean
======  ================================  =======  =============
SS      u_thresh.u_gate_index.u_cell/CLK  151.7    -97.3
TT      u_thresh.u_gate_index.u_cell/CLK  110.1    -70.0
FF      u_thresh.u_gate_index.u_cell/CLK  87.5     -54.2
======  ================================  =======  =============

Registers in more than one class at SS (kept in the first): handshake and other: 87, key_data and other: 640, qry_data and other: 512.
