release-1.1: the release run of both levels
===========================================

``make release`` on a fresh clone of commit 2514feb, with ``build/`` a link
to an empty folder. make ran ``make signoff RELEASE=1`` for level ``bse``,
then ``make GRADE=1250 signoff RELEASE=1`` for level ``bse_1250``: each built
its layout and views from the committed files, ran ``signoff run -j 4
--release`` on its configuration, then ``make views`` and ``make
own-checks``. One whole sign-off ran at a time. make ended with exit status
0 after 143 min.

Both layouts built from the empty folder are those that the records judged.
Level ``bse``: final DEF and netlist byte-identical to release 1.0's and
signoff-7's (MD5 ``1c8aab66875e9c9d19bb2bb0ef94e068`` and
``b155a722da9df09222ad22d92e9ddbcc``). Level ``bse_1250``: final DEF and
netlist byte-identical to signoff-8's (MD5
``148fbde63693c58947f04b91fc6f2be9`` and
``6ade44161e735603cc23121a1861e467``).

Verdicts
--------

::

    SIGNOFF PASS bse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bse_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both reports mark the run as a release. Nothing is open: ``signoff/pending``
is empty and no check failed. In each run all eight faults (the three
release faults included) failed their checks, and the ``record`` check held
18 of 18 items to ``runs/signoff.csv``.

Figures against the record
--------------------------

Every recorded figure of each level equals its record (``report.json`` of
the release run against ``runs/signoff.csv``; rows ``bse`` from signoff-7,
rows ``bse_1250`` from signoff-8):

================================  ============  ============
Figure                            ``bse``       ``bse_1250``
================================  ============  ============
setup_slack_ns                    0.014321      0.025382
hold_slack_ns                     0.010119      0.010704
period_ns                         0.833         0.8
max_delays_ns                     0.833         0.8
bench_cycles_per_estimate         16            16
bench_row_period_cycles           16,384        16,384
bench_row_latency_cycles          7,327         7,327
die_area_um2                      40,574.9      40,574.9
core_area_um2                     38,804.7      38,804.7
cell_area_um2                     7,577.95      7,555.39
synth_cells                       38,622        39,223
timed_endpoints                   63,290        63,290
exceptions                        14            14
excepted_endpoints                30,176        30,176
power_mw                          71.70         74.50
wire_length_um                    423,812       420,634
================================  ============  ============

Own checks and view checks
--------------------------

==========================================  ==========================  ==========================
Check                                       ``bse``                     ``bse_1250``
==========================================  ==========================  ==========================
abstract                                    9 of 9                      9 of 9
timing views in a generated top             38 of 38, within 16.7 ps    38 of 38, within 16.0 ps
SLVT share, final netlist                   5.98% of 49,946 cells       4.32% of 49,483 cells
scan flush, final netlist                   19 chains, 9,962 flops      19 chains, 9,962 flops
four-state reset check                      RTL and final netlist pass  RTL and final netlist pass
latency, final netlist                      8 cycles; 7,486 cycles      8 cycles; 7,486 cycles
floorplan and scan targets                  26 of 26                    26 of 26
reserved M7 tracks, final DEF               3 of 3                      3 of 3
M7 overflow, both global routes             0 and 0                     0 and 0
==========================================  ==========================  ==========================

The latency figures are the estimate's latency after its last key beat
(bound 9 cycles) and the last index after the row's last estimate (bound
9,000 cycles), from zero-delay simulation of the final netlist over seven
rows of 1 to 1,024 blocks.
