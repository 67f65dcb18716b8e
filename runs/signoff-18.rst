signoff-18: the whole sign-off of u60-2 at level bse_u60
========================================================

Run
---

``make GRADE=u60 signoff RECORD=1`` at commit f1ba0cb, on the derivative's
layout of run u60-2 (``runs/base-3.rst``; final DEF and netlist equal to
``flow/u60-2.md5``: the tree stage ran again for a comment change and wrote
the same database, and no later stage ran). make ran ``signoff run -j 4
signoff/bse_u60.toml --record`` into ``build/u60/signoff-full``, then the
level's views and their checks, then the own checks. The whole make took
71 min and exited 0; it ran alone on the machine, and used at most 8.9 GB
of memory.

Verdict
-------

::

    SIGNOFF PASS bse_u60: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The run wrote the level's figures to ``runs/signoff.csv`` (rows
``bse_u60``). ``lock`` passed.

Figures
-------

Worst slack in ps at 833 ps, against signoff-15 (level ``bse_u60`` on
u60-1):

==============================  ========================  ========================
Figure                          signoff-18 (u60-2)        signoff-15 (u60-1)
==============================  ========================  ========================
setup, func, SS / TT / FF       +6.4 / +157.7 / +227.6    +42.8 / +153.8 / +217.0
hold, func, SS / TT / FF        +36.9 / +23.0 / +12.9     +26.4 / +21.2 / +11.0
setup, shift, SS / TT / FF      +119.9 / +227.1 / +285.9  +100.9 / +215.1 / +278.5
hold, shift                     as func                   as func
==============================  ========================  ========================

Worst paths: func setup at SS ``u_sorter.write_second`` to the sorter SRAM
s0's ``wd_in[1]``; at TT ``scan_en`` to the SE pin of a key clock gate
(``gen_cluster[7].u_icg_key``); at FF ``idx_ready`` to the enable of
``u_thresh.u_gate_index``; shift setup at SS ``rst_n`` to
``u_ring.u_core_rst_sync.stage1`` D; hold at SS ``key_data[196]`` to a
key register of cluster 3, at FF the sorter network's scan link
``g_stage[2].records[1]`` to ``records[130]`` SI.

The worst setup at SS, +6.4 ps, misses release 2.2's bar of +15 ps at each
level's period. The flow's timing of the final database reads the same
path at +31.0 ps: the sign-off's arrival at ``wd_in[1]`` is 23.7 ps later.
The path ends in an OA332x1 and an INVx1, both RVT after the leakage
recovery, and the INVx1 drives the SRAM pin. The sign-off extracts 13.65 fF
and 10.25 fF on their output nets where the flow extracts 12.12 fF and
9.62 fF; the slew at the SRAM pin rises from 170.7 to 185.6 ps, and the two
cells take 5.5 ps and 15.2 ps longer. The recovery's floor of 20 ps holds
the flow's slack, not the sign-off's; on a weak cell that drives a large
pin the gap between the two extractions is larger than that floor's margin
over the bar. The flow read this layout's worst setup at +41.3 ps before
the recovery and +20.1 ps after it.

==================================  ==============================  ==============================
Figure                              signoff-18 (u60-2)              signoff-15 (u60-1)
==================================  ==============================  ==============================
placed cells                        45,012 standard cells           52,105 standard cells
standard-cell area                  7,217.9 um2                     7,749.5 um2
utilization (sign-off's count)      61.78%                          63.49%
mean register arrival of ``clk``    SS 241.2, TT 174.2, FF 137.0    SS 250.3, TT 182.0, FF 143.9
clock skew at SS                    37.1 ps                         25.5 ps
port skew at SS / TT / FF           26.0 / 19.1 / 15.9 ps (limit    13.7 ps at SS
                                    41.65 ps)
clock slew at TT                    30.9 ps (limit 60 ps)           30.7 ps
static IR drop                      VDD 1.13% (7.10 mV) at S1,      VDD 1.13% (7.11 mV), VSS 0.90%
                                    VSS 0.90% (5.68 mV)             (5.64 mV)
power at SS on the workload         70.81 mW: SRAMs 51.12, clock    71.88 mW: SRAMs 51.1, clock
                                    3.16, leakage 1.16              3.2, leakage 1.4
wire length                         400,808 um (442,011 vias)       422,996 um (487,115 vias)
==================================  ==============================  ==============================

The port skew's largest deviation is at a key_data capture register, which
the key clock gates bring forward (runs/base-3.rst); the clock skew at SS
grows for the same reason.

Views and own checks
--------------------

``make views`` (insertion rule of commit ae13e2f): the abstract and all
view checks against this run passed. Own checks, all passing: SLVT 0.08%
of 45,012 cells, scan flush of 19 chains and 10,038 flops, four-state reset
check, latency within 8 and 7,486 cycles on the final netlist, floorplan,
chain rules on the final DEF, reserved tracks, spares, GDS layers (44),
supply points, M7 overflow 0 in both global routes. make ended with exit 0.
