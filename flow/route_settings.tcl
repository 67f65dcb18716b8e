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
# Each SRAM clock pin (25 fF) has a BUFx12 of its own beside it (flow/sram_clock.tcl). Where the pin arrives
# later than 5 ps before the earliest register that launches into the SRAM, the buffer is hung higher up the
# tree, on a BUFx8 or BUFx12, as long as the SRAM's inputs keep 40 ps of setup slack at SS.
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_clock_guard 5
set sram_clock_setup_floor 40
set sram_clock_taps {^BUFx(8|12)_}
set clock_trunk_rule clock_trunk

# Margins
# Setup repairs aim at 5 ps. Hold keeps 6 ps in hand, since the block's hold reads a few ps worse in a parent's
# flat timing, and 1 ps more, by which the sign-off read hold at FF below the flow on base-2 (10.4 against
# 10.6 ps). The SRAM inputs keep 10 ps more: their hold is a typical-only view, derated by 10%.
set setup_margin 5
set hold_margin 7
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

# Earlier clock for the key_data capture registers (flow/port_clock.tcl): their mean arrival at SS comes this
# many ps before the mean of all registers, none of them more than the reach limit before it (the sign-off
# allows 40 ps at 800 ps, and the other port registers already spread 15.9 ps before the mean at SS on
# base-2); the key gates may take these sizes, of the wrapper's RVT or of LVT
set port_clock_offset 24
set port_clock_reach_limit 34
set port_clock_gate_sizes {ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
