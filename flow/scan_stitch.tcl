source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY CLOCK
# Chains never mix clocks. Only scan flops are taken, so no chain holds a synchronizer stage.
set chain_list {}
foreach {clock ports} $scan_chain_ports {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set count [llength $ports]
  if {[llength $flops] > $count * $scan_max_flops} {
    error "[llength $flops] flops on $clock do not fit $count chains of $scan_max_flops"
  }

  # Each chain takes two strips of the die, out along the first and back along the second, so
  # that it starts and ends near the edge where its ports are. Strips run across that edge.
  set port_box [[$block findBTerm "scan_in\[[lindex $ports 0]\]"] getBBox]
  set die [$block getDieArea]
  set across_x [expr {[$port_box yMin] <= [$die yMin] || [$port_box yMax] >= [$die yMax]}]
  set split [expr {$across_x ? 1 : 2}]
  set along [expr {$across_x ? 2 : 1}]
  set flops [lsort -integer -index $split [lmap inst $flops {list $inst {*}[center $inst]}]]
  set strips [expr {2 * $count}]
  set per_strip [expr {int(ceil(double([llength $flops]) / $strips))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set out [lrange $flops [expr {2 * $chain * $per_strip}] [expr {(2 * $chain + 1) * $per_strip - 1}]]
    set back [lrange $flops [expr {(2 * $chain + 1) * $per_strip}] [expr {(2 * $chain + 2) * $per_strip - 1}]]
    set order [concat [lsort -integer -increasing -index $along $out] [lsort -integer -decreasing -index $along $back]]
    lappend chain_list [list [lindex $ports $chain] $clock [lmap entry $order {lindex $entry 0}]]
  }
}

# STITCHING
# The scan flops have only QN, so each stage inverts. The RTL ties scan outputs low; the tie
# goes and a buffer drives the port from the last flop.
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set report [open $report_dir/$stage.chains.rpt w]
set order_file [open $::env(BUILD_DIR)/scan_chains.txt w]
foreach entry $chain_list {
  lassign $entry index clock flops
  if {[llength $flops] == 0} {
    error "chain $index has no flops"
  }
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
  }

  set out_net [port_net "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [center [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set last [lindex $flops end]
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern [$last getName]]} {
      error "chain $index ends on [$last getName]"
    }
  }
  puts $report [format "chain %2d %-9s %4d flops  first %s  last %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [$last getName]]
  puts $order_file "chain $index $clock [llength $flops]"
  foreach inst $flops {
    puts $order_file "  [$inst getName]"
  }
}
close $report
close $order_file
puts [exec cat $report_dir/$stage.chains.rpt]
global_connect

# The cells that drove the old scan outputs are left without a load, and go. Spare gates have
# no load either, and stay under dont_touch.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set loaded 1
        }
      }
    }
    if {$outputs > 0 && !$loaded} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# REPORTS
report_stage
report_flow_checks

write_verilog -remove_cells [list $tap_cell] $::env(BUILD_DIR)/$stage.v
write_stage
