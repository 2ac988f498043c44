# FLOORPLAN
# A 2:1 die. Engines stand in two rows of four with channels of at most
# 12 um: 6.048 um between engines, 11.9 um on the spine and about 11.4 um
# in the west and east margins. 490.32 um is a whole number of 0.432 um
# steps (sites and M5 tracks), 245.16 um a whole number of rows.
set die_width 490.32
set die_height 245.16
set core_margin 0.54

# MACRO PLACEMENT
set engine_master fec_engine
set engine_gap 6.048
set spine_height 11.88
set engine_grid 0.432
set macro_halo 0.54

# PIN PLACEMENT
set line_layer M4
set line_pitch 0.288
set south_layer M7
set south_pitch 0.256

# POWER GRID
# M6 and M7 reach the engines' M5 straps and the channel straps. M8 and M9
# carry the mesh under the bumps.
set channel_strap_pitch 2.88
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 21.6
set mesh_width 1.6
set mesh_pitch 20.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set short_row 14.0

# GLOBAL PLACEMENT
set routing_layers M2-M7
set clock_layers M4-M7
set place_density 0.55

# SCAN
# Chains 32 to 34 hold the core flops and chain 35 the fabric flops; chains
# 0 to 31 run through the engines.
set scan_chains {core_clk {32 33 34} fabric_clk {35}}
set scan_strip 5.4
set asynchronous_inputs {core_rst_n}

# TARGETS
set channel_max 12.0
set aspect_range {1.98 2.02}
set clock_corner_reach 20.0
