THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
SYNTH_EFFORT ?= medium

include flow/kit.mk
include tools/tools.mk

DESIGN_fec_engine ?= designs/fec_engine.json
DESIGN_fec_top ?= design.json
LEVELS := fec_engine fec_top
STAGES := synth floorplan macros pins grid taps place stitch

export FLOW_HOME THREADS TECH_LEF CELL_LEF RAM_LEF RAM_LIB SLOW_LIBS FAST_LIBS TYPICAL_LIBS
export SYNTH_LIBS SYNTH_EFFORT
export SYNTH_DONT_USE
export DONT_USE PLACE_DONT_USE

.PHONY: all ci test clean pictures signoff fec_top-bumps FORCE $(foreach level,$(LEVELS),$(level) $(addprefix $(level)-,$(STAGES) views check early picture))
.PHONY: $(addprefix fec_engine-,cts groute route fill final routed-views equiv)
.PHONY: $(addprefix fec_top-,cts groute route fill final routed-views routed-picture)
.DELETE_ON_ERROR:

all: fec_top-stitch

# A stage runs again when the content of its inputs changes. Each stage keeps a
# sum of its inputs, which is rewritten only when it differs.
define content_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(1)))

# LEVEL RULES
# $(1) is the level. The top reads the routed engine's views as a macro.
define level_rules
$(1)_MACRO_LEFS := $$(RAM_LEF) $$(if $$(filter fec_top,$(1)),build/fec_engine/routed_views/fec_engine.lef)
$(1)_MACRO_LIBS := $$(RAM_LIB) $$(if $$(filter fec_top,$(1)),build/fec_engine/routed_views/fec_engine_slow.lib)
$(1)_FILES := $$(call design_files,$$(DESIGN_$(1)))
$(1)_BLACKBOX := $$(if $$(filter fec_top,$(1)),fec_engine)
$(1)_SETTINGS := flow/$(1)/settings.tcl flow/load.tcl flow/kit.mk constraints/$(1).sdc \
  $$(filter build/%,$$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS))

build/$(1)/synth.sum: $$($(1)_FILES) $$(DESIGN_$(1)) constraints/$(1).sdc tools/synth.tcl tools/tools.mk flow/kit.mk $$(filter build/%,$$($(1)_MACRO_LIBS) $$($(1)_MACRO_LEFS)) FORCE
	$$(content_sum)
build/$(1)/1_synth.v: build/$(1)/synth.sum
	@mkdir -p $$(@D)/stages
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_FILES="$$($(1)_FILES)" SYNTH_BLACKBOX="$$($(1)_BLACKBOX)" \
	SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" SYNTH_MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	$$(SYNTHESIZE) > $$(@D)/synth.log 2>&1 || (tail -30 $$(@D)/synth.log; false)
	@grep -E "^ *(cells|area|worst|WNS|TNS)" $$(@D)/synth_results.rpt || true

build/$(1)/floorplan.sum: build/$(1)/1_synth.v flow/floorplan.tcl $$($(1)_SETTINGS) FORCE
	$$(content_sum)
build/$(1)/2_floorplan.odb: build/$(1)/floorplan.sum
	$$(call place_route,$(1),floorplan)

build/$(1)/macros.sum: build/$(1)/2_floorplan.odb flow/$(1)/macros.tcl $$($(1)_SETTINGS) FORCE
	$$(content_sum)
build/$(1)/3_macros.odb: build/$(1)/macros.sum
	$$(call place_route,$(1),$(1)/macros)

build/$(1)/pins.sum: build/$(1)/3_macros.odb flow/$(1)/pins.tcl $$($(1)_SETTINGS) FORCE
	$$(content_sum)
build/$(1)/4_pins.odb: build/$(1)/pins.sum
	$$(call place_route,$(1),$(1)/pins)

build/$(1)/grid.sum: build/$(1)/4_pins.odb flow/$(1)/grid.tcl $$($(1)_SETTINGS) FORCE
	$$(content_sum)
build/$(1)/5_grid.odb: build/$(1)/grid.sum
	$$(call place_route,$(1),$(1)/grid)

build/$(1)/taps.sum: build/$(1)/5_grid.odb flow/taps.tcl $$($(1)_SETTINGS) FORCE
	$$(content_sum)
build/$(1)/6_taps.odb: build/$(1)/taps.sum
	$$(call place_route,$(1),taps)

build/$(1)/place.sum: build/$(1)/6_taps.odb flow/place.tcl $$($(1)_SETTINGS) FORCE
	$$(content_sum)
build/$(1)/7_place.odb: build/$(1)/place.sum
	$$(call place_route,$(1),place)

build/$(1)/stitch.sum: build/$(1)/7_place.odb flow/stitch.tcl $$($(1)_SETTINGS) FORCE
	$$(content_sum)
