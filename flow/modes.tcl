# One mode's constraints as the routed database reads them, for the hand-off
# (build/LEVEL/routed_views/LEVEL_MODE.sdc), as eco/modes.tcl writes the ECO
# revision's. constraints/LEVEL.sdc takes the mode from SDC_MODE.
source flow/load.tcl
read_db $::env(FINAL_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
file mkdir $build/routed_views
write_sdc $build/routed_views/${level}_$::env(SDC_MODE).sdc
