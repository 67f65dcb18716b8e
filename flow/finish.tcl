# bse fill, extraction, final views and power grid analysis

source $::env(LAYOUT_SETTINGS)
source flow/route_settings.tcl
source flow/finish_settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
source flow/reports.tcl
source flow/bumps.tcl
source flow/utilization.tcl
source $::env(PNR_HOOKS)

# Read the routed design, repaired for hold in both modes and recovered for leakage, and the functional
# constraints
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/6_leak.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair hold on a full extraction
# The router's own repair reads its extraction of the clock nets differently, and leaves port registers
# behind late clock gates short of hold by up to 30 ps in a fresh session. The repaired nets are routed
# again in place.
# -for_timing hands the extraction to the timer at once (without it the timer sees no wires: LPN-0014).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints_on_wires
report_corner_slack final-routed
set_path_margin -hold -to [sram_input_pins] $sram_hold_margin
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/7_final_eco_drc.rpt -droute_time_limit $route_repair_time_limit -verbose 0

# Fill the rows
# Plain filler cells only: decap cells placed after routing can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Count the router's violations with the fill in
detailed_route -check_only -output_drc $::env(RESULTS_DIR)/7_final_drc.rpt
puts "final: [detailed_route_num_drvs] router violations"
puts "final: [flow_wiring_faults] wiring faults"
check_antennas

# Extract and time at each corner
# The hand-off SPEF is written from the full extraction and read back, so that the closing figures time the
# wires of the SPEF that the views and the checks read.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/7_final.spef
read_spef $::env(RESULTS_DIR)/7_final.spef
read_constraints_on_wires
report_corner_slack final
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $::env(RESULTS_DIR)/7_final_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 \
    >> $::env(RESULTS_DIR)/7_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/7_final_electrical.rpt
report_block_usage final

# Save the layout and the netlists
# The hand-off netlist leaves out taps and fill, which have no logic.
write_db $::env(RESULTS_DIR)/7_final.odb
write_def $::env(RESULTS_DIR)/7_final.def
write_verilog $::env(RESULTS_DIR)/7_final.v
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(RESULTS_DIR)/7_final_logic.v
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/7_final_raw.lef

# Analyze the supply grid at SS
# The kit leaves M8 and M9 without resistance; each SRAM counts at the specification's power. Each rail is
# fed at the points of its supply bumps on the M9 straps.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach inst [sram_instances] {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power_w -corner SS
}
report_power -corner SS
foreach {net volts} $supply_volts {
    set points [bump_feed_points $net]
    set sources [open $::env(RESULTS_DIR)/7_final_$net.vsrc w]
    foreach point $points {
        puts $sources "[lindex $point 0], [lindex $point 1], 1.0, $volts"
    }
    close $sources
    puts "final: $net fed at [llength $points] points"
    puts "final: sources.$net = \[[join [lmap point $points {format {["M9", %s, %s]} {*}$point}] {, }]\]"
    analyze_power_grid -net $net -corner SS -vsrc $::env(RESULTS_DIR)/7_final_$net.vsrc \
        -voltage_file $::env(RESULTS_DIR)/7_final_$net.voltage.csv
}
