signoff-19: the whole sign-off of u60-3 at level bse_u60
========================================================

Run
---

``make GRADE=u60 signoff RECORD=1`` at commit a4c9a93 (u60-3, the layout of
commit 1754e8f, final DEF 44606a9d4af83b7b891ef7aab1f84b06, the same files
that the release run release-2.2 judged), after that release run. make ran
``signoff run -j 8 signoff/bse_u60.toml --record`` into
``build/u60/signoff-full``, then the level's views and their checks, then the
own checks; the CI run of a clean clone shared the machine for its first
20 minutes.

Verdict
-------

::

    SIGNOFF PASS bse_u60: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The run wrote the level's figures to ``runs/signoff.csv`` (rows
``bse_u60``), in place of signoff-18's on u60-2: the setup slack went from
0.006433 to 0.017763 ns and the power from 70.8059 to 70.806 mW; the other
16 figures are unchanged.

Figures
-------

Every figure equals the release run's for level ``bse_u60``
(``runs/release-2.2.rst``): setup func +17.8 / +157.7 / +227.6 ps at SS / TT
/ FF, hold +36.9 / +23.0 / +12.9 ps in both modes, shift setup +119.9 /
+227.1 / +285.9 ps; port skew 26.0 / 19.1 / 15.9 ps (limit 41.65 ps); IR
drop VDD 1.13% (7.10 mV), VSS 0.90% (5.68 mV); power 70.81 mW at SS on the
workload, 3.16 mW in the clock.

Views and own checks
--------------------

``make views``: the abstract and all 38 view checks against this run
passed. Own checks, all passing: SLVT 0.08% of 45,012 cells, scan flush of
19 chains and 10,038 flops, four-state reset check, latency within 8 and
7,486 cycles on the final netlist, floorplan, chain rules on the final DEF,
reserved tracks, spares, GDS layers (44), supply points, M7 overflow 0 in
both global routes. make ended with exit 0.
