# ECO REVISION AT 0.943 NS
# Each level's rounds start from the base's routed database and the base
# sign-off's parasitics of it. The engine's rounds come first, since the
# top's read the engine's new views.
include tools/eco.mk

ECO_LEVELS := fec_engine fec_top
ECO_CORNERS := slow fast typical
ECO_MODES := func shift
ECO_START_fec_engine := $(ROUTED_DATABASE_fec_engine)
ECO_START_fec_top := $(ROUTED_DATABASE_fec_top)
ECO_ROUNDS_fec_engine := round1
ECO_ROUNDS_fec_top := round1

# Setup is repaired on paths under the margin (ps) with the moves named, and
# hold at the fast corner to the hold margin.
# The engine's margin was 45 ps until release 1.1. Its base has less slack
# since its pick path, and at 45 ps the round resized 2,253 cells (8.6%,
# over the 3% limit). At 25 ps it resizes 95 and reads +19 ps on its own
# extraction, which reads 8 to 10 ps worse than sign-off's.
ECO_SETUP_MARGIN_fec_engine := 25
ECO_HOLD_MARGIN_fec_engine := 8
ECO_MOVES_fec_engine := vt_swap,size,buffer
ECO_SETUP_MARGIN_fec_top := 40
ECO_HOLD_MARGIN_fec_top := 10
# Sizes and buffers by the deframer pins left router shorts on the top's
# crowded east edge, so the top takes threshold swaps alone.
ECO_MOVES_fec_top := vt_swap

ECO_MACRO_LEFS_fec_engine := $(RAM_LEF)
ECO_MACRO_LIBS_fec_engine := $(RAM_LIB)
ECO_MACRO_LEFS_fec_top := $(RAM_LEF) build/fec_engine/eco/views/fec_engine.lef
ECO_MACRO_LIBS_fec_top := $(RAM_LIB) build/fec_engine/eco/views/fec_engine_slow.lib
ECO_INPUTS_fec_engine :=
ECO_INPUTS_fec_top := build/fec_engine/eco/views/fec_engine_slow.lib
ECO_GDS_fec_engine :=
ECO_GDS_fec_top := build/fec_engine/eco/final.gds

ECO_SIGNOFF := build/signoff
ECO_BASE_SIGNOFF_fec_engine := $(ECO_SIGNOFF)/eco_base_fec_engine
ECO_BASE_SIGNOFF_fec_top := $(ECO_SIGNOFF)/eco_base_fec_top
ECO_BASE_INPUTS_fec_engine := build/fec_engine/final.def
ECO_BASE_INPUTS_fec_top := build/fec_top/final.def build/fec_engine/routed_views/fec_engine_slow.lib
# The ECO sign-off runs of both levels, which the flat timing and IR split
# targets read.
ECO_ENGINE_SIGNOFF_OUT ?= $(ECO_SIGNOFF)/fec_engine_eco
ECO_TOP_SIGNOFF_OUT ?= $(ECO_SIGNOFF)/fec_top_eco

.PHONY: eco eco-changes eco-slvt eco-bad eco-flat-timing eco-designs eco-ir
.PHONY: $(foreach level,$(ECO_LEVELS),$(level)-eco $(level)-eco-parasitics $(level)-eco-rounds $(level)-eco-equiv $(level)-eco-final)

eco: fec_engine-eco fec_top-eco

# $(1) level, $(2) the session's corners, $(3) script, $(4) log name, $(5) more
# settings. One shell command, so that a loop can hold it.
eco_session = CORNERS="$(2)" LEVEL=$(1) BUILD=build/$(1) OUT=build/$(1)/eco $(5) \
  MACRO_LEFS="$(ECO_MACRO_LEFS_$(1))" MACRO_LIBS="$(ECO_MACRO_LIBS_$(1))" \
  $(PLACE_ROUTE) -log build/$(1)/eco/$(4).log $(3) > /dev/null 2>&1 \
  || { tail -30 build/$(1)/eco/$(4).log; exit 1; }; grep -E "^REPORT" build/$(1)/eco/$(4).log || true

