set clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/final.spef

# TIMING VIEW
# One corner a session, since with several loaded every view takes the slow corner's clock to
# output. The SDC that make passes has no driving cells, which the model would else count into
# every arc.
# A configuration other than the level's own, such as the derivative of the top, names its views.
set corner $::env(VIEW_CORNER)
set view [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $level}]
write_timing_model -library_name ${view}_$corner $::env(BUILD_DIR)/${view}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$view.lef
}
