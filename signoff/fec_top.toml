include = "signoff/fec_top.limits.toml"
design = "design.json"

[files]
synth = "build/fec_top/1_synth.v"
def = "build/fec_top/final.def"
gds = "build/fec_top/final.gds"

# ENGINES AND REGISTER FILES
[[macro]]
name = "fec_engine"
lef = "build/fec_engine/views/fec_engine.lef"
gds = "build/fec_engine/final.gds"
lib = { slow = "build/fec_engine/views/fec_engine_slow.lib", typical = "build/fec_engine/views/fec_engine_typical.lib", fast = "build/fec_engine/views/fec_engine_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fec_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fec_top.sdc"]
vars = { SDC_MODE = "shift" }

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S
# Each side of a scan pin owns half the period of its clock. In shift mode
# every port has half the 10 ns period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the asynchronous core reset enters a two-flop synchronizer at the southwest corner"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test modes the tester drives the core reset straight past the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.cfg_request", "u_regfile.snapshot_request"]
reason = "configuration and snapshot requests from fabric"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile_core.cfg_acknowledge", "u_regfile_core.snapshot_acknowledge", "u_regfile_core.core_alive"]
reason = "acknowledges and the core's reset state to fabric"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.cfg_enable_held", "u_regfile.cfg_passes_held", "u_regfile.corr_threshold_held", "u_regfile.uncorr_threshold_held"]
reason = "configuration held by fabric while its request crosses"

[[crossing]]
scheme = "qualified"
from = ["u_regfile_core.corrected_hold", "u_regfile_core.uncorrectable_hold", "u_regfile_core.snapshot_corr_over", "u_regfile_core.snapshot_uncorr_over"]
reason = "counter snapshots held by core while the acknowledge crosses"
