signoff-2: sign-off rerun after the first fixes
===============================================

Flow of commit 24f38fd, ``signoff run signoff/bse.toml --only gatesim,logic,timing,layout,decks -j 4``.
Verdict SIGNOFF FAIL, on two real misses::

    ir     drop/VDD: 2.0037 % (at most 2), 12.6 mV at u_sorter.u_sram_s0.u_ram (148.456, 210.048)
    ir     drop/VSS: 2.3195 % (at most 2), 14.6 mV at u_qbuf.u_sram_a0.u_ram (18.785, 228.432)
    slack  hold/shift/SS: -0.005102 ns (at least 0), scan_en to u_qbuf.gen_slot[2].beat_reg[2]$_DFF_P_/SE;
           88 of 31568 endpoints miss

Gate simulation, equivalence, the comparison with the RTL, structure, crossings, placement, macros,
grid, routing, antennas, DRC (0 markers judged), LVS, corners, parasitics, clocks (skew 19 ps, insertion
248 ps at SS), electrical, SDC, constraints and exceptions passed.

Diagnosis:

* The worst drop now sits on the SRAMs' own straps. A trial with the SRAM straps at half pitch
  (1.536 um) read VDD within the limit and VSS at 2.03%.
* The shift-mode constraints time ``scan_en`` from the ring clock's mean arrival into core registers,
  whose clock arrives about 100 ps later, so no scan-enable tree meets that hold and the functional setup
  at once. The constraints, not the tree, are at fault: each domain's registers should see ``scan_en``
  against their own clock.
