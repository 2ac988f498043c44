# MEASUREMENTS
MEASURE := build/measure
ENGINE_SIGNOFF_OUT ?= build/signoff/fec_engine
TOP_SIGNOFF_OUT ?= build/signoff/fec_top
export ENGINE_SIGNOFF_OUT TOP_SIGNOFF_OUT

SIGNOFF_DONE := $(ENGINE_SIGNOFF_OUT)/report.json $(TOP_SIGNOFF_OUT)/report.json
MEASURE_TARGETS := measure-signoff-current measure-slvt measure-engine-area measure-top-channels \
  measure-latency measure-ir measure-eco-paths measure-flat-timing

.PHONY: measure measure-bad $(MEASURE_TARGETS)

# A miss stops make at its target, so 'make -k measure' shows every figure.
# No target depends on a file of build/fec_engine or build/fec_top, since
# make would then rebuild it. A missing one fails its script instead.
measure: $(SIGNOFF_DONE) $(MEASURE_TARGETS)

# $(1) log, $(2) command. The result lines are shown, and a script that
# stopped on an error shows its first error as a failure. A failure sets
# status, which the recipe starts at 0 and exits with.
define measure_run
run=0; $(2) > $(1) 2>&1 || run=1; \
grep -E "^(PASS|FAIL|INFO) " $(1); \
if [ $$run = 1 ]; then \
  status=1; grep -q "^FAIL " $(1) || echo "FAIL  $$(grep -E "^\[ERROR|^Error" $(1) | head -1)"; \
fi
endef

# SIGN-OFF RUNS
# The layout figures come from the routed databases and the rest from the
# sign-off outputs, so both must be of the same layout.
measure-signoff-current: $(SIGNOFF_DONE)
	@mkdir -p $(MEASURE); status=0; \
	$(call measure_run,$(MEASURE)/signoff_current.log,python3 scripts/signoff_current.py $(ENGINE_SIGNOFF_OUT) $(TOP_SIGNOFF_OUT)); \
	exit $$status

# LAYOUT
measure-slvt:
	@mkdir -p $(MEASURE); status=0; \
	$(call measure_run,$(MEASURE)/slvt_fec_engine.log,LEVEL=fec_engine DATABASE=build/fec_engine/12_fill.odb $(PLACE_ROUTE) scripts/slvt_share.tcl); \
	$(call measure_run,$(MEASURE)/slvt_fec_top.log,LEVEL=fec_top DATABASE=build/fec_top/13_eco.odb $(PLACE_ROUTE) scripts/slvt_share.tcl); \
	exit $$status

measure-engine-area:
	@mkdir -p $(MEASURE); status=0; \
	$(call measure_run,$(MEASURE)/engine_area.log,DATABASE=build/fec_engine/12_fill.odb $(PLACE_ROUTE) scripts/engine_area.tcl); \
	exit $$status

measure-top-channels:
	@mkdir -p $(MEASURE); status=0; \
	$(call measure_run,$(MEASURE)/top_channels.log,DATABASE=build/fec_top/13_eco.odb $(PLACE_ROUTE) scripts/top_channels.tcl); \
	exit $$status

# SIGN-OFF RESULTS
measure-latency: $(TOP_SIGNOFF_OUT)/report.json
	@mkdir -p $(MEASURE); status=0; \
	$(call measure_run,$(MEASURE)/latency.log,python3 scripts/bench_latency.py $(TOP_SIGNOFF_OUT)); \
	exit $$status

measure-ir: $(SIGNOFF_DONE)
	@mkdir -p $(MEASURE); status=0; \
	$(call measure_run,$(MEASURE)/ir.log,python3 scripts/ir_split.py $(ENGINE_SIGNOFF_OUT) $(TOP_SIGNOFF_OUT)); \
	exit $$status

# TIMING
measure-eco-paths: $(SIGNOFF_DONE)
	@mkdir -p $(MEASURE); status=0; \
	$(call measure_run,$(MEASURE)/eco_paths_fec_engine.log,LEVEL=fec_engine $(PLACE_ROUTE) scripts/eco_paths.tcl); \
	$(call measure_run,$(MEASURE)/eco_paths_fec_top.log,LEVEL=fec_top $(PLACE_ROUTE) scripts/eco_paths.tcl); \
	exit $$status

# One session for each mode and corner. The worst paths go to
# flat_timing_MODE_CORNER.rpt.
measure-flat-timing: $(SIGNOFF_DONE)
	@mkdir -p $(MEASURE); status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    session=$(MEASURE)/flat_timing_$${mode}_$$corner; \
	    $(call measure_run,$$session.log,SDC_MODE=$$mode CORNER=$$corner REPORT=$$session.rpt $(PLACE_ROUTE) scripts/flat_timing.tcl); \
	  done; \
	done; \
	exit $$status

# BAD INPUTS
# Each script is fed an input it must refuse, and the target passes only when
# every one of them fails:
#   sign-off runs a digest of the engine's DEF changed in its report
#   flat timing   engine parasitics cut after their first net
#   ECO paths     engine sign-off folder without parasitics
#   SLVT share    the top's database named as the engine's
#   engine area   a database that does not exist
#   channels      the engine's database named as the top's
#   IR split      engine's VDD log without its report
#   latency       top bench logs without their pass line
MEASURE_BAD := $(MEASURE)/bad

# $(1) name, $(2) command. Sets status when the command passes.
define expect_failure
run=0; $(2) > $(MEASURE_BAD)/$(1).log 2>&1 || run=1; \
echo "$(1):"; grep -E "^(PASS|FAIL|INFO) |^\[ERROR|^Error" $(MEASURE_BAD)/$(1).log | sed 's/^/  /'; \
if [ $$run = 0 ]; then echo "  $(1) passed a bad input"; status=1; fi
endef

measure-bad: $(SIGNOFF_DONE)
	@rm -rf $(MEASURE_BAD)
	@mkdir -p $(MEASURE_BAD)/engine_cut/layout $(MEASURE_BAD)/engine_cut/parasitics $(MEASURE_BAD)/engine_cut/ir \
	  $(MEASURE_BAD)/engine_bare/layout $(MEASURE_BAD)/engine_stale $(MEASURE_BAD)/top_out/bench
	@sed 's|\("build/fec_engine/final.def": "\)[0-9a-f]*|\10000|' $(ENGINE_SIGNOFF_OUT)/report.json \
	  > $(MEASURE_BAD)/engine_stale/report.json
	@ln -s $(abspath $(ENGINE_SIGNOFF_OUT))/layout/final.v $(MEASURE_BAD)/engine_cut/layout/final.v
	@ln -s $(abspath $(ENGINE_SIGNOFF_OUT))/layout/final.v $(MEASURE_BAD)/engine_bare/layout/final.v
	@sed '/^\*END/q' $(ENGINE_SIGNOFF_OUT)/parasitics/SS.spef > $(MEASURE_BAD)/engine_cut/parasitics/SS.spef
	@sed '/IR report/,/^#*$$/d' $(ENGINE_SIGNOFF_OUT)/ir/VDD.log > $(MEASURE_BAD)/engine_cut/ir/VDD.log
	@cp $(ENGINE_SIGNOFF_OUT)/ir/VSS.log $(MEASURE_BAD)/engine_cut/ir/VSS.log
	@for log in $(TOP_SIGNOFF_OUT)/bench/run.*.log; do \
	  sed '/^BENCH PASS/d' "$$log" > "$(MEASURE_BAD)/top_out/bench/$$(basename "$$log")"; \
	done
	@status=0; \
	$(call expect_failure,signoff_current,python3 scripts/signoff_current.py $(MEASURE_BAD)/engine_stale); \
	$(call expect_failure,flat_timing,ENGINE_SIGNOFF_OUT=$(MEASURE_BAD)/engine_cut SDC_MODE=func CORNER=SS REPORT=$(MEASURE_BAD)/flat_timing.rpt $(PLACE_ROUTE) scripts/flat_timing.tcl); \
	$(call expect_failure,eco_paths,ENGINE_SIGNOFF_OUT=$(MEASURE_BAD)/engine_bare LEVEL=fec_engine $(PLACE_ROUTE) scripts/eco_paths.tcl); \
	$(call expect_failure,slvt_share,LEVEL=fec_engine DATABASE=build/fec_top/13_eco.odb $(PLACE_ROUTE) scripts/slvt_share.tcl); \
	$(call expect_failure,engine_area,DATABASE=$(MEASURE_BAD)/missing.odb $(PLACE_ROUTE) scripts/engine_area.tcl); \
	$(call expect_failure,top_channels,DATABASE=build/fec_engine/12_fill.odb $(PLACE_ROUTE) scripts/top_channels.tcl); \
	$(call expect_failure,ir_split,python3 scripts/ir_split.py $(MEASURE_BAD)/engine_cut $(TOP_SIGNOFF_OUT)); \
	$(call expect_failure,bench_latency,python3 scripts/bench_latency.py $(MEASURE_BAD)/top_out); \
	if [ $$status = 0 ]; then echo "measure-bad: every script refused its bad input"; fi; \
	exit $$status
