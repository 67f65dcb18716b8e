release-2.0: the release run of both levels on the release-2.0 base
===================================================================

Run
---

``make release`` on a fresh clone of commit 7c2d600 in ``/work/bse-rel20``
(beside the project, so that the lock check had the locked files to judge),
with ``build/`` a link to an empty folder under ``/var/cache``. make
synthesized the folded RTL and built the base once, from the floorplan with
its ring region and 93 spare groups to the GDS, then ran ``make signoff
RELEASE=1`` of level ``bse`` and ``make GRADE=1250 signoff RELEASE=1`` of
level ``bse_1250``, one whole sign-off at a time, each followed by its views
and own checks. The whole make took 82 min 11 s and exited 0.

Layout
------

The layout built from the empty folder is byte-identical to base-2's, which
signoff-13 and signoff-14 judged: final DEF MD5
bec2c442ee0fe4598a8f6e176a084c03, final netlist MD5
f99afb90a3cc594d26fa7a2a2170de2b. The final stage printed SS setup +22.0 ps
and FF hold +10.6 ps, as in base-2.

Verdicts
--------

::

    SIGNOFF PASS bse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS bse_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was open. In each run the lock check passed (0 of 40 locked files
changed: the folded bench and cases), all nine faults failed their checks,
the four release faults among them (``m7_overflow_after_clock_tree``,
``abstract_track_closed``, ``wire_on_reserved_track``,
``spare_output_connected``), and the record check passed 18 of 18 items:
every main figure equalled the record of signoff-14 (``bse``) and
signoff-13 (``bse_1250``) in ``runs/signoff.csv``.

Views and own checks
--------------------

For each level: abstract 9 of 9, timing views 38 of 38 (within 2% of the
level's period), floorplan check 26 of 26, reserved tracks 3 of 3, M7
overflow 0 in both global routes, SLVT 8.32%, scan flush of 19 chains and
10,055 flops, xcheck, latency within 8 and 7,486 cycles, ``make
check-spares`` PASS (93 of 93 groups complete, share 2.32%, largest distance
23.14 um) and the GDS's 44 layers all in the kit's layer map, with no FAIL
line.

CI
--

``.ci/run`` under ``env -i`` with an empty HOME, on a clean clone of commit
3060411 (the release commit with documents added) beside the project,
passed in 9 min 30 s, while this release run went on.
