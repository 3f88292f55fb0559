set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/final.spef

# TIMING VIEW
# One corner a session, since with several loaded every view takes the slow corner's clock to
# output. The SDC that make passes has no driving cells, which the model would else count into
# every arc.
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${level}_$corner $::env(BUILD_DIR)/${level}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$level.lef
}
