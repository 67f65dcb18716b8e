Morehead-BSE block selector: design review
==========================================

The plan of the block was reviewed twice. Each finding below comes with a
failing case worked through the plan. The fixes are part of
*Morehead-BSE block selector: specification* and
*Morehead-BSE block selector: interface*. No requirement was eased.

The column "Covered by" names the test or run that shows the fix, and
"State" says whether it passes. A bench run is one plusargs entry of the
self-checking testbench, a case is a set of files in ``tests/cases/``
written by ``model/gen_cases.py`` (replayed by the bench run ``cases``), and
a run named ``signoff-N`` or ``place-N`` has its record in ``runs/``.


Design review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - A ring update lands while a row's last estimates are still in the scorer pipeline, so they are shifted with the next row's ``out_shift`` and the next row's start clears the row maximum.
     - serious
     - ``out_shift`` is latched at the row's first key beat, and a row tag follows every beat through the shift stage, the estimate address and the running maximum.
     - bench run ``back_to_back`` (rows of 40 to 72 blocks at full key rate, shift and ``row_len`` changed every row, the last block the row maximum) and case ``short_rows``
     - passes
   * - DR-2
     - A row of 1,024 blocks is selected with the settings of the short row after it, or two short rows finish during its sort and overwrite its row maximum.
     - serious
     - A row descriptor per estimate buffer, written with the row's last estimate. The selection reads only the descriptor.
     - case ``long_then_short`` and bench run ``long_short`` (a row of 1,024 blocks, then short rows with other thresholds)
     - passes
   * - DR-3
     - A core reset while an index beat is held by back-pressure leaves the beat in a gated skid buffer that never sees a reset edge, and it is offered again after reset.
     - serious
     - Every clock gate is enabled while its domain's reset is applied. The minimum reset length includes the gate's enable stage.
     - bench run ``core_reset`` (core reset alone with ``idx_ready`` low and a beat held); the four-state reset check (``make xcheck``) and the bench in the sign-off simulator from random starts
     - passes
   * - DR-4
     - With sparse ``qry_valid`` and ``key_valid`` always high, a row starts before query words 14 and 15 are written and scores stale words.
     - serious
     - A full flag per query pair. A row starts only when its pair is full, its buffer is free and the settings are loaded.
     - bench run ``core_reset`` (sparse ``qry_valid`` with ``key_valid`` high)
     - passes
   * - DR-5
     - After a core reset alone, row 0 starts on the reset word before the ring's settings are reloaded, and a reload event can be lost when the ring reset ends later.
     - serious
     - A ``loaded`` flag, cleared by the core reset, is sent to the ring as a level request; ``key_ready`` waits for it.
     - bench runs ``core_reset`` and ``min_reset`` (core reset alone with other ring settings, both resets in each release order)
     - passes
   * - DR-6
     - An update made while a transfer waits is later copied from a shift register that has moved on, or a ring reset clears the holding register as the core copies it.
     - serious
     - A ``latest`` register loaded at every update feeds the holding register between transfers only. A ring reset leaves a transfer whole.
     - bench run ``min_reset`` (updates during a 200-cycle core reset, each reset at its minimum length stepped through a transfer)
     - passes
   * - DR-7
     - The die sized from a netlist without scan flops opens at 49.3% instead of 48% once about 7,000 flops become scan flops.
     - serious
     - Synthesis maps to scan flops and inserts clock gates from the first run. The die is about 157 x 253 um.
     - floorplan stage utilization on the outline frozen at RTL freeze (159.192 x 254.880 um), run ``signoff-3``
     - passes: 47.96% at the floorplan
   * - DR-8
     - Key pins in front of the query SRAMs can escape only on M6, and 512 wires take 17.5% of its tracks there.
     - minor
     - Key pins on M6 where an SRAM lies behind them.
     - floorplan check (key pins on M6 behind the SRAMs) and global-route overflow, runs ``place-1`` and ``signoff-2``
     - passes: M6 overflow 4 in ``place-1``, 0 in ``signoff-2``
   * - DR-9
     - Hold into the SRAMs at FF needs about 1,000 to 1,700 delay cells that the cell budget left out.
     - minor
     - The delay cells are part of the cell budget.
     - hold repair cell count, runs ``place-1`` (0 of 1,608 SRAM input pins miss hold before the tree) and ``signoff-2`` (2,620 hold cells after the tree)
     - passes
   * - DR-10
     - At 32 lanes the last estimate is written at t0+9, exactly at the bound, so one added stage breaks it.
     - minor
     - No stage may be added at 32 lanes.
     - ``make latency-32``: synthesis of the RTL at LANES = 32 into its own folder, then the zero-delay latency simulation of the RTL and of that netlist at 32 lanes, seven rows of 1 to 1,024 key blocks. It measures every estimate written at t0+9 (bound 9 cycles, 32 cycles per estimate) and the last index at most 7,486 cycles after the row's last estimate (bound 9,000). ``make latency-sim`` measures t0+8 at the chosen 64 lanes
     - passes: t0+9 at 32 lanes, at the bound


Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - Case
     - Failing case
     - Severity
     - Disposition
     - Covered by
     - State
   * - 2-1
     - Three rows are live with two descriptors: while row ``n`` is still sorted, row ``n+2`` finishes in the buffer row ``n`` has freed and rewrites the descriptor the sorter and threshold unit still read.
     - serious
     - Fixed. The selection copies the descriptor into its own registers when it starts a row and uses only the copy.
     - case ``long_then_short`` and bench run ``long_short``: short rows are scored while the long row is sorted
     - passes
   * - 2-2
     - A request that survives a ring reset loads the core with random or stale settings: a request flop that powers up at 1, or a core reset alone while transfer A is pending and B is then written to ``latest``.
     - serious
     - Fixed. The core reset, synchronized into the ring domain, clears the request. After release the ring reloads the core from ``latest``.
     - bench run ``min_reset``: a core reset alone with a transfer pending and a second update, and resets from random starts in the sign-off simulator
     - passes
   * - 2-3
     - An abstract LEF that obstructs the reserved M7 tracks blocks the network bus that the top level routes over the block.
     - serious
     - Fixed. The abstract obstructs the M7 tracks the block may use and leaves the reserved tracks open. Power straps and via pads stay off the reserved tracks.
     - ``scripts/check_abstract_tracks.py`` on the abstract LEF (run by ``make views``) and ``scripts/check_reserved_tracks.py`` on the final layout
     - passes: 828 reserved tracks open, 1,656 used tracks obstructed
   * - 2-4
     - With no bound from ``ring_update`` to the landing of the settings, you cannot tell which row first uses a new ``row_len``, and a wrong guess misaligns every later row.
     - serious
     - Fixed. The landing is bounded by 10 ``ring_clk`` periods plus 8 ``clk`` cycles after the update edge, unless a ring reset comes before the update's transfer has started, and you withhold the next row's first key beat until then.
     - every bench run that changes settings waits the landing bound before the next row's first key beat; bench run ``ring_reset`` writes a second value while a transfer is pending
     - passes
   * - 2-5
     - Bits shifted into the ring in the first edges after a ring reset are silently lost.
     - serious
     - Fixed. The 4th ``ring_clk`` edge after ``ring_rst_n`` rises is the first permitted ring edge, and ``ring_shift`` and ``ring_update`` stay 0 from the rise of ``ring_rst_n`` until it.
     - bench run ``ring_reset``: a word shifted from the 4th edge after a ring reset reaches the core whole
     - passes


