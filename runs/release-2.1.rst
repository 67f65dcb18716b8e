release-2.1: the release run of commit 86cddbf
==============================================

Run
---

``make release`` on a fresh clone of commit 86cddbf beside the project
(``/work/bse-rel21``), its build folder a link to an empty folder, eight
threads for the flow and four for each sign-off. make ended with exit 0
after 7,325 s (122 min 5 s).

What it did, in order:

1. Synthesis, the base's flow and ``make check-base-2``::

       build/pnr/bse_final.def: OK
       build/pnr/bse_final.v: OK
       check-base-2: pass, the base's final DEF and netlist equal release 2.0's

2. ``make signoff RELEASE=1`` (level ``bse``) and ``make GRADE=1250 signoff
   RELEASE=1`` on the base, each with its views and own checks::

       SIGNOFF PASS bse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
       SIGNOFF PASS bse_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels

3. The derivative's flow and ``make GRADE=u60 signoff RELEASE=1``::

       SIGNOFF PASS bse_u60: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Results
-------

===========================  ============  ============  ============
Item                         ``bse``       ``bse_1250``  ``bse_u60``
===========================  ============  ============  ============
verdict                      PASS, 30      PASS, 30      PASS, 30
lock                         3 of 3        3 of 3        3 of 3
faults (release included)    9 of 9        9 of 9        9 of 9
record (``signoff.csv``)     18 of 18      18 of 18      18 of 18
abstract, views              9, 38         9, 38         9, 38
floorplan, reserved tracks   26, 3         26, 3         26, 3
SLVT share                   8.32%         8.32%         5.00%
scan flush: chains, flops    19, 10,055    19, 10,055    19, 10,038
===========================  ============  ============  ============

In each level the four-state reset check, the latency simulation of the
final netlist (estimates within 8 cycles, bound 9; last index within 7,486
cycles, bound 9,000), the spare check, the GDS layer check (44 layers), the
supply point check and the M7 overflow check of both global routes passed.
Nothing was open, and ``signoff/pending`` is empty.

The layouts built from the empty folder equal the recorded ones: the base's
final DEF and netlist are release 2.0's (bec2c442..., f99afb90...), and the
derivative's are byte-identical to those of run u60-1, which signoff-15
judged (DEF 62dcbcc70ad899025be516f3b4ebdad1, netlist
4789ee8168e851d79d1012051eb1b358).

CI (``.ci/run`` with an empty home) passed on a clean clone of 86cddbf in
699 s.
