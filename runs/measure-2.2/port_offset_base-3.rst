Port clock offset for key_data and qry_data on base-3
=====================================================

base-3: the final database in build/pnr, extracted wires, one session a corner (flow/clock_levels.tcl)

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
SS      key_data  640        1216   540              48.4         0.2               0.0         0.0     0.0       6.8   12
SS      qry_data  512        512    404              56.1         -28.5             0.0         0.0     13.1      35.5  131
TT      key_data  640        1216   540              28.7         -6.2              0.0         0.0     4.5       13.2  165
TT      qry_data  512        512    404              35.1         -25.6             0.0         0.0     16.5      32.6  140
FF      key_data  640        1216   540              17.4         -8.9              0.0         1.8     8.9       15.9  369
FF      qry_data  512        512    404              20.9         -22.9             0.0         0.0     18.8      29.9  153
======  ========  =========  =====  ===============  ===========  ================  ==========  ======  ========  ====  =============

Hold-repair cells on these paths (early and late, FF): 786 on key_data, 250 on qry_data, 1036 in all.

A tree offset built at FF grows at the other corners by about the ratio of insertions, so the need at a
corner, divided by that corner's ratio to FF, is the offset it asks for at FF. *FF-equivalent need* is,
register by register, the largest of the three:

========  ===  ======  ========  ====  =========================
bus       min  median  90th pct  max   registers bound by corner
========  ===  ======  ========  ====  =========================
key_data  0.0  1.8     8.9       15.9  SS 0, TT 0, FF 369
qry_data  0.0  0.0     18.8      29.9  SS 0, TT 0, FF 153
========  ===  ======  ========  ====  =========================

The capture registers' latency against the mean, and the arrival that the needed offset asks for
(latency - offset - mean, negative: ahead of the mean), over the registers of each bus:

======  ========  ==========================  ===============================================
corner  bus       deviation min / mean / max  needed arrival less the mean min / median / max
======  ========  ==========================  ===============================================
SS      key_data  -24.3 / -16.7 / -11.6       -24.3 / -16.2 / -11.6
SS      qry_data  2.7 / 5.5 / 9.3             -27.2 / 4.6 / 9.3
TT      key_data  -16.3 / -11.3 / -6.4        -23.4 / -11.3 / -6.4
TT      qry_data  1.0 / 4.4 / 9.0             -24.3 / 3.4 / 8.9
FF      key_data  -13.0 / -8.1 / -3.2         -22.5 / -11.5 / -3.2
FF      qry_data  -0.0 / 3.8 / 8.6            -23.1 / 2.5 / 8.5
======  ========  ==========================  ===============================================

Against the port-skew limit
---------------------------

The sign-off's clocks check holds every register on a port path within 40 ps of the mean at every
corner. A tree offset scales with the tree from FF to the other corners by about the ratio of the
insertions, measured here on base-3 (mean latency over the registers of the mean):

======  =========  ===========  ==========================================================
corner  insertion  ratio to FF  other and handshake registers: earliest / latest deviation
======  =========  ===========  ==========================================================
SS      249.0      1.757        -6.6 / +8.6
TT      180.1      1.271        -4.6 / +8.0
FF      141.7      1.000        -4.8 / +8.7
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
median    key_data  1.8         2.1                3.6 / 10.2             2.6 / 7.3              2.1 / 6.9              yes
median    qry_data  0.0         0.0                0.0 / 6.6              0.0 / 4.6              0.0 / 4.8              yes
median    both      0.0         0.0                0.0 / 6.6              0.0 / 4.6              0.0 / 4.8              yes
90th pct  key_data  8.9         10.1               17.7 / 24.3            12.8 / 17.4            10.1 / 14.9            yes
90th pct  qry_data  18.8        21.2               37.3 / 43.9            27.0 / 31.6            21.2 / 26.1            no
90th pct  both      14.3        16.2               28.4 / 35.0            20.6 / 25.2            16.2 / 21.0            yes
max       key_data  15.9        18.0               31.7 / 38.2            22.9 / 27.5            18.0 / 22.8            yes
max       qry_data  29.9        33.8               59.4 / 66.0            43.0 / 47.6            33.8 / 38.6            no
max       both      29.9        33.8               59.4 / 66.0            43.0 / 47.6            33.8 / 38.6            no
========  ========  ==========  =================  =====================  =====================  =====================  ====

