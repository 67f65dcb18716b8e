Morehead-BSE block selector: integration
========================================

The block selector ``bse`` is one flat, hardened ASAP7 block of 159.192 um by
254.880 um, an outline frozen with the RTL. It holds 46,650 placed standard
cells (release 2.2, base-3; release 2.0 and 2.1: 52,042) and eight SRAM macros. It runs on the core clock ``clk``
(833 ps) and on the settings ring clock ``ring_clk`` (10 ns, asynchronous
to ``clk``). The chip carries sixteen copies, one beside each attention
engine. The tensor engine abuts the block's west edge, the gather engine
takes indices from its east edge, and the settings ring and scan run along
its south edge. This document tells you what you receive, how the block
connects to your top level, and which figures you can rely on. Port
behaviour is specified in *Morehead-BSE block selector: interface*.

The block comes as three levels from one commit: level ``bse`` at 833 ps,
which the sections below describe, level ``bse_1250`` at 800 ps (1.25 GHz)
on the same layout, whose own figures are in section "Speed grade 1.25 GHz
(level ``bse_1250``)", and level ``bse_u60``, the same block at 833 ps on a
smaller outline, in section "Release 2.1: the derivative outline (level
``bse_u60``)".

Release 2.2: base-3 and u60-3
-----------------------------

Release 2.2 (commit 1754e8f, release run release-2.2) lays out both
outlines again from the same synthesis netlist, with fewer cells of hold
repair and less leakage: base-3 for levels ``bse`` and ``bse_1250``, u60-3
for level ``bse_u60``. Function, ports, port behaviour, clocks, modes, port
budgets and constraints do not change.

What stays the same for you:

* outlines, pin names, edges, layers, positions and shapes, and blockages:
  ``make compare-abstract`` against release 2.1's abstracts passes on both
  outlines (743 pins each);
* the M7 reservation (829 of 2,487 tracks on the base, 744 of 2,231 on the
  derivative), the supply points and bump rule, the 2% IR limit;
* the port budgets, which count from the mean arrival of ``clk`` at the
  registers.

What differs for you:

* Clock arrivals inside the block. The 640 registers that capture
  ``key_data`` are clocked earlier, 11.6 to 24.3 ps before the mean at SS on
  base-3 (within the sign-off's 5% of the period), and every SRAM clock pin
  arrives before the registers that launch into it. The mean arrival of
  ``clk`` at level ``bse``'s sign-off is 249.7 ps at SS, 180.7 ps at TT and
  142.2 ps at FF on base-3 (release 2.1: 246.7, 177.9 and 139.4 ps), and at
  level ``bse_u60`` 241.2, 174.2 and 137.0 ps on u60-3 (release 2.1: 250.3,
  182.0 and 143.9 ps at SS, TT and FF); balance your tree to it, as before.
* The timing views' clock insertion range now begins at the SRAM clock
  pins: at SS the view gives 195.4 to 267.8 ps for ``clk`` on base-3, its
  latest end 9.3 ps after the latest register, and 183.5 to 263.4 ps on
  u60-3, 11.1 ps after; its middle no longer stands at the registers' mean.
* New netlists, parasitics, GDS and timing views for all three levels; take
  each level's own files. The final netlist of base-3 has 46,650 standard
  cells (release 2.1: 52,042), 0.10% of them SLVT (8.32%), and that of
  u60-3 45,012 (52,105), 0.08% SLVT (5.00%); the scan chains keep their
  count and ports, and their order inside changed.

.. list-table:: Figures of release 2.2 (release run release-2.2)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``bse``, 833 ps (base-3)
     - ``bse_1250``, 800 ps (base-3)
     - ``bse_u60``, 833 ps (u60-3)
   * - Worst setup, functional, SS / TT / FF
     - +37.3 / +158.3 / +220.6 ps
     - +15.6 / +142.3 / +204.6 ps
     - +17.8 / +157.7 / +227.6 ps
   * - Worst hold, both modes, SS / TT / FF
     - +32.0 / +23.1 / +12.6 ps
     - +32.0 / +23.1 / +12.6 ps
     - +36.9 / +23.0 / +12.9 ps
   * - Worst setup, shift, SS / TT / FF
     - +123.3 / +228.9 / +284.6 ps
     - +103.3 / +208.9 / +264.6 ps
     - +119.9 / +227.1 / +285.9 ps
   * - Mean register arrival of ``clk``, SS / TT / FF
     - 249.7 / 180.7 / 142.2 ps
     - the same layout
     - 241.2 / 174.2 / 137.0 ps
   * - Port skew, SS / TT / FF
     - 24.7 / 16.5 / 13.3 ps (limit 41.7 ps)
     - 24.7 / 16.5 / 13.3 ps (limit 40.0 ps)
     - 26.0 / 19.1 / 15.9 ps (limit 41.7 ps)
   * - Placed standard cells
     - 46,650, 1,209 of them spares
     - the same layout
     - 45,012, 988 of them spares
   * - Static IR drop, VDD / VSS
     - 1.14% (7.21 mV) / 1.47% (9.26 mV)
     - 1.19% (7.50 mV) / 1.53% (9.64 mV)
     - 1.13% (7.10 mV) / 0.90% (5.68 mV)
   * - Power at SS on the workload
     - 71.2 mW (51.1 mW in the SRAMs; 3.4 mW in the clock)
     - 74.1 mW (53.2 mW in the SRAMs; 3.5 mW in the clock)
     - 70.8 mW (51.1 mW in the SRAMs; 3.2 mW in the clock)

Hold inside the block keeps +12.6 ps (base-3) and +12.9 ps (u60-3) at FF in
both modes, above the 6 ps kept for flat timing at the top.

Release 2.1: the derivative outline (level ``bse_u60``)
--------------------------------------------------------

Level ``bse_u60`` is level ``bse`` laid out again on an outline of
142.776 um by 228.420 um (32,612.9 um2, 19.6% less than 40,574.9 um2), sized
for 60% starting utilization. It is a separate hardened block with its own
GDS, abstract, netlist, parasitics and timing views (``make GRADE=u60
view-files`` writes them into ``build/u60/views``). Levels ``bse`` and
``bse_1250`` are unchanged: release 2.1 rebuilds release 2.0's layout byte
for byte.

What stays the same as level ``bse``:

* function, ports, port behaviour (*Morehead-BSE block selector:
  interface*), testbench and latency bounds;
* clocks (``clk`` at 833 ps, ``ring_clk`` at 10 ns), modes, port budgets,
  drivers and loads, and the constraints files;
* pin names, edges, layers and order along each edge, and pin shapes;
* layers (signal M1 to M7, supply M8 and M9) and the M7 reservation: every
  third M7 track from the die's first track is reserved, left open in the
  abstract and obstructed nowhere else (744 of 2,231 tracks);
* the bump rule (50 um grid per rail, VSS offset by half a pitch, 16 um pads
  on the M9 straps) and the 2% IR limit with 3 mW per SRAM;
* placement: R0 or MX, as in section "Placing the block".

What differs for you:

* A smaller slot: 142.776 by 228.420 um in place of 159.192 by 254.880 um.
* Pin positions move along the same edges, since the SRAM columns move with
  the outline. The table below gives them.
* The supply bumps stand on another origin, chosen for this outline (table
  below). Use the derivative's points, not the base's, when you place its
  bumps: with the base's origin the derivative would keep 8 of its 15 VSS
  bumps and lose the column over the sorter SRAMs.
* Its own files: take the GDS, abstract, netlist, SPEF and timing views of
  level ``bse_u60``. None of level ``bse``'s files fits it.

.. list-table:: Pins of level ``bse_u60`` (final DEF of run u60-1; centres in um from the lower left corner)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, from the first position to the last
     - Span along the edge (um)
   * - west
     - M6
     - ``key_data[511]`` to ``key_data[256]``
     - y = 2.384 to 95.696
   * - west
     - M4
     - ``qry_data[127]`` to ``qry_data[64]``
     - y = 97.020 to 112.092
   * - west
     - M6
     - ``qry_ready``, ``qry_valid``, ``rst_n``, ``clk``, ``key_ready``, ``key_valid``
     - y = 112.528, 113.232, 113.872, 114.512, 115.216, 115.856
   * - west
     - M4
     - ``qry_data[63]`` to ``qry_data[0]``
     - y = 116.316 to 131.388
   * - west
     - M6
     - ``key_data[255]`` to ``key_data[0]``
     - y = 132.688 to 226.064
   * - east
     - M4
     - ``idx_data[0]`` to ``idx_data[47]``, then ``idx_ready``, ``idx_valid``
     - y = 87.708 to 138.540, then 139.596 and 140.700
   * - south
     - M5
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on to ``scan_out[4]``
     - x = 38.364 to 55.644
   * - south
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_shift``, ``ring_update``, ``ring_in``, ``ring_out``, ``scan_ring_in``, ``scan_ring_out``, ``scan_en``
     - x = 56.940, 57.612, 58.284, 58.956, 59.580, 60.252, 60.924, 61.596, 62.268
   * - south
     - M5
     - ``scan_in[5]``, ``scan_out[5]`` and so on to ``scan_out[17]``
     - x = 63.756 to 120.780

.. list-table:: Supply bumps of level ``bse_u60``
   :header-rows: 1

   * - Net
     - Bump centres (um)
     - Straps fed (centre x, um)
     - Feed points
   * - ``VDD``
     - x = 8.9, 58.9, 108.9 and y = 39.2, 89.2, 139.2, 189.2 (12 bumps)
     - 10.448 (x = 8.9), 53.456 and 64.208 (x = 58.9), 107.216 (x = 108.9)
     - 64, at y = bump centre - 6, - 2, + 2 and + 6
   * - ``VSS``
     - x = 33.9, 83.9, 133.9 and y = 14.2, 64.2, 114.2, 164.2, 214.2 (15 bumps)
     - 26.576 and 37.328 (x = 33.9), 80.336 and 91.088 (x = 83.9), 134.096 (x = 133.9)
     - 100, at y = bump centre - 6, - 2, + 2 and + 6

The pads of six bump columns fit across the derivative, alternating VDD and
VSS 25 um apart, and nine rows fit up its height. The sorter SRAMs (x =
123.896 to 140.616 um) take one rail's column: VSS keeps it, as on the base,
with five rows, and VDD's east column stands over the channel between the
estimate and sorter SRAMs, as the base's does. The points are those of
``signoff/bse_u60_supply.toml``, which the final stage's feed points write.

.. list-table:: Figures of level ``bse_u60`` (signoff-15) against level ``bse`` (signoff-14)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``bse_u60``, 833 ps
     - ``bse``, 833 ps
   * - Worst setup, functional, SS / TT / FF
     - +42.8 / +153.8 / +217.0 ps
     - +55.7 / +164.0 / +225.0 ps
   * - Worst hold, both modes, SS / TT / FF
     - +26.4 / +21.2 / +11.0 ps
     - +30.3 / +21.9 / +10.4 ps
   * - Worst setup, shift, SS / TT / FF
     - +100.9 / +215.1 / +278.5 ps
     - +119.8 / +228.3 / +284.3 ps
   * - Mean register arrival of ``clk``, SS / TT / FF
     - 250.3 / 182.0 / 143.9 ps
     - 246.7 / 177.9 / 139.4 ps
   * - Mean arrival of ``ring_clk``, SS
     - 100.6 ps
     - 123.2 ps
   * - Placed standard cells
     - 52,105, 988 of them spares
     - 52,042, 1,209 of them spares
   * - Static IR drop, VDD / VSS
     - 1.13% (7.11 mV) / 0.90% (5.64 mV)
     - 1.15% (7.22 mV) / 1.47% (9.29 mV)
   * - Power at SS on the workload
     - 71.9 mW (51.1 mW in the eight SRAMs, 3.2 mW in the clock)
     - 72.2 mW (51.1 mW, 3.3 mW)

Hold keeps +11.0 ps at FF in both modes, above the 6 ps kept for flat
timing at the top. The port budgets count from the mean arrival of ``clk``
(250.3 ps at SS), which the derivative's views carry. The sections below
describe level ``bse``; for level ``bse_u60`` read its outline, pins and
bumps from this section and its figures from the table above. Everything
else in them holds for both.


Release 2.0: a full-layer revision with release 1.3's function
--------------------------------------------------------------

Release 2.0 is the block rebuilt on all layers from an RTL that carries
release 1.3's function (weight 0 from 16 binades below the row maximum;
specification, section "Weights"). One layout serves both levels, as in
releases 1.2 and 1.3. What changes for you:

