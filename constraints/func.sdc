# bse functional mode constraints (ps, fF)

# Speed grade
# The core period and the core ports' budgets (ps) are the grade's. Each level's sign-off configuration sets them
# as variables of every mode, and the flow exports the same values from that configuration (tools/grade.py), so
# both grades read these constraints.
set bse_period $::env(BSE_PERIOD_PS)
set bse_core_budget $::env(BSE_CORE_BUDGET_PS)
set bse_gather_budget $::env(BSE_GATHER_BUDGET_PS)

# Core clock
create_clock -name clk -period $bse_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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

# Load the key and query handshakes
set_load 4 [get_ports {key_ready qry_ready}]

# Load the index, ring and scan outputs
set_load 10 [get_ports {idx_valid idx_data[*]}]
set_load 10 [get_ports ring_out]
set_load 10 [get_ports {scan_out[*] scan_ring_out}]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Key and query ports
set tensor_inputs [get_ports {key_valid key_data[*] qry_valid qry_data[*]}]
set tensor_outputs [get_ports {key_ready qry_ready}]
set_input_delay {*}$core -min 0 $tensor_inputs
set_input_delay {*}$core -max $bse_core_budget $tensor_inputs
set_output_delay {*}$core -min 0 $tensor_outputs
set_output_delay {*}$core -max $bse_core_budget $tensor_outputs

# Index port
set gather_inputs [get_ports idx_ready]
set gather_outputs [get_ports {idx_valid idx_data[*]}]
set_input_delay {*}$core -min 0 $gather_inputs
set_input_delay {*}$core -max $bse_gather_budget $gather_inputs
set_output_delay {*}$core -min 0 $gather_outputs
set_output_delay {*}$core -max $bse_gather_budget $gather_outputs

# Register ring ports
set ring_inputs [get_ports {ring_shift ring_update ring_in}]
set_input_delay {*}$ring -min 0 $ring_inputs
set_input_delay {*}$ring -max 5000 $ring_inputs
set_output_delay {*}$ring -min 0 [get_ports ring_out]
set_output_delay {*}$ring -max 5000 [get_ports ring_out]

# Scan ports of the core chains
set_input_delay {*}$core -min 0 [get_ports scan_in[*]]
set_input_delay {*}$core -max $bse_core_budget [get_ports scan_in[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
set_output_delay {*}$core -max $bse_core_budget [get_ports scan_out[*]]

# Scan ports of the ring chain
set_input_delay {*}$ring -min 0 [get_ports scan_ring_in]
set_input_delay {*}$ring -max $bse_core_budget [get_ports scan_ring_in]
set_output_delay {*}$ring -min 0 [get_ports scan_ring_out]
set_output_delay {*}$ring -max $bse_core_budget [get_ports scan_ring_out]

# Scan enable, which reaches the clock gates and scan flops of both domains
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max $bse_core_budget [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -max $bse_core_budget -add_delay [get_ports scan_en]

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
# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer, or in a register loaded only while a
# synchronized request holds its source still. Bound each within one core period and take off hold, which has no
# meaning between unrelated clocks. The same bound covers scan_en timed from clk into the ring domain, and from
# ring_clk into the core.
set_max_delay $bse_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $bse_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
