set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers around them. Their clock pins leave the net here, and after the tree each SRAM gets
# a buffer of its own beside the leaf buffer of the nearest register, so that it is clocked
# with its registers without loading their leaf net.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACROS)} {
    continue
  }
  set pins {}
  set nearest NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || $net eq "NULL"} {
      continue
    }
    lassign [iterm_center $iterm] x y
    set best 1e12
    foreach other [$net getITerms] {
      if {![string match $register_pattern [[[$other getInst] getMaster] getName]]} {
        continue
      }
      lassign [iterm_center $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [$other getInst]
      }
    }
    lappend pins $iterm
  }
  if {[llength $pins] == 0} {
    continue
  }
  if {$nearest eq "NULL"} {
    puts "macro clock of [$inst getName] has no register on its net, and stays"
    continue
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  lappend macro_clocks [list $inst $pins $nearest]
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

set index 0
set macro_buffers {}
foreach entry $macro_clocks {
  lassign $entry inst pins register
  set leaf_driver [[[$register findITerm CLK] getNet] getFirstOutput]
  set upper [[[$leaf_driver getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_macro_buffer] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lassign [iterm_center [lindex $pins 0]] x y
  set box [$inst getBBox]
  set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? $x - [dbu [expr {$macro_halo + 2.0}]] : $x + [dbu $macro_halo]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "macro clock [$inst getName] on [$net getName] from [$upper getName], beside [$register getName]"
  lappend macro_buffers [list $buffer $pins $register]
  incr index
}
global_connect

# PORT BUDGETS
# Port delays count from the mean arrival at the registers, which the SDC takes from the tree
# once it is marked as built.
set ::clock_tree_built 1
sta::redirect_file_begin $report_dir/$stage.sdc_tree.log
read_sdc $::env(SDC)
sta::redirect_file_end
set_propagated_clock [all_clocks]

# CLOCKS IN STEP
# A divided clock that arrives on its own port gets its own tree, which is far shorter than the
# tree that waits for the partitions. Buffers go in at its root until its registers' mean
# arrival at the slow corner is within a buffer's delay of the main clock's, since paths
# between the two are timed as synchronous.
estimate_parasitics -placement
if {[info exists balanced_clocks]} {
  lassign $balanced_clocks main follower
  set port_net [get_full_name [get_nets -of_objects [get_ports $follower]]]
  set added 0
  while {1} {
    set main_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks $main] slow]]
    set follower_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks $follower] slow]]
    if {$follower_mean >= $main_mean - $clock_step_delay / 2 || $added >= 40} {
      break
    }
    set root [lindex [[$block findNet $port_net] getITerms] 0]
    set box [[$root getInst] getBBox]
    insert_buffer -buffer_cell $clock_step_buffer -net $port_net -buffer_name clkbuf_step_$follower \
      -net_name clknet_step_$follower -location [list [microns [$box xMin]] [microns [$box yMin]]]
    estimate_parasitics -placement
    incr added
  }
  puts [format "clock %s: %d step buffers, mean arrival %.1f against %.1f of %s" $follower $added \
    $follower_mean $main_mean $main]
}

# SRAM CLOCK LEAD
# An SRAM needs 50 ps of hold at its inputs, and its read data has the least setup slack
# around it, while the paths into it have slack to spare. Each SRAM's buffer climbs the tree
# until the SRAM is clocked macro_clock_lead before the mean arrival at the registers, and
# stops below a clock gate or at the root.
set register_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks $macro_clock] slow]]
foreach entry $macro_buffers {
  lassign $entry buffer pins register
  set target [expr {$register_mean - $macro_clock_lead}]
  set climbed 0
  while {1} {
    set arrival [tcl::mathfunc::max {*}[lmap iterm $pins {
      get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
    }]]
    if {$arrival <= $target} {
      break
    }
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set next [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $next
    estimate_parasitics -placement
    incr climbed
  }
  puts [format "macro clock %s: %d levels up, %.1f against %.1f" [$buffer getName] $climbed $arrival $target]
}

# SCAN ORDER
# Chains were stitched by location before the tree. Each chain now visits its flops leaf net by
# leaf net, so that only the steps between leaves carry clock skew. Leaves are inserted one by
# one where they add least to the chain's cost, which counts each step's length in repeater
# spans and a later clock at its end in hold cells, since a step that is captured later than it
# is launched needs delay and a long step needs repeaters. A chain is followed through the
# buffers and inverter pairs that placement repair put on it, and each scan input is then
# joined to its new neighbour's output directly.
proc clock_arrival_at {flop} {
  return [get_property [sta::find_pin "[$flop getName]/CLK"] arrival_max_rise]
}

# A step from one leaf's last flop to the next leaf's first, in repeaters and hold cells.
proc scan_step_cost {from to} {
  lassign $from - - - from_x from_y from_arrival
  lassign $to - to_x to_y - - to_arrival
  set distance [microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
  set later [expr {$to_arrival - $from_arrival + $::scan_step_skew}]
  return [expr {$distance / $::scan_step_span + max(0.0, $later) / $::scan_step_hold}]
}

# Repeaters are known by their pins, not their names. Repair sizes a functional inverter on a
# flop's output to a CKINVDC cell and may move the next scan input behind it.
proc scan_repeater {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
      }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Every scan input and scan output port that a net reaches through repeaters.
proc scan_successors {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[scan_repeater $inst]} {
        lappend queue [repeater_output $inst]
      }
    }
  }
  return $found
}