build/$(1)/8_stitch.odb: build/$(1)/stitch.sum
	$$(call place_route,$(1),stitch)

$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-macros: build/$(1)/3_macros.odb
$(1)-pins: build/$(1)/4_pins.odb
$(1)-grid: build/$(1)/5_grid.odb
$(1)-taps: build/$(1)/6_taps.odb
$(1)-place: build/$(1)/7_place.odb
$(1)-stitch: build/$(1)/8_stitch.odb
$(1): $(1)-stitch

$(1)-check: build/$(1)/8_stitch.odb scripts/check_floorplan.tcl
	LEVEL=$(1) BUILD=build/$(1) MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	$$(PLACE_ROUTE) -log build/$(1)/check.log scripts/check_floorplan.tcl
endef

# $(1) level, $(2) script under flow/, $(3) corners of the session if not slow alone
define place_route
	$(if $(3),CORNERS="$(3)") LEVEL=$(1) BUILD=$(@D) MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" \
	$(PLACE_ROUTE) -log $(@D)/$(notdir $(2)).log flow/$(2).tcl > /dev/null 2>&1 \
	  || (tail -30 $(@D)/$(notdir $(2)).log; false)
	@grep -E "^REPORT" $(@D)/$(notdir $(2)).log || true
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# VIEWS
# Each corner's view is written in a session of its own, from constraints
# without drivers, so that no corner's arcs leak into another. The placed
# engine views served the top's first placements, and it now reads the
# routed ones. $(1) is placed or routed, $(2) the level.
ROUTED_DATABASE_fec_engine := build/fec_engine/12_fill.odb
ROUTED_DATABASE_fec_top := build/fec_top/13_eco.odb
define level_views
	@mkdir -p $(@D)
	for corner in slow fast typical; do \
	  FINAL_DATABASE=$(ROUTED_DATABASE_$(2)) LEVEL=$(2) BUILD=build/$(2) CORNER=$$corner VIEWS=$(1) MACRO_LEFS="$($(2)_MACRO_LEFS)" MACRO_LIBS="$($(2)_MACRO_LIBS)" \
	  $(PLACE_ROUTE) -log build/$(2)/$(1)_views_$$corner.log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -30 build/$(2)/$(1)_views_$$corner.log; exit 1; }; \
	done
endef

build/fec_engine/views.sum: build/fec_engine/8_stitch.odb flow/views.tcl $(fec_engine_SETTINGS) FORCE
	$(content_sum)
build/fec_engine/views/fec_engine_slow.lib build/fec_engine/views/fec_engine.lef &: build/fec_engine/views.sum
	$(call level_views,placed,fec_engine)
fec_engine-views: build/fec_engine/views/fec_engine_slow.lib

build/fec_engine/routed_views.sum: build/fec_engine/12_fill.odb build/fec_engine/final.spef flow/views.tcl $(fec_engine_SETTINGS) FORCE
	$(content_sum)
build/fec_engine/routed_views/fec_engine_slow.lib build/fec_engine/routed_views/fec_engine.lef &: build/fec_engine/routed_views.sum
	$(call level_views,routed,fec_engine)
fec_engine-routed-views: build/fec_engine/routed_views/fec_engine_slow.lib

# HAND-OFF FILES
# The final stage writes what the ECO revision hands off: the DEF, the
# netlist, a SPEF for each corner (final.spef too, which the routed views
# read) and the constraints of each mode, written from the routed database
# one session a mode. $(1) is the level.
FINAL_CORNERS := slow fast typical
FINAL_MODES := func shift
final_files = build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef \
  $(foreach corner,$(FINAL_CORNERS),build/$(1)/final_$(corner).spef) \
  $(foreach mode,$(FINAL_MODES),build/$(1)/routed_views/$(1)_$(mode).sdc)
define final_modes
	@for mode in $(FINAL_MODES); do \
	  SDC_MODE=$$mode FINAL_DATABASE=$(ROUTED_DATABASE_$(1)) LEVEL=$(1) BUILD=build/$(1) MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" \
	  $(PLACE_ROUTE) -log build/$(1)/sdc_$$mode.log flow/modes.tcl > /dev/null 2>&1 \
	    || { tail -30 build/$(1)/sdc_$$mode.log; exit 1; }; \
	done
endef

# ENGINE CLOCK TREE AND ROUTING
# From the tree on, each session loads the slow and the fast corner, so that
# repair meets setup and hold together. Every stage keeps its database.
ROUTE_CORNERS := slow fast

build/fec_engine/cts.sum: build/fec_engine/8_stitch.odb flow/cts.tcl $(fec_engine_SETTINGS) FORCE
	$(content_sum)
build/fec_engine/9_cts.odb: build/fec_engine/cts.sum
	$(call place_route,fec_engine,cts,$(ROUTE_CORNERS))

