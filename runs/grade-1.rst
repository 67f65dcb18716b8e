grade-1: the 1.2 GHz implementation repaired against 800 ps
============================================================

Question
--------

Level ``bse_1250`` is the 1.25 GHz speed grade of ``bse``: the same RTL,
outline, floorplan scripts and bench, with the core clock at 800 ps and the
core ports' budgets at the same share of the period (key and query 320 ps,
index 400 ps). At the 1.2 GHz layout of signoff-7, 9 setup endpoints at SS
have less than 33 ps of slack (table below), so that layout fails at 800 ps. Does the flow,
run from synthesis with the 800 ps constraints and no other change, meet the
grade, and which path classes bind?

Runs
----

* before: signoff-7, the whole sign-off of level ``bse`` on the layout of
  commit e743613 (833 ps). Its timing tables are read here.
* grade-1: commit d7603f1, ``make GRADE=1250 final`` into ``build/1250`` with
  eight threads: synthesis, floorplan, placement, clock tree, global and
  detailed routing, hold repair and fill, all with the grade's constraints.
  Then ``signoff run signoff/bse_1250.toml --only timing`` on its final
  layout. The flow took 6 min 53 s.

The flow's scripts, the floorplan, the settings and the RTL are those of
release 1.0. The constraint files are shared; the grade's configuration sets
their period and budgets (``tools/grade.py``).

Flow stages
-----------

Worst slack in the flow's own timing (``report_corner_slack`` lines of each
stage's log), SS setup and FF hold, in ps:

==================================  ==========  ==========  ==========  ==========
Stage                               bse setup   bse hold    grade-1     grade-1
                                    (833 ps)    (FF)        setup       hold (FF)
==================================  ==========  ==========  ==========  ==========
placement (ideal clocks)            +25.4       n/a         +25.4       n/a
clock tree, after repair            +16.2       +7.2        -8.3        +6.5
global route, after repair          +17.9       +6.1        +6.0        +8.4
detailed route, after repair        not read    not read    +22.1       +10.2
final (fill, extraction)            +12.3       +11.0       +11.5       +12.0
==================================  ==========  ==========  ==========  ==========

The clock tree stage ends 8.3 ps short at SS in the flow's placement
estimate; the repair on the global routes and on the detailed routes closes
it, and the route stage's limit (15 ps) was not reached.

Sign-off timing by path class
-----------------------------

``python3 scripts/slack_classes.py`` on the functional mode's SS table
(``timing/func/SS/sta.tsv``) of each run. Worst setup slack in ps; the last
column counts endpoints under 33 ps.

=======  ============================================  =========  ==========  ==========  ==========
Class    Paths                                         Endpoints  signoff-7   grade-1     grade-1
                                                                  (833 ps)    (800 ps)    under 33
=======  ============================================  =========  ==========  ==========  ==========
G-1      from key_*, qry_*, idx_ready, or to a port    1,236      +14.3       +25.4       1
G-2      estimate SRAM read to softmax                 56         +16.5       +26.9       4
G-3      into the reduction tree's centre              258        +38.8       +43.7       0
G-5      from scan_en                                  20,062     +46.2       +25.8       168
SRAM     other SRAM reads                              852        +91.7       +26.9       1
reg      every other register path                     19,243     +55.4       +31.9       1
=======  ============================================  =========  ==========  ==========  ==========

All corners and modes of the grade-1 layout, worst slack in ps, from the
slack check of signoff-8 (the whole sign-off run on the same layout,
``runs/signoff-8.rst``):

======  ======  =======  =====
Mode    Corner  Setup    Hold
======  ======  =======  =====
func    SS      +25.4    +38.6
func    TT      +131.5   +22.4
func    FF      +191.0   +10.7
shift   SS      +138.6   +38.6
shift   TT      +238.2   +22.4
shift   FF      +288.3   +10.7
======  ======  =======  =====

In the ``--only timing`` run the slack, electrical and corner groups passed
(36 of 36, 13 of 13, 11 of 11 items). That run was stopped during its
exception audit, which signoff-8 ran in full.

Diagnosis by class
------------------

G-1, port paths. At 833 ps the worst was ``idx_ready`` to
``u_thresh.skid_valid`` (+14.3 ps), whose path carried a hold buffer on the
port's input and two before the D pin (about 90 ps at SS). In grade-1 the
same endpoint has +135.8 ps, and its FF hold is +24.0 ps (+46.5 ps before).
The netlists differ from synthesis on, since synthesis too met the 800 ps
clock. The shortest cell chain from the port to the D pin (a walk of the
final netlist, not a timed path) is, at 833 ps, a hold buffer, the input
buffer, an inverter, a hold buffer, an AND3 and two hold buffers; in grade-1
it is an SLVT input buffer, an SLVT inverter, an AO33x2 and two hold
buffers. The hold buffer on the port's input is gone, and the two before
the D pin remain.
``u_thresh.idx_valid`` from ``idx_ready`` has +114.1 ps (+21.6 ps before),
``u_qbuf.qry_ready_reg`` from ``qry_valid`` +67.6 ps (+32.1 ps), and
``u_scorer.key_ready_reg`` is no longer bound by ``key_valid``. The worst G-1
endpoint is now the enable of the index unit's clock gate,
``u_thresh.u_gate_index.u_cell/ENA``, from ``idx_ready`` (+25.4 ps). Two
terms make it: the gate's library setup time on ENA (72 ps at SS, against
about 30 ps on a flop's D) and the gate's place in the tree, 137 ps after
the port against a mean register arrival of 240 ps, from which the port's
400 ps budget counts. That is the structure of a gate whose enable comes
from a port; it meets the grade.

