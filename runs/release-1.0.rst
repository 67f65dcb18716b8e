release-1.0: the release run
============================

``make signoff RELEASE=1`` on a fresh clone of commit 966312f, with
``build/`` a link to an empty folder. make built everything from the
committed files (synthesis, every layout stage, the views), then ran
``signoff run signoff/bse.toml -j 4 --release``, ``make views`` and ``make
own-checks``. make ended with exit status 0.

The rebuilt layout is the one that signoff-7 judged: the final DEF and the
final netlist built from the empty folder are byte-identical to those of
signoff-7 (MD5 ``1c8aab66875e9c9d19bb2bb0ef94e068`` and
``b155a722da9df09222ad22d92e9ddbcc``). Commit 966312f differs from the
layout commit e743613 of signoff-7 in run records, documents and one fault
command of ``signoff/bse.toml`` (commit 7e65340, below).

Verdict
-------

::

    SIGNOFF PASS bse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report marks the run as a release. Nothing is open: ``signoff/pending``
is empty and no check failed. The four checks that did not apply had nothing
to judge: the configuration freezes nothing, the kit has no antenna rules,
no rebuilt view is listed, and no macro is a hardened block with a netlist.

Report excerpts
---------------

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       18 of 18 items passed

    slack  setup/func/SS   0.014321 ns, idx_ready to u_thresh.skid_valid
    slack  hold/func/FF    0.010119 ns, key_data[303] to u_scorer.gen_cluster[4].u_cluster.gen_lane[5].u_lane.key_reg[7]
    slack  setup/shift/SS  0.14293 ns, rst_n to u_ring.u_core_rst_sync.stage1
    ir     drop/VDD 1.1448 % (at most 2), 7.21 mV; drop/VSS 1.4722 % (at most 2), 9.28 mV
    mutants all 28 of 30 caught (93.3%, at least 85); control 19 of 20 (95%, at least 70)
    coverage lines 677 of 677, branches 356 of 356

Worst slack per mode and corner, setup / hold:

=====  ======  ====================  ====================
Mode   Corner  Setup                 Hold
=====  ======  ====================  ====================
func   SS      +14.3 ps              +35.5 ps
func   TT      +138.6 ps             +19.9 ps
func   FF      +204.3 ps             +10.1 ps
shift  SS      +142.9 ps             +35.5 ps
shift  TT      +247.5 ps             +19.9 ps
shift  FF      +302.4 ps             +10.1 ps
=====  ======  ====================  ====================

Faults
------

All eight faults of ``signoff/bse.toml`` ran, the three release faults for
the first time in a sign-off run. Each failed its check and passed without
the fault:

==================================  ===========================================================
Fault                               What the check printed
==================================  ===========================================================
index_valid_without_reset           unknown control outputs
slvt_over_cap                       slvt_share: FAIL: SLVT is
scan_input_cut                      is not connected, after
late_estimate_write                 over the bound of 9
index_pin_on_west_edge              check pin sides: FAIL
m7_overflow_after_clock_tree        check M7 overflow: FAIL (release)
abstract_track_closed               check reserved tracks open: FAIL (release)
wire_on_reserved_track              check M7 signal wires off the reserved tracks: FAIL (release)
==================================  ===========================================================

Before this run, the three release faults were applied by hand to copies of
signoff-7's built files. That trial showed the command of
``abstract_track_closed`` stopping on the missing ``--def`` argument, which
would have failed the faults check on the clean copy. Commit 7e65340 adds the
argument and lists the final DEF under the fault's needs.

Figures against the record
--------------------------

The ``record`` check held every main figure to ``runs/signoff.csv``
(recorded by signoff-7, commit ec781dd) within 2% (a slack within 2% of the
period, 16.7 ps). Each figure equals the recorded one (``report.json``
figures of both runs):

================================  ============  ============
Figure                            release-1.0   signoff-7
================================  ============  ============
setup_slack_ns                    0.014321      0.014321
hold_slack_ns                     0.010119      0.010119
period_ns                         0.833         0.833
bench_cycles_per_estimate         16            16
bench_row_period_cycles           16,384        16,384
bench_row_latency_cycles          7,327         7,327
die_area_um2                      40,574.9      40,574.9
core_area_um2                     38,804.7      38,804.7
cell_area_um2                     7,577.95      7,577.95
synth_cells                       38,622        38,622
timed_endpoints                   63,290        63,290
exceptions                        14            14
excepted_endpoints                30,176        30,176
power_mw                          71.70         71.70
wire_length_um                    423,812       423,812
max_delays_ns                     0.833         0.833
================================  ============  ============

Own checks and view checks
--------------------------

``make views`` and ``make own-checks`` ran after the sign-off on the same
build. All passed:

==========================================  ==================================================
Check                                       Result
==========================================  ==================================================
abstract (``check_abstract_tracks.py``)     9 of 9
timing views in a generated top             38 of 38, within 16.7 ps of the release run
SLVT share, final netlist                   5.98% of 49,946 cells (at most 32%)
scan flush, final netlist                   19 chains, 9,962 flops, 0 mismatches
four-state reset check                      RTL and final netlist pass
latency simulation, RTL and final netlist   see below
floorplan and scan targets                  26 of 26
reserved M7 tracks, final DEF               3 of 3
M7 overflow, first global route             0 (1,658 of 2,487 tracks kept)
M7 overflow, route after the clock tree     0 (1,658 of 2,487 tracks kept)
==========================================  ==================================================

Latency simulation of the release netlist (``make latency-sim``,
``build/pnr/bse_final.v`` at 64 lanes). It is a zero-delay simulation: the
simulator runs netlists without SDF and with the cells' timing off, so the
figures are clock cycles, and static timing covers the delays.

==========  =========  =======  ==========================  ===============================
Blocks      Threshold  Indices  Estimate after last beat    Last index after last estimate
==========  =========  =======  ==========================  ===============================
1,024       0xE666     856      8 cycles (bound 9)          7,318 cycles (bound 9,000)
1,024       0xFFFF     1,024    8 cycles                    7,486 cycles
513         0xFFFF     513      8 cycles                    6,975 cycles
100         0xFFFF     100      8 cycles                    560 cycles
16          0xE666     10       8 cycles                    45 cycles
3           0xFFFF     3        8 cycles                    36 cycles
1           0x0000     1        8 cycles                    34 cycles
==========  =========  =======  ==========================  ===============================

Every row took 16 cycles per estimate.
