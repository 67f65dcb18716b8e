u60-1: the derivative's layout, level ``bse_u60``
=================================================

Run
---

``make GRADE=u60 final`` from the committed files of commit f148833: the
base's synthesis netlist (39,082 cells, ``build/synth/bse.v``), the
derivative's settings (``flow/settings_u60.tcl``: 142.776 x 228.420 um, 60%
starting utilization, at most 68% placed), level ``bse_u60``'s constraint
variables (833 ps, core budget 333 ps, gather budget 417 ps), eight threads,
into ``build/u60/pnr``. Floorplan to GDS took 2 min 4 s. The first layout
(below), built twice from the floorplan, gave the same stage figures both
times.

``make GRADE=u60 die-size`` gives the outline from the netlist: standard
cells 6,640.3 um2, macros 11,842.3 um2, about 4,150 taps (121.0 um2), die
142.776 x 228.420 um, core 31,028.0 um2, starting utilization 59.96%.

Floorplan
---------

The scripts are the base's; only the settings differ (outline, utilization
target and ceiling, bump origins). From the floorplan log:

* SRAMs: query stack a0, b0, b1, a1 at x = 2.160 to 35.410 um (middle gap
  95.904 to 132.504 um, 36.6 um); estimate SRAMs e0, e1 at x = 83.796 to
  100.516 um; sorter SRAMs s0, s1 at x = 123.896 to 140.616 um.
* Crossing windows at 30% density: a0/b0 (38.556, 166.992) to (47.410,
  191.736) um, b1/a1 (38.556, 36.672) to (47.410, 61.416) um.
* Spares: 76 groups of 13 cells (988 cells); 53 on the 22 um grid, 23 added
  where a site had fewer than two groups within 23.96 um.
* Ring region: 106 registers and clock gates in (49.626, 2.160) to (69.606,
  9.990) um, 25% of its area.
* M7: 744 of 2,231 tracks reserved, every third from track 0.
* Utilization 60.27% at the floorplan (spares in), 40,070 standard cells.

Supply bumps
------------

