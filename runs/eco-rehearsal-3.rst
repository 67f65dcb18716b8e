eco-rehearsal-3: the two rehearsal patches on base-3
====================================================

Run
---

Part of the release run release-2.2 (``runs/release-2.2.rst``), commit
1754e8f, on a fresh clone: ``make rehearsal-patches`` (``make eco`` and
``make eco-checks`` for ``eco/ra_thresh_nand.tcl`` and
``eco/rb_thresh_clone.tcl``) beside the levels' whole sign-offs, then
``make rehearsal-signoffs``: ``signoff run -j 4 signoff/LEVEL_eco.toml -D
eco=NAME --only frozen,equiv,lvs,drc,timing`` for levels ``bse_1250`` and
``bse`` on each patch, one at a time. The base's folder was only read.
Neither patch is released.

Results
-------

==========================  ========================  ========================
Item                        R-A (``ra_thresh_nand``)  R-B (``rb_thresh_clone``)
==========================  ========================  ========================
spares used, edits          1 (group 027), 5          4 (group 027), 14
nets touched and rerouted   5                         9
untouched nets differing    0 of 50,920               0 of 50,918
router violations           0                         0
scan flush, spare check     pass, pass                pass, pass
``bse_1250`` (800 ps)       PARTIAL, 12 passed, none  PARTIAL, 12 passed, none
                            failed; setup +15.6 ps,   failed; setup +15.6 ps,
                            hold +12.6 ps             hold +12.6 ps
``bse`` (833 ps)            PARTIAL, 12 passed, none  PARTIAL, 12 passed, none
                            failed; setup +37.3 ps,   failed; setup +36.6 ps,
                            hold +12.6 ps             hold +12.6 ps
==========================  ========================  ========================

Each sign-off run passed its frozen, equivalence, LVS, DRC, parasitics,
slack, corners and clocks checks; the other checks did not run.

Touched paths
-------------

The ECO stage's own timing (flow extraction, SS setup at 800 ps and FF
hold) of the touched nets against the plan's bar of 50 ps of setup and
30 ps of hold:

=======  =====================================  =====================================
Patch    worst touched setup at SS              worst touched hold at FF
=======  =====================================  =====================================
R-A      +13.6 ps, ``_41729_`` to               +40.2 ps, ``_09573_`` to
         ``u_thresh.limit[31]`` D (base: 21.7)  ``u_thresh.product[24]`` SI
R-B      +17.8 ps, ``_42020_`` through the      +33.0 ps, the spare flop's scan
         clone to ``spare_g027_flop_0`` D       link to ``u_sorter.word_mask[3]`` SI
=======  =====================================  =====================================

Both patches miss the 50 ps setup bar, as on the base-3 trial before the
release (``runs/base-3.rst``): the leakage recovery left the threshold
unit's product paths with about 20 ps of setup at SS in the flow's timing
(R-A's ``_41729_`` had 21.7 ps in the base). On base-2 the same patches kept
+91.5 and +66.3 ps (``runs/eco-rehearsal-2.rst``). The hold bar holds. The
sign-off's timing check of each patched layout passed.
