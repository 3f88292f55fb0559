set clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
set_propagated_clock [all_clocks]

# LAYERS
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
if {[info exists long_net_length]} {
  set long {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$net getTermBBox]
    if {[microns [expr {[$box dx] + [$box dy]}]] > $long_net_length} {
      lappend long [$net getName]
    }
  }
  puts "[llength $long] nets over $long_net_length um go on $long_net_layers"
  set_net_routing -layers $long_net_layers [get_nets $long]
}

# ROUTE
global_route -congestion_report_file $report_dir/$stage.congestion.rpt -congestion_iterations 100 -verbose

# REPAIR
# Wires are now known by layer, so slew, setup and hold are repaired once more on them.
estimate_parasitics -global_routing
if {![info exists route_repair] || $route_repair} {
  repair_design -case_ports
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/$stage.congestion_final.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing

# ANTENNAS
check_antennas -report_file $report_dir/$stage.antenna.rpt

# REPORTS
report_stage -global_routing
report_clock_tree
global_connect

write_stage
