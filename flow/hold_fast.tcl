# bse hold repair at the fast corner alone, on the routed design

# The port budgets count from a register at the mean clock arrival (the sign-off command's sdc.tcl). With the
# slow and fast corners in one session, as in the earlier stages, one register serves both corners, while
# sign-off takes the fast corner alone. In signoff-5's layout after the shift-mode repair, the shift stage read a
# worst fast-corner hold of +11.0 ps, and sign-off read +5.7 ps on qry_data[74] into a query slot register; a
# session with the fast corner alone read that path at +4.5 ps, on the safe side of sign-off. This stage loads
# the fast corner alone, as sign-off does, and repairs hold in both modes with the block's margin.
source $::env(LAYOUT_SETTINGS)
source flow/route_settings.tcl
set timing_corners {FF}
set_thread_count $thread_count
source flow/corners.tcl
source flow/reports.tcl
source $::env(PNR_HOOKS)

# Read the design with the constraints of both modes, the fast corner only
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/6_shift.odb
set_mode func
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_FF -mode shift -liberty [corner_library_files FF]
set_mode func
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
bar_cells

proc report_fast_slack {stage} {
    foreach {mode scene} {func FF shift shift_FF} {
        puts [format "%s: %s FF setup wns %.1f ps, hold wns %.1f ps tns %.1f ps" $stage $mode \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# Repair hold on extracted wires and route the repaired nets again
# -for_timing hands the extraction to the timer at once; without it the timer keeps what it had (no wires
# in a fresh session, the tool's message LPN-0014), and the first report read hold as if unrouted.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints_on_wires 1
report_fast_slack hold-fast-routed
set_path_margin -hold -to [sram_input_pins] $sram_hold_margin
global_route -start_incremental
set before [llength [[ord::get_db_block] getInsts]]
# This session cannot see setup at SS, so it mends only the ends that miss the margin: the tool's padding of
# ends that meet hold narrowly (RSZ-9495) put two hold buffers on scan_en into the ring domain, which then
# missed setup at SS by 8.4 ps. The stages with both corners loaded pad with setup in view.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
puts "hold-fast: hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/6_hold_drc.rpt -droute_time_limit $route_repair_time_limit -verbose 0

# Report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints_on_wires 1
report_fast_slack hold-fast
puts "hold-fast: [detailed_route_num_drvs] violations left by the router"

# Save
write_db $::env(RESULTS_DIR)/6_hold.odb