With the base's bump origins, (17, 15) um for VDD and (42, 40) um for VSS,
VSS keeps 8 of 15 bumps (48 feed points) on this die and loses the column
over the sorter SRAMs. The die has room for six bump columns across
(alternating rails, 25 um apart, pads inside the die) and nine rows up, so
one rail gets three columns of five rows and the other three columns of four
rows, and one rail's east column stands over the sorter SRAMs. The four
arrangements, each centred on the die, were analysed by ``make GRADE=u60
grid-ir`` (``flow/grid_ir.tcl``; each SRAM at 3.4 mW of Liberty power plus
the specification's 3 mW, fed at the bump points):

==============================================  ==================  ==================
Arrangement (first VDD bump; first VSS bump)    floorplan, SRAMs    final layout, all
                                                only, VDD / VSS     cells, VDD / VSS
==============================================  ==================  ==================
base origins (17, 15); (42, 40)                 4.65 / 9.51 mV      -
VSS east, 5 VSS rows (8.9, 39.2); (33.9, 14.2)  8.36 / 5.91 mV      22.0 / 19.0 mV
VSS east, 5 VDD rows (8.9, 14.2); (33.9, 39.2)  -                   17.6 / 21.7 mV
VDD east, 5 VSS rows (33.9, 39.2); (8.9, 14.2)  8.62 / 5.03 mV      24.0 / 19.1 mV
VDD east, 5 VDD rows (33.9, 14.2); (8.9, 39.2)  6.46 / 6.30 mV      21.7 / 22.1 mV
==============================================  ==================  ==================

The final-layout column was read on the first layout below, whose cells and
wires differ little from this one. The flow's analysis draws the cells'
power from its own vectorless estimate (103 mW for base-2, against the
72.2 mW of signoff-14's workload power), so its figures are about 2.7 times the sign-off's:
the same analysis on base-2 reads 19.7 / 24.9 mV, where signoff-14 reads
7.22 / 9.29 mV. The worst rail differs by less than 0.5 mV between the first
two and the last arrangement. The first is kept: VSS keeps its column over
the sorter SRAMs and five rows, as on the base, and VDD's east column stands
over the channel between the estimate and sorter SRAMs, as the base's does.
Its final stage reads 23.5 mV on VDD (64 feed points) and 21.5 mV on VSS
(100 feed points), against 21.1 and 26.6 mV for base-2's final stage. The
grid is the base's; the drop map asked for no strap beyond it (the sign-off's
figures are in ``runs/signoff-15.rst``).

Placement and the first global route
------------------------------------

At placement the worst setup slack at SS is +35.7 ps (833 ps, scan flops,
clock gates, 5% OCV and 25 ps uncertainty in, ideal clocks); placed
utilization 61.14%, 43,367 standard cells. The first global route with the
M7 reservation (``make GRADE=u60 groute m7-overflow``), setup +38.5 ps:

=====  ==========  ===========  =========  ========
Layer  derivative               base-2
-----  -----------------------  -------------------
\      usage       overflow     usage      overflow
=====  ==========  ===========  =========  ========
M2     12.57%      0            9.02%      2
M3     33.83%      2            27.07%     0
M4     23.07%      0            17.62%     1
M5     21.75%      0            18.10%     0
M6     16.15%      12           12.34%     6
M7     15.96%      0            13.07%     0
=====  ==========  ===========  =========  ========

M7 has no overflow within the 1,487 kept tracks. The 14 overflows are
single gcells at the query SRAMs' pin face (x = 33 to 35 um), where key bits
come down from M6 next to the SRAMs' M4 pins; base-2's first route has them
at the same place. The global route after the clock tree (``5_groute``) has
none on any layer (M3 30.66%, M7 15.24%). By the congestion map's guides the
lane region between the query and estimate SRAMs fills 46.8% of its M3
tracks (790 gcells at 90% or more) and the channel between the estimate and
sorter SRAMs 46.4% (474 gcells), against 42.9% and 43.5% on base-2.

Inside the crossing windows the guides fill 63.6% of M3, 51.3% of M5 and
53.1% of M7 (north window) and 60.6%, 48.9% and 43.8% (south window), with
at most 8 gcells of one layer at 90% or more and none on M7; base-2's north
window reads 57.0%, 45.0% and 40.7%.

Stages
------

===============================  ================  ================
Stage                            SS setup / hold   FF setup / hold
===============================  ================  ================
place (estimate)                 +35.7 setup       -
cts, after repair and cutting    -34.4 / -8.0      +222.5 / -6.1
groute, first route              -25.8 / -15.7     +225.8 / -13.4
groute, after repair             +22.0 / +21.3     +213.7 / +7.5
droute, start (global wires)     +19.0 / +21.6     +213.7 / +7.5
droute, after repair             +40.8 / +24.2     +214.9 / +8.8
shift (func)                     +40.8 / +24.1     +214.9 / +8.8
shift (shift mode)               +104.2 / +24.1    +279.1 / +8.8
hold-fast (func)                 -                 +207.8 / +8.8
final                            +40.8 / +25.6     +214.9 / +12.1
===============================  ================  ================

The final netlist has 52,105 standard cells (LVT 3,654, RVT 45,845, SLVT
2,606, 5.0%), 0 router violations and 0 wiring faults. The tree stage's
long-wire repair inserted 1,205 buffers in 992 nets (base-2: 1,457 in 1,172).
The worst register paths at SS in the final stage: a lane cluster's sum to
the tree centre (+40.8 ps) and the E1 SRAM's read port to the softmax
(+40.9 ps); the worst of all is ``scan_en`` into the ring domain's
registers at the south edge (+50.1 ps on the five worst).

Hold cells: the final DEF holds 7,040 cells named by hold repair, against
5,009 on base-2. By position, 1,021 more stand at x = 100 to 140 um, beside
the estimate and sorter SRAMs' pins, and 955 more at x = 40 to 60 um, beside
the query SRAMs' pins. The SRAM clock pins arrive over 256.4 to 281.0 ps at
SS (24.6 ps of spread; base-2 251.8 to 266.1 ps, 14.3 ps), later relative to
the registers (mean 272.6 ps), so the SRAM data inputs, which keep 10 ps more
hold margin than other ends, take more delay.

The first layout
----------------

The first build of the derivative (commit d4cd77d) placed the ring pins
after the pins of four scan chains: ``flow/pins.tcl`` then split the scan
pins by the share of the south edge west of the ring pins, which is 24.5 of
94.9 um on the base (five chains) and 19.2 of 78.5 um on the derivative
(four). Release 2.0's pins have the ring pins after five chains, so that
layout was set aside, and the split is now a setting
(``scan_chains_west_of_ring`` = 5 in both settings files). Its figures:
first global route setup +35.3 ps, overflow 14 (M3 1, M6 13); final setup
+19.2 ps at SS, hold +12.6 ps at FF, 51,283 standard cells, 0 router
violations. Its worst path at SS was ``idx_ready`` into the threshold unit.

Isolation from base-2
---------------------

After the derivative's flow changes (commits d4cd77d and f148833) the base
was rebuilt twice into a new build folder from the same synthesis
(``make final`` then ``make check-base-2``, eight threads): both times its
final DEF and netlist equalled release 2.0's
(bec2c442ee0fe4598a8f6e176a084c03, f99afb90a3cc594d26fa7a2a2170de2b). The
check fails on another base: with release 1.2's MD5 file in place of
``flow/base-2.md5`` it reports two mismatches and exits 2.

Each layout's floorplan check run on the other's settings fails (``make
check-floorplan-swapped``): the base on the derivative's settings fails the
outline, starting and placed utilization; the derivative on the base's fails
the outline, the starting utilization (60.27% against 48%) and the placed
ceiling (61.14% against 56%).

Checks seen failing
-------------------

* ``make check-base-2`` with release 1.2's MD5 file as ``BASE_MD5``: two
  mismatches, ``check-base-2: FAIL``, exit 2.
* ``make check-floorplan-swapped`` with the base's settings given to both
  layouts (``LAYOUT_SETTINGS_u60=flow/settings.tcl``): ``base on
  flow/settings.tcl: passed, expected a failure``, exit 2.
* ``scripts/supply_points.py --check`` of the derivative's feed points
  against the base's supply file: ``supply_points: FAIL:
  signoff/bse_supply.toml differs from the flow's feed points``, exit 1.
