# clie_top: guard ingress, configuration, register port, isolation clamps and the eight IRC ports on VDD
kind = "block"
kit = "asap7"
cells = 26000                  # twice the planned 13,000, a ceiling for synthesis settings

[limits]
ir_drop_pct = 1.8              # this level's share of 2.4% at peak power (3% at 1.25 x peak)

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# guard bus from the uplink FFT, across the die
[[timing.port]]
name = "gb_*"
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.366]

# interference-rejection combiner ports
[[timing.port]]
name = "irc_*"
modes = ["func"]
input_ns = [0.0, 0.326]
output_ns = [0.0, 0.326]

# isolation and partition resets from the power controller
[[timing.port]]
name = "pwr_*"
modes = ["func"]
input_ns = [0.0, 0.448]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.448]

# register port on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_reg_n"
modes = ["func"]
input_ns = [0.0, 4.0]

# every other port in functional mode, held to the control-input budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.448]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_guard_beats_per_kcycle"
min = 800                      # eight carriers at one beat per sample clock

[[goal]]
figure = "bench_max_read_latency_cycles"
max = 7

[[goal]]
figure = "refresh_lane_cycles"
value = "bench_refresh_cycles * bench_lanes"
max = 1728

[[goal]]
figure = "table_latency_overhead_cycles"
value = "bench_max_table_latency_cycles - 1728 / bench_lanes"
max = 136

# outline at RTL freeze: eight partitions at their 56% outline, channels of 12 um, a 75 um spine and strips of
# about 30 um
[[goal]]
figure = "die_area_um2"
max = 360000