build/fec_engine/groute.sum: build/fec_engine/9_cts.odb flow/groute.tcl $(fec_engine_SETTINGS) FORCE
	$(content_sum)
build/fec_engine/10_groute.odb: build/fec_engine/groute.sum
	$(call place_route,fec_engine,groute,$(ROUTE_CORNERS))

build/fec_engine/route.sum: build/fec_engine/10_groute.odb flow/route.tcl $(fec_engine_SETTINGS) FORCE
	$(content_sum)
build/fec_engine/11_route.odb: private THREADS := 8
build/fec_engine/11_route.odb: build/fec_engine/route.sum
	$(call place_route,fec_engine,route,$(ROUTE_CORNERS))

build/fec_engine/fill.sum: build/fec_engine/11_route.odb flow/fill.tcl $(fec_engine_SETTINGS) FORCE
	$(content_sum)
build/fec_engine/12_fill.odb: build/fec_engine/fill.sum
	$(call place_route,fec_engine,fill)

build/fec_engine/final.sum: build/fec_engine/12_fill.odb flow/final.tcl flow/modes.tcl $(fec_engine_SETTINGS) FORCE
	$(content_sum)
$(call final_files,fec_engine) &: build/fec_engine/final.sum
	FINAL_DATABASE=$(ROUTED_DATABASE_fec_engine) $(call place_route,fec_engine,final,$(ROUTE_CORNERS))
	$(call final_modes,fec_engine)

# The stream technology names its LEF files relative to the DEF's folder.
build/fec_engine/klayout.lyt: flow/kit.mk
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(CELL_LEF) $(RAM_LEF) --reference-dir $(@D)
build/fec_engine/final.gds: build/fec_engine/final.def build/fec_engine/klayout.lyt
	GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz -rd design_name=fec_engine -rd in_def=$< \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; false)

fec_engine-cts: build/fec_engine/9_cts.odb
fec_engine-groute: build/fec_engine/10_groute.odb
fec_engine-route: build/fec_engine/11_route.odb
fec_engine-fill: build/fec_engine/12_fill.odb
fec_engine-final: build/fec_engine/final.def build/fec_engine/final.gds fec_engine-routed-views

# TOP CLOCK TREE AND ROUTING
# The top builds its own trunk, and routes without the blockage that the
# engine puts over its banks' pins, which would cover the engines' own pins.
build/fec_top/cts.sum: build/fec_top/8_stitch.odb flow/fec_top/cts.tcl tools/fec_top.router.tcl $(fec_top_SETTINGS) FORCE
	$(content_sum)
build/fec_top/9_cts.odb: build/fec_top/cts.sum
	$(call place_route,fec_top,fec_top/cts,$(ROUTE_CORNERS))

build/fec_top/groute.sum: build/fec_top/9_cts.odb flow/groute.tcl $(fec_top_SETTINGS) FORCE
	$(content_sum)
build/fec_top/10_groute.odb: build/fec_top/groute.sum
	$(call place_route,fec_top,groute,$(ROUTE_CORNERS))

build/fec_top/route.sum: build/fec_top/10_groute.odb flow/fec_top/route.tcl $(fec_top_SETTINGS) FORCE
	$(content_sum)
build/fec_top/11_route.odb: private THREADS := 8
build/fec_top/11_route.odb: build/fec_top/route.sum
	$(call place_route,fec_top,fec_top/route,$(ROUTE_CORNERS))

build/fec_top/fill.sum: build/fec_top/11_route.odb flow/fill.tcl $(fec_top_SETTINGS) FORCE
	$(content_sum)
build/fec_top/12_fill.odb: build/fec_top/fill.sum
	$(call place_route,fec_top,fill)

# The ECO resizes the drivers that the routed wires leave over the slew
# limit, and routes their nets again.
build/fec_top/eco.sum: build/fec_top/12_fill.odb flow/fec_top/eco_sizes.tcl flow/fec_top/eco.tcl $(fec_top_SETTINGS) FORCE
	$(content_sum)
build/fec_top/13_eco.odb: private THREADS := 8
build/fec_top/13_eco.odb: build/fec_top/eco.sum
	$(call place_route,fec_top,fec_top/eco_sizes,$(ROUTE_CORNERS))
	$(call place_route,fec_top,fec_top/eco,$(ROUTE_CORNERS))

build/fec_top/final.sum: build/fec_top/13_eco.odb flow/final.tcl flow/modes.tcl $(fec_top_SETTINGS) FORCE
	$(content_sum)
$(call final_files,fec_top) &: build/fec_top/final.sum
	FINAL_DATABASE=$(ROUTED_DATABASE_fec_top) $(call place_route,fec_top,final,$(ROUTE_CORNERS))
	$(call final_modes,fec_top)

