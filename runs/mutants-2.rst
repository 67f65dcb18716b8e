mutants-2: checks for the survivors that only cost power
========================================================

Question
--------

mutants-1 left survivors whose only effect is power: a lane cluster's clock
gate with ``SE`` stuck at 1, and the chip enable of estimate SRAM e0 and of
query SRAM b1 stuck at 1. The specification says what the clock gates and
chip enables are for. Can the bench see them, with the design and the mutant
draw unchanged?

Checks
------

``tb/bse_power_checks.sv`` holds the checkers. The models of the two SRAM
macros and of the clock gate cell in ``tb/models`` instantiate them when the
bench's define ``BSE_POWER_CHECKS`` is set (``design.json``), so they run
wherever the bench runs with those models, on the RTL and on a netlist, and
never in the own netlist benches (scan flush, four-state reset check, latency
simulation). The bench follows the ports and tells the checkers, before each
rising edge of ``clk``, what that edge may access:

* a query SRAM is written only at the edge after a query word's fourth beat,
  at that word's number, in the pair being loaded;
* a query SRAM is read only while ``key_ready`` is 1, in the current pair, at
  the word paired with the next key beat;
* outside the selection an estimate SRAM is only written, 8 edges after each
  key block's last beat, at word block / 4, and no sorter SRAM is enabled;
  from the write of a row's last estimate to its last index any access of the
  four is allowed, since the checker cannot tell them apart;
* no SRAM is enabled from the 5th edge of a core reset;
* every clock gate's ``SE`` equals ``scan_en``.

The sign-off command simulates the SRAMs with the models of ``tb/models``
(``[[macro]]`` in ``signoff/bse.toml``) but the clock gate with the kit's cell,
so the clock gate check runs in ``make bench`` alone. The bench prints
``power checks: ... clock gates`` with the count of gates checked, and
``make bench`` fails when no gate was checked.

Runs
----

The RTL of commit c297b62, copied to a scratch folder, with each mutant
applied by hand; the bench built with the define and run with
``+test=workload``.

=================================================  ==========================================================
Mutant                                             First failure
=================================================  ==========================================================
``u_qbuf.u_sram_b1`` ``ce`` tied to 1              cycle 62: query SRAM read at address 14 while key_ready
                                                   is 0
``u_estore.u_sram_e0`` ``ce`` tied to 1            cycle 62: estimate or sorter SRAM read at address 0 while
                                                   no row is in the selection
``u_icg_sum`` of every lane cluster, ``scan_en``   cycle 62: clock gate test enable SE is 1 while scan_en is
tied to 1                                          0, so the gate passes every edge
=================================================  ==========================================================

The same checks, with the checkers bound by hand in an earlier form, failed
all 11 bench runs for each of these mutants and for the ``SE`` fault on each
of the four gates of lane cluster 3. The unmodified RTL passes all 11 runs in
``make bench`` and in the sign-off command's bench check.

Survivors that stay listed
--------------------------

* Softmax padding constant (rows of 9 to 16 blocks padded to 32 records in
  place of 16): the specification states the padding to 8 * 2^p records but no
  selection cycle count for short rows, so the 4 to 8 extra cycles cannot be
  held to a stated figure. The indices are unchanged and within the latency
  bound.
* ``rst`` dropped from the tree centre's gate enable (``cluster_valid | rst``):
  the registers behind that gate have no reset and every use is qualified by
  a reset valid, so the value they hold in reset is never read. No check of a
  gate's enable during reset is written: the checker cannot tell a core-domain
  gate from a ring-domain one from its pins.
* In the sign-off command's mutant run the clock gate ``SE`` mutant survives,
  since that simulation takes the kit's gate cell; ``make bench`` catches it.
