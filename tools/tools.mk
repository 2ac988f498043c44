# SYNTHESIS
SYNTHESIZE = gatesyn --run-record $(@D)/synth_record.json tools/synth.tcl

# PLACE AND ROUTE
PLACE_ROUTE = laypnr -exit -no_splash -threads $(THREADS)

# SIMULATION
SIMULATE = poppy sim

# EQUIVALENCE
PROVE = eqcheck --config

# $(1) level, $(2) netlist. eqcheck refuses paths through a symbolic link
# and inputs in its own folder, so it runs in the real build folder with its
# inputs one folder below.
define prove_equivalent
	rm -rf $(@D) && mkdir -p $(@D)/inputs
	gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(RAM_LIB)) --remove-port scan_out \
	  --findings $(@D)/inputs/reference.findings -o $(@D)/inputs/reference.v $($(1)_FILES) \
	  > $(@D)/reference.log 2>&1 || (tail -20 $(@D)/reference.log; false)
	sed -e '/^ *scan_out,$$/d' -e '/^ *output \[[0-9]*:0\] scan_out;$$/d' -e '/^ *assign scan_out\[/d' \
	  $(2) > $(@D)/inputs/netlist.v
	cp -r build/$(1)/stages $(@D)/inputs/stages
	{ cat tools/$(1).equiv.yaml; echo "liberty_files: [$$(echo $(strip $(SLOW_LIBS) $(RAM_LIB)) | sed 's/ \+/, /g')]"; } > $(@D)/job.yaml
	cd $$(realpath $(@D)) && { $(PROVE) job.yaml > prove.log 2>&1; status=$$?; grep -h "Verdict" prove.log; exit $$status; }
	touch $@
endef
