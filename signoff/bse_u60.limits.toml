# Morehead-BSE attention block selector, level bse_u60: a derivative of level bse on a denser outline.
# The same function, RTL, bench, clocks, modes, port budgets, layers and limits as level bse; the
# outline is sized for 60% starting utilization instead of 48%. Corners: the kit's SS (0.63 V, 100 C),
# TT and FF. Setup is judged at every corner, hold at every corner (FF included).
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0                  # static drop on each supply net

[routing]
top_layer = "M7"                   # signal on M1 to M7
top_supply_layer = "M9"            # supply on M8 and M9

[power]
corner = "SS"                      # the targets hold at SS, 0.63 V, 100 C
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x128 = 3.0 }   # 3 mW per SRAM macro

[timing]
max_delay_ns = 0.833               # no crossing or asynchronous input is bounded by more than one core period

# Clocks. Each entry names its mode, since the first entry that matches binds.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz
uncertainty_ns = [0.008, 0.025]    # hold, setup

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0                    # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 5.0                    # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.300]

# Port budgets, from the mean clock arrival at the registers. A port's budget holds for both
# directions of its handshake.
[[timing.port]]
name = ["key_*", "qry_*"]
modes = ["func"]
input_ns = [0.0, 0.333]            # the tensor engine abuts the block
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["idx_*"]
modes = ["func"]
input_ns = [0.0, 0.417]            # the gather engine sits farther off
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]              # on ring_clk
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.333]            # any other port (clocks, resets, scan) in func: the core ports' budget
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]              # scan shift at 200 MHz: 40% of the period outside
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency, from the bench's FIGURE lines.
[[goal]]
figure = "bench_cycles_per_estimate"       # FIGURE cycles_per_estimate, key_valid high
max = 16                                   # 1,024 / lanes at the chosen 64 lanes

[[goal]]
figure = "bench_max_row_latency_cycles"    # FIGURE row_latency_cycles: last key beat of a row to its last index, idx_ready high
max = 9009                                 # 9 cycles to the last estimate, then 9,000 to the last index

[[goal]]
figure = "bench_row_period_cycles"         # FIGURE row_period_cycles: first key beat of a full row to the first of the next, both valids high
max = 16384                                # 1,024 estimates of 16 cycles, with no idle cycle between rows

# Outline of the derivative: 142.776 x 228.420 um (1.6 to 1), the die-size script's outline at 60%
# starting utilization on release 2.0's synthesis (59.96%; spares not counted, as for level bse).
[[goal]]
figure = "die_area_um2"
min = 32612.0
max = 32614.0
