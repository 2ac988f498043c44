include tools/verify.mk

.PHONY: scan-shift scan-shift-engine scan-shift-top scan-shift-eco scan-shift-eco-engine scan-shift-eco-top scan-shift-broken xcheck xcheck-unreset engine-probe engine-probe-overload engine-probe-bad probe-check-log engine-bench-list late-flip-undropped top-busy-probe top-busy-probe-bad

# SCAN SHIFT
# The routed netlists are only read here. They are named in recipes and sums,
# never as prerequisites, so that no target of this file can start a layout.
SCAN_SEED ?= 1
SCAN_BENCH := tb/fec_scan_shift_tb.sv
SCAN_MODELS := rtl/models/fakeregfile_128x64.v rtl/models/fakeregfile_32x46.v
SCAN_LIBERTY = $(TYPICAL_LIBS)
SCAN_RUN = +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED)
# The data-flow optimizer is off. It took a fifth of the top's conversion
# time, and the shift itself runs for about a second.
VERILATE = verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -fno-dfg \
  -Wno-lint -Wno-style -j $(THREADS) --top-module fec_scan_shift_tb

SCAN_NETLISTS_engine := build/fec_engine/final.v
SCAN_NETLISTS_top := build/fec_engine/final.v build/fec_top/final.v
SCAN_TOP_engine := fec_engine
SCAN_TOP_top := fec_top
SCAN_DEFINES_top := -DSCAN_TOP
# The ECO revision's netlists, through the same chains
SCAN_NETLISTS_eco-engine := build/fec_engine/eco/final.v
SCAN_NETLISTS_eco-top := build/fec_engine/eco/final.v build/fec_top/eco/final.v
SCAN_TOP_eco-engine := fec_engine
SCAN_TOP_eco-top := fec_top
SCAN_DEFINES_eco-top := -DSCAN_TOP

# Chains, cell models and the netlist copy of a level are traced again when
# a netlist changes, and the bench is compiled again when one of them does.
.SECONDARY: $(foreach level,engine top eco-engine eco-top,$(addprefix build/scan/$(level)/,inputs.sum traced bench.sum))

build/scan/%/inputs.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SCAN_NETLISTS_$*) $(SCAN_LIBERTY) $(SCAN_MODELS) scripts/scan_chains.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/scan/%/traced: build/scan/%/inputs.sum
	python3 scripts/scan_chains.py trace --top $(SCAN_TOP_$*) --out $(@D) $(addprefix --model ,$(SCAN_MODELS)) \
	  $(addprefix --liberty ,$(SCAN_LIBERTY)) $(SCAN_NETLISTS_$*)
	@touch $@

