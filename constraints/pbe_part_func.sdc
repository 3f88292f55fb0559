# CLOCKS
set core_period 1111
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The park store and the tile banks have typical views only, so they take 10% each way. The park
# store is the 64x256 SRAM or, in the derivative, four 64x64 register files. A derate given no
# cells would apply to every cell, so a macro that the design lacks is skipped.
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  set macro_cells [get_lib_cells -quiet */$macro]
  if {[llength $macro_cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
  }
}

# MODE
# Functional mode holds the scan enable low. The kit's scan flops check setup and hold on their
# scan input whatever the enable, so chain steps and scan port links are still timed at this period.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Inputs from top registers
# Each input leaves a top register, whose clock-to-output and repeaters at the fast corner
# bound its minimum delay after this partition's mean clock arrival. The scan inputs come
# straight from the top's scan ports through a port buffer, and the scan enable from its port.
set link_inputs [get_ports -filter "direction == input" {part_rst_n note_* ord_free quad_valid quad_quad* quad_buf quad_ordinal* quad_credit quad_cover* quad_live* quad_depth* quad_color* clear_value* stage_free* drain_free}]
set_input_delay {*}$outside -max 600 $link_inputs
set_input_delay {*}$outside -min 45 $link_inputs
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 20 [get_ports scan_in*]
set_input_delay {*}$outside -max 600 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# The top decodes the control word from a render state read in the same cycle, so it arrives late.
set_input_delay {*}$outside -max 750 [get_ports quad_control*]
set_input_delay {*}$outside -min 45 [get_ports quad_control*]

# Outputs to top registers in the strip
set link_outputs [get_ports -filter "direction == output" {note_free ord_* quad_free buf_drained* park_full}]
set_output_delay {*}$outside -max 600 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Chain ends run straight to the top's scan pins, whose own budget is 590 ps, so the partition
# keeps 251 ps after its mean clock arrival and leaves the rest to the top's wires and buffers.
set_output_delay {*}$outside -max 860 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Drained quads travel to the staging column at the east end
set drain_outputs [get_ports -filter "direction == output" drain_*]
set_output_delay {*}$outside -max 700 $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs
