Morehead-BSE block selector: integration
========================================

The block selector ``bse`` is one flat, hardened ASAP7 block of 159.192 um by
254.880 um, an outline frozen with the RTL. It holds 50,860 placed standard
cells (signoff-4) and eight SRAM macros. It runs on the core clock ``clk``
(833 ps) and on the settings ring clock ``ring_clk`` (10 ns, asynchronous to
``clk``). The chip carries sixteen copies, one beside each attention engine.
The tensor engine abuts its west edge, the gather engine takes indices from its
east edge, and the settings ring and scan run along its south edge. This
document tells you what you receive, how the block connects to your top
level, and which figures you can rely on. Port behaviour is specified in
"Morehead-BSE block selector: interface".

Each figure names the run that gave it. A run named ``signoff-N`` is a whole
sign-off run and has its record in ``runs/``. The figures of the abstract, the
timing views and the flow's own checks are from the final stage that
signoff-3 and signoff-4 judged, as ``make views`` and ``make own-checks`` read
it.

What you receive
----------------

``make views`` collects every view in ``build/views``. It takes the final
stage of the layout flow as it stands (``make final``) and writes the timing
views from it, one tool session for each corner. To collect the views from an
existing final stage without running the flow again, name the final database
as old: ``make -o build/pnr/7_final.odb views``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bse.gds``
     - Layout: the block's wires and the kit's cell layouts. The eight SRAMs are black boxes named after their masters (``fakeram7_64x256``, ``fakeram_256x128``), since the kit has no layout for them.
   * - ``bse.lef``
     - Abstract: outline, signal pins, supply pins on M9, and obstructions on every layer, with the reserved M7 tracks left open.
   * - ``bse_SS.lib``, ``bse_TT.lib``, ``bse_FF.lib``
     - Timing views of the routed block at the kit's SS (0.63 V, 100 C), TT and FF corners. Each comes from its own session with only that corner's libraries loaded.
   * - ``bse.v``
     - Final netlist, without tap and filler cells.
   * - ``bse.spef``
     - Parasitics of the routed block. The kit has one set of extraction rules, so this file serves every corner.
   * - ``bse_func.sdc``, ``bse_shift.sdc``
     - The block's constraints in the functional and scan shift modes, in ps and fF. Both source the sign-off command's ``sdc.tcl`` for the mean clock arrival.

``make views`` also checks the views. The reserved M7 tracks must be open in
the abstract and every other M7 track obstructed, every timing view must load
in the static timer without a warning, and every port of the abstract must
have its arcs in each view. Each check prints ``pass`` or ``FAIL``, and any
failure stops make.

The timing views are written from ``constraints/views.sdc``. That file is the
functional constraints without the driving cell on the inputs and clocks,
because a model written with a driver counts it into every arc from that port
and your top then counts its real driver a second time.

Pins
----

The abstract's pins, by edge and layer, are listed below. Positions are pin
centres in um from the block's lower left corner. No pin lies on the north
edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span along the edge (um)
   * - west
     - ``key_data[511:0]``
     - M6
     - y = 2.384 to 252.560
   * - west
     - ``qry_data[127:0]``
     - M4
     - y = 97.116 to 157.788
   * - west
     - ``qry_ready``, ``qry_valid``, ``rst_n``, ``clk``, ``key_ready``, ``key_valid``
     - M6
     - y = 125.776 to 129.104, in that order from the south
   * - east
     - ``idx_data[47:0]``, ``idx_ready``, ``idx_valid``
     - M4
     - y = 87.996 to 166.908
   * - south
     - ``scan_in[17:0]``, ``scan_out[17:0]``
     - M5
     - x = 38.652 to 136.956
   * - south
     - ``ring_clk``, ``ring_rst_n``, ``ring_shift``, ``ring_update``, ``ring_in``, ``ring_out``, ``scan_ring_in``, ``scan_ring_out``, ``scan_en``
     - M5
     - x = 62.268 to 67.596, in that order from the west

