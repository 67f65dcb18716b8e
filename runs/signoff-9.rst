signoff-9: the whole sign-off of level bse_1250 on the spare-cell base
=======================================================================

Run
---

``make GRADE=1250 signoff RECORD=1`` on the base of run base-1
(``runs/base-1.rst``): the layout that ``make`` builds into ``build/pnr``
from the flow's inputs of commit 01bd16d, with the 93 spare groups and the
800 ps constraints. make rebuilt no stage of the layout; the own checks ran
the first global route of the placement (``make groute``), which the M7
check reads. The sign-off ran with
four jobs (``signoff run -j 4 signoff/bse_1250.toml --record``), then
``make views`` (into ``build/1250/views``) and ``make own-checks`` ran on
the same layout. The whole make took 36 min 24 s and exited 0.

Verdict
-------

::

    SIGNOFF PASS bse_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` did not apply because the run wrote its 16 figures to
``runs/signoff.csv`` (rows ``bse_1250``), replacing signoff-8's. Every goal
was measured and met: die area 40,575 um2, 16 cycles per estimate, row
period 16,384 cycles, row latency 7,327 cycles (at most 9,009). Five faults
were planted and caught; the four release faults (the spare check's among
them) run only with ``--release``.

Figures
-------

Worst slack by mode and corner, in ps, against signoff-8 (the release-1.1
layout of the level, without spares):

======  ======  ===========  ===========  ===========  ===========
Mode    Corner  Setup        (signoff-8)  Hold         (signoff-8)
======  ======  ===========  ===========  ===========  ===========
func    SS      +19.9        +25.4        +36.6        +38.6
func    TT      +132.7       +131.5       +21.8        +22.4
func    FF      +190.1       +191.0       +11.4        +10.7
shift   SS      +144.0       +138.6       +36.6        +38.6
shift   TT      +241.9       +238.2       +21.8        +22.4
shift   FF      +292.4       +288.3       +11.4        +10.7
======  ======  ===========  ===========  ===========  ===========

Worst paths: func setup at SS is the estimate SRAM e1's ``rd_out[65]`` to
``u_softmax.saturate[2]``, and at TT and FF ``idx_ready`` to the enable of
``u_thresh.u_gate_index``; shift setup is ``rst_n`` to
``u_ring.u_core_rst_sync.stage1`` at every corner. Hold at SS and TT is the
scan link ``u_qbuf.read_pair[31]`` to ``read_pair[29]`` SI, and at FF the
scan link ``u_qbuf.gen_slot[2].beat_reg[96]`` to ``gen_slot[3].beat_reg[96]``
SI, in both modes. ``runs/base-1.rst`` reads the paths that moved.

=====================================  =================================================  ===============================
Figure                                 signoff-9                                          signoff-8
=====================================  =================================================  ===============================
mean register arrival of ``clk``       SS 237.8, TT 172.0, FF 135.4 ps                    239.7, 174.3, 137.5 ps
mean register arrival of ``ring_clk``  SS 144.0, TT 104.4, FF 83.0 ps                     155.5, 116.3, 93.9 ps
port skew (largest deviation)          19.9 ps at SS (limit 40 ps)                        11.7 ps
clock slew at TT                       28.4 ps (limit 60 ps)                              26.6 ps
worst data slew                        317.3 ps at SS (limit 320 ps), a hold buffer       (not recorded)
placed cells                           50,058 standard cells, 1,209 of them spares        49,483
                                       (39,223 at synthesis)
SLVT share (``make slvt-share``)       6.45% (LVT 6.2%, RVT 87.4%)                        4.32%
static IR drop                         VDD 1.20% (7.57 mV), VSS 1.53% (9.66 mV)           1.20% / 1.53%
power at SS on the workload            74.9 mW (macros 53.2 mW, clock 3.6 mW)             74.5 mW
standard-cell area                     7,631.4 um2                                        7,555.4 um2
wire length                            425,415 um                                         420,634 um
mutants                                28 of 30 (93.3%), control 19 of 20 (95.0%)         the same
DRC, LVS, router                       0 judged markers, 0 opens and shorts, 0            the same
                                       violations
=====================================  =================================================  ===============================

Own checks and views (same make)
--------------------------------

* ``make views``: abstract 9 of 9, timing views in a generated top 38 of
  38 within 16.0 ps (2% of 800 ps); the view's ``clk`` insertion middle lies
  2.1 ps under the sign-off's mean arrival.
* ``make own-checks``: SLVT 6.45% (at most 32%); scan flush of 19 chains
  and 10,055 flops; no unknown control output (xcheck); latency of the
  final netlist, zero-delay: estimates 8 cycles after their last key beat,
  the last index at most 7,486 cycles after the last estimate (seven rows of
  1 to 1,024 blocks); floorplan check 26 of 26; reserved tracks 3 of 3;
  spare check PASS (93 of 93 groups complete, share 2.42%, largest distance
  23.08 um); M7 overflow 0 in the first route of the placement and 0 in the
  route after the clock tree (1,658 of 2,487 tracks kept); clock report at
  SS and FF.