build/scan/%/bench.sum: build/scan/%/traced FORCE
	@sha256sum $(addprefix $(@D)/,chains.svh cells.v netlist.v) $(SCAN_BENCH) $(SCAN_MODELS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/scan/%/obj/shift: build/scan/%/bench.sum
	@rm -rf $(@D)
	$(VERILATE) $(SCAN_DEFINES_$*) -Ibuild/scan/$* --Mdir $(@D) -o shift build/scan/$*/cells.v \
	  $(SCAN_MODELS) build/scan/$*/netlist.v $(SCAN_BENCH) > build/scan/$*/build.log 2>&1 \
	  || (tail -20 build/scan/$*/build.log; false)

scan-shift-engine scan-shift-top scan-shift-eco-engine scan-shift-eco-top: scan-shift-%: build/scan/%/obj/shift
	@$< $(SCAN_RUN) > build/scan/$*/shift.log 2>&1; status=$$?; \
	  grep -E "^chain [0-9]+ on|scan shift:" build/scan/$*/shift.log; \
	  [ $$status -eq 0 ] && grep -q "^scan shift: all" build/scan/$*/shift.log

scan-shift: scan-shift-engine scan-shift-top
scan-shift-eco: scan-shift-eco-engine scan-shift-eco-top

# BROKEN CHAIN
# A copy of the engine's netlist with one flop taken out of a chain runs
# against the chains of the real netlist, and must fail on that chain alone.
SCAN_BREAK_CHAIN ?= 1
SCAN_BREAK_POSITION ?= 600

build/scan/broken/final.v: build/scan/engine/traced
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py break --chains build/scan/engine/chains.json --chain $(SCAN_BREAK_CHAIN) \
	  --position $(SCAN_BREAK_POSITION) --out $@ build/scan/engine/netlist.v

build/scan/broken/bench.sum: build/scan/broken/final.v FORCE
	@sha256sum $< $(addprefix build/scan/engine/,chains.svh cells.v) $(SCAN_BENCH) $(SCAN_MODELS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/scan/broken/obj/shift: build/scan/broken/bench.sum
	@rm -rf $(@D)
	$(VERILATE) -Ibuild/scan/engine --Mdir $(@D) -o shift build/scan/engine/cells.v \
	  $(SCAN_MODELS) build/scan/broken/final.v $(SCAN_BENCH) > build/scan/broken/build.log 2>&1 \
	  || (tail -20 build/scan/broken/build.log; false)

scan-shift-broken: build/scan/broken/obj/shift
	@$< $(SCAN_RUN) > build/scan/broken/shift.log 2>&1; status=$$?; \
	  grep -E "^chain [0-9]+|scan shift:" build/scan/broken/shift.log; \
	  if [ $$status -ne 0 ] && grep -q "scan shift: 1 of [0-9]* chains failed" build/scan/broken/shift.log \
	    && grep -q "^chain $(SCAN_BREAK_CHAIN) on .*FAILED" build/scan/broken/shift.log; then \
	    echo "scan-shift-broken: chain $(SCAN_BREAK_CHAIN) was caught"; \
	  else \
	    echo "scan-shift-broken: chain $(SCAN_BREAK_CHAIN) was not caught"; exit 1; \
	  fi

# X CHECK
# The RTL instantiates the kit's clock gate, so the kit's model of it joins
# the design's files.
XCHECK_SEED ?= 1
XCHECK_BENCH := tb/fec_top_xcheck_tb.sv
XCHECK_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

xcheck:
	@mkdir -p build/xcheck
	@printf '%s\n' $(XCHECK_CELLS) $(XCHECK_FILES) $(SCAN_MODELS) $(XCHECK_BENCH) > build/xcheck/rtl.f
	@$(call simulate_list,build/xcheck/rtl.f,fec_top_xcheck_tb,$(XCHECK_SEED)) > build/xcheck/xcheck.log 2>&1; \
	  status=$$?; grep -E "^xcheck:|unknown" build/xcheck/xcheck.log | head -12; \
	  [ $$status -eq 0 ] && grep -q "^xcheck: passed" build/xcheck/xcheck.log

# UNRESET FLOP
# The same bench on a copy of one RTL file whose control flop has lost its
# reset must end with an unknown control output.
XCHECK_UNRESET_FILE ?= rtl/fec_regfile.sv
XCHECK_UNRESET_EDIT ?= /status_over <= 2'b00;/d
XCHECK_UNRESET_COPY = build/xcheck/unreset/$(notdir $(XCHECK_UNRESET_FILE))

xcheck-unreset:
	@mkdir -p build/xcheck/unreset
	sed "$(XCHECK_UNRESET_EDIT)" $(XCHECK_UNRESET_FILE) > $(XCHECK_UNRESET_COPY)
	@if cmp -s $(XCHECK_UNRESET_FILE) $(XCHECK_UNRESET_COPY); then \
	  echo "xcheck-unreset: the edit left $(XCHECK_UNRESET_FILE) as it was"; exit 1; fi
	@diff $(XCHECK_UNRESET_FILE) $(XCHECK_UNRESET_COPY) || true
	@printf '%s\n' $(XCHECK_CELLS) $(patsubst $(XCHECK_UNRESET_FILE),$(XCHECK_UNRESET_COPY),$(XCHECK_FILES)) \
	  $(SCAN_MODELS) $(XCHECK_BENCH) > build/xcheck/unreset.f
	@grep -qx "$(XCHECK_UNRESET_COPY)" build/xcheck/unreset.f || \
	  { echo "xcheck-unreset: $(XCHECK_UNRESET_FILE) is not among the design's files"; exit 1; }
	@$(call simulate_list,build/xcheck/unreset.f,fec_top_xcheck_tb,$(XCHECK_SEED)) > build/xcheck/unreset.log 2>&1; \
	  status=$$?; grep -E "unknown control output" build/xcheck/unreset.log | head -3; \
	  grep -E "^xcheck:|xcheck: [0-9]+ failures" build/xcheck/unreset.log; \
	  if [ $$status -ne 0 ] && grep -q "unknown control output" build/xcheck/unreset.log; then \
	    echo "xcheck-unreset: the unreset flop was caught"; \
	  else \
	    echo "xcheck-unreset: the unreset flop was not caught"; exit 1; \
	  fi

# ENGINE PROBE
# The engine bench runs on the RTL with the probe bound into the engine, which
# counts the decodes of each codeword, the idle decoder lanes, the cycles each
# group is live and the late flips. Sign-off's runs can't print these figures,
# because the nets the probe reads are not in the netlists it also runs the
# bench on.
#
# `make engine-probe` runs the full-rate workload at the specification's error
# rate with two seeds (PROBE_CASES) side by side, and fails on a case whose
# bench fails, whose probe fails, that lacks a figure, or whose decodes_min is
# under 2D while $(PENDING) has no decodes_per_codeword line. D is
# NUM_DECODERS of rtl/fec_pkg.sv. With PROBE_RUN set it runs that one bench
# run instead, with the same checks but no decode bar, which is how the
# overload figures are measured: `make engine-probe PROBE_RUN=+case=late_flip`,
# or all of PROBE_OVERLOAD with `make engine-probe-overload`.
PROBE_SEED ?= 1
PROBE_CASES ?= workload workload_2
PROBE_RUN ?=
PROBE_OVERLOAD ?= late_flip burst diagonal
PROBE_LOG ?= build/probe/$(firstword $(subst +case=, ,$(PROBE_RUN))).log
PENDING ?= signoff/pending
PROBE_DECODERS := $(shell sed -n 's/^ *localparam int NUM_DECODERS *= *\([0-9][0-9]*\);.*/\1/p' rtl/fec_pkg.sv)
PROBE_BAR = $(shell expr 2 \* $(PROBE_DECODERS))
PROBE_FIGURES := decodes_mean decodes_min idle_lane_fraction live_cycles_min live_cycles_max
ENGINE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fec_engine.json"))["files"]))')

# $(1) plusargs, $(2) log. The simulator's exit code ends the log.
probe_sim = { $(call simulate_run,build/probe/engine.f,fec_engine_tb,$(PROBE_SEED),$(1) +period_ns=0.98) \
  > $(2) 2>&1; echo "probe: simulator exit $$?" >> $(2); }

# $(1) log, $(2) name, $(3) 1 to hold decodes_min to the bar. Prints the
# figures and one line for each reason of a failure, and exits 1 on any.
probe_check = ( fail=0; \
  grep -E "^case |^decode count|^idle lanes|^FIGURE|^BENCH|^PROBE" $(1) | sed "s/^/$(2): /"; \
  grep -qx "probe: simulator exit 0" $(1) || { echo "engine-probe: $(2) FAILED: $$(grep '^probe: simulator exit' $(1) || echo 'the simulator left no exit code')"; \
    grep -m3 -i "error" $(1) | sed "s/^/    /"; fail=1; }; \
  grep -q "^BENCH PASS" $(1) || { echo "engine-probe: $(2) FAILED: the bench did not pass"; fail=1; }; \
  ! grep -q "^PROBE FAIL" $(1) || { echo "engine-probe: $(2) FAILED: the probe found decoder lanes out of order"; fail=1; }; \
  for figure in $(PROBE_FIGURES); do \
    grep -q "^FIGURE $$figure " $(1) || { echo "engine-probe: $(2) FAILED: FIGURE $$figure is missing"; fail=1; }; \
  done; \
  least=$$(sed -n 's/^FIGURE decodes_min \([0-9][0-9]*\)$$/\1/p' $(1) | tail -1); \
  if [ "$(3)" = 1 ] && [ -n "$$least" ] && [ "$$least" -lt $(PROBE_BAR) ]; then \
    if grep -q "^decodes_per_codeword" $(PENDING); then \
      echo "engine-probe: $(2): decodes_min $$least is under $(PROBE_BAR) (2D), pending in $(PENDING)"; \
    else \
      echo "engine-probe: $(2) FAILED: decodes_min $$least is under $(PROBE_BAR) (2D) and $(PENDING) has no decodes_per_codeword line"; fail=1; \
    fi; \
  fi; \
  exit $$fail )

.PHONY: build/probe/engine.f
build/probe/engine.f:
	@mkdir -p build/probe
	@[ -n "$(PROBE_DECODERS)" ] || { echo "engine-probe: no NUM_DECODERS in rtl/fec_pkg.sv"; exit 1; }
	@printf '%s\n' $(XCHECK_CELLS) $(ENGINE_FILES) $(SCAN_MODELS) tb/fec_engine_tb.sv tb/fec_engine_probe.sv > $@

ifeq ($(strip $(PROBE_RUN)),)
engine-probe: build/probe/engine.f
	@for name in $(PROBE_CASES); do $(call probe_sim,+case=$$name +figures,build/probe/$$name.log) & done; wait
	@status=0; for name in $(PROBE_CASES); do $(call probe_check,build/probe/$$name.log,$$name,1) || status=1; done; \
	  exit $$status
else
engine-probe: build/probe/engine.f
	@$(call probe_sim,$(PROBE_RUN),$(PROBE_LOG))
	@$(call probe_check,$(PROBE_LOG),$(notdir $(basename $(PROBE_LOG))),0)
endif

# OVERLOAD
# Measured figures, not a target: each run of PROBE_OVERLOAD in turn, with the
# checks of engine-probe but no decode bar.
engine-probe-overload:
	@status=0; for name in $(PROBE_OVERLOAD); do \
	  $(MAKE) --no-print-directory engine-probe PROBE_RUN="+case=$$name +figures" PROBE_LOG=build/probe/$$name.log || status=1; \
	done; exit $$status

# DECODE BAR ON BAD INPUTS
# The checks of engine-probe are fed copies of a fresh log of the first
# workload: one without its decodes_min line, which must fail for that missing
# figure alone, and one whose decodes_min is 2D - 1, which must fail for the
# bar alone against a copy of $(PENDING) without the decodes_per_codeword
# line, and pass against one that has it.
PROBE_BAD = build/probe/bad
PROBE_BAD_CASE = $(firstword $(PROBE_CASES))

engine-probe-bad: build/probe/engine.f
	@mkdir -p $(PROBE_BAD)
	@grep -v "^decodes_per_codeword" $(PENDING) > $(PROBE_BAD)/pending.without || true
	@{ grep -v "^decodes_per_codeword" $(PENDING); echo "decodes_per_codeword  a copy for engine-probe-bad"; } > $(PROBE_BAD)/pending.with
	@$(call probe_sim,+case=$(PROBE_BAD_CASE) +figures,$(PROBE_BAD)/source.log)
	@$(MAKE) --no-print-directory probe-check-log PROBE_CHECK_LOG=$(PROBE_BAD)/source.log PENDING=$(PROBE_BAD)/pending.with \
	  > $(PROBE_BAD)/source.out 2>&1 || { cat $(PROBE_BAD)/source.out; echo "engine-probe-bad: the $(PROBE_BAD_CASE) run itself fails the checks"; exit 1; }
	@grep -v "^FIGURE decodes_min " $(PROBE_BAD)/source.log > $(PROBE_BAD)/missing.log
	@sed "s/^FIGURE decodes_min .*/FIGURE decodes_min $$(expr $(PROBE_BAR) - 1)/" $(PROBE_BAD)/source.log > $(PROBE_BAD)/under.log
	@$(MAKE) --no-print-directory probe-check-log PROBE_CHECK_LOG=$(PROBE_BAD)/missing.log PENDING=$(PROBE_BAD)/pending.with \
	  > $(PROBE_BAD)/missing.out 2>&1; status=$$?; grep "^engine-probe:" $(PROBE_BAD)/missing.out; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c 'FAILED' $(PROBE_BAD)/missing.out)" = 1 ] \
	    && grep -q "FAILED: FIGURE decodes_min is missing" $(PROBE_BAD)/missing.out; then \
	    echo "engine-probe-bad: the missing decodes_min was caught"; \
	  else echo "engine-probe-bad: the missing decodes_min was not caught"; exit 1; fi
	@$(MAKE) --no-print-directory probe-check-log PROBE_CHECK_LOG=$(PROBE_BAD)/under.log PENDING=$(PROBE_BAD)/pending.without \
	  > $(PROBE_BAD)/under.out 2>&1; status=$$?; grep "^engine-probe:" $(PROBE_BAD)/under.out; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c 'FAILED' $(PROBE_BAD)/under.out)" = 1 ] \
	    && grep -q "FAILED: decodes_min $$(expr $(PROBE_BAR) - 1) is under $(PROBE_BAR) (2D) and .* has no decodes_per_codeword line" $(PROBE_BAD)/under.out; then \
	    echo "engine-probe-bad: decodes_min under 2D without a pending row was caught"; \
	  else echo "engine-probe-bad: decodes_min under 2D without a pending row was not caught"; exit 1; fi
	@$(MAKE) --no-print-directory probe-check-log PROBE_CHECK_LOG=$(PROBE_BAD)/under.log PENDING=$(PROBE_BAD)/pending.with \
	  > $(PROBE_BAD)/pending.out 2>&1; status=$$?; grep "^engine-probe:" $(PROBE_BAD)/pending.out; \
	  if [ $$status -eq 0 ]; then echo "engine-probe-bad: the same log passes with the pending row"; \
	  else echo "engine-probe-bad: the same log fails with the pending row"; exit 1; fi

