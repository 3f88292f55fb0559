set clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
set report_dir $::env(REPORT_DIR)

# ROUTE
detailed_route -output_drc $::env(REPORT_DIR)/$stage.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# REPAIR ON EXTRACTED WIRES
# The tree's latency falls by about a quarter from the estimate once the wires are extracted,
# which moves the skew that hold repair was based on, and the scan_en tree's slews rise above
# their estimate. Both are repaired once more on the extracted wires, with scan_en switching as
# at placement, and only the touched nets are routed again. Extraction keeps its result despite
# any short left, which the DRC report counts.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(BUILD_DIR)/$stage.spef
read_spef $::env(BUILD_DIR)/$stage.spef
global_route -start_incremental
source [file join [file dirname [info script]] input_delay.tcl]
# Slew repair may turn a delay cell on a long input net into a buffer, and a new delay cell
# then goes in front of it.
keep_input_delay_cells 0
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin [expr {[info exists slew_margin] ? $slew_margin : 0}]
set_case_analysis 0 [get_ports scan_en]
keep_input_delay_cells 1
if {[info exists route_repair] && !$route_repair} {
  repair_timing -setup -setup_margin $setup_margin
}
# Delay cells are freed only here, since slew and setup repair would take them for buffers.
unset_dont_use $hold_cells
add_input_delay_cells $hold_margin {}
repair_timing -hold -hold_margin $hold_margin

# SPARE SHARE
# This hold repair is the last step that adds cells, so the spares are made up here to their
# share of the final cell area.
source [file join [file dirname [info script]] spare_topup.tcl]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/$stage.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# ANTENNAS
check_antennas -report_file $report_dir/$stage.antenna.rpt

write_stage
