# bse detailed route

source $::env(LAYOUT_SETTINGS)
source flow/route_settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
source flow/reports.tcl
source $::env(PNR_HOOKS)

# Read the global routes and constraints
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/5_groute.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
bar_cells

# Refuse to route a design far from timing
# Detailed routing takes most of an hour here; a setup miss beyond the limit is mended at placement first.
estimate_parasitics -global_routing
read_constraints_on_wires
report_corner_slack droute-start
set setup_slack [worst_slack -max -scene SS]
if {$setup_slack < -$route_setup_limit} {
    error "setup misses by [format %.1f [expr {-$setup_slack}]] ps at SS on the global routes, more than $route_setup_limit ps"
}

# Route
# The time limit ends the run with the violations left, which the count below reports.
detailed_route -output_drc $::env(RESULTS_DIR)/6_route_drc.rpt -droute_end_iter $route_end_iteration \
    -droute_time_limit $route_time_limit -verbose 1

# Repair timing on extracted wires
# Extraction moves clock arrivals by up to 20 ps at FF against the estimates, which opens hold at the port
# registers. Each round of repair is routed and extracted again.
set_path_margin -hold -to [sram_input_pins] $sram_hold_margin
flow_repair_routed $setup_margin $hold_margin $platform_dir/rcx_patterns.rules $route_repair_time_limit
report_corner_slack droute-repair
puts "droute: [detailed_route_num_drvs] violations left by the router"

# Check antennas and wiring
check_antennas
puts "droute: [flow_wiring_faults] wiring faults"

# Save
write_db $::env(RESULTS_DIR)/6_route.odb
