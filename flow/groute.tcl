# bse first global route

source $::env(LAYOUT_SETTINGS)
set_thread_count $thread_count
source flow/libraries.tcl

# Read the placement and constraints
read_db $::env(RESULTS_DIR)/2_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# Set the routing layers
# Signals stay on M2 to M7 and the routes of clock nets on M4 to M7; M8 and M9 carry supply only.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $groute_adjustment

# Count the M7 tracks the router may use
# Every third track is blocked, so the router should find two of every three tracks of each gcell free.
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
global_route -allow_congestion -verbose \
    -congestion_report_file $::env(RESULTS_DIR)/3_groute_congestion.rpt \
    -guide_file $::env(RESULTS_DIR)/3_groute.guide

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

# Save
write_db $::env(RESULTS_DIR)/3_groute.odb
write_def $::env(RESULTS_DIR)/3_groute.def
