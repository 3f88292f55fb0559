# CLOCKS
set core_period 1111
create_clock -name core_clk -period $core_period [get_ports core_clk]

# The shader core divides core_clk by two and delivers it with rising edges aligned, so cfg_clk is
# declared as a divided clock of core_clk and paths between the two domains are timed as synchronous.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The render state copies and staging buffers have typical views only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# Functional mode holds the scan enable low. The kit's scan flops check setup and hold on their
# scan input whatever the enable, so chain steps and scan port links are still timed at this period.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Dispatch notices
set_input_delay {*}$core_outside -max 470 [get_ports -filter "direction == input" disp_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" disp_*]
set_output_delay {*}$core_outside -max 470 [get_ports -filter "direction == output" disp_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" disp_*]

# Ordinals
set_output_delay {*}$core_outside -max 530 [get_ports ord_*]
set_output_delay {*}$core_outside -min 0 [get_ports ord_*]

# Shaded returns
set_input_delay {*}$core_outside -max 530 [get_ports -filter "direction == input" ret_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" ret_*]
set_output_delay {*}$core_outside -max 530 [get_ports -filter "direction == output" ret_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" ret_*]

# AXI4 write master
set_input_delay {*}$core_outside -max 590 [get_ports -filter "direction == input" l2_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" l2_*]
set_output_delay {*}$core_outside -max 590 [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" l2_*]

# AXI4-Lite register slave
set_input_delay {*}$cfg_outside -max 1300 [get_ports -filter "direction == input" csr_*]
set_input_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == input" csr_*]
set_output_delay {*}$cfg_outside -max 1300 [get_ports -filter "direction == output" csr_*]
set_output_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == output" csr_*]

# Scan, with the last chain on cfg_clk
set cfg_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 590 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_outside -max 590 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_outside -max 590 [get_ports "scan_in\[$cfg_chain\]"]
set_input_delay {*}$cfg_outside -min 0 [get_ports "scan_in\[$cfg_chain\]"]
set_output_delay {*}$cfg_outside -max 590 [get_ports "scan_out\[$cfg_chain\]"]
set_output_delay {*}$cfg_outside -min 0 [get_ports "scan_out\[$cfg_chain\]"]

# RESETS
# Both resets change at any time and reach only the first stage of their two-stage synchronizers.
# Each is bounded to one core_clk period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
