# TIMING AND AREA
# Slow corner, placement parasitics, ideal clocks. Derates and uncertainty come from the SDC.
proc report_stage {{parasitics -placement}} {
  set prefix $::report_dir/$::stage
  if {$parasitics ne "-extracted"} {
    estimate_parasitics $parasitics
  }

  sta::redirect_file_begin $prefix.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
  }
  report_tns -max
  report_tns -min
  sta::redirect_file_end

  set cells 0
  set slvt 0
  set flops 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[$master isSequential]} {
      incr flops
    }
  }
  set core [$::block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

  set summary [open $prefix.summary w]
  set to_ns [expr {[sta::unit_scale time] * 1e9}]
  puts $summary "setup_wns_ns [format %.4f [expr {min(0.0, [sta::worst_slack -max]) * $to_ns}]]"
  puts $summary "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack -max] * $to_ns}]]"
  puts $summary "hold_wns_ns [format %.4f [expr {min(0.0, [sta::worst_slack -min]) * $to_ns}]]"
  puts $summary "hold_tns_ns [format %.3f [expr {[sta::total_negative_slack -min] * $to_ns}]]"
  puts $summary "cells $cells"
  puts $summary "flops $flops"
  puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]"
  puts $summary "cell_area_um2 [format %.1f $cell_area]"
  puts $summary "macro_area_um2 [format %.1f $macro_area]"
  puts $summary "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
  close $summary
  puts [exec cat $prefix.summary]
}

# FLOW CHECKS
# Each check writes its own report, and check_reports.tcl judges them.
proc report_flow_checks {} {
  set prefix $::report_dir/$::stage

  # Unconstrained endpoints
  sta::redirect_file_begin $prefix.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  sta::redirect_file_end

  # Macros as placed, with the die and the orientations that the floorplan allows
  set die [$::block getDieArea]
  set report [open $prefix.macros.rpt w]
  puts $report "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  puts $report "grid [[ord::get_db_tech] getManufacturingGrid]"
  puts $report "orientations $::macro_orientations"
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  close $report
  # Supply pins without a net, and each supply net's own connectivity. Cells are not yet on their
  # rails, so the grid is checked as at the floorplan.
  set report [open $prefix.supply.rpt w]
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts $report "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net {VDD VSS} {
    file delete $prefix.$net.grid.rpt
    if {[catch {check_power_grid -net $net -floorplanning -error_file $prefix.$net.grid.rpt} message]} {
      puts $report "grid $net failed: $message"
    } else {
      puts $report "grid $net connected"
    }
  }
  close $report
}

# CLOCK TREE
# Skew and latency at each corner, and the spread of the registers on port paths around their
# mean, which the port budgets count from.
proc port_registers {} {
  set found {}
  set cells {}
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] eq "scan_en" || [get_full_name $port] in $clock_ports} {
      continue
    }
    lappend cells {*}[get_fanout -from $port -endpoints_only -only_cells]
  }
  foreach port [get_ports -filter "direction == output"] {
    lappend cells {*}[get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach cell $cells {
    if {[string match $::register_pattern [get_property $cell ref_name]]} {
      dict set found [get_full_name $cell] 1
    }
  }
  return [dict keys $found]
}

proc report_clock_tree {} {
  set prefix $::report_dir/$::stage
  sta::redirect_file_begin $prefix.clock.rpt
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
  sta::redirect_file_end

  set registers [port_registers]
  set report [open $prefix.port_skew.rpt w]
  foreach clock [lmap object [all_clocks] {get_name $object}] {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set arrivals {}
      dict for {pin time} $pins {
        if {[get_full_name [get_cells -of_objects $pin]] in $registers} {
          lappend arrivals [list [get_full_name $pin] $time]
        }
      }
      if {[llength $arrivals] == 0} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
      set worst [lindex [lsort -real -decreasing -index 1 [lmap entry $arrivals {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0]
      puts $report [format "%-8s %-5s port registers %5d  mean %7.1f  farthest %6.1f at %s" $clock $corner \
        [llength $arrivals] $mean [lindex $worst 1] [lindex $worst 0]]
    }
  }
  close $report
  puts [exec cat $prefix.port_skew.rpt]
}
