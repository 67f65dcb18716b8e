signoff-15: the whole sign-off of the derivative at level bse_u60
=================================================================

Run
---

``make GRADE=u60 signoff RECORD=1`` at commit f148833, on the derivative's
layout of run u60-1 (``runs/u60-1.rst``). make ran ``signoff run -j 4
signoff/bse_u60.toml --record`` into ``build/u60/signoff-full``, then the
level's views and their checks and the own checks. The whole make took
36 min 15 s and exited 0.

Verdict
-------

::

    SIGNOFF PASS bse_u60: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` did not apply because the run wrote the level's 16 figures to
``runs/signoff.csv`` (rows ``bse_u60``). ``lock`` passed (41 locked files).
Five faults were planted in the derivative's files and caught; the release
faults run only with ``--release``. The IR check fed VDD at the 64 and VSS at
the 100 points of ``signoff/bse_u60_supply.toml``.

Figures
-------

Worst slack in ps at 833 ps, against level ``bse`` on base-2 (signoff-14):

==============================  ========================  ========================
Figure                          signoff-15 (``bse_u60``)  signoff-14 (``bse``)
==============================  ========================  ========================
setup, func, SS / TT / FF       +42.8 / +153.8 / +217.0   +55.7 / +164.0 / +225.0
hold, func, SS / TT / FF        +26.4 / +21.2 / +11.0     +30.3 / +21.9 / +10.4
setup, shift, SS / TT / FF      +100.9 / +215.1 / +278.5  +119.8 / +228.3 / +284.3
hold, shift                     as func                   as func
==============================  ========================  ========================

Worst paths: func setup at SS the estimate SRAM e1's ``rd_out[96]`` to
``u_softmax.saturate[3]`` (base-2: e0's ``rd_out[0]`` to
``u_softmax.distance[0][11]``), at TT and FF ``idx_ready`` to the enable of
``u_thresh.u_gate_index`` (as base-2); shift setup ``rst_n`` to
``u_ring.u_core_rst_sync.stage1`` D (as base-2); hold at SS and TT
``scan_en`` to ``u_ring.sr[30]`` SE (base-2: ``scan_en`` to
``u_ring.latest[3]`` and to ``u_ring_rst_sync.stage1``), at FF the query
slot scan link ``u_qbuf.gen_slot[2].beat_reg[59]`` to
``gen_slot[3].beat_reg[26]`` SI (base-2: ``beat_reg[49]`` to
``beat_reg[49]``).

Setup is lower than level ``bse``'s on base-2 because each layout is
repaired against its own flow period: base-2 against 800 ps, the derivative
against 833 ps. The same paths read +22.7 ps (func, SS) and +99.8 ps (shift,
SS) on base-2 at 800 ps (signoff-13), 33 ps under their figures at 833 ps;
the derivative's +42.8 and +100.9 ps at its own period are 20.1 and 1.1 ps
above base-2's at its own. Hold at SS lost 3.9 ps on ``scan_en`` into the
ring's scan flops, which stand by the pin at the south edge on both
layouts; hold at FF gained 0.6 ps.

==================================  ============================================  ============================================
Figure                              signoff-15 (``bse_u60``)                      signoff-14 (``bse``)
==================================  ============================================  ============================================
die                                 142.776 x 228.420 um, 32,612.9 um2            159.192 x 254.880 um, 40,574.9 um2
utilization (sign-off's count)      63.49%                                        50.86%
mean register arrival of ``clk``    SS 250.3, TT 182.0, FF 143.9 ps               SS 246.7, TT 177.9, FF 139.4 ps
mean arrival of ``ring_clk``        SS 100.6, TT 71.6, FF 55.6 ps                 SS 123.2, TT 88.2, FF 68.8 ps
clock skew at SS                    25.5 ps                                       31.1 ps
port skew (largest deviation)       13.7 ps at SS (limit 41.7 ps)                 16.9 ps at SS
clock slew at TT                    30.7 ps (limit 60 ps)                         30.9 ps
worst data slew                     251.4 ps at SS (limit 320 ps)                 233.3 ps at SS
placed cells                        52,105 standard cells, 988 spares             52,042 standard cells, 1,209 spares
synthesis                           39,082 cells (the same netlist)               39,082 cells
standard-cell area                  7,749.5 um2                                   7,758.8 um2
static IR drop                      VDD 1.13% (7.11 mV) at S1, VSS 0.90%          VDD 1.15% (7.22 mV) at S0, VSS 1.47%
                                    (5.64 mV) at a west input buffer              (9.29 mV) at QA1
power at SS on the workload         71.9 mW: 51.1 mW in the eight SRAMs, 3.2 mW   72.2 mW: 51.1 mW, 3.3 mW in the clock
                                    in the clock, 1.4 mW leakage                  1.5 mW leakage
wire length                         422,996 um (487,115 vias)                     437,788 um (482,843 vias)
mutants                             28 of 30 (93.3%), control 19 of 20 (95.0%)    the same
coverage                            677 of 677 lines, 356 of 356 branches         the same
equiv, rtl                          52 of 52 outputs, 10,027 of 10,027            52 of 52 outputs, 10,015 of 10,015
                                    registers, 1,616 macro inputs                 registers
DRC, LVS, router                    0 judged markers (51,365 stock markers),      0 judged markers (63,054 stock), 0 of
                                    0 of 56,522 nets open, 0 shorts,              56,337 nets open, 0 shorts, 0
                                    0 violations                                  violations
==================================  ============================================  ============================================

The IR figures are the sign-off's, each SRAM at its Liberty power plus the
specification's 3 mW. The worst VDD point is on the sorter SRAM S1, which
no VDD bump column stands over (VDD's east column feeds the strap at
x = 107.216 um); VSS, with its column over S0 and S1 and five rows, drops
less than on base-2. Neither rail asked for straps beyond the base's grid.

Views and own checks
--------------------

``make views``: abstract 9 of 9 (744 of 2,231 M7 tracks reserved and open,
741 signal pins as laid out: 646 west, 50 east, 45 south), views 38 of 38
against this run. The views were written from the final stage at SS (setup
+40.8 ps, hold +18.2 ps), TT and FF (hold +8.3 ps), one corner to a session.

Own checks, all passing: SLVT 5.00% of 52,105 cells (at most 32%); scan
flush of 19 chains (18 core chains of 551 to 552 flops, ring chain 103),
10,038 flops, 0 mismatches; four-state reset check on the RTL and the final
netlist; latency simulation of the final netlist at 64 lanes, estimates
within 8 cycles (bound 9), last index within 7,486 cycles (bound 9,000);
floorplan 26 of 26; reserved tracks 3 of 3; spares 988 of 52,105 cells
(1.90%), 76 of 76 groups complete, largest distance 23.14 um (bar 25 um);
GDS 44 layers, all in the kit's map; supply points equal to the final
stage's; M7 overflow 0 in the first global route and 0 after the tree.
Clock report of the tree stage at SS: ``clk`` 9,943 pins, 280.5 to 297.9 ps
(17.4 ps), ``ring_clk`` 103 pins, 105.0 to 122.0 ps.