* Masks: a full mask set. Every layer is new, the front end included; no
  mask of release 1.2 or 1.3 can be reused.
* Files: take release 2.0's GDS, netlist, SPEF, abstract and timing views
  (``make view-files`` writes those of ``bse`` into ``build/views``, with
  ``GRADE=1250`` those of ``bse_1250`` into ``build/1250/views``). They were
  checked against signoff-14 (``bse``) and signoff-13 (``bse_1250``): 38 of
  38 within 2% of the period, abstract 9 of 9.
* The same function as release 1.3: index beats, formats, handshakes and
  the selection are release 1.3's. A top that simulated release 1.3 sees
  the same index stream from release 2.0.
* Unchanged: pins, pin layers, edges and positions, the outline, the M7
  reservation, the supply straps and bump pattern, the port budgets and the
  latency bounds. The abstract equals release 1.3's in outline, all 743
  pins (names, directions, layers, positions) and all 1,167 blockage
  rectangles (``make compare-abstract`` against the abstract of commit
  c81a826; the files are byte-identical).
* The GDS holds only layers of the kit's layer map (44 layers); release
  1.2's and 1.3's GDS also carried layer 31/0, the placement blockages,
  which a top's stream can drop.
* Inside the block, the ring domain now sits at the south edge by the ring
  and scan pins. The clock arrives about 9 ps later at the registers (mean
  246.7 ps at SS, against 237.8 ps in release 1.3 at 800 ps); the port
  budgets count from the mean arrival, so the views carry it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``bse``, 833 ps (signoff-14)
     - ``bse_1250``, 800 ps (signoff-13)
   * - Worst setup, functional, SS / TT / FF
     - +55.7 / +164.0 / +225.0 ps
     - +22.7 / +148.0 / +209.0 ps
   * - Worst hold, both modes, SS / TT / FF
     - +30.3 / +21.9 / +10.4 ps
     - +30.3 / +21.9 / +10.4 ps
   * - Worst setup, shift, SS / TT / FF
     - +119.8 / +228.3 / +284.3 ps
     - +99.8 / +208.3 / +264.3 ps
   * - Mean register arrival of ``clk``, SS / TT / FF
     - 246.7 / 177.9 / 139.4 ps
     - the same layout
   * - Placed standard cells
     - 52,042, 1,209 of them spares
     - the same layout
   * - Static IR drop, VDD / VSS
     - 1.15% (7.22 mV) / 1.47% (9.29 mV)
     - 1.19% (7.52 mV) / 1.53% (9.66 mV)
   * - Power at SS on the workload
     - 72.2 mW (51.1 mW in the eight SRAMs, each at its Liberty power plus the specification's 3 mW; 3.3 mW in the clock)
     - 75.1 mW (53.2 mW in the eight SRAMs, each at its Liberty power plus 3.125 mW; 3.5 mW in the clock)

Hold inside the block keeps +10.4 ps at FF in both levels, above the 6 ps
kept for flat timing at the top. The IR check draws the current of the
power figure above, with ideal supplies at the bump points of section
"Supply and power grid".

Release 1.3: weights cut off at 16 binades, in metal only
---------------------------------------------------------

Release 1.3 changes one function: a key block 16 or more binades below the
row maximum gets weight 0 (``x >= 4096``, where release 1.2 cuts off at
``x >= 5632``; specification, section "Weights"). The change is made in the
metal and via layers of the release-1.2 layout (ECO ``eco/cutoff16``,
section "Release 1.3" of the README). What changes for you:

* Selection: only rows that hold key blocks in the band ``4096 <= x <
  5632`` below their maximum change. In release 1.2 such blocks weigh 32
  to 1 and are selected at thresholds near 1 (0xFF00 and above); in 1.3
  they weigh 0, so they are neither selected nor counted in the row total
  and the stop limit. Such a row sends fewer indices, so the gather engine
  fetches fewer key blocks. Index beats, their format and the handshake are
  unchanged; the smallest nonzero weight is 32.
* Timing views: take those of release 1.3, written from the patched layout
  and checked against signoff-12 (``bse``) and signoff-11 (``bse_1250``),
  38 of 38 within 2% of the period. They are written again because the
  netlist and the parasitics changed. ``make eco-view-files ECO=eco/cutoff16.tcl`` writes those of
  ``bse`` into ``build/eco/cutoff16/views``, with ``GRADE=1250`` those of
  ``bse_1250`` into ``build/eco/cutoff16/1250/views``; the GDS, netlist and
  parasitics there are the patched ones.
* Unchanged: pins, pin layers and edges, the outline, the abstract (the same
  file as release 1.2's; its checks passed 9 of 9 against the patched DEF
  for each level), the M7 reservation (the patch's M7 wires keep off the
  reserved tracks), the supply straps, the bump pattern, the port budgets,
  the clock arrivals and the figures of the sections below, except those
  in the table here.
* Masks: the revision changes V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6
  and M7, 12 masks. Every front-end layer, M1 and V7 to M9 are the same as
  in release 1.2 (``make eco-masks``, layer by layer on the two GDS files).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``bse``, 833 ps (signoff-12)
     - ``bse_1250``, 800 ps (signoff-11)
   * - Worst setup, functional, SS / TT / FF
     - +43.9 / +148.0 / +206.2 ps
     - +20.1 / +132.0 / +190.2 ps
   * - Worst hold, functional and shift, SS / TT / FF
     - +36.6 / +21.8 / +11.4 ps
     - +36.6 / +21.8 / +11.4 ps
   * - Worst setup, shift, SS / TT / FF
     - +164.7 / +261.2 / +312.5 ps
     - +144.7 / +241.2 / +292.5 ps
   * - Mean register arrival of ``clk``, SS / TT / FF
     - 237.8 / 172.1 / 135.4 ps
     - the same layout
   * - Static IR drop, VDD / VSS
     - 1.16% (7.28 mV) / 1.47% (9.28 mV)
     - 1.20% (7.57 mV) / 1.53% (9.66 mV)
   * - Power at SS on the workload
     - 72.0 mW
     - 74.9 mW

Hold inside the block keeps +11.4 ps at FF in both levels, above the 6 ps
kept for flat timing at the top. Release 1.3 is commit c81a826; its
release run, release-1.3 (``make release`` on a fresh clone with an empty
build folder), rebuilt the base byte-identical to release 1.2, applied the
ECO and ended in SIGNOFF PASS for both levels (``runs/release-1.3.rst``).

Release 1.2: one base with spare cells
--------------------------------------

The views of release 1.2 replace those of release 1.1 for both levels. Both
levels now come from one layout, the base of runs base-1, signoff-9 and
signoff-10: one GDS and one netlist, with 93 groups of spare cells placed
and tied in the base layers, so that a later fix can be made in the metal
and via layers alone (specification, sections "Spare cells" and "Metal-only
ECO"). What changes for you:

* Pins, pin layers and edges, the outline, the M7 reservation, the supply
  straps and the bump pattern are unchanged; the abstract's checks against
  the layout passed (9 of 9) for each level.
* The port budgets are unchanged: 333 ps and 417 ps at 833 ps for ``bse``,
  320 ps and 400 ps at 800 ps for ``bse_1250``.
* The timing arcs are the new base's: take the timing views of release 1.2,
  not those of 1.1. ``make view-files`` writes the views of ``bse`` into
  ``build/views`` and ``make GRADE=1250 view-files`` those of ``bse_1250``
  into ``build/1250/views``, each from the level's own constraints and
  checked against the level's sign-off (38 of 38 within 2% of the period).
* The spares are inside the abstract: it obstructs the block's area as
  before, and the spares add no pin. The netlist holds them (instances
  ``spare_g*``, gate outputs unconnected, inputs on the groups' tie cells);
  the spare flops are on the core scan chains, so the chain lengths are 552
  to 553 flops.

Figures of the base (the sections below give those of releases 1.0 and 1.1
where they are not restated here):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``bse``, 833 ps (signoff-10)
     - ``bse_1250``, 800 ps (signoff-9)
   * - Worst setup, functional, SS / TT / FF
     - +43.3 / +148.7 / +206.1 ps
     - +19.9 / +132.7 / +190.1 ps
   * - Worst hold, functional, SS / TT / FF
     - +36.6 / +21.8 / +11.4 ps
     - +36.6 / +21.8 / +11.4 ps
   * - Worst setup, shift, SS / TT / FF
     - +164.0 / +261.9 / +312.4 ps
     - +144.0 / +241.9 / +292.4 ps
   * - Mean register arrival of ``clk``, SS / TT / FF
     - 237.8 / 172.0 / 135.4 ps (one layout)
     - 237.8 / 172.0 / 135.4 ps
   * - Placed standard cells (final netlist)
     - 50,058, 1,209 of them spares (one layout)
     - 50,058, 1,209 of them spares
   * - SLVT share
     - 6.45%
     - 6.45%
   * - Static IR drop, VDD / VSS
     - 1.16% (7.28 mV) / 1.47% (9.28 mV)
     - 1.20% (7.57 mV) / 1.53% (9.66 mV)
   * - Power at SS on the workload
     - 72.0 mW (51.2 mW in the eight SRAMs, each at its Liberty power plus the specification's 3 mW; 3.5 mW in the clock)
     - 74.9 mW (53.2 mW in the eight SRAMs, each at its Liberty power plus 3.125 mW; 3.6 mW in the clock)

Hold inside the block keeps +11.4 ps at FF in both levels, above the 6 ps
kept for flat timing at the top.

Release 1.2 is commit 5f6ed78. Its release run, release-1.2 (``make
release`` on a fresh clone with an empty build folder), ended in SIGNOFF
PASS for both levels with every recorded figure equal to signoff-10's and
signoff-9's, and rebuilt the layout byte-identical (``runs/release-1.2.rst``).

Every figure names the run that gave it. The figures of the sign-off come
from signoff-7, the whole sign-off run (``make signoff RECORD=1``) on the
layout that make builds from commit e743613. No stage was rebuilt for it,
because no commit between aa31156 and e743613 changed an input of a stage
(they changed bench files, the pending list, run records and documents). The
layout is therefore the one that signoff-6 judged, and signoff-7 supersedes
signoff-5 and signoff-6 for every figure that it gives. The layout of
signoff-5 (commit b87cffa) differs from it only around the hold buffers of
the last repair stage, which loads the fast corner alone (it added 34 hold
buffers, resized 29 earlier ones, moved 28 hold buffers and one query slot
register by at most 4.3 um, and routed the nets at these cells again). The
signal pins, the supply straps and the clock tree's cells and connections
are the same in the final DEFs of both runs. The one figure of signoff-5
still given here, its hold at FF before that stage, names signoff-5
(section "Hold margin for flat timing"). Figures named after one of the
project's own checks (``make scan-flush``, ``make latency-sim``, ``make
check-reserved-tracks``) come from that check run on the final netlist or
DEF after signoff-7, in the same ``make signoff``. Pin and strap positions
are read from the final DEF and the abstract. Section "What is signed off"
gives the verdict of signoff-7.


What you receive
----------------

``make view-files`` collects the views in ``build/views`` from the final
stage of the layout flow. It runs the flow up to that stage first if its
inputs have changed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bse.gds``
     - Layout: the block's wires and the kit's cell layouts. The eight SRAMs are black boxes named after their masters (``fakeram7_64x256``, ``fakeram_256x128``), since the kit has no layout for them.
   * - ``bse.lef``
     - Abstract: outline, signal pins, the M8 and M9 supply straps of the final layout as supply pins, and obstructions on every layer, with the reserved M7 tracks left open.
   * - ``bse_SS.lib``, ``bse_TT.lib``, ``bse_FF.lib``
     - Timing views of the routed block at the kit's SS (0.63 V, 100 C), TT and FF corners.
   * - ``bse.v``
     - Final netlist, without tap and filler cells.
   * - ``bse.spef``
     - Parasitics of the routed block. The kit has one set of extraction rules, so this file serves every corner.
   * - ``bse_func.sdc``, ``bse_shift.sdc``
     - The block's constraints in the functional and scan shift modes, in ps and fF. Both source the sign-off command's ``sdc.tcl`` for the mean clock arrival, so a tool that reads them needs that file.

Each timing view is written in a place-and-route session of its own, with
only that corner's libraries loaded, from the final database and its
parasitics (four threads). With several corners in one session every view
would take the slow corner's clock-to-output, which hides hold at the top.
The views are written from ``constraints/views.sdc``. That file is the
functional constraints without the driving cell on the inputs and clocks,
because a model written with a driver counts it into every arc from that
port, and your top then counts its real driver a second time. The views
carry clock tree path arcs on ``clk`` and ``ring_clk``, setup and hold arcs
on every data input, setup arcs only on the resets, and clock-to-output arcs
on every output. The clock-to-output and clock tree path arcs carry none of
the block's derates, while the setup and hold arcs carry them. Your top must
therefore apply its own derates to the block's delay arcs, as it does to its
own cells (the block's own timing uses 5% on cells and nets and 10% on the
SRAMs' cell delays), and must not derate the setup and hold arcs again. The
model leaves out every exception written with ``-to``: in
``constraints/views.sdc`` these are the 833 ps bounds and the hold cuts
between ``clk`` and ``ring_clk``.

``make views`` builds the same files and then checks them. Any failure stops
make. The checks need the whole sign-off run of the same layout in
``build/signoff-full``, so ``make signoff`` runs the sign-off first, then
``make views``, then the project's own checks. The first check reads the
abstract against the final DEF:

* every third M7 track is reserved, all reserved tracks are open and every
  other M7 track is obstructed over the block's full height,
* the abstract's signal pins are those of the layout, shape for shape, each
  on the edge of its interface,
* every M8 and M9 supply strap of the layout is a pin shape of its net, and
  the rest of M8 and M9 is obstructed, with a clearance of 0.080 um around
  each pin. On the layout of signoff-7 the abstract has 46 ``VDD`` and 47
  ``VSS`` pins on M8 and 14 ``VDD`` and 15 ``VSS`` pins on M9.

The second check times each timing view in a top of its own. The top places
the block with every port on a top port of the same name, drives every input
with BUFx4_ASAP7_75t_R and loads every output as the sign-off does. It runs
the clocks propagated at 833 ps and 10 ns with 5% derates. It then checks
that the sign-off judged this layout (the hash of the final DEF must be
among the files that the sign-off run read), that each view loads without a
warning, that every port has its arcs and that no clock pulse or period
fails. Finally it compares each view with the sign-off's own timing of the
functional mode at that corner, within 16.7 ps (2% of the core period):

* the latest and earliest output times of every output,
* the setup and hold requirement of the worst bit of each input bus, and no
  input requiring less than the sign-off's worst path from it,
* the clock tree path range, which must contain the arrival of every
  register in the sign-off and centre on their mean arrival.

Each item prints ``pass`` or ``FAIL``. No figure of the views is quoted in
this document. The port and clock figures below are the sign-off's.


Placing the block
-----------------

Place the block unrotated (R0) or mirrored about the x axis (MX), so that
the key and query pins face the tensor engine and the reserved M7 tracks keep
their positions. A mirror about the y axis would move the reserved tracks off
the network bus's tracks. Put the point 0.016 um to the right of the block's
x origin on a bus track (see "M7 reservation").


Pins
----

The signal pins, by edge and layer, are listed below. Positions are pin
centres in um from the block's lower left corner, as the final DEF of
signoff-7 gives them. The abstract agrees with that DEF on all 741 signal
pins. No pin lies on the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, from the first position to the last
     - Span along the edge (um)
   * - west
     - M6
     - ``key_data[511]`` to ``key_data[256]``
     - y = 2.384 to 95.696
   * - west
     - M4
     - ``qry_data[127]`` to ``qry_data[64]``
     - y = 97.116 to 125.244
   * - west
     - M6
     - ``qry_ready``, ``qry_valid``, ``rst_n``, ``clk``, ``key_ready``, ``key_valid``
     - y = 125.776, 126.480, 127.120, 127.760, 128.464, 129.104
   * - west
     - M4
     - ``qry_data[63]`` to ``qry_data[0]``
     - y = 129.660 to 157.788
   * - west
     - M6
     - ``key_data[255]`` to ``key_data[0]``
     - y = 159.184 to 252.560
   * - east
     - M4
     - ``idx_data[0]`` to ``idx_data[47]``, then ``idx_ready``, ``idx_valid``
     - y = 87.996 to 163.692, then 165.324 and 166.908
   * - south
     - M5
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on to ``scan_out[4]``
     - x = 38.652 to 60.732
   * - south
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_shift``, ``ring_update``, ``ring_in``, ``ring_out``, ``scan_ring_in``, ``scan_ring_out``, ``scan_en``
     - x = 62.268, 62.940, 63.612, 64.284, 64.956, 65.628, 66.252, 66.924, 67.596
   * - south
     - M5
     - ``scan_in[5]``, ``scan_out[5]`` and so on to ``scan_out[17]``
     - x = 69.276 to 136.956

Within each span the bits run in order, so ``key_data[0]`` is the top key pin
and ``idx_data[0]`` the bottom index pin. Pin shapes are 0.070 um by
0.032 um on M6, 0.084 um by 0.024 um on M4 and 0.024 um by 0.084 um on M5,
each touching the block's edge. Key pins are on M6 because the query SRAMs
behind them block M1 to M4. Key bits are ordered to match the lanes: the
north half (``key_data[255:0]``) feeds lanes 0 to 31, the south half lanes
32 to 63.


Clocks
------

``clk`` is the core clock, 833 ps (1.2 GHz), with 25 ps of setup and 8 ps of
hold uncertainty. Drive it from the tensor engine's clock. ``ring_clk`` is
the settings ring clock, 10 ns (100 MHz), with 300 ps of setup and 8 ps of
hold uncertainty. ``ring_clk`` is asynchronous to ``clk``. Do not balance it
to ``clk``, and give the two clocks no timing relation at the top. The
constraints bound every path between the clocks within one core period
(833 ps, clock latency ignored) and check no hold between them. Every
crossing ends in a two-flop synchronizer or in a register loaded only while a
synchronized request holds its source still. Signoff-7's crossing check found
37 crossings, each of a listed kind: 2 from ``rst_n``, 1 from
``ring_rst_n``, 3 for the request, acknowledge and loaded flag, and 31 bits
of the holding register.

The clock trees reach 9,970 clock pins (9,962 flops and the eight SRAMs) in
signoff-7. The insertion delay of each clock, as signoff-7 timed it in the
functional mode, is given below. The view checks after signoff-7 read the
same mean, earliest and latest arrivals at every corner. An arrival is the
register clock pin's arrival midway between early and late. The port
budgets count from the mean arrival, and the largest deviation from the mean
is the sign-off's port skew. The scan shift mode gives the same arrivals.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean arrival (ps)
     - Earliest to latest (ps)
     - Spread (ps)
     - Largest deviation from the mean (ps)
   * - ``clk``
     - SS
     - 9,859
     - 247.9
     - 238.9 to 262.4
     - 23.5
     - 14.5 (limit 41.65)
   * - ``clk``
     - TT
     - 9,859
     - 178.0
     - 169.4 to 186.7
     - 17.4
     - 8.7 (limit 41.65)
   * - ``clk``
     - FF
     - 9,859
     - 139.1
     - 130.7 to 144.8
     - 14.1
     - 8.4 (limit 41.65)
   * - ``ring_clk``
     - SS
     - 103
     - 131.5
     - 130.7 to 132.4
     - 1.6
     - 0.9 (limit 500)
   * - ``ring_clk``
     - TT
     - 103
     - 94.0
     - 93.1 to 95.8
     - 2.7
     - 1.8 (limit 500)
   * - ``ring_clk``
     - FF
     - 103
     - 74.2
     - 73.2 to 76.0
     - 2.8
     - 1.8 (limit 500)

Spreads and deviations are taken from the unrounded arrivals. The worst clock
slew at TT in signoff-7 was 26.8 ps (limit 60 ps). Balance your ``clk``
tree so that the registers of the tensor and gather engines that talk to the
block see the edge at the block's mean arrival. The port budgets below
assume exactly that.


Resets
------

Both resets are active low, asynchronous at the port, and may be asserted at
any time and released in any order. Each enters a two-flop synchronizer in
its own clock domain, so your top needs no synchronizer of its own. Both
clocks must run during a reset. Outside a reset either clock may stop; the
landing bound of new settings then counts from the restart.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Also required
   * - ``rst_n``
     - 5 ``ring_clk`` periods and 16 ``clk`` cycles, whichever is longer (50 ns)
     - both clocks running
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods (40 ns)
     - ``ring_shift`` and ``ring_update`` any value while ``ring_rst_n`` is low (a shift or update at the first two ``ring_clk`` rising edges after it falls, three with a late resolution, may still be taken, and an update taken there may be sent to the core); held at 0 from the rise of ``ring_rst_n`` until the 4th ``ring_clk`` rising edge after it

The constraints bound each reset within one core period (833 ps, of which
333 ps are taken as lying outside the block) to its synchronizers and check
no hold on it. Signoff-7 left 142.9 ps of that bound on ``rst_n`` and
266.5 ps on ``ring_rst_n`` at SS. What each reset clears, the first access
after each and the time that new settings take to reach the core are given
in *Morehead-BSE block selector: interface*, section "Resets".


Port timing
-----------

Each budget is the part of the clock period that lies outside the block. It
counts from the clock edge at the block's registers (the mean arrival above)
and holds for both directions of a handshake. Your top meets a budget when
the following hold, counted from that edge:

* at an input, data arrives at the pin no later than the budget and changes
  no earlier than the edge,
* at an output, your path from the pin to your register, with its setup,
  takes no longer than the budget, and your register's hold is met by an
  output that changes at the edge.

The budgets, drivers and loads are those of the specification and of
``constraints/func.sdc`` and ``constraints/shift.sdc``:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside, functional mode
     - Budget outside, shift mode
     - Load assumed
   * - ``key_valid``, ``key_data``, ``qry_valid``, ``qry_data`` (in); ``key_ready``, ``qry_ready`` (out)
     - ``clk``
     - 333 ps
     - 2 ns
     - 4 fF on ``key_ready`` and ``qry_ready``
   * - ``idx_ready`` (in); ``idx_valid``, ``idx_data`` (out)
     - ``clk``
     - 417 ps
     - 2 ns
     - 10 fF
   * - ``ring_shift``, ``ring_update``, ``ring_in`` (in); ``ring_out`` (out)
     - ``ring_clk``
     - 5 ns
     - 2 ns
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 333 ps
     - 2 ns
     - 10 fF
   * - ``scan_ring_in``, ``scan_ring_out``
     - ``ring_clk``
     - 333 ps
     - 2 ns
     - 10 fF
   * - ``scan_en`` (in)
     - ``clk`` and ``ring_clk``
     - 333 ps
     - 2 ns
     - none
   * - ``rst_n``, ``ring_rst_n`` (in)
     - see "Resets"
     - 333 ps within the 833 ps bound
     - 333 ps within the 833 ps bound
     - none

The block assumes BUFx4_ASAP7_75t_R driving every input and clock in both
modes, a minimum delay outside of 0 ps on every port, and 10 fF on every
output in the shift mode. Cells and nets are derated by 5%, and the SRAMs'
cell delays by 10%.

The worst slack that signoff-7 reported at each port in the functional mode
follows. A positive slack is what the block leaves beyond the budget: an
input may arrive that much later (setup) or change that much before the edge
(hold), and an output leaves your path that much more of the period (setup)
or changes that much after the edge (hold). The sign-off reports the worst
path into each register, so a port whose paths all end on registers reached
by a worse path shows no slack of its own.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - ``key_valid``, ``key_data``
     - 31.0
     - 168.7
     - 245.4
     - 39.8
     - 19.9
     - 10.1
   * - ``key_ready``
     - 161.0
     - 252.4
     - 304.0
     - 246.2
     - 173.5
     - 131.9
   * - ``qry_valid``, ``qry_data``
     - 32.1
     - 176.9
     - 254.9
     - 37.3
     - 21.0
     - 12.0
   * - ``qry_ready``
     - 269.7
     - 339.0
     - 377.2
     - 159.3
     - 106.0
     - 75.5
   * - ``idx_ready``
     - 14.3
     - 138.6
     - 204.3
     - 119.6
     - 71.9
     - 46.5
   * - ``idx_valid``, ``idx_data``
     - 195.3
     - 260.3
     - 296.2
     - 111.3
     - 74.4
     - 52.9
   * - ``ring_shift``, ``ring_update``, ``ring_in``
     - 4,435.9
     - 4,520.9
     - 4,571.6
     - 65.9
     - 41.9
     - 28.3
   * - ``ring_out``
     - 4,468.4
     - 4,546.4
     - 4,590.3
     - 179.1
     - 119.5
     - 85.4
   * - ``scan_in``
     - 179.9
     - 280.0
     - 334.2
     - 51.1
     - 28.0
     - 15.3
   * - ``scan_out``
     - 138.1
     - 246.3
     - 306.3
     - 148.2
     - 96.1
     - 65.5
   * - ``scan_ring_in``
     - 9,219.7
     - 9,268.4
     - 9,296.8
     - 52.4
     - 29.6
     - 16.4
   * - ``scan_ring_out``
     - 9,095.2
     - 9,188.8
     - 9,241.7
     - 223.5
     - 146.4
     - 101.9
   * - ``scan_en``
     - 46.2
     - 164.6
     - 228.7
     - 46.2
     - 38.1
     - 29.8

``idx_ready`` into the threshold unit's skid buffer is the block's worst
setup path at SS, with 14.3 ps beyond its 417 ps budget in signoff-7.
``key_data[303]`` into a key register of lane 5 in cluster 4 is the block's
worst hold path at TT and FF (next section). The setup slacks of
``scan_ring_in`` and ``scan_ring_out`` come near the whole 10 ns period,
because their functional budget is 333 ps on a 10 ns clock.


Hold margin for flat timing
---------------------------

Flat timing of a block inside a top reads 4 to 6 ps less hold than the block
timed alone. The flow therefore repairs hold with 6 ps of margin, and 10 ps
more on the SRAM inputs, so that the block keeps at least 6 ps of hold at FF
for your flat timing.

Signoff-7 keeps that margin. Its worst hold over all three corners, in both
modes, was +10.1 ps at FF, from ``key_data[303]`` to
``u_scorer.gen_cluster[4].u_cluster.gen_lane[5].u_lane.key_reg[7]``.
Signoff-5, on the layout before the last repair stage, did not keep it. Its
worst hold at FF was 4.4 ps, from ``qry_data[71]`` to
``u_qbuf.gen_slot[3].beat_reg[71]``. That figure is signoff-5's, because
signoff-7 timed the layout after that stage. The flow's earlier routed
stages load the slow and fast corners in one session, and there the port
budgets count from one reference register for both corners, which read port
hold better than the sign-off does. The last routed stage,
``flow/hold_fast.tcl``, loads the fast corner alone, as the sign-off does,
and repairs hold in both modes with the 6 ps margin. On the layout of
signoff-6 and signoff-7 it added 34 cells.


Scan
----

The block has full scan with clock gating: 9,962 scan flops and 69 clock
gates. Its chains are stitched by location after placement and never cross
between clock domains, so they need no lock-up latch. ``make scan-flush`` on
the final netlist of signoff-7 traced the chains below and shifted a pattern
through all of them with no mismatch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Length
   * - 18 core chains
     - ``scan_in[i]`` to ``scan_out[i]``, i = 0 to 17
     - ``clk``
     - 547 flops on chains 0, 3, 7, 10 and 14, 548 on the others (9,859 in all)
   * - 1 ring chain
     - ``scan_ring_in`` to ``scan_ring_out``
     - ``ring_clk``
     - 103 flops

``scan_en`` drives the scan enable of every scan flop and the test enable of
every clock gate, in both domains (10,031 pins). Hold it at 0 in the
functional mode. The sign-off's equivalence and RTL checks compare the design
with ``scan_en`` at 0, and the constraints time it, with the functional
budget above, rather than fix it by case analysis. In the shift mode both
clocks run at 5 ns (200 MHz) and every scan port has 2 ns outside the block.
The scan flops have an inverting output only, so each link of a chain
inverts, and a chain of an odd length inverts from input to output. A
pattern generator must take the chain order and inversions from ``bse.v``.


Supply and power grid
---------------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are
vertical straps on M9, 1.600 um wide, on a 10.752 um pitch.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps
     - Strap centres (um)
     - Extent in y (um)
   * - ``VDD``
     - 14
     - x = 10.448 + 10.752 k, k = 0 to 13 (last at 150.224)
     - 2.151 to 252.729
   * - ``VSS``
     - 15
     - x = 5.072 + 10.752 k, k = 0 to 14 (last at 155.600)
     - 2.151 to 253.360

Below M9 a horizontal M8 mesh of 1.600 um straps repeats every 5.400 um for
each net, about half the M9 pitch, so that twice as many stacks rise from the
M5 straps to M8. It has 46 ``VDD`` straps at y = 6.860 + 5.400 k um
(k = 0 to 45) and 47 ``VSS`` straps at y = 4.160 + 5.400 k um (k = 0 to 46).
No M8 strap comes nearer than 2.188 um to the block's edge. M5 straps
(0.120 um, four pairs under each M9 pair, a 2.688 um pitch) join the M1 and
M2 rails to the mesh, and each SRAM has M5 straps of its own over its M4
supply stripes (0.120 um, a 3.072 um pitch). The stacks from M5 to M8 are one
cut wide and stand on kept M7 tracks, so no supply metal lies on a reserved
M7 track.

The abstract gives the M9 straps and the M8 straps as the supply pins (on
the layout of signoff-7: 14 ``VDD`` and 15 ``VSS`` pins on M9, 46 ``VDD`` and
47 ``VSS`` pins on M8), and obstructs the rest of M8 and M9 (0.080 um clear
of each pin). Your top
connects on M9 only, because the M8 straps stop inside the block. Connect in
one of two ways:

* Run the top's M9 straps over the block exactly on the block's straps, at
  the same pitch and offsets, so that each top strap overlaps a block pin of
  its own net.
* Land the supply bumps or the top's pad-layer vias on the block's M9 straps.

The block's IR figure assumes supply bumps as follows, with ideal supplies at
the points where each bump meets the M9 straps of its net. The points are
those of the sign-off configuration's power sources, and the flow's own
supply analysis lists the same ones. Each bump is a 16 um pad, and it feeds
every strap of its net whose centre lies under the pad, at points 4 um apart
along the strap (four points per strap). Positions are pad centres in um from
the block's lower left corner, in the R0 orientation. A grid position whose
pad would leave the block carries no bump.

.. list-table::
   :header-rows: 1

   * - Net
     - Bump centres (um)
     - Straps fed (centre x, um)
     - Feed points
   * - ``VDD``
     - x = 17, 67, 117 and y = 15, 65, 115, 165, 215 (15 bumps, 50 um pitch)
     - 10.448 and 21.200 (bumps at x = 17), 64.208 and 74.960 (x = 67), 117.968 (x = 117)
     - 100, at y = bump centre - 6, - 2, + 2 and + 6
   * - ``VSS``
     - x = 42, 92, 142 and y = 40, 90, 140, 190, 240 (15 bumps, offset by half a pitch)
     - 37.328 and 48.080 (bumps at x = 42), 91.088 (x = 92), 134.096 and 144.848 (x = 142)
     - 100, at y = bump centre - 6, - 2, + 2 and + 6

The other straps are fed only through the mesh. Under MX the pattern mirrors
with the block. A top that feeds the straps more sparsely, or at other
points, will see more drop inside the block than stated below.

The specification allows a static drop of 2% on each rail, at SS with 3 mW
per SRAM. The sign-off's IR check draws the current of its power figure: the
workload's power of every cell, with each SRAM at its own Liberty power plus
the specification's 3 mW (3.125 mW in level ``bse_1250``). The drops of the levels of a hierarchy add, so the 2% (12.6 mV of
0.63 V) is shared between the block and your top. The drop from your bumps to
the points above must fit in what the block leaves. Signoff-7's IR check,
with ideal supplies at the feed points and the power of the testbench's
sustained workload at SS (71.7 mW, 51.1 mW of it in the SRAMs), gave:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Worst point
     - Left for your top
   * - ``VDD``
     - 7.21 mV (1.14%)
     - ``u_sorter.u_sram_s0.u_ram``, at (148.672, 210.624) um
     - 5.39 mV (0.86%)
   * - ``VSS``
     - 9.28 mV (1.47%)
     - ``u_qbuf.u_sram_a1.u_ram``, at (18.785, 25.896) um
     - 3.32 mV (0.53%)

These figures are estimates, because the SRAMs draw only what their models
and the specification's 3 mW per macro state.


M7 reservation
--------------

The accelerator's network bus passes over the block on M7. Every third M7
track is reserved for it and carries no metal of the block. M7 runs
vertically, at a pitch of 0.064 um with 0.032 um wires.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - M7 tracks over the block
     - 2,487, at x = 0.016 + 0.064 n um, n = 0 to 2,486 (last at 159.120)
   * - Reserved tracks
     - 829, at x = 0.016 + 0.192 k um, k = 0 to 828 (last at 158.992)
   * - Tracks used by the block
     - 1,658, the two tracks between each pair of reserved ones and the two east of the last (x = 159.056 and 159.120 um)

The abstract leaves each reserved track open for 0.048 um on either side of
its centre, so a bus wire on it keeps the layer's 0.032 um spacing to the
obstruction. The tracks that the block uses are obstructed over its full
height. ``make check-reserved-tracks`` on the final DEF of signoff-7 found no
shape within 0.048 um of a reserved track among 15,358 signal shapes and
10,086 supply shapes on M7.

Only two things of your top may cross the block:

* network bus wires on M7, on the reserved tracks, one 0.032 um wire centred
  on each track,
* your supply on M9, on the block's M9 supply pins of the same net, or bumps
  and pad-layer vias landing on them.

M1 to M6 and M8 are obstructed over the whole block outside the pins, so a
bus wire may not drop a via into the block, and no other wire of your top may
pass over it.


SRAM timing views
-----------------

The SRAM macros have typical-only timing views. The constraints derate their
cell delays by 10% at every corner, twice the 5% of the other cells, and
every figure on a path through an SRAM is an estimate. In signoff-7 these
were the worst setup path inside the block at SS (16.5 ps, from
``u_estore.u_sram_e0.u_ram`` read data to ``u_softmax.saturate[1]``) and the
worst hold into an SRAM at FF (30.4 ps, into the write address of
``u_sorter.u_sram_s0.u_ram``). The SRAMs' share of the power and IR figures
is an estimate for the same reason. No port figure above passes through an
SRAM, since every output is driven from a flop and every reported input path
ends at a flop.


Placement blockages in front of the query stacks
------------------------------------------------

The floorplan puts a partial placement blockage, at most 30% cell density, in
front of the inner edge of each query SRAM stack:

.. list-table::
   :header-rows: 1

   * - Stack
     - Blockage, lower left to upper right (um)
   * - a0 over b0
     - (38.556, 193.488) to (47.410, 218.232)
   * - b1 over a1
     - (38.556, 36.672) to (47.410, 61.416)

The two banks of a stack share every write-data bit, and their read ports
face each other across the stack's inner edge. Each of the 256 write-data
nets and the 256 pairs of read-data nets therefore crosses that edge within a
few um of the SRAMs' pin face (x = 35.410 um). At full cell density there,
the first global route of the placement overflowed 3 M7 gcell edges at the
a0/b0 boundary (layout of commit a7ff135). With the blockages it showed none
(run record place-2). The blockages lie inside the block and change nothing at your top.
In a picture of the layout they are the two nearly empty rectangles just
east of the query SRAM column, level with the a0/b0 and b1/a1 boundaries.


Index port latency
------------------

``idx_valid`` and ``idx_data`` come from a registered skid buffer. The last
index of a row leaves at most 9,009 ``clk`` cycles after the row's last key
beat is accepted, while ``idx_ready`` is 1: 9 cycles until the row's last
estimate is written and 9,000 until its last index leaves. The testbench in
signoff-7 measured 7,327 cycles for a row of 1,024 key blocks with every
index selected, 16 cycles per estimate and 16,384 cycles from a full row's
first key beat to the next row's. ``make latency-sim`` on the final netlist
of signoff-7, without cell delays, wrote every estimate 8 cycles after its
last key beat and sent a row's last index at most 7,486 cycles after its last
estimate (seven rows). While ``idx_ready`` is 0 the selection waits once two
index beats wait at the port, and nothing is lost.


What is signed off
------------------

Signoff-7 ended in SIGNOFF PASS on the layout that make builds from commit
e743613::

    SIGNOFF PASS bse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every goal of the limits was measured and met. The five checks that did not
apply had nothing to judge:

.. list-table::
   :header-rows: 1

   * - Check
     - Why it did not apply
   * - ``frozen``
     - The configuration freezes nothing.
   * - ``antenna``
     - The kit has no antenna rules.
   * - ``rebuilt``
     - No rebuilt view is listed.
   * - ``levels``
     - The block contains no hardened block.
   * - ``record``
     - The run wrote its 16 figures to ``runs/signoff.csv`` instead of comparing them.

Those figures are recorded at commit ec781dd, and later runs are held to
them within 2%. The view checks (``make views``) and the project's own
checks (``make own-checks``) ran after the sign-off on the same layout, in
the same ``make signoff``, and all passed. The block is signed off at this
layout.

Release 1.0 is commit 966312f. Its release run, ``make signoff RELEASE=1``
on a fresh clone with an empty build folder, rebuilt the same layout (final
DEF and netlist byte-identical to signoff-7's) and ended in SIGNOFF PASS
with nothing open; every main figure equalled signoff-7's, and the view and
own checks passed (``runs/release-1.0.rst``). The README gives the targets
against the measured results and the known limits, so read it before you
rely on a figure here.

Signoff-7's worst slacks in the functional mode were +14.3 ps of setup at SS
(``idx_ready`` to ``u_thresh.skid_valid``) and +10.1 ps of hold at FF
(``key_data[303]`` to a lane key register). Its figures line gave 7,578 um2
of standard cells, 71.7 mW and 38,622 cells at synthesis. The worst slacks
per corner and mode follow. They are the slack check's figures for register
and input paths. The output paths are in the port table above.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - SS
     - TT
     - FF
   * - functional
     - setup
     - +14.3 ps
     - +138.6 ps
     - +204.3 ps
   * - functional
     - hold
     - +35.5 ps
     - +19.9 ps
     - +10.1 ps
   * - scan shift
     - setup
     - +142.9 ps
     - +247.5 ps
     - +302.4 ps
   * - scan shift
     - hold
     - +35.5 ps
     - +19.9 ps
     - +10.1 ps

In signoff-7 the static IR drop, DRC, LVS and the routing checks passed. The
DRC deck ran 258 rules on 84 of the die's 416 windows. It judged no marker,
and left 62,210 markers in 13 rules that stock blocks break too. The kit has
no LVS deck, so the sign-off traced the GDS's metal and vias to the cells'
pins and found no open or short (0 of 55,206 nets open). The router left no
violation. Figures from the flow's own stages are the place-and-route
tool's, not the sign-off's.


Speed grade 1.25 GHz (level ``bse_1250``)
-----------------------------------------

Level ``bse_1250`` is the same block at a core clock of 800 ps (1.25 GHz),
for a faster memory bin. Its RTL, outline (159.192 x 254.880 um), pin edges
and layers, M7 reservation, supply straps and bump pattern, modes, scan and
clock gating are those of level ``bse``, and every section above holds for
it except for the figures given here. ``make GRADE=1250 view-files`` writes
its views into ``build/1250/views`` under the same file names; take the
views of the grade you integrate, not a mix. Both levels are built from one
commit; each section above names the figures of ``bse``. Release 1.1 is
commit 2514feb: its release run, release-1.1 (``make release`` on a fresh
clone with an empty build folder), ended in SIGNOFF PASS for both levels
with every recorded figure equal to signoff-7's and signoff-8's
(``runs/release-1.1.rst``).

The figures of this section come from signoff-8, the whole sign-off run of
level ``bse_1250`` (``make GRADE=1250 signoff RECORD=1``) on the layout that
make builds from the flow's inputs of commit d7603f1, and from the view and
own checks that ran after it in the same make (``runs/signoff-8.rst``).

Clock and budgets
~~~~~~~~~~~~~~~~~

``clk`` is 800 ps with 25 ps of setup and 8 ps of hold uncertainty, as at
1.2 GHz. ``ring_clk`` stays 10 ns, and the shift mode stays 5 ns on both
clocks. Every crossing between the clocks, and each reset to its
synchronizers, is bounded within one core period, 800 ps. The budgets
outside keep the share of the period that they have at 1.2 GHz:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside, functional mode
     - Budget outside, shift mode
   * - ``key_*``, ``qry_*``
     - 320 ps (40%)
     - 2 ns
   * - ``idx_*``
     - 400 ps (50%)
     - 2 ns
   * - ``ring_*``
     - 5 ns
     - 2 ns
   * - ``scan_in``, ``scan_out``, ``scan_ring_in``, ``scan_ring_out``, ``scan_en``
     - 320 ps
     - 2 ns
   * - ``rst_n``, ``ring_rst_n``
     - 320 ps within the 800 ps bound
     - 320 ps within the 800 ps bound

Drivers, loads and derates are those of level ``bse``. The view files
``bse_func.sdc`` and ``bse_shift.sdc`` of each grade begin with the grade's
values of ``BSE_PERIOD_PS``, ``BSE_CORE_BUDGET_PS`` and
``BSE_GATHER_BUDGET_PS``, which the constraints read.

Mean register arrival
~~~~~~~~~~~~~~~~~~~~~

The port budgets count from these arrivals (signoff-8, functional mode; the
shift mode gives the same). Balance your ``clk`` tree to them when you
integrate this grade.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival (ps)
     - Earliest to latest (ps)
     - Largest deviation from the mean (ps)
   * - ``clk``
     - SS
     - 239.7
     - 231.8 to 251.5
     - 11.7 (limit 40)
   * - ``clk``
     - TT
     - 174.3
     - 166.8 to 183.0
     - 8.7 (limit 40)
   * - ``clk``
     - FF
     - 137.5
     - 128.7 to 145.6
     - 8.8 (limit 40)
   * - ``ring_clk``
     - SS
     - 155.5
     - 152.0 to 156.1
     - 3.5 (limit 500)
   * - ``ring_clk``
     - TT
     - 116.3
     - 115.5 to 117.2
     - 0.9 (limit 500)
   * - ``ring_clk``
     - FF
     - 93.9
     - 92.9 to 96.0
     - 2.0 (limit 500)

The tree is six to seven levels deep from ``clk`` to a register (buffers
and clock gates, ``scripts/clock_depth.py`` on the final netlist), one level
more than at 1.2 GHz; the worst clock slew at TT was 26.6 ps (limit 60 ps).

Port slack
~~~~~~~~~~

The worst slack at each port in the functional mode, beyond the budgets
above, in ps (signoff-8's timing tables, read as for level ``bse``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``key_valid``, ``key_data``
     - 96.7
     - 207.6
     - 265.2
     - 49.7
     - 31.5
     - 19.1
   * - ``key_ready``
     - 279.5
     - 331.9
     - 363.0
     - 136.6
     - 95.1
     - 71.4
   * - ``qry_valid``, ``qry_data``
     - 53.7
     - 191.0
     - 255.2
     - 46.6
     - 30.7
     - 18.0
   * - ``qry_ready``
     - 257.1
     - 325.0
     - 365.1
     - 152.0
     - 98.3
     - 69.1
   * - ``idx_ready``
     - 25.4
     - 131.5
     - 191.0
     - 70.6
     - 40.4
     - 24.0
   * - ``idx_valid``, ``idx_data``
     - 197.2
     - 253.8
     - 287.7
     - 112.6
     - 75.0
     - 54.8
   * - ``ring_shift``, ``ring_update``, ``ring_in``
     - 4,349.6
     - 4,464.7
     - 4,527.2
     - 77.7
     - 49.9
     - 33.8
   * - ``ring_out``
     - 4,390.7
     - 4,497.6
     - 4,556.0
     - 240.5
     - 163.0
     - 117.2
   * - ``scan_in``
     - 225.8
     - 301.6
     - 341.5
     - 48.6
     - 27.5
     - 13.5
   * - ``scan_out``
     - 170.4
     - 268.5
     - 321.6
     - 154.6
     - 101.8
     - 72.9
   * - ``scan_ring_in``
     - 9,228.0
     - 9,277.4
     - 9,306.8
     - 55.5
     - 30.0
     - 15.5
   * - ``scan_ring_out``
     - 9,071.6
     - 9,176.0
     - 9,235.6
     - 256.4
     - 168.7
     - 118.5
   * - ``scan_en``
     - 25.8
     - 143.1
     - 205.2
     - 46.1
     - 38.0
     - 30.9

``idx_ready`` into the enable of the index unit's clock gate
(``u_thresh.u_gate_index``) is the grade's worst setup path at every corner:
+25.4 ps at SS beyond its 400 ps budget. The gate sits high in the tree, so
its clock arrives about 100 ps before the mean register arrival from which
the budget counts. ``rst_n`` keeps 138.6 ps of its 800 ps bound at SS, and
``ring_rst_n`` 227.2 ps. The timing views of the grade agree with the
sign-off within 16.0 ps (2% of 800 ps) at every corner: ``make views`` timed
each in a generated top, 38 of 38 checks passed, and the abstract passed 9
of 9.

Figures of the grade
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bse_1250`` (signoff-8)
     - ``bse`` (signoff-7), for comparison
   * - Worst setup, functional, SS / TT / FF
     - +25.4 / +131.5 / +191.0 ps
     - +14.3 / +138.6 / +204.3 ps
   * - Worst hold, functional, SS / TT / FF
     - +38.6 / +22.4 / +10.7 ps
     - +35.5 / +19.9 / +10.1 ps
   * - Worst setup, shift, SS / TT / FF
     - +138.6 / +238.2 / +288.3 ps
     - +142.9 / +247.5 / +302.4 ps
   * - Worst hold, shift, SS / TT / FF
     - +38.6 / +22.4 / +10.7 ps
     - +35.5 / +19.9 / +10.1 ps
   * - Worst hold path at FF
     - scan path, lane key register ``key_reg[7]`` (cluster 3, lane 0) to query slot 1 ``beat_reg[21]`` SI
     - ``key_data[303]`` to a lane key register
   * - Placed standard cells (final netlist)
     - 49,483 (39,223 at synthesis)
     - 49,946 (38,622 at synthesis)
   * - SLVT share (``make slvt-share``)
     - 4.32%
     - 5.98%
   * - Static IR drop, VDD / VSS
     - 1.20% (7.55 mV) / 1.53% (9.62 mV)
     - 1.14% (7.21 mV) / 1.47% (9.28 mV)
   * - Power at SS on the workload
     - 74.5 mW (53.2 mW in the eight SRAMs, each at its Liberty power plus 3.125 mW)
     - 71.7 mW (51.1 mW in the eight SRAMs, each at its Liberty power plus the specification's 3 mW)
   * - M7 overflow, both global routes
     - 0 and 0
     - 0 and 0
   * - Estimate latency, final netlist
     - 8 cycles (bound 9)
     - 8 cycles (bound 9)
   * - Last index after the last estimate, final netlist
     - 7,486 cycles (bound 9,000)
     - 7,486 cycles (bound 9,000)

Hold inside the grade keeps +10.7 ps at FF, above the 6 ps kept for flat
timing at the top (section "Hold margin for flat timing"). The latency
figures are in clock cycles, from zero-delay simulation of the final
netlist, so they hold at either period. The top-level owner's steps of
level ``bse`` hold for the grade with these figures: balance ``clk`` to the
arrivals above, meet the budgets of this section, and supply the block
through the M9 straps with the bump pattern that the IR figure assumes.
