# bse scan shift mode constraints (ps, fF)

# Speed grade
# The core period and the core ports' budgets (ps) are the grade's. Each level's sign-off configuration sets them
# as variables of every mode, and the flow exports the same values from that configuration (tools/grade.py), so
# both grades read these constraints.
set bse_period $::env(BSE_PERIOD_PS)
set bse_core_budget $::env(BSE_CORE_BUDGET_PS)
set bse_gather_budget $::env(BSE_GATHER_BUDGET_PS)

# Core clock, at the scan shift rate
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock, at the scan shift rate
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs twice as much, since their Liberty views are typical only
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drive every input and clock
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every output
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Core inputs and scan inputs
set core_inputs [get_ports {key_valid key_data[*] qry_valid qry_data[*] idx_ready scan_in[*]}]
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 2000 $core_inputs

# Core outputs and scan outputs
set core_outputs [get_ports {key_ready qry_ready idx_valid idx_data[*] scan_out[*]}]
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 2000 $core_outputs

# Register ring ports and the ring chain
set ring_inputs [get_ports {ring_shift ring_update ring_in scan_ring_in}]
set_input_delay {*}$ring -min 0 $ring_inputs
set_input_delay {*}$ring -max 2000 $ring_inputs
set ring_outputs [get_ports {ring_out scan_ring_out}]
set_output_delay {*}$ring -min 0 $ring_outputs
set_output_delay {*}$ring -max 2000 $ring_outputs

# Scan enable, timed into both domains
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -max 2000 -add_delay [get_ports scan_en]

# Asynchronous resets
# rst_n enters a synchronizer in each domain, ring_rst_n one in the ring domain. The input delays only give
# their paths a clock: the bound below judges them, and counts the delay outside in its one core period.
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$core -max $bse_core_budget [get_ports rst_n]
set_input_delay {*}$ring -min 0 -add_delay [get_ports rst_n]
set_input_delay {*}$ring -max $bse_core_budget -add_delay [get_ports rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
set_input_delay {*}$ring -max $bse_core_budget [get_ports ring_rst_n]

# Bound the resets within one core period and take off hold, which the synchronizers make meaningless
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_max_delay $bse_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings between clk and ring_clk
# The clocks stay asynchronous in shift, so the functional crossings keep their bound of one core period and lose
# hold. The bound starts at registers, so it leaves scan_en, with 2 ns outside, to each domain's own clock.
set_max_delay $bse_period -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_max_delay $bse_period -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_false_path -hold -from [all_registers -clock ring_clk] -to [get_clocks clk]

# Scan enable between the domains
# scan_en is referenced to each domain's own clock as well, and hold at a domain's scan enable pins is checked from
# its own clock. From the other clock it would be checked against that clock's mean arrival, about 100 ps away from
# the registers' own, and the clocks are asynchronous, so hold from there is taken off. Setup stays as the bound.
# Only scan_en reaches the SE pins, so the pins name these paths alone.
set core_scan_enables [get_pins -of_objects [all_registers -clock clk -cells] -filter "lib_pin_name == SE"]
set ring_scan_enables [get_pins -of_objects [all_registers -clock ring_clk -cells] -filter "lib_pin_name == SE"]
set_false_path -hold -from [get_clocks clk] -to $ring_scan_enables
# Take off hold from ring_clk at the core's scan enable pins for the same reason; the core checks it from clk.
set_false_path -hold -from [get_clocks ring_clk] -to $core_scan_enables
