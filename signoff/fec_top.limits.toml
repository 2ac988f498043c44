# Receive FEC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000                  # twice the planned 12,000 cells of the top's own logic

[timing]
max_delay_ns = 0.980           # fabric and core crossings, the asynchronous core reset

# CLOCKS BY MODE
[[timing.clock]]
name = ["core_clk", "fabric_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.980              # 1.02 GHz base revision

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5                # AHB-Lite at 400 MHz

[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
uncertainty_ns = [0.008, 0.075]

# PORT BUDGETS IN FUNCTIONAL MODE
[[timing.port]]
name = ["line_*"]
modes = ["func"]
input_ns = [0.0, 0.330]        # near neighbour, equalizer and carrier recovery

[[timing.port]]
name = ["dfr_*"]
modes = ["func"]
output_ns = [0.0, 0.470]       # deframer

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# POWER
[limits]
ir_drop_pct = 2.5              # the top's share of the 3% per rail; each engine holds 0.5%

# LAYERS
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT, LATENCY AND OUTLINE
[[goal]]
figure = "bench_throughput_gbps"
min = 522.2                    # 512 bits every cycle at 1.02 GHz

[[goal]]
figure = "bench_latency_cycles"
max = 540

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
min = 116000.0
max = 116016.0                 # 481.68 x 240.84 um around eight 110.16 um engines
