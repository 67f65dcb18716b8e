release-1.2: the release run of both levels on the spare-cell base
==================================================================

Run
---

``make release`` on a fresh clone of commit 5f6ed78 with ``build/``
empty, in a folder of its own under ``/var/cache`` (outside the project's
parent folder). make synthesized the RTL and built the base once, from the
floorplan with its 93 spare groups to the GDS, then ran ``make signoff
RELEASE=1`` of level ``bse`` and ``make GRADE=1250 signoff RELEASE=1`` of
level ``bse_1250``, one whole sign-off at a time, each followed by its
views and own checks. The whole make took 84 min 42 s and exited 0.

Verdicts
--------

::

    SIGNOFF PASS bse: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS bse_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Nothing was open. In each run all nine faults failed their checks, the
four release faults among them; the spare check's fault
(``spare_output_connected``) printed ``check_spares: FAIL: unused spare
output loaded``. The record check passed 18 of 18 items in each run: every
main figure equalled the record of signoff-10 (``bse``) and signoff-9
(``bse_1250``) in ``runs/signoff.csv``.

``lock`` had nothing to judge in this clone, because the clone lay outside
the folder that holds the locked files. The lock was checked in the working
tree of the same commit content: ``signoff lock`` gave LOCK PASS (36 locked
files, 0 missing or changed; no pending rows).

Views and own checks
--------------------

For each level: abstract 9 of 9, timing views 38 of 38 (within 2% of the
level's period), floorplan check 26 of 26, reserved tracks 3 of 3, M7
overflow 0 in both global routes, SLVT 6.45%, scan flush of 19 chains and
10,055 flops, xcheck, latency within 8 and 7,486 cycles, and ``make
check-spares`` PASS (93 of 93 groups complete, share 2.42%, largest distance
23.08 um): 13 check summaries with 0 failed, and no FAIL line.

Layout
------

The layout built from the empty folder is byte-identical to the one that
signoff-9 and signoff-10 judged: final DEF md5 5efe4498..., final netlist
md5 6ca22385.... The GDS differs only in its date fields.
