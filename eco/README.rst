ECOs on the routed base
=======================

This folder holds the ECOs of the block. Each is a layout patch, ``NAME.tcl``, run on the routed base by
the metal-only ECO stage. An ECO that changes function adds a source patch, ``NAME.patch``, and the design
files of its patched copy, ``NAME.json`` (level bse) and ``NAME_1250.json`` (level bse_1250); see "ECOs
that change function" below.

.. list-table::
   :header-rows: 1

   * - ECO
     - Files
     - What it does
   * - R-A
     - ``ra_thresh_nand.tcl``
     - rehearsal: re-implements the NAND2 that loads ``u_thresh.product[20]``'s QN in a spare of group 027;
       no change of function
   * - R-B
     - ``rb_thresh_clone.tcl``
     - rehearsal: clones the clock-gated register ``u_thresh.product[17]`` into the spare flop of group 027
       with a hold mux; no change of function
   * - cutoff16 (release 1.3)
     - ``cutoff16.tcl``, ``cutoff16.patch``, ``cutoff16.json``, ``cutoff16_1250.json``
     - weight 0 from 16 binades below the row maximum (distance 4,096 and more), where release 1.2 gives
       weight 0 from 22 binades (5,632)

``base-1.2.md5`` holds the MD5 sums of release 1.2's final DEF and netlist; ``make check-base`` holds the
rebuilt base to them. The ECO ``cutoff16`` is kept as release 1.3's record. It applies to release 1.2's base
alone, which commit c81a826 builds: every one of its targets (``make eco``, ``eco-src``, ``eco-synth``,
``eco-bench``, ``eco-case-on-base``, ``eco-signoff``, ``eco-signoff-ci``, ``eco-views``, ``eco-checks``)
first holds the base in ``ECO_BASE_DIR`` to these sums and refuses any other. From release 2.0 on, its source
patch is in ``rtl/``, ``model/`` and ``tb/``, so it no longer applies to a copy of them either.

Metal-only patches
------------------

A patch in this folder is a short Tcl file that connects placed spare cells into the routed design. You
run it with ``make eco ECO=eco/NAME.tcl``. The stage reads the routed base (``build/pnr`` unless
``ECO_BASE_DIR`` names another folder), applies the patch, routes only the nets that the patch touches and
writes ``bse_eco.def``, ``bse_eco.v`` (without taps and fill), ``bse_eco_full.v``, ``bse_eco.spef`` and
``bse_eco.gds`` into ``build/eco/NAME/``. The base's folder is only read.

Commands
~~~~~~~~

The stage sources the patch after it has read the base, so a patch holds only these commands.

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
   * - ``eco_use SPARE``
     - Declares a spare used. The name must have the form ``spare_gNNN_ROLE``, the instance must exist, and it
       must be unused in the base: its inputs on its group's tie nets (the flop's D alone), its output on no
       net or on a net with no pin outside its group.
   * - ``eco_net NET``
     - Creates a new net. The name must be new.
   * - ``eco_connect INST PIN NET``
     - Takes ``INST/PIN`` off its net, if it has one, and puts it on ``NET``, which exists or was created by
       ``eco_net``.
   * - ``eco_disconnect INST PIN``
     - Leaves ``INST/PIN`` open.

A patch finds its targets with these queries, which read the base and fail unless they find exactly what
they ask for. Targets are named by the RTL's register and wrapper instance names and reached through pins and
nets; a name that synthesis numbered (``_70764_``) is never written into a patch, since a new synthesis gives
that number to another cell.

.. list-table::
   :header-rows: 1

   * - Query
     - Returns
   * - ``eco_register REG``
     - the instance of the RTL register ``REG`` (``u_thresh.product[17]``); synthesis adds a suffix such as
       ``$_DFFE_PP_``, and the layout escapes the brackets
   * - ``eco_net_of INST PIN``
     - the net on ``INST/PIN``
   * - ``eco_loads NET``
     - the input pins on ``NET`` as ``{INST PIN MASTER}``, sorted
   * - ``eco_logic_loads NET ?PATTERN?``
     - the loads whose master matches ``PATTERN`` (a glob), scan inputs left out
   * - ``eco_distance INST_A INST_B``
     - the Manhattan distance in um between the two instances' centres

A pin of a spare can only be moved once ``eco_use`` has declared that spare. Supply pins and supply nets are
refused. Each edit prints one ``eco:`` line in the log.

Every net that gains or loses a pin is touched, the group's tie nets too when a spare input leaves them.
After the patch, each touched net must have at most one driver, and a net with loads must have one. A net
may be left without loads, such as the output of a gate whose loads moved to a spare, and the stage warns
about it. A clock net is never touched, because its wires would be routed again.

Example
~~~~~~~

This patch moves the NAND2 that loads the QN of register ``u_x.r[3]`` into a spare of group 12. The spare
takes the gate's two inputs and its loads, and the gate's old output net is left with its driver alone::

    set gate [lindex [eco_logic_loads [eco_net_of [eco_register u_x.r\[3\]] QN] NAND2*] 0 0]
    set loads [eco_loads [eco_net_of $gate Y]]
    eco_use spare_g012_nand2_0
    eco_net eco_u_x_y
    eco_connect spare_g012_nand2_0 A [eco_net_of $gate A]
    eco_connect spare_g012_nand2_0 B [eco_net_of $gate B]
    eco_connect spare_g012_nand2_0 Y eco_u_x_y
    foreach load $loads { eco_connect [lindex $load 0] [lindex $load 1] eco_u_x_y }

Steps
~~~~~

1. The patch runs on the base's ``7_final.odb``. The stage removes the touched nets' wires, writes
   ``used_spares.txt`` and ``touched_nets.txt`` and saves ``1_patched.def``.
