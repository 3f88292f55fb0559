# CROSSTALK CURES
# Repair buffers every net that switching neighbours might slow down, each wire over a hardened
# block among them. Sign-off times without crosstalk, and at the top these cures took about
# 12,000 buffers after global routing, so a level's settings can turn them off.
if {[info exists crosstalk_cures] && !$crosstalk_cures} {
  set_signoff_parts -noise_cures 0
}

# HOLD PADDING
# Hold repair also pads ends that meet the margin narrowly, which took 1,168 cells of the
# partition after detailed routing in release 1.0. Every hold repair of the flow keeps to the
# ends that miss the margin.
if {[info commands ::repair_timing_padded] eq ""} {
  rename ::repair_timing ::repair_timing_padded
  proc ::repair_timing {args} {
    if {"-hold" in $args} {
      lappend args -hold_missed_only
    }
    uplevel 1 [list ::repair_timing_padded {*}$args]
  }
}

# LONG LINK LAYERS
# Nets that a level's settings name as long links keep to the upper layers, repeaters and all.
if {[info exists long_link_ports] && [info exists long_link_layers]} {
  set long_links [link_nets $long_link_ports]
  if {[llength $long_links] > 0} {
    sta::redirect_file_begin $report_dir/$stage.long_links.rpt
    set_net_routing -layers $long_link_layers [lmap net $long_links {sta::find_net [$net getName]}]
    sta::redirect_file_end
  }
  puts "long links: [llength $long_links] nets on $long_link_layers"
}