# ROUNDS
# $(1) level, $(2) round, $(3) start database, $(4) folder of its parasitics
# (SS.spef and FF.spef). Each round's netlist is proved equal to the base's.
define eco_round
build/$(1)/eco/$(2).sum: $(3) $(4)/SS.spef $$(ECO_INPUTS_$(1)) eco/round.tcl tools/eco.router.tcl eco/$(1).sdc $$($(1)_SETTINGS) FORCE
	$$(content_sum)
build/$(1)/eco/$(2).odb build/$(1)/eco/$(2).v &: build/$(1)/eco/$(2).sum
	@$$(call eco_session,$(1),slow fast,eco/round.tcl,$(2),ROUND=$(2) START=$(3) SPEF_DIR=$(4) \
	  SETUP_MARGIN=$$(ECO_SETUP_MARGIN_$(1)) HOLD_MARGIN=$$(ECO_HOLD_MARGIN_$(1)) REPAIR_MOVES=$$(ECO_MOVES_$(1)))
build/$(1)/eco/equiv_$(2)/equivalent: build/$(1)/eco/$(2).v build/$(1)/final.v $$(ECO_INPUTS_$(1)) tools/$(1)_eco.equiv.yaml tools/eco.mk
	$$(call prove_eco_equivalent,$(1),build/$(1)/final.v,build/$(1)/eco/$(2).v,$$(SLOW_LIBS) $$(ECO_MACRO_LIBS_$(1)))
endef

$(eval $(call eco_round,fec_engine,round1,$(ECO_START_fec_engine),$(ECO_BASE_SIGNOFF_fec_engine)/parasitics))
$(eval $(call eco_round,fec_top,round1,$(ECO_START_fec_top),$(ECO_BASE_SIGNOFF_fec_top)/parasitics))

# LEVEL RULES
# $(1) is the level, whose last round gives the ECO revision.
define eco_level_rules
$(1)_ECO_LAST := build/$(1)/eco/$$(lastword $$(ECO_ROUNDS_$(1))).odb

# Base parasitics, from sign-off's extraction of the base layout
$$(ECO_BASE_SIGNOFF_$(1))/parasitics/SS.spef: $$(ECO_BASE_INPUTS_$(1))
	@mkdir -p build/$(1)/eco
	signoff run signoff/$(1).toml --only parasitics -j $$(THREADS) --out $$(ECO_BASE_SIGNOFF_$(1)) \
	  > build/$(1)/eco/base_signoff.log 2>&1 || (tail -20 build/$(1)/eco/base_signoff.log; false)
	@test -s $$@ && test -s $$(@D)/FF.spef
$(1)-eco-parasitics: $$(ECO_BASE_SIGNOFF_$(1))/parasitics/SS.spef
$(1)-eco-rounds: $$($(1)_ECO_LAST)
$(1)-eco-equiv: $$(foreach round,$$(ECO_ROUNDS_$(1)),build/$(1)/eco/equiv_$$(round)/equivalent)

# Final DEF, netlist and SPEF
build/$(1)/eco/final.sum: $$($(1)_ECO_LAST) eco/final.tcl eco/$(1).sdc $$($(1)_SETTINGS) FORCE
	$$(content_sum)
build/$(1)/eco/final.def build/$(1)/eco/final.v $$(foreach corner,$$(ECO_CORNERS),build/$(1)/eco/final_$$(corner).spef) &: build/$(1)/eco/final.sum
	@$$(call eco_session,$(1),slow fast,eco/final.tcl,final,FINAL_DATABASE=$$($(1)_ECO_LAST))

# Views, one session a corner and one a mode
build/$(1)/eco/views.sum: $$($(1)_ECO_LAST) build/$(1)/eco/final_slow.spef eco/views.tcl eco/modes.tcl eco/$(1).sdc $$($(1)_SETTINGS) FORCE
	$$(content_sum)
