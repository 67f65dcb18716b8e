eco-rehearsal-1: two metal-only patches on the release-1.2 base
================================================================

Run
---

Each patch was applied to the base of signoff-9 (``build/pnr``, run
base-1) on its own, with ``make eco ECO=ecos/NAME.tcl`` and then
``make eco-checks ECO=ecos/NAME.tcl``; each patched layout was then judged
by ``signoff run -j 4 signoff/bse_1250_eco.toml -D eco=NAME --only
frozen,equiv,lvs,drc,timing --out build/eco/NAME/signoff``. The base's
folder was only read: its final DEF and netlist kept their md5s. Neither
patch is released; they change no function.

The patches (``ecos/``), both in the threshold unit, next to its product
register and 11.9 to 16.3 um from spare group 036 (to the group's farthest
member). The targets were chosen by their timing in the base, in the flow's
timing of the final layout, so that the touched paths have at least 50 ps
of setup slack at SS and 30 ps of hold slack at FF (finding SR-3):

* R-A (``ecos/ra_thresh_nand.tcl``): NAND2 ``_71057_`` (inputs from
  ``u_thresh.product[20]`` and ``_71052_``, one load ``_71059_/A2``) is
  re-implemented by ``spare_g036_nand2_0``, which takes both inputs and the
  load; ``_71057_`` keeps its inputs and has no load. Through the gate in
  the base: setup +411.8 ps (Y), +559.2 ps (A), +411.8 ps (B) at SS; hold
  +54.2, +54.2, +73.1 ps at FF.
* R-B (``ecos/rb_thresh_clone.tcl``): the clock-gated register
  ``u_thresh.product[17]`` is cloned into ``spare_g036_flop_0``, which takes
  four of its seven logic loads. The hold mux on the gate's enable
  (``_12798_``, of ``u_thresh.u_gate_product``) is built from
  ``spare_g036_inv_0``, ``inv_1`` and ``aoi22_0``:
  ``D = AOI22(en, INV(d), INV(en), QN)``. Through the register in the
  base: QN +200.7 ps setup at SS, +41.2 ps hold at FF; D +189.1 and
  +61.9 ps; the gate's enable +462.4 and +85.1 ps.

The stage
---------

==========================  ====================  ====================
Step                        R-A                   R-B
==========================  ====================  ====================
spares used                 1                     4 (flop, two INV,
                                                  AOI22)
edits                       5                     17
nets touched and rerouted   5                     9
untouched nets held         54,366 (930,232       54,364 (930,173
                            shapes)               shapes)
router violations           0                     0
antenna nets                0                     0
untouched nets differing    0 of 54,366           0 of 54,364
components, fill, pins,     identical             identical
blockages, supply wiring
M7 reserved tracks          3 of 3 pass           3 of 3 pass
round time                  59.3 s                50.4 s
==========================  ====================  ====================

Nets rerouted, with the pins they gained (+) and lost (-):

* R-A: ``eco_ra_y`` (new: ``spare_g036_nand2_0/Y``, ``_71059_/A2``),
  ``spare_g036_lo`` (-nand2_0 A and B), ``_09573_`` (+nand2_0/A),
  ``_41846_`` (+nand2_0/B), ``_41851_`` (-``_71059_/A2``; left with its
  driver alone).
* R-B: ``eco_rb_en_n``, ``eco_rb_d_n``, ``eco_rb_d`` (new), ``spare_g036_hi``
  (-inv_0/A, -inv_1/A), ``spare_g036_lo`` (-aoi22_0 A1, A2, B1, B2,
  -flop_0/D), ``_12798_`` (+aoi22_0/A1, +inv_0/A), ``_42130_`` (+inv_1/A),
  ``scan_spare_g036_flop_0_qn`` (+``_71044_/B``, ``_71045_/A``,
  ``_71332_/A``, ``_71339_/A``, +aoi22_0/B2), ``_09570_`` (the four loads
  off).

Layers whose shapes changed (shapes removed / added, from the stage's
comparison); no other layer changed:

=====  ===========  ===========
Layer  R-A          R-B
=====  ===========  ===========
V1     7 / 7        20 / 22
M2     13 / 12      29 / 23
V2     7 / 11       19 / 19
M3     7 / 18       17 / 30
V3     1 / 15       4 / 26
M4     1 / 18       3 / 28
V4     0 / 12       2 / 17
M5     0 / 7        1 / 19
V5     -            0 / 6
M6     -            0 / 3
=====  ===========  ===========

The comparison was seen failing: on a copy of R-A's DEF with one point of
the untouched net ``net1009`` moved by 72 nm it printed ``1 untouched nets
differ from the base: net1009`` and ``eco_compare: FAIL`` (exit 1).

Timing of the touched nets
--------------------------

Worst setup at SS and hold at FF through each touched net, in ps, from the
stage's own timing (extracted, one session per layout; the base timed the
same way):

