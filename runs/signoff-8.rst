signoff-8: the whole sign-off of level bse_1250
================================================

Run
---

``make GRADE=1250 signoff RECORD=1`` in the working tree of commit ffd4022
(the flow's inputs as at d7603f1), with ``build/1250`` holding the layout of
grade-1 (``runs/grade-1.rst``); make rebuilt no stage. The sign-off ran with
four jobs (``signoff run -j 4 signoff/bse_1250.toml --record``), then
``make views`` and ``make own-checks`` ran on the same layout. The whole
make took 72 min 50 s.

Verdict
-------

::

    SIGNOFF PASS bse_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` did not apply because the run wrote its 16 figures to
``runs/signoff.csv`` (rows ``bse_1250``); the rows of level ``bse`` stayed as
signoff-7 wrote them. Every goal was measured and met: die area 40,575 um2
(40,574 to 40,576), 16 cycles per estimate (at most 16), row period 16,384
cycles (at most 16,384), row latency 7,327 cycles (at most 9,009). Five
faults were planted and caught; the three release faults run only with
``--release``.

Figures
-------

Worst slack by mode and corner, in ps:

======  ======  =======  ======
Mode    Corner  Setup    Hold
======  ======  =======  ======
func    SS      +25.4    +38.6
func    TT      +131.5   +22.4
func    FF      +191.0   +10.7
shift   SS      +138.6   +38.6
shift   TT      +238.2   +22.4
shift   FF      +288.3   +10.7
======  ======  =======  ======

The worst setup path in func is ``idx_ready`` to the enable of the index
unit's clock gate, ``u_thresh.u_gate_index.u_cell/ENA``, at every corner; in
shift it is ``rst_n`` to the core reset synchronizer's first stage,
``u_ring.u_core_rst_sync.stage1``. The worst hold at TT and FF, in both modes,
is a scan path: lane key register ``key_reg[7]`` of cluster 3, lane 0, to the
SI pin of query slot 1's ``beat_reg[21]``. At SS it is a scan path in the
sorter, stage 0 ``records[66]`` to ``records[34]`` SI.

=====================================  =======================================================
Figure                                 signoff-8
=====================================  =======================================================
core clock                             800 ps; mean register arrival SS 239.7, TT 174.3,
                                       FF 137.5 ps; ``ring_clk`` 155.5, 116.3, 93.9 ps
port skew (largest deviation)          11.7 ps at SS (limit 40 ps)
clock slew at TT                       26.6 ps (limit 60 ps)
placed cells                           49,483 standard cells (39,223 at synthesis)
standard-cell area                     7,555.4 um2
SLVT share (``make slvt-share``)       4.32% of 49,483 cells (LVT 6.9%, RVT 88.7%)
static IR drop                         VDD 1.20% (7.55 mV), VSS 1.53% (9.62 mV)
power at SS on the workload            74.5 mW, of which the SRAM macros 53.2 mW
DRC, LVS, router                       0 judged DRC markers (61,378 stock markers in 12 rules);
                                       0 of 54,726 nets open, 0 shorts; 0 router violations
mutants                                28 of 30 (93.3%); control 19 of 20 (95.0%)
coverage                               100% of lines and branches
crossings                              37, each of a listed kind
=====================================  =======================================================

The three mutant survivors are those of level ``bse`` (the same RTL and
bench): the softmax padding constant, a lane-cluster gate ``SE`` stuck at
1, and the reset term of the tree centre's gate enable
(``runs/mutants-2.rst``).

Own checks after the sign-off
-----------------------------

* ``make views``: abstract 9 of 9, timing views in a generated top 38 of 38,
  within 16.0 ps (2% of 800 ps) of the sign-off at every corner.
* ``make own-checks``: SLVT share 4.32% (at most 32%); scan flush of 19
  chains and 9,962 flops (18 core chains of 547 to 548, ring chain 103);
  four-state reset check of the RTL and the final netlist; latency
  simulation of the final netlist, estimate 8 cycles after its last key beat
  (bound 9) and last index at most 7,486 cycles after the last estimate
  (bound 9,000) over seven rows of 1 to 1,024 blocks; floorplan and scan
  targets 26 of 26; reserved M7 tracks 3 of 3; M7 overflow 0 in the first
  global route of the placement and 0 in the global route after the clock
  tree (1,658 of 2,487 tracks kept). All passed.