build/$(1)/eco/views/$(1)_slow.lib build/$(1)/eco/views/$(1).lef &: build/$(1)/eco/views.sum
	@mkdir -p $$(@D)
	@for corner in $$(ECO_CORNERS); do \
	  $$(call eco_session,$(1),$$$$corner,eco/views.tcl,views_$$$$corner,FINAL_DATABASE=$$($(1)_ECO_LAST)); \
	done
	@for mode in $$(ECO_MODES); do \
	  $$(call eco_session,$(1),slow,eco/modes.tcl,sdc_$$$$mode,FINAL_DATABASE=$$($(1)_ECO_LAST) SDC_MODE=$$$$mode); \
	done

# GDS. The stream technology names its LEF files relative to the DEF's folder.
# The stream carries the time it was written, and the top's sign-off judges
# the engine by its stream's digest, so the GDS is written again only when
# its inputs change in content.
build/$(1)/eco/klayout.lyt: flow/kit.mk $$(filter build/%,$$(ECO_MACRO_LEFS_$(1)))
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$@ --lef-files $$(TECH_LEF) $$(CELL_LEF) $$(ECO_MACRO_LEFS_$(1)) --reference-dir $$(@D)
build/$(1)/eco/gds.sum: build/$(1)/eco/final.def build/$(1)/eco/klayout.lyt $$(filter build/%,$$(ECO_GDS_$(1))) FORCE
	$$(content_sum)
build/$(1)/eco/final.gds: build/$(1)/eco/gds.sum
	GDS_ALLOW_EMPTY='$$(EMPTY_CELLS)' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/eco/final.def \
	  -rd in_files="$$(CELL_GDS) $$(ECO_GDS_$(1))" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$$(@D)/klayout.lyt -rd out_file=$$@ -r $$(FLOW_HOME)/util/def2stream.py \
	  > $$(@D)/gds.log 2>&1 || (tail -20 $$(@D)/gds.log; false)

$(1)-eco-final: build/$(1)/eco/final.def build/$(1)/eco/final.gds build/$(1)/eco/views/$(1)_slow.lib
$(1)-eco: $(1)-eco-final $(1)-eco-equiv
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level_rules,$(level))))

# PROJECT CHECKS
# The share of instances that the rounds added, resized or moved against the
# base, at each level, and the SLVT share of the ECO databases. Neither
# target depends on a build file, so a missing one fails its script.
ECO_MEASURE := build/measure/eco
ECO_LEFS := $(CELL_LEF) $(RAM_LEF) build/fec_engine/eco/views/fec_engine.lef

eco-changes:
	@mkdir -p $(ECO_MEASURE); status=0; \
	$(call measure_run,$(ECO_MEASURE)/changes_fec_engine.log,python3 eco/changes.py fec_engine build/fec_engine/final.def build/fec_engine/eco/final.def $(ECO_LEFS) --list $(ECO_MEASURE)/changes_fec_engine.txt); \
	$(call measure_run,$(ECO_MEASURE)/changes_fec_top.log,python3 eco/changes.py fec_top build/fec_top/final.def build/fec_top/eco/final.def $(ECO_LEFS) --list $(ECO_MEASURE)/changes_fec_top.txt); \
	exit $$status

# The ECO descriptions repeat the base's, bench lists included, but for the
# clock periods and the constraint files.
eco-designs:
	@python3 eco/same_design.py designs/fec_engine.json eco/fec_engine.json && \
	  python3 eco/same_design.py design.json eco/fec_top.json

eco-slvt:
	@mkdir -p $(ECO_MEASURE); status=0; \
	$(call measure_run,$(ECO_MEASURE)/slvt_fec_engine.log,LEVEL=fec_engine DATABASE=$(fec_engine_ECO_LAST) $(PLACE_ROUTE) scripts/slvt_share.tcl); \
	$(call measure_run,$(ECO_MEASURE)/slvt_fec_top.log,LEVEL=fec_top DATABASE=$(fec_top_ECO_LAST) $(PLACE_ROUTE) scripts/slvt_share.tcl); \
	exit $$status

