Runs
====

Each row is a run that decided something. Setup and hold are the worst slacks at the slow corner (setup)
and over all corners (hold) in the functional mode unless the column says otherwise; overflow is the
global router's, on M7 within the kept tracks; DRC counts the markers that the sign-off deck judges.
Area is the standard-cell area. Each run has its record in this folder.

==============  ========  ================  ==========  =======  ===============  ========  =====  ===========
Run             Commit    Stage reached     WNS         TNS      Hold WNS         Overflow  DRC    Area (um2)
==============  ========  ================  ==========  =======  ===============  ========  =====  ===========
syn-1           9fa2c05   synthesis         -91.0 ps    n/a      n/a              n/a       n/a    5,861.4
                          (ideal clocks)
trial-64        6bca5a5   synthesis         -64.5 ps    n/a      n/a              n/a       n/a    5,908.5
trial-32        6bca5a5   synthesis         -54.7 ps    n/a      n/a              n/a       n/a    4,598.4
place-1         9fa2c05   global route      +25.8 ps    0        not timed        0         n/a    not read
signoff-1       6bca5a5   whole sign-off    +20.6 ps    0        +9.7 ps          0         154    7,580.1
                                                                 (shift -35.5)
signoff-2       24f38fd   sign-off groups   +12.5 ps    0        +10.7 ps         0         0      7,549.0
                                                                 (shift -5.1)
signoff-3       a7ff135   whole sign-off    +26.9 ps    0        +12.4 ps         0         0      7,667.3
                          (FAIL: 2 exc.)
signoff-4       a7ff135   whole sign-off    +26.9 ps    0        +12.4 ps         0         0      7,667.3
                          SIGNOFF PASS
place-2         b87cffa   global route      +25.4 ps    0        not timed        0         n/a    not read
signoff-5       b87cffa   whole sign-off    +14.3 ps    0        +4.4 ps          0         0      7,574.6
                          (FAIL: record)
signoff-6       aa31156   whole sign-off    +14.3 ps    0        +10.1 ps         0         0      7,578
                          (FAIL: coverage)
signoff-7       e743613   whole sign-off    +14.3 ps    0        +10.1 ps         0         0      7,578
                          SIGNOFF PASS
release-1.0     966312f   release sign-off  +14.3 ps    0        +10.1 ps         0         0      7,578
                          SIGNOFF PASS
grade-1         d7603f1   sign-off timing   +25.4 ps    0        +10.7 ps         0         n/a    not read
(bse_1250)                (800 ps)
signoff-8       ffd4022   whole sign-off    +25.4 ps    0        +10.7 ps         0         0      7,555
(bse_1250)                SIGNOFF PASS
release-1.1     2514feb   release sign-off  +14.3 ps    0        +10.1 ps         0         0      7,578
(bse)                     SIGNOFF PASS
release-1.1     2514feb   release sign-off  +25.4 ps    0        +10.7 ps         0         0      7,555
(bse_1250)                SIGNOFF PASS
base-1          01bd16d   sign-off timing   +19.9 ps    0        +11.4 ps         0         0      7,631
(bse_1250)                and layout
signoff-9       01bd16d   whole sign-off    +19.9 ps    0        +11.4 ps         0         0      7,631
(bse_1250)                SIGNOFF PASS
signoff-10      01bd16d   whole sign-off    +43.3 ps    0        +11.4 ps         0         0      7,631
(bse)                     SIGNOFF PASS
R-A             3481ba9   ECO, sign-off     +19.9 ps    0        +11.4 ps         n/a       0      7,631
(rehearsal)               groups
R-B             3481ba9   ECO, sign-off     +19.9 ps    0        +11.4 ps         n/a       0      7,631
(rehearsal)               groups
release-1.2     5f6ed78   release sign-off  +43.3 ps    0        +11.4 ps         0         0      7,631
(bse)                     SIGNOFF PASS
release-1.2     5f6ed78   release sign-off  +19.9 ps    0        +11.4 ps         0         0      7,631
(bse_1250)                SIGNOFF PASS
eco-cutoff16-1  cdf6d1b   ECO stage, flow   +17.7 ps    0        +12.4 ps         0         0      7,631
(release 1.3)             timing
signoff-11      cdf6d1b   whole sign-off    +20.1 ps    0        +11.4 ps         0         0      7,631
(bse_1250 ECO)            SIGNOFF PASS
signoff-12      cdf6d1b   whole sign-off    +43.9 ps    0        +11.4 ps         0         0      7,631
(bse ECO)                 SIGNOFF PASS
release-1.3     c81a826   release sign-off  +43.9 ps    0        +11.4 ps         0         0      7,631
(bse ECO)                 SIGNOFF PASS
release-1.3     c81a826   release sign-off  +20.1 ps    0        +11.4 ps         0         0      7,631
(bse_1250 ECO)            SIGNOFF PASS
base-2          dd7f0bb   final (flow)      +22.0 ps    0        +10.6 ps         0         0      7,758.8
(release 2.0)             timing
signoff-13      f4f6633   whole sign-off    +22.7 ps    0        +10.4 ps         0         0      7,759
(bse_1250)                SIGNOFF PASS
signoff-14      f4f6633   whole sign-off    +55.7 ps    0        +10.4 ps         0         0      7,759
(bse)                     SIGNOFF PASS
R-A (2.0)       f4f6633   frozen, equiv,    +22.7 ps    0        +10.4 ps         0         0      7,759
                          lvs, drc, timing
