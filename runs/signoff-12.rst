signoff-12: the whole sign-off of ECO cutoff16 at level bse
===========================================================

Run
---

``make eco-signoff ECO=eco/cutoff16.tcl RECORD=1`` at commit cdf6d1b, on
the same patched layout as signoff-11 (run eco-cutoff16-1), right after
signoff-11: the level's view files into ``build/eco/cutoff16/views``, then
``signoff run -j 4 signoff/bse_cutoff16.toml --record`` into
``build/eco/cutoff16/signoff``, then ``make eco-views``. The whole make took
36 min 49 s and exited 0.

Verdict
-------

::

    SIGNOFF PASS bse_cutoff16: 30 passed; not applicable: antenna, rebuilt, levels, record

``record`` wrote the run's 16 figures to ``runs/signoff.csv`` (rows
``bse_cutoff16``). ``frozen`` passed 8 of 8 (0 changes on base layers,
pins, outline, ports, V7, M8, V8 and M9; cells added, removed, resized and
moved 0; nets rerouted 17) and the goals 8 of 8. ``equiv`` against the
copy's synthesis and ``rtl`` against the copy's RTL proved 52 of 52 outputs
and 10,010 of 10,010 register next states each; ``structure`` and
``routing`` passed 6 of 6 each. Five faults were planted and caught,
``release_1_2_exponent_unit`` by the bench's cases run at index beat 289 of
the case ``cutoff_band``.

Figures
-------

Worst slack by mode and corner, in ps, against signoff-10 (the release-1.2
base at the same level):

======  ======  ===========  ============  ===========  ============
Mode    Corner  Setup        (signoff-10)  Hold         (signoff-10)
======  ======  ===========  ============  ===========  ============
func    SS      +43.9        +43.3         +36.6        +36.6
func    TT      +148.0       +148.7        +21.8        +21.8
func    FF      +206.2       +206.1        +11.4        +11.4
shift   SS      +164.7       +164.0        +36.6        +36.6
shift   TT      +261.2       +261.9        +21.8        +21.8
shift   FF      +312.5       +312.4        +11.4        +11.4
======  ======  ===========  ============  ===========  ============

The worst paths are those of signoff-10: func setup ``idx_ready`` to the
enable of ``u_thresh.u_gate_index`` at every corner; shift setup ``rst_n``
to ``u_ring.u_core_rst_sync.stage1``; hold the scan links of signoff-11.
Placed cells 50,058 (1,209 spares, 4 used; 39,082 at synthesis of the
copy), SLVT 6.45%, static IR drop VDD 1.16% (7.28 mV) and VSS 1.47%
(9.28 mV), power at SS on the workload 72.0 mW, wire length 425,743 um,
port skew 19.8 ps at SS, clock slew 28.4 ps at TT; mutants 28 of 30 and
control 19 of 20, coverage 677 of 677 lines and 356 of 356 branches (the
copy); DRC 0 judged markers, LVS 0 opens and shorts, 0 router violations.
Each equals signoff-10's except the slacks above and the wire length
(425,415 um).

Touched paths at sign-off (``scripts/slack_delta.py --changed 3`` against
signoff-10, functional mode): at SS 34 endpoints moved; the 16 reached
through a touched net keep at least +475.3 ps (the new path into lane 1's
``final_zero`` D), and the other 18 lost 3.1 to 16.5 ps to coupling, the
lowest of them ``u_softmax.partial_sum[7]`` D at +87.6 ps (+92.5 ps). At FF
every hold that moved went up; the lowest is lane 0's ``final_shift[4]`` D
at +37.1 ps (+19.2 ps).

Views (same make)
-----------------

``make eco-views``: abstract 9 of 9 against the patched DEF, timing views
in a generated top 38 of 38 within 16.7 ps (2% of 833 ps).