Review of the signed-off block
------------------------------

The block as signed off by signoff-4 (layout of commit a7ff135) was reviewed
once more. Each finding below has its failing case and the test or run that
covers the fix. The RTL change of R-1 is the one change after the RTL freeze;
the outline stays frozen. The whole sign-off run signoff-7, on the layout
that make builds from commit e743613 with all six fixes, ended in SIGNOFF PASS
(``runs/signoff-7.rst``); the states below are those of that run and of the
view and own checks that followed it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R-1
     - Back-to-back full rows at full rate: ``key_ready`` drops for one cycle at each row boundary, so a row takes 16,385 cycles and the sender stalls once a row.
     - moderate
     - Fixed in the RTL (commit 9c5cfa7). At a row's last key beat the scorer checks the next row's query pair (``q_next_full``), its estimate buffer and the loaded settings, and keeps ``key_ready`` high when they hold. ``out_shift`` and ``row_len`` are still taken at the row's first beat, and the row tag follows every beat.
     - bench run ``back_to_back`` allows no idle cycle (each row's first beat in the cycle after the last beat of the row before); the workload run prints FIGURE ``row_period_cycles``. Both fail on the RTL before the fix (period 16,385 cycles).
     - passes: row period 16,384 cycles (signoff-7)
   * - R-2
     - The first global route of the placement shows 3 overflowed M7 gcell edges beside the a0/b0 query SRAM boundary.
     - moderate
     - Fixed in the floorplan (``flow/crossings.tcl``). The shared write-data nets and the nested read-data pairs of each query stack cross its inner edge next to the pin face, where the cells stood at 50 to 61%. A partial blockage of at most 30% cells in front of each inner edge leaves those tracks to the crossings. Layer adjustments and reserved tracks are unchanged. Diagnosis and figures in ``runs/place-2.rst``.
     - own check ``make m7-overflow`` on the first route and ``scripts/m7_overflow.py`` on the route after the clock tree, both run by ``make own-checks``
     - passes: 0 in both routes (own checks after signoff-7)
   * - R-3
     - Mutants that only cost power survive: a lane cluster's clock gate with ``SE`` stuck at 1, and SRAM chip enables stuck at 1 on estimate SRAM e0 and query SRAM b1.
     - minor
     - Checks in the SRAM and clock gate models (``tb/bse_power_checks.sv``, instantiated by ``tb/models`` under the bench's define): no SRAM is enabled outside the cycles that the specification gives (query word writes, the key beat's query read of the current pair, estimate writes, the selection) or in a core reset, and every gate's ``SE`` equals ``scan_en``. The design and the mutant draw are unchanged.
     - every bench run; the three mutants, applied by hand to a copy of the RTL, end every run in BENCH FAIL (``runs/mutants-2.rst``). The clock gate check runs in ``make bench`` only, since the sign-off command simulates the kit's gate cell.
     - passes; the softmax padding survivor and the reset term of the tree centre's gate enable stay listed with their reasons
   * - R-4
     - The finding DR-10 cites a 32-lane latency figure from a bench outside the repository.
     - minor
     - ``make latency-32`` synthesizes the RTL at LANES = 32 and runs the latency simulation on the RTL and that netlist; CI runs it.
     - ``make latency-32``: every estimate at t0+9
     - passes
   * - R-5
     - The equivalence checker's and the simulator's product names stand outside ``tools/``.
     - minor
     - The make target and build folder are ``equiv``; the documents speak of the equivalence checker and the sign-off simulator, and point to ``tools/README.rst`` for the tools.
     - ``grep`` of the repository outside ``tools/``
     - fixed
   * - R-6
     - The sign-off command's ``faults`` check has no entry, so no own check is seen to fail in it.
     - minor
     - Eight ``[[fault]]`` entries in ``signoff/bse.toml``, one for each own check, with build steps in ``tests/faults/``; the three that need the routed layout or the abstract run only with a release.
     - the sign-off command's ``faults`` check: 5 of 5 passed in signoff-7, and 8 of 8 with the three release faults in the release run release-1.0 (``runs/release-1.0.rst``)
     - passes


Review of the plan for the spare-cell base and its ECO rehearsal
----------------------------------------------------------------

The plan of release 1.2 (spare cells in one base for both levels, a
metal-only ECO stage and its rehearsal) was reviewed before the work began.
Its five findings were taken into the plan; each has the run or test that
covers it. The base is the layout of signoff-9 and signoff-10; the
rehearsal is ``runs/eco-rehearsal-1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - SR-1
     - Spare flops inserted after the first global placement are caught by the scan stitcher, which chains every SDFH on ``clk``; a spare with ``SE`` tied low breaks the scan flush, and the floorplan check wants every SDFH on a chain with ``SE`` from ``scan_en``.
     - serious
     - The spares are built on the floorplan, before any placement (``flow/spares.tcl``). The spare flop's ``SE`` is on ``scan_en``, its ``D`` on the group's low tie and its ``CLK`` on ``clk``; the stitcher chains it like every flop, so full scan needs no exemption (specification, section "Spare cells").
     - ``make scan-flush`` and ``make check-floorplan`` on the base; ``make check-spares`` traces each spare flop on a core chain
     - passes: scan flush 19 chains and 10,055 flops, floorplan check 26 of 26, all 93 spare flops on core chains (own checks after signoff-9)
   * - SR-2
     - A clone of a clock-gated register in an ungated spare flop loads ``D`` every cycle where the original holds, so it is not equivalent.
     - serious
     - Each group holds the cells of a hold mux (two inverters and an AOI22); patch R-B clones the gated register ``u_thresh.product[17]`` with the mux on its gate's enable.
     - the sign-off command's equiv check on patch R-B
     - passes: 10,070 of 10,070 registers proved (``runs/eco-rehearsal-1.rst``)
   * - SR-3
     - The first rehearsal target sat on both levels' worst path (``idx_ready`` to the threshold unit's skid register and index clock gate); a spare 25 um away adds about 50 um of wire, about 55 ps at SS.
     - serious
     - Both patches go on paths with at least 50 ps of setup slack at SS and 30 ps of hold slack at FF in the base: the threshold unit's product logic, away from the index handshake.
     - the ECO stage's timing of the touched nets, before and after, and the sign-off command's timing group on each patch
     - passes: worst touched endpoint after the patches +64.6 ps setup (the clone's D) and +31.2 ps hold; block worst unchanged (+19.9 ps, +11.4 ps)
   * - SR-4
     - A spare check that fails on any connected spare fails every later release by construction.
     - serious
     - ``make check-spares`` reads the list of spares that ECOs used (``SPARES_USED``, written by ``make eco`` as ``used_spares.txt``), reports them as logic and counts only complete groups for the distance bar. The plan places two groups within the bar of every cell, so the bar holds after any one group is used.
     - ``make eco-checks`` on each rehearsal patch
     - passes: 92 of 93 groups complete after each patch, largest distance 23.79 um
   * - SR-5
     - An incremental detailed route also moves untouched nets and the clock trunks; a moved trunk shifts arrivals, and a metal-only change cannot add hold cells.
     - serious
     - The ECO stage holds every untouched net, the clock nets first, as special wiring in a scratch session, routes only the patch's nets, splices their wiring into the patched DEF and compares everything else with the base; it refuses a patch that touches a clock net.
     - the stage's comparison in each rehearsal; the comparison seen failing on a DEF with one untouched net moved by 72 nm
     - passes: 0 of 54,366 (R-A) and 0 of 54,364 (R-B) untouched nets changed


Review of the plan for release 1.3, a functional change in metal only
---------------------------------------------------------------------

The plan of release 1.3 (weight 0 from 16 binades down, made in metal only
on the release-1.2 base) was reviewed before the work began, against the
requirements, the specification and the landed ECO stage. The review worked
x = 4,095, 4,096, 5,631, 5,632, 8,191, 8,192 and 12,287, absent slots,
padding and rows of 1 and 1,024 through the patch. Its two serious findings
were taken into the plan. The ECO is ``eco/cutoff16``; its runs are
``runs/eco-cutoff16-1.rst``, ``runs/signoff-11.rst``,
``runs/signoff-12.rst`` and ``runs/release-1.3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - CR-1
     - Four NAND2 gates use two spare groups, since a group holds two NAND2, and the distance bar holds only after one group is used: a cell midway between two adjacent groups is 12.4 um from each and 33 um or more from the next, so the spare check fails after both are used.
     - serious
     - One group builds all four ORs, from its two NAND2 and its two AOI22 with B1 and B2 on the group's low tie (a NAND2 of A1 and A2). The group is chosen by the SR-3 bar over six candidates (``eco/cutoff16.tcl``); a second group only if timing needs it.
     - ``make eco-checks`` (spare check with the used spares) on the patched layout, in eco-cutoff16-1 and in the release run
     - passes in eco-cutoff16-1 and release-1.3: group 034 alone; 92 of 93 groups complete, largest distance 23.41 um (bar 25 um)
   * - CR-2
     - Editing the RTL and the bench in place makes make lay out a new base that already holds the change: the synthesis stamp hashes the RTL, the patch's instance names no longer match, and the frozen start is not release 1.2's.
     - serious
     - ``rtl/``, ``model/``, ``tb/`` and ``tests/cases`` keep release 1.2's content; the changes are one patch, ``eco/cutoff16.patch``, that ``make eco-src`` applies to a copy in ``build/eco_src/cutoff16``. The ECO configurations read the copy's design file and its synthesis (``make eco-synth``); ``make check-base`` holds the rebuilt base to release 1.2's MD5s; CI builds the copy and runs design, bench, coverage and mutants on it.
     - ``make release`` from a fresh clone (release-1.3): base MD5s, frozen, equiv and rtl against the copy
     - passes in signoff-11 and signoff-12: base MD5s equal to release 1.2's, frozen 8 of 8, equiv and rtl 10,010 of 10,010 registers against the copy; and in the release run release-1.3 from a fresh clone of c81a826 (the same, lock passing); CI runs design, bench, coverage and mutants on the copy

Review of the plan for release 2.0
----------------------------------

The plan for release 2.0 (a full-layer revision that carries release 1.3's
function, on a new base for both levels) was reviewed before the work began, against the
requirements, the landed Makefile, ECO folder, sign-off configurations, CI
and the bench lock. Its four serious findings were taken into the plan.
The runs are ``runs/fold-2.0.rst``, ``runs/base-2.rst``,
``runs/signoff-13.rst``, ``runs/signoff-14.rst``,
``runs/eco-rehearsal-2.rst`` and ``runs/release-2.0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - FR-1
     - Once the fold is in, ``make ci`` and ``make release`` apply the source patch to a copy (every hunk already applied, so ``patch`` exits 1), find ``cutoff_band`` already listed, and would read the new base as release 1.2's.
     - serious
     - The fold commit (e622285) takes the copy, the new case on the old RTL, the ECO configurations' checks and the base-MD5 check out of ``make ci`` and ``make release``. The ECO ``cutoff16`` stays in ``eco/`` as release 1.3's record; every make target of it first holds ``ECO_BASE_DIR``'s final DEF and netlist to release 1.2's MD5s and refuses any other base; commit c81a826 builds release 1.3.
     - CI of the fold commit; ``make eco``, ``eco-src`` and ``eco-signoff-ci`` with ``ECO=eco/cutoff16.tcl`` on the new base; ``make release`` of release 2.0
     - passes: CI of e622285 in 9 min 35 s; the three targets refused on base-2 (exit 2, ``runs/fold-2.0.rst``); release-2.0
   * - FR-2
     - The bench lock is one folder beside the project, not tied to a commit: with release 1.3's patched bench locked, a rebuild of 5f6ed78 or c81a826 fails the lock check on ``tb/bse_tb.sv``, ``tb/bse_tb_model.sv`` and the new case files, though every file of that release is unchanged.
     - serious
     - The README says which commit builds each release and that releases 1.1 to 1.3 were judged against the bench lock of their time (release 1.0's bench), so that a rebuild of one of them judged against release 2.0's lock fails the lock check alone.
     - ``signoff lock`` before and after the fold
     - passes: 7 of 40 locked files changed on 12ee8d0, 0 of 40 after the fold (``runs/fold-2.0.rst``); README, sections "State" and "Release 2.0"
   * - FR-3
     - The rehearsal patches named cells and nets by synthesis number (``_71057_``, ``_41846_``, ``_12798_``); the new synthesis renumbers them and the stage, which checks structure alone, would accept a patch that feeds an unrelated pin. On base-2, ``_71057_`` is an INVx1, ``_71059_`` does not exist and ``_12798_`` feeds ``u_thresh.skid_data[0]``'s logic.
     - serious
     - ``flow/eco_patch.tcl`` gains queries (``eco_register``, ``eco_net_of``, ``eco_loads``, ``eco_logic_loads``, ``eco_distance``) that fail unless they find what they ask for; R-A and R-B find their targets by RTL register name and pin; their group is chosen again by the SR-3 bar on the new placement (group 027); each rehearsal passes only with the stage, the ECO configuration of both levels with ``--only frozen,equiv,lvs,drc,timing`` and ``make eco-checks``.
     - ``runs/eco-rehearsal-2.rst``
     - passes: R-A and R-B with group 027 (touched paths +66.3 ps setup at SS at 800 ps and +37.1 ps hold at FF at the least), 0 untouched nets changed, four ECO sign-off runs of 12 of 12 checks (equiv against the new synthesis), ``make eco-checks`` passing; the old names pointed at other cells on base-2
   * - FR-4
     - A lock failure cannot be made pending, so a landing between the lock change and the fold fails ``signoff lock`` in CI.
     - serious
     - The fold, with FR-1's changes, is the first commit after the lock change and holds nothing else; the flow changes follow it.
     - CI of the fold commit
     - passes: e622285, lock passing in all four sign-off runs of CI

Review of the plan for release 2.1
----------------------------------

The plan for release 2.1 (a derivative of level ``bse`` on an outline sized
for 60% starting utilization, level ``bse_u60``, beside release 2.0's two
levels) was reviewed before the work began, against the requirements, the
locked limits and the landed Makefile, sign-off configurations, floorplan
scripts, floorplan check and base-2 records. Its five serious findings were
taken into the plan, and three wrong figures were corrected (the lane region
between SRAM edges is 59.1 um on the base and 48.4 um on the derivative, the
channel between the estimate and sorter SRAMs 29.1 and 23.4 um, the query
stack's middle gap 63.0 and 36.6 um). The runs are ``runs/u60-1.rst``,
``runs/signoff-15.rst`` and ``runs/release-2.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - UR-1
     - Every level includes one sign-off file whose supply points are the base's. 36 of its 100 VSS points lie off the derivative's die, and the bump rule with the base's origin keeps 8 of 15 VSS bumps and loses the column over S0 and S1.
     - serious
     - The supply points move out of ``signoff/bse_shared.toml`` into a file per layout, written from the final stage's feed points and checked against them (``signoff/bse_supply.toml`` for ``bse`` and ``bse_1250``, ``signoff/bse_u60_supply.toml`` for ``bse_u60`` alone). The bump origins stand in each layout's settings file; the derivative's keeps VSS's column over S0 and S1, chosen from the flow's grid analysis of the floorplan and of the routed layout.
     - ``make GRADE=u60 grid-ir`` (u60-1); the IR check of signoff-15 with the derivative's points
     - passes: signoff-15 reads VDD 1.13% (64 points) and VSS 0.90% (100 points); the base's levels keep their 100 and 100 points
   * - UR-2
     - ``build/pnr`` and ``build/synth`` are built with level ``bse_1250``'s variables and GRADE selects only the sign-off files, so a derivative selected the same way judges the base's DEF or re-floorplans ``build/pnr`` in place, and the base no longer rebuilds to its MD5s.
     - serious
     - Each layout has its own folder (``build/pnr``, ``build/u60/pnr``), flow variables and settings file, all in its stamps; every flow script reads the settings named by ``LAYOUT_SETTINGS``; synthesis keeps the base's variables; ``bse_u60``'s files and faults name its folder. ``make check-base-2`` holds the base to release 2.0's MD5s, and ``make release`` runs it before it signs off ``bse`` and ``bse_1250``.
     - base rebuilds after the derivative's flow changes (u60-1); release-2.1
     - passes: the base rebuilt twice with final DEF and netlist equal to release 2.0's, and again in release-2.1 before its two sign-offs; the check fails on release 1.2's MD5s
   * - UR-3
     - ``make check-floorplan`` reads ``flow/settings.tcl`` for every layout and requires 159.192 x 254.880 um, 48% starting and at most 56% placed; the derivative fails all three.
     - serious
     - The check reads the settings file of the layout it checks (``--settings`` is required); the derivative's holds 142.776 x 228.420 um, 60% and at most 68% placed, eight points over the start as on the base. ``make check-floorplan-swapped`` runs each layout's check on the other's settings and passes only when both fail on the outline.
     - CI (check-floorplan of both layouts, check-floorplan-swapped)
     - passes: each layout 26 of 26 on its own settings; the base fails the outline and both utilizations on the derivative's, the derivative the outline, 60.27% start and 61.14% placed on the base's
   * - UR-4
     - The plan dropped a derivative that misses closure, where the requirements hand it off from its best routed database with the miss listed.
     - serious
     - A miss stands in ``signoff/pending`` with its best figure and cause, and the views are handed off marked as not signed off; ``make release`` signs off ``bse`` and ``bse_1250`` whatever the derivative's outcome, and the derivative's sign-off runs after theirs.
     - release-2.1
     - not needed: the derivative signed off (signoff-15, and SIGNOFF PASS bse_u60 in release-2.1); the release target keeps the levels independent
   * - UR-5
     - ``signoff lock`` fails on a locked file that the project lacks, and a lock failure cannot be made pending, so CI fails until the copy lands.
     - serious
     - The first commit of the job (48f6adb) copies the limits file and adds the level's configuration, and nothing else.
     - CI of that commit
     - passes: ``signoff lock`` 0 of 41 missing or changed; CI of 48f6adb passed in 9 min 46 s

Review of the plan for release 2.2
----------------------------------

The plan for release 2.2 (hold, buffer and leakage recovery on a new base,
base-3, and a rebuilt derivative, all three levels signed off) was
reviewed before the work began, against the requirements, the locked limits,
the sign-off's documentation and the landed flow scripts, constraints, port
registers and run records. Its five serious findings were taken into the
plan, and four wrong statements were corrected (18 core scan chains and a
ring chain, 19 in all; not every input path has about 400 ps of slack at SS;
the output registers do not all keep their arrival; the class split of
base-2's hold chains left 620 chains out). The runs are ``runs/base-3.rst``
(base-3 and the derivative's first rebuild, u60-2), ``runs/u60-3.rst`` (the
derivative of the release), ``runs/signoff-16.rst`` to
``runs/signoff-18.rst``, the release run ``runs/release-2.2.rst`` and the
tables in ``runs/measure-2.2/``. u60-3 differs from u60-2 only in the
leakage stage's swaps; its tree, scan chains and hold cells are u60-2's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - RR-1
     - The handshake capture registers are the port output registers: an early clock on them moves the outputs' launch and the ``idx_ready`` path to the index gate's enable.
     - serious
     - Only the key_data capture registers get an earlier clock: the eight key clock gates, which clock them alone, lose the buffer behind them and are sized up (``flow/port_clock.tcl``). The ready, valid and skid registers and the index gate are behind no moved gate; the qry_data capture registers stay too, since they launch the query SRAMs' write data.
     - base-3, u60-2 and u60-3 (``port_clock:`` lines of the tree stage); the port paths of signoff-16 to signoff-18 and of the release run
     - passes: handshake registers -4.3 to +5.9 ps from the mean at SS on base-3 (``runs/measure-2.2/clock_levels_base-3.rst``)
   * - RR-2
     - An early port clock is bounded by the sign-off's port-skew limit at every corner (40 ps at 800 ps), and a tree offset grows from FF to SS.
     - serious
     - The offset was derived per corner from base-2's port hold paths before it was built (``runs/measure-2.2/port_offset_base-2.rst``: 13.5 ps at FF fits for every register, 24.1 ps at SS); the tree stage keeps the moved registers' mean nearest 24 ps before the mean at SS and none more than 34 ps before it. No constraint and no offset entry changed.
     - base-3's and u60-2's clock levels at SS, TT and FF; the clocks check of signoff-16 to signoff-18 and of the release run
     - passes: largest deviation at SS -24.3 ps on base-3, -26.0 ps on u60-2 (flow's extraction); at the release run's sign-off 24.7 ps on base-3 and 26.0 ps on u60-3, limit 41.7 ps
   * - RR-3
     - Re-stitched chains were judged by no chain rule, and a re-stitch after the tree stage keeps its hold cells.
     - serious
     - The chains are stitched again inside the tree stage, after the tree and before any repair (``flow/scan_restitch.tcl``); the chain rules also judge the final DEF (``make check-chains-final``, in the own checks; one flop of length difference at most); CI's placement check judges the provisional order.
     - the own checks of signoff-16 to signoff-18 and of the release run; the fault of ``tests/faults/sync_flop_at_chain_end.py``
     - passes: 18 core chains of 552 to 553 flops, ring chain 103, on both final layouts; fails on a chain that ends on a synchronizer flop
   * - RR-4
     - The derivative's bar rested on base-2's causes; removing the scan-link and port classes alone would leave about 3,900 cells against 3,520.
     - serious
     - u60-1's cells were classified by the same script first (SRAM inputs 3,292, scan links 1,647, port-fed 1,629, other 457); the SRAM clock pin's arrival is fixed on both layouts (``flow/sram_clock.tcl``); the SRAM margin stays 10 ps.
     - ``runs/measure-2.2/hold_classes_u60-1.rst``, ``hold_classes_u60-2.rst``, ``hold_classes_u60-3.rst``
     - passes: u60-2 and u60-3 have 1,410 hold cells, 304 of them at SRAM inputs
   * - RR-5
     - The leakage swap would have taken the clock network; swapping tree buffers after the last hold repair moves hold at FF, the port skew and the mean.
     - serious
     - ``flow/leakage.tcl`` keeps the clock network, clock gates, SRAM clock buffers, held port buffers, registers, spares and dont_touch cells, and stops with an error if a swap would name one (``make leakage-fault``); both modes are timed at SS and FF after the swap, and the final stage times the layout again.
     - base-3, u60-2, u60-3 (``leakage:`` lines); signoff-16 to signoff-18 and the release run
     - passes: 5,132 cells swapped on base-3, 3,351 on u60-2 and 3,346 on u60-3, none of the kept kinds