Pin shapes are 0.070 um by 0.032 um on M6, 0.084 um by 0.024 um on M4 and
0.024 um by 0.084 um on M5, each touching the block's edge. Key pins are on M6
because the query SRAMs behind them block M1 to M4. Key bits are ordered to
match the lanes, so ``key_data[255:0]`` lie between y = 159.184 um and
252.560 um and ``key_data[511:256]`` between y = 2.384 um and 95.696 um.
Place the block unrotated (R0) or mirrored about the x axis (MX), so that the
key and query pins face the tensor engine and the reserved M7 tracks keep
their positions (see below).

Supply and power grid
---------------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Both pins are
vertical straps on M9, 1.600 um wide. The ``VDD`` straps run from
y = 2.151 um to y = 252.729 um and the ``VSS`` straps from y = 2.151 um to
y = 253.360 um. The block drew 71.7 mW at SS on the testbench's sustained
workload, 51.1 mW of it in the SRAMs (signoff-4, its power check). That figure
is an estimate, because the SRAM power is only what their models state.

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - Strap centres (um)
   * - ``VDD``
     - 14
     - x = 10.448 + 10.752 k, k = 0 to 13 (last at 150.224)
   * - ``VSS``
     - 15
     - x = 5.072 + 10.752 k, k = 0 to 14 (last at 155.600)

Inside the block, M1 and M2 rails are joined by M5 straps (0.120 um, four
pairs under each M9 pair) to a horizontal M8 mesh and the vertical M9 mesh
that carries the pins. The M8 straps are 1.600 um wide, and those of each net
repeat every 5.400 um, about half the M9 pitch, so that twice as many stacks
rise from the M5 straps to M8. The final stage has 47 ``VSS`` straps on M8 at
y = 4.160 + 5.400 k um (k = 0 to 46) and 46 ``VDD`` straps at
y = 6.860 + 5.400 k um (k = 0 to 45). The stacks between M5 and M8 are one
cut wide and stand on kept M7 tracks, so no supply metal lies on a reserved
M7 track. Each SRAM has M5 straps of its own over its M4 supply stripes.

The abstract obstructs the whole of M8 and every part of M9 that is not a
supply pin. Your top connects to the block on M9 only, in one of two ways:

* Run the top's M9 straps over the block exactly on the block's straps,
  at the same 10.752 um pitch and offsets, so that each top strap overlaps a
  block pin of its own net.
* Land the supply bumps or the top's pad-layer vias on the block's M9 straps.

The block's own analysis of the grid feeds each rail at its bumps: 16 um
pads at a 50 um pitch, with the first ``VDD`` pad centred at (17, 15) um and
the first ``VSS`` pad at (42, 40) um from the block's corner. A top that feeds
the straps more sparsely will see more drop inside the block than stated
below.

M7 reservation for the network bus
----------------------------------

The accelerator's network bus passes over the block on M7. Every third M7
track is reserved for it and carries no metal of the block. M7 runs
vertically, at a pitch of 0.064 um with 0.032 um wires.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - M7 tracks over the block
     - 2,487, at x = 0.016 + 0.064 n um, n = 0 to 2,486 (last at 159.120)
   * - Reserved tracks
     - 829, at x = 0.016 + 0.192 k um, k = 0 to 828 (last at 158.992)
   * - Tracks used by the block
     - 1,658, the two tracks between each pair of reserved ones and the two east of the last (x = 159.056 and 159.120 um)

The abstract leaves each reserved track open for 0.048 um on either side of
its centre, so a bus wire on it keeps the layer's 0.032 um spacing to the
obstruction. The tracks the block uses are obstructed over the block's full
height. Place the block so that the point 0.016 um to the right of its x
origin lies on a bus track. Every third track from there then falls on the
bus. A mirror about the y axis would move the reserved tracks off the bus's
tracks.

