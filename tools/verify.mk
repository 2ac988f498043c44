# X CHECK
# $(1) file list, $(2) top module, $(3) seed
simulate_list = $(SIMULATE) -f $(1) --top $(2) --seed $(3)

# LISTED MISSES
# $(1) file list, $(2) top module, $(3) seed, $(4) plusargs
simulate_run = $(SIMULATE) -f $(1) --top $(2) --seed $(3) $(4)
# A failed concurrent assertion, as the simulator reports it
ASSERTION_FAILED = \[ProcAssertFail\] concurrent assertion failed
