# bse hold repair in both modes

source $::env(LAYOUT_SETTINGS)
source flow/route_settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
source flow/reports.tcl
source $::env(PNR_HOOKS)

# Read the routed design with the constraints of both modes
# In shift, scan_en is timed against both clocks into both domains, so its tree must hold at registers
# whose clock arrives later than the other domain's mean. The functional mode stays loaded, so that the
# repair keeps its setup on the same tree.
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/6_route.odb
set_mode func
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach corner $timing_corners {
    define_scene shift_$corner -mode shift -liberty [corner_library_files $corner]
}
set_mode func
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
bar_cells

# Report setup and hold of both modes
proc report_mode_slack {stage} {
    global timing_corners
    foreach corner $timing_corners {
        foreach {mode scene} [list func $corner shift shift_$corner] {
            puts [format "%s: %s %s setup wns %.1f ps, hold wns %.1f ps tns %.1f ps" $stage $mode $corner \
                [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] \
                [total_negative_slack -min -scene $scene]]
        }
    }
}

# Repair hold on extracted wires and route the repaired nets again
# -for_timing hands the extraction to the timer at once; without it the timer keeps what it had (no wires
# in a fresh session, the tool's message LPN-0014), and the first report read hold as if unrouted.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints_on_wires 1
report_mode_slack shift-routed
global_route -start_incremental
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "shift: hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/6_shift_drc.rpt -droute_time_limit $route_repair_time_limit -verbose 0

# Report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints_on_wires 1
report_mode_slack shift
puts "shift: [detailed_route_num_drvs] violations left by the router"

# Save
write_db $::env(RESULTS_DIR)/6_shift.odb
