set clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
set_propagated_clock [all_clocks]

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# RESULTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
set build_dir $::env(BUILD_DIR)
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/final.v
write_sdc -no_timestamp $build_dir/final.sdc

# PARASITICS AND TIMING
# Shorts that the router left are counted in the DRC report, so extraction keeps its result
# despite them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage -extracted
report_clock_tree
drt::check_drc -output_file $report_dir/$stage.drc.rpt

write_stage