R-B (2.0)       f4f6633   frozen, equiv,    +22.7 ps    0        +10.4 ps         0         0      7,759
                          lvs, drc, timing
u60-1           f148833   final stage       +40.8 ps    0        +12.1 ps         0         n/a    not read
(bse_u60)
signoff-15      f148833   whole sign-off,   +42.8 ps    0        +11.0 ps         0         0      7,750
(bse_u60)                 SIGNOFF PASS
base-3          9cdca13   final (flow)      +18.2 ps    0        +12.8 ps         0         n/a    7,360.5
(release 2.2)             timing
signoff-16      9cdca13   whole sign-off    +37.3 ps    0        +12.6 ps         0         0      7,360
(bse)                     SIGNOFF PASS
signoff-17      6506e20   whole sign-off    +15.6 ps    0        +12.6 ps         0         0      7,360
(bse_1250)                SIGNOFF PASS
u60-2           9cdca13   final (flow)      +20.1 ps    0        +13.0 ps         0         n/a    7,217.9
(bse_u60)                 timing
signoff-18      f1ba0cb   whole sign-off    +6.4 ps     0        +12.9 ps         0         0      7,218
(bse_u60)                 SIGNOFF PASS
u60-3           1754e8f   sign-off timing   +17.8 ps    0        +12.9 ps         0         n/a    7,217.9
(bse_u60)                 (``--only``)
release-2.2     1754e8f   release sign-off  +37.3 ps    0        +12.6 ps         0         0      7,360
(bse)                     SIGNOFF PASS
release-2.2     1754e8f   release sign-off  +15.6 ps    0        +12.6 ps         0         0      7,360
(bse_1250)                SIGNOFF PASS
release-2.2     1754e8f   release sign-off  +17.8 ps    0        +12.9 ps         0         0      7,218
(bse_u60)                 SIGNOFF PASS
R-A (2.2)       1754e8f   frozen, equiv,    +15.6 ps    0        +12.6 ps         0         0      7,360
                          lvs, drc, timing
R-B (2.2)       1754e8f   frozen, equiv,    +15.6 ps    0        +12.6 ps         0         0      7,360
                          lvs, drc, timing
signoff-19      a4c9a93   whole sign-off    +17.8 ps    0        +12.9 ps         0         0      7,218
(bse_u60)                 SIGNOFF PASS
==============  ========  ================  ==========  =======  ===============  ========  =====  ===========

``layout.png`` is the final DEF of signoff-6 (the layout of signoff-7) drawn by ``scripts/layout_picture.py`` at 300 px
(``make route-picture``); ``layout-1250.png`` is that of signoff-8 and ``layout-1.2.png`` that of the release-1.2 base (base-1,
signoff-9, signoff-10). ``signoff.csv`` holds the figures that signoff-14 recorded for level ``bse`` and signoff-13 for level
``bse_1250`` on the release-2.0 base (``--record``; up to release 1.3 those rows held signoff-10's and signoff-9's), and those that
signoff-12 and signoff-11 recorded for the ECO configurations ``bse_cutoff16`` and ``bse_1250_cutoff16``. ``layout-2.0.png`` is the
final DEF of the release-2.0 base (base-2, signoff-13, signoff-14).

