source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

# GLOBAL PLACEMENT
# Timing-driven, with the ports timed against the clock tree still to come.
global_placement -timing_driven -routability_driven -virtual_cts -density $place_density \
  -random_seed $place_seed

# REPORTS
report_stage

write_stage