# Each chain must run from its scan input to its own scan output, one flop after the other, and
# every scan flop must lie on one of them. The flow stops on a chain that splits, stops or meets
# a flop twice, since the order below would keep only the part that it followed.
proc follow_scan_chains {} {
  set chains {}
  set chained {}
  foreach {clock ports} $::scan_chain_ports {
    foreach index $ports {
      set flops {}
      set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
      while {1} {
        set after [expr {[llength $flops] > 0 ? "flop [llength $flops], [[lindex $flops end] getName]" : "its input"}]
        set next [scan_successors $net]
        if {[llength $next] != 1} {
          error "chain $index splits or stops after $after: [llength $next] scan inputs or outputs follow"
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
          if {$object ne "scan_out\[$index\]"} {
            error "chain $index ends at $object"
          }
          break
        }
        if {[dict exists $chained [$object getName]]} {
          error "chain $index meets [$object getName] of chain [dict get $chained [$object getName]] after $after"
        }
        dict set chained [$object getName] $index
        lappend flops $object
        set net [[$object findITerm QN] getNet]
      }
      dict set chains $index $flops
    }
  }

  set loose {}
  foreach inst [$::block getInsts] {
    if {[string match $::register_pattern [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] scan flops lie on no chain, among them [lrange $loose 0 4]"
  }
  return $chains
}

set chains [follow_scan_chains]
set reordered {}
set order_file [open $::env(BUILD_DIR)/scan_chains.txt w]
set report [open $report_dir/$stage.chains.rpt w]
foreach {clock ports} $scan_chain_ports {
  foreach index $ports {
    set flops [dict get $chains $index]
    set leaves {}
    foreach flop $flops {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set port_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set out_box [[$block findInst scan_out_buffer_$index] getBBox]
    set head [list {} [$port_box xMin] [$port_box yMin] [$port_box xMin] [$port_box yMin] 1e9]
    set tail [list {} [$out_box xMin] [$out_box yMin] [$out_box xMin] [$out_box yMin] -1e9]
    set sequence [list $head $tail]
    foreach group [dict values $leaves] {
      set entry [list $group {*}[iterm_center [[lindex $group 0] findITerm CLK]] \
        {*}[iterm_center [[lindex $group end] findITerm CLK]] [clock_arrival_at [lindex $group 0]]]
      set best_cost 1e12
      set best 1
      for {set position 1} {$position < [llength $sequence]} {incr position} {
        set before [lindex $sequence [expr {$position - 1}]]
        set after [lindex $sequence $position]
        set cost [expr {[scan_step_cost $before $entry] + [scan_step_cost $entry $after] \
          - [scan_step_cost $before $after]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $position
        }
      }
      set sequence [linsert $sequence $best $entry]
    }
    set ordered [concat {*}[lmap entry $sequence {lindex $entry 0}]]

    set previous [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    foreach flop $ordered {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set out_pin [[$block findInst scan_out_buffer_$index] findITerm A]
    $out_pin disconnect
    $out_pin connect $previous

    dict set reordered $index [lmap flop $ordered {$flop getName}]
    puts $report [format "chain %2d %-9s %4d flops on %3d leaf nets" $index $clock [llength $ordered] [dict size $leaves]]
    puts $order_file "chain $index $clock [llength $ordered]"
    foreach flop $ordered {
      puts $order_file "  [$flop getName]"
    }
  }
}
close $order_file
close $report

# Buffers and inverters that fed a scan input from its old neighbour are left without a load,
# and go, an inverter pair in two rounds.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![scan_repeater $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set net [repeater_output $inst]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# REPAIR
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells

# INPUT DELAY CELLS
source [file join [file dirname [info script]] input_delay.tcl]
add_input_delay_cells $cts_hold_margin {estimate_parasitics -placement}

repair_timing -hold -hold_margin $cts_hold_margin

# PORT BUFFERS
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
# Sign-off asks for a buffer at every port that switches. Hold cells give most inputs one, and
# a port that still meets a register or a block pin directly gets a buffer here: at the top
# these are the resets, whose hold is not checked, and the scan ports that go straight into or
# out of a partition.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in [concat scan_en $clock_ports]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name port_buffer -net_name port_net]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr port_buffers
  }
}
puts "port buffers after hold repair: $port_buffers"
detailed_placement
optimize_mirroring
check_placement -verbose

# CHAINS AFTER REPAIR
# Hold cells and port buffers go onto scan nets as well, so each chain is followed once more and
# must hold its flops in the order above.
dict for {index flops} [follow_scan_chains] {
  if {[lmap flop $flops {$flop getName}] ne [dict get $reordered $index]} {
    error "chain $index no longer holds its flops in the order of $::env(BUILD_DIR)/scan_chains.txt"
  }
}

# REPORTS
report_stage
report_clock_tree
global_connect

write_stage