# The engines' layout comes from the engine's own stream.
build/fec_top/klayout.lyt: flow/kit.mk build/fec_engine/routed_views/fec_engine.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(CELL_LEF) $(fec_top_MACRO_LEFS) --reference-dir $(@D)
build/fec_top/final.gds: build/fec_top/final.def build/fec_top/klayout.lyt build/fec_engine/final.gds
	GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz -rd design_name=fec_top -rd in_def=$< \
	  -rd in_files="$(CELL_GDS) build/fec_engine/final.gds" -rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; false)

build/fec_top/routed_views.sum: build/fec_top/13_eco.odb build/fec_top/final.spef flow/views.tcl $(fec_top_SETTINGS) FORCE
	$(content_sum)
build/fec_top/routed_views/fec_top_slow.lib build/fec_top/routed_views/fec_top.lef &: build/fec_top/routed_views.sum
	$(call level_views,routed,fec_top)
fec_top-routed-views: build/fec_top/routed_views/fec_top_slow.lib

fec_top-cts: build/fec_top/9_cts.odb
fec_top-groute: build/fec_top/10_groute.odb
fec_top-route: build/fec_top/11_route.odb
fec_top-fill: build/fec_top/12_fill.odb
fec_top-eco: build/fec_top/13_eco.odb
fec_top-final: build/fec_top/final.def build/fec_top/final.gds fec_top-routed-views

# EQUIVALENCE
# The engine's last netlist in CI, scan stitched, against its RTL.
build/fec_engine/8_stitch.v: build/fec_engine/8_stitch.odb ;
build/fec_engine/equiv.sum: build/fec_engine/8_stitch.v $(fec_engine_FILES) $(DESIGN_fec_engine) tools/fec_engine.equiv.yaml tools/tools.mk FORCE
	$(content_sum)
build/fec_engine/equiv/equivalent: build/fec_engine/equiv.sum
	$(call prove_equivalent,fec_engine,build/fec_engine/8_stitch.v)
fec_engine-equiv: build/fec_engine/equiv/equivalent

# PICTURES
# doc/images holds the placed layouts and the routed top, drawn from their
# DEF. LEF paths must be absolute, since the reader takes them relative to
# the DEF.
define draw_layout
	@mkdir -p $(@D)
	klayout -zz -r scripts/layout_image.py -rd layout=$< -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(1))" \
	  -rd out=$@ -rd width=800 > $(basename $<)_image.log 2>&1 || (tail -20 $(basename $<)_image.log; false)
endef

build/fec_top/8_stitch.def: build/fec_top/8_stitch.odb ;
build/fec_engine/8_stitch.def: build/fec_engine/8_stitch.odb ;
doc/images/fec_engine_placed.png: build/fec_engine/8_stitch.def scripts/layout_image.py
	$(call draw_layout,$(fec_engine_MACRO_LEFS))
doc/images/fec_top_placed.png: build/fec_top/8_stitch.def scripts/layout_image.py
	$(call draw_layout,$(fec_top_MACRO_LEFS))
doc/images/fec_top_routed.png: build/fec_top/final.def scripts/layout_image.py
	$(call draw_layout,$(fec_top_MACRO_LEFS))
fec_engine-picture: doc/images/fec_engine_placed.png
fec_top-picture: doc/images/fec_top_placed.png
fec_top-routed-picture: doc/images/fec_top_routed.png
pictures: fec_engine-picture fec_top-picture

# EARLY SIGN-OFF
# Both levels are judged on their placed layout, which holds the taps.
fec_engine-early: build/fec_engine/8_stitch.odb
	signoff run signoff/fec_engine.toml --early build/fec_engine/8_stitch.def
fec_top-early: build/fec_top/8_stitch.def
	signoff run signoff/fec_top.toml --early build/fec_top/8_stitch.def

# BUMPS
# The top's sign-off feeds its mesh at the bumps, which follow the routed
# M9 straps. This rewrites the list in the configuration.
fec_top-bumps: build/fec_top/final.def
	python3 scripts/bump_sources.py $< signoff/fec_top.toml

# SIGN-OFF
# Every level from a clean build to GDS, the whole sign-off at each, and the
# project's own scripts, with each step's time and memory in build/usage.
signoff:
	scripts/signoff.sh

# CI
ci: fec_engine-check fec_engine-equiv fec_engine-early fec_top-early

clean:
	rm -rf $(addprefix build/,$(LEVELS))

# PROJECT CHECKS
# Scan shift on the routed netlists and the four-state check of the outputs,
# then flat timing across both levels and the targets that sign-off does not
# measure, from what the sign-off runs of both levels extracted.
include scripts/verify.mk
include scripts/measure.mk

# LANDING CHECKS
test:
	scripts/checks.sh

# ECO REVISION
include eco/eco.mk
