create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_input_delay -clock core_clk -max 880 [all_inputs -no_clocks]
set_input_delay -clock core_clk -min 280 [all_inputs -no_clocks]
set_output_delay -clock core_clk -max 320 [all_outputs]
set_output_delay -clock core_clk -min -280 [all_outputs]

# The partition has no drain tag port.
set_output_delay -clock core_clk -max 420 [get_ports drain_tag*]