==============================  ==================  ==================
Net                             base (SS / FF)      patched (SS / FF)
==============================  ==================  ==================
R-A ``_09573_``                 +224.0 / +32.9      +207.7 / +39.4
R-A ``_41846_``                 +366.7 / +72.5      +346.6 / +75.9
R-A ``_41851_`` (old output)    +366.7 / +55.7      no load
R-A ``eco_ra_y`` (new output)   -                   +346.6 / +66.8
R-B ``_12798_`` (enable)        +281.3 / +88.4      +250.0 / +79.8
R-B ``_42130_`` (d)             +143.2 / +63.9      +56.7 / +58.2
R-B ``eco_rb_d`` (clone's D)    -                   +56.7 / +58.2
R-B ``_09570_`` (register QN)   +157.9 / +44.3      +189.8 / +31.5
R-B clone's QN                  +663.1 / +18.7      +461.0 / +45.8
==============================  ==================  ==================

The worst hold through ``_09573_`` in the base (+32.9 ps) and through the
spare flop's QN (+18.7 ps) are scan links: the base's chain link from the
spare flop to ``u_thresh.sum_record[16]`` SI, which the patch does not
change, gained hold from the added load. The clone's D path, through the
inverter and the AOI22 and timed on the ungated clock, keeps +56.7 ps of
setup at SS. The whole design's worst figures in the stage's timing are the
base's in both patches (SS setup +18.2 ps, FF hold +12.4 ps).

Sign-off of the patched layouts
-------------------------------

Each run ended ``SIGNOFF PARTIAL`` (``--only`` leaves the rest of the
checks out) with all of its 12 checks passing: equiv, frozen, lvs, drc,
and the timing group's parasitics, corners, slack, clocks, electrical, sdc,
constrained and exceptions. R-A took 1,250 s and R-B 1,258 s at four jobs,
most of it in drc.

==============================  =============================  =============================
Check                           R-A                            R-B
==============================  =============================  =============================
frozen                          8 of 8: base_layers, pins,     8 of 8, the same
                                outline, ports and layers V7,
                                M8, V8, M9 with 0 changes
frozen figures                  cells added 0, removed 0,      cells added 0, removed 0,
                                resized 0, moved 0; nets       resized 0, moved 0; nets
                                rerouted 5                     rerouted 9
equiv (against the base's       52 of 52 outputs, 10,010 of    52 of 52 outputs, 10,070 of
synthesized netlist,            10,010 registers' next         10,070 registers' next
``scan_en`` = 0)                states proved                  states proved (the clone and
                                                               its hold mux included)
lvs                             7 of 7: 0 shorts, 0 of 54,373  7 of 7: 0 shorts, 0 opens
                                nets open
drc                             0 judged markers               0 judged markers
setup, func, SS / TT / FF       +19.9 / +132.7 / +190.7 ps     +19.9 / +132.7 / +190.7 ps
hold, func, SS / TT / FF        +36.6 / +21.8 / +11.4 ps       +36.6 / +21.8 / +11.4 ps
==============================  =============================  =============================

The worst slacks are the base's (signoff-9: setup +19.9 ps at SS, hold
+11.4 ps at FF, on the same paths). The sign-off's endpoint tables
(``scripts/slack_delta.py --changed 1``, base signoff-9 against the patched
run) show the endpoints whose slack moved by 1 ps or more:

* R-A, setup at SS: one endpoint, ``u_thresh.product[21]`` SI from
  ``product[20]`` (+619.2 to +601.7 ps: the added load on ``_09573_``).
  Hold at FF: ``product[21]`` SI +32.5 to +38.9 ps and ``product[20]`` D
  +58.0 to +64.9 ps.
* R-B, setup at SS: 18 endpoints, the lowest ``u_thresh.product[17]`` D
  (+149.4 to +131.0 ps), the threshold unit's ``step`` registers and its
  product gate's enable (about -31 ps, to +257.1 ps and more: the enable
  net now also reaches group 036, 9 to 13 um away), and the new endpoint,
  the clone's D, at +64.6 ps. Hold at FF: ``product[16]`` SI +44.0 to
  +31.2 ps (the register's QN lost four loads), ``product[17]`` D +63.6 to
  +57.1 ps, the spare flop's chain link to ``sum_record[16]`` SI +18.3 to
  +45.3 ps, and the clone's D at +57.6 ps.

Own checks of the patched layouts
---------------------------------

``make eco-checks`` on each patch:

* scan flush: PASS, 19 chains, 10,055 flops (both);
* spare check, with the patch's ``used_spares.txt``: PASS. R-A reports
  ``spare_g036_nand2_0`` as logic (A ``_09573_``, B ``_41846_``, Y
  ``eco_ra_y``); R-B reports the flop (D ``eco_rb_d``, QN
  ``scan_spare_g036_flop_0_qn``, CLK on the core tree, SE and SI as in the
  base), both inverters and the AOI22 as logic. In both, group 036 is
  incomplete and 92 of 93 groups complete; the largest distance to the
  nearest complete group is 23.79 um (``_72866_`` to group 028, bar 25 um),
  and no cell is left without a complete group within the bar; 903 cells
  have one complete group within it, where the base had two;
* reserved tracks: 3 of 3 pass.

Result
------

Both rehearsals passed: the stage routed only the patches' nets, every
other net, the clock nets among them, kept the base's wiring, and the
patched layouts passed the frozen, equivalence, LVS, DRC and timing checks
of the sign-off command and the own checks. The spare plan needed no
change.
