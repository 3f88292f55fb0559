set clock_tree_built 1
set corners {slow fast}
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow report.tcl]
set_propagated_clock [all_clocks]
set build_dir $::env(BUILD_DIR)

# BASE LAYOUT
# Every instance with its master, place and orientation, and every net's wiring, so that the
# result can be held to the base: no cell may change, and only the changed nets may be rerouted.
proc instance_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc wire_signatures {} {
  set signatures {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $signatures
}

set base_places [instance_places]
file delete $build_dir/register_names.txt
set base_wires [wire_signatures]

# SPARE CELLS
# A spare is free while every input sits on a tie net and a gate's output drives nothing. A
# flop's clock and scan pins stay as the base has them.
set spare_inputs_kept {CLK SE SI}
set used_spares {}
set touched_nets {}
set released {}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc spare_is_free {inst} {
  if {[lsearch -exact $::used_spares $inst] >= 0} {
    return 0
  }
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [signal_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    if {$sequential && $pin in $::spare_inputs_kept} {
      continue
    }
    if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} {
      return 0
    }
    # A flop's output runs on along the scan chain, a gate's is open.
    if {!$sequential && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The free spare of the given master nearest the point, from every spare of the level.
proc take_spare {master x y} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![spare_is_free $inst]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs([microns $inst_x] - $x) + abs([microns $inst_y] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free $master spare left"
  }
  lappend ::used_spares $best
  return $best
}

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

# Moves a pin of a spare from its tie net onto the given net. Spare gates are dont_touch, which
# is lifted for the edit and set again, so that no later repair resizes them.
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $kept
}

# Hands an existing net to a spare's output. The base driver's output is left open, with its
# inputs as they were, so that no other instance changes.
proc redrive {net inst pin} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      lappend ::released "[$driver getName]/[[$iterm getMTerm] getName]"
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $iterm disconnect
      $driver setDoNotTouch $kept
    }
  }
  hook $inst $pin $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# The net on a pin of an instance.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "nothing on [$inst getName]/$pin"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on [$net getName]"
}

proc instances_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance matches $pattern"
  }
  return $found
}

proc center_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + [microns $inst_x]}]
    set y [expr {$y + [microns $inst_y]}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# LOGIC OF THE BASE
# Nets of the base are found by their function: a net's value is worked out from the Liberty
# functions of the gates that drive it, given the values of a few nets taken as inputs.
set pin_functions {}

proc pin_function {master pin} {
  set key $master/$pin
  if {![dict exists $::pin_functions $key]} {
    set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
    if {$lib_pin eq ""} {
      error "no Liberty pin $key"
    }
    set text [get_property $lib_pin function]
    dict set ::pin_functions $key [string map {* && + ||} $text]
  }
  return [dict get $::pin_functions $key]
}

proc net_value {net inputs {depth 0}} {
  set name [$net getName]
  if {[dict exists $inputs $name]} {
    return [dict get $inputs $name]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {$inst eq "" || [[$inst getMaster] isSequential] || $depth > 8} {
    error "$name is no function of [dict keys $inputs]"
  }
  set master [[$inst getMaster] getName]
  set values {}
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isInputSignal]} {
      dict set values [[$iterm getMTerm] getName] [net_value [$iterm getNet] $inputs [expr {$depth + 1}]]
    }
  }
  set function [pin_function $master [[$driver getMTerm] getName]]
  return [expr [regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $function {[dict get $values \1]}]]
}

# Every assignment of the named input nets, as dicts of net name and value.
proc assignments {names} {
  set result [list {}]
  foreach name $names {
    set next {}
    foreach partial $result {
      lappend next [dict merge $partial [list $name 0]] [dict merge $partial [list $name 1]]
    }
    set result $next
  }
  return $result
}

# Holds a net to a function of the named input nets, given as a lambda over their values.
proc expect_function {net names lambda} {
  foreach inputs [assignments $names] {
    set expected [apply $lambda {*}[lmap name $names {dict get $inputs $name}]]
    if {[net_value $net $inputs] != $expected} {
      error "[$net getName] differs from its expected function at $inputs"
    }
  }
}

# Nets that a root net reaches through buffers and inverters, as net and inversion, each with
# the distance from the point to its driver. Reset trees and repeated long nets are searched so.
proc tree_nets {root x y} {
  set found [list [list $root 0]]
  set result {}
  while {[llength $found] > 0} {
    set found [lassign $found entry]
    lassign $entry net inverted
    set distance ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set distance [expr {abs([microns $inst_x] - $x) + abs([microns $inst_y] - $y)}]
      }
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }
      foreach output [signal_iterms [$iterm getInst]] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list [$output getNet] [expr {$inverted ^ [string match INV* [$master getName]]}]]
        }
      }
    }
    if {$distance ne ""} {
      lappend result [list $net $inverted $distance]
    }
  }
  return $result
}

# The nets of a tree nearest the point, as name for the root's polarity and its complement.
proc tree_signals {root name x y} {
  set other [complement_name $name]
  foreach entry [lsort -real -index 2 [tree_nets $root $x $y]] {
    lassign $entry net inverted
    set signal [expr {$inverted ? $other : $name}]
    if {![dict exists $::base_signals $signal]} {
      dict set ::base_signals $signal $net
    }
  }
}

# SIGNALS OF THE BASE
# A change reads base signals by name. Where the base holds only the complement of a signal
# (name_n for name, or the reverse), a spare inverter makes it.
set base_signals {}

proc complement_name {name} {
  return [expr {[string match *_n $name] ? [string range $name 0 end-2] : "${name}_n"}]
}

