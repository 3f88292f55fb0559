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
set sram_pin_channel 2.0            ;# soft blockage along each SRAM's pin edge
set macro_track_margin 0.048        ;# one M4 pitch below the core top, as pins snap up onto tracks
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# The bank pins are 24 nm squares 24 nm from the macro's M4 rails, with no room for the
# minimum-area patch that a via on them needs. No V4 stands over the bank's outer 0.1 um, up to
# its M4 obstruction, so the router enters the pins on M4 from the west.
set via_free_pin_edges {fakeregfile_128x64 {V4 0.1}}

set pin_layer M5
set pin_depth 0.288

# Ports along the south edge. The shaded quad spreads over the whole edge, color first from
# the west end, where the park macro takes it. The other links each keep a stretch of the edge,
# given as fractions of the core width from the west: notices and ordinals by the park, the
# clock in the middle, then the clear values and the drain at the east end under the banks.
set quad_pin_order {
  quad_color* quad_depth* quad_control* quad_valid quad_quad* quad_buf quad_ordinal* quad_credit
  quad_cover* quad_live* quad_free
}
set south_pin_stretches {
  {note_* ord_* park_full}                                   0.08 0.40
  {scan_in* core_clk part_rst_n scan_en scan_out*}           0.43 0.57
  {clear_value* stage_free* drain_* buf_drained*}            0.57 1.00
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
set scan_step_span 50.0              ;# um of chain wire that one repeater serves
set scan_step_hold 25.0              ;# ps of later capture that one hold cell pays, slow corner
set scan_step_skew 10.0              ;# ps, a step between leaves with equal arrivals misses too
set scan_out_buffer BUFx2_ASAP7_75t_R

# PLACEMENT
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.62
set place_seed 1
set setup_margin 0.0
set slew_margin 5                    ;# percent of the slew limit kept in hand, for extracted wires

# SPARE CELLS
# Cells by cluster kind. The kit has no MUX2, so AO22 with one of the inverters on its select
# stands for one. Large clusters serve the B stepping and hold at least four flops and two XOR2s.
set spare_clusters {
  small {NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1
         XOR2x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2
         SDFHx1_ASAP7_75t_R 2}
  large {NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2
         XOR2x1_ASAP7_75t_R 3 AO22x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 2
         SDFHx1_ASAP7_75t_R 5}
}
set spare_growth 0.10                ;# cell area added after global placement, 8% on the routed partition
set spare_final_share 0.032          ;# made up after the last repair, 0.2 points above the specification's share
set spare_topup_gates {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clock core_clk
set spare_row_width 4.0
set spare_macro_gap 4.0
set spare_anchors {arbiter u_arbiter/* large}
set spare_macro_sides {bank fakeregfile_128x64}

# CLOCK TREE
# A BUFx12 tree in LVT on M5 wires. SRAM clock pins hang on the register tree. The hold margin
# covers the 4 to 6 ps by which flat timing reads hold inside the partition worse than alone.
set clock_buffers BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set macro_clock_pins {clk wclk rclk}
set macro_clock core_clk
set clock_macro_buffer BUFx12_ASAP7_75t_L
set register_pattern SDFH*
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 2
set cts_hold_margin -30                ;# ps, on the estimated tree
set macro_clock_lead 60              ;# ps at the slow corner, SRAM clock ahead of the mean register
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set delay_cell_setup_floor 150       ;# ps of setup slack an input keeps to take a delay cell

# ROUTING
set routing_adjustment 0.20
# Each threshold voltage needs its own fillers to keep its implant whole along the row.
set filler_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
