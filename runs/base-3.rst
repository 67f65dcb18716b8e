base-3 and u60-2: the layouts of release 2.2
=============================================

Base-3 is the release's base. u60-2 signed off at +6.4 ps of setup at SS
(signoff-18), under the release's +15 ps bar, and the release carries u60-3
in its place, which differs only in the leakage stage (``runs/u60-3.rst``).

Run
---

``make final`` and ``make GRADE=u60 final`` from the committed files of commit
9cdca13, eight threads, into ``build/pnr`` (base-3, built at 800 ps as base-2
was, for levels ``bse`` and ``bse_1250``) and ``build/u60/pnr`` (u60-2, built
at 833 ps, for level ``bse_u60``), both from release 2.0's synthesis netlist
(``build/synth/bse.v``, 39,082 cells, the same file as base-2's; no new
synthesis, no RTL change). Outline, floorplan, pins, M7 reservation, power
grid, supply points and spares are the earlier layouts': the floorplan
stage's scripts and settings are unchanged, and ``make check-supply-points``
passes on both. The final DEF and netlist MD5s are in ``flow/base-3.md5``
and ``flow/u60-2.md5``; ``make check-base-3`` and ``make check-u60-2`` hold a
rebuild to them. Floorplan to GDS took about nine minutes for each layout,
both side by side.

