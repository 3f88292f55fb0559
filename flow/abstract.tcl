source [file join [file dirname [info script]] load.tcl]

# PARTITION VIEWS
# The timing view is written at the slow corner with placement parasitics, from the SDC without
# its driving cells, which would else be counted into every arc.
set build_dir $::env(BUILD_DIR)
set sdc_in [open $::env(SDC)]
set sdc_out [open $build_dir/abstract.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $build_dir/abstract.sdc
estimate_parasitics -placement

write_timing_model -library_name ${level}_slow $build_dir/${level}_slow.lib
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
