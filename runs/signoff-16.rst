signoff-16: the whole sign-off of base-3 at level bse
=====================================================

Run
---

``make signoff RECORD=1`` at commit 9cdca13, on the layout of run base-3
(``runs/base-3.rst``; final DEF 42f58092c621bb8494373558ae157707, netlist
1a502584f46a0cc0dfbb6b5fe5974932). make ran ``signoff run -j 4
signoff/bse.toml --record`` into ``build/signoff-full``, then the level's views
and their checks, then the own checks. The ECO rehearsal's first sign-off run
shared the machine for most of it, so its times are longer than a run alone.

Verdict
-------

::

    SIGNOFF PASS bse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` did not apply because the run wrote the level's figures to
``runs/signoff.csv`` (rows ``bse``). ``lock`` passed (0 of 41 locked files
missing or changed; 0 pending rows). The five faults of the level were
planted and caught.

The views check failed one item in this run: ``check SS clk insertion: FAIL,
the view gives 195.4 to 267.8 ps, middle 231.6; the sign-off's 9952 registers
arrive at 225.1 to 258.5 ps, mean 249.7; middle less mean -18.1 ps, tolerance
16.7 ps``. The view's earliest clock pins are the SRAM clock pins, which the
tree stage now brings before the registers that launch into them; the check's
rule, the range's middle within 2% of the period of the registers' mean,
assumed a range centred on the registers. The rule is now that the range holds
every register and ends within the tolerance of the latest one (commit
ae13e2f); the middle against the mean is still reported. On a view whose
clock insertion ends 30 ps late (``tests/faults/late_clock_tree_path.py``) the
new rule fails (``latest less latest +39.3 ps``), where the old one passed it
(middle less mean -3.1 ps). ``make views`` with the new rule on this run: 38 of
38, abstract 9 of 9; SS latest less latest +9.3 ps, TT +6.6 ps, FF +4.1 ps.

Figures
-------

Worst slack in ps at 833 ps, against signoff-14 (level ``bse`` on base-2):

==============================  ========================  ========================
Figure                          signoff-16 (base-3)       signoff-14 (base-2)
==============================  ========================  ========================
setup, func, SS / TT / FF       +37.3 / +158.3 / +220.6   +55.7 / +164.0 / +225.0
hold, func, SS / TT / FF        +32.0 / +23.1 / +12.6     +30.3 / +21.9 / +10.4
setup, shift, SS / TT / FF      +123.3 / +228.9 / +284.6  +119.8 / +228.3 / +284.3
hold, shift                     as func                   as func
==============================  ========================  ========================

Worst paths: func setup at SS ``scan_en`` to ``u_ring.u_loaded_sync.stage1``
SE, the crossing bound into the ring domain (base-2: e0's ``rd_out[0]`` to
the softmax); at TT and FF ``idx_ready`` to the enable of
``u_thresh.u_gate_index`` (as base-2); shift setup ``rst_n`` to
``u_ring.u_core_rst_sync.stage1`` D (as base-2); hold at SS and TT
``scan_en`` to ``u_ring.sr[1]`` SE, at FF ``scan_ring_in`` to
``u_ring.sr[1]`` SI. Setup at SS is 18.4 ps lower than base-2's: the leakage
recovery swapped cells to higher thresholds wherever the worst slack through
them stayed at least 20 ps at SS at 800 ps, so the paths that had more now
have less; the figure is the release's +15 ps bar with 22.3 ps to spare.

==================================  ============================================  ============================================
Figure                              signoff-16 (base-3)                           signoff-14 (base-2)
==================================  ============================================  ============================================
mean register arrival of ``clk``    SS 249.7, TT 180.7, FF 142.2 ps               SS 246.7, TT 177.9, FF 139.4 ps
mean arrival of ``ring_clk``        SS 102.1, TT 72.6, FF 56.3 ps                 SS 123.2, TT 88.2, FF 68.8 ps
clock skew at SS                    33.4 ps                                       31.1 ps
port skew (largest deviation)       SS 24.7, TT 16.5, FF 13.3 ps (limit 41.7 ps)  16.9 ps at SS
                                    at a key_data capture register
clock slew at TT                    30.0 ps (limit 60 ps)                         30.9 ps
placed cells                        46,650 standard cells, 1,209 spares           52,042 standard cells, 1,209 spares
standard-cell area                  7,360.5 um2                                   7,758.8 um2
static IR drop                      VDD 1.14% (7.21 mV) at S0, VSS 1.47%          VDD 1.15% (7.22 mV) at S0, VSS 1.47%
                                    (9.26 mV) at QA1                              (9.29 mV) at QA1
power at SS on the workload         71.23 mW                                      72.21 mW
wire length                         428,822 um (465,272 vias)                     437,788 um (482,843 vias)
mutants                             28 of 30 (93.3%), control 19 of 20 (95.0%)    the same
coverage                            677 of 677 lines, 356 of 356 branches         the same
equiv                               52 of 52 outputs, 9,999 of 9,999 registers,   52 of 52 outputs, 10,015 of 10,015
                                    1,616 macro inputs                            registers
DRC, LVS, router                    0 judged markers, 0 of 50,926 nets open,      0 judged markers, 0 of 56,337 nets
                                    0 shorts, 0 violations                        open, 0 shorts, 0 violations
==================================  ============================================  ============================================

Power by kind (``make power-kinds``, ``runs/measure-2.2/power_kinds_bse_base-3.rst``
against ``power_kinds_bse_base-2.rst``, mW at SS):

==================================  ===========  =========
Kind                                base-3       base-2
==================================  ===========  =========
SRAMs (Liberty plus 3 mW each)      51.14        51.14
registers                           9.58         9.54
clock tree                          3.38         3.33
hold cells                          0.38         0.62
wire buffers of the 60 um cut       0            0.28
logic                               6.74         7.30
total                               71.23        72.21
leakage outside the SRAMs           0.148        0.504
of it SLVT (cells)                  0.003 (48)   0.380 (4,328)
==================================  ===========  =========

Own checks
----------

All passing: SLVT 0.10% of 46,650 cells (at most 32%); scan flush of 19
chains, 10,055 flops; four-state reset check on the RTL and the final
netlist; latency simulation of the final netlist, estimates within 8 cycles
(bound 9), last index within 7,486 cycles (bound 9,000); floorplan 26 of 26;
chain rules on the final DEF 3 of 3 (18 core chains of 552 to 553 flops,
ring chain 103); reserved tracks 3 of 3; spares 1,209 of 46,650 cells
(2.59%), 93 of 93 groups complete, largest distance 23.22 um (bar 25 um);
GDS 44 layers, all in the kit's map; supply points equal to the final
stage's; M7 overflow 0 in the first global route and 0 after the tree. The
first global route has two overflows (M4 1, M6 1), the route after the tree
one (M2 1), by the congestion table of ``5_groute.log``; an earlier version
of this record said none there.
