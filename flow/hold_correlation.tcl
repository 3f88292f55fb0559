set clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# CLOCK BRANCHES
# A register's branch is the first clock gate or hardened block pin met on the way back from its
# clock pin, or the root. Buffers and inverters on the way are part of the branch.
proc branch_of {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "root"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "[regsub {_ASAP7.*} $master {}] [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "root"
}

# SINKS AND ENDS
# For every register and macro clock pin, its arrival at both corners, and for every data input
# of a register its hold slack. The fast corner decides hold.
set to_ps [expr {[sta::unit_scale time] * 1e12}]
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name "[$inst getName]/[$mterm getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    if {[$mterm getName] in {CLK clk rclk wclk core_clk cfg_clk}} {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} {
        continue
      }
      puts $out [format "clock\t%s\t%s\t%.2f\t%.2f" $name [branch_of $iterm] [expr {$early * $to_ps}] [expr {$late * $to_ps}]]
    } elseif {[$iterm isInputSignal]} {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || abs($slack) > 1e20} {
        continue
      }
      puts $out [format "hold\t%s\t-\t%.2f\t-" $name [expr {$slack * $to_ps}]]
    }
  }
}

# CLOCK NETS
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $out "net\t[$net getName]\tCLOCK\t-\t-"
  }
}
close $out
