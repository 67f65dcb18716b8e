signoff-10: the whole sign-off of level bse on the spare-cell base
==================================================================

Run
---

``make signoff RECORD=1`` on the same layout as signoff-9
(``runs/signoff-9.rst``): the base of run base-1, built by ``make`` into
``build/pnr`` from the flow's inputs of commit 01bd16d against the 800 ps
constraints. make rebuilt no stage of the layout. The sign-off ran with four
jobs (``signoff run -j 4 signoff/bse.toml --record``), with the 833 ps
constraints of level ``bse``; then ``make views`` wrote and checked the
level's views (into ``build/views``, from the 833 ps constraints) and
``make own-checks`` ran on the layout. The whole make took 36 min 47 s and
exited 0.

Verdict
-------

::

    SIGNOFF PASS bse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` did not apply because the run wrote its 16 figures to
``runs/signoff.csv`` (rows ``bse``), replacing signoff-7's. Every goal was
measured and met: die area 40,575 um2, 16 cycles per estimate, row period
16,384 cycles, row latency 7,327 cycles. Five faults were planted and
caught; the four release faults run only with ``--release``.

The base was laid out against the 800 ps constraints, so level ``bse``
signs off the layout that level ``bse_1250`` does, with 33 ps more period
and 13 ps and 17 ps more port budget; where its own layout of release 1.1
passed, this one passes too.

Figures
-------

Worst slack by mode and corner, in ps, against signoff-7 (the release-1.0
and release-1.1 layout of level ``bse``, without spares):

======  ======  ===========  ===========  ===========  ===========
Mode    Corner  Setup        (signoff-7)  Hold         (signoff-7)
======  ======  ===========  ===========  ===========  ===========
func    SS      +43.3        +14.3        +36.6        +35.5
func    TT      +148.7       +138.6       +21.8        +19.9
func    FF      +206.1       +204.3       +11.4        +10.1
shift   SS      +164.0       +142.9       +36.6        +35.5
shift   TT      +261.9       +247.5       +21.8        +19.9
shift   FF      +312.4       +302.4       +11.4        +10.1
======  ======  ===========  ===========  ===========  ===========

The worst setup path in func is ``idx_ready`` to the enable of the index
unit's clock gate, ``u_thresh.u_gate_index.u_cell/ENA``, at every corner; in
shift it is ``rst_n`` to ``u_ring.u_core_rst_sync.stage1``. The hold paths
are those of signoff-9 (hold does not depend on the period): the scan links
``u_qbuf.read_pair[31]`` to ``read_pair[29]`` SI at SS and TT, and
``u_qbuf.gen_slot[2].beat_reg[96]`` to ``gen_slot[3].beat_reg[96]`` SI at
FF.

=====================================  =================================================  ===============================
Figure                                 signoff-10                                         signoff-7
=====================================  =================================================  ===============================
mean register arrival of ``clk``       SS 237.8, TT 172.0, FF 135.4 ps                    247.9, 178.0, 139.1 ps
port skew (largest deviation)          19.9 ps at SS (limit 41.65 ps)                     in ``runs/signoff-7.rst``
clock slew at TT                       28.4 ps (limit 60 ps)                              in ``runs/signoff-7.rst``
placed cells                           50,058 standard cells, 1,209 of them spares        49,946
                                       (39,223 at synthesis)                              (38,622 at synthesis)
SLVT share (``make slvt-share``)       6.45%                                              5.98%
static IR drop                         VDD 1.16% (7.28 mV), VSS 1.47% (9.28 mV)           1.14% / 1.47%
power at SS on the workload            72.0 mW (macros 51.2 mW, clock 3.5 mW)             71.7 mW
standard-cell area                     7,631.4 um2                                        7,578.0 um2
mutants                                28 of 30 (93.3%), control 19 of 20 (95.0%)         the same
coverage                               677 of 677 lines, 356 of 356 branches              the same
DRC, LVS, router                       0 judged markers, 0 opens and shorts, 0            the same
                                       violations
=====================================  =================================================  ===============================

Own checks and views (same make)
--------------------------------

* ``make views``: abstract 9 of 9; timing views in a generated top 38 of 38
  within 16.7 ps (2% of 833 ps); the views' own setup at SS reads +49.8 ps.
* ``make own-checks``: the same results as after signoff-9, since they
  read the same layout: SLVT 6.45%; scan flush of 19 chains and 10,055
  flops; xcheck; latency 8 cycles and at most 7,486 cycles; floorplan check
  26 of 26; reserved tracks 3 of 3; spare check PASS; M7 overflow 0 and 0;
  clock report at SS and FF.
