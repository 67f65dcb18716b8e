signoff-7: the closure run
==========================

A whole sign-off run, ``make signoff RECORD=1`` (``signoff run
signoff/bse.toml -j 4 --record``, then ``make views`` and ``make
own-checks``), on a clean clone of commit e743613. The build folder held the
stages of commit aa31156; every stage input has the same content at
e743613 (later commits changed the bench models and documents only), so make
rebuilt no stage and the layout is the one that make builds from e743613.
Verdict::

    SIGNOFF PASS bse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` is not applicable in a run with ``--record``: the run wrote its
16 figures to ``runs/signoff.csv``, which is committed with this record, so
every later run is held to them within 2%. Every goal of the limits was
measured and met:

==================================  ==============  ===========================
Goal                                Limit           signoff-7
==================================  ==============  ===========================
``die_area_um2``                    40,574 to       40,575 um2
                                    40,576 um2      (159.192 x 254.880 um)
``bench_cycles_per_estimate``       at most 16      16
``bench_row_period_cycles``         at most 16,384  16,384
``bench_max_row_latency_cycles``    at most 9,009   7,327
==================================  ==============  ===========================

Worst slack per mode and corner (``slack`` check, register and input paths;
the output paths are listed in the report)::

    setup/func/SS   +14.3 ps  idx_ready to u_thresh.skid_valid
    setup/func/TT  +138.6 ps  idx_ready to u_thresh.skid_valid
    setup/func/FF  +204.3 ps  idx_ready to u_thresh.skid_valid
    hold/func/SS    +35.5 ps  u_scorer.u_acc.shift_reg[4] to u_scorer.u_acc.shift_reg[1] (SI)
    hold/func/TT    +19.9 ps  key_data[303] to cluster 4 lane 5 key_reg[7]
    hold/func/FF    +10.1 ps  key_data[303] to cluster 4 lane 5 key_reg[7]
    setup/shift/SS +142.9 ps  rst_n to u_ring.u_core_rst_sync.stage1
    setup/shift/TT +247.5 ps  rst_n to u_ring.u_core_rst_sync.stage1
    setup/shift/FF +302.4 ps  rst_n to u_ring.u_core_rst_sync.stage1
    hold/shift/SS   +35.5 ps  as func
    hold/shift/TT   +19.9 ps  as func
    hold/shift/FF   +10.1 ps  as func

Hold inside the block is +10.1 ps at FF, above the 6 ps kept for flat timing
at a top level.

Other figures of the run (``report.json``, ``figures``):

==================================  ===========================================
Figure                              signoff-7
==================================  ===========================================
placed standard cells               49,946 (38,622 at synthesis)
standard-cell area                  7,578 um2; 50.4% of the core with the SRAMs
wire length                         423,812 um; 469,516 vias; 0 router violations
power at SS on the workload         71.7 mW, of which SRAMs 51.1 mW (typical-only views)
static IR drop                      VDD 1.14% (7.21 mV), VSS 1.47% (9.28 mV), limit 2%
clock ``clk``, SS                   mean register arrival 247.9 ps, port skew 14.5 ps (limit 41.7 ps)
clock slew, TT                      26.8 ps (limit 60 ps)
mutants                             28 of 30 caught (93.3%); control 19 of 20 (95.0%)
coverage                            lines 677 of 677, branches 356 of 356
faults                              5 of 5 (the three release faults run only with ``--release``)
DRC                                 258 rules, 0 violations; LVS 0 shorts, 0 of 55,206 nets open
==================================  ===========================================

After the sign-off, ``make views`` and ``make own-checks`` ran on the same
layout. All passed:

==========================================  ==================================================
Check                                       Result
==========================================  ==================================================
abstract (``check_abstract_tracks.py``)     9 of 9
timing views in a generated top             38 of 38, within 16.7 ps of signoff-7
SLVT share, final netlist                   5.98% of 49,946 cells (LVT 6.4%, RVT 87.6%)
scan flush, final netlist                   19 chains, 9,962 flops, longest 548, 0 mismatches
four-state reset check                      RTL and final netlist pass
latency simulation, RTL and final netlist   estimate 8 cycles (bound 9); last index at most
                                            7,486 cycles after the last estimate (bound 9,000)
floorplan and scan targets                  26 of 26
reserved M7 tracks, final DEF               3 of 3 (15,358 signal shapes on M7, none on a reserved track)
M7 overflow, first global route             0 (1,658 of 2,487 tracks kept)
M7 overflow, route after the clock tree     0 (1,658 of 2,487 tracks kept)
==========================================  ==================================================

Clock tree after the tree stage (``make clock-report``, placement
parasitics): ``clk`` 9,867 pins, 277.7 to 295.4 ps at SS (skew 17.7 ps) and
151.0 to 172.0 ps at FF (skew 21.0 ps); ``ring_clk`` 103 pins, skew 2.1 ps
at SS.
