# CLOCKS
# The resets keep the functional period in shift too.
set shift_period 10000
set core_period 1111
create_clock -name core_clk -period $shift_period [get_ports core_clk]

# The tester drives both clock pins from one source at 10 ns in shift, so cfg_clk stays a clock of
# core_clk's domain, undivided.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 1 [get_ports cfg_clk]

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
# Shift mode holds the scan enable high, so every chain flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Scan, with the last chain on cfg_clk
set cfg_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 4000 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$cfg_outside -max 4000 [get_ports "scan_in\[$cfg_chain\]"]
set_input_delay {*}$cfg_outside -min 0 [get_ports "scan_in\[$cfg_chain\]"]
set_output_delay {*}$cfg_outside -max 4000 [get_ports "scan_out\[$cfg_chain\]"]
set_output_delay {*}$cfg_outside -min 0 [get_ports "scan_out\[$cfg_chain\]"]

# Functional ports on core_clk
set core_inputs [get_ports -filter "direction == input" {disp_* ret_* l2_*}]
set core_outputs [get_ports -filter "direction == output" {disp_* ord_* ret_* l2_*}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI4-Lite register slave
set_input_delay {*}$cfg_outside -max 4000 [get_ports -filter "direction == input" csr_*]
set_input_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == input" csr_*]
set_output_delay {*}$cfg_outside -max 4000 [get_ports -filter "direction == output" csr_*]
set_output_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == output" csr_*]

# RESETS
# Both resets change at any time and reach only the first stage of their two-stage synchronizers.
# Each is bounded to one functional core_clk period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