G-2, estimate SRAM read to softmax. ``u_estore.u_sram_e1`` ``rd_out[33]`` to
``u_softmax.saturate[1]`` is +26.9 ps (e0 to ``saturate[2]`` +27.5 ps). The
SRAM's clock-to-output carries the 10% derate of its typical-only view,
which stays. The softmax unit sits between the two estimate SRAMs: in the
final DEF ``saturate[1]`` stands at (103.7, 143.6) um, while e1's read pins
face east at x 111.2 um with ``rd_out[33]`` at y 76.6 um, and e0's
``rd_out[65]`` is at y 187.5 um, with ``saturate[2]`` at (101.8, 142.6) um.
The read data from e1 thus crosses about 75 um (Manhattan) and that from e0
about 54 um; the worst path of the class is the longer one. Four endpoints lie under 33 ps; none misses, so the
softmax placement is kept.

Other SRAM reads. The query SRAM reads into the lanes fell from +91.7 to
+26.9 ps, the largest move of any class. The worst, ``u_qbuf.u_sram_b0``
``rd_out[192]`` to a product register of cluster 3, starts from an SRAM clock
pin that arrives at 259 ps at SS, behind the SRAM's own clock buffer and a
second buffer that the tree builder added, 40 ps after its capture register
(219 ps); the read data's first gate, an AO32x1, drives 9 fF at 144 ps of
slew. One endpoint lies under 33 ps.

G-3, the reduction tree's centre. ``u_scorer.u_tree_center.total_reg[42]``
from ``sum_reg[6]`` is +43.7 ps, 4.9 ps better than at 833 ps (``sum_reg[0]``
to ``total_reg[42]``, +38.8 ps). No centre endpoint lies under 33 ps.

G-4, the clock tree. ``scripts/clock_depth.py`` on the final netlists, with
the arrivals of the sign-off's SS table:

==================================  =================  =================
Figure                              signoff-7 (833)    grade-1 (800)
==================================  =================  =================
levels from clk to a register       5 to 6             6 to 7
  (buffers and clock gates)
mean register arrival, SS           247.9 ps           239.7 ps
mean register arrival, TT           178.0 ps           174.3 ps
mean register arrival, FF           139.1 ps           137.5 ps
spread of register arrivals, SS     23.5 ps            19.7 ps
ring_clk mean arrival, SS           131.5 ps           155.5 ps
==================================  =================  =================

In grade-1, 8,984 of the 9,859 registers sit behind a clock gate at depth
6 (arrivals 231.8 to 249.8 ps at SS), 835 ungated ones at depth 6 (237.2 to
245.8 ps) and 48 gated ones at depth 7 (250.2 to 251.5 ps). The root buffer
and a first-level branch buffer end at about 106 ps at SS (the clock path of
the worst G-1 report). For two registers under one such branch, the 5%
derate on both sides acts on about 134 ps of unshared tree per side, about
13 ps a path. A shallower tree would save a few ps of that; the register
classes have 31.9 ps or more, so the tree is kept.

G-5, ``scan_en``. The enable is timed in func against ``ring_clk`` with the
320 ps budget and the 800 ps crossing bound, which ignores the clock
latency, so only the buffer tree from the port counts. Its worst endpoint
moved from softmax lane 1 (+47.3 ps at 833 ps) to the accumulator,
``u_scorer.u_acc.acc_reg[8]/SE`` (+25.8 ps). The bound is 33 ps shorter and
the input delay 13 ps smaller, 20 ps less in all; the worst slack of the
class fell by 20.4 ps. 168 endpoints lie under 33 ps; none misses.

SLVT: the final netlist holds 4.3% SLVT cells (flow report), below the
5.98% of release 1.0: the repair spent its SLVT on fewer paths.

Decision
--------

Every class meets 800 ps at every corner with the release 1.0 floorplan,
clock structure and settings; the worst setup slack at SS is +25.4 ps and
the worst hold +10.7 ps at FF, above the 6 ps kept for the top. No RTL
change is needed, and none of the five classes needs a placement, sizing or
clock-tree change beyond what the flow's repair made. The layout of grade-1
goes to the whole sign-off run of level ``bse_1250``.