# The checks alone, on one log
PROBE_CHECK_LOG ?= build/probe/$(firstword $(PROBE_CASES)).log
probe-check-log:
	@$(call probe_check,$(PROBE_CHECK_LOG),$(notdir $(basename $(PROBE_CHECK_LOG))),1)

# ENGINE BENCH LIST
# Every run of the engine bench's list in designs/fec_engine.json, on the RTL
# without the probe, four at a time, each to its own log. Fails if any run
# fails, and prints the first failure lines of each.
BENCH_LIST_JOBS ?= 4

engine-bench-list:
	@mkdir -p build/bench_list
	@printf '%s\n' $(XCHECK_CELLS) $(ENGINE_FILES) $(SCAN_MODELS) tb/fec_engine_tb.sv > build/bench_list/engine.f
	@python3 -c 'import json; [print(p) for p in json.load(open("designs/fec_engine.json"))["bench"]["plusargs"]]' \
	  > build/bench_list/runs
	@nl -ba build/bench_list/runs | xargs -P $(BENCH_LIST_JOBS) -L 1 sh -c \
	  'log=build/bench_list/run$$0.log; \
	   $(SIMULATE) -f build/bench_list/engine.f --top fec_engine_tb --seed $(PROBE_SEED) "$$@" +period_ns=0.98 > $$log 2>&1; \
	   echo "bench: simulator exit $$?" >> $$log'
	@status=0; n=0; while read -r run; do n=$$((n + 1)); log=build/bench_list/run$$n.log; \
	  if grep -qx "bench: simulator exit 0" $$log && grep -q "^BENCH PASS" $$log; then echo "PASS $$run"; \
	  else echo "FAIL $$run ($$log):"; grep -m4 -E "BENCH FAIL|rror|exit" $$log | sed "s/^/    /"; status=1; fi; \
	done < build/bench_list/runs; exit $$status

