# bse supply grid analysis before routing

source $::env(LAYOUT_SETTINGS)
source flow/route_settings.tcl
source flow/finish_settings.tcl
set_thread_count $thread_count
source flow/corners.tcl
source flow/bumps.tcl
source flow/reports.tcl

# Read the layout of the stage
read_db $::env(GRID_DB)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set stage $::env(GRID_STAGE)

# Give the top metals their resistance
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Set the SRAM power
# Each SRAM draws its Liberty power at the workload plus the specification's 3 mW, as the sign-off counts it.
# At the floorplan the standard cells are not placed yet and draw nothing, so the map shows the SRAMs' share.
set sram_watts [expr {$sram_liberty_power_w + $sram_power_w}]
foreach inst [sram_instances] {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts -corner SS
}
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        incr placed
    }
}
puts [format "grid_ir: %s, %d SRAMs at %.2f mW each, %d standard cells placed" $stage \
    [llength [sram_instances]] [expr {1000 * $sram_watts}] $placed]

# Feed each rail at its bump points and solve
foreach {net volts} $supply_volts {
    set points [bump_feed_points $net]
    set sources [open $::env(RESULTS_DIR)/${stage}_$net.vsrc w]
    foreach point $points {
        puts $sources "[lindex $point 0], [lindex $point 1], 1.0, $volts"
    }
    close $sources
    puts "grid_ir: $net fed at [llength $points] points"
    analyze_power_grid -net $net -corner SS -vsrc $::env(RESULTS_DIR)/${stage}_$net.vsrc \
        -voltage_file $::env(RESULTS_DIR)/${stage}_$net.voltage.csv
}
