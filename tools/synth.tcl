set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells come first because the first Liberty file sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Leakier twins count as larger, which keeps the SLVT share down.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Park entries and count tables are flip-flop arrays well over the default memory limit.
set_memory_limit $::env(SYNTH_MEMORY_LIMIT)
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)
}
set files {}
set list_file [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list_file
read_rtl -top $top {*}$files
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# RESULTS
write_netlist $::env(SYNTH_NETLIST)
report_cell_usage -flat > $out_dir/reports/1_synth_cells.rpt
report_design_area > $out_dir/reports/1_synth_area.rpt
report_checks -path_count 5 > $out_dir/reports/1_synth_timing.rpt
report_wns > $out_dir/reports/1_synth_wns.rpt
report_tns >> $out_dir/reports/1_synth_wns.rpt
