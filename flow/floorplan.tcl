# bse floorplan

source $::env(LAYOUT_SETTINGS)
set_thread_count $thread_count
source flow/libraries.tcl

# Read the netlist and constraints
read_verilog $::env(NETLIST)
link_design bse
read_sdc $::env(SDC_FILE)

# Lay out the die and rows
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Swap the flops for scan flops
source flow/scan_swap.tcl

# Place the SRAMs
source flow/macros.tcl

# Insert taps and end caps
# Rows stop a halo short of each SRAM, which keeps cells off its pin edge.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_row_halo_y

# Cap the cell density where the query pairs' data crosses
source flow/crossings.tcl

# Place the spare cell groups
source flow/spares.tcl

# Build the power grid
source flow/pdn.tcl

# Reserve the M7 tracks of the network bus
source flow/tracks_m7.tcl

# Place the pins
source flow/pins.tcl

# Keep the ring domain by its pins on the south edge
source flow/ring_region.tcl

# Report the starting utilization
source flow/utilization.tcl
report_block_usage floorplan

# Save
write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
