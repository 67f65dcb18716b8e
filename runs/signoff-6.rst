signoff-5 and signoff-6: closure runs after the review of the signed-off block
==============================================================================

Both are whole sign-off runs (``signoff run signoff/bse.toml -j 4``) on the
layout that ``make`` builds from the commit named, run from a clean clone of
that commit with the build folder of the main checkout.

signoff-5
---------

Commit b87cffa (R-1 in the RTL, R-2 in the floorplan). Verdict::

    SIGNOFF FAIL bse (not signed off): 29 passed; failed: record

The record check failed only because ``bench_row_period_cycles``, a goal new
in the limits, was not yet in ``runs/signoff.csv``. Every design check passed,
but hold at FF was +4.4 ps, under the 6 ps that the block keeps for flat
timing at the top::

    slack  setup/func/SS: 0.0143 ns (at least 0), idx_ready to u_thresh.skid_valid$_DFFE_PP_/D
    slack  hold/func/FF: 0.004377 ns (at least 0), qry_data[71] to u_qbuf.gen_slot[3].beat_reg[71]$_DFF_P_/D
    ir     drop/VDD 1.14% (7.21 mV), drop/VSS 1.47% (9.28 mV)

Diagnosis: the two endpoints under 6 ps were input-port paths, ``qry_data[71]``
into query slot registers 2 and 3, whose clock comes through a slot clock
gate and two buffer levels. The port budgets count from a register at the
mean clock arrival. The flow's routed stages load SS and FF in one session,
and then one reference register serves both corners; the shift-mode stage
read a worst FF hold of +8.5 ps where sign-off, with FF alone, read +4.4 ps.
A session with FF alone read ``qry_data[74]`` at +4.5 ps where sign-off read
+5.7 ps, on the safe side. A first attempt, 5 ps more hold margin in the
two-corner stage, took the worst to +5.7 ps (``--only slack``) and was
reverted.

Fix (commit 19e6739): a last routed stage, ``flow/hold_fast.tcl``, loads the
fast corner alone and repairs hold in both modes with the 6 ps margin. It
added 34 cells; the flow then reads +10.9 ps at FF.

signoff-6
---------

Commit aa31156 (hold stage, SRAM and clock gate checks, view checks), with
``--record``. Verdict::

    SIGNOFF FAIL bse (not signed off): 28 passed; failed: coverage; not applicable: frozen, antenna, rebuilt, levels, record

Every layout, timing, power, DRC, LVS, bench, mutant, fault and goal check
passed. The coverage check stopped before its run: it builds the RTL alone
with the SRAM models and the bench's define, without the bench files, and
the models instantiated a checker module that only a bench file defined
(``%Error-MODMISSING ... bse_estimate_ram_check``). Commit d0bdb31 lets the
models include the checker file themselves, under the define, with a guard
for one copy; the RTL then builds alone with the define in the linter, and
``make bench`` passes all 11 runs. No whole run has been made on d0bdb31:
the run started on it was stopped at the end of the working session, before
any check past ``design``. d0bdb31 changes only bench files, so make builds
the same layout from it.

Figures of signoff-6 (``figures`` line)::

    bench_cycles_per_estimate=16 bench_row_period_cycles=16384 bench_row_latency_cycles=7327 synth_cells=38622
    die_area_um2=40575 core_area_um2=38805 cell_area_um2=7578 wire_length_um=4.2381e+05 power_mw=71.7
    period_ns=0.833 setup_slack_ns=0.014321 hold_slack_ns=0.010119 timed_endpoints=63290 exceptions=14

================================  ==============  ==============
Figure                            signoff-5       signoff-6
================================  ==============  ==============
worst setup, func, SS             +14.3 ps        +14.3 ps
worst hold, all corners           +4.4 ps (FF)    +10.1 ps
standard-cell area                7,574.6 um2     7,578 um2
cells at synthesis                38,622          38,622
row period (bench)                16,384 cycles   16,384 cycles
cycles per estimate (bench)       16              16
================================  ==============  ==============

After signoff-6, ``make signoff`` ran the view checks and the own checks on
the same layout. All passed:

==========================================  ==================================================
Check                                       Result
==========================================  ==================================================
abstract (``check_abstract_tracks.py``)     9 of 9: 829 reserved M7 tracks open, pins on the DEF
timing views in a generated top             38 of 38: within 16.7 ps of signoff-6 at SS, TT, FF
SLVT share, final netlist                   5.98% of 49,946 cells (at most 32%)
scan flush, final netlist                   19 chains, 9,962 flops, longest 548
four-state reset check                      RTL and final netlist pass
latency simulation, final netlist           estimate 8 cycles; selection at most 7,486 cycles
floorplan and scan targets                  26 of 26
reserved M7 tracks, final DEF               3 of 3 (15,358 signal shapes on M7, none on a reserved track)
M7 overflow, first global route             0
M7 overflow, route after the clock tree     0
==========================================  ==================================================

Clock arrival of the registers, from the view check's reading of signoff-6
(mean, earliest to latest): ``clk`` 247.9 ps (238.9 to 262.4) at SS, 178.0 ps
(169.4 to 186.7) at TT, 139.1 ps (130.7 to 144.8) at FF; ``ring_clk`` 131.5,
94.0 and 74.2 ps. The largest difference between a timing view's output
delay and signoff-6 was +8.1 ps (SS, ``key_ready``).
