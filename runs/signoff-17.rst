signoff-17: the whole sign-off of base-3 at level bse_1250
==========================================================

Run
---

``make GRADE=1250 signoff RECORD=1`` at commit 6506e20 (layout of commit
9cdca13, run base-3, the same files that signoff-16 judged), after
signoff-16 on the same machine. make ran ``signoff run -j 4
signoff/bse_1250.toml --record`` into ``build/1250/signoff-full``, then the
level's views and their checks, then the own checks.

Verdict
-------

::

    SIGNOFF PASS bse_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The run wrote the level's figures to ``runs/signoff.csv`` (rows
``bse_1250``). ``lock`` passed (0 of 41 locked files missing or changed).

Figures
-------

Worst slack in ps at 800 ps, against signoff-13 (level ``bse_1250`` on
base-2):

==============================  ========================  ========================
Figure                          signoff-17 (base-3)       signoff-13 (base-2)
==============================  ========================  ========================
setup, func, SS / TT / FF       +15.6 / +142.3 / +204.6   +22.7 / +148.0 / +209.0
hold, func, SS / TT / FF        +32.0 / +23.1 / +12.6     +30.3 / +21.9 / +10.4
setup, shift, SS / TT / FF      +103.3 / +208.9 / +264.6  +99.8 / +208.3 / +264.3
hold, shift                     as func                   as func
==============================  ========================  ========================

Worst paths: func setup at SS the query SRAM b0's ``rd_out[169]`` to
``u_scorer.gen_cluster[2].u_cluster.gen_lane[5].u_lane.product_reg[6]`` D;
at TT and FF ``idx_ready`` to the enable of ``u_thresh.u_gate_index``; shift
setup ``rst_n`` to ``u_ring.u_core_rst_sync.stage1`` D; hold as signoff-16.
The worst setup at SS, +15.6 ps, meets the release's +15 ps bar by 0.6 ps:
the leakage recovery's floor is 20 ps at SS in the flow's timing, and the
sign-off reads this path 4.4 ps lower.

Port skew at SS, TT and FF: 24.7, 16.5 and 13.3 ps at a key_data capture
register (limit 40.0 ps). IR drop VDD 1.19% (7.50 mV) at S0, VSS 1.53%
(9.64 mV) at QA1. Power at SS on the workload 74.12 mW (signoff-13: 75.13 mW),
3.51 mW in the clock.

Views and own checks
--------------------

``make views`` (insertion rule of commit ae13e2f): abstract 9 of 9, views
38 of 38 against this run. Own checks, all passing, as in signoff-16 (the
same layout): SLVT 0.10%, scan flush of 19 chains and 10,055 flops,
four-state reset check, latency within 8 and 7,486 cycles, floorplan 26 of 26,
chain rules on the final DEF 3 of 3, reserved tracks 3 of 3, spares, GDS
layers, supply points, M7 overflow 0 in both global routes. make ended with
exit 0.
