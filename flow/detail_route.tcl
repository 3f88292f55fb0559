set clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
set report_dir $::env(REPORT_DIR)

# ROUTE
detailed_route -output_drc $::env(REPORT_DIR)/$stage.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# HOLD ON EXTRACTED WIRES
# The tree's latency falls by about a quarter from the estimate once the wires are extracted,
# which moves the skew that hold repair was based on. Hold is repaired once more on the
# extracted wires, and only the touched nets are routed again. Shorts left at the bank pins are
# counted in the DRC report, so extraction keeps its result despite them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(BUILD_DIR)/$stage.spef
read_spef $::env(BUILD_DIR)/$stage.spef
unset_dont_use $hold_cells
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/$stage.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# ANTENNAS
check_antennas -report_file $report_dir/$stage.antenna.rpt

write_stage
