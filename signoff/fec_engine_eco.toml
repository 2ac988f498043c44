include = "signoff/fec_engine.limits.toml"
design = "$design"

[vars]
design = "eco/fec_engine.json"

[files]
synth = "build/fec_engine/1_synth.v"
def = "build/fec_engine/eco/final.def"
gds = "build/fec_engine/eco/final.gds"

# BASE LAYOUT
# The ECO rounds work on the base's routed layout. Only combinational cells
# are resized or buffered, so registers, the tree and the base's other cells
# stay where they stand.
[frozen]
start = "build/fec_engine/final.def"
keep = ["ports", "logic", "pins", "outline", "clock_tree", "placement"]

# REGISTER FILES
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# MODES
[[mode]]
name = "func"
sdc = ["eco/fec_engine.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["eco/fec_engine.sdc"]
vars = { SDC_MODE = "shift" }

# ENGINE PIN BUDGETS
# Both sides of an engine pin are registered and each side owns half the
# period, in either mode.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the engine keeps the plan's scan_mode pin so every level has the same test interface; its only test-mode logic is the top's reset synchronizer bypass, and clock gates take scan_en"

# ECO GOALS
[[goal]]
figure = "period_ns"
max = 0.943                    # 1.06 GHz ECO revision

[[goal]]
figure = "bench_throughput_gbps"
min = 67.84                    # one 64-bit word every cycle at 0.943 ns
