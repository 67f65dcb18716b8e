eco-cutoff16-1: the release-1.3 ECO on the release-1.2 base
===========================================================

What was run
------------

On the release-1.2 base in ``build/pnr`` (final DEF MD5
5efe4498b0fad86cb48a4b7942226faa, final netlist MD5
6ca22385656d27f30bbe00e17c431532; ``make check-base`` passed), at commit
cdf6d1b:

* ``make eco-src ECO=eco/cutoff16.tcl``: the source patch applied to a copy of
  ``rtl/``, ``model/`` and ``tb/`` in ``build/eco_src/cutoff16``, the copy's
  model tests (45 of 45 pass), the copy's cases written (seven cases, the
  new ``cutoff_band`` among them), both design files checked.
* ``make eco-synth ECO=eco/cutoff16.tcl``: the copy's RTL synthesized as the
  base was: 39,082 cells (the base's synthesis: 39,223), 9,962 registers.
* ``make eco ECO=eco/cutoff16.tcl``: the layout patch on the routed base.
* ``make eco-case-on-base``, ``make eco-checks``, both levels' view files.

The change
----------

Weight 0 from 16 binades below the row maximum (``x >= 4096``) in place of
22 (``x >= 5632``); specification, section "Weights". In each of the four
exponent units ``u_softmax.g_lane[L].u_exp2``: ``final_zero <= base_zero |
base_shift[4]``. The base's ``final_zero`` flop stores the flag itself (its D
is an inverter of ``base_zero``'s QN), so the OR is a NAND2 of the QN nets
of ``base_zero`` and ``base_shift[4]`` into ``final_zero``'s D. The five
registers involved share the softmax's gated clock.

Tests first
-----------

* The copy's model tests on release 1.2's model (``model/bse_model.py`` with
  the patched ``test_bse_model.py``): 45 tests, 1 failure,
  ``test_cutoff_at_16_binades``: ``AssertionError: 5632 != 4096``. On the
  patched model: 45 of 45 pass. The new test checks by hand x = 4,095 (32),
  4,096, 5,631 and 5,632 (0), every x from 4,096 to 5,631 (0) and the
  smallest nonzero weight (32); the hand-worked test gains x = 3,840 (64). It
  was first written with 63 for x = 3,840 and failed on the patched model; 64
  (``2^22 >> 16``) is right.
* The new case ``cutoff_band``: four rows below one row maximum: 3 blocks at
  x = 0, 4,096, 4,097 and threshold 0xFFFF; 8 blocks at x = 0, 4,095, 4,096,
  4,100, 5,000, 5,631, 5,632, 8,000 and 0xFFFF; 40 blocks, one at x = 0 and
  39 drawn from 4,096 to 4,351, at 0xFFF0; 301 blocks at x = 0, 4,095 and
  299 drawn from 4,096 to 4,127, at 0xFF00. Under release 1.2's cutoff the
  model selects 2, 4, 14 and 28 blocks; under release 1.3's, 1 each. The
  other six cases give the same files under both cutoffs, so only this case
  tells the two apart in the cases run.
* ``make eco-case-on-base ECO=eco/cutoff16.tcl``: the copy's bench on
  release 1.2's RTL with the new case alone (26 s)::

      BENCH FAIL at cycle 681 (567.273 ns): index beat 1: expected {row_seq 0, last 1, weight 2097152, index 0}, seen {row_seq 0, last 0, weight 2097152, index 0}
      eco-case-on-base: PASS: the new cases fail on the RTL of design.json at a mismatching index beat

  The first row's first index carries ``last`` under the new cutoff; release
  1.2's RTL goes on to the block at x = 4,096.
* The same target on the copy's RTL (``ECO_CASE_DESIGN=eco/cutoff16.json``)
  fails as it must: ``BENCH PASS``, then ``eco-case-on-base: FAIL: the new
  cases pass on the RTL of eco/cutoff16.json``.
* The sign-off command on ``signoff/bse_1250_cutoff16.toml``, ``--only
  lock,design,bench``: 2, 14 and 15 items passed; the bench runs the new case
  in its ``test=cases`` run on the copy's RTL.

Choice of the spare group
-------------------------

The twelve flops stand at x 94.6 to 111.6 um, y 121.0 to 145.5 um. Six
groups within about 25 um were each tried with the whole patch in the ECO
stage (0.6 to 1 minute each). The stage's flow timing of the routed layout
gives the worst path through any touched net: setup at SS at 800 ps and
hold at FF.

=====  ===============  ===========  ==========  ==================================================
Group  Centre (um)      Worst setup  Worst hold  Worst hold endpoint
=====  ===============  ===========  ==========  ==================================================
041    (90.3, 138.5)    +517.8 ps    +27.0 ps    ``u_softmax.weight_limit[32]`` SI
033    (90.3, 116.4)    +447.1 ps    +27.7 ps    lane 0 ``final_shift[4]`` D
042    (112.3, 138.5)   +464.8 ps    +30.9 ps    ``u_softmax.weight_limit[32]`` SI
049    (90.3, 160.4)    +440.9 ps    +30.9 ps    lane 3 ``final_shift[2]`` SI
040    (68.3, 138.5)    +456.9 ps    +35.7 ps    ``u_softmax.weight_limit[32]`` SI
034    (112.3, 116.4)   +433.8 ps    +38.3 ps    lane 0 ``final_shift[4]`` D
=====  ===============  ===========  ==========  ==================================================

Group 034 keeps every touched path above 50 ps of setup at SS and 30 ps of
hold at FF (finding SR-3's bar, which the specification's section
"Metal-only ECO" keeps for every ECO). The worst holds lie on paths that the
base already had from the QN nets to scan inputs or to ``final_shift``,
at +13.4 to +26.6 ps in the base: the NAND2's input pin and wire add delay
there. One group builds all four ORs (finding CR-1), so no second group was
taken.

The stage
---------

``make eco ECO=eco/cutoff16.tcl`` (8 threads), round 37.1 s: patch 0.5 s,
route 4.6 s, splice 3.3 s, compare 4.6 s, reserved tracks 8.7 s, finish
4.5 s, base timing 2.8 s, GDS 8.0 s.

* Spares used: ``spare_g034_nand2_0`` (lane 0), ``spare_g034_nand2_1``
  (lane 2), ``spare_g034_aoi22_0`` (lane 1), ``spare_g034_aoi22_1`` (lane 3);
  the AOI22s keep B1 and B2 on ``spare_g034_lo``.
* 20 edits; 17 nets touched and rerouted: the four new nets
  ``eco_cutoff_zero_0`` to ``_3``, the eight QN nets (``_09937_``,
  ``_03245_``, ``_09939_``, ``_03337_``, ``_09938_``, ``_03291_``,
  ``_09940_``, ``_03383_``), the group's low tie net, and the four nets
  ``_42879_`` to ``_42882_`` that the inverters ``_72047_`` to ``_72050_``
  drive.
* Untouched nets: 54,357 compared with the base, 0 differ; 625,198
  components, 743 pins, 831 blockages, 2 special nets, all equal.
* Shapes removed / added per layer: V1 20/20, M2 36/29, V2 26/32, M3 23/53,
  V3 5/50, M4 4/73, V4 2/69, M5 1/109, V5 0/46, M6 0/31, V6 0/16, M7 0/9;
  nothing on V7 to M9.
* Router: 0 violations, 0 wiring faults, 0 antenna nets on the whole
  layout. Reserved tracks 3 of 3 pass (15,635 signal shapes on M7, none
  within 0.048 um of a reserved track).

The outputs left with a driver alone: each inverter ``_72047_`` to
``_72050_`` that drove a ``final_zero`` D keeps its place and its input (a
load of ``base_zero``'s QN). Its output net loses its one load; the stage
touches it, removes its wires and leaves the net with the inverter's output
pin alone (the compare step lists ``_42879_: 1 pins
-u_softmax.g_lane[0].u_exp2.final_zero$_DFF_P_/D``). The sign-off command's
routing check passed on the patched layout (6 of 6 items, 305 s) and its
structure check passed (6 of 6) in a run of ``--only
frozen,equiv,rtl,structure,routing,crossings,goals`` on
``signoff/bse_1250_cutoff16.toml``; equiv (6 of 6), rtl (6 of 6) and
crossings (8 of 8) passed in the same run. Its frozen item failed there only
because the ECO stage was run again while it read the DEF ("there is no file
build/eco/cutoff16/bse_eco.def"); the stage's second output was identical
(MD5 of DEF and netlist unchanged), and ``--only frozen,faults`` then passed
frozen 8 of 8 and the five faults that run outside a release.

Touched paths, before and after
-------------------------------

The stage times the patched layout and, in a session of the same kind, the
base (flow timing with the flow's extraction, 800 ps constraints). Worst
slack through each touched net, in ps:

====================  =============  =============  ===============  ===============
Net                   Setup SS base  Setup SS ECO   Hold FF base     Hold FF ECO
====================  =============  =============  ===============  ===============
eco_cutoff_zero_0     new            +526.4         new              +62.0
eco_cutoff_zero_2     new            +518.8         new              +60.4
eco_cutoff_zero_1     new            +433.8         new              +85.4
eco_cutoff_zero_3     new            +447.8         new              +80.8
_09937_ (lane 0)      +611.0         +528.9         +19.7            +40.4
_03245_ (lane 0)      +622.9         +526.4         +19.4            +38.3
_09939_ (lane 2)      +624.1         +518.8         +23.0            +44.0
_03337_ (lane 2)      +603.5         +525.4         +24.6            +41.2
_09938_ (lane 1)      +601.9         +433.8         +25.4            +54.4
_03291_ (lane 1)      +614.3         +438.0         +26.6            +54.9
_09940_ (lane 3)      +621.1         +449.0         +13.4            +47.2
_03383_ (lane 3)      +610.4         +447.8         +18.1            +50.0
_42879_ to _42882_    +601.9 to      no path        +20.9 to +30.4   no path
                      +628.1
spare_g034_lo         no path        no path        no path          no path
====================  =============  =============  ===============  ===============

Whole block in the same sessions: SS setup +18.2 ps (base) and +17.7 ps
(ECO); FF hold +12.4 ps in both. The sign-off figures are in
``runs/signoff-11.rst`` and ``runs/signoff-12.rst``.

Own checks of the patched layout
--------------------------------

``make eco-checks ECO=eco/cutoff16.tcl`` (30 s), all pass:

* scan flush: 19 chains, 10,055 flops;
* spares with the used spares: 1,209 spares, DEF and netlist agree, the
  four used spares judged as logic, 92 of 93 groups complete, share 2.42%,
  largest distance to a complete group 23.41 um (``_49851_`` to g035, bar
  25 um); for information 2,182 cells have one complete group within 25 um,
  none has none;
* reserved tracks 3 of 3; SLVT 6.45% of 50,058 cells;
* four-state reset check on the copy's RTL and the patched netlist;
* latency on the patched netlist with the copy's RTL and bench model: 7
  rows, estimates 8 cycles after the last key beat (bound 9), last index at
  most 7,486 cycles after the last estimate (bound 9,000);
* M7 overflow of the stage's global route: 1,658 of 2,487 tracks kept, 0
  overflow on every layer;
* masks (``scripts/compare_masks.py``, 7.5 s): 32 layers identical, 13 with
  shapes that differ; M1 has 18 via landing pads removed and 18 added with
  the same geometry, so its mask is unchanged; ``PASS: 12 layers differ: V1
  M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7``. Layer 31/0 (the two partial placement
  blockages, which the GDS writer streams and the kit's map does not name)
  is identical in both files.

The mask comparison was seen to fail on damaged copies of a patched GDS: one
0.2 um square added on Gate gave ``compare_masks: FAIL: front end layer Gate
(7/0) differs``, and one on M8 ``FAIL: supply layer M8 (80/0) differs``.
