# ROUTING LAYERS
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set clock_wire_layer M5
set signal_wire_layers {M6 M7}      ;# the top's long nets, with repeaters in the strip and channels
# The chains of u_part1 to u_part3 cross the die to the scan pins on the west edge. On M4 and M5
# the last 350 um took 262 ps, which M6 and M7 halve.
set long_link_ports {scan_in* scan_out*}
set long_link_layers M6-M7

# FLOORPLAN
# Sizes in um. The render state copies (46.8 um high) stand on the south edge of the strip
# under the partition row, and the rows above them hold the steering registers.
set core_margin 1.08
set macro_halo 1.0
set sram_pin_channel 2.0             ;# soft blockage along each SRAM's pin edge
set macro_orientations {R0 MY}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set part_rows 1
set part_columns 4
set part_channel 10.0                ;# between partitions, at most 12
set row_channel 10.0
set west_channel 10.0                ;# west of u_part0, beside the AXI4-Lite and scan pins
set strip_height 64.8                ;# 240 rows, 17 um of them above the copies
set copy_sites {{channel 0} {channel 2}}   ;# each copy under the channel east of this partition
set copy_orientations {MY R0}        ;# pins facing the middle of the die
set copy_stack_gap 2.0
set channel_blockages 0
set pin_channel 10.0                 ;# before the pin edge of each staging buffer
set spare_share 0.03                 ;# of the top's own cell area, placed after global placement

# PINS
set pin_layer M5
set west_pin_layer M4
set pin_depth 0.288
set shader_pin_map flow/pinmap/shader_core.map
set l2_pin_map flow/pinmap/l2_slice.map
set clock_pin_patterns {core_clk cfg_clk core_rst_n cfg_rst_n}
set clock_pin_site core
set west_pin_patterns {scan_in* scan_out* scan_en csr_*}   ;# scan from the south, by the strip
set west_pin_span core                ;# along the whole edge, or by rows

# POWER GRID
# Straps as width, spacing, pitch and offset in um. M6 and M7 run over the whole die and the
# supply pins are on M7.
# Each partition's current rises from its M5 straps to the M6 strap through its middle and runs
# along M6 to the nearest M7 strap. With M7 every 10.8 um that run was up to 4.6 um and the drop
# read 1.53%. M7 every 2.7 um keeps it under 1.35 um, while M6 keeps its width for the strip's
# routing.
set rail_width 0.018
set strap_layers {M5 M6 M7}
set straps {
  M5 {0.12 0.072 5.4 0.3}
  M6 {0.288 0.096 10.8 1.0}
  M7 {0.288 0.096 2.7 1.0}
}
set boundary_strap_layers {M6 M7}
set cut_pitches {M6-M7 {0.08 0.08}}

# SCAN
set scan_exclude_patterns {*reset_sync*}
set scan_chain_ports {
  core_clk {64 65 66 67 68 69 70 71 72 73}
  cfg_clk {74}
}
set scan_max_flops 1000
set scan_step_span 50.0              ;# um of chain wire that one repeater serves
set scan_step_hold 25.0              ;# ps of later capture that one hold cell pays, slow corner
set scan_step_skew 10.0              ;# ps, a step between leaves with equal arrivals misses too
set scan_out_buffer BUFx2_ASAP7_75t_R

# PLACEMENT
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.45
# Repair builds the long nets from the larger buffers and inverters. With the smallest ones as
# well it spent about 1,400 more cells on the same nets.
set repair_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* INVx1_ASAP7_75t_* INVx2_ASAP7_75t_*}
set place_seed 1
set setup_margin 0.0
set slew_margin 5                    ;# percent of the slew limit kept in hand, for extracted wires

# SPARE CELLS
# As in the partition, with the large cluster beside the CSR block for the status bit.
set spare_clusters {
  small {NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1
         XOR2x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2
         SDFHx1_ASAP7_75t_R 2}
  large {NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2
         XOR2x1_ASAP7_75t_R 3 AO22x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 2
         SDFHx1_ASAP7_75t_R 5}
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clock core_clk
set spare_row_width 4.0
set spare_macro_gap 2.0
set spare_growth 0.18                ;# cell area added after global placement, 16% on the routed top
set spare_final_share 0.032          ;# made up after the last repair, 0.2 points above the specification's share
set spare_topup_gates {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R}
set spare_anchors {csr u_csr* large}
set spare_macro_sides {}

# CLOCK TREE
# As in the partition. The partitions' clock pins are sinks whose own insertion delay the tree
# builder reads from their timing views.
set clock_buffers BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set macro_clock_pins {clk wclk rclk}
set macro_clock core_clk
set clock_macro_buffer BUFx12_ASAP7_75t_L
set balanced_clocks {core_clk cfg_clk}   ;# cfg_clk follows core_clk into step
set clock_step_buffer BUFx12_ASAP7_75t_L
set clock_step_delay 25
set register_pattern SDFH*
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 6                    ;# sign-off read the top 5 ps worse than the flow did
set cts_hold_margin 2                ;# ps, on the estimated tree
set macro_clock_lead 60              ;# ps at the slow corner, SRAM clock ahead of the mean register
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Flat timing of both levels takes the input budgets from a mean arrival that the partitions'
# registers dominate, and its reference register reads up to 30 ps earlier at the fast corner
# than the top's own.
set input_hold_margin 35              ;# ps, for the top's input delay cells
set delay_cell_setup_floor 150       ;# ps of setup slack an input keeps to take a delay cell
# Nothing is repaired on global routes. Their estimate puts the top's tree up to 100 ps later
# than extraction does, unevenly, and setup repair there also mends the hold misses that this
# estimate shows (1,935 hold cells, most with slack to spare once extracted). Slew repair there
# buffered 1,670 nets, of which 1,532 met their limits and were only near them. Slew, setup and
# hold are repaired on the extracted wires after detailed routing instead.
set route_repair 0

# ROUTING
# Long nets keep the whole layer range. Held to M6 and M7, every repeater and register in the
# strip took a via stack and two line ends on M6 there, and detailed routing left over 40,000
# markers on M6; with M2 to M7 it closes.
set crosstalk_cures 0                ;# sign-off times without crosstalk, and the cures filled the strip
set routing_adjustment 0.25
# Each threshold voltage needs its own fillers to keep its implant whole along the row.
set filler_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
