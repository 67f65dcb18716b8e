base-1: the spare-cell base, built at 800 ps
============================================

Run
---

``make final`` from the flow's inputs of commit 01bd16d (the spare
groups of ``flow/spares.tcl`` on the floorplan, the 800 ps constraints of
level ``bse_1250``, no other change of RTL, floorplan, settings or clock
structure), into an empty build folder: synthesis to GDS in 2 min 53 s at
eight threads. The sign-off timing of the result was read with
``signoff run -j 8 signoff/bse_1250.toml --only slack,electrical`` (3 min 9 s)
and the rest of the layout groups with ``--only size,equiv,rtl,structure,
crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,
parasitics,clocks,sdc,constrained,exceptions,goals`` (17 min 35 s). For the
comparison, the layout of grade-1 and signoff-8 (rebuilt byte-identical from
commit 2514feb, final DEF md5 148fbde6...) was timed by the same
``--only slack`` run.

The spares
----------

The floorplan log reads::

    spares: grid of 8 x 12 points at 22.0 um, 72 groups, 30 moved off a blocked point, 24 points without a free place within 12.0 um
    spares: 21 groups added where a site had fewer than two groups within 23.96 um
    spares: 93 groups of 13 cells, 1209 cells, 22830 sites sampled

The 24 grid points without a place lie on the SRAMs. ``make check-spares``
on the final layout passed in 10.6 s: 93 groups, each NAND2 2, NOR2 2, INV 2,
AOI22 2, XOR2 1, BUF 1, SDFH 1, TIEHI 1, TIELO 1; the DEF and the netlist hold
the same 1,209 spares with the same connections; all FIXED, none in an SRAM
halo or a blockage; 18 core chains of 552 to 553 flops with all 93 spare
flops on them; spare share 2.42% (1,209 of 50,058 standard cells); largest
distance to the nearest complete group 23.08 um (cell ``_53777_``, group
g041), to the second-nearest 24.46 um, and no cell with fewer than two
complete groups within 25 um. The layout picture (``make route-picture``)
shows the groups as black points on the grid and along the SRAM edges.

Flow figures
------------

Against the flow run of grade-1 (the same flow without spares), from the
stage logs:

==================================  ===============  ===============
Figure                              grade-1          base-1
==================================  ===============  ===============
core scan flops                     9,859            9,952 (93 spare)
placement, SS setup (estimate)      +25.4 ps         +39.0 ps
scan_en buffers                     620              705
hold cells at the clock tree        2,042            1,933
first route after the tree, SS      -2.0 ps          -13.3 ps
global route after repair, SS/FF    +6.0 / +8.4 ps   +7.4 / +8.2 ps
final, SS setup / FF hold           +11.5 / +12.0    +6.6 / +11.6 ps
final standard cells                49,483           50,058 (48,849 without spares)
final SLVT share                    4.3%             6.5%
router violations                   0                0
==================================  ===============  ===============

The flow's own figures are not the sign-off's: they are listed to show
where the two runs part.

Sign-off timing by path class
-----------------------------

Worst setup at SS in func, in ps, from the endpoint tables
(``scripts/slack_classes.py``):

=====  ===========================================  =======  ======
Class  Paths                                        grade-1  base-1
=====  ===========================================  =======  ======
G-1    port paths                                   +25.4    +27.3
G-2    estimate SRAM read to softmax                +26.9    +19.9
G-3    into the reduction tree's centre             +43.7    +30.0
G-5    from scan_en                                 +25.8    +39.7
SRAM   other SRAM reads                             +26.9    +55.3
reg    every other register path                    +31.9    +27.2
=====  ===========================================  =======  ======

Worst setup over all classes +19.9 ps (grade-1 +25.4), hold at FF +11.4 ps
(+10.7). ``scripts/slack_delta.py`` lists every endpoint under 35 ps in
base-1 with its slack in grade-1 and the distance from its cell to the
nearest spare:

========  =========  =======  ========  ==============================================================
base-1    grade-1    change   spare     Endpoint (startpoint)
========  =========  =======  ========  ==============================================================
+19.9     +27.5      -7.7     9.8 um    ``u_softmax.saturate[2]/D`` (e1 ``rd_out[65]``)
+27.2     +58.7      -31.5    7.8 um    ``u_softmax.partial_sum[19]/D`` (lane 0 ``weight[1]``)
+27.3     +25.4      +1.9     11.4 um   ``u_thresh.u_gate_index`` ENA (``idx_ready``)
+27.6     +34.3      -6.7     9.2 um    ``u_softmax.partial_sum[22]/D`` (lane 0 ``weight[1]``)
+30.0     +63.6      -33.5    14.1 um   ``u_tree_center.sum_reg[27]/D`` (cluster 6 ``sum_reg[26]``)
+30.4     +29.3      +1.1     10.7 um   ``u_softmax.saturate[3]/D`` (e1 ``rd_out[96]``)
+30.6     +77.4      -46.8    14.5 um   ``u_tree_center.sum_reg[26]/D`` (cluster 6 ``sum_reg[26]``)
+31.4     +41.1      -9.7     8.5 um    ``u_softmax.saturate[0]/D`` (e1 ``rd_out[1]``)
+32.6     +26.9      +5.8     9.3 um    ``u_softmax.saturate[1]/D`` (e1 ``rd_out[33]``)
========  =========  =======  ========  ==============================================================

Reading of the paths that moved:

* No spare cell is on any of these paths, and none stands within 7.8 um of
  their endpoints. The tie nets are local to their groups (each a few um
  long), so no tie net detours a signal.
* The tree centre lost most. Its worst path starts at cluster 6's
  ``sum_reg[26]``, whose QN drives a 6.3 fF wire at 108 ps slew. That flop
  stands 74 um (Manhattan) from the centre's ``sum_reg[27]`` in base-1 and
  55 um in grade-1: cluster 6 was placed 12 um further south. The global
  placement as a whole differs between the runs (the 1,209 fixed spares
  change its start), and the cluster's place follows from it, not from a
  group standing in the cluster.
* The softmax endpoints are logic-bound: 15 levels of SLVT-heavy logic after
  the SRAM's 240 ps read, each load under 1.2 fF. Their changes of -9.7 to
  +5.8 ps are the repair's, path by path.
* The extra clock sinks cost nothing visible: the SRAM read class gained
  28 ps, and the mean register arrival at SS is 237.8 ps (sign-off figure
  ``clock_latency_ns``) against 239.7 ps in signoff-8. The 93 spare flops
  lengthen the chains from 548 to 553 flops; the scan_en class gained
  13.9 ps.

The base met every path class at 800 ps with margin (worst +19.9 ps), so no
setting changed. The next layout-changing run would move the cluster
registers' places again; no cause that the spares set was found to fix.

Other figures of base-1
-----------------------

From the layout groups' run: SIGNOFF FAIL only for ``goals``, whose bench
figures that run did not measure (bench not run); 19 groups passed, among
them equiv and rtl (the spares need no entry), lvs, drc (0 judged markers),
grid, ir (1.53%, 9.66 mV) and power (74.9 mW). The whole sign-off of the same
layout is signoff-9 (``runs/signoff-9.rst``).