# BAD INPUTS
# Each check is fed an input it must refuse:
#   changes      the engine's ECO DEF with every twentieth cell moved by a site
#   SLVT share   the top's ECO database named as the engine's
#   equivalence  the engine's round netlist with its first AND2x2 made an OR2x2
#   designs      the top's ECO description with its last bench run left out
#   IR split     the ECO engine's VDD log without its report
ECO_BAD := $(ECO_MEASURE)/bad

$(ECO_BAD)/equiv/equivalent: $(ECO_BAD)/fec_engine_swapped.v
	$(call prove_eco_equivalent,fec_engine,build/fec_engine/final.v,$<,$(SLOW_LIBS) $(ECO_MACRO_LIBS_fec_engine))

eco-bad: MEASURE_BAD := $(ECO_BAD)
eco-bad:
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && /\+ PLACED \(/ && ++count % 20 == 0 { for (i = 1; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; break } } \
	  { print }' build/fec_engine/eco/final.def > $(ECO_BAD)/fec_engine_moved.def
	@sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' build/fec_engine/eco/$(lastword $(ECO_ROUNDS_fec_engine)).v \
	  > $(ECO_BAD)/fec_engine_swapped.v
	@python3 -c "import json, sys; d = json.load(open('eco/fec_top.json')); d['bench']['plusargs'].pop(); \
	  json.dump(d, open(sys.argv[1], 'w'), indent=2)" $(ECO_BAD)/fec_top_short_bench.json
	@mkdir -p $(ECO_BAD)/engine_cut/ir
	@sed '/IR report/,/^#*$$/d' $(ECO_ENGINE_SIGNOFF_OUT)/ir/VDD.log > $(ECO_BAD)/engine_cut/ir/VDD.log
	@cp $(ECO_ENGINE_SIGNOFF_OUT)/ir/VSS.log $(ECO_BAD)/engine_cut/ir/VSS.log
	@status=0; \
	$(call expect_failure,designs,python3 eco/same_design.py design.json $(ECO_BAD)/fec_top_short_bench.json); \
	$(call expect_failure,changes,python3 eco/changes.py fec_engine build/fec_engine/final.def $(ECO_BAD)/fec_engine_moved.def $(ECO_LEFS)); \
	$(call expect_failure,slvt_share,LEVEL=fec_engine DATABASE=$(fec_top_ECO_LAST) $(PLACE_ROUTE) scripts/slvt_share.tcl); \
	$(call expect_failure,equivalence,$(MAKE) -s $(ECO_BAD)/equiv/equivalent); \
	$(call expect_failure,ir_split,python3 scripts/ir_split.py $(ECO_BAD)/engine_cut $(ECO_TOP_SIGNOFF_OUT)); \
	sed -n 's/^.*\(Verdict: .*\)/  \1/p' $(ECO_BAD)/equivalence.log; \
	if [ $$status = 0 ]; then echo "eco-bad: every check refused its bad input"; fi; \
	exit $$status

# FLAT TIMING
# The flat script at the ECO period, on the ECO sign-off runs of both
# levels, in each mode at SS and FF.
eco-flat-timing:
	@mkdir -p $(ECO_MEASURE); status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    session=$(ECO_MEASURE)/flat_timing_$${mode}_$$corner; \
	    $(call measure_run,$$session.log,ENGINE_SIGNOFF_OUT=$(ECO_ENGINE_SIGNOFF_OUT) TOP_SIGNOFF_OUT=$(ECO_TOP_SIGNOFF_OUT) \
	      TOP_SDC=eco/fec_top.sdc SDC_MODE=$$mode CORNER=$$corner REPORT=$$session.rpt $(PLACE_ROUTE) scripts/flat_timing.tcl); \
	  done; \
	done; \
	exit $$status

# IR SPLIT
# The static drop of each rail at each level and their sum, as measure-ir
# gives it for the base, on the ECO sign-off runs of both levels.
eco-ir:
	@mkdir -p $(ECO_MEASURE); status=0; \
	$(call measure_run,$(ECO_MEASURE)/ir.log,python3 scripts/ir_split.py $(ECO_ENGINE_SIGNOFF_OUT) $(ECO_TOP_SIGNOFF_OUT)); \
	exit $$status
