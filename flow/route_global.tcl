# bse global route and repair

source $::env(LAYOUT_SETTINGS)
source flow/route_settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
source flow/reports.tcl
source flow/utilization.tcl
source $::env(PNR_HOOKS)

# Read the clock tree and constraints
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/4_cts.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M6 $route_adjustment
set_global_routing_layer_adjustment M7 $route_adjustment_m7
bar_cells
set_path_margin -hold -to [sram_input_pins] $sram_hold_margin

# Count the M7 tracks the router may use
set block [ord::get_db_block]
set m7_tracks [llength [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]]
set m7_blocked 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        incr m7_blocked
    }
}
puts "groute: M7 has $m7_tracks tracks, $m7_blocked blocked, [expr {$m7_tracks - $m7_blocked}] kept"

# Route
global_route -allow_congestion -verbose -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $::env(RESULTS_DIR)/5_groute_congestion.rpt
estimate_parasitics -global_routing
read_constraints_on_wires
report_corner_slack groute-first

# Repair on the global routes
# Repairs move and add cells; the routes of the nets they touch are updated at the end of the session. Hold
# is repaired on extracted wires after detailed routing (flow/route_detail.tcl), where its estimates hold.
global_route -start_incremental
flow_repair_effort
repair_design
repair_setup_alone $setup_margin
detailed_placement
global_route -end_incremental -allow_congestion -verbose -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $::env(RESULTS_DIR)/5_groute_congestion.rpt
check_placement -verbose
global_connect

# Check the antenna rules on the global routes
check_antennas

# Report
estimate_parasitics -global_routing
read_constraints_on_wires
report_corner_slack groute
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $::env(RESULTS_DIR)/5_groute_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 \
    >> $::env(RESULTS_DIR)/5_groute_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/5_groute_electrical.rpt
report_block_usage groute

# Save
write_guides $::env(RESULTS_DIR)/5_groute.guide
write_db $::env(RESULTS_DIR)/5_groute.odb
write_def $::env(RESULTS_DIR)/5_groute.def
