# Options of the router's own for the ECO rounds' repair_timing. Setup repair
# rebuilds no logic and copies no register, so the round's netlist pairs with
# the base's register by register. Hold repair mends only the ends that miss
# the margin: without that it pads every end that meets hold narrowly.
set eco_setup_options {-skip_remap -copy_registers off}
set eco_hold_options {-hold_missed_only -copy_registers off}
