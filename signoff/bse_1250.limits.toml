# Morehead-BSE attention block selector, level bse_1250: the 1.25 GHz speed grade of level bse.
# The same function, outline, layers, modes and bench as level bse (release 1.0); the core clock is
# 800 ps, an eighth of a 10 Gb/s pin rate. Corners: the kit's SS (0.63 V, 100 C), TT and FF.
# Setup is judged at every corner, hold at every corner (FF included).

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
macro_mw = { fakeram7_64x256 = 3.125, fakeram_256x128 = 3.125 }   # 3 mW per SRAM at 1.2 GHz, scaled to 1.25 GHz

[timing]
max_delay_ns = 0.800               # no crossing or asynchronous input is bounded by more than one core period

# Clocks. Each entry names its mode, since the first entry that matches binds.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800                  # 1.25 GHz
uncertainty_ns = [0.008, 0.025]    # hold, setup: the same jitter and margin as at 1.2 GHz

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

# Port budgets, from the mean clock arrival at the registers, at the same share of the period as at
# 1.2 GHz: 40% outside on the key and query ports, 50% on the index port.
[[timing.port]]
name = ["key_*", "qry_*"]
modes = ["func"]
input_ns = [0.0, 0.320]            # the tensor engine abuts the block
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["idx_*"]
modes = ["func"]
input_ns = [0.0, 0.400]            # the gather engine sits farther off
output_ns = [0.0, 0.400]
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
input_ns = [0.0, 0.320]            # any other port (clocks, resets, scan) in func: the core ports' budget
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]              # scan shift at 200 MHz: 40% of the period outside
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency, from the bench's FIGURE lines: the same cycle counts as level bse.
[[goal]]
figure = "bench_cycles_per_estimate"       # FIGURE cycles_per_estimate, key_valid high
max = 16                                   # 1,024 / 64 lanes

[[goal]]
figure = "bench_max_row_latency_cycles"    # FIGURE row_latency_cycles: last key beat of a row to its last index, idx_ready high
max = 9009                                 # 9 cycles to the last estimate, then 9,000 to the last index

[[goal]]
figure = "bench_row_period_cycles"         # FIGURE row_period_cycles: first key beat of a full row to the first of the next, both valids high
max = 16384                                # 1,024 estimates of 16 cycles, with no idle cycle between rows

# The outline of level bse, frozen at its RTL freeze: 159.192 x 254.880 um. The grade fits the same slot.
[[goal]]
figure = "die_area_um2"
min = 40574.0
max = 40576.0