# LATE FLIPS NEVER DROPPED
# The engine bench's late_flip case on a copy of the data bank that lets every
# flip land must find flips in words that hold no error.
LATE_FLIP_FILE ?= rtl/fec_data_bank.sv
LATE_FLIP_EDIT ?= s/assign flip_landed = modify_valid \&\& !late;/assign flip_landed = modify_valid;/; \
  s/assign flip_dropped = modify_valid \&\& late;/assign flip_dropped = 1'b0;/
LATE_FLIP_COPY = build/late_flip/$(notdir $(LATE_FLIP_FILE))

late-flip-undropped:
	@mkdir -p build/late_flip
	sed "$(LATE_FLIP_EDIT)" $(LATE_FLIP_FILE) > $(LATE_FLIP_COPY)
	@if cmp -s $(LATE_FLIP_FILE) $(LATE_FLIP_COPY); then \
	  echo "late-flip-undropped: the edit left $(LATE_FLIP_FILE) as it was"; exit 1; fi
	@diff $(LATE_FLIP_FILE) $(LATE_FLIP_COPY) || true
	@printf '%s\n' $(XCHECK_CELLS) $(patsubst $(LATE_FLIP_FILE),$(LATE_FLIP_COPY),$(ENGINE_FILES)) \
	  $(SCAN_MODELS) tb/fec_engine_tb.sv > build/late_flip/undropped.f
	@grep -qx "$(LATE_FLIP_COPY)" build/late_flip/undropped.f || \
	  { echo "late-flip-undropped: $(LATE_FLIP_FILE) is not among the engine's files"; exit 1; }
	@$(call simulate_run,build/late_flip/undropped.f,fec_engine_tb,1,+case=late_flip +period_ns=0.98) \
	  > build/late_flip/undropped.log 2>&1; \
	  grep -m3 "BENCH FAIL" build/late_flip/undropped.log; \
	  if ! grep -q "^BENCH PASS" build/late_flip/undropped.log \
	    && grep -q "changed that hold no error" build/late_flip/undropped.log; then \
	    echo "late-flip-undropped: the flips into reused slots were caught"; \
	  else \
	    echo "late-flip-undropped: the flips into reused slots were not caught"; exit 1; \
	  fi

