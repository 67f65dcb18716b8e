u60-3: the derivative of release 2.2
====================================

Run
---

``make GRADE=u60 final`` from the committed files of commit 1754e8f, eight
threads, into ``build/u60/pnr``, from release 2.0's synthesis netlist, as
u60-2 (``runs/base-3.rst``) was. The final DEF and netlist MD5s are in
``flow/u60-3.md5`` (DEF 44606a9d4af83b7b891ef7aab1f84b06, netlist
59cf92560d1909020e4b68c753e83eb8); ``make check-u60-3`` holds a rebuild to
them. u60-2 (``flow/u60-2.md5``) is built by commit c0286e4.

Cause
-----

signoff-18 (``runs/signoff-18.rst``) signed off level ``bse_u60`` on u60-2
with setup +6.4 ps at SS at 833 ps, under release 2.2's bar of +15 ps. The
worst path runs from ``u_sorter.write_second`` to the sorter SRAM s0's
``wd_in[1]``. The flow's timing of the final database read it at +31.0 ps,
and +139.9 ps before the leakage recovery: the recovery had swapped six
cells of the path to the next threshold, the OA332x1 and the INVx1 that
drive the SRAM pin among them, and kept the path above its 20 ps floor by
the flow's numbers.

The same session of the flow's timer, given the sign-off's parasitics
(``parasitics/SS.spef`` of signoff-18) in place of the flow's, read the path
at +6.2 ps: the whole gap is the extraction's. Over the 3,137 ends within
80 ps at SS that both read, register ends read 6.3 ps better at the
sign-off at the median, and worse by 3.1 ps at most; SRAM inputs read up to
24.8 ps worse (s0's ``wd_in[1]``, ``wd_in[96]`` 14.1 ps, ``wd_in[102]``
12.8 ps). The sign-off's extraction gives the two nets of the path 13.65 and
10.25 fF where the flow's gives 12.12 and 9.62 fF, and joins the long M4
segment into the SRAM pin into one resistor of 344.7 ohms; the slew at the
pin rises from 170.7 to 185.6 ps. A weak driver on a long wire into an SRAM
pin is where the two extractions differ most, and where a swap costs the
most delay for the least leakage.

Change
------

``flow/leakage.tcl`` puts a setup margin on the paths into SRAM inputs, in
both modes, on top of the floor (``leakage_sram_setup_margin``, 0 unless a
layout's settings set it). ``flow/settings_u60.tcl`` sets 25 ps, the largest
gap read on u60-2. base-3 keeps 0: its leakage stage runs again on the new
script and gives the same database (``make check-base-3`` passes at commit
1754e8f).

Stages
------

The stages up to hold repair give what they gave for u60-2: the leakage
stage read the same figures before its swaps (setup +41.3 ps at SS, hold
+13.0 ps at FF, 44,856 standard cells, 224.9 uW of leakage), and the final
netlist has the same 1,410 hold cells, class by class
(``runs/measure-2.2/hold_classes_u60-3.rst``). The placement is the same,
so the picture of u60-2 (``runs/layout-u60-2.png``) shows u60-3 as well.

===============================  ==================  ==================
Figure (flow, leakage stage)     u60-3               u60-2
===============================  ==================  ==================
cells swapped                    3,346               3,351
SLVT to LVT, LVT to RVT          1,606, 1,740        1,606, 1,745
SLVT share after                 0.08%               0.08%
standard-cell leakage at SS      116.4 uW            116.4 uW
SS setup after, worst end        +20.1 ps            +20.1 ps
s0 ``wd_in[1]`` at SS            +48.9 ps            +31.0 ps
FF hold after                    +13.0 ps            +13.0 ps
final standard cells             45,012              45,012
===============================  ==================  ==================

Sign-off timing
---------------

``signoff run -j 4 signoff/bse_u60.toml --only timing --out
build/u60/signoff-timing`` on u60-3 (SIGNOFF PARTIAL, 8 checks passed, none
failed; not signed off, since the other checks did not run):

==============================  ========================  ========================
Worst slack in ps at 833 ps     u60-3 (timing only)       u60-2 (signoff-18)
==============================  ========================  ========================
setup, func, SS / TT / FF       +17.8 / +157.7 / +227.6   +6.4 / +157.7 / +227.6
hold, func, SS / TT / FF        +36.9 / +23.0 / +12.9     +36.9 / +23.0 / +12.9
setup, shift, SS / TT / FF      +119.9 / +227.1 / +285.9  +119.9 / +227.1 / +285.9
==============================  ========================  ========================

The worst setup at SS is now a register path,
``gen_cluster[6].sum_reg[25]`` to ``u_tree_center.sum_reg[25]`` (+17.7 ps
at the flow's timer on the sign-off's parasitics, +20.5 ps on the flow's);
s0's ``wd_in[1]`` reads +24.6 ps at the sign-off's parasitics. The whole
sign-off of u60-3 is the release run's (``runs/release-2.2.rst``).

Checks seen failing once
------------------------

* ``make check-u60-3 U60_MD5=flow/u60-2.md5`` on u60-3: two ``FAILED``
  lines, ``check-u60-3: FAIL: the derivative differs from u60-3's record
  (flow/u60-2.md5)``, exit 2.
