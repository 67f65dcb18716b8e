signoff-4: signed-off run
=========================

Layout built by ``make`` from commit a7ff135 (RTL frozen at 6bca5a5), ``signoff run signoff/bse.toml -j 4
--record``. Verdict::

    SIGNOFF PASS bse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout is that of signoff-3: the shift-mode hold stage found nothing to repair under the rewritten
exceptions, so its database and every later stage were unchanged. The exceptions check now finds a path
for each of its 14 exceptions. Excerpts of the report::

    slack  setup/func/SS: 0.02689 ns (at least 0), scan_en to u_sorter.u_network.g_stage[3].records[64]$_DFF_P_/SE
    slack  hold/func/FF: 0.012399 ns (at least 0), u_qbuf.gen_slot[3].beat_reg[13]$_DFF_P_/QN to u_qbuf.gen_slot[2].beat_reg[64]$_DFF_P_/SI
    slack  setup/shift/SS: 0.13115 ns (at least 0), rst_n to u_ring.u_core_rst_sync.stage1$_DFF_P_/D
    ir     drop/VDD: 1.1554 % (at most 2), 7.28 mV at u_sorter.u_sram_s0.u_ram (148.672, 210.624)
    ir     drop/VSS: 1.4705 % (at most 2), 9.26 mV at u_qbuf.u_sram_a1.u_ram (18.785, 25.896)
    clocks port_skew/func/SS/clk: 0.013798 ns (at most 0.04165); slew/func/TT: 33.509 ps (at most 60)
    lvs    opens: 0 of 56073 nets open; shorts: 0 shorts
    note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only

=================================  =====================  =====================  =====================
Figure                             SS                     TT                     FF
=================================  =====================  =====================  =====================
func setup / hold                  +26.9 / +38.3 ps       +145.7 / +24.2 ps      +210.5 / +12.4 ps
shift setup / hold                 +131.2 / +38.3 ps      +234.1 / +24.2 ps      +290.8 / +12.4 ps
=================================  =====================  =====================  =====================

Other figures: placed cells 50,860 (38,867 at synthesis), standard-cell area 7,667.3 um2, utilization at
sign-off 50.6% (cells, taps and macros over the core), clock insertion 263 ps and skew 22.3 ps at SS,
power 71.7 mW at SS on the workload run (SRAMs 51.1 mW by their typical views, leakage 1.6 mW), 0 router
violations, 0 DRC markers judged (61,519 in rules that stock blocks also break), coverage 100% of lines
and branches, mutants 28 of 30 and 19 of 20.

Own checks on the same layout (``make own-checks``, ``make views``):

=========================================  ===================================================
Check                                      Result
=========================================  ===================================================
SLVT share, final netlist                  7.76% of 50,860 cells (at most 32%)
scan flush, final netlist                  19 chains, 9,962 flops, longest 548, both polarities
four-state reset check                     RTL and final netlist: no unknown control output
latency simulation, final netlist          estimate 8 cycles, selection 7,486 cycles
floorplan and scan targets                 26 of 26
reserved M7 tracks, final DEF              3 of 3 (829 reserved tracks free of supply and signal)
M7 overflow, final global route            0 within the 1,658 kept tracks (M6 shows 1, routed clean)
M7 overflow, first route of the placement  3 gcells: listed in signoff/pending
abstract and timing views                  reserved tracks open in the LEF; views load with arcs
=========================================  ===================================================

Clock insertion by group at the clock-tree stage (``make clock-report``, placement parasitics), SS: lanes
301.9 ps mean, 14.5 ps skew; tree 302.4 / 15.5; accumulator 298.5 / 6.6; store 302.5 / 11.6; query
303.7 / 11.1; softmax 299.4 / 7.5; sorter 301.0 / 11.9; threshold 300.3 / 8.3; SRAM clock pins 304.6 /
11.8; ring_clk 175.1 / 3.9. The flow's extraction reads these lower than sign-off after routing, so the
sign-off figures above stand for the routed block.
