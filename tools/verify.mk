# X CHECK
# $(1) file list, $(2) top module, $(3) seed
simulate_list = $(SIMULATE) -f $(1) --top $(2) --seed $(3)

# RUNS WITH PLUSARGS
# $(1) file list, $(2) top module, $(3) seed, $(4) plusargs
simulate_run = $(SIMULATE) -f $(1) --top $(2) --seed $(3) $(4)