# TOP BUSY PROBE
# Every run of the top bench's list in design.json on the RTL, with
# tb/fec_top_busy_probe.sv bound into the eight engines, four at a time, each to
# its own log. The summary fails on a run that fails, on a probe line it can't
# read and on an engine that lacks one, and gives how long each busy mark that
# the top's surviving mutants remove stands alone.
BUSY_PROBE = build/busy_probe

$(BUSY_PROBE)/top.f:
	@mkdir -p $(BUSY_PROBE)
	@printf '%s\n' $(XCHECK_CELLS) $(XCHECK_FILES) $(SCAN_MODELS) tb/fec_top_tb.sv tb/fec_top_busy_probe.sv > $@

.PHONY: $(BUSY_PROBE)/top.f
top-busy-probe: $(BUSY_PROBE)/top.f
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(BUSY_PROBE)/runs
	@rm -f $(BUSY_PROBE)/run*.log
	@nl -ba $(BUSY_PROBE)/runs | xargs -P $(BENCH_LIST_JOBS) -L 1 sh -c \
	  'log=$(BUSY_PROBE)/run$$0.log; \
	   $(SIMULATE) -f $(BUSY_PROBE)/top.f --top fec_top_tb --seed $(PROBE_SEED) "$$@" +period_ns=0.98 > $$log 2>&1; \
	   echo "bench: simulator exit $$?" >> $$log'
	@python3 scripts/busy_probe_summary.py $(BUSY_PROBE)/runs $(BUSY_PROBE)