Records: ``syn-1.rst``, ``lanes-trial.rst`` (trial-64 and trial-32), ``place-1.rst``, ``signoff-1.rst``,
``signoff-2.rst``, ``signoff-3.rst``, ``signoff-4.rst``, ``mutants-1.rst``, ``place-2.rst``, ``signoff-5.rst``
(with signoff-6 in ``signoff-6.rst``), ``mutants-2.rst``, ``signoff-7.rst``, ``release-1.0.rst``, ``grade-1.rst``, ``signoff-8.rst``, ``release-1.1.rst``, ``base-1.rst``,
``signoff-9.rst``, ``signoff-10.rst``, ``eco-rehearsal-1.rst``, ``release-1.2.rst``, ``eco-cutoff16-1.rst``,
``signoff-11.rst``, ``signoff-12.rst``, ``release-1.3.rst``, ``fold-2.0.rst``, ``base-2.rst``, ``signoff-13.rst``,
``signoff-14.rst``, ``eco-rehearsal-2.rst``, ``release-2.0.rst``, ``u60-1.rst``, ``signoff-15.rst``, ``release-2.1.rst``.

Runs up to release-1.0 are of level ``bse`` (833 ps). Rows marked ``bse_1250`` are of the 1.25 GHz grade
(800 ps); up to release-1.1 that level had a layout of its own in ``build/1250``. From base-1 on, both levels are signed off on
one base with spare cells, built against the 800 ps constraints into ``build/pnr``; the rows R-A and R-B are the two patches of eco-rehearsal-1, patched copies of that
base, judged by the frozen, equivalence, LVS, DRC and timing groups. From eco-cutoff16-1 on, the rows are release 1.3: the ECO
cutoff16 made in metal only on that base (``build/eco/cutoff16``), signed off as each level with the level's ECO configuration;
their figures stand in ``signoff.csv`` under ``bse_cutoff16`` and ``bse_1250_cutoff16``. The overflow column of eco-cutoff16-1 is
the stage's global route of the touched nets, and its WNS and hold the stage's flow timing at SS and FF.
From base-2 on, the rows are release 2.0: the base built from the folded RTL (release 1.3's function in the source), signed off as
each level; the rows R-A and R-B (2.0) are the rehearsal patches of eco-rehearsal-2 on that base, at level ``bse_1250``.
From u60-1 on, the rows marked ``bse_u60`` are release 2.1's derivative: the same synthesis laid out on the 142.776 x 228.420 um
outline against the 833 ps constraints into ``build/u60/pnr``; ``signoff.csv`` holds signoff-15's figures under ``bse_u60``.
``place-u60.png`` and ``layout-u60.png`` are the derivative's placement and final DEF (u60-1, signoff-15).
From base-3 on, the rows are release 2.2: base-3 (built at 800 ps) for levels ``bse`` and ``bse_1250``, and the derivative
rebuilt as u60-2 and then u60-3, which differs from u60-2 in the leakage stage only. ``signoff.csv`` holds signoff-16's figures
under ``bse``, signoff-17's under ``bse_1250`` and, from signoff-19 on, u60-3's under ``bse_u60`` (signoff-18's, on u60-2, before;
the release run held u60-3 within 2% of those). The rows R-A and R-B (2.2) are the rehearsal patches of eco-rehearsal-3 on base-3, at level ``bse_1250``. ``layout-2.2.png``
is base-3's final DEF and ``layout-u60-2.png`` that of u60-2 and u60-3 (one placement). Records of release 2.2: ``base-3.rst``
(base-3 and u60-2), ``signoff-16.rst``, ``signoff-17.rst``, ``signoff-18.rst``, ``u60-3.rst``, ``release-2.2.rst``,
``eco-rehearsal-3.rst``, ``signoff-19.rst``, and the measurement tables in ``measure-2.2/``.
