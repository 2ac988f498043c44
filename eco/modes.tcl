source flow/load.tcl
read_db $::env(FINAL_DATABASE)
set ::clock_tree_built 1
read_sdc eco/$level.sdc
file mkdir $::env(OUT)/views
write_sdc $::env(OUT)/views/${level}_$::env(SDC_MODE).sdc
