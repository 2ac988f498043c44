source flow/load.tcl
read_db $build/11_route.odb

# FILL
# Fillers alone, in each flavour, since decap cells placed after routing can
# break spacing to the wires over them.
filler_placement $fill_cells
global_connect
check_placement

# REPORT
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $fill_cells {
    incr fillers [string match $pattern [[$inst getMaster] getName]]
  }
}
puts "REPORT $fillers fillers"
write_db $build/12_fill.odb
