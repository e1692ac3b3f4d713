# Dordogne-BGE sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                       # twice the planned 31,000, as a ceiling

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # grid on Metal5 and TopMetal1, TopMetal2 stays with the chip

# Clocks by mode; the shift mode times scan_clk alone

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.4
uncertainty_ns = [0.05, 0.252]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 16.8
uncertainty_ns = [0.05, 0.504]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Functional port budgets

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.46]

[[timing.port]]
name = "tmg_*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "fb_*"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["s_axi_*", "cfg_irq"]
modes = ["func"]
input_ns = [0.0, 7.6]
output_ns = [0.0, 7.6]

# Clock drivers in every mode

[[timing.port]]
name = ["core_clk", "cfg_clk", "scan_clk"]
driver = "sg13g2_buf_8"

# Every other port and mode: 40% of its clock's period each way, shift mode included

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_throughput_mbunch_s"
min = 476.0

[[goal]]
figure = "bench_latency_cycles"
max = 10

# Outline at RTL freeze: 1.5:1 at 53% starting utilization of the frozen
# netlist gives a die of 4,142,379 um2 (2,484.96 x 1,666.98 um); held within 2%
[[goal]]
figure = "die_area_um2"
min = 4060000
max = 4225000
