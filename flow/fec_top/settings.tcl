# FLOORPLAN
# A 2:1 die. Engines stand in two rows of four with channels of at most
# 12 um: 6.048 um between engines, 11.9 um on the spine and about 11.4 um
# in the west and east margins. 481.68 um is a whole number of 0.432 um
# steps (sites and M5 tracks), 240.84 um a whole number of rows.
set die_width 481.68
set die_height 240.84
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
# The path from the mesh down to the engines' M5 pins sets the top's static
# drop. Halving the M6 and M7 pitch from 10.8 and 21.6 um halved it, and the
# mesh of 2 um straps at 10 um took it from 9.4% to 7.3% before that. M8 and
# M9 carry no signals, so the mesh is as dense as their spacing rule allows:
# straps 0.5 um apart (5 um pitch) broke it, 1 um apart (6 um) passes.
set m6_width 0.544
set m6_pitch 2.7
set m7_width 0.544
set m7_pitch 5.4
set mesh_width 2.0
set mesh_pitch 6.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set short_row 14.0

# GLOBAL PLACEMENT
set routing_layers M2-M7
set clock_layers M6-M7
set place_density 0.55

# SCAN
# Chains 32 to 34 hold the core flops and chain 35 the fabric flops; chains
# 0 to 31 run through the engines.
set scan_chains {core_clk {32 33 34} fabric_clk {35}}
set scan_strip 5.4
set asynchronous_inputs {core_rst_n}

# CLOCK TREE
# The trunk runs from the core_clk pin north on M7 and east on M6 to the
# spine's centre, with a buffer about every 80 um, and splits in two twice
# on its way to the four engine columns. The tap stages hold the top's
# registers back by about the engines' own insertion, so that the flops of
# both levels are clocked together.
set clock_estimate_layers {M6 M7}
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 80.0
set column_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set tap_stages 3
set gate_stages 2
# The hold registers' clock gate is placed by the clock script at a place
# derived from the design (cts.tcl): sinks (the median of the clock pins it
# drives), centre (beside the centre split buffer that feeds its stages) or
# tap (beside the last tap buffer of the column that clocks most of the
# register file's other registers). At the median or the centre its
# registers came about 40 ps ahead of the rest after the tree, and the
# median's layout left two router shorts; beside column 1's tap they fall
# within the rest (runs/top_clock.rst).
set hold_gate_name u_regfile_core.u_hold_gate.u_cell
set hold_gate_rule tap
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40

# TIMING REPAIR
# Sign-off read hold 9 ps worse than the router on a scan path into the
# register file's gated counters, so hold repair keeps 25 ps.
set setup_margin 10
set hold_margin 25

# ROUTING
set layer_adjustment 0.25
set route_setup_miss 20

# FILL
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# TARGETS
set channel_max 12.0
set aspect_range {1.98 2.02}
set clock_corner_reach 20.0
