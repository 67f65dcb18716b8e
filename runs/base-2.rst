base-2: the release-2.0 base, built at 800 ps
=============================================

Run
---

``make final`` from the committed files of commit dd7f0bb: the folded RTL
(release 1.3's function), the frozen outline, floorplan, pins, power grid,
M7 reservation and 93 spare groups of release 1.2, the 800 ps constraints
of level ``bse_1250``, eight threads. Synthesis to GDS took about 2 min 30 s
in a build folder that held the synthesis already. The layout is the one
that signoff-13 (``bse_1250``) and signoff-14 (``bse``) judge; a second
build of the same stages into another folder gave the same final DEF and
netlist (MD5 bec2c442ee0fe4598a8f6e176a084c03 and
f99afb90a3cc594d26fa7a2a2170de2b).

Synthesis equals release 1.3's copy's: 39,082 standard cells, 9,962
registers, 69 clock gates (``build/synth/bse.v``, MD5 d2c3daed...; see
``runs/fold-2.0.rst``).

How the base was closed
-----------------------

Three layouts were built on the way. The first was judged at global route,
the second by ``signoff run --only slack,electrical`` and one whole sign-off
of level ``bse_1250``; both were set aside for the causes below.

1. Folded RTL, flow of release 1.3 with faults (a) and (b) mended (commit
   e622285 plus the stage changes): the tree came out 20 to 25 ps later at
   the registers (latency 275.6 to 287.8 ps where release 1.2 had 245.3 to
   278.2 ps), so the port budgets start later, and the placer had drawn the
   ring domain's registers 80 to 150 um up the die. ``scan_en`` into the
   ring's scan flops (launched at the core's mean arrival plus 320 ps,
   bounded by 800 ps) then missed by 35.3 ps after the tree and by 29.9 ps
   at global route, through eight buffers; the route stage refused to start
   (setup miss beyond 15 ps).
2. With the ring domain held at the south edge by its pins
   (``flow/ring_region.tcl``, as the plan's floorplan puts it): global
   route SS +13.6 ps. Two more faults showed on this layout. Setup repair at
   placement had taken ``rst_n``'s port buffer out (the ring's core-reset
   synchronizer now sits far from the core's), so the sign-off's
   ``port_buffers`` item failed; the nets between ports and their buffers
   are now held. And with real wires in view (fault (a) mended) the
   ``hold-fast`` stage, which loads the fast corner alone, padded 379 ends
   that met hold narrowly and put two hold buffers on ``scan_en`` into the
   ring domain: setup at SS fell from +16.9 to -8.4 ps. It now mends only
   the ends that miss (``-hold_missed_only``). The whole sign-off of this
   layout (level ``bse_1250``) passed, 29 checks, setup +22.0 ps and hold
   +12.3 ps, but the view check failed one of 38 items: the SS view of
   ``qry_data[63]`` lay 18.5 ps from the sign-off's figure (tolerance 16.0
   ps). The port's path ran through a BUFx2 hold buffer that the clock
   tree stage's hold repair had placed beside two query slots and that also
   drove the third slot's register 106 um away, with a slew of 200 ps at SS.
3. With wires over 60 um buffered after that hold repair (``repair_design
   -max_wire_length 60``: 1,457 buffers in 1,172 nets): this base.

Flow figures
------------

Each stage's lines, from its log (ps; SS and FF, both modes where the stage
loads both):

==============================  ================  ================
Stage                           SS setup / hold   FF setup / hold
==============================  ================  ================
place (estimate)                +28.2 setup       -
cts, tree built                 -67.6 / -30.9     +144.8 / -26.2
cts, after repair and cutting   -36.6 / +3.6      +190.8 / -3.2
groute, first route             -37.9 / -11.1     +211.1 / -8.8
groute, after repair            +10.7 / +22.0     +201.9 / +8.6
droute, start (global wires)    +3.9 / +21.9      +201.7 / +8.4
droute, after repair            +22.0 / +31.7     +205.4 / +10.7
shift-routed (func)             +22.0 / +31.7     +205.5 / +10.7
shift (func)                    +22.0 / +31.7     +205.5 / +10.6
shift (shift mode)              +94.6 / +31.7     +261.1 / +10.6
hold-fast-routed (func)         -                 +209.3 / +10.6
hold-fast (func)                -                 +209.3 / +10.6
final-routed                    +22.0 / +31.7     +205.5 / +10.6
final                           +22.0 / +31.7     +205.5 / +10.6
==============================  ================  ================

Hold repair added 2,472 cells in the tree stage, 58 in the shift stage, 0 in
``hold-fast`` and 5 in the final stage. 52,042 standard cells in the final
netlist (LVT 4,686, RVT 43,028, SLVT 4,328), 0 router violations, 0 wiring
faults.

Fault (a): stage figures against the sign-off
---------------------------------------------

Every line after routing now reads extracted wires. The first line of the
shift stage (``shift-routed``) reads hold +10.7 ps at FF, where release 1.2's
read -15.7 ps with no wires. The final stage's closing figures against
signoff-13, the whole sign-off of this layout at 800 ps:

=======================  ==============  ===============  ==========
Figure                   final stage     signoff-13       difference
=======================  ==============  ===============  ==========
setup, func, SS          +22.0 ps        +22.7 ps         0.7 ps
hold, func, SS           +31.7 ps        +30.3 ps         1.4 ps
setup, func, FF          +205.5 ps       +209.0 ps        3.5 ps
hold, func, FF           +10.6 ps        +10.4 ps         0.2 ps
setup, shift, SS         +94.6 ps        +99.8 ps         5.2 ps
=======================  ==============  ===============  ==========

Fault (b): the GDS's layers
---------------------------

``scripts/check_gds_layers.py`` on ``build/pnr/bse_final.gds`` (run by the
GDS rule and by ``make check-gds-layers``) prints one line for each layer,
with its name in the kit's layer map and its shape count; the 44 layers,
summarised, and its verdict::

    1/0 well, 1/251 well.pin, 2/0 fin, 3/251 P_SUB.pin, 7/0 Gate, 10/0 GCut, 11/0 Active,
    12/0 Nselect, 13/0 Pselect, 16/0 LIG, 17/0 LISD, 18/0 V0, 19/0 M1, 19/251 M1.pin, 20/0 M2,
    20/251 M2.pin, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 40/2 M4.label, 40/251 M4.pin,
    45/0 V4, 50/0 M5, 50/2 M5.label, 50/251 M5.pin, 55/0 V5, 60/0 M6, 60/2 M6.label,
    60/251 M6.pin, 65/0 V6, 70/0 M7, 75/0 V7, 80/0 M8, 85/0 V8, 88/0 SDT, 90/0 M9,
    90/2 M9.label, 90/251 M9.pin, 97/0 SLVT, 98/0 LVT, 100/0 BOUNDARY, 235/0 DIEAREA
    check_gds_layers: PASS: all 44 layers are in the kit's layer map

Release 1.2's and 1.3's GDS carry 45 layers and fail the check on 31/0 (the
placement blockages). Streaming release 1.2's final DEF with the mended
script and comparing it with release 1.2's GDS by ``scripts/compare_masks.py``
showed 44 layers identical and only 31/0 removed (2 shapes).
