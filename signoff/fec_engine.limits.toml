# Receive FEC engine partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000 cells of one engine

# CORE CLOCK BY MODE
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.980              # 1.02 GHz base revision

[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.008, 0.030]

# POWER
[limits]
ir_drop_pct = 0.5              # the engine's share of the 3% per rail; the top holds 2.5%

[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeregfile_32x46 = 0.8

# LAYERS
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# THROUGHPUT
[[goal]]
figure = "bench_throughput_gbps"
min = 65.28                    # one 64-bit word every cycle at 1.02 GHz

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
min = 12130.0
max = 12140.0                  # 110.16 x 110.16 um, which gives 52% utilization
