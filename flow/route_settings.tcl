# bse clock tree and routing settings

# Corners
# Setup is repaired at SS and hold at SS and FF, each corner with its own libraries in one session.
set timing_corners {SS FF}

# Cells
# Fractional-drive cells stay barred, the HB delay cells too: their output slew breaks the library's
# limit of 320 ps at a fanout of three, so hold repair takes plain buffers.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}

# Clock tree
# LVT buffers drive the tree; its wires are estimated on M5, where most of it is routed.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 30
set sram_clock_buffer BUFx4_ASAP7_75t_L
set clock_trunk_rule clock_trunk

# Margins
# Hold keeps 6 ps in hand, since the block's hold reads a few ps worse in a parent's flat timing. The SRAM
# inputs keep 10 ps more: their hold is a typical-only view, derated by 10%.
set setup_margin 5
set hold_margin 6
set sram_hold_margin 10

# Global route
# M2 to M6 run at 6 to 24% of their tracks, so they keep 5% in hand; M7 keeps 25%, which brings its
# capacity down to the two thirds of its tracks that the reservation leaves.
set route_adjustment 0.05
set route_adjustment_m7 0.25
set route_congestion_iterations 150

# Detailed route
# The router starts only with setup within this many ps at SS on the global routes.
set route_setup_limit 15
set route_time_limit 4200
set route_end_iteration 64
set route_repair_time_limit 1200

# Longest unbuffered wire that the clock tree stage leaves after its hold repair, in um
set max_wire_length 60
