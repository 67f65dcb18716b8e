fold-2.0: release 1.3's source patch folded into the tree
=========================================================

Commit
------

e622285. ``rtl/``, ``model/`` and ``tb/`` took ``eco/cutoff16.patch`` as it
stands (``patch -p1 --fuzz=0``), and ``tests/cases`` was written again by the
patched case generator (``python3 model/gen_cases.py --out tests/cases``),
which adds the case ``cutoff_band``. The RTL change after the freeze is
release 1.3's, for the reason that release gives: ``final_zero <= base_zero |
base_shift[4]`` in ``rtl/bse_exp2.v`` (weight 0 from 16 binades below the
row maximum), whose new case fails on release 1.2's RTL (release-1.3, ``make
eco-case-on-base``). The same commit took release 1.3's steps (the copy, the
new case on the old RTL, the ECO configurations' checks and the base-MD5
check) out of ``make ci`` and ``make release``.

Equality with release 1.3's patched copy
----------------------------------------

``make fold-check`` exports ``rtl/``, ``model/``, ``tb/`` and
``eco/cutoff16.patch`` of commit c81a826 (``git archive``), applies that
patch with ``--fuzz=0``, writes the copy's cases with the copy's generator,
and compares ``rtl``, ``model``, ``tb`` and ``tests/cases`` with the tree by
``diff -r``. Run on the tree of e622285 (and again at 05f6b18, whose four
folders are the same)::

    fold-check: PASS: 62 files of rtl model tb tests/cases equal release 1.3's patched copy

The check was seen failing once on a bad input: with the old term
(``final_zero <= base_zero;``) put back into ``rtl/bse_exp2.v`` it printed
the two lines of the difference and ``fold-check: FAIL: rtl model tb
tests/cases differ from release 1.3's patched copy`` (exit 2 from make). The
four folders also equal, file for file, the copy that release 1.3's
development build made in ``build/eco_src/cutoff16`` (``diff -r``, no
difference).

The new synthesis equals the copy's: ``build/synth/bse.v`` of the folded
tree has the MD5 d2c3daed2f805541d9f49c102ef35aec, the same as the netlist
that release 1.3's patched layout was proved against (``make eco-synth`` in
release-1.3), 39,082 standard cells.

Bench lock
----------

``signoff lock`` on the folded tree::

    pass files: 0 of 40 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

Before the fold, on 12ee8d0, it failed: ``7 of 40 locked files are missing
or changed`` (``tb/bse_tb.sv``, ``tb/bse_tb_model.sv`` and the five
``cutoff_band`` files with ``tests/cases/index.txt``). ``rsync -rlni
--exclude pending`` of the lock onto the folded tree listed time stamps
only, no content; the project holds no ``tb/pending``.

CI of the fold commit
---------------------

``.ci/run`` under ``env -i`` with an empty HOME, on a clean clone of e622285
placed beside the project (so that the lock check had the locked files to
judge), passed in 9 min 35 s: the lock check passed in each of its four
sign-off runs (``PASS lock 3 of 3``), design, bench, coverage and mutants on
both levels, synthesis and placement with the spares, the placed netlist's
proof, the early sign-off of both levels, the floorplan and spare checks on
the placed layout and the 32-lane latency. That placement was the first
build of the folded tree, before the ring-domain region of commit 045a834.

Release 1.3's ECO at the new commit
-----------------------------------

The ECO ``cutoff16`` stays in ``eco/`` as release 1.3's record, and every
one of its make targets refuses a base other than release 1.2's. Run on the
new base of run base-2::

    $ make eco-src ECO=eco/cutoff16.tcl
    eco: cutoff16 applies only to the base of eco/base-1.2.md5 (release 1.2, built by commit c81a826);
    eco: the base in build/pnr is not that one, so cutoff16 is refused

``make eco`` and ``make eco-signoff-ci`` with the same patch printed the
same lines and exited 2. The targets pass their guard only with release
1.2's final DEF and netlist in ``ECO_BASE_DIR``, which commit c81a826 builds.
