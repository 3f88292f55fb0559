source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

# REPAIR
# Slew, capacitance and fanout first, then setup. The SDC holds scan_en by case analysis, so
# its net is buffered only when asked for.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
report_stage
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/$stage.$net.grid.rpt
}
set scan_enable [get_nets -of_objects [get_ports scan_en]]
set report [open $report_dir/$stage.scan_en.rpt w]
puts $report "scan_en port net [get_full_name $scan_enable] drives [llength [get_pins -of_objects $scan_enable -filter direction==input]] pins"
close $report

write_def $::env(BUILD_DIR)/$stage.def
write_stage
