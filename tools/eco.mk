# ECO EQUIVALENCE
# $(1) level, $(2) base netlist, $(3) ECO round netlist, $(4) Liberty files.
# The round must equal the base register by register, scan paths included.
# The checker refuses paths through a symbolic link and inputs in its own
# folder, as in tools.mk, so every path it reads is a real one.
define prove_eco_equivalent
	rm -rf $(@D) && mkdir -p $(@D)/inputs
	cp $(2) $(@D)/inputs/base.v
	cp $(3) $(@D)/inputs/round.v
	{ cat tools/$(1)_eco.equiv.yaml; echo "liberty_files: [$$(echo $(strip $(realpath $(4))) | sed 's/ \+/, /g')]"; } > $(@D)/job.yaml
	cd $$(realpath $(@D)) && { $(PROVE) job.yaml > prove.log 2>&1; status=$$?; grep -h "Verdict" prove.log; exit $$status; }
	touch $@
endef
