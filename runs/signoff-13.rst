signoff-13: the whole sign-off of the release-2.0 base at level bse_1250
========================================================================

Run
---

``make GRADE=1250 signoff RECORD=1`` at commit f4f6633 (the flow of dd7f0bb; f4f6633 added only the
abstract comparison and a run record), on the base of run base-2
(``runs/base-2.rst``). make ran ``signoff run -j 4 signoff/bse_1250.toml
--record`` into ``build/1250/signoff-full``, then the level's views and their checks and
the own checks. The whole make took 38 min 0 s and exited 0.

Verdict
-------

::

    SIGNOFF PASS bse_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` did not apply because the run wrote the level's 16 figures to
``runs/signoff.csv`` (rows ``bse_1250``). ``lock`` passed (40 locked
files, the folded bench). Five faults were planted and caught; the release
faults run only with ``--release`` (release-2.0).

Figures
-------

Worst slack in ps at 800 ps, against release 1.3 (signoff-11, the same
level on the patched release-1.2 layout):

==============================  ========================  ========================
Figure                          signoff-13                signoff-11
==============================  ========================  ========================
setup, func, SS / TT / FF       +22.7 / +148.0 / +209.0   +20.1 / +132.0 / +190.2
hold, func, SS / TT / FF        +30.3 / +21.9 / +10.4     +36.6 / +21.8 / +11.4
setup, shift, SS / TT / FF      +99.8 / +208.3 / +264.3   +144.7 / +241.2 / +292.5
hold, shift                     as func                   as func
==============================  ========================  ========================

Worst paths: func setup at SS the estimate SRAM e0's ``rd_out[0]`` to
``u_softmax.distance[0][11]``, at TT and FF ``idx_ready`` to the enable of
``u_thresh.u_gate_index``; shift setup ``rst_n`` to
``u_ring.u_core_rst_sync.stage1`` D; hold at SS ``scan_en`` to
``u_ring.latest[3]`` SE, at TT ``scan_en`` to ``u_ring_rst_sync.stage1``
SE, at FF the query slot scan link ``u_qbuf.gen_slot[2].beat_reg[49]`` to
``gen_slot[3].beat_reg[49]`` SI.

The figures that got worse, from their paths:

* Shift setup at SS lost about 45 ps. Its path is ``rst_n`` into the ring
  domain's synchronizer of the core reset, bounded by one core period.
  ``rst_n`` enters in the west edge's middle gap; the synchronizer now
  stands with the ring domain at the south edge (floorplan, section "Ring
  domain"), about 60 um further from the pin than in release 1.2.
* Hold at SS fell from +36.6 to +30.3 ps: with the ring domain by its pins,
  ``scan_en`` reaches the ring's scan flops through a short path, timed
  against the ring clock's mean arrival. Hold at FF fell by 1.0 ps on a
  query slot's scan link, the same kind of path as in release 1.3.

==================================  ==================================================
Figure                              signoff-13 (signoff-11)
==================================  ==================================================
mean register arrival of ``clk``    SS 246.7, TT 177.9, FF 139.4 ps
mean arrival of ``ring_clk``        SS 123.2, TT 88.2, FF 68.8 ps
port skew (largest deviation)       16.9 ps at SS (limit 40 ps)
clock slew at TT                    30.9 ps (limit 60 ps)
worst data slew                     233.3 ps at SS (limit 320 ps; 317.4 ps)
placed cells                        52,042 standard cells, 1,209 spares (50,058);
                                    39,082 at synthesis (39,082 for the copy)
standard-cell area                  7,758.8 um2 (7,631.4 um2)
static IR drop                      VDD 1.19% (7.52 mV), VSS 1.53% (9.66 mV) (1.20%, 1.53%)
power at SS on the workload         75.1 mW (53.2 mW in the eight SRAMs, each at its Liberty power plus 3.125 mW; 3.5 mW in the clock) (74.9 mW (53.2 mW, 3.6 mW))
wire length                         437,788 um (425,743 um)
mutants                             28 of 30 (93.3%), control 19 of 20 (95.0%)
coverage                            677 of 677 lines, 356 of 356 branches
equiv, rtl                          52 of 52 outputs, 10,015 of 10,015 registers, 9,962
                                    clocks and resets, 1,616 macro inputs, each
DRC, LVS, router                    0 judged markers (63,054 stock markers), 0 of 56,337
                                    nets open, 0 shorts, 0 violations
==================================  ==================================================

The three mutant survivors are those of releases 1.2 and 1.3
(``runs/mutants-2.rst``): the softmax padding constant, a lane-cluster
gate ``SE`` stuck at 1 and the reset term of the tree centre's gate
enable. Cells grew by 1,984: 1,457 buffers cut wires over 60 um after the
tree stage's hold repair (``runs/base-2.rst``). The SRAM power is the
Liberty figure of each macro plus the level's per-macro figure, which the
sign-off adds; the IR check draws the current of that total.

Views and own checks (same make)
--------------------------------

Abstract 9 of 9 against the final DEF; timing views 38 of 38 within 2% of
the period; floorplan check 26 of 26; reserved tracks 3 of 3; SLVT 8.32%
(LVT 9.0%, RVT 82.7%) of 52,042 cells; scan flush of 19 chains and 10,055
flops; four-state reset check (xcheck) of the RTL and the final netlist;
latency of the final netlist: estimates within 8 cycles (bound 9), last
index within 7,486 cycles (bound 9,000); spare check PASS (93 of 93 groups
complete, share 2.32%, largest distance 23.14 um, bar 25 um); M7 overflow 0
in the first global route and 0 in the route after the tree; the GDS's 44
layers all in the kit's layer map.
