create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
source /opt/signoff/sdc.tcl
set core_mean [mean_clock_arrival core_clk slow]
set_input_delay -clock core_clk -max [expr {470 + $core_mean}] [get_ports -filter "direction == input" disp_*]
