Clock tree of base-2 by level, SRAM clock pins and port registers
=================================================================

base-2: the final database of release 2.1's base, rebuilt from commit 7178f3a, extracted wires, one session a
corner (flow/clock_levels.tcl)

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
SS      port to root buffer    -      -                9952       20.0-20.0    20.0        8%     20.0 / 20.0 / 20.0
SS      root buffer            1      1                9952       46.2-54.2    49.1        20%    66.2 / 69.1 / 74.2
SS      trunk                  46     2-4              9952       58.3-149.2   87.7        35%    127.9 / 156.8 / 219.1
SS      clock gates            66     1                9032       24.7-35.3    27.6        10%    154.4 / 179.1 / 213.6
SS      buffers behind a gate  56     1                8686       29.0-48.2    33.7        12%    197.7 / 211.8 / 227.0
SS      leaf buffers           418    1                9952       29.4-47.5    38.0        15%    233.4 / 249.3 / 264.4
SS      **registers**          -      -                9952       -            -           100%   233.4 / 249.3 / 264.4
TT      port to root buffer    -      -                9952       13.6-13.6    13.6        8%     13.6 / 13.6 / 13.6
TT      root buffer            1      1                9952       32.5-40.3    35.2        20%    46.1 / 48.8 / 53.9
TT      trunk                  46     2-4              9952       42.7-111.3   64.4        36%    91.9 / 113.2 / 160.9
TT      clock gates            66     1                9032       16.7-24.0    18.7        9%     109.8 / 128.0 / 152.9
TT      buffers behind a gate  56     1                8686       20.9-35.6    24.5        12%    140.7 / 151.7 / 163.8
TT      leaf buffers           418    1                9952       21.7-35.1    27.8        16%    168.7 / 179.4 / 189.1
TT      **registers**          -      -                9952       -            -           100%   168.7 / 179.4 / 189.1
FF      port to root buffer    -      -                9952       10.5-10.5    10.5        7%     10.5 / 10.5 / 10.5
FF      root buffer            1      1                9952       25.0-32.7    27.6        20%    35.4 / 38.1 / 43.2
FF      trunk                  46     2-4              9952       33.6-89.4    51.0        36%    72.0 / 89.1 / 128.2
FF      clock gates            66     1                9032       12.3-17.1    13.7        9%     85.1 / 99.6 / 119.1
FF      buffers behind a gate  56     1                8686       16.2-28.6    19.3        12%    109.0 / 118.3 / 128.9
FF      leaf buffers           418    1                9952       17.1-28.1    22.0        16%    130.5 / 140.3 / 150.4
FF      **registers**          -      -                9952       -            -           100%   130.5 / 140.3 / 150.4
======  =====================  =====  ===============  =========  ===========  ==========  =====  ===============================

``ring_clk``
~~~~~~~~~~~~

======  ===================  =====  ===============  =========  ===========  ==========  =====  ===============================
corner  level                cells  cells on a path  registers  delay range  delay mean  share  arrival at end min / mean / max
======  ===================  =====  ===============  =========  ===========  ==========  =====  ===============================
SS      port to root buffer  -      -                103        4.5-4.5      4.5         4%     4.5 / 4.5 / 4.5
SS      root buffer          1      1                103        25.3-25.4    25.4        20%    29.7 / 29.8 / 29.9
SS      trunk                5      1-3              103        24.0-68.7    29.8        24%    53.7 / 59.6 / 98.5
SS      clock gates          3      1                93         30.0-30.9    30.5        22%    83.7 / 85.9 / 87.3
SS      leaf buffers         5      1                103        27.9-39.9    37.8        30%    121.5 / 124.9 / 127.1
SS      **registers**        -      -                103        -            -           100%   121.5 / 124.9 / 127.1
TT      port to root buffer  -      -                103        3.0-3.0      3.0         3%     3.0 / 3.0 / 3.0
TT      root buffer          1      1                103        18.4-18.6    18.5        21%    21.4 / 21.5 / 21.6
TT      trunk                5      1-3              103        17.8-50.9    22.1        25%    39.2 / 43.7 / 72.4
TT      clock gates          3      1                93         20.1-20.8    20.4        21%    59.3 / 61.0 / 62.1
TT      leaf buffers         5      1                103        20.5-28.7    27.1        30%    86.0 / 89.2 / 93.4
TT      **registers**        -      -                103        -            -           100%   86.0 / 89.2 / 93.4
FF      port to root buffer  -      -                103        2.4-2.4      2.4         3%     2.4 / 2.4 / 2.4
FF      root buffer          1      1                103        14.5-14.7    14.6        21%    16.9 / 17.0 / 17.1
FF      trunk                5      1-3              103        14.2-40.6    17.8        26%    31.1 / 34.8 / 57.6
FF      clock gates          3      1                93         14.6-15.2    14.9        19%    45.8 / 47.3 / 48.2
FF      leaf buffers         5      1                103        16.1-22.5    21.1        30%    66.3 / 69.4 / 74.2
FF      **registers**        -      -                103        -            -           100%   66.3 / 69.4 / 74.2
======  ===================  =====  ===============  =========  ===========  ==========  =====  ===============================

Insertion and skew
------------------

Insertion is the mean latency over the registers of the mean, skew the latest minus the earliest of
them (midpoint latencies). *late* gives the same from late arrivals alone.

======  ========  =========  =========  ========  ======  ====  =================  =============  ================
corner  clock     registers  insertion  earliest  latest  skew  late: mean / skew  laypnr's mean  reference - mean
======  ========  =========  =========  ========  ======  ====  =================  =============  ================
SS      clk       9952       249.3      233.4     264.4   31.0  268.4 / 36.3       249.32         -0.00
SS      ring_clk  103        124.9      121.5     127.1   5.7   135.2 / 6.7        124.95         -0.12
TT      clk       9952       179.4      168.7     189.1   20.4  192.9 / 22.9       179.43         +0.00
TT      ring_clk  103        89.2       86.0      93.4    7.5   96.2 / 6.7         89.23          +0.01
FF      clk       9952       140.3      130.5     150.4   19.8  150.5 / 21.5       140.33         +0.00
FF      ring_clk  103        69.4       66.3      74.2    7.9   74.7 / 7.5         69.45          -0.00
======  ========  =========  =========  ========  ======  ====  =================  =============  ================

