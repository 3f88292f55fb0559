# CLOCKS
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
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
# Shift mode holds the scan enable high, so every chain flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The tester's 4 ns each way holds for every port in shift, as at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
# Minimum delays as in the functional mode, since the same top registers drive the inputs.
set inputs [get_ports -filter "direction == input" {part_rst_n note_* ord_free quad_* clear_value* stage_free* drain_free}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 45 $inputs
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 20 [get_ports scan_in*]
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
