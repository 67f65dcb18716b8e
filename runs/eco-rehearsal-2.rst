eco-rehearsal-2: the two rehearsal patches on the release-2.0 base
==================================================================

Run
---

Each patch was applied to the base of run base-2 (``build/pnr``, the layout
of signoff-13 and signoff-14) on its own, at commit f4f6633, with ``make eco
ECO=eco/NAME.tcl`` and then ``make eco-checks ECO=eco/NAME.tcl``; each
patched layout was then judged by ``signoff run -j 4 signoff/LEVEL_eco.toml
-D eco=NAME --only frozen,equiv,lvs,drc,timing --out
build/eco/NAME/signoff-LEVEL`` for both levels, ``bse_1250`` and ``bse``.
The equivalence check of those configurations proves the patched netlist
against ``build/synth/bse.v``, the new synthesis. The base's folder was only
read. Neither patch is released; they change no function.

Targets by query
----------------

Release 1.2's patches named cells and nets by the numbers that synthesis
gives them. On base-2 those names point elsewhere: ``_71057_`` (R-A's NAND2)
is an INVx1 with input ``_09615_``, ``_71059_`` (its load) does not exist,
``_12798_`` (R-B's gate enable) feeds ``u_thresh.skid_data[0]``'s logic, and
``_42130_`` (R-B's data) joins three unrelated gates. The patches now find
their targets with the stage's queries (``eco/README.rst``), which printed:

* R-A: ``query: register u_thresh.product[20] is
  u_thresh.product\[20\]$_DFFE_PP_``; its QN is on ``_09573_``, whose one
  NAND2 load is ``_70764_`` (inputs ``_09573_`` and ``_41729_``, output
  ``_41734_`` with one load, ``_70766_/A2``).
* R-B: register ``u_thresh.product[17]`` with D on ``_42020_`` and QN on
  ``_09570_``; the gate ``u_thresh.u_gate_product.u_cell`` with ENA on
  ``_12796_``; five logic loads on the QN, of which one (``remap8280/C``) lies
  nearer to the spare flop than to the register and moves to the clone.

A query fails unless it finds exactly what it asks for. It was seen failing
once: before the register query escaped the brackets that the layout keeps in
bus names, R-A stopped with ``eco: register u_thresh.product[20]: 0
instances match ()`` and the stage exited 1.

Group by the timing bar
-----------------------

The spare groups nearest to each target on the new placement (to the
group's farthest member): R-A, group 027 at 12.0 um and group 035 at 13.9
um; R-B, group 027 at 14.0 um and group 035 at 21.4 um. Group 036, which
release 1.2's rehearsal used, lies 33.1 um from R-A's gate. Both nearest
groups were tried with each patch; the worst touched path in the stage's
timing (extracted, SS setup at 800 ps and FF hold; bar 50 ps and 30 ps):

=========  ===============================  ===============================
Patch      group 027                        group 035
=========  ===============================  ===============================
R-A        +178.2 ps setup, +41.9 ps hold   +171.7 ps setup, +44.5 ps hold
R-B        +66.3 ps setup, +37.1 ps hold    +65.8 ps setup, +40.0 ps hold
=========  ===============================  ===============================

Both pass with either group; group 027, the nearer, is in both patches.
R-A's worst hold is ``_09573_`` to ``u_softmax.row_total[26]`` SI (+33.5 ps
in the base); R-B's worst setup is the clone's D through the inverter and the
AOI22 (``_42020_`` to ``spare_g027_flop_0`` D, +66.3 ps), its worst hold the
spare flop's own scan link to ``u_sorter.word_mask[7]`` SI (+20.1 ps in the
base, +37.1 ps patched).

The stage
---------

==========================  ====================  ====================
Step                        R-A                   R-B
==========================  ====================  ====================
spares used                 1 (NAND2)             4 (flop, two INV,
                                                  AOI22)
edits                       5                     14
nets touched and rerouted   5                     9
untouched nets held         56,331 (958,775       56,329 (958,727
                            shapes)               shapes)
router violations           0                     0
antenna nets                0                     0
untouched nets differing    0 of 56,331           0 of 56,329
components, fill, pins,     identical             identical
blockages, supply wiring,
regions
layers changed              V1 to M5              V1 to M7
round time                  49.1 s                45.8 s
==========================  ====================  ====================

Sign-off of the patched layouts
-------------------------------

Each run ended ``SIGNOFF PARTIAL`` (``--only`` leaves the rest out) with all
of its 12 checks passing: equiv, frozen, lvs, drc and the timing group's
parasitics, corners, slack, clocks, electrical, sdc, constrained and
exceptions.

===========================  ========================  ========================
Check                        R-A                       R-B
===========================  ========================  ========================
frozen, both levels          8 of 8, 0 changes; cells  8 of 8, 0 changes; cells
                             added, removed, resized,  added, removed, resized,
                             moved 0; nets rerouted 5  moved 0; nets rerouted 9
equiv against the new        52 of 52 outputs, 10,015  52 of 52 outputs, 10,075
synthesis, both levels       of 10,015 registers,      of 10,075 registers (the
                             1,616 macro inputs        clone and its hold mux
                                                       among them), 1,616 macro
                                                       inputs
lvs                          0 shorts, 0 of 56,338     0 shorts, 0 of 56,340
                             nets open                 nets open
drc                          0 judged markers          0 judged markers
bse_1250: setup SS/TT/FF     +22.7 / +148.0 / +209.0   +22.7 / +147.6 / +209.0
bse_1250: hold SS/TT/FF      +30.3 / +21.9 / +10.4     +30.3 / +21.9 / +10.4
bse: setup SS/TT/FF          +55.7 / +164.0 / +225.0   +55.7 / +163.6 / +225.0
bse: hold SS/TT/FF           +30.3 / +21.9 / +10.4     +30.3 / +21.9 / +10.4
run time (bse_1250, bse)     1,368 s, 1,364 s          1,425 s, 1,397 s
===========================  ========================  ========================

The worst slacks are the base's (signoff-13 and signoff-14), on the same
paths, but R-B's TT setup (+147.6 ps at 800 ps and +163.6 ps at 833 ps, 0.4 ps
below the base's; the path was not read).

Own checks of the patched layouts
---------------------------------

``make eco-checks`` on each patch:

* scan flush: PASS, 19 chains, 10,055 flops (both);
* spare check, with the patch's ``used_spares.txt``: PASS. R-A reports
  ``spare_g027_nand2_0`` as logic (A ``_09573_``, B ``_41729_``, Y
  ``eco_ra_y``); R-B reports the flop (D ``eco_rb_d``, QN
  ``scan_spare_g027_flop_0_qn``, CLK on the core tree, SE and SI as in the
  base), both inverters and the AOI22 as logic. In both, group 027 is
  incomplete and 92 of 93 groups complete; the largest distance to the
  nearest complete group is 23.44 um (``rebuffer230`` to group 020, bar
  25 um);
* reserved tracks: 3 of 3 pass.

Result
------

Both rehearsals passed on the new base: each query found its target by
register name and pin, the stage routed only the patch's nets and kept every
other net's wiring, and the patched layouts passed the frozen, equivalence
(against the new synthesis), LVS, DRC and timing checks of both levels'
ECO configurations (four runs, 12 of 12 checks each) and the own checks.
The base's spares and ECO stage serve later metal ECOs.
