Port clock offset for key_data and qry_data on base-2
=====================================================

base-2: the final database of release 2.1's base, rebuilt from commit 7178f3a, extracted wires, one session a
corner (flow/clock_levels.tcl)

Each early (hold) path from a ``key_data`` or ``qry_data`` bit to a register D pin, the worst path to each
register from each bit. *slack* is the hold slack as built (the constraint's 8 ps hold uncertainty in);
*hold delay* is the delay of the hold-repair cells on the path (instances named ``hold*``: each cell's
arc plus its output wire to the next pin, read as arrival differences on the path); *bare slack* =
slack - hold delay. The offset a register needs is max(0, 6 - bare slack) over the paths into it:
how much earlier its clock would have to arrive to meet hold with the flow's 6 ps hold margin on
top of the constraint's, with no hold cell. It reads the wire of the input buffer as it is, loaded
by the hold cell, and leaves out that the mean (and with it the port's reference) moves with the
offset registers; both are taken up below.

Needed offset by register
-------------------------

======  ========  =========  =====  ===============  ===========  ================  ==========  ======  ========  ====  =============
corner  bus       registers  paths  with hold cells  worst slack  worst bare slack  offset min  median  90th pct  max   registers > 0
======  ========  =========  =====  ===============  ===========  ================  ==========  ======  ========  ====  =============
SS      key_data  640        1216   577              45.5         -25.8             0.0         0.4     16.8      31.8  332
SS      qry_data  512        512    313              53.3         -34.3             0.0         0.0     0.0       40.3  48
TT      key_data  640        1216   577              28.9         -22.0             0.0         8.1     19.1      28.0  441
TT      qry_data  512        512    313              33.2         -27.4             0.0         0.0     4.4       33.4  65
FF      key_data  640        1216   577              19.7         -20.2             0.0         11.3    19.4      26.2  488
FF      qry_data  512        512    313              20.5         -23.2             0.0         0.0     8.9       29.2  86
======  ========  =========  =====  ===============  ===========  ================  ==========  ======  ========  ====  =============

Hold-repair cells on these paths (early and late, FF): 1124 on key_data, 184 on qry_data, 1308 in all.

A tree offset built at FF grows at the other corners by about the ratio of insertions, so the need at a
corner, divided by that corner's ratio to FF, is the offset it asks for at FF. *FF-equivalent need* is,
register by register, the largest of the three:

========  ===  ======  ========  ====  =========================
bus       min  median  90th pct  max   registers bound by corner
========  ===  ======  ========  ====  =========================
key_data  0.0  11.3    19.4      26.2  SS 0, TT 0, FF 488
qry_data  0.0  0.0     8.9       29.2  SS 0, TT 0, FF 86
========  ===  ======  ========  ====  =========================

The capture registers' latency against the mean, and the arrival that the needed offset asks for
(latency - offset - mean, negative: ahead of the mean), over the registers of each bus:

======  ========  ==========================  ===============================================
corner  bus       deviation min / mean / max  needed arrival less the mean min / median / max
======  ========  ==========================  ===============================================
SS      key_data  -4.7 / 3.4 / 11.1           -24.6 / -0.6 / 11.0
SS      qry_data  -4.5 / 5.7 / 15.1           -27.2 / 1.2 / 15.1
TT      key_data  -2.6 / 2.6 / 9.6            -24.1 / -5.5 / 9.6
TT      qry_data  -2.9 / 3.7 / 9.7            -24.9 / 1.2 / 9.7
FF      key_data  -2.7 / 1.9 / 8.8            -23.3 / -9.3 / 7.5
FF      qry_data  -2.1 / 2.6 / 6.8            -22.9 / 1.0 / 6.8
======  ========  ==========================  ===============================================

Against the port-skew limit
---------------------------

The sign-off's clocks check holds every register on a port path within 40 ps of the mean at every
corner. A tree offset scales with the tree from FF to the other corners by about the ratio of the
insertions, measured here on base-2 (mean latency over the registers of the mean):

======  =========  ===========  ==========================================================
corner  insertion  ratio to FF  other and handshake registers: earliest / latest deviation
======  =========  ===========  ==========================================================
SS      249.3      1.777        -15.9 / +9.5
TT      179.4      1.279        -10.7 / +9.1
FF      140.3      1.000        -9.8 / +10.0
======  =========  ===========  ==========================================================

The registers that would be clocked early are 1152 of the mean's 9952 (11.6%). An offset X on all of them moves the mean by
0.116 X, and the port's reference (the register nearest the mean) with it, so a capture register
gains 0.884 X of hold, and every other register's deviation grows by 0.116 X.

Offsets taken from the FF-equivalent need (over the registers of the bus), as the tree would build
them: *tree offset at FF* = need / 0.884, so that the register gains the need after the mean
moves. At each corner: the offset scaled by the ratio of insertions, and that offset plus the
earliest deviation that the other and handshake port registers already show at that corner (the
tree's present spread about its target); *fits* when the sum is within 40 ps at all three corners.

========  ========  ==========  =================  =====================  =====================  =====================  ====
FF need   bus       need at FF  tree offset at FF  SS: offset / + spread  TT: offset / + spread  FF: offset / + spread  fits
========  ========  ==========  =================  =====================  =====================  =====================  ====
median    key_data  11.3        12.8               22.8 / 38.7            16.4 / 27.1            12.8 / 22.6            yes
median    qry_data  0.0         0.0                0.0 / 15.9             0.0 / 10.7             0.0 / 9.8              yes
median    both      0.0         0.0                0.0 / 15.9             0.0 / 10.7             0.0 / 9.8              yes
90th pct  key_data  19.4        21.9               39.0 / 54.9            28.0 / 38.7            21.9 / 31.7            no
90th pct  qry_data  8.9         10.1               17.9 / 33.8            12.9 / 23.6            10.1 / 19.9            yes
90th pct  both      18.6        21.0               37.4 / 53.3            26.9 / 37.6            21.0 / 30.8            no
max       key_data  26.2        29.7               52.7 / 68.7            38.0 / 48.6            29.7 / 39.5            no
max       qry_data  29.2        33.0               58.7 / 74.6            42.2 / 52.9            33.0 / 42.8            no
max       both      29.2        33.0               58.7 / 74.6            42.2 / 52.9            33.0 / 42.8            no
========  ========  ==========  =================  =====================  =====================  =====================  ====

Largest tree offset that fits by this rule: 13.5 ps at FF (17.3 ps at TT, 24.1 ps at SS), bound at SS; it gains 12.0 ps of hold at FF
and covers the FF-equivalent need of 333 of 640 key_data and 467 of 512 qry_data capture registers.

The same read register by register: every capture register moves from its present latency by X
(scaled by the ratio at each corner), the mean by 0.116 X; the largest X at FF that keeps every
capture register and every other port register within 40 ps of the mean at all three corners:

===============  =====  =====  =================  ==========================  ==========================
largest X at FF  at TT  at SS  hold gained at FF  key_data registers covered  qry_data registers covered
===============  =====  =====  =================  ==========================  ==========================
22.5             28.8   40.0   19.9               581 of 640                  477 of 512
===============  =====  =====  =================  ==========================  ==========================

Each capture register moved by its own FF-equivalent need instead, capped at C (at FF; scaled by the
ratio at each corner), with the mean and the reference moving by the offsets' sum over the mean's
registers (solved for the shift at FF); registers that need nothing stay. For each cap: the largest
deviation from the moved mean at each corner, over all port registers, and the capture registers whose
need the capped offset still meets.

========================  ================  ===========  ===========  ===========  ============  ============
cap C at FF               mean shift at FF  earliest SS  earliest TT  earliest FF  key_data met  qry_data met
========================  ================  ===========  ===========  ===========  ============  ============
10.0                      0.5               -21.1        -14.7        -12.2        263 of 640    463 of 512
15.0                      0.7               -29.7        -20.0        -16.4        426 of 640    470 of 512
20.0                      0.8               -38.0        -25.5        -20.5        572 of 640    473 of 512
21.1 (largest that fits)  0.8               -40.0        -25.9        -20.8        583 of 640    479 of 512
25.0                      0.8               -43.9        -28.6        -23.1        625 of 640    502 of 512
30.0 (no cap)             0.8               -43.9        -28.9        -23.3        640 of 640    512 of 512
========================  ================  ===========  ===========  ===========  ============  ============

Setup of the same port paths
----------------------------

The late path from each bit to each register: the worst and median setup slack as built, and the
worst with the hold cells' late delay taken out. An earlier capture clock costs setup by the hold it
gains (0.884 X at the corner). *first rule* takes the largest offset that fits by the first rule,
13.5 ps at FF scaled to the corner, less the mean's shift; *cap* takes the per-register cap that fits,
21.1 ps at FF scaled to the corner, as if the worst setup path's register had it all. Both keep
the hold cells.

======  ========  =====  =====  ======  ========================  =================  ==========  ======================================
corner  bus       paths  worst  median  worst without hold cells  worst, first rule  worst, cap  worst path's register
======  ========  =====  =====  ======  ========================  =================  ==========  ======================================
SS      key_data  1216   92.2   229.5   92.2                      70.9               54.7        u_scorer.c[2].l[4].u_lane.key_reg[9]/D
SS      qry_data  512    125.6  221.3   125.6                     104.4              88.1        u_qbuf.gen_slot[1].beat_reg[109]/D
TT      key_data  1216   217.8  305.8   217.8                     202.5              190.8       u_scorer.c[2].l[4].u_lane.key_reg[9]/D
TT      qry_data  512    240.8  298.6   240.8                     225.5              213.8       u_qbuf.gen_slot[1].beat_reg[109]/D
FF      key_data  1216   285.4  344.8   285.4                     273.4              264.3       u_scorer.c[2].l[4].u_lane.key_reg[9]/D
FF      qry_data  512    302.9  340.0   302.9                     290.9              281.8       u_qbuf.gen_slot[1].beat_reg[109]/D
======  ========  =====  =====  ======  ========================  =================  ==========  ======================================