2. A scratch session reads that DEF and turns every other net into a special net whose wires are special
   wires, vias included, so that the router keeps them as they are. It routes the touched nets on M2 to M7
   with the M7 reservation of the DEF and checks their antennas (``2_routed.def``). An incremental route on
   the routed database moves neighbouring nets and clock trunks, so the stage does not use one.
3. The touched nets' statements are spliced from the scratch DEF into the patched DEF (``bse_eco.def``).
4. The spliced DEF is compared with the base's ``bse_final.def``. Components (fill and spares included), pins,
   blockages, supply wiring and every untouched net must be identical, and the stage fails on any difference.
   The comparison lists the rerouted nets with the pins that they gained and lost, and the shapes removed
   and added on each metal and cut layer.
5. The new M7 wires are checked against the reserved tracks.
6. A session reads the spliced DEF, checks the routing, wiring and antennas of the whole layout, extracts
   it, writes the SPEF and netlists, and reports the worst setup at SS and hold at FF through each touched
   net. A second session times the base in the same way, so that each figure has its baseline.
7. The GDS is streamed from the spliced DEF.

Each step prints its time, and ``times.txt`` keeps them with the round's total.

Sign-off of a patch that changes no function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/bse_eco.toml`` and ``signoff/bse_1250_eco.toml`` check such an ECO against its base:
``signoff run signoff/bse_1250_eco.toml -D eco=NAME``. Their frozen check keeps the base's cells, places and
fill, pins, outline and ports, and equivalence is proved against the base's synthesized netlist.

ECOs that change function
-------------------------

The frozen design's RTL, bench, models, cases and scripts stay as they are, so that make rebuilds the base
byte for byte. The ECO's changes of the RTL, the Python model, the bench's own model, the bench and the case
generator are one patch, ``NAME.patch``, which make applies to a copy:

``make eco-src ECO=eco/NAME.tcl``
    copies ``rtl/``, ``model/`` and ``tb/`` into ``build/eco_src/NAME/``, applies ``NAME.patch`` with
    ``patch -p1 --fuzz=0``, runs the copy's model tests, writes the copy's cases into
    ``build/eco_src/NAME/tests/cases/`` with the copy's case generator, and checks that ``NAME.json`` and
    ``NAME_1250.json`` equal what ``scripts/eco_design.py`` writes from ``design.json`` and
    ``design_1250.json``. The design files name the copy's RTL, bench files, model and cases; clocks, resets,
    macros, bench runs and the specification stay the level's. The copy's bench reads its cases through
    ``+cases=FOLDER``.
``make eco-synth ECO=eco/NAME.tcl``
    synthesizes the copy's RTL as the base was synthesized, into ``build/eco_src/NAME/synth/``. The patched
    layout is proved against this netlist.
``make eco-case-on-base ECO=eco/NAME.tcl``
    runs the copy's bench on the frozen RTL with the cases that the patch adds alone, and passes only when
    the bench fails there at a mismatching index beat. ``ECO_CASE_DESIGN=eco/NAME.json`` runs it on the
    copy's RTL instead, where it must fail, since the bench passes.
``make eco ECO=eco/NAME.tcl``
    the metal-only stage above, on the base in ``build/pnr``.
``make [GRADE=1250] eco-signoff ECO=eco/NAME.tcl [RELEASE=1]``
    writes the patched layout's view files, signs it off with ``signoff/LEVEL_NAME.toml`` into
    ``build/eco/NAME/signoff`` (``build/eco/NAME/1250/signoff`` for bse_1250) and checks the views against
    that run (``make eco-views``).
``make eco-checks ECO=eco/NAME.tcl``
    the own checks of the patched layout: scan flush, spares with the used spares, reserved tracks, SLVT
    share, the four-state reset check and both latency bounds on the patched netlist with the copy's RTL and
    bench model, the M7 overflow of the stage's global route, and the comparison of the masks.
``make eco-signoff-ci ECO=eco/NAME.tcl``
    the sign-off command's lock, design, bench, coverage and mutants on the level's ECO configuration; CI
    runs it for both levels.

Each level's ECO configuration (``signoff/bse_NAME.toml``, ``signoff/bse_1250_NAME.toml``) includes the
level's locked limits and reads the ECO's design file. Its ``[files]`` are the copy's synthesis and the
patched DEF and GDS; its ``[frozen]`` table starts from the rebuilt base's final DEF and keeps base layers,
pins, outline, ports and the supply layers V7, M8, V8 and M9; its goals hold cells added, removed and moved
at 0. Its faults are aimed at the patched files.

The mask comparison (``scripts/compare_masks.py``, ``make eco-masks``) reads both GDS files with the layout
tool's Python module and compares them in the hierarchy: cells, the top cell's instances and its shapes on
each layer. It lists the layers whose geometry differs and their shape counts; a difference on a front-end
layer (the kit's layer map lists them before M1; layers of the map outside the metal stack count as front
end too) or on V7 to M9 fails. These are the masks that the revision needs.

cutoff16: weight 0 from 16 binades down (release 1.3)
-----------------------------------------------------

Each of the four exponent units of the softmax carries its zero flag (``zero``, ``base_zero``,
``final_zero``) beside the shift ``n = distance[12:8]`` on the softmax's gated clock. The new zero flag is
the old one OR distance bit 12, taken at the unit's last register: ``final_zero <= base_zero |
base_shift[4]``. In the layout, each OR is a NAND2 of the two registers' QN nets into ``final_zero``'s D, built
from group 034: its two NAND2 and its two AOI22 with B1 and B2 on the group's low tie. ``cutoff16.tcl`` gives
the choice of group with the timing of each group tried, and ``runs/eco-cutoff16-1.rst`` the stage's figures.