Two checks hold the reservation. ``make check-reserved-tracks`` reads the
final DEF and found no signal or supply shape within 0.048 um of a reserved
track (17,381 signal and 10,086 supply shapes on M7). ``make views`` reads the
abstract and found all 829 reserved tracks open and all 1,658 used tracks
obstructed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Purpose
     - What the top must do
   * - ``clk``
     - core clock, 833 ps (1.2 GHz)
     - Drive it from the tensor engine's clock, with 25 ps of setup and 8 ps of hold uncertainty. Balance your tree to the block's insertion delay (next section).
   * - ``ring_clk``
     - settings ring clock, 10 ns (100 MHz)
     - Treat it as asynchronous to ``clk``. The block synchronizes every crossing between the two.
   * - ``rst_n``
     - core reset, active low
     - Hold it low for at least 5 ``ring_clk`` periods and 16 ``clk`` cycles, whichever is longer (50 ns), with both clocks running.
   * - ``ring_rst_n``
     - ring reset, active low
     - Hold it low for at least 4 ``ring_clk`` periods (40 ns), with ``ring_clk`` running. Keep ``ring_shift`` and ``ring_update`` low until the 4th ``ring_clk`` rising edge after ``ring_rst_n`` rises.

Both resets are asynchronous at the port and may be asserted at any time and
released in any order. Each enters a two-flop synchronizer in its own domain,
so the top needs no synchronizer of its own. The timing views give the reset
pins setup arcs only, because the constraints bound each reset within one core
period and take off hold at the synchronizers. The minimum lengths, what each
reset clears and the first access after each are given in the "Resets"
section of "Morehead-BSE block selector: interface". That section also gives
the time that new settings take to land in the core, which you must wait
before the first key beat of a row that uses a changed ``row_len``.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's registers.
A budget is the part of the core period that lies outside the block, and it
holds for both directions of a handshake.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Driver assumed
     - Load assumed
   * - ``key_*``, ``qry_*``
     - ``clk``
     - 333 ps (the tensor engine abuts the block)
     - BUFx4_ASAP7_75t_R
     - 4 fF on ``key_ready`` and ``qry_ready``
   * - ``idx_*``
     - ``clk``
     - 417 ps (the gather engine sits farther off)
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - ``ring_*``
     - ``ring_clk``
     - 5 ns
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - ``scan_*``
     - ``clk`` or ``ring_clk``
     - 333 ps in the functional mode, 2 ns in the shift mode
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - ``rst_n``, ``ring_rst_n``
     - ``clk`` and ``ring_clk``
     - 333 ps, within a bound of one core period (833 ps) to the synchronizers
     - BUFx4_ASAP7_75t_R
     - none (inputs)

Every output of the block is driven from a register, so an output's arc is
the register's clock-to-output delay plus the clock's insertion delay and the
wire to the pin. The mean arrival of ``clk`` at its 9,859 registers was
263.0 ps at SS, 192.6 ps at TT and 152.6 ps at FF, and that of ``ring_clk`` at
its 103 registers 163.6 ps, 123.3 ps and 100.3 ps (signoff-4, its clocks
check). No ``clk`` register was more than 13.8 ps from that mean at SS,
against the sign-off's bound of 41.65 ps (5% of the period), and the clock
skew that the sign-off reports was 22.3 ps.

The timing views carry the insertion delay as clock tree path arcs on ``clk``
and ``ring_clk``. At a 20 ps input slew the rising edge reaches the registers
within these bounds (``make views``, from the final stage):

.. list-table::
   :header-rows: 1

   * - Clock tree path, rising edge
     - SS
     - TT
     - FF
   * - ``clk``, earliest to latest
     - 247.8 to 283.4 ps
     - 183.2 to 210.4 ps
     - 145.0 to 168.3 ps
   * - ``ring_clk``, earliest to latest
     - 144.4 to 156.7 ps
     - 111.0 to 119.6 ps
     - 91.1 to 98.0 ps

Balance the top's tree to these arcs, so that the block's registers and those
of the tensor and gather engines see the same edge. Otherwise hold at the key
and query inputs fails, because their hold arcs at the ``clk`` pin are larger
than their setup arcs.

The key arcs of the views, as the static timer reads them with a propagated
clock, a 20 ps input slew and 10 fF on ``idx_valid`` (``make views``, from
the final stage):

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - ``clk`` to ``idx_valid``, latest
     - 426.3 ps
     - 304.1 ps
     - 234.0 ps
   * - ``clk`` to ``idx_valid``, earliest
     - 402.2 ps
     - 290.0 ps
     - 225.2 ps
   * - ``key_data`` setup to ``clk``, worst bit
     - 77.5 ps
     - 32.0 ps
     - 12.5 ps
   * - ``key_data`` hold to ``clk``, worst bit
     - 189.1 ps
     - 142.5 ps
     - 117.5 ps

