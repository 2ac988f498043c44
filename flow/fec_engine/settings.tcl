# FLOORPLAN
# The outline holds 52% of standard cells and macros after routing. Rows are
# 0.27 um and sites 0.054 um, so the die and the core margin are whole rows.
set die_width 110.16
set die_height 110.16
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
# At 2.88 um only two or three straps crossed each syndrome bank, and the
# first sign-off read 0.79% of static drop there against the engine's 0.5%.
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 1.44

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

# CLOCK TREE
# The trial tree on LVT buffers stayed inside the engine's share of insertion
# delay and skew, so SLVT is left for the timing ECO. The skew bound sits
# below the engine's 45 ps, since the tree builder spends any skew it is
# allowed on timing.
set clock_estimate_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set bank_clock_pins {rclk wclk}

# TIMING REPAIR
# Hold keeps a margin at the fast corner, since flat timing at the top reads
# a block's hold some picoseconds worse than the block alone.
set setup_margin 10
set hold_margin 15

# ROUTING
set layer_adjustment 0.25
set pin_edge_margin 0.024
set route_setup_miss 20

# FILL
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