# The summary on a copy of the first run's log without its last probe line
# must fail for that line alone.
top-busy-probe-bad:
	@[ -f $(BUSY_PROBE)/run1.log ] || { echo "top-busy-probe-bad: run make top-busy-probe first"; exit 1; }
	@mkdir -p $(BUSY_PROBE)/bad
	@head -1 $(BUSY_PROBE)/runs > $(BUSY_PROBE)/bad/runs
	@last=$$(grep -n "^PROBE" $(BUSY_PROBE)/run1.log | tail -1 | cut -d: -f1); \
	  sed "$${last}d" $(BUSY_PROBE)/run1.log > $(BUSY_PROBE)/bad/run1.log
	@python3 scripts/busy_probe_summary.py $(BUSY_PROBE)/bad/runs $(BUSY_PROBE)/bad > $(BUSY_PROBE)/bad/summary.out 2>&1; \
	  status=$$?; grep -E "^FAIL|^    |FAILED" $(BUSY_PROBE)/bad/summary.out; \
	  if [ $$status -ne 0 ] && grep -q "engine 7 lacks 1 probe lines" $(BUSY_PROBE)/bad/summary.out; then \
	    echo "top-busy-probe-bad: the missing probe line was caught"; \
	  else echo "top-busy-probe-bad: the missing probe line was not caught"; exit 1; fi