Ratio of insertions (``clk``): SS over FF 1.777, TT over FF 1.279, SS over TT 1.390.
*laypnr's mean* is the mean that ``mean_clock_arrival`` (/opt/signoff/sdc.tcl) gives in laypnr, which keeps the eight SRAM
clock pins among its registers; *reference - mean* is the latency of the register that the port
budgets count from, less the mean.

Placement of the levels
-----------------------

Read from the final database (the same at every corner). *loads* counts the pins on a cell's output
net (min / mean / max over the level's cells); *wire* is the routed length of that net
(min / mean / max, and the level's total in brackets); *reach* is the largest Manhattan distance from
a cell's output pin to one of its loads.

``clk``: port at (0.035, 127.760) um, root buffer clkbuf_0_clk (BUFx12_ASAP7_75t_L) at (68.775, 126.765) um, 69.7 um apart (Manhattan); the port's net is routed over 69.133 um.

=====================  =====  ==================================================================  =============  ===========================  ========
level                  cells  masters                                                             loads          wire um                      reach um
=====================  =====  ==================================================================  =============  ===========================  ========
port to root buffer    1      -                                                                   1 / 1.0 / 1    69.1 / 69.1 / 69.1 (69)      69.1
root buffer            1      1 BUFx12_ASAP7_75t_L                                                6 / 6.0 / 6    190.3 / 190.3 / 190.3 (190)  100.8
trunk                  46     27 BUFx12_ASAP7_75t_L, 10 BUFx4_ASAP7_75t_L, 9 BUFx8_ASAP7_75t_L    1 / 3.9 / 11   0.1 / 52.6 / 206.6 (2417)    112.4
clock gates            66     66 ICGx1_ASAP7_75t_R                                                1 / 1.0 / 1    0.2 / 2.0 / 6.0 (129)        6.1
buffers behind a gate  56     56 BUFx12_ASAP7_75t_L                                               4 / 6.1 / 16   17.7 / 47.8 / 165.2 (2675)   86.0
leaf buffers           418    48 BUFx12_ASAP7_75t_L, 65 BUFx4_ASAP7_75t_L, 305 BUFx8_ASAP7_75t_L  2 / 23.8 / 54  3.6 / 24.3 / 84.9 (10142)    54.4
SRAM clock buffers     16     8 BUFx12_ASAP7_75t_L, 8 BUFx4_ASAP7_75t_L                           1 / 1.0 / 1    0.1 / 2.5 / 5.2 (40)         5.1
=====================  =====  ==================================================================  =============  ===========================  ========

Tree buffers of ``clk`` that drive a single tree buffer over less than 2 um of wire (14):

=====================================  =================  =======================================  ===========
cell                                   master             drives                                   level
=====================================  =================  =======================================  ===========
clkbuf_3_4__f_clk                      BUFx4_ASAP7_75t_L  clkbuf_leaf_11_clk                       trunk
clkbuf_4_0__f_clk                      BUFx4_ASAP7_75t_L  clkbuf_leaf_18_clk                       trunk
clkbuf_4_1__f_clk                      BUFx4_ASAP7_75t_L  clkbuf_leaf_19_clk                       trunk
clkbuf_4_2__f_clk                      BUFx4_ASAP7_75t_L  clkbuf_leaf_20_clk                       trunk
clkbuf_4_3__f_clk                      BUFx4_ASAP7_75t_L  clkbuf_leaf_21_clk                       trunk
clkbuf_4_4__f_clk                      BUFx4_ASAP7_75t_L  clkbuf_leaf_22_clk                       trunk
u_estore_u_sram_e0_u_ram_clock_buffer  BUFx4_ASAP7_75t_L  clkbuf_0_u_estore_u_sram_e0_u_ram_clock  sram buffer
u_estore_u_sram_e1_u_ram_clock_buffer  BUFx4_ASAP7_75t_L  clkbuf_0_u_estore_u_sram_e1_u_ram_clock  sram buffer
u_qbuf_u_sram_a0_u_ram_clock_buffer    BUFx4_ASAP7_75t_L  clkbuf_0_u_qbuf_u_sram_a0_u_ram_clock    sram buffer
u_qbuf_u_sram_a1_u_ram_clock_buffer    BUFx4_ASAP7_75t_L  clkbuf_0_u_qbuf_u_sram_a1_u_ram_clock    sram buffer
u_qbuf_u_sram_b0_u_ram_clock_buffer    BUFx4_ASAP7_75t_L  clkbuf_0_u_qbuf_u_sram_b0_u_ram_clock    sram buffer
u_qbuf_u_sram_b1_u_ram_clock_buffer    BUFx4_ASAP7_75t_L  clkbuf_0_u_qbuf_u_sram_b1_u_ram_clock    sram buffer
u_sorter_u_sram_s0_u_ram_clock_buffer  BUFx4_ASAP7_75t_L  clkbuf_0_u_sorter_u_sram_s0_u_ram_clock  sram buffer
u_sorter_u_sram_s1_u_ram_clock_buffer  BUFx4_ASAP7_75t_L  clkbuf_0_u_sorter_u_sram_s1_u_ram_clock  sram buffer
=====================================  =================  =======================================  ===========

``ring_clk``: port at (62.268, 0.042) um, root buffer clkbuf_0_ring_clk (BUFx12_ASAP7_75t_L) at (62.133, 10.125) um, 10.2 um apart (Manhattan); the port's net is routed over 10.798 um.

===================  =====  =========================================  =============  =======================  ========
level                cells  masters                                    loads          wire um                  reach um
===================  =====  =========================================  =============  =======================  ========
port to root buffer  1      -                                          1 / 1.0 / 1    10.8 / 10.8 / 10.8 (11)  10.8
root buffer          1      1 BUFx12_ASAP7_75t_L                       3 / 3.0 / 3    3.1 / 3.1 / 3.1 (3)      3.3
trunk                5      5 BUFx8_ASAP7_75t_L                        1 / 1.4 / 2    0.2 / 2.0 / 6.4 (10)     6.2
clock gates          3      3 ICGx1_ASAP7_75t_R                        1 / 1.0 / 1    6.8 / 7.3 / 7.9 (22)     7.6
leaf buffers         5      3 BUFx12_ASAP7_75t_L, 2 BUFx4_ASAP7_75t_L  4 / 20.6 / 31  4.5 / 19.6 / 32.2 (98)   11.0
===================  =====  =========================================  =============  =======================  ========

Tree buffers of ``ring_clk`` that drive a single tree buffer over less than 2 um of wire (2):

=====================  =================  ======================  =====
cell                   master             drives                  level
=====================  =================  ======================  =====
clkbuf_1_0_0_ring_clk  BUFx8_ASAP7_75t_L  clkbuf_2_0_0_ring_clk   trunk
clkbuf_2_0_0_ring_clk  BUFx8_ASAP7_75t_L  clkbuf_3_0__f_ring_clk  trunk
=====================  =================  ======================  =====

Clock gates of ``clk`` and their registers: for each gate, the registers below it, the box that holds
their clock pins (width x height), and the Manhattan distance from the gate's output pin to their
centroid; the five widest boxes, then the spread over all gates.

===========================================  =========  ===========  ===================  =======================
gate                                         registers  box um       gate to centroid um  latency at SS min / max
===========================================  =========  ===========  ===================  =======================
u_estore.gen_buffer[1].u_icg_setting.u_cell  41         73.9 x 97.2  5.2                  249.6 / 257.4
u_estore.gen_buffer[0].u_icg_setting.u_cell  41         73.5 x 96.4  6.2                  252.2 / 255.5
u_thresh.u_gate_product.u_cell               97         68.6 x 57.5  23.1                 245.2 / 251.2
u_softmax.u_gate_pipe.u_cell                 773        45.2 x 54.8  1.0                  243.7 / 248.0
u_scorer.c[7].u_cluster.u_icg_key.u_cell     80         19.1 x 61.8  6.6                  244.7 / 249.9
===========================================  =========  ===========  ===================  =======================

Over the 66 gates: registers per gate 31 / 120 / 773 (min / median / max); box width plus height 16.7 / 48.2 / 171.1 um; gate to centroid 0.1 / 0.9 / 23.1 um.

Register paths of ``clk`` at SS by their structure: behind a gate or not, the number of trunk cells,
and whether the path passes one of the buffers above that drive a single buffer (*padded*); the count,
the mean latency and the mean delay of each level (0 where the path does not cross it).

=====  ===========  ======  =========  =======  ===================  ===========  =====  ===========  =====================  ============
gated  trunk cells  padded  registers  latency  port to root buffer  root buffer  trunk  clock gates  buffers behind a gate  leaf buffers
=====  ===========  ======  =========  =======  ===================  ===========  =====  ===========  =====================  ============
no     3            no      353        239.1    20.0                 51.1         129.7  0.0          0.0                    38.3
no     4            no      411        251.6    20.0                 49.9         145.7  0.0          0.0                    36.1
no     4            yes     156        247.1    20.0                 47.1         144.5  0.0          0.0                    35.6
yes    2            no      7675       249.8    20.0                 48.9         83.4   27.8         32.1                   37.5
yes    2            yes     773        245.9    20.0                 49.5         58.3   26.5         45.5                   46.1
yes    3            no      64         253.9    20.0                 49.9         109.0  33.2         0.0                    41.9
yes    3            yes     520        253.1    20.0                 49.3         100.9  26.6         21.4                   35.0
=====  ===========  ======  =========  =======  ===================  ===========  =====  ===========  =====================  ============

Per-cell delay of the trunk at SS
---------------------------------

Each trunk and root cell of ``clk`` at SS: its depth, master, delay from its input to its output and
the longest wire delay from its output to a load (midpoint arrivals), loads and routed wire.

=====  ==================  ======  =======  =======  =====  =======  ==============
depth  cell                master  cell ps  wire ps  loads  wire um  output arrival
=====  ==================  ======  =======  =======  =====  =======  ==============
1      clkbuf_0_clk        BUFx12  42.5     11.8     6      190.346  62.5
2      clkbuf_3_0_0_clk    BUFx12  37.4     3.3      2      76.747   108.2
2      clkbuf_3_1__f_clk   BUFx12  42.7     6.8      7      170.916  108.9
2      clkbuf_3_2__f_clk   BUFx12  39.5     7.4      4      134.551  110.2
2      clkbuf_3_3__f_clk   BUFx12  39.6     4.8      3      107.861  113.8
2      clkbuf_3_4__f_clk   BUFx4   34.1     0.1      1      0.519    103.7
2      clkbuf_3_5__f_clk   BUFx12  40.2     5.7      6      90.364   110.1
3      clkbuf_4_0__f_clk   BUFx4   28.2     0.1      1      0.561    138.7
3      clkbuf_4_1__f_clk   BUFx4   29.1     0.1      1      0.951    140.5
3      clkbuf_4_2__f_clk   BUFx4   34.3     0.1      1      0.195    149.7
3      clkbuf_4_3__f_clk   BUFx4   32.4     0.1      1      0.141    150.0
3      clkbuf_4_4__f_clk   BUFx4   29.6     0.1      1      0.411    148.2
3      clkbuf_leaf_0_clk   BUFx12  37.2     3.4      4      42.977   151.7
3      clkbuf_leaf_10_clk  BUFx12  36.4     13.3     6      206.597  151.9
3      clkbuf_leaf_11_clk  BUFx8   24.1     0.1      1      0.504    127.8
3      clkbuf_leaf_12_clk  BUFx4   33.1     0.1      1      0.216    148.1
3      clkbuf_leaf_13_clk  BUFx4   33.1     0.1      1      0.294    147.9
3      clkbuf_leaf_14_clk  BUFx8   32.5     1.1      2      12.069   147.2
3      clkbuf_leaf_15_clk  BUFx12  34.6     3.0      5      22.203   149.0
3      clkbuf_leaf_16_clk  BUFx12  34.5     1.2      4      28.101   149.9
3      clkbuf_leaf_17_clk  BUFx12  36.0     2.7      6      26.644   151.8
3      clkbuf_leaf_1_clk   BUFx12  38.6     2.4      6      49.495   150.8
3      clkbuf_leaf_2_clk   BUFx4   35.3     0.1      1      0.213    150.9
3      clkbuf_leaf_3_clk   BUFx12  40.1     5.0      6      58.807   155.0
3      clkbuf_leaf_4_clk   BUFx12  38.4     2.9      4      53.387   154.2
3      clkbuf_leaf_5_clk   BUFx4   35.0     0.1      1      0.213    149.0
3      clkbuf_leaf_6_clk   BUFx8   44.5     6.8      5      170.790  159.4
3      clkbuf_leaf_7_clk   BUFx12  33.8     2.0      4      35.791   147.8
3      clkbuf_leaf_8_clk   BUFx12  34.0     2.2      4      44.162   146.7
3      clkbuf_leaf_9_clk   BUFx12  32.4     3.1      4      41.262   148.4
4      clkbuf_5_0__f_clk   BUFx8   42.7     7.7      7      144.843  195.5
4      clkbuf_5_1__f_clk   BUFx12  38.2     3.5      3      79.247   204.1
4      clkbuf_5_2__f_clk   BUFx8   40.5     2.8      4      66.125   205.4
4      clkbuf_5_3__f_clk   BUFx12  39.6     3.3      3      74.057   205.4
4      clkbuf_5_4__f_clk   BUFx8   39.7     2.5      4      71.740   197.5
4      clkbuf_5_5__f_clk   BUFx8   38.8     1.1      7      37.644   198.6
4      clkbuf_leaf_18_clk  BUFx8   26.3     0.7      2      12.969   165.0
4      clkbuf_leaf_19_clk  BUFx12  25.6     1.0      2      20.637   166.2
4      clkbuf_leaf_20_clk  BUFx12  28.5     0.5      6      6.426    178.3
4      clkbuf_leaf_21_clk  BUFx12  29.4     3.6      4      105.991  179.4
4      clkbuf_leaf_22_clk  BUFx8   28.3     1.5      3      50.650   176.6
4      clkbuf_leaf_23_clk  BUFx12  29.7     3.2      4      50.100   177.6
5      clkbuf_6_0__f_clk   BUFx12  31.3     1.8      8      56.766   210.1
5      clkbuf_6_1__f_clk   BUFx12  30.7     1.9      3      72.715   211.1
5      clkbuf_6_2__f_clk   BUFx12  29.9     2.6      3      74.790   208.0
5      clkbuf_6_3__f_clk   BUFx12  33.2     3.0      11     55.763   212.3
5      clkbuf_6_4__f_clk   BUFx12  33.1     5.2      11     59.961   213.9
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
SS      u_estore.u_sram_e0  148                       234.9 / 246.1 / 249.2           249.6         265.0     +0.3            +14.8           +3.6
SS      u_estore.u_sram_e1  148                       234.9 / 246.1 / 249.2           243.3         258.3     -6.0            +8.5            -2.7
SS      u_qbuf.u_sram_a0    268 (+2 SRAM clock pins)  239.7 / 248.1 / 250.9           250.7         266.1     +1.3            +11.0           +2.6
SS      u_qbuf.u_sram_a1    268 (+2 SRAM clock pins)  239.7 / 261.1 / 264.4           241.5         256.7     -7.8            +1.8            -19.7
SS      u_qbuf.u_sram_b0    268 (+2 SRAM clock pins)  239.7 / 248.1 / 250.9           239.3         254.4     -10.0           -0.3            -8.7
SS      u_qbuf.u_sram_b1    268 (+2 SRAM clock pins)  239.7 / 261.1 / 264.4           236.7         251.8     -12.6           -2.9            -24.4
SS      u_sorter.u_sram_s0  417                       247.2 / 249.9 / 258.7           249.9         265.3     +0.5            +2.7            +0.0
SS      u_sorter.u_sram_s1  149                       249.4 / 252.6 / 258.7           243.3         258.3     -6.0            -6.1            -9.2
TT      u_estore.u_sram_e0  148                       172.2 / 175.8 / 178.9           182.9         194.1     +3.4            +10.6           +7.1
TT      u_estore.u_sram_e1  148                       172.2 / 175.8 / 178.9           178.9         189.8     -0.5            +6.7            +3.1
TT      u_qbuf.u_sram_a0    268 (+2 SRAM clock pins)  170.9 / 178.8 / 181.0           183.8         195.1     +4.4            +12.9           +5.0
TT      u_qbuf.u_sram_a1    268 (+2 SRAM clock pins)  170.9 / 186.7 / 189.1           179.0         190.2     -0.4            +8.1            -7.7
TT      u_qbuf.u_sram_b0    268 (+2 SRAM clock pins)  170.9 / 178.8 / 181.0           173.2         184.2     -6.2            +2.3            -5.6
TT      u_qbuf.u_sram_b1    268 (+2 SRAM clock pins)  170.9 / 186.7 / 189.1           174.6         185.6     -4.8            +3.7            -12.1
TT      u_sorter.u_sram_s0  417                       178.1 / 180.3 / 188.4           183.1         194.4     +3.7            +5.1            +2.8
TT      u_sorter.u_sram_s1  149                       180.6 / 181.9 / 188.4           179.0         189.9     -0.4            -1.6            -2.9
FF      u_estore.u_sram_e0  148                       134.5 / 136.7 / 140.4           145.1         153.9     +4.8            +10.6           +8.4
FF      u_estore.u_sram_e1  148                       134.5 / 136.7 / 140.4           142.5         151.0     +2.1            +8.0            +5.8
FF      u_qbuf.u_sram_a0    268 (+2 SRAM clock pins)  132.8 / 140.1 / 141.9           146.0         154.9     +5.7            +13.3           +6.0
FF      u_qbuf.u_sram_a1    268 (+2 SRAM clock pins)  132.8 / 145.2 / 147.1           143.8         152.8     +3.5            +11.0           -1.4
FF      u_qbuf.u_sram_b0    268 (+2 SRAM clock pins)  132.8 / 140.1 / 141.9           135.9         144.4     -4.4            +3.2            -4.1
FF      u_qbuf.u_sram_b1    268 (+2 SRAM clock pins)  132.8 / 145.2 / 147.1           139.6         148.5     -0.7            +6.9            -5.5
FF      u_sorter.u_sram_s0  417                       139.5 / 141.5 / 148.8           145.4         154.2     +5.0            +5.9            +3.9
FF      u_sorter.u_sram_s1  149                       140.8 / 142.4 / 148.8           142.6         151.2     +2.3            +1.8            +0.2
======  ==================  ========================  ==============================  ============  ========  ==============  ==============  ==========

*pin late* is the late arrival alone at the SRAM clock pin, the figure that a comparison of late
arrivals with the registers' mean reads; the other columns compare midpoints with midpoints.

The SRAM's own buffers: the arrival at the first buffer whose fan-out is this SRAM alone (*feed*),
each buffer's delay from input to output, each output wire's delay to the next pin (with its routed
length), and the total from the feed to the SRAM clock pin.

======  ==================  =====  ========================  ===============================  ===========
corner  SRAM                feed   buffer delays             wire delays                      feed to pin
======  ==================  =====  ========================  ===============================  ===========
SS      u_estore.u_sram_e0  182.2  BUFx4 29.3 + BUFx12 34.7  0.1 (0.573 um) + 3.3 (4.397 um)  67.4
SS      u_estore.u_sram_e1  177.3  BUFx4 28.0 + BUFx12 34.5  0.1 (0.519 um) + 3.5 (4.661 um)  66.1
SS      u_qbuf.u_sram_a0    183.0  BUFx4 29.6 + BUFx12 34.8  0.1 (0.609 um) + 3.3 (4.347 um)  67.7
SS      u_qbuf.u_sram_a1    165.3  BUFx4 37.2 + BUFx12 34.9  0.1 (0.573 um) + 4.1 (5.025 um)  76.2
SS      u_qbuf.u_sram_b0    164.1  BUFx4 36.1 + BUFx12 34.9  0.1 (1.113 um) + 4.2 (5.209 um)  75.3
SS      u_qbuf.u_sram_b1    162.4  BUFx4 35.8 + BUFx12 35.1  0.0 (0.057 um) + 3.4 (4.761 um)  74.4
SS      u_sorter.u_sram_s0  182.7  BUFx4 29.4 + BUFx12 34.9  0.1 (0.609 um) + 2.8 (3.356 um)  67.2
SS      u_sorter.u_sram_s1  177.7  BUFx4 28.0 + BUFx12 34.9  0.1 (0.609 um) + 2.7 (3.206 um)  65.6
TT      u_estore.u_sram_e0  133.6  BUFx4 21.5 + BUFx12 24.4  0.1 (0.573 um) + 3.3 (4.397 um)  49.3
TT      u_estore.u_sram_e1  130.7  BUFx4 20.4 + BUFx12 24.3  0.1 (0.519 um) + 3.4 (4.661 um)  48.2
TT      u_qbuf.u_sram_a0    134.3  BUFx4 21.8 + BUFx12 24.4  0.1 (0.609 um) + 3.2 (4.347 um)  49.5
TT      u_qbuf.u_sram_a1    122.8  BUFx4 27.7 + BUFx12 24.4  0.1 (0.573 um) + 4.0 (5.025 um)  56.2
TT      u_qbuf.u_sram_b0    118.9  BUFx4 25.8 + BUFx12 24.4  0.1 (1.113 um) + 4.1 (5.209 um)  54.3
TT      u_qbuf.u_sram_b1    119.9  BUFx4 26.6 + BUFx12 24.7  0.0 (0.057 um) + 3.4 (4.761 um)  54.7
TT      u_sorter.u_sram_s0  134.0  BUFx4 21.7 + BUFx12 24.6  0.1 (0.609 um) + 2.8 (3.356 um)  49.2
TT      u_sorter.u_sram_s1  131.1  BUFx4 20.5 + BUFx12 24.6  0.1 (0.609 um) + 2.7 (3.206 um)  47.9
FF      u_estore.u_sram_e0  106.4  BUFx4 16.9 + BUFx12 18.5  0.1 (0.573 um) + 3.2 (4.397 um)  38.7
FF      u_estore.u_sram_e1  104.6  BUFx4 16.0 + BUFx12 18.4  0.1 (0.519 um) + 3.4 (4.661 um)  37.9
FF      u_qbuf.u_sram_a0    107.0  BUFx4 17.1 + BUFx12 18.6  0.1 (0.609 um) + 3.2 (4.347 um)  39.0
FF      u_qbuf.u_sram_a1    99.4   BUFx4 21.8 + BUFx12 18.5  0.1 (0.573 um) + 3.9 (5.025 um)  44.4
FF      u_qbuf.u_sram_b0    93.8   BUFx4 19.6 + BUFx12 18.4  0.1 (1.113 um) + 4.0 (5.209 um)  42.1
FF      u_qbuf.u_sram_b1    96.6   BUFx4 20.9 + BUFx12 18.8  0.0 (0.057 um) + 3.3 (4.761 um)  43.0
FF      u_sorter.u_sram_s0  106.7  BUFx4 17.0 + BUFx12 18.7  0.1 (0.609 um) + 2.8 (3.356 um)  38.6
FF      u_sorter.u_sram_s1  105.0  BUFx4 16.0 + BUFx12 18.8  0.1 (0.609 um) + 2.7 (3.206 um)  37.6
======  ==================  =====  ========================  ===============================  ===========

Launching registers by input bus at FF, with how much earlier the pin would have to arrive to be
no later than the earliest of them.

==================  =======  =========  ========================  ==============
SRAM                bus      registers  latency min / mean / max  pin - earliest
==================  =======  =========  ========================  ==============
u_estore.u_sram_e0  addr_in  18         137.0 / 139.0 / 140.4     +8.1
u_estore.u_sram_e0  ce_in    4          137.0 / 137.8 / 140.2     +8.1
u_estore.u_sram_e0  wd_in    128        134.5 / 136.3 / 138.0     +10.6
u_estore.u_sram_e0  we_in    2          137.0 / 137.0 / 137.0     +8.1
u_estore.u_sram_e1  addr_in  18         137.0 / 139.0 / 140.4     +5.5
u_estore.u_sram_e1  ce_in    4          137.0 / 137.8 / 140.2     +5.5
u_estore.u_sram_e1  wd_in    128        134.5 / 136.3 / 138.0     +8.0
u_estore.u_sram_e1  we_in    2          137.0 / 137.0 / 137.0     +5.5
u_qbuf.u_sram_a0    addr_in  10         134.2 / 136.8 / 140.0     +11.8
u_qbuf.u_sram_a0    ce_in    4          132.8 / 137.4 / 140.0     +13.3
u_qbuf.u_sram_a0    wd_in    256        138.2 / 140.2 / 141.9     +7.8
u_qbuf.u_sram_a0    we_in    2          139.8 / 139.9 / 140.0     +6.2
u_qbuf.u_sram_a1    addr_in  10         134.2 / 136.8 / 140.0     +9.6
u_qbuf.u_sram_a1    ce_in    4          132.8 / 137.4 / 140.0     +11.0
u_qbuf.u_sram_a1    wd_in    256        143.7 / 145.6 / 147.1     +0.1
u_qbuf.u_sram_a1    we_in    2          139.8 / 139.9 / 140.0     +4.0
u_qbuf.u_sram_b0    addr_in  10         134.2 / 136.8 / 140.0     +1.7
u_qbuf.u_sram_b0    ce_in    4          132.8 / 137.4 / 140.0     +3.2
u_qbuf.u_sram_b0    wd_in    256        138.2 / 140.2 / 141.9     -2.3
u_qbuf.u_sram_b0    we_in    2          139.8 / 139.9 / 140.0     -3.9
u_qbuf.u_sram_b1    addr_in  10         134.2 / 136.8 / 140.0     +5.4
u_qbuf.u_sram_b1    ce_in    4          132.8 / 137.4 / 140.0     +6.9
u_qbuf.u_sram_b1    wd_in    256        143.7 / 145.6 / 147.1     -4.1
u_qbuf.u_sram_b1    we_in    2          139.8 / 139.9 / 140.0     -0.2
u_sorter.u_sram_s0  addr_in  27         141.8 / 144.4 / 148.4     +3.5
u_sorter.u_sram_s0  ce_in    10         140.3 / 144.8 / 148.8     +5.1
u_sorter.u_sram_s0  wd_in    387        139.5 / 141.3 / 148.4     +5.9
u_sorter.u_sram_s0  we_in    3          144.1 / 145.5 / 148.3     +1.3
u_sorter.u_sram_s1  addr_in  17         143.6 / 145.1 / 148.3     -1.0
u_sorter.u_sram_s1  ce_in    5          144.1 / 146.0 / 148.8     -1.5
u_sorter.u_sram_s1  wd_in    128        140.8 / 141.9 / 143.4     +1.8
u_sorter.u_sram_s1  we_in    1          148.3 / 148.3 / 148.3     -5.7
==================  =======  =========  ========================  ==============

Launching registers by input bus at SS, with how much earlier the pin would have to arrive to be
no later than the earliest of them.

==================  =======  =========  ========================  ==============
SRAM                bus      registers  latency min / mean / max  pin - earliest
==================  =======  =========  ========================  ==============
u_estore.u_sram_e0  addr_in  18         234.9 / 242.6 / 247.4     +14.8
u_estore.u_sram_e0  ce_in    4          234.9 / 238.0 / 247.2     +14.8
u_estore.u_sram_e0  wd_in    128        244.5 / 246.6 / 249.2     +5.1
u_estore.u_sram_e0  we_in    2          234.9 / 234.9 / 234.9     +14.8
u_estore.u_sram_e1  addr_in  18         234.9 / 242.6 / 247.4     +8.5
u_estore.u_sram_e1  ce_in    4          234.9 / 238.0 / 247.2     +8.5
u_estore.u_sram_e1  wd_in    128        244.5 / 246.6 / 249.2     -1.2
u_estore.u_sram_e1  we_in    2          234.9 / 234.9 / 234.9     +8.5
u_qbuf.u_sram_a0    addr_in  10         243.5 / 245.2 / 246.8     +7.2
u_qbuf.u_sram_a0    ce_in    4          239.7 / 243.2 / 246.1     +11.0
u_qbuf.u_sram_a0    wd_in    256        244.8 / 248.2 / 250.9     +5.8
u_qbuf.u_sram_a0    we_in    2          246.0 / 246.0 / 246.1     +4.7
u_qbuf.u_sram_a1    addr_in  10         243.5 / 245.2 / 246.8     -2.0
u_qbuf.u_sram_a1    ce_in    4          239.7 / 243.2 / 246.1     +1.8
u_qbuf.u_sram_a1    wd_in    256        259.4 / 261.9 / 264.4     -17.9
u_qbuf.u_sram_a1    we_in    2          246.0 / 246.0 / 246.1     -4.5
u_qbuf.u_sram_b0    addr_in  10         243.5 / 245.2 / 246.8     -4.2
u_qbuf.u_sram_b0    ce_in    4          239.7 / 243.2 / 246.1     -0.3
u_qbuf.u_sram_b0    wd_in    256        244.8 / 248.2 / 250.9     -5.5
u_qbuf.u_sram_b0    we_in    2          246.0 / 246.0 / 246.1     -6.6
u_qbuf.u_sram_b1    addr_in  10         243.5 / 245.2 / 246.8     -6.7
u_qbuf.u_sram_b1    ce_in    4          239.7 / 243.2 / 246.1     -2.9
u_qbuf.u_sram_b1    wd_in    256        259.4 / 261.9 / 264.4     -22.7
u_qbuf.u_sram_b1    we_in    2          246.0 / 246.0 / 246.1     -9.2
u_sorter.u_sram_s0  addr_in  27         248.3 / 250.8 / 258.4     +1.6
u_sorter.u_sram_s0  ce_in    10         248.1 / 252.2 / 258.7     +1.8
u_sorter.u_sram_s0  wd_in    387        247.2 / 249.8 / 258.4     +2.7
u_sorter.u_sram_s0  we_in    3          249.9 / 252.7 / 258.3     -0.0
u_sorter.u_sram_s1  addr_in  17         249.4 / 251.3 / 258.3     -6.1
u_sorter.u_sram_s1  ce_in    5          249.9 / 253.4 / 258.7     -6.6
u_sorter.u_sram_s1  wd_in    128        251.8 / 252.7 / 254.1     -8.4
u_sorter.u_sram_s1  we_in    1          258.3 / 258.3 / 258.3     -14.9
==================  =======  =========  ========================  ==============

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The worst early path to each SRAM input pin: *slack* as the constraints give it, *bare* without its
hold-repair cells (their delay read as on the port paths), and the *advance* that the SRAM clock pin
would need to meet the flow's hold requirement on it with no hold cell: max(0, 16 - bare), where
16 ps is the flow's hold margin plus the SRAM inputs' own (flow/route_settings.tcl). *cells* counts
the distinct hold-repair cells on these paths.

======  ==================  ====  ====================  =====  ===========  ==========  ==============  ========  ====
corner  SRAM                pins  pins with hold cells  cells  worst slack  worst bare  advance median  90th pct  max
======  ==================  ====  ====================  =====  ===========  ==========  ==============  ========  ====
SS      u_estore.u_sram_e0  138   24                    24     148.1        103.3       0.0             0.0       0.0
SS      u_estore.u_sram_e1  138   125                   197    160.6        77.1        0.0             0.0       0.0
SS      u_qbuf.u_sram_a0    262   256                   580    146.7        45.6        0.0             0.0       0.0
SS      u_qbuf.u_sram_a1    262   256                   990    169.8        21.4        0.0             0.0       0.0
SS      u_qbuf.u_sram_b0    262   261                   620    127.1        34.7        0.0             0.0       0.0
SS      u_qbuf.u_sram_b1    262   261                   1114   161.3        26.4        0.0             0.0       0.0
SS      u_sorter.u_sram_s0  138   81                    111    154.3        61.7        0.0             0.0       0.0
SS      u_sorter.u_sram_s1  138   64                    84     164.8        113.6       0.0             0.0       0.0
TT      u_estore.u_sram_e0  138   24                    24     80.4         48.4        0.0             0.0       0.0
TT      u_estore.u_sram_e1  138   125                   197    84.1         26.9        0.0             0.0       0.0
TT      u_qbuf.u_sram_a0    262   256                   580    76.5         7.9         0.0             3.2       8.1
TT      u_qbuf.u_sram_a1    262   256                   990    90.7         -11.0       0.0             8.4       27.0
TT      u_qbuf.u_sram_b0    262   261                   620    68.6         1.4         0.0             0.0       14.6
TT      u_qbuf.u_sram_b1    262   261                   1114   82.2         -6.4        0.0             8.9       22.4
TT      u_sorter.u_sram_s0  138   81                    111    80.4         19.6        0.0             0.0       0.0
TT      u_sorter.u_sram_s1  138   64                    84     84.0         54.2        0.0             0.0       0.0
FF      u_estore.u_sram_e0  138   24                    24     41.1         16.5        0.0             0.0       0.0
FF      u_estore.u_sram_e1  138   125                   197    37.1         -0.9        0.0             0.0       16.9
FF      u_qbuf.u_sram_a0    262   256                   580    35.9         -13.2       14.1            25.4      29.2
FF      u_qbuf.u_sram_a1    262   256                   990    46.3         -29.6       10.5            33.3      45.6
FF      u_qbuf.u_sram_b0    262   261                   620    33.2         -16.6       10.9            19.5      32.6
FF      u_qbuf.u_sram_b1    262   261                   1114   37.6         -25.3       22.6            33.0      41.3
FF      u_sorter.u_sram_s0  138   81                    111    37.4         -3.5        0.0             7.4       19.5
FF      u_sorter.u_sram_s1  138   64                    84     37.9         19.8        0.0             0.0       0.0
======  ==================  ====  ====================  =====  ===========  ==========  ==============  ========  ====

Distinct hold-repair cells on these paths over all eight SRAMs: SS 2345, TT 2345, FF 2345 (a cell on the paths to two SRAMs counts once here, and once for each of them above).

By input bus at FF; *from qry_data capture* counts the pins whose worst path starts at a register
that captures ``qry_data``.

==================  =======  ====  ===============  ===========  ==========  ==============  ====  =====================
SRAM                bus      pins  with hold cells  worst slack  worst bare  advance median  max   from qry_data capture
==================  =======  ====  ===============  ===========  ==========  ==============  ====  =====================
u_estore.u_sram_e0  addr_in  8     0                62.3         62.3        0.0             0.0   0
u_estore.u_sram_e0  ce_in    1     0                107.8        107.8       0.0             0.0   0
u_estore.u_sram_e0  wd_in    128   24               41.1         16.5        0.0             0.0   0
u_estore.u_sram_e0  we_in    1     0                101.8        101.8       0.0             0.0   0
u_estore.u_sram_e1  addr_in  8     0                45.1         45.1        0.0             0.0   0
u_estore.u_sram_e1  ce_in    1     0                83.1         83.1        0.0             0.0   0
u_estore.u_sram_e1  wd_in    128   125              37.1         -0.9        0.0             16.9  0
u_estore.u_sram_e1  we_in    1     0                74.3         74.3        0.0             0.0   0
u_qbuf.u_sram_a0    addr_in  4     0                78.4         78.4        0.0             0.0   0
u_qbuf.u_sram_a0    ce_in    1     0                101.6        101.6       0.0             0.0   0
u_qbuf.u_sram_a0    wd_in    256   256              35.9         -13.2       15.0            29.2  256
u_qbuf.u_sram_a0    we_in    1     0                102.1        102.1       0.0             0.0   0
u_qbuf.u_sram_a1    addr_in  4     0                71.3         71.3        0.0             0.0   0
u_qbuf.u_sram_a1    ce_in    1     0                96.7         96.7        0.0             0.0   0
u_qbuf.u_sram_a1    wd_in    256   256              46.3         -29.6       11.0            45.6  256
u_qbuf.u_sram_a1    we_in    1     0                96.5         96.5        0.0             0.0   0
u_qbuf.u_sram_b0    addr_in  4     4                38.5         22.3        0.0             0.0   0
u_qbuf.u_sram_b0    ce_in    1     0                64.6         64.6        0.0             0.0   0
u_qbuf.u_sram_b0    wd_in    256   256              33.2         -16.6       11.3            32.6  256
u_qbuf.u_sram_b0    we_in    1     1                42.3         18.8        0.0             0.0   0
u_qbuf.u_sram_b1    addr_in  4     4                68.8         14.7        0.5             1.3   0
u_qbuf.u_sram_b1    ce_in    1     0                54.1         54.1        0.0             0.0   0
u_qbuf.u_sram_b1    wd_in    256   256              37.6         -25.3       23.2            41.3  256
u_qbuf.u_sram_b1    we_in    1     1                70.2         6.4         9.6             9.6   0
u_sorter.u_sram_s0  addr_in  8     0                63.3         63.3        0.0             0.0   0
u_sorter.u_sram_s0  ce_in    1     0                89.9         89.9        0.0             0.0   0
u_sorter.u_sram_s0  wd_in    128   81               37.4         -3.5        0.0             19.5  0
u_sorter.u_sram_s0  we_in    1     0                119.9        119.9       0.0             0.0   0
u_sorter.u_sram_s1  addr_in  8     8                50.9         24.3        0.0             0.0   0
u_sorter.u_sram_s1  ce_in    1     0                59.7         59.7        0.0             0.0   0
u_sorter.u_sram_s1  wd_in    128   56               37.9         19.8        0.0             0.0   0
u_sorter.u_sram_s1  we_in    1     0                103.1        103.1       0.0             0.0   0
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

======  ========  ====================  =========  ========  ========================================  ======  ========================================
corner  clock     class                 registers  earliest  register                                  latest  register
======  ========  ====================  =========  ========  ========================================  ======  ========================================
SS      clk       key_data capture      640        -4.7      u_scorer.c[7].l[5].u_lane.key_reg[9]/CLK  +11.1   u_scorer.c[0].l[1].u_lane.key_reg[3]/CLK
SS      clk       qry_data capture      512        -4.5      u_qbuf.gen_slot[1].beat_reg[114]/CLK      +15.1   u_qbuf.gen_slot[3].beat_reg[46]/CLK
SS      clk       handshake             86         -13.9     u_scorer.block[2]/CLK                     +5.8    u_thresh.skid_data[4]/CLK
SS      clk       other port registers  8714       -15.9     spare_g012_flop_0/CLK                     +9.5    u_sorter.u_side_a.slot[1]/CLK
SS      ring_clk  other port registers  103        -3.5      u_ring.hold[23]/CLK                       +2.2    u_ring.latest[8]/CLK
TT      clk       key_data capture      640        -2.6      u_scorer.c[3].l[2].u_lane.key_reg[9]/CLK  +9.6    u_scorer.c[0].l[1].u_lane.key_reg[3]/CLK
TT      clk       qry_data capture      512        -2.9      u_qbuf.gen_slot[1].beat_reg[114]/CLK      +9.7    u_qbuf.gen_slot[3].beat_reg[46]/CLK
TT      clk       handshake             86         -9.4      u_scorer.running/CLK                      +7.9    u_thresh.skid_valid/CLK
TT      clk       other port registers  8714       -10.7     u_scorer.tag_pipe[59]/CLK                 +9.1    u_sorter.u_side_a.slot[1]/CLK
TT      ring_clk  other port registers  103        -3.3      u_ring.hold[23]/CLK                       +4.2    u_ring.u_loaded_sync.stage1/CLK
FF      clk       key_data capture      640        -2.7      u_scorer.c[3].l[2].u_lane.key_reg[3]/CLK  +8.8    u_scorer.c[0].l[1].u_lane.key_reg[3]/CLK
FF      clk       qry_data capture      512        -2.1      u_qbuf.gen_slot[1].beat_reg[114]/CLK      +6.8    u_qbuf.gen_slot[3].beat_reg[46]/CLK
FF      clk       handshake             86         -8.5      u_scorer.running/CLK                      +8.8    u_thresh.skid_valid/CLK
FF      clk       other port registers  8714       -9.8      u_scorer.tag_pipe[59]/CLK                 +10.0   u_sorter.u_side_a.head[8]/CLK
FF      ring_clk  other port registers  103        -3.1      u_ring.hold[23]/CLK                       +4.8    u_ring.u_loaded_sync.stage1/CLK
======  ========  ====================  =========  ========  ========================================  ======  ========================================

The index clock gate ``u_thresh.u_gate_index`` is no sink of the mean (clock gates are left out) and is
not judged by the check; its clock pin's midpoint arrival:

======  ================================  =======  =============
corner  pin                               arrival  less the mean
======  ================================  =======  =============
SS      u_thresh.u_gate_index.u_cell/CLK  154.5    -94.9
TT      u_thresh.u_gate_index.u_cell/CLK  112.6    -66.8
FF      u_thresh.u_gate_index.u_cell/CLK  89.4     -50.9
======  ================================  =======  =============

Registers in more than one class at SS (kept in the first): handshake and other: 87, key_data and other: 640, qry_data and other: 512.