The views leave out the bounds on the crossings between ``clk`` and
``ring_clk`` inside the block. Those are timed in the block's own sign-off
and do not reach a port.

Index port latency
------------------

``idx_valid`` and ``idx_data`` come from a registered skid buffer. The last
index of a row leaves at most 9,009 ``clk`` cycles after the row's last key
beat is accepted, while ``idx_ready`` is 1: 9 cycles until the row's last
estimate is written and 9,000 until its last index leaves. The testbench
measured 7,327 cycles for a row of 1,024 key blocks with every index selected
(signoff-4, its bench check on the RTL). A simulation of the final netlist
without cell delays (``make own-checks``, four rows) wrote every estimate 8
cycles after its last key beat and sent a row's last index at most 7,486
cycles after its last estimate. While ``idx_ready`` is 0 the selection
waits, and nothing is lost.

Static IR drop
--------------

The specification allows a static drop of 2% on each rail, at SS with 3 mW per
SRAM. In a hierarchy the drops of the levels add, so the 2% is shared between
the block and your top: the drop from your bumps to the block's M9 straps
must fit in what the block leaves.

The 2% of 0.63 V is 12.6 mV. The block's own drop, from the bump points
above to the worst cell or SRAM pin, and what it leaves for your top are
listed below (signoff-4, its ``ir`` check, with ideal supplies at the bump
points):

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Worst point
     - Left for your top
   * - ``VDD``
     - 7.28 mV (1.16%)
     - ``u_sorter.u_sram_s0.u_ram``, at (148.672, 210.624) um
     - 5.32 mV (0.84%)
   * - ``VSS``
     - 9.26 mV (1.47%)
     - ``u_qbuf.u_sram_a1.u_ram``, at (18.785, 25.896) um
     - 3.34 mV (0.53%)

These figures are estimates, because the SRAMs draw what their models and
the specification's 3 mW per macro state.

Scan
----

The block has full scan with clock gating. Its chains are stitched by
location after placement and never cross between clock domains, so they need
no lockup latch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Length
   * - 18 core chains
     - ``scan_in[i]`` to ``scan_out[i]``, i = 0 to 17
     - ``clk``
     - 547 or 548 flops (9,859 in all)
   * - 1 ring chain
     - ``scan_ring_in`` to ``scan_ring_out``
     - ``ring_clk``
     - 103 flops

The chains and their lengths are those that the scan flush simulation traced
in the final netlist (``make own-checks``).

``scan_en`` drives the scan enable of every scan flop and the test enable of
every clock gate, in both domains. Hold it at 0 in the functional mode. In the
shift mode both clocks run at 5 ns (200 MHz), and ``bse_shift.sdc`` gives 2 ns
outside the block on every scan port. The scan flops have an inverting output
only, so each link of a chain inverts. A pattern generator must take the
chain order and inversions from ``bse.v``.

What is signed off
------------------

Run signoff-4, the whole sign-off run on the frozen outline with the
corrected shift-mode constraints, gave SIGNOFF PASS. The run before it on the
same layout, signoff-3, failed only because two hold exceptions of the shift
mode matched no path. The block counts as signed off once such a run passes
and the project's own checks pass as well. The README gives that state, the
targets against the measured results and any item still open, so read it
before you rely on a figure here. The worst slacks of signoff-4 in each mode
and corner were:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - SS
     - TT
     - FF
   * - functional
     - setup
     - +26.9 ps
     - +145.7 ps
     - +210.5 ps
   * - functional
     - hold
     - +38.3 ps
     - +24.2 ps
     - +12.4 ps
   * - scan shift
     - setup
     - +131.2 ps
     - +234.1 ps
     - +290.8 ps
   * - scan shift
     - hold
     - +38.3 ps
     - +24.2 ps
     - +12.4 ps

The figures in this document are from the runs named beside them. Figures
from the flow's own stages are the place-and-route tool's, not sign-off's,
and the SRAM timing in every view rests on the kit's typical-only SRAM model,
derated by 10%, so the arcs through the SRAMs are estimates.
