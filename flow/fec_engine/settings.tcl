# FLOORPLAN
# The outline holds 52% of standard cells and macros after routing. Rows are
# 0.27 um and sites 0.054 um, so the die and the core margin are whole rows.
set die_width 112.32
set die_height 112.32
set core_margin 0.54

# MACRO PLACEMENT
set macro_halo 1.0
set data_bank_master fakeregfile_128x64
set syndrome_bank_master fakeregfile_32x46

# PIN PLACEMENT
set pin_edge south
set pin_layer M5
set pin_pitch 0.384

# POWER GRID
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.88

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set short_row 14.0

# GLOBAL PLACEMENT
set routing_layers M2-M5
set clock_layers M4-M5
set place_density 0.62

# SCAN
# Chains by clock, each named by its scan_in and scan_out bit.
set scan_chains {core_clk {0 1 2 3}}
set scan_strip 5.4
set asynchronous_inputs {}

# TARGETS
# The outline holds 52% after routing, so placement must stay below it.
set utilization_max 0.52