proc base_signal {name x y} {
  if {[dict exists $::base_signals $name]} {
    return [dict get $::base_signals $name]
  }
  # A name that ends in _n has two complements: rst_n is the complement of rst and of rst_n_n.
  set other [complement_name $name]
  if {![dict exists $::base_signals $other] && [dict exists $::base_signals ${name}_n]} {
    set other ${name}_n
  }
  if {![dict exists $::base_signals $other]} {
    error "no base signal $name, $other or ${name}_n"
  }
  set inverter [take_spare INVx1_ASAP7_75t_R $x $y]
  set net [new_net [net_name $name]]
  hook $inverter A [dict get $::base_signals $other]
  hook $inverter Y $net
  dict set ::base_signals $name $net
  puts $::mapping_report [format "%-28s %-26s %s" $name [$inverter getName] "A=$other -> Y"]
  return $net
}

# MAPPING
# Signals that the base already carries on a net, such as a grant that the change computes
# anew, are given in redriven: that net then takes the spare's output.
set redriven {}

# Each row names the RTL signal that a spare's output carries, the spare's master, the output
# pin and the input pins with their signals: signal master output {pin signal ...}. A signal
# is the output of another row or a base signal. Every row takes the nearest free spare of its
# master to the point given.
proc net_name {signal} {
  set words [string map {~ _not_ | _or_ & _and_} $signal]
  return "eco_[string trim [regsub -all {[^A-Za-z0-9]+} $words _] _]"
}

# A flop row's signal is its register's name with _n, since the flop is read through QN. The
# equivalence proof pairs registers by name, so each spare flop's register name is written
# out, in the form that synthesis gives a register with a synchronous reset.
set register_prefix ""

proc build_change {name rows x y} {
  set names [open $::build_dir/register_names.txt a]
  set ::mapping_report [open $::report_dir/$::stage.$name.mapping w]
  puts $::mapping_report [format "%-28s %-26s %s" "RTL signal" "spare" "pins"]
  set outputs {}
  foreach {signal master output pins} $rows {
    set inst [take_spare $master $x $y]
    # A flop's output already carries its scan chain, so it keeps that net.
    set net [[$inst findITerm $output] getNet]
    if {[dict exists $::redriven $signal]} {
      set net [dict get $::redriven $signal]
      redrive $net $inst $output
    } elseif {$net eq "NULL"} {
      set net [new_net [net_name $signal]]
      hook $inst $output $net
    }
    dict set outputs $signal [list $inst $net]
    if {[[$inst getMaster] isSequential]} {
      if {![regsub {_n(\[[0-9]+\])?$} $signal {\1} register]} {
        error "flop signal $signal does not end in _n"
      }
      puts $names "[$inst getName] $::register_prefix$register\$_SDFF_PP0_"
    }
  }
  close $names
  foreach {signal master output pins} $rows {
    lassign [dict get $outputs $signal] inst
    set text {}
    foreach {pin source} $pins {
      if {[dict exists $outputs $source]} {
        set net [lindex [dict get $outputs $source] 1]
      } else {
        set net [base_signal $source $x $y]
      }
      hook $inst $pin $net
      lappend text "$pin=$source"
    }
    puts $::mapping_report [format "%-28s %-26s %s" $signal [$inst getName] "[join $text " "] -> $output"]
  }
  close $::mapping_report
  puts [exec cat $::report_dir/$::stage.$name.mapping]
  return $outputs
}

# ROUTING
# Only nets whose pins changed lose their wires. The router keeps every other wire.
proc route_changes {} {
  foreach net $::touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/$::stage.drc.rpt -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer -verbose 1
}

# HELD TO THE BASE
proc check_against_base {} {
  set report [open $::report_dir/$::stage.held.rpt w]
  set faults 0
  set places [instance_places]
  dict for {name place} $::base_places {
    if {![dict exists $places $name]} {
      puts $report "removed $name"
      incr faults
    } elseif {[dict get $places $name] ne $place} {
      puts $report "changed $name: $place -> [dict get $places $name]"
      incr faults
    }
  }
  foreach name [dict keys $places] {
    if {![dict exists $::base_places $name]} {
      puts $report "added $name"
      incr faults
    }
  }

  set touched [lmap net $::touched_nets {$net getName}]
  set rerouted {}
  dict for {name signature} [wire_signatures] {
    if {$name in $touched} {
      continue
    }
    if {![dict exists $::base_wires $name] || [dict get $::base_wires $name] ne $signature} {
      lappend rerouted $name
    }
  }
  set fillers 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr fillers
    }
  }
  puts $report "instances [dict size $places], fillers $fillers, cell changes $faults"
  puts $report "spares used [llength $::used_spares], base drivers released [llength $::released]: $::released"
  puts $report "nets with changed pins [llength $touched], other nets rerouted [llength $rerouted]: [lrange $rerouted 0 19]"
  close $report
  puts [exec cat $::report_dir/$::stage.held.rpt]
  if {$faults > 0} {
    error "$faults instances differ from the base, see $::report_dir/$::stage.held.rpt"
  }
}

# RESULTS
# As the base's finish stage writes them, from the same database.
proc write_results {} {
  write_db $::build_dir/final.odb
  write_def $::build_dir/final.def
  write_verilog -remove_cells [concat [list $::tap_cell] $::filler_cells] $::build_dir/final.v
  write_sdc -no_timestamp $::build_dir/final.sdc

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
  write_spef $::build_dir/final.spef
  read_spef $::build_dir/final.spef
  report_stage -extracted
  drt::check_drc -output_file $::report_dir/$::stage.drc.rpt
}
