release-2.2: the release run of commit 1754e8f
==============================================

Run
---

``make release`` on a fresh clone of commit 1754e8f beside the project
(``/work/bse-rel22``), its build folder a link to an empty folder, eight
threads for each flow, eight jobs for each whole sign-off and four for each
rehearsal sign-off run. make ended with exit 0 after 9,618 s (160 min
18 s). A first release run of commit c0286e4, which carried u60-2, was
stopped 43 min in, during level ``bse``'s sign-off, once u60-3 was ready
(``runs/u60-3.rst``); nothing of it is used here.

What it did, in order:

1. Synthesis, then both layouts side by side, each held to its record::

       build/pnr/bse_final.def: OK
       build/pnr/bse_final.v: OK
       check-base-3: pass, the base's final DEF and netlist equal base-3's
       build/u60/pnr/bse_final.def: OK
       build/u60/pnr/bse_final.v: OK
       check-u60-3: pass, the derivative's final DEF and netlist equal u60-3's

2. ``make signoff RELEASE=1`` (level ``bse``) and ``make GRADE=1250 signoff
   RELEASE=1`` on base-3, then ``make GRADE=u60 signoff RELEASE=1`` on
   u60-3, one after the other, each with its views and own checks::

       SIGNOFF PASS bse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
       SIGNOFF PASS bse_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
       SIGNOFF PASS bse_u60: 30 passed; not applicable: frozen, antenna, rebuilt, levels

3. Beside them, the ECO rehearsal on base-3 (``runs/eco-rehearsal-3.rst``):
   both patches with their own checks, then four sign-off runs with
   ``--only frozen,equiv,lvs,drc,timing``, one at a time::

       rehearsal ra_thresh_nand bse_1250: SIGNOFF PARTIAL ... 12 passed
       rehearsal ra_thresh_nand bse: SIGNOFF PARTIAL ... 12 passed
       rehearsal rb_thresh_clone bse_1250: SIGNOFF PARTIAL ... 12 passed
       rehearsal rb_thresh_clone bse: SIGNOFF PARTIAL ... 12 passed

Results
-------

===========================  ============  ============  ============
Item                         ``bse``       ``bse_1250``  ``bse_u60``
===========================  ============  ============  ============
layout                       base-3        base-3        u60-3
verdict                      PASS, 30      PASS, 30      PASS, 30
lock                         3 of 3        3 of 3        3 of 3
faults (release included)    9 of 9        9 of 9        9 of 9
record (``signoff.csv``)     18 of 18      18 of 18      18 of 18
views                        38 of 38      38 of 38      38 of 38
setup at SS                  +37.3 ps      +15.6 ps      +17.8 ps
hold at FF                   +12.6 ps      +12.6 ps      +12.9 ps
power at SS, workload        71.23 mW      74.12 mW      70.81 mW
IR drop VDD / VSS            1.14 / 1.47%  1.19 / 1.53%  1.13 / 0.90%
SLVT share                   0.10%         0.10%         0.08%
scan flush: chains, flops    19, 10,055    19, 10,055    19, 10,038
spares (share, distance)     2.59%, 23.22  2.59%, 23.22  2.19%, 23.03
                             um            um            um
===========================  ============  ============  ============

In each level the four-state reset check, the latency simulation of the
final netlist (estimates within 8 cycles, bound 9; last index within 7,486
cycles, bound 9,000), the floorplan and chain rules on the final DEF, the
reserved tracks, the spare check, the GDS layer check (44 layers), the
supply point check and the M7 overflow check of both global routes (0 and
0) passed. Nothing was open, and ``signoff/pending`` is empty.

The figures of levels ``bse`` and ``bse_1250`` equal those of signoff-16 and
signoff-17, whose rows ``runs/signoff.csv`` holds. Level ``bse_u60``'s rows
were signoff-18's, on u60-2, when this run was made; the record check held
u60-3's figures within 2% of them (setup +17.8 against +6.4 ps, 11.4 ps
apart, against 16.7 ps allowed; the others within 0.1%). signoff-19 then
recorded u60-3's own figures, equal to this run's. The equivalence check proved 9,999 and
10,001 registers' next states and all 52 outputs; mutants 28 of 30 (control
19 of 20) and coverage 677 of 677 lines and 356 of 356 branches at each
level.
