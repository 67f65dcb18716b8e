release-1.3: the release run of ECO cutoff16 on the rebuilt release-1.2 base
============================================================================

Run
---

``make release`` on a fresh clone of commit c81a826 in ``/work/bse-rel13``
(beside the project, so that the lock check compares the locked files), with
``build`` a link to an empty folder under ``/var/cache``. make built the base
from the frozen RTL (synthesis to GDS), held it to release 1.2 with ``make
check-base``, applied the source patch to the copy and synthesized it, ran
the ECO stage (round 39.2 s), then ``make eco-signoff RELEASE=1`` of level
``bse`` and of level ``bse_1250``, one whole sign-off at a time, each with
its views, and last ``make eco-checks`` and ``make eco-case-on-base``. The
whole make took 77 min 31 s and exited 0.

Base and patched layout
-----------------------

* ``make check-base``: ``build/pnr/bse_final.def: OK`` (MD5
  5efe4498b0fad86cb48a4b7942226faa) and ``build/pnr/bse_final.v: OK``
  (6ca22385656d27f30bbe00e17c431532): the base is release 1.2's, byte for
  byte.
* The patched DEF (MD5 8f90620e64d4b56c18299ea0bcc982d1), the patched
  netlist (f6497e9ea290fae63a1f8c998290780b) and the copy's synthesis
  (d2c3daed2f805541d9f49c102ef35aec) equal those that signoff-11 and
  signoff-12 judged.

Verdicts
--------

::

    SIGNOFF PASS bse_cutoff16: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS bse_1250_cutoff16: 31 passed; not applicable: antenna, rebuilt, levels

Both reports are marked as releases. In each: ``lock`` passed (0 of 36
locked files missing or changed, 0 pending rows off the locked list; the
bench is release 1.2's); ``frozen`` 8 of 8 against the rebuilt base;
``equiv`` and ``rtl`` against the copy's synthesis and RTL; all ten faults
failed their checks, the five release faults among them (M7 overflow of the
ECO route, a wire on a reserved track, a closed reserved track in the
abstract, a loaded unused spare, a front-end shape in the patched GDS:
``compare_masks: FAIL``); ``record`` passed 18 of 18 items, every figure
equal to signoff-12's and signoff-11's rows in ``runs/signoff.csv``.

Views and own checks
--------------------

For each level: abstract 9 of 9 and timing views 38 of 38 against the
level's sign-off. ``make eco-checks``: scan flush of 19 chains and 10,055
flops, ``check_spares: PASS`` with the four used spares (92 of 93 groups
complete, largest distance 23.41 um), reserved tracks 3 of 3, SLVT 6.45%,
four-state reset check, latency on the patched netlist (estimates within 8
cycles, bound 9; last index within 7,486 cycles, bound 9,000), M7 overflow 0
in the ECO stage's route, and ``compare_masks: PASS: 12 layers differ: V1
M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7``. ``make eco-case-on-base``: the new case
failed on release 1.2's RTL at a mismatching index beat, as it must.

Figures
-------

The figures equal those of signoff-12 (``bse``) and signoff-11
(``bse_1250``); ``runs/signoff-12.rst`` and ``runs/signoff-11.rst`` give
them against release 1.2.

CI
--

``.ci/run`` with ``env -i`` and an empty HOME on a clean clone of c81a826
passed in 15 min 32 s (it ran beside this release run).
