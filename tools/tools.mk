# SYNTHESIS
SYNTHESIZE = gatesyn --run-record $(@D)/synth_record.json tools/synth.tcl

# PLACE AND ROUTE
PLACE_ROUTE = laypnr -exit -no_splash -threads $(THREADS)

# SIMULATION
SIMULATE = poppy sim

# EQUIVALENCE
PROVE = eqcheck --config
