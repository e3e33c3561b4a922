# clie_part: one carrier's estimator, hardened and placed eight times on VDD_CLI
kind = "block"
kit = "asap7"
cells = 54000                  # twice the planned 27,000, a ceiling for synthesis settings

[limits]
ir_drop_pct = 0.6              # this level's share of 2.4% at peak power (3% at 1.25 x peak)

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# outline at RTL freeze: 56% utilization of the frozen netlist's placed cell and macro area (17,490 um2),
# aspect 1.6, with the 1.08 um core margin
[[goal]]
figure = "die_area_um2"
max = 32100