The measurements below come from committed scripts on the final netlists and
databases of base-2 and u60-1 (rebuilt from commit 7178f3a, byte-identical to
release 2.1's) and of base-3 and u60-2: ``make hold-classes``
(``scripts/hold_classes.py``), ``make clock-levels``
(``flow/clock_levels.tcl``, ``scripts/clock_levels.py``; one session a corner,
extracted wires) and ``make power-kinds`` (``scripts/power_kinds.py`` on the
sign-off's power report). The tables they wrote are in ``runs/measure-2.2/``;
they are generated files.

Causes found on base-2
----------------------

* SRAM inputs (2,345 hold cells). The tree took each SRAM clock buffer
  (BUFx4) as a sink and then built a tree of its own behind it, a BUFx12 of
  34.5 ps at SS and 19.7 ps at FF between the buffer and the pin. Feed to pin
  was 65.6 to 76.2 ps at SS, and the pins arrived up to 14.8 ps (SS) and
  13.3 ps (FF) after their earliest launching register. The SRAM view asks
  50 ps of hold at every corner; with the 8 ps uncertainty, the block's 6 ps
  and the SRAM's own 10 ps, a write data input needs about 75 ps after the
  SRAM clock. The hold slack at FF of the routed SRAM inputs was 33 to 46 ps at
  the worst pin of each SRAM, against the 16 ps that the repair asks: the
  inputs were padded beyond the margin.
* Where the padding came from. The tree stage repaired hold on placement
  estimates (2,472 of base-2's cells). Those estimates read the clock trunk's
  nets heavier than extraction (31 against 26 fF on the root net), and read
  hold at an SRAM input about 11 ps worse at FF than the extracted wires
  (trial run e12, ``u_qbuf.u_sram_a0.u_ram/wd_in``: 5.4 against 16.4 ps at the
  worst pin). laypnr's ``repair_timing -setup`` also repairs the hold misses
  that it finds, at any ``-hold_margin``: with no hold repair asked on the
  global routes it still added 1,915 to 2,649 hold cells there (trial runs
  b3a, b3c, u2c).
* Scan links (1,295). The placement stitches by position strips before the
  tree exists, so neighbours hang from different leaves and gates.
* Input ports (1,204). The key_data capture registers sit behind the
  clusters' key clock gates, an ICGx1 (the wrapper's cell) driving a BUFx12
  driving the leaves, and arrived at or after the mean; the port's minimum
  delay of 0 counts from the register nearest the mean. On base-2 they needed
  their clock 11.3 ps earlier at FF for the median bit and 19.4 ps for the
  90th percentile (``runs/measure-2.2/port_offset_base-2.rst``).
* The port reference. Each stage read the constraints before its wires were
  estimated or extracted, so the register that the port budgets count from was
  chosen on other wires than those timed. On a tree with taps (trial run e6)
  that register read 55 ps from the mean at SS on the global routes, and the
  worst setup path, ``scan_en`` into the ring domain, moved with it.
* ``scan_en`` into the ring domain. In the functional mode it counts from the
  core's mean arrival with the core's budget and must reach the ring's scan
  enables within the crossing bound of one core period: about 130 ps at SS
  for the tree. The tree built for 10,000 pins reached the ring's flops
  through seven or eight stages (150 to 170 ps).
* Wire buffers (1,393 ``max_length`` cells). The 60 um cut after the tree
  stage's hold repair, whose cause was that repair.

Changes in the flow, each at its cause
--------------------------------------

=====================================  =========================================================
File                                   Change
=====================================  =========================================================
``flow/cts.tcl``,                      The SRAM clock buffer is a BUFx12 that drives the pin's
``flow/sram_clock.tcl``                25 fF alone; what the tree puts behind it is taken out
                                       (none on base-3); where the pin arrives later than 5 ps
                                       before its earliest launching register, the buffer is hung
                                       on one of the strong tree buffers among the three that
                                       drive its leaf, each tried in a trial, the latest that
                                       brings the pin 5 ps before that register, none leaving the
                                       SRAM's inputs under 40 ps of setup slack at SS.
``flow/scan_procs.tcl``,               The chains are stitched again after the tree is built and
``flow/scan_restitch.tcl``             before any repair: flops grouped by the cell that drives
                                       their clock pin, the groups ordered in strips, 18 core
                                       chains cut from one order (equal within one flop), the
                                       ring chain apart, synchronizer flops off the ends, spare
                                       flops as every other flop, SE untouched. A chain's scan
                                       output moves at the first cell that serves the port alone.
``flow/port_clock.tcl``                Only the eight key clock gates, which clock the 640
                                       key_data capture registers alone: the BUFx12 behind each
                                       is taken out and the gate sized up (RVT or LVT ICGx3 to
                                       ICGx5, each tried in a trial), the size kept that brings
                                       its registers' mean nearest 24 ps before the mean at SS,
                                       none more than 34 ps before it. The qry_data capture
                                       registers stay: they launch the query SRAMs' write data.
                                       The handshake registers are behind no moved gate.
``flow/place.tcl``                     The ring domain's 106 scan enables take a BUFx12f of their
                                       own on the scan_en port buffer's net.
``flow/reports.tcl`` and every stage   The constraints are read again once the stage's wires are
                                       estimated or extracted (``read_constraints_on_wires``).
``flow/reports.tcl``, ``cts.tcl``,     Setup repair leaves hold alone (``repair_setup_alone``: a
``route_global.tcl``                   hold uncertainty of -1 us for the call, the constraints
                                       read again after it); the tree stage and the global route
                                       stage repair no hold; the 60 um cut is gone. Hold is
                                       repaired on extracted wires after detailed routing.
``flow/route_settings.tcl``            Hold margin 7 ps (6 ps kept in hand and 1 ps more, by which
                                       the sign-off read hold at FF below the flow on base-2).
``flow/leakage.tcl``                   The leakage recovery stage on the routed design (below).
=====================================  =========================================================

Stages
------

Worst slack (ps) by the stage's own report; SS at 800 ps for base-3, 833 ps
for u60-2. Hold at the tree and global route stages is before any hold
repair.

===========================  ========================  ========================
Stage                        base-3 SS / FF setup,     u60-2 SS / FF setup,
                             FF hold                   FF hold
===========================  ========================  ========================
place (ideal clocks)         +27.0 / - / -             +34.7 / - / -
cts, after setup repair      +21.9 / +201.0 / -7.6     +30.2 / +216.3 / -23.1
groute, first route          +4.9 / +207.8 / -13.9     +20.0 / +216.1 / -47.2
groute, after setup repair   +22.3 / +216.5 / -13.9    +20.0 / +216.1 / -47.2
droute, after repair         +34.9 / +207.6 / +9.5     +41.3 / +227.3 / +9.8
shift (func)                 +34.9 / +206.8 / +12.6    +41.3 / +229.3 / +13.0
shift (shift mode)           +107.7 / +268.0 / +12.6   +120.5 / +288.5 / +13.0
leakage, after               +20.0 / +203.3 / +12.8    +20.1 / +226.7 / +13.0
final                        +18.2 / +203.3 / +12.8    +20.1 / +226.7 / +13.0
===========================  ========================  ========================

Router violations 0 and wiring faults 0 in both final stages. The final stage's
hold repair on a full extraction took SS setup of base-3 from +20.0 to
+18.2 ps.

Cells and hold repair
---------------------

=========================  ==========  ==========  ==========  ==========
Figure                     base-2      base-3      u60-1       u60-2
=========================  ==========  ==========  ==========  ==========
standard cells, final      52,042      46,650      52,105      45,012
hold-repair cells          5,009       2,320       7,040       1,410
bar (half)                 -           2,504       -           3,520
60 um wire buffers         1,393       0           979         0
SLVT cells (share)         4,328       48 (0.10%)  2,606       38 (0.08%)
=========================  ==========  ==========  ==========  ==========

Hold-repair cells by class (``scripts/hold_classes.py``; a chain whose end
pins fall in several classes counted in the first of them):

=====================  ======  ======  ======  ======
Class                  base-2  base-3  u60-1   u60-2
=====================  ======  ======  ======  ======
SRAM input             2,345   1,012   3,292   304
scan link (SI)         1,295   174     1,647   171
port-fed register D    1,204   1,006   1,629   775
other register D       160     110     457     156
clock gate, SE, logic  5       18      15      4
total                  5,009   2,320   7,040   1,410
=====================  ======  ======  ======  ======

On base-3 the port class is 697 cells on key_data and 250 on qry_data (59 more
in mixed chains); key_data's capture registers now arrive 11.6 to 24.3 ps
before the mean at SS, short of the median bit's whole need. Each hold cell
stands a mean 2.5 um from the nearest load of its net on base-3 (u60-2:
2.6 um); the farthest stand 54.4 um (a key_data chain) and 48.9 um (a
qry_data chain) off, on nets whose loads spread over more than one register
(``runs/measure-2.2/hold_classes_base-3.rst``).

The re-stitch leaves 423 of the 10,054 links between flops of different clock
drivers on base-3 (415 on u60-2). The remaining wire buffers are named by
cause: ``rebuffer`` and ``remap`` cells of setup repair (3,600 and 2,904 on
base-3), ``load_slew`` cells of the slew and load repair (15), the port
buffers (662 ``input``, 71 ``output``), the ring scan enable buffer and the
eight SRAM clock buffers.

SRAM clock pins
---------------

At the tree stage (SS, placement estimates) each SRAM buffer moved to a
strong buffer up the tree, and every pin came 45 to 64 ps before its earliest
launching register on base-3 (27 ps for b0 and b1); the SRAM inputs' worst
setup slack at SS stayed 101.7 to 236.5 ps on base-3 and 61.6 to 264.2 ps on
u60-2. On the final layouts, extracted, every SRAM clock pin arrives before
the earliest register that launches into it (midpoint against midpoint,
``runs/measure-2.2/clock_levels_base-3.rst`` and ``clock_levels_u60-2.rst``,
section "SRAM clock pins against their launching registers"):

======  =========================  =========================
Corner  base-3: pin less earliest  u60-2: pin less earliest
======  =========================  =========================
SS      -50.9 to -18.8 ps          -50.8 to -38.1 ps
TT      -32.7 to -11.7 ps          -38.1 to -26.5 ps
FF      -22.9 to -8.1 ps           -30.9 to -18.8 ps
======  =========================  =========================

On base-2 the same figures were -6.1 to +14.8 ps at SS and +1.8 to +13.3 ps
at FF. b0 and b1 stand least far ahead on base-3: their strong taps were the
nearest that met the guard.

Leakage recovery
----------------

``flow/leakage.tcl`` reads the routed design after the last hold repair, both
modes at SS and FF on extracted wires, and swaps data-path SLVT cells to LVT
and LVT cells to RVT where the worst setup slack through the cell stays at or
above 20 ps at SS in both modes (5 ps over the release's +15 ps) and every
end keeps its hold margin at FF. It keeps 12,521 cells on base-3 as they are:
the clock network (534), registers, clock gates (69), SRAM clock buffers (8),
the held port buffers (739) and the spares; it stops with an error if a swap
would name one of them (``make leakage-fault``: ``leakage: refused to swap
clkbuf_0_clk, a kept cell (clock network)``, exit nonzero). The swapped cells
are listed by instance in ``6_leak_swaps.txt`` and by kind in the stage's log.

==============================  =================  =================
Figure                          base-3             u60-2
==============================  =================  =================
cells swapped                   5,132              3,351
SLVT to LVT, LVT to RVT         2,752, 2,380       1,606, 1,745
largest kinds                   INV 2,213, BUF     INV 1,512, FA 558,
                                824, FA 587        BUF 550
SLVT share before / after       6.02% / 0.10%      3.67% / 0.08%
standard-cell leakage at SS     299.0 / 129.0 uW   224.9 / 116.4 uW
SS setup before / after         +34.9 / +20.0 ps   +41.3 / +20.1 ps
FF hold before / after          +12.6 / +12.8 ps   +13.0 / +13.0 ps
==============================  =================  =================

Footprints and pins are equal across the three thresholds, so the stage
routes the wires as they are (0 router violations); an incremental global
route removed and routed again the wires of 14,333 nets on base-2 and cost
4.6 ps of setup, and was set aside.

Tried and set aside
-------------------

Every trial ran from base-2's placement in a folder of its own; their figures
are the stage logs'.

* Hold repair on the global routes only (trial e1): 5,568 hold cells, more
  than base-2; the repair on global-route estimates padded as the tree
  stage's had.
* SRAM taps chosen by an estimate over the whole ungated tree (trials e2, e5,
  e6): the estimates missed by up to 27 ps where several long wires loaded one
  buffer, and the loaded branches moved the port reference register; the
  tree stage's setup fell to -34 ps and the global route's to -74 ps at SS.
* A latency set on the SRAM clock pins for the tree builder
  (``-latency_as_skew``): the tree delayed every register by 44 ps at SS to
  bring the SRAMs 30 ps earlier.
* Key clock gates hung on earlier tree nets (trial e9): the tree's levels
  stand about 40 ps apart at SS, and seven of eight gates found no net within
  80 um inside the window.
* A setup margin of 20 ps (trial b3a): the setup repair padded hold on the
  global routes, 2,649 hold cells there.
* Normal repair effort (trial b3c): the setup repair still repaired hold.

Checks seen failing once
------------------------

* ``make check-base-3 BASE_MD5=flow/base-2.md5``: two ``FAILED`` lines,
  ``check-base-3: FAIL: the base differs from base-3's record``, exit 2.
* The chain rules on a final DEF whose chain 0 ends on a synchronizer flop
  (``tests/faults/sync_flop_at_chain_end.py`` on a copy): ``check scan
  domains and ends: FAIL, 1 faults, first: scan_in[0] ends on
  u_core_rst_sync.stage1$_DFF_P_``, exit 1.
* ``make leakage-fault``: the stage refused a clock tree buffer, as above.
* ``scripts/hold_classes.py`` and ``scripts/power_kinds.py`` on the bad
  inputs in ``tests/cases/hold_classes`` and ``tests/cases/power_kinds``:
  exit 1 with the line or instance named.
* The sign-off's equivalence check failed on the first build of base-3
  (commit affeeef): six sorter registers' next states differed. The
  re-stitch had moved the input of an inverter that served both the scan
  output and the sorter's logic; commit 9cdca13 moves the first cell that
  serves the port alone.

Not reached
-----------

* The clock tree's insertion is not shorter: 249.0 ps at SS on base-3 against
  249.3 ps on base-2 (root 44.5 against 49.1 ps, trunk 95.0 against 87.7 ps);
  skew 33.7 against 31.0 ps, since the key_data registers now stand early.
  The gate and the buffer behind it (63 ps at SS) are the longest part that a
  cell choice explains; only the key gates were sized.
* The port class stays the largest on base-3 (1,006 cells): the key gates
  bring their registers 11.6 to 24.3 ps before the mean at SS, within the
  limit, and qry_data's registers are not moved.
