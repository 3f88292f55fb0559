# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4
set clock_wire_layer M5

# FLOORPLAN
set core_utilization 0.53
set aspect_ratio 1.5                ;# height over width
set spare_share 0.03                ;# of cell area, placed after global placement
set core_margin 1.08                ;# die edge to core, four rows
set macro_halo 1.0
set macro_orientations {R0 MY}      ;# never a quarter turn
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer M5
set pin_depth 0.288

# Ports along the south edge, west to east, in the order of the data flow.
set south_pin_groups {
  quad_* note_* ord_* {core_clk part_rst_n scan_en scan_in* scan_out*} clear_value* stage_free*
  drain_* buf_drained* park_full
}

# POWER GRID
# Straps as width, spacing, pitch and offset in um. The partition stops at M5, where its
# supply pins are.
set rail_width 0.018
set strap_layers {M5}
set straps {M5 {0.12 0.072 5.4 0.3}}
set boundary_strap_layers {}
set cut_pitches {}

# SCAN
set scan_exclude_patterns {*reset_sync*}
set scan_chain_ports {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}
set scan_max_flops 1000
set scan_out_buffer BUFx2_ASAP7_75t_R

# PLACEMENT
set place_density 0.62
set place_seed 1
set setup_margin 0.0
