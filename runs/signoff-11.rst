signoff-11: the whole sign-off of ECO cutoff16 at level bse_1250
=================================================================

Run
---

``make GRADE=1250 eco-signoff ECO=eco/cutoff16.tcl RECORD=1`` at commit
cdf6d1b, on the patched layout of run eco-cutoff16-1
(``runs/eco-cutoff16-1.rst``): the release-1.2 base in ``build/pnr``
(MD5s held by ``make check-base``) with the layout patch
``eco/cutoff16.tcl``, proved against the copy ``build/eco_src/cutoff16``.
make wrote the level's view files of the patched layout, ran
``signoff run -j 4 signoff/bse_1250_cutoff16.toml --record`` into
``build/eco/cutoff16/1250/signoff``, then ``make eco-views``. The whole make
took 33 min 24 s and exited 0. A first attempt with ``--release --record``
stopped at once: the command refuses to record in a release ("CI and
releases compare figures with the record; write it in a run of your own").

Verdict
-------

::

    SIGNOFF PASS bse_1250_cutoff16: 30 passed; not applicable: antenna, rebuilt, levels, record

``record`` did not apply because the run wrote its 16 figures to
``runs/signoff.csv`` (rows ``bse_1250_cutoff16``). ``frozen`` passed 8 of 8
against the base's final DEF (base layers, pins, outline, ports, V7, M8,
V8, M9: 0 changes; cells added, removed, resized and moved 0, nets rerouted
17), and the goals 8 of 8 (the three cell goals at 0). ``equiv`` proved the
patched netlist equal to the copy's synthesis and ``rtl`` equal to the
copy's RTL: 52 of 52 outputs, 10,010 of 10,010 register next states, 9,962
clocks and edges, 9,962 resets and sets, 1,616 of 1,616 macro inputs, each.
``structure`` passed 6 of 6 and ``routing`` 6 of 6 (0 of 54,374 nets open,
0 shorts, 0 violations) with the four inverter outputs that the patch left
with a driver alone. Five faults were planted and caught, among them
``release_1_2_exponent_unit`` (release 1.2's exponent unit in the copy),
caught by the bench's cases run: ``index beat 289: expected {row_seq 0,
last 1, weight 2097152, index 0}, seen {row_seq 0, last 0, weight 2097152,
index 0}``, in the case ``cutoff_band``. The five release faults run only
with ``--release``; each was tried by hand on copies of the patched files
and failed its check (the reserved-track fault first showed that its
command lacked ``--platform``, added before this run).

Figures
-------

Worst slack by mode and corner, in ps, against signoff-9 (the release-1.2
base at the same level):

======  ======  ===========  ===========  ===========  ===========
Mode    Corner  Setup        (signoff-9)  Hold         (signoff-9)
======  ======  ===========  ===========  ===========  ===========
func    SS      +20.1        +19.9        +36.6        +36.6
func    TT      +132.0       +132.7       +21.8        +21.8
func    FF      +190.2       +190.1       +11.4        +11.4
shift   SS      +144.7       +144.0       +36.6        +36.6
shift   TT      +241.2       +241.9       +21.8        +21.8
shift   FF      +292.5       +292.4       +11.4        +11.4
======  ======  ===========  ===========  ===========  ===========

The worst paths are those of signoff-9: func setup at SS the estimate SRAM
e1's ``rd_out[65]`` to ``u_softmax.saturate[2]``, at TT and FF ``idx_ready``
to the enable of ``u_thresh.u_gate_index``; shift setup ``rst_n`` to
``u_ring.u_core_rst_sync.stage1``; hold at SS and TT the scan link
``u_qbuf.read_pair[31]`` to ``read_pair[29]`` SI, at FF
``u_qbuf.gen_slot[2].beat_reg[96]`` to ``gen_slot[3].beat_reg[96]`` SI.

=====================================  ==================================================
Figure                                 signoff-11 (signoff-9 where it differs)
=====================================  ==================================================
mean register arrival of ``clk``       SS 237.8, TT 172.1, FF 135.4 ps (the same)
port skew (largest deviation)          19.8 ps at SS (limit 40 ps)
clock slew at TT                       28.4 ps (limit 60 ps)
worst data slew                        317.4 ps at SS (limit 320 ps), hold buffer
                                       ``hold30063``
placed cells                           50,058 standard cells, 1,209 spares, 4 of them
                                       used (39,082 at synthesis of the copy; 39,223)
static IR drop                         VDD 1.20% (7.57 mV), VSS 1.53% (9.66 mV)
power at SS on the workload            74.9 mW (macros 53.2 mW, clock 3.6 mW)
standard-cell area                     7,631.4 um2
wire length                            425,743 um (425,415 um)
mutants (the copy)                     28 of 30 (93.3%), control 19 of 20 (95.0%)
coverage (the copy)                    677 of 677 lines, 356 of 356 branches
DRC, LVS, router                       0 judged markers (61,794 stock markers), 0 opens
                                       and shorts, 0 violations
=====================================  ==================================================

The three mutant survivors are those of release 1.2 (``runs/mutants-2.rst``):
the softmax padding constant, a lane-cluster gate ``SE`` stuck at 1 and the
reset term of the tree centre's gate enable. The draw holds no mutant of the
changed line; its term ``base_shift[4]`` stuck at 0 is release 1.2's RTL,
which the new case fails (the fault above and ``make eco-case-on-base``).

Touched paths at sign-off
-------------------------

``scripts/slack_delta.py --changed 3`` on the endpoint tables of signoff-9
and signoff-11 (functional mode), every endpoint whose slack moved by 3 ps
or more:

* setup at SS: 34 endpoints moved. The 16 reached through a touched net
  keep at least +442.3 ps (the new path into lane 1's ``final_zero`` D,
  +604.1 ps before through the old inverter). The other 18, which no
  touched net reaches, lost 3.1 to 16.5 ps to the coupling of the new
  wires; the lowest of them is ``u_softmax.partial_sum[7]`` D at +54.6 ps
  (+59.5 ps before), and the largest loss ``u_softmax.partial_sum[2]`` D
  (+223.1 to +206.6 ps).
* hold at FF: 22 endpoints moved, all up; the lowest after the patch is
  ``u_softmax.g_lane[0].u_exp2.final_shift[4]`` D at +37.1 ps (+19.2 ps
  before). The lowest touched-net hold in the base, +13.3 ps (lane 3's
  ``base_zero`` QN to ``final_shift[2]`` SI), is +45.1 ps after.

Every touched path keeps at least 50 ps of setup at SS and 30 ps of hold at
FF at sign-off too.

Views (same make)
-----------------

``make eco-views``: abstract 9 of 9 against the patched DEF (the reserved
tracks open, 741 signal pins), timing views in a generated top 38 of 38
within 16.0 ps (2% of 800 ps). The view checks were seen failing in the
first attempt above, where no sign-off had run: ``check sign-off of this
layout: FAIL ... the sign-off read no DEF`` and ``check SS sign-off
figures: FAIL, missing .../report.json`` (10 passed, 4 failed).
