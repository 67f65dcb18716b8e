# bse physical settings of the derivative outline

# Threads
# The flow runs with eight threads, its share of the machine, unless make passes another count.
set thread_count 8
if {[info exists ::env(NUM_CORES)]} {
    set thread_count $::env(NUM_CORES)
}

# Kit
set platform_dir $::env(PLATFORM_DIR)
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set lib_corner SS

# Outline
# The die is 1.6 times as tall as it is wide, sized for 60% starting utilization of the base's synthesis
# netlist as it is first placed (scan flops, clock gates, taps and macros). flow/die_size.tcl derives these
# numbers.
set target_utilization 0.60
set aspect_ratio 1.6
set die_width 142.776
set die_height 228.420
set core_margin 2.160

# Macros
# Fractions of the core give the estimate column; the query and sorter columns sit on the core edges.
set estimate_column_x 0.65
set macro_halo 3.0
set macro_row_halo_y 1.08

# In front of each query stack's inner edge, where the shared data nets of its two banks cross, the cells
# keep to a lower density over the width in which the crossings were found crowded (flow/crossings.tcl).
set crossing_window_width 12.0
set crossing_max_density 30

# Stacked SRAMs keep 72 nm between their M4 obstructions, the spacing of wide M4. The gap asked for allows
# for the snap of up to one M4 pitch towards the neighbour.
set stack_gap 0.120

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set pin_layer_behind_macro M6
set pin_layer_open M4
set pin_layer_vertical M5
set groute_adjustment 0.25

# M7 reservation
# Every third M7 track, counted from the first track of the die, carries the network bus overhead.
set m7_reserved_phase 0
set m7_reserved_period 3

# Power grid
set rail_width 0.018
# The M5 rail straps stand four pairs to a mesh pitch. With one pair to a mesh pitch the stacks from the
# rails to M8 dropped 68 mV (11%) over the reduction tree at placement.
set rail_strap_width 0.120
set rail_strap_pitch 2.688
set mesh_width 1.600
set stack_rows 5
set mesh_pitch 10.752
# M8 pairs stand 5.400 um apart, about half the M9 pitch, which doubles the stacks from the rail and SRAM straps up to M8.
# With one pair to an M9 pitch the query SRAMs' VSS pins dropped 14.6 mV (2.32%) at sign-off.
set m8_pitch 5.400
set sram_strap_width 0.120
set sram_strap_pitch 3.072

# Supply bumps
# Centres of the first VDD and VSS bumps (um); the grid of each rail and its pad stand in
# flow/finish_settings.tcl. On this die the pads of six bump columns fit across the width, alternating
# VDD and VSS 25 um apart, and nine rows up the height. VSS takes the east column, over the sorter SRAMs,
# and five rows, as on the base; VDD's east column stands over the channel between the estimate and
# sorter SRAMs. The array is centred on the die.
set bump_origin_vdd {8.9 39.2}
set bump_origin_vss {33.9 14.2}

# Placement
set place_density 0.60

# Ring domain region at the south edge (flow/ring_region.tcl): its width in um, centred on the ring pins, and
# the share of its area that the ring domain's registers and clock gates take
set ring_region_width 20.0
set ring_region_density 0.25
set max_placed_utilization 0.68
set setup_margin 0
set reset_ports {^(rst_n|ring_rst_n)$}
set hold_margin 0

# Scan
# 18 core chains keep each at most 600 flops long with room for growth: 9,859 core flops give 548.
set core_chains 18
set max_chain_length 600

# Chains whose pins stand west of the ring pins on the south edge; on the base's outline that is the share of
# the scan pins' stretch west of the ring pins, 24.5 of 94.9 um
set scan_chains_west_of_ring 5

# Spare cells
# Group centres stand on a square grid of this pitch (um); a grid point on an SRAM, a halo, a blockage or a
# tap moves to the nearest free place within the search distance. The bar is the specification's (um, to a
# group's farthest member). The coverage check samples every few rows, at a step along each row.
set spare_pitch 22.0
set spare_bar 25.0
set spare_search 12.0
set spare_sample_rows 4
set spare_sample_step 1.0

# Leakage recovery
# The paths into SRAM inputs keep 25 ps of setup above the stage's floor: the sign-off's extraction read the
# sorter SRAM s0's wd_in[1] 24.8 ps slower than the flow's on u60-2 (flow/leakage.tcl).
set leakage_sram_setup_margin 25