Largest tree offset that fits by this rule: 19.0 ps at FF (24.2 ps at TT, 33.4 ps at SS), bound at SS; it gains 16.8 ps of hold at FF
and covers the FF-equivalent need of 640 of 640 key_data and 434 of 512 qry_data capture registers.

The same read register by register: every capture register moves from its present latency by X
(scaled by the ratio at each corner), the mean by 0.116 X; the largest X at FF that keeps every
capture register and every other port register within 40 ps of the mean at all three corners:

===============  =====  =====  =================  ==========================  ==========================
largest X at FF  at TT  at SS  hold gained at FF  key_data registers covered  qry_data registers covered
===============  =====  =====  =================  ==========================  ==========================
10.1             12.8   17.7   8.9                576 of 640                  373 of 512
===============  =====  =====  =================  ==========================  ==========================

Each capture register moved by its own FF-equivalent need instead, capped at C (at FF; scaled by the
ratio at each corner), with the mean and the reference moving by the offsets' sum over the mean's
registers (solved for the shift at FF); registers that need nothing stay. For each cap: the largest
deviation from the moved mean at each corner, over all port registers, and the capture registers whose
need the capped offset still meets.

========================  ================  ===========  ===========  ===========  ============  ============
cap C at FF               mean shift at FF  earliest SS  earliest TT  earliest FF  key_data met  qry_data met
========================  ================  ===========  ===========  ===========  ============  ============
10.0                      0.4               -35.1        -26.4        -21.4        593 of 640    374 of 512
13.6 (largest that fits)  0.4               -40.0        -28.1        -21.4        630 of 640    389 of 512
15.0                      0.4               -41.9        -29.6        -22.5        635 of 640    405 of 512
20.0                      0.5               -41.9        -29.6        -22.5        640 of 640    469 of 512
25.0                      0.5               -41.9        -29.6        -22.5        640 of 640    507 of 512
30.4 (no cap)             0.5               -43.9        -30.4        -23.1        640 of 640    512 of 512
========================  ================  ===========  ===========  ===========  ============  ============

Setup of the same port paths
----------------------------

The late path from each bit to each register: the worst and median setup slack as built, and the
worst with the hold cells' late delay taken out. An earlier capture clock costs setup by the hold it
gains (0.884 X at the corner). *first rule* takes the largest offset that fits by the first rule,
19.0 ps at FF scaled to the corner, less the mean's shift; *cap* takes the per-register cap that fits,
13.6 ps at FF scaled to the corner, as if the worst setup path's register had it all. Both keep
the hold cells.

======  ========  =====  =====  ======  ========================  =================  ==========  ======================================
corner  bus       paths  worst  median  worst without hold cells  worst, first rule  worst, cap  worst path's register
======  ========  =====  =====  ======  ========================  =================  ==========  ======================================
SS      key_data  1216   124.8  235.6   124.8                     95.3               100.9       u_scorer.c[5].l[3].u_lane.key_reg[9]/D
SS      qry_data  512    68.1   212.4   68.1                      38.5               44.1        u_qbuf.gen_slot[2].beat_reg[1]/D
TT      key_data  1216   236.1  308.2   236.1                     214.7              218.8       u_scorer.c[5].l[3].u_lane.key_reg[9]/D
TT      qry_data  512    196.4  293.6   196.4                     175.0              179.1       u_qbuf.gen_slot[2].beat_reg[1]/D
FF      key_data  1216   296.8  346.8   296.8                     280.0              283.2       u_scorer.c[5].l[3].u_lane.key_reg[9]/D
FF      qry_data  512    267.8  338.2   267.8                     251.0              254.2       u_qbuf.gen_slot[2].beat_reg[1]/D
======  ========  =====  =====  ======  ========================  =================  ==========  ======================================
