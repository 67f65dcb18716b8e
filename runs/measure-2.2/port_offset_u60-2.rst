Port clock offset for key_data and qry_data on u60-2
====================================================

u60-2: the final database in build/u60/pnr, extracted wires, one session a corner (flow/clock_levels.tcl)

Each early (hold) path from a ``key_data`` or ``qry_data`` bit to a register D pin, the worst path to each
register from each bit. *slack* is the hold slack as built (the constraint's 8 ps hold uncertainty in);
*hold delay* is the delay of the hold-repair cells on the path (instances named ``hold*``: each cell's
arc plus its output wire to the next pin, read as arrival differences on the path); *bare slack* =
slack - hold delay. The offset a register needs is max(0, 7 - bare slack) over the paths into it:
how much earlier its clock would have to arrive to meet hold with the flow's 7 ps hold margin on
top of the constraint's, with no hold cell. It reads the wire of the input buffer as it is, loaded
by the hold cell, and leaves out that the mean (and with it the port's reference) moves with the
offset registers; both are taken up below.

Needed offset by register
-------------------------

======  ========  =========  =====  ===============  ===========  ================  ==========  ======  ========  ====  =============
corner  bus       registers  paths  with hold cells  worst slack  worst bare slack  offset min  median  90th pct  max   registers > 0
======  ========  =========  =====  ===============  ===========  ================  ==========  ======  ========  ====  =============
SS      key_data  640        1216   454              38.6         -5.1              0.0         0.0     0.0       12.1  37
SS      qry_data  512        512    318              48.9         -14.5             0.0         0.0     6.9       21.5  155
TT      key_data  640        1216   454              23.8         -10.8             0.0         0.0     5.0       17.8  145
TT      qry_data  512        512    318              31.9         -15.6             0.0         0.0     11.0      22.6  215
FF      key_data  640        1216   454              15.8         -13.0             0.0         0.0     9.7       20.0  306
FF      qry_data  512        512    318              21.4         -16.8             0.0         0.0     14.6      23.8  256
======  ========  =========  =====  ===============  ===========  ================  ==========  ======  ========  ====  =============

Hold-repair cells on these paths (early and late, FF): 644 on key_data, 158 on qry_data, 802 in all.

A tree offset built at FF grows at the other corners by about the ratio of insertions, so the need at a
corner, divided by that corner's ratio to FF, is the offset it asks for at FF. *FF-equivalent need* is,
register by register, the largest of the three:

========  ===  ======  ========  ====  =========================
bus       min  median  90th pct  max   registers bound by corner
========  ===  ======  ========  ====  =========================
key_data  0.0  0.0     9.7       20.0  SS 0, TT 0, FF 306
qry_data  0.0  0.0     14.6      23.8  SS 0, TT 0, FF 256
========  ===  ======  ========  ====  =========================

The capture registers' latency against the mean, and the arrival that the needed offset asks for
(latency - offset - mean, negative: ahead of the mean), over the registers of each bus:

======  ========  ==========================  ===============================================
corner  bus       deviation min / mean / max  needed arrival less the mean min / median / max
======  ========  ==========================  ===============================================
SS      key_data  -26.0 / -20.7 / -14.9       -27.2 / -21.6 / -14.9
SS      qry_data  0.8 / 2.7 / 5.1             -18.2 / 2.1 / 5.1
TT      key_data  -18.4 / -14.4 / -9.9        -27.8 / -15.8 / -9.9
TT      qry_data  -0.8 / 1.2 / 3.8            -20.2 / 0.2 / 3.8
FF      key_data  -15.2 / -10.7 / -6.8        -27.3 / -13.1 / -6.8
FF      qry_data  -2.1 / 0.3 / 3.0            -21.9 / -1.5 / 2.9
======  ========  ==========================  ===============================================

Against the port-skew limit
---------------------------

The sign-off's clocks check holds every register on a port path within 42 ps of the mean at every
corner. A tree offset scales with the tree from FF to the other corners by about the ratio of the
insertions, measured here on u60-2 (mean latency over the registers of the mean):

======  =========  ===========  ==========================================================
corner  insertion  ratio to FF  other and handshake registers: earliest / latest deviation
======  =========  ===========  ==========================================================
SS      242.9      1.767        -8.5 / +11.8
TT      175.1      1.274        -8.8 / +10.1
FF      137.5      1.000        -9.0 / +9.3
======  =========  ===========  ==========================================================

The registers that would be clocked early are 1152 of the mean's 9935 (11.6%). An offset X on all of them moves the mean by
0.116 X, and the port's reference (the register nearest the mean) with it, so a capture register
gains 0.884 X of hold, and every other register's deviation grows by 0.116 X.

Offsets taken from the FF-equivalent need (over the registers of the bus), as the tree would build
them: *tree offset at FF* = need / 0.884, so that the register gains the need after the mean
moves. At each corner: the offset scaled by the ratio of insertions, and that offset plus the
earliest deviation that the other and handshake port registers already show at that corner (the
tree's present spread about its target); *fits* when the sum is within 42 ps at all three corners.

========  ========  ==========  =================  =====================  =====================  =====================  ====
FF need   bus       need at FF  tree offset at FF  SS: offset / + spread  TT: offset / + spread  FF: offset / + spread  fits
========  ========  ==========  =================  =====================  =====================  =====================  ====
median    key_data  0.0         0.0                0.0 / 8.5              0.0 / 8.8              0.0 / 9.0              yes
median    qry_data  0.0         0.0                0.0 / 8.5              0.0 / 8.8              0.0 / 9.0              yes
median    both      0.0         0.0                0.0 / 8.5              0.0 / 8.8              0.0 / 9.0              yes
90th pct  key_data  9.7         10.9               19.3 / 27.8            13.9 / 22.8            10.9 / 19.9            yes
90th pct  qry_data  14.6        16.5               29.1 / 37.6            21.0 / 29.8            16.5 / 25.5            yes
90th pct  both      13.4        15.2               26.9 / 35.3            19.4 / 28.2            15.2 / 24.2            yes
max       key_data  20.0        22.6               40.0 / 48.5            28.8 / 37.7            22.6 / 31.6            no
max       qry_data  23.8        26.9               47.6 / 56.1            34.3 / 43.2            26.9 / 35.9            no
max       both      23.8        26.9               47.6 / 56.1            34.3 / 43.2            26.9 / 35.9            no
========  ========  ==========  =================  =====================  =====================  =====================  ====

Largest tree offset that fits by this rule: 18.8 ps at FF (23.9 ps at TT, 33.2 ps at SS), bound at SS; it gains 16.6 ps of hold at FF
and covers the FF-equivalent need of 618 of 640 key_data and 495 of 512 qry_data capture registers.

The same read register by register: every capture register moves from its present latency by X
(scaled by the ratio at each corner), the mean by 0.116 X; the largest X at FF that keeps every
capture register and every other port register within 42 ps of the mean at all three corners:

===============  =====  =====  =================  ==========================  ==========================
largest X at FF  at TT  at SS  hold gained at FF  key_data registers covered  qry_data registers covered
===============  =====  =====  =================  ==========================  ==========================
10.0             12.8   17.7   8.9                558 of 640                  346 of 512
===============  =====  =====  =================  ==========================  ==========================

Each capture register moved by its own FF-equivalent need instead, capped at C (at FF; scaled by the
ratio at each corner), with the mean and the reference moving by the offsets' sum over the mean's
registers (solved for the shift at FF); registers that need nothing stay. For each cap: the largest
deviation from the moved mean at each corner, over all port registers, and the capture registers whose
need the capped offset still meets.

========================  ================  ===========  ===========  ===========  ============  ============
cap C at FF               mean shift at FF  earliest SS  earliest TT  earliest FF  key_data met  qry_data met
========================  ================  ===========  ===========  ===========  ============  ============
10.0                      0.4               -40.2        -30.1        -24.3        573 of 640    354 of 512
10.8 (largest that fits)  0.4               -41.6        -31.1        -25.1        582 of 640    369 of 512
15.0                      0.5               -42.9        -31.7        -25.7        607 of 640    460 of 512
20.0                      0.5               -49.6        -35.1        -26.9        638 of 640    505 of 512
25.0                      0.5               -50.4        -35.6        -27.3        640 of 640    512 of 512
24.3 (no cap)             0.5               -50.4        -35.6        -27.3        640 of 640    512 of 512
========================  ================  ===========  ===========  ===========  ============  ============

Setup of the same port paths
----------------------------

The late path from each bit to each register: the worst and median setup slack as built, and the
worst with the hold cells' late delay taken out. An earlier capture clock costs setup by the hold it
gains (0.884 X at the corner). *first rule* takes the largest offset that fits by the first rule,
18.8 ps at FF scaled to the corner, less the mean's shift; *cap* takes the per-register cap that fits,
10.8 ps at FF scaled to the corner, as if the worst setup path's register had it all. Both keep
the hold cells.

======  ========  =====  =====  ======  ========================  =================  ==========  ======================================
corner  bus       paths  worst  median  worst without hold cells  worst, first rule  worst, cap  worst path's register
======  ========  =====  =====  ======  ========================  =================  ==========  ======================================
SS      key_data  1216   165.7  265.3   165.7                     136.4              146.6       u_scorer.c[5].l[3].u_lane.key_reg[9]/D
SS      qry_data  512    126.7  245.0   126.7                     97.4               107.5       u_qbuf.gen_slot[2].beat_reg[11]/D
TT      key_data  1216   267.3  334.4   267.3                     246.1              253.5       u_scorer.c[5].l[3].u_lane.key_reg[9]/D
TT      qry_data  512    240.0  321.9   240.0                     218.9              226.2       u_qbuf.gen_slot[2].beat_reg[11]/D
FF      key_data  1216   321.6  370.2   321.6                     305.0              310.7       u_scorer.c[5].l[3].u_lane.key_reg[9]/D
FF      qry_data  512    306.2  364.0   306.2                     289.6              295.4       u_qbuf.gen_slot[2].beat_reg[11]/D
======  ========  =====  =====  ======  ========================  =================  ==========  ======================================
